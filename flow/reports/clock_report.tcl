# Clock arrival by branch, hold buffers by place and engine port timing
# across the levels, one corner a session
#
# The block's mean arrival is the reference that chip integration balances
# to; the top's own mean is what the top's sign-off counts its port budgets
# from. We read both on the flat design, split the top's registers by the
# branch of the tree that clocks them, and time each engine crossbar pin
# against the engine's own budgets from the block's mean.

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports

source [file join [file dirname [info script]] .. common corner_libraries.tcl]
source [file join [file dirname [info script]] .. common flat_design.tcl]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tororo_smc.$mode.sdc
set_propagated_clock [all_clocks]
set missed {}

# The midpoint of the early and late rising arrival, which is the arrival
# without the 5% derates; the block's mean is taken the same way.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [format "%6.3f %6.3f %6.3f" [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Walks from a register's clock pin back to the clock port and returns the
# clock gates on the way, nearest first. Buffers and inverters are passed
# through; any other cell on the clock path stops the report.
proc clock_gates_above {pin} {
    set gates {}
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            if {[llength [get_ports -quiet -of_objects $net]]} { return $gates }
            error "clock net [get_full_name $net] has no driver"
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        switch -glob $master {
            sg13g2_buf_* - sg13g2_inv_* { set pin [get_pins [get_full_name $cell]/A] }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                lappend gates [get_full_name $cell]
                set pin [get_pins [get_full_name $cell]/CLK]
            }
            default { error "clock path through $master [get_full_name $cell]" }
        }
    }
}

# Clock arrival and its aims, in functional mode, where both clocks run
if {$mode eq "func"} {
    # Registers of the top and of the engines, by clock
    set out [open $reports/arrival.txt w]
    puts $out "# corner $corner: clock arrival in ns, mean min max"
    set top_mean() 0
    foreach clock {clk cfg_clk} {
        set top {}
        set engine {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[regexp {^u_engine[0-3]/} [get_full_name $pin]]} {
                lappend engine [arrival $pin]
            } else {
                lappend top [arrival $pin]
            }
        }
        set block [mean_clock_arrival $clock]
        set all_mean [mean [concat $top $engine]]
        if {abs($all_mean - $block) > 0.005} {
            error "mean over every register of $clock is $all_mean, not the block mean $block"
        }
        puts $out [format "%-8s block mean %6.3f  top registers %5d %s  engine registers %5d %s  gap %6.3f" \
            $clock $block [llength $top] [spread $top] [llength $engine] \
            [expr {[llength $engine] ? [spread $engine] : "     -      -      -"}] \
            [expr {[mean $top] - $block}]]
        set block_mean($clock) $block
        set top_gap($clock) [expr {[mean $top] - $block}]
        if {[llength $engine]} {
            set engine_mean [mean $engine]
        }
    }
    puts $out [format "cfg_clk block mean against clk: %6.3f" \
        [expr {$block_mean(cfg_clk) - $block_mean(clk)}]]

    # Engine clock pins
    puts $out "\n# engine clock pins, ns"
    foreach engine $engines {
        puts $out [format "%-12s %6.3f" $engine/clk [arrival [get_pins $engine/clk]]]
    }

    # Top registers by branch
    # The divider gate makes cfg_clk; every other gate is a register group's
    # enable. A register behind no gate is clocked straight from the tree.
    array set branch {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^u_engine[0-3]/} [get_full_name $pin]]} continue
        set gates [clock_gates_above $pin]
        if {![llength $gates]} {
            set name "free"
        } elseif {[string match *divider_gate* [lindex $gates end]]} {
            set name "divider [lindex $gates 0]"
        } else {
            set name "gated [lindex $gates 0]"
        }
        lappend branch($name) [arrival $pin]
    }
    puts $out "\n# top registers by branch: count, arrival mean min max; gate input and output"
    foreach name [lsort [array names branch]] {
        set gate_times ""
        set gate [lindex $name 1]
        if {$gate ne ""} {
            set gate_times [format "  gate CLK %6.3f GCLK %6.3f" \
                [arrival [get_pins $gate/CLK]] [arrival [get_pins $gate/GCLK]]]
        }
        puts $out [format "%-44s %5d %s%s" $name [llength $branch($name)] [spread $branch($name)] $gate_times]
    }

    # Aims of one clock reference
    # The top's registers and the block agree for both clocks, cfg_clk stays
    # with clk, the block's latency stays near the figure that the
    # integration notes hand off, and the engines' clock tree delay is the
    # one the layout trimmed the top to.
    set engine_pin_mean [mean [lmap engine $engines {arrival [get_pins $engine/clk]}]]
    set aims [list \
        "top against block, clk" [expr {abs($top_gap(clk))}] [dict get {slow 0.10 fast 0.07} $corner] \
        "top against block, cfg_clk" [expr {abs($top_gap(cfg_clk))}] [dict get {slow 0.10 fast 0.07} $corner] \
        "cfg_clk block mean against clk" [expr {abs($block_mean(cfg_clk) - $block_mean(clk))}] 0.10 \
        "clk block mean against the hand-off's" \
            [expr {abs($block_mean(clk) - [dict get [list slow $::env(TOP_BLOCK_LATENCY_NS) fast $::env(TOP_BLOCK_LATENCY_FAST_NS)] $corner])}] 0.10]
    set layout_engine_delay [dict get [list slow $::env(TOP_ENGINE_CLOCK_NS) fast $::env(TOP_ENGINE_CLOCK_FAST_NS)] $corner]
    lappend aims "engine clock tree delay against the layout's" \
        [expr {abs($engine_mean - $engine_pin_mean - $layout_engine_delay)}] 0.02
    puts $out "\n# aims: figure, ns, bound"
    foreach {name value bound} $aims {
        set verdict [expr {$value <= $bound ? "met" : "MISSED"}]
        puts $out [format "%-46s %6.3f %5.2f %s" $name $value $bound $verdict]
        if {$verdict ne "met"} { lappend missed $name }
    }

    # Root
    # The first buffers below the port, which every branch shares
    set port_net [get_nets -of_objects [get_ports clk]]
    puts $out "\n# root"
    puts $out [format "port clk %6.3f" [arrival [get_ports clk]]]
    foreach load [get_pins -of_objects $port_net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        puts $out [format "%-40s in %6.3f out %6.3f" [get_full_name $cell] [arrival $load] [arrival $output]]
    }
    close $out
}

