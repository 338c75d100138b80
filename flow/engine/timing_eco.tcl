# Timing ECO of the routed engine: hold into the spare flops at the fast
# corner
#
# The spare flops are hung on the clock tree after it is built
# (flow/common/spare_clock.tcl), far ones behind two buffers of their own
# on long wires, which the flow's extraction sees less well than sign-off's.
# The scan shift from spare_e45_flop_1 into spare_e39_flop_1 kept +0.088 ns
# of hold in the flow's extraction of engine_route_3 and +0.038 ns in
# sign-off's, under the block's flat hold goal of +0.04 ns, while the ends
# of the logic agree within a few ps (the SRAM address inputs: +0.081 ns
# against +0.085 ns). Here every end under ECO_HOLD_MARGIN on the routed
# extraction whose capturing flop is a spare flop on a branch of its own
# gets one drive 1 buffer ahead of its pin, with every other cell fixed in
# place and left as it is; only the touched nets are routed again. A first version let the hold repair pad
# every end under the margin, and one buffer on the register address
# fanout took sign-off's setup from +0.714 to +0.570 ns.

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

proc eco::spare_branch_end {pin} {
    set inst [get_cells -of_objects $pin]
    if {![string match spare_* [get_full_name $inst]]} { return 0 }
    set clock [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $inst]/CLK]]
    return [expr {[llength $clock] && [string match clknet_spare_* [get_full_name $clock]]}]
}

set ::eco_pins {}
foreach path $::eco_ends {
    set pin [get_property $path endpoint]
    if {[eco::spare_branch_end $pin]} {
        lappend ::eco_pins [get_full_name $pin]
    }
}
eco::say "[llength $::eco_pins] of them captured by spare flops on branches of their own: $::eco_pins"

if {[llength $::eco_pins]} {
    set ::eco_before [eco::net_pins]
    set ::eco_new {}
    eco::remove_fill
    foreach name $::eco_pins {
        set pin [get_pins $name]
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name eco_hold \
            -net_name eco_hold_net -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
        lappend ::eco_new [[ord::get_db_block] findInst [get_full_name $buffer]]
        eco::say "  $name: buffer [get_full_name $buffer]"
    }
    set ::eco_saved [eco::lock_others $::eco_new]
    detailed_placement
    eco::unlock $::eco_saved
    check_placement -verbose
    eco::say "[llength $::eco_new] cells added: [lsort [lmap inst $::eco_new {$inst getName}]]"
    eco::route_nets [eco::touched_nets $::eco_before [eco::net_pins]] 6_1_eco
    eco::fill
    eco::extract 6_1_eco_after
    eco::say [eco::slack_line "after the ECO"]
    foreach name $::eco_pins {
        eco::say [format "  %-60s %.3f" $name [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0] slack]]
    }
    eco::say "worst hold ends"
    foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
        eco::say [format "  %-60s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    eco::say "worst setup ends"
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        eco::say [format "  %-60s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    eco::write
} else {
    eco::unchanged
}
