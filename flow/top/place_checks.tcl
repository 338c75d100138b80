# Top placement checks, on the first global placement's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source [file join $::env(TOP_FLOW_DIR) .. common place_checks.tcl]

set faults 0
incr faults [check_unconstrained {scan_en test_mode} $::env(REPORTS_DIR)/3_unconstrained.rpt]
incr faults [check_sdc_matches [list $::env(TOP_SDC) $::env(TOP_LAYOUT_SDC)]]

# Every engine pin but the clock falls in exactly one row of the engine's
# budget table, and every row finds pins on each engine.
source [file join [file dirname $::env(TOP_SDC)] smc_engine.budgets.tcl]
foreach engine [get_cells -filter "ref_name == smc_engine" *] {
    set engine_name [get_full_name $engine]
    set rows_of_pin [dict create]
    foreach {group ports input_budget output_budget} $engine_port_budgets {
        set found [get_pins -quiet [lmap port $ports {string cat $engine_name/$port}]]
        if {![llength $found]} {
            check_report sdc "budget row $group finds no pin of $engine_name"
            incr faults
        }
        foreach pin $found {
            dict lappend rows_of_pin [get_full_name $pin] $group
        }
    }
    foreach pin [get_pins $engine_name/*] {
        set name [get_full_name $pin]
        if {$name eq "$engine_name/clk"} continue
        set rows [expr {[dict exists $rows_of_pin $name] ? [dict get $rows_of_pin $name] : {}}]
        if {[llength $rows] != 1} {
            check_report sdc "$name falls in [llength $rows] rows of the engine's budget table"
            incr faults
        }
    }
}
# The east engines stand on the west engines' strap lattice, which the
# floorplan snaps to the manufacturing grid only; their pins lie on
# horizontal layers, whose tracks do not depend on x (doc/top_floorplan.rst).
incr faults [check_macros {R0 MY} 0]
incr faults [check_supplies {VDD VSS}]
if {$faults > 0} {
    puts "check: FAIL, $faults faults"
    exit 1
}
puts "check: PASS"
