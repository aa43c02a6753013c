# Placed timing with the flow's own setup repair, on a scratch copy of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
estimate_parasitics -placement

# Worst setup slack per clock, and the worst paths
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "placed setup $clock: no path"
    continue
  }
  puts [format "placed setup %s: %.3f" $clock [get_property [lindex $paths 0] slack]]
}
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