# Engine pins against the engine's budgets
# Each pin is timed against its row of the engine's budget table from the
# block's mean in the mode's clock. An input's delay outside the engine is
# its latest arrival at the pin less the mean. An output's is the time from
# the pin to the capturing register: the period less the latest required
# time at the pin, plus the mean, less the setup uncertainty, which the
# engine's own sign-off takes already. At the slow corner every pin must
# lie 0.10 ns or more inside its budget; at the fast corner no input may
# arrive before the mean. A pin without a path is listed as untimed, which
# only the tied source bits, the scan pins and inputs that the engine does
# not read may be in func and mbist.
source $::env(PROJECT_DIR)/constraints/smc_engine.budgets.tcl
set engine_clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
set engine_mean [mean_clock_arrival $engine_clock]
set period [get_property [get_clocks $engine_clock] period]
set setup_uncertainty 0.225
set budget_reserve 0.10
set untimed_groups {source scan_in scan_out}

source [file join [file dirname [info script]] .. common pin_timing.tcl]

set out [open $reports/engine_ports.txt w]
puts $out "# corner $corner, mode $mode: engine pins from the block's $engine_clock mean $engine_mean ns"
puts $out "# pin group direction outside_ns budget_ns margin_ns earliest_input_ns"
set counts [dict create timed 0 untimed 0 missed 0]
foreach engine $engines {
    foreach {group ports input_budget output_budget} $engine_port_budgets {
        if {$group in $engine_static_groups} continue
        foreach pin [get_pins -quiet [lmap port $ports {string cat $engine/$port}]] {
            set name [string range [get_full_name $pin] [string length $engine/] end]
            set direction [get_property $pin direction]
            set budget [expr {$direction eq "input" ? $input_budget : $output_budget}]
            if {$mode eq "shift"} {
                set budget [lindex $engine_shift_budget [expr {$direction eq "input" ? 0 : 1}]]
            }
            if {$budget eq "-"} continue
            set late [worst_of $pin {arrival_max_rise arrival_max_fall} max]
            set early -
            set outside ""
            if {$late ne "" && $direction eq "input"} {
                set outside [expr {$late - $engine_mean}]
                set earliest [worst_of $pin {arrival_min_rise arrival_min_fall} min]
                set early [format %.3f [expr {$earliest - $engine_mean}]]
                if {$corner eq "fast" && $early < 0.0} {
                    lappend missed "$engine/$name before the mean"
                    dict incr counts missed
                }
            } elseif {$late ne ""} {
                set slack [worst_of $pin {slack_max} min]
                if {$slack ne ""} {
                    set outside [expr {$period + $engine_mean - ($late + $slack) - $setup_uncertainty}]
                }
            }
            if {$outside eq ""} {
                puts $out [format "%-28s %-13s %-6s untimed" $engine/$name $group $direction]
                dict incr counts untimed
                set inner_loads [get_pins -quiet -of_objects [get_nets -quiet $engine/$name] -filter "direction == input"]
                if {$mode ne "shift" && $group ni $untimed_groups && [llength $inner_loads]} {
                    lappend missed "$engine/$name untimed"
                    dict incr counts missed
                }
                continue
            }
            dict incr counts timed
            set margin [expr {$budget - $outside}]
            puts $out [format "%-28s %-13s %-6s %6.3f %5.2f %7.3f %7s" $engine/$name $group $direction \
                $outside $budget $margin $early]
            if {$corner eq "slow" && $margin < $budget_reserve} {
                lappend missed "$engine/$name $margin ns inside its budget"
                dict incr counts missed
            }
        }
    }
}
puts $out "# [dict get $counts timed] pins timed, [dict get $counts untimed] untimed, [dict get $counts missed] missed"
close $out

