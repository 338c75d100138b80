# smc_engine partition, functional mode

# core clock
create_clock -name clk -period 7.5 [get_ports clk]

# margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Functional operation, with the SRAMs selected and scan off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, which also leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
# One row a port group, from the table that the top's layout and the clock
# report read too (doc/timing.rst, Engine port budgets).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
source [file join [file dirname [file normalize [info script]]] smc_engine.budgets.tcl]

foreach {group ports input_delay output_delay} $engine_port_budgets {
    if {$input_delay ne "-"} {
        set inputs [get_ports -filter "direction == input" $ports]
        set_input_delay {*}$core_clock -min 0.0 $inputs
        set_input_delay {*}$core_clock -max $input_delay $inputs
    }
    if {$output_delay ne "-"} {
        set outputs [get_ports -filter "direction == output" $ports]
        set_output_delay {*}$core_clock -min 0.0 $outputs
        set_output_delay {*}$core_clock -max $output_delay $outputs
    }
}
