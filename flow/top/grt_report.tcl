# Timing after global routing, while the routes are in memory
estimate_parasitics -global_routing
set ::env(TOP_STAGE_NAME) grt
source $::env(TOP_FLOW_DIR)/stage_report.tcl
