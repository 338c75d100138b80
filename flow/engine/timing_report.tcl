# Slack by corner, worst paths, clock skew and limit violations of a stage

proc engine_timing_report {stage} {
    set reports $::env(REPORTS_DIR)
    foreach corner {slow fast} {
        puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }

    report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_paths.rpt
    report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_paths.rpt
    report_clock_skew -setup -digits 3 > $reports/${stage}_skew.rpt
    report_clock_skew -hold -digits 3 >> $reports/${stage}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_limits.rpt
    report_design_area
}
