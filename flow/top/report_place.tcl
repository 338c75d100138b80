# Slow-corner timing and global-route congestion of the placed top
# RESULTS and REPORTS name the flow's folders, ENGINE_SLOW_LIB the engine's
# slow timing view where one exists.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(ENGINE_SLOW_LIB)] && $::env(ENGINE_SLOW_LIB) ne ""} {
    read_liberty $::env(ENGINE_SLOW_LIB)
} else {
    puts "engine timing: no abstract view, paths through the engines are not judged"
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $platform/setRC.tcl
source $::env(TOP_FLOW_DIR)/fastroute.tcl

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(REPORTS)/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS)/place_electrical.rpt
report_design_area

# Congestion
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(REPORTS)/place_grt_setup_paths.rpt
write_guides $::env(RESULTS)/3_place.guide
