# Antenna repair on the global routes
# Diodes go in while the rows still have room, before the fill. The ratios keep a margin of 30%,
# since detailed routes come out longer than their guides; the router cures what is left with
# bridges on the upper layers.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
