# Timing repair after the tree, against port budgets taken from the built clocks
# The constraints are read again once the tree exists, so that at_mean_arrival gives each port its
# reference pin; the flow's own repair in this step is switched off for that reason.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source $::env(DESIGN_FLOW_DIR)/fence_buffers.tcl
detailed_placement
check_placement -verbose
