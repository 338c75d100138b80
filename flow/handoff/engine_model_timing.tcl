# Top timing with the engines as their timing model or as their netlist

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set view $::env(MODEL_VIEW)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# libraries of the corner
source [file join [file dirname [info script]] .. common corner_libraries.tcl]

# engines
# A model from another corner links and times without complaint, so its
# operating point is read from the file and held to the corner's.
switch $view {
    model {
        set library [open $::env(ENGINE_LIB)]
        set header [read $library 4000]
        close $library
        if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> model_volts] ||
            ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> model_degrees]} {
            error "$::env(ENGINE_LIB) gives no nominal voltage and temperature"
        }
        if {$model_volts != $volts || $model_degrees != $degrees} {
            error "$::env(ENGINE_LIB) is characterized at $model_volts V and $model_degrees C,\
                not at the $corner corner's $volts V and $degrees C"
        }
        read_lef $::env(ENGINE_LEF)
        read_liberty $::env(ENGINE_LIB)
        read_verilog $::env(TOP_NETLIST)
        link_design tororo_smc
        read_spef $::env(TOP_SPEF)
    }
    netlist {
        read_verilog $::env(ENGINE_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design -hier tororo_smc
        read_spef $::env(TOP_SPEF)
        foreach engine $engines {
            read_spef -path $engine $::env(ENGINE_SPEF)
        }
    }
    default { error "unknown view $view" }
}
foreach engine $engines {
    set cell [get_cells $engine]
    if {[llength $cell] != 1 || ![string match smc_engine* [get_property $cell ref_name]]} {
        error "$engine is not an engine"
    }
}

# constraints
# The port budgets count from the register nearest the mean clock arrival,
# and the flat design has the engines' registers among them. The model's
# session writes its constraints as read, so that a flat session can take
# the same references and differ from it in the engines alone.
set ::clock_tree_built 1
if {[info exists ::env(MODEL_SDC_IN)] && $::env(MODEL_SDC_IN) ne ""} {
    read_sdc $::env(MODEL_SDC_IN)
} else {
    read_sdc $::env(PROJECT_DIR)/constraints/tororo_smc.$mode.sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(MODEL_SDC_OUT)] && $::env(MODEL_SDC_OUT) ne ""} {
    write_sdc -no_timestamp $::env(MODEL_SDC_OUT)
}

set out [open $::env(MODEL_TABLE) w]
puts $out "# $view $mode $corner"

# worst slack of the whole top
puts $out "worst\t-\t[worst_slack -max]\t[worst_slack -min]"

# engine pins
# An input is timed at the cells that it feeds inside the engine, and an
# output at the cells that it feeds outside, so that every path through the
# pin and no other is counted. Antenna diodes have no arcs and give no slack.
proc loads {pins} {
    global view
    set found {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        if {$view eq "netlist" && [get_property $pin is_hierarchical]} {
            set found [concat $found [loads [get_pins -of_objects [get_nets [get_full_name $pin]]]]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

proc pin_slack {pins check} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $check]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return - }
    return $worst
}

foreach engine $engines {
    foreach port [get_pins $engine/*] {
        set name [string range [get_full_name $port] [string length $engine/] end]
        set direction [get_property $port direction]
        if {$name in {clk VDD VSS}} continue
        if {$direction eq "input"} {
            set pins [expr {$view eq "model" ? $port : [loads [list $port]]}]
        } else {
            set outside [get_nets -quiet -of_objects $port]
            if {![llength $outside]} continue
            set pins [loads [get_pins -of_objects $outside]]
        }
        puts $out "pin\t$engine/$name\t[pin_slack $pins slack_max]\t[pin_slack $pins slack_min]\t$direction"
    }
}

# top endpoints
# The worst path to each endpoint outside the engines, for setup and for
# hold. The model's session also notes whether that path touches an engine
# pin, which decides the endpoint's class in the comparison.
foreach check {max min} {
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[regexp {^u_engine[0-3]/} $endpoint]} continue
        set touches -
        if {$view eq "model"} {
            set touches 0
            foreach point [get_property $end points] {
                if {[regexp {^u_engine[0-3]/} [get_full_name [get_property $point pin]]]} {
                    set touches 1
                    break
                }
            }
        }
        puts $out "end_$check\t$endpoint\t[get_property $end slack]\t$touches"
    }
}
close $out
puts "engine model timing: $view $mode $corner written to $::env(MODEL_TABLE)"
