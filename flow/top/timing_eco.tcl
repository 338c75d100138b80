# Timing ECO of the routed top: drivers on the paths into the engines
#
# The layout constraints bound every engine pin but the scan pins, whose
# budget in the functional mode (5.5 ns) the repair therefore never saw. On
# top_route_11 the chain from the scan_in[1] port reached u_engine0's
# scan_in[2] 0.088 ns inside that budget at sign-off, behind a drive 4 and
# a drive 2 buffer on 2 mm of wire, against the clock report's 0.10 ns,
# while the flow's own extraction put the pin 0.42 ns inside: it gives long
# wires less delay than sign-off's.
#
# The core-side inputs arrived up to 3.479 ns outside their 3.5 ns budget,
# 0.021 ns inside against the report's 0.10 ns: the hold repair meets the
# layout's floor at the fast corner with a drive 1 buffer in each port
# island, which drives either the pin's wire inside the engine or the port
# buffer, and that costs up to 0.21 ns at the slow corner.
#
# Every engine input pin less than ECO_CHAIN_MARGIN inside its budget at the
# slow corner, counted from the block's handed-off latency as the clock
# report counts it, has each buffer on its path whose output slews more than
# ECO_CHAIN_SLEW at the slow corner set to a stronger drive, in place; one
# less than ECO_PIN_MARGIN inside also gets drive 16 on its driver and drive
# 8 on the buffer before. Every other cell stays where it is; the touched
# nets are routed again.

source [file join $::env(TOP_FLOW_DIR) .. common timing_eco.tcl]
uplevel #0 [list source [file join $::env(TOP_FLOW_DIR) .. common pin_timing.tcl]]
eco::start $::env(REPORTS_DIR)/6_1_eco.rpt
source $::env(TOP_FLOW_DIR)/fastroute.tcl
uplevel #0 [list source [file join $::env(TOP_FLOW_DIR) .. .. constraints smc_engine.budgets.tcl]]
set_propagated_clock [all_clocks]

namespace eval eco {
    variable late_mean $::env(TOP_BLOCK_LATENCY_NS)
    variable early_mean $::env(TOP_BLOCK_LATENCY_FAST_NS)
    variable chain_margin $::env(ECO_CHAIN_MARGIN)
    variable pin_margin $::env(ECO_PIN_MARGIN)
    variable chain_slew $::env(ECO_CHAIN_SLEW)
    variable late_offset 0.0
    variable early_offset 0.0
}

# The clock report counts from the block's mean on the flat design, where
# the input ports' reference register sits at that mean. Here only the
# top's registers count, whose mean the clock trim sets apart from the
# engines' on the flow's own extraction. The functional constraints are
# read again (the layout's put the inputs' minimum 0.04 ns early) and every
# arrival is moved by the difference between this layout's reference
# register and the block's handed-off latency under the same 5% derates
# (constraints/tororo_smc.func.sdc, margins).
proc eco::frame {} {
    variable late_mean
    variable early_mean
    variable late_offset
    variable early_offset
    set ::clock_tree_built 1
    uplevel #0 [list source [file join $::env(TOP_FLOW_DIR) .. .. constraints tororo_smc.func.sdc]]
    set_propagated_clock [all_clocks]
    set reference [lindex [at_mean_arrival clk] end]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    set late_offset [expr {1.05 * $late_mean - $late}]
    set early_offset [expr {0.95 * $early_mean - $early}]
    eco::say [format "reference register %s at %.3f / %.3f ns; arrivals moved by %+.3f / %+.3f ns" \
        [get_full_name $reference] $late $early $late_offset $early_offset]
}


# {pin budget} of every engine input pin with a budget in the func mode
proc eco::engine_inputs {} {
    set found {}
    foreach engine [get_cells -filter "ref_name == smc_engine" *] {
        foreach {group ports input_budget output_budget} $::engine_port_budgets {
            if {$group in $::engine_static_groups || $input_budget eq "-"} continue
            foreach pin [get_pins -quiet [lmap port $ports {string cat [get_full_name $engine]/$port}]] {
                if {[get_property $pin direction] eq "input"} {
                    lappend found [list $pin $input_budget]
                }
            }
        }
    }
    return $found
}

