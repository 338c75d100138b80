# Layout constraints of the top: functional mode with scan_en free

source $::env(TOP_SDC)

# The functional file holds scan_en at 0. Freed here, the scan inputs of the
# flops and lockup latches are timed at the core clock, so the chains get
# hold repair that the shift mode at sign-off needs. test_mode stays at 0,
# because freeing it would time the reset ports through the bypass
# multiplexers into every reset pin.
unset_case_analysis [get_ports scan_en]

# Ports against the whole block
# Flat timing counts the port budgets from the mean clock arrival over every
# register of the block. The engines' registers pull that mean 0.3 to 0.4 ns
# ahead of the top's own registers at the slow corner and about 0.1 ns at
# the fast one (doc/timing.rst, Port budgets across the levels), and the top
# alone cannot see them. Its repair therefore takes input hold from a launch
# 0.5 ns earlier, and output setup from a capture 0.5 ns earlier. Output
# hold is eased by only 0.1 ns, about what the fast corner gives, so the
# repair adds little hold delay on outputs that the whole block does not
# need; flat timing checks the outcome.
set input_hold_lead 0.5
set_input_delay {*}$core_clock -min -$input_hold_lead \
    [get_ports -filter "direction == input" {core* mesh_* bar_* cfg_phase mbist_*}]
set_input_delay {*}$config_clock -min -$input_hold_lead \
    [get_ports -filter "direction == input" {s_axil_*}]

set output_setup_lead 0.5
set output_hold_ease 0.1
foreach {clock ports budget} [list \
    $core_clock {core*} 3.0 \
    $core_clock {mesh_*} 3.4 \
    $core_clock {bar_*} 4.1 \
    $config_clock {s_axil_*} 7.5 \
    $core_clock {cfg_phase mbist_*} 3.75] {
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max [expr {$budget + $output_setup_lead}] $outputs
        set_output_delay {*}$clock -min $output_hold_ease $outputs
    }
}
