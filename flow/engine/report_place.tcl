# Timing and congestion of the placed engine: setup at the slow corner, hold
# at the fast one, the worst paths, and a global route for congestion that is
# not saved

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Slack by corner
foreach corner {slow fast} {
    puts [format "place: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Worst paths
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/3_place_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports/3_place_hold_paths.rpt
report_tns -digits 3
report_design_area

# Failing endpoints by the register that starts them
set starts {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    regsub {\[[0-9]+\]} $start {[*]} start
    regsub {/[A-Z_]+$} $start {} start
    dict incr starts $start
}
set stream [open $reports/3_place_failing_starts.rpt w]
foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
    puts $stream [format "%6d %s" $count $start]
}
close $stream
puts "place: [dict size $starts] start groups of failing endpoints, in 3_place_failing_starts.rpt"

# Congestion
global_route -verbose -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports/3_place_congestion.rpt
