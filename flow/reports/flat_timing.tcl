# Flat timing of the top with all four engines, one mode and corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# libraries of the corner
source [file join [file dirname [info script]] .. common corner_libraries.tcl]

# netlists and parasitics
source [file join [file dirname [info script]] .. common flat_design.tcl]

# constraints
# Once both levels have a clock tree, the clocks are propagated and the port
# budgets count from the mean arrival over every register of the block.
if {$::env(FLAT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/tororo_smc.$mode.sdc
if {$::env(FLAT_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# mean clock arrival, the latency the chip balances to
set out [open $reports/arrival.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [format "%-6s %-5s %-9s mean arrival %6.3f ns" $mode $corner $name [mean_clock_arrival $name]]
    puts "flat $line"
    puts $out $line
}
close $out

# annotation
# Tie cells drive no timed path, and the estimate leaves their nets out. A
# driver whose net has no load serves no function, so it fails the run,
# except a spare gate, whose output is left open until a change uses it.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set missing {}
set unloaded {}
foreach line [split [read [open $reports/annotation.rpt]] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 &&
        [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 1 && [string match spare_* [get_name [get_cells -of_objects $pin]]] &&
        ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} continue
    if {[llength $pin] == 1 && [llength $net] == 1 &&
        [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
        [llength [get_ports -quiet -of_objects $net]] == 0} {
        lappend unloaded $name
        continue
    }
    lappend missing $name
}
if {[llength $unloaded]} {
    error "[llength $unloaded] drivers with no load, such as [lrange $unloaded 0 4]"
}
if {[llength $missing]} {
    error "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "%-6s %-5s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts "flat $summary"
set out [open $reports/summary.txt w]
puts $out $summary
close $out

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/hold_paths.rpt
report_checks -path_delay max -through [get_pins u_engine*/*] -group_path_count 5 \
    -endpoint_path_count 1 -digits 3 > $reports/setup_paths_engine_ports.rpt
report_checks -path_delay min -through [get_pins u_engine*/*] -group_path_count 5 \
    -endpoint_path_count 1 -digits 3 > $reports/hold_paths_engine_ports.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# bounds
# Negative slack always fails. A bound above 0 is judged to the picosecond,
# as the summary prints slack, so that a bound taken from an earlier
# summary passes that same figure.
set setup_min 0.0
set hold_min 0.0
if {[info exists ::env(FLAT_SETUP_MIN_NS)]} { set setup_min $::env(FLAT_SETUP_MIN_NS) }
if {[info exists ::env(FLAT_HOLD_MIN_NS)]} { set hold_min $::env(FLAT_HOLD_MIN_NS) }
set misses {}
if {$setup_wns < 0 || [format %.3f $setup_wns] < $setup_min} {
    lappend misses [format "setup %.3f below %.3f ns" $setup_wns $setup_min]
}
if {$hold_wns < 0 || [format %.3f $hold_wns] < $hold_min} {
    lappend misses [format "hold %.3f below %.3f ns" $hold_wns $hold_min]
}
if {[llength $misses]} {
    puts "flat $mode $corner: FAIL, [join $misses {, }]"
    exit 1
}
puts "flat $mode $corner: PASS"
