# Clock arrival of each new register against the anchor's, at one corner
# per session, on the final layout's parasitics

source [file join [file dirname [info script]] common.tcl]

set corner $::env(ECO_CORNER)
read_db $::env(ECO_FINAL_DB)
eco_read_libraries [list $corner]
read_spef $::env(ECO_FINAL_SPEF)

# The functional constraints, as the clock report reads them: the layout's
# written copy names the slow library and loads at the slow corner only.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tororo_smc.func.sdc
set_propagated_clock [all_clocks]

set anchor [get_pins "$::env(ECO_ANCHOR)/CLK"]
set limit $::env(ECO_CLOCK_LIMIT)
set lines {}
set worst 0.0
set failed 0
foreach name [eco_read_list $::eco_layout/new_registers.txt] {
    set pin [get_pins $name/CLK]
    foreach property {arrival_max_rise arrival_min_rise} {
        set difference [expr {[get_property $pin $property] - [get_property $anchor $property]}]
        set worst [expr {max($worst, abs($difference))}]
        if {abs($difference) > $limit} {
            set failed 1
        }
    }
    lappend lines [format "%s %s %.3f %.3f" $corner $name [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_max_rise] - [get_property $anchor arrival_max_rise]}]]
}
lappend lines [format "%s %s %.3f anchor" $corner $::env(ECO_ANCHOR) [get_property $anchor arrival_max_rise]]
lappend lines [format "%s func setup %.3f hold %.3f" $corner [worst_slack -max] [worst_slack -min]]
eco_write_list $::eco_work/clock_arrivals_$corner.txt $lines
utl::info ECO 60 [format "%s corner: clock arrivals of the ECO's registers within %.3f ns of the anchor's" \
    $corner $worst]
if {$failed} {
    utl::error ECO 61 [format "%s corner: a register's clock arrival differs from the anchor's by %.3f ns, over %.2f" \
        $corner $worst $limit]
}
