# Tororo-SMC top, scan shift mode

# shift clock
# In test mode the divider's gate is held open, so scan_clk also reaches the
# configuration domain and no generated clock is needed.
create_clock -name scan_clk -period 40.0 [get_ports clk]

# margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Test mode opens the divider's gate, bypasses the reset synchronizers and
# deselects the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts. The resets reach
# the flops only through their data inputs, which the scan multiplexers
# deselect here, so their paths in this mode end at pins that capture
# nothing. The top's scan bench asserts that rst_n and cfg_rst_n stay high
# while scan_en is high.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
# Every port has a quarter of the shift period. The resets keep a budget
# too, although the case analysis above holds them.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_clock -min 0.0 $inputs
set_input_delay {*}$shift_clock -max 10.0 $inputs
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]
set_output_delay {*}$shift_clock -max 10.0 [all_outputs]
