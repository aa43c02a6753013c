# Global-route congestion of a placed design
read_db $::env(ODB_FILE)
source $::env(FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
