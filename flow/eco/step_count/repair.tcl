# Step count ECO, step 5: setup and hold repair on the routed parasitics,
# release cells fixed, and the route of what the repair changed

source [file join [file dirname [info script]] common.tcl]

eco_read 4_route
set block [ord::get_db_block]
eco_read_libraries
eco_read_constraints
source $::env(PROJECT_DIR)/flow/top/fastroute.tcl
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
    source $::env(ECO_TOOL_SETTINGS)
}
set ::eco_repair_options [expr {[info exists ::eco_repair_options] ? $::eco_repair_options : {}}]

proc extract {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::eco_platform/rcx_patterns.rules
    write_spef $::eco_layout/$stem.spef
    read_spef $::eco_layout/$stem.spef
}

proc slack_line {stem} {
    set line [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stem \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    utl::info ECO 50 $line
    return $line
}

proc hold_ends_under {margin} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        incr count
    }
    return $count
}

extract 4_route
set lines [list [slack_line "routed"]]
utl::info ECO 51 "[hold_ends_under 0.10] ends under 0.10 ns of hold slack"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::eco_layout/4_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::eco_layout/4_route_hold.rpt

# Hold: the ends that the ECO made or reached are the data pins behind
# every new cell and the ECO's registers. Their capturing registers get the
# ECO's extra hold margin as clock uncertainty of their own, so the repair
# aims higher there and keeps the release's margin everywhere else. Release
# ends that no new cell reaches kept their signed-off slack, and padding the
# 223 of them under 0.10 ns took 155 buffers, more than the ECO may add.
set new_pins {}
foreach inst [eco_new_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend new_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set clock_pins {}
foreach pin [get_fanout -from $new_pins -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
        dict set clock_pins [get_full_name $clock_pin] 1
    }
}
foreach name [eco_read_list $::eco_layout/eco_registers.txt] {
    dict set clock_pins $name/CLK 1
}
set eco_clock_pins [get_pins [dict keys $clock_pins]]
set handle [open $::env(ECO_SDC)]
set constraints [read $handle]
close $handle
if {![regexp -line {^set_clock_uncertainty -hold (\S+) clk$} $constraints -> hold_uncertainty]} {
    utl::error ECO 53 "no hold uncertainty of clk in $::env(ECO_SDC)"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_HOLD_MARGIN) - $::env(ECO_RELEASE_HOLD_MARGIN)}] \
    $eco_clock_pins
utl::info ECO 52 "[llength $eco_clock_pins] registers capture paths of the ECO"

# Setup is repaired on every end in the functional view, scan_en held at 0
# as sign-off holds it.
set_case_analysis 0 [get_ports scan_en]
lappend lines [slack_line "routed, functional setup"]

# Repair with the release cells under dont_touch and locked in place: only
# new cells change size, and buffers may go on any net
set before [eco_net_pins]
set release [eco_release_insts]
foreach inst $release {
    $inst setDoNotTouch 1
}
set saved [eco_lock_release]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_RELEASE_HOLD_MARGIN) {*}$::eco_repair_options
detailed_placement
eco_unlock_release $saved
foreach inst $release {
    $inst setDoNotTouch 0
}
check_placement -verbose
set after [eco_net_pins]
set touched [eco_touched_nets $before $after]
eco_write_list $::eco_layout/5_repair.nets $touched

# Route of what the repair changed, and the slack on its extraction
eco_route_nets $touched 5_repair
extract 5_repair
lappend lines [slack_line "routed again, ECO hold margin"]
set_case_analysis 0 [get_ports scan_en]
lappend lines [slack_line "routed again, functional setup"]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::eco_layout/5_repair_setup.rpt
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $hold_uncertainty $eco_clock_pins
report_checks -path_delay min -group_path_count 5 -digits 3 > $::eco_layout/5_repair_hold.rpt
lappend lines [slack_line "routed again"]
eco_write_list $::eco_layout/5_repair.slack $lines
eco_write 5_repair
