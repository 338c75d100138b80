# gatesyn tools/synth.tcl TOP OUT_DIR [PARAMETER=VALUE ...], from the project's root

lassign $argv top out_dir
set parameters [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $out_dir

# libraries
# The first Liberty file sets the units, so the cells' slow corner comes
# first and the SRAMs last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire
# load model, which more than doubles a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# barred cells
set barred {}
set list_file [open $root/constraints/dont_use.txt]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend barred $line
    }
}
close $list_file
set_dont_use -quiet $barred

# sources
set sources [list $root/rtl/smc_pkg.sv]
foreach source [lsort [glob $root/rtl/*.sv]] {
    if {$source ni $sources} {
        lappend sources $source
    }
}
read_rtl -top $top $sources
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
if {$top eq "tororo_smc"} {
    read_rtl -blackbox smc_engine
}

# registers
# Registers stay as the RTL names them, constant and equal ones too, and hold
# the RTL's polarity, so that sign-off and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# constraints
read_sdc -read_dir /opt/signoff $root/constraints/$top.func.sdc
# A failed SDC command is only a warning here, so each clock is checked for
# its source pin.
set expected [expr {$top eq "tororo_smc" ? {clk cfg_clk} : {clk}}]
foreach name $expected {
    set clock [get_clocks -quiet $name]
    if {![llength $clock] || ![llength [get_property $clock sources]]} {
        error "the constraints did not create clock $name on a pin"
    }
}

# Without dont_touch the test-mode bypass behind each reset synchronizer is
# built of gates with a redundant term, through which the reset ports reach
# the reset trees whatever test_mode's case analysis says. Under dont_touch
# each bypass is one multiplexer cell, checked after the build. Layout still
# buffers these nets.
set bypassed_resets {}
if {$top eq "tororo_smc"} {
    set bypassed_resets {core_reset_n cfg_reset_n divider_cfg_reset_n}
    set_dont_touch [get_nets $bypassed_resets]
}

# The clock gates are instantiated and must stay, an always open one too.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# build
synthesize -stages $out_dir/stages

foreach name $bypassed_resets {
    set net [get_nets -quiet $name]
    set cell "no net"
    if {[llength $net]} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    if {![string match sg13g2_mux2_* $cell]} {
        error "the reset bypass driving $name is $cell, not a multiplexer cell"
    }
}

# results
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 8 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/design_rules.txt
