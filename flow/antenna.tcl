# Guides from a full route
# The repairs of this step route again only the nets they touched, and those incremental routes
# left some 1,200 to 1,500 tracks of overflow where a full route of the same netlist finds about 250.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# Antenna repair on the global routes
# Diodes go in while the rows still have room, before the fill. The ratios keep a margin of 30%,
# since detailed routes come out longer than their guides; the router cures what is left with
# bridges on the upper layers.
# The tree step kept the nets between the ports and their buffers from timing repair; a diode may go
# on them, so they are released first. Kept, a port net of ring_in_data ended with a Metal5 ratio
# of 1035 against 200 (run 12).
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
    $net setDoNotTouch 0
  }
}
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
