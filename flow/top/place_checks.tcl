# Top placement checks, on the first global placement's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source [file join $::env(TOP_FLOW_DIR) .. common place_checks.tcl]

set faults 0
incr faults [check_unconstrained {scan_en test_mode} $::env(REPORTS_DIR)/3_unconstrained.rpt]
incr faults [check_sdc_matches $::env(TOP_SDC)]
incr faults [check_macros {R0 MY}]
incr faults [check_supplies {VDD VSS}]
if {$faults > 0} {
    puts "check: FAIL, $faults faults"
    exit 1
}
puts "check: PASS"
