# smc_engine partition, scan shift mode

# shift clock
create_clock -name scan_clk -period 40.0 [get_ports clk]

# margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Test mode deselects the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
# The top gives its ports a quarter of the shift period, and the route from
# its south edge to the north engines adds up to 2 ns on the way in. On the
# way out a chain that changes clock net enters a lockup latch, which opens
# at the falling edge, so outputs count half the period and the route.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
source [file join [file dirname [file normalize [info script]]] smc_engine.budgets.tcl]
lassign $engine_shift_budget input_budget output_budget
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 0.0 $inputs
set_input_delay {*}$shift_clock -max $input_budget $inputs
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]
set_output_delay {*}$shift_clock -max $output_budget [all_outputs]
