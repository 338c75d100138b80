# Timing on the global routes, before detailed routing
source $::env(ENGINE_FLOW_DIR)/timing_report.tcl
engine_timing_report 5_1_grt
