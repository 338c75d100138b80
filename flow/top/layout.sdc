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

# Engine pins against the engine's own budgets
# Each engine pin is held to its row of the engine's budget table, less a
# reserve for extraction, counted from the block's mean: an engine's clk pin
# arrival plus its own clock tree delay once the tree is built, the ideal
# edge before. The timing view's check at an input pin is taken off, so the
# pin ends a path whose bound is the budget itself. A path through an
# output pin is bounded by the pin's own arrival plus the budget, to every
# register or port that it reaches. A register's bound counts from its own
# clock, so the mean is taken off there; a port's output delay already
# counts from the mean. The uncertainty is added back on the output side
# because the engine's own sign-off already takes it.
# Groups held by case analysis in every mode are left out, and so is the
# scan enable, which the layout frees but whose budget is only the shift
# mode's. The scan pins are left out too: an engine's scan_out drives the
# same engine's next scan_in directly, where a bound from one engine pin to
# another would count the path twice, and they carry no function outside
# shift, whose budgets of 12 and 21 ns in 40 ns leave them far inside.
# The repair keeps the flow's setup margin on every end, so each bound is
# raised by it and keeps its own reserve.
# The clk pin's arrival is taken without the 5% derates, as the clock report
# reads it. An input's floor is the block's mean at the fast corner as the
# integration notes give it, with the early derate, because a session with
# both corners loaded reads no pin's fast clock arrival alone. The floor
# opens early by the inputs' hold lead above, as the top's own inputs do,
# and by the repair's hold margin, which the repair then adds back.
source [file join [file dirname $::env(TOP_SDC)] smc_engine.budgets.tcl]
set engine_budget_reserve 0.25
set repair_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set setup_uncertainty 0.225
set port_groups {core_in core_out}
set hold_allowance [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
foreach engine [get_cells -filter "ref_name == smc_engine" *] {
    set late_mean 0.0
    set early_mean 0.0
    if {$tree_built} {
        set clock_pin [get_pins [get_full_name $engine]/clk]
        set late_mean [expr {[get_property $clock_pin arrival_max_rise] / 1.05 + $::env(TOP_ENGINE_CLOCK_NS)}]
        set early_mean [expr {$::env(TOP_BLOCK_LATENCY_FAST_NS) * 0.95}]
    }
    foreach {group ports input_budget output_budget} $engine_port_budgets {
        if {$group in $engine_static_groups || $group in {scan_in scan_out}} continue
        foreach pin [get_pins -quiet [lmap port $ports {string cat [get_full_name $engine]/$port}]] {
            set name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] eq "input" && $input_budget ne "-"} {
                set_disable_timing -from clk -to $name $engine
                set_max_delay [expr {$late_mean + $input_budget - $engine_budget_reserve + $repair_margin}] -to $pin
                set_min_delay [expr {$early_mean - $input_hold_lead - $hold_allowance}] -to $pin
            } elseif {[get_property $pin direction] eq "output" && $output_budget ne "-"} {
                set from_mean [expr {$group in $port_groups ? 0.0 : $late_mean}]
                set at_pin [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
                set_max_delay [expr {$at_pin + $output_budget - $engine_budget_reserve - $from_mean \
                    + $setup_uncertainty + $repair_margin}] \
                    -through $pin
            }
        }
    }
}