# Margin at the slow corner and earliest arrival at the fast one, both from
# the block's latency; empty where the pin has no arrival
proc eco::pin_figures {pin budget} {
    variable late_mean
    variable early_mean
    set late [worst_of $pin {arrival_max_rise arrival_max_fall} max]
    set early [worst_of $pin {arrival_min_rise arrival_min_fall} min]
    if {$late eq "" || $early eq ""} { return {} }
    variable late_offset
    variable early_offset
    return [list [expr {$budget - ($late + $late_offset - $late_mean)}] [expr {$early + $early_offset - $early_mean}]]
}

proc eco::pin_report {stem threshold} {
    set low {}
    set count 0
    set worst_margin 1e9
    set worst_early 1e9
    foreach item [eco::engine_inputs] {
        lassign $item pin budget
        set figures [eco::pin_figures $pin $budget]
        if {![llength $figures]} continue
        lassign $figures margin early
        incr count
        set worst_margin [expr {min($worst_margin, $margin)}]
        set worst_early [expr {min($worst_early, $early)}]
        if {$margin < $threshold} {
            lappend low [list $pin $budget $margin]
            eco::say [format "  %-28s margin %6.3f earliest %6.3f" [get_full_name $pin] $margin $early]
        }
    }
    eco::say [format "%s: %d engine inputs, %d under %.2f ns, worst margin %.3f ns, earliest %.3f ns" \
        $stem $count [llength $low] $threshold $worst_margin $worst_early]
    return $low
}

