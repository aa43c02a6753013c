# Timing repair after the tree, against port budgets taken from the built clocks
# The constraints are read again once the tree exists, so that at_mean_arrival gives each port its
# reference pin; the flow's own repair in this step is switched off for that reason.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port nets
# Placement puts a buffer behind every input port and ahead of every output port, and sign-off
# wants no port to meet logic without one. Timing repair in this step and the next moved the reset
# synchronizers of lanes 1 to 3 onto their reset ports (run 12), so the nets between the ports and
# their buffers are kept as they are through the repairs of this step and the global-route step.
# The antenna pass releases them, since a diode may have to go on them. Clock ports are left to the
# trees.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Port nets kept: $kept"
source $::env(DESIGN_FLOW_DIR)/scan_order.tcl

# Hold is repaired to the flow's margin and no further. Options of the layout tool that do so come
# from HOLD_REPAIR_ARGS. In release 1.0 its hold repair also padded ends that already met the margin,
# and that padding took about half of the 12,568 hold cells (run 31).
repair_timing_helper {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
source $::env(DESIGN_FLOW_DIR)/fence_buffers.tcl
detailed_placement
check_placement -verbose
