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
# The budgets are the top's plus the top's wiring, as doc/timing.rst derives
# them.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

proc set_port_budget {clock ports input_delay output_delay} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -min 0.0 $inputs
        set_input_delay {*}$clock -max $input_delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -min 0.0 $outputs
        set_output_delay {*}$clock -max $output_delay $outputs
    }
}

# neuron core, at the die edge
set_port_budget $core_clock {core_*} 3.4 3.4

# crossbar, request bus, barrier, BIST and reset, across the spine
set_port_budget $core_clock {tx_* rx_* csr_* bar_* bist_* src_core* rst_n} 2.0 3.0

# test
set_port_budget $core_clock {test_mode scan_en scan_in* scan_out*} 4.75 4.75
