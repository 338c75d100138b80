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
    engine_budget_report $reports/${stage}_budgets.rpt
}

# Slack behind each row of the port budget table, at the slow corner: the
# worst path from the row's inputs and the worst to its outputs
proc engine_budget_report {file} {
    source [file join [file dirname $::env(ENGINE_FUNC_SDC)] smc_engine.budgets.tcl]
    set out [open $file w]
    puts $out "# group direction budget_ns worst_slack_ns"
    foreach {group ports input_budget output_budget} $engine_port_budgets {
        foreach direction {input output} budget [list $input_budget $output_budget] {
            if {$budget eq "-"} continue
            set found [get_ports -quiet -filter "direction == $direction" $ports]
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set path [find_timing_paths -corner slow -path_delay max $side $found]
            set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "untimed"}]
            puts $out [format "%-14s %-6s %5s %s" $group $direction $budget $slack]
        }
    }
    close $out
    puts "budget slack by group: $file"
}
