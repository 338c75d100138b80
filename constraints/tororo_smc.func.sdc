# Tororo-SMC top, functional mode

# core clock
create_clock -name clk -period 7.5 [get_ports clk]

# configuration clock
# The divider's clock gate passes the high phase of every second clk cycle,
# so cfg_clk follows clk edges 1, 2 and 5. The gate cell has timing arcs to
# its output from CLK alone, so the clock's latency never runs through the
# phase register behind the enable, and no -combinational is needed (the
# router refuses it beside -edges).
set divider_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    if {[string match *divider_gate* [get_full_name $gate]]} {
        lappend divider_gate $gate
    }
}
# Without a gate the clock below names no pin and stops the file.
if {[llength $divider_gate] > 1} {
    error "expected one divider clock gate, found [llength $divider_gate]"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

# margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Functional operation, with scan, the divider bypass and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, which also leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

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

# neuron cores
set_port_budget $core_clock {core0_* core1_* core2_* core3_*} 3.0 3.0

# mesh links
set_port_budget $core_clock {mesh_n_* mesh_s_*} 3.4 3.4

# barrier
set_port_budget $core_clock {bar_step bar_done} 4.1 4.1

# register port
set_port_budget $config_clock {s_axil_*} 7.5 7.5

# phase and test
set_port_budget $core_clock {cfg_phase test_mode scan_en scan_in* scan_out* mbist_*} 3.75 3.75

# resets
# rst_n and cfg_rst_n keep the half-period budget of the other static pins.
set_port_budget $core_clock {rst_n cfg_rst_n} 3.75 3.75
# The resets are asynchronous at the pins and in this mode only enter
# two-stage synchronizers, so a bound of one core period replaces the budget
# on their route to the first stages. The test-mode bypass behind each
# synchronizer is a multiplexer cell, which test_mode's case analysis cuts.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers take the resets at any phase, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
