# Timing ECO of the routed engine: hold at the fast corner
#
# The clock tree's repair pads hold to HOLD_SLACK_MARGIN on placement
# parasitics, but routing takes some of it back. The scan shift between the
# spare flops of two clusters, each on a clock branch of its own, kept
# +0.088 ns in the flow's extraction of engine_route_3 and +0.038 ns in
# sign-off's, under the block's flat hold goal of +0.04 ns. Here every end
# under ECO_HOLD_MARGIN on the routed extraction gets hold buffers, with
# every other cell fixed in place and left as it is, and only the touched
# nets are routed again.

source $::env(COMMON_FLOW_DIR)/timing_eco.tcl
eco::start $::env(REPORTS_DIR)/6_1_eco.rpt

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
source $::env(ENGINE_FLOW_DIR)/fastroute.tcl

eco::extract 6_1_eco_before
eco::say [eco::slack_line "routed"]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    eco::say [format "  setup %-54s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set ::eco_margin $::env(ECO_HOLD_MARGIN)
set ::eco_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::eco_margin]
eco::say "[llength $::eco_ends] ends under $::eco_margin ns of hold slack"
foreach path $::eco_ends {
    eco::say [format "  %-60s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

if {[llength $::eco_ends]} {
    set ::eco_before [eco::net_pins]
    set ::eco_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_cells [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
    eco::remove_fill
    set ::eco_saved [eco::lock_others {}]
    repair_timing -hold -hold_margin $::eco_margin -hold_missed_only
    set ::eco_new {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::eco_cells [$inst getName]]} {
            lappend ::eco_new $inst
        }
    }
    detailed_placement
    eco::unlock $::eco_saved
    # Each cell gets its own dont_touch back, which the spare gates have
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        $inst setDoNotTouch [expr {[dict exists $::eco_cells $name] ? [dict get $::eco_cells $name] : 0}]
    }
    check_placement -verbose
    eco::say "[llength $::eco_new] cells added: [lsort [lmap inst $::eco_new {$inst getName}]]"
    eco::route_nets [eco::touched_nets $::eco_before [eco::net_pins]] 6_1_eco
    eco::fill
    eco::extract 6_1_eco_after
    eco::say [eco::slack_line "after the ECO"]
    eco::say "worst hold ends"
    foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
        eco::say [format "  %-60s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    eco::say "worst setup ends"
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        eco::say [format "  %-60s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
        > $::env(REPORTS_DIR)/6_1_eco_setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(REPORTS_DIR)/6_1_eco_hold.rpt
    eco::write
} else {
    eco::say "nothing to change: 6_1_fill.odb is the routed database"
}