# Hold buffers of the top by place
# A buffer is counted at the first place its chain reaches: an input port
# upstream, an output port or an engine pin downstream, an engine pin
# upstream, a scan input downstream; the rest are internal.
proc chain_ends {pin direction} {
    set seen {}
    set todo [list $pin]
    set ends {}
    while {[llength $todo]} {
        set todo [lassign $todo pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach port [get_ports -quiet -of_objects $net] {
            lappend ends "port [get_property $port direction]"
        }
        set filter [expr {$direction eq "down" ? "direction == input" : "direction == output"}]
        foreach next [get_pins -quiet -of_objects $net -filter $filter] {
            set cell [get_cells -of_objects $next]
            set cell_name [get_full_name $cell]
            if {$cell_name in $seen} continue
            lappend seen $cell_name
            set master [get_property $cell ref_name]
            if {[regexp {^u_engine[0-3]$} $cell_name]} {
                lappend ends engine
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set onward [get_pins -of_objects $cell \
                    -filter [expr {$direction eq "down" ? "direction == output" : "direction == input"}]]
                lappend todo {*}$onward
            } elseif {$direction eq "down" &&
                      [lsearch -exact {SCD} [get_property $next lib_pin_name]] >= 0} {
                lappend ends scan
            } elseif {$direction eq "down" && [string match scan_lockup_* [get_name $cell]]} {
                lappend ends scan
            } else {
                lappend ends cell
            }
        }
    }
    return $ends
}

array set place {}
set count 0
foreach cell [get_cells hold*] {
    incr count
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set up [chain_ends $input up]
    set down [chain_ends $output down]
    if {"port input" in $up} {
        set where "port input"
    } elseif {"port output" in $down} {
        set where "port output"
    } elseif {"engine" in $down || "engine" in $up} {
        set where "engine pin"
    } elseif {"scan" in $down} {
        set where "scan path"
    } else {
        set where "internal"
    }
    lappend place($where) [get_property $cell ref_name]
}
set out [open $reports/hold_buffers.txt w]
puts $out "# hold buffers of the top by place: count, cell area um2"
set total_area 0.0
foreach where {"port input" "port output" "engine pin" "scan path" "internal"} {
    set cells [expr {[info exists place($where)] ? $place($where) : {}}]
    set area 0.0
    foreach master $cells {
        set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
    }
    set total_area [expr {$total_area + $area}]
    puts $out [format "%-12s %5d %9.1f" $where [llength $cells] $area]
}
puts $out [format "%-12s %5d %9.1f" total $count $total_area]
close $out

foreach file {arrival.txt engine_ports.txt hold_buffers.txt} {
    if {[file exists $reports/$file]} { puts "clock report $corner $mode: $reports/$file" }
}
if {[llength $missed]} {
    puts "clock report $corner $mode: FAIL, missed [join [lrange $missed 0 19] {, }]"
    exit 1
}
puts "clock report $corner $mode: PASS"
