# Layout constraints of the top: functional mode with scan_en free

source $::env(TOP_SDC)

# The functional file holds scan_en at 0. Freed here, the scan inputs of the
# flops and lockup latches are timed at the core clock, so the chains get
# hold repair that the shift mode at sign-off needs. test_mode stays at 0,
# because freeing it would time the reset ports through the bypass
# multiplexers into every reset pin.
unset_case_analysis [get_ports scan_en]

# Input hold against the whole block
# Flat timing counts the port budgets from the mean clock arrival over every
# register of the block. The engines' registers pull that mean about 0.45 ns
# ahead of the top's own registers at the slow corner (doc/timing.rst, Port
# budgets across the levels), and the top alone cannot see them, so its
# repair takes the inputs' hold from a launch 0.5 ns earlier.
set input_hold_lead 0.5
set_input_delay {*}$core_clock -min -$input_hold_lead \
    [get_ports -filter "direction == input" {core* mesh_* bar_* cfg_phase mbist_*}]
set_input_delay {*}$config_clock -min -$input_hold_lead \
    [get_ports -filter "direction == input" {s_axil_*}]