# Driver chain of a pin through buffers and inverters: {inst ...}, the
# pin's driver first
proc eco::buffer_chain {iterm} {
    set chain {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}

proc eco::drive {master} {
    return [lindex [split $master _] end]
}

# Next drive up for a buffer or inverter whose output slews too slowly
proc eco::stronger {master} {
    regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive
    return ${kind}_[expr {min(16, $drive * 4)}]
}

# Midpoint of the early and late rising arrival at a clock pin at the slow
# corner, as the clock report reads it
proc eco::slow_arrival {pin} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error ECO 5 "no slow arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# cfg_clk's registers against the engines' at the slow corner: the block's
# mean of clk is the engines' to within a few ps, since they hold four
# fifths of its registers
proc eco::cfg_clk_gap {} {
    set engines {}
    foreach engine [get_cells -filter "ref_name == smc_engine" *] {
        lappend engines [expr {[eco::slow_arrival [get_pins [get_full_name $engine]/clk]] + $::env(TOP_ENGINE_CLOCK_NS)}]
    }
    set engine_mean [expr {[tcl::mathop::+ {*}$engines] / [llength $engines]}]
    return [expr {[mean_clock_arrival cfg_clk slow] - $engine_mean}]
}

# The configuration clock's tree hangs below the divider's clock gate, and
# the tree builder balances it on its own. On top_route_13 its registers
# came 0.107 ns before the block's mean of clk at sign-off, against the
# plan's 0.10 ns (top_route_11: 0.062 ns). Where the gap on sign-off's
# corners is over ECO_CFG_CLK_GAP, a clock buffer goes on the gate's
# output, the strongest of drives 8, 4 and 2 that brings the gap within it,
# and a second one in line if none does.
proc eco::balance_cfg_clk {} {
    set gap [eco::cfg_clk_gap]
    eco::say [format "cfg_clk's registers %+.3f ns from the engines' at the slow corner" $gap]
    if {$gap >= -$::env(ECO_CFG_CLK_GAP)} return
    set block [ord::get_db_block]
    set gate {}
    foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
        if {[string match *divider_gate* [get_full_name $cell]]} {
            lappend gate $cell
        }
    }
    if {[llength $gate] != 1} {
        utl::error ECO 6 "expected one divider clock gate, found [llength $gate]"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[$block findInst [get_full_name $gate]] getLocation] x y
    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set output [get_pins [get_full_name $gate]/GCLK]
    set added {}
    foreach master {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        if {$master eq "sg13g2_buf_8"} {
            # Another buffer in line, right after the gate
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set buffer [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name clkbuf_cfg \
                -net_name clknet_cfg -location $place]
            set inst [$block findInst [get_full_name $buffer]]
            [[$inst findITerm X] getNet] setSigType CLOCK
            lappend added $inst
        } else {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        set saved [eco::lock_others [list $inst]]
        detailed_placement
        eco::unlock $saved
        eco::route_nets [eco::nets_of [list $inst]] 6_1_eco_cfg
        eco::extract_corners 6_1_eco_cfg
        set gap [eco::cfg_clk_gap]
        eco::say [format "  %s (%s), buffer %d on the divider gate's output: %+.3f ns" \
            [$inst getName] $master [llength $added] $gap]
        if {$gap >= -$::env(ECO_CFG_CLK_GAP)} break
    }
}

eco::extract_corners 6_1_eco_before
eco::say [eco::slack_line "routed"]
eco::frame
set ::eco_low [eco::pin_report "routed" $eco::chain_margin]
set ::eco_cells {}
set block [ord::get_db_block]
foreach item $::eco_low {
    lassign $item pin budget margin
    set name [get_full_name $pin]
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
    set chain [eco::buffer_chain $iterm]

    # Long wires: the flow's extraction gave u_engine0/scan_in[2] of
    # top_route_11 0.42 ns inside its budget and sign-off's 0.088 ns,
    # behind a drive 2 buffer with a 0.37 ns slew; such buffers on the
    # path of a pin within ECO_CHAIN_MARGIN get a stronger drive.
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        set slew [get_property [get_pins [$inst getName]/$output] slew_max]
        if {$slew > $eco::chain_slew && ![string match *_16 $master] && ![$inst isDoNotTouch]} {
            set stronger [eco::stronger $master]
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            lappend ::eco_cells $inst
            eco::say [format "  %s from %s to %s (slew %.3f ns) on the path to %s" \
                [$inst getName] $master $stronger $slew $name]
        }
    }

    # Port islands: the hold repair meets the layout's floor at the fast
    # corner with a drive 1 buffer, on the port's side of the island, that
    # drives the pin's wire inside the engine or the port buffer. A pin
    # less than ECO_PIN_MARGIN inside its budget gets drive 16 on the cell
    # that drives it and drive 8 on the buffer before that, whichever of
    # them is the hold buffer; on sign-off's extraction of top_route_11 that
    # took the core-side inputs from 0.021 to 0.114 ns inside and kept them
    # 0.042 ns after the block's mean at the fast corner.
    if {$margin >= $eco::pin_margin} continue
    foreach inst [lrange $chain 0 1] least {sg13g2_buf_16 sg13g2_buf_8} {
        if {$inst eq "" || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        if {[eco::drive $master] >= [eco::drive $least]} continue
        $inst swapMaster [[ord::get_db] findMaster $least]
        lappend ::eco_cells $inst
        eco::say [format "  %s from %s to %s on the path to %s" [$inst getName] $master $least $name]
    }
}
# Setup of the top's own paths. The flow's repair keeps SETUP_SLACK_MARGIN
# on its own extraction, which reads long nets behind weak drivers better
# than sign-off does: on top_route_13 the worst crossbar path kept +0.770 ns
# there and +0.434 ns at sign-off, under the top's goal of +0.567 ns, and
# the rst_n port buffer's path +0.657 and +0.544 ns. On sign-off's corners
# (above) the repair sizes cells and adds buffers until every path keeps
# ECO_SETUP_MARGIN, the goal and a reserve; it moves, copies and removes
# no cell and rebuilds no logic.
eco::dont_use
set ::eco_before_setup [eco::masters]
eco::say [eco::slack_line "before the setup repair, sign-off's corners"]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_remap -skip_cell_moves -skip_vt_swap -skip_last_gasp
foreach inst [eco::changed_since $::eco_before_setup] {
    lappend ::eco_cells $inst
    eco::say "  setup repair: [$inst getName] [[$inst getMaster] getName]"
}
eco::say [eco::slack_line "after the setup repair, placement estimates for its changes"]

set ::eco_cells [lsort -unique $::eco_cells]
if {[llength $::eco_cells] || [eco::cfg_clk_gap] < -$::env(ECO_CFG_CLK_GAP)} {
    eco::remove_fill
    if {[llength $::eco_cells]} {
        set ::eco_saved [eco::lock_others $::eco_cells]
        detailed_placement
        eco::unlock $::eco_saved
        check_placement -verbose
        eco::route_nets [eco::nets_of $::eco_cells] 6_1_eco
    }
    eco::balance_cfg_clk
    eco::fill
    eco::extract_corners 6_1_eco_after
    eco::say [eco::slack_line "after the ECO"]
    eco::pin_report "after the ECO" $eco::chain_margin
    eco::write
} else {
    eco::unchanged
}
