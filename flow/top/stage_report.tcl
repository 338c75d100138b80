# Timing and electrical summary of a stage, on the parasitics estimated last
# TOP_STAGE_NAME names the stage in the report files.

set stage $::env(TOP_STAGE_NAME)
set reports $::env(REPORTS_DIR)

puts "$stage: setup WNS [format %.3f [worst_slack -max]] TNS [format %.3f [total_negative_slack -max]]"
puts "$stage: hold WNS [format %.3f [worst_slack -min]] TNS [format %.3f [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 \
    > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 \
    > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt
report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
report_design_area
