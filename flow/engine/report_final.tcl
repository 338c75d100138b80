# Timing of the routed engine on its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(ENGINE_FLOW_DIR)/timing_report.tcl
engine_timing_report 6_final
