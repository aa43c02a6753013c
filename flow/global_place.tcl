# After global placement: scan chains by location, then shared tie cells
source $::env(DESIGN_FLOW_DIR)/scan_stitch.tcl
source $::env(DESIGN_FLOW_DIR)/tie_share.tcl
