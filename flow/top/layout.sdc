# Layout constraints of the top: functional mode with scan_en free

source $::env(TOP_SDC)

# The functional file holds scan_en at 0. Freed here, the scan inputs of the
# flops and lockup latches are timed at the core clock, so the chains get
# hold repair that the shift mode at sign-off needs. test_mode stays at 0,
# because freeing it would time the reset ports through the bypass
# multiplexers into every reset pin.
unset_case_analysis [get_ports scan_en]

# Input hold against the whole block
# Flat timing counts inputs from the block's mean arrival, which the top's
# registers trail by about 0.02 ns at the fast corner, and the repair's
# 0.05 ns hold margin came out at 0.042 ns once extracted. The inputs'
# hold window therefore opens 0.04 ns early here, the shortfall against
# the block's worst hold of +0.045 ns with a reserve (doc/timing.rst,
# Constraints of the layout).
set input_hold_lead 0.04
set_input_delay {*}$core_clock -min -$input_hold_lead \
    [get_ports -filter "direction == input" {core* mesh_* bar_* cfg_phase mbist_*}]
set_input_delay {*}$config_clock -min -$input_hold_lead \
    [get_ports -filter "direction == input" {s_axil_*}]
