# Top's clock trunk trimmed to the engines' mean arrival

# The tree builder balances the top's registers against the latest register
# of the engine's timing view and a margin of its own, which clocks them
# about 0.3 ns after the engines' registers at the slow corner. We measure
# that difference and take buffers out of the trunk that feeds the top
# alone (doc/timing.rst, Port budgets across the levels).

# The difference is read without derates, at the slow corner: with both
# corners loaded the fast arrivals carry some of the slow delays. The
# constraints that follow this script set the derates again.
unset_timing_derate
set engine_delay $::env(TOP_ENGINE_CLOCK_NS)

set engine_pins [get_pins -of_objects [get_cells -filter "ref_name == smc_engine" *] -filter "name == clk"]
if {[llength $engine_pins] != 4} {
    error "expected four engine clock pins, found [llength $engine_pins]"
}
set top_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "smc_engine"} {
        lappend top_pins $pin
    }
}

proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc top_gap {top_pins engine_pins engine_delay} {
    return [expr {[mean_late_arrival $top_pins] - [mean_late_arrival $engine_pins] - $engine_delay}]
}

# Cells of the clock network above a sink, root first
proc clock_cells_above {pin} {
    set cells {}
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set cells [linsert $cells 0 [get_full_name $cell]]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_input [lsearch -inline -regexp [lmap input $inputs {get_full_name $input}] {/(A|CLK)$}]
        if {$clock_input eq ""} {
            error "clock path through [get_full_name $cell] has no clock input"
        }
        set pin [get_pins $clock_input]
    }
    return $cells
}

# Trunk of the top
# Every cell above every top register and above no engine pin, in order.
set shared [clock_cells_above [lindex $top_pins 0]]
foreach pin [lrange $top_pins 1 end] {
    set above [clock_cells_above $pin]
    set shared [lmap cell $shared {expr {$cell in $above ? $cell : [continue]}}]
}
set engine_cells {}
foreach pin $engine_pins {
    lappend engine_cells {*}[clock_cells_above $pin]
}
set trunk [lmap cell $shared {expr {$cell in $engine_cells ? [continue] : $cell}}]

# Buffers of the trunk that drive one pin, which can go or change size
# without moving the tree's balance below
proc trunk_buffers {trunk} {
    set buffers {}
    foreach name $trunk {
        set cell [get_cells -quiet $name]
        if {![llength $cell] || ![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] == 1} {
            lappend buffers $name
        }
    }
    return $buffers
}

# A buffer taken out hands its load to its input net. The load's name is
# returned, so that the buffer can be put back.
proc remove_buffer {block name} {
    set instance [$block findInst $name]
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm X] getNet]
    set load {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $instance} {
            set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    set saved [list $name [[$instance getMaster] getName] [$instance getLocation] \
        [$instance getOrient] [$input_net getName] [$output_net getName] $load]
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output_net
    return $saved
}

proc restore_buffer {block saved} {
    lassign $saved name master location orient input_name output_name load
    set instance [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $instance setOrient $orient
    $instance setLocation {*}$location
    $instance setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block $output_name]
    $output_net setSigType CLOCK
    [$instance findITerm A] connect [$block findNet $input_name]
    [$instance findITerm X] connect $output_net
    set load_iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $load_iterm disconnect
    $load_iterm connect $output_net
    foreach supply {VDD VSS} {
        [$instance findITerm $supply] connect [$block findNet $supply]
    }
}

proc measured_gap {top_pins engine_pins engine_delay} {
    estimate_parasitics -placement
    return [top_gap $top_pins $engine_pins $engine_delay]
}

# Each step tries every change on every such buffer, taking it out or
# giving it another drive strength, times it and takes it back, and then
# keeps the one change that brings the top nearest the engines. Stage
# delays alone foretell the gain of a removal poorly, because the driver
# above then drives the longer wire.
set gap_before [top_gap $top_pins $engine_pins $engine_delay]
puts [format "clock trim: top registers %.3f ns after the engines' mean; trunk %s" $gap_before $trunk]
# A trunk without such a buffer stops the flow only where a gap is left
# to close; the check after the loop judges the gap.
set aim $::env(TOP_CLOCK_TRIM_AIM_NS)
if {![llength [trunk_buffers $trunk]] && abs($gap_before - $aim) > 0.10} {
    error "the top's clock trunk holds no buffer with one load"
}
set block [[[ord::get_db] getChip] getBlock]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gap $gap_before
set changes {}
# The trim aims early: with placement parasitics the top's registers read
# earlier against the engines than once the layout is extracted
# (runs/top_route_11.rst).
for {set step 0} {$step < 8 && abs($gap - $aim) > 0.01} {incr step} {
    set best {}
    set best_gap $gap
    foreach name [trunk_buffers $trunk] {
        set saved [remove_buffer $block $name]
        set trial [measured_gap $top_pins $engine_pins $engine_delay]
        restore_buffer $block $saved
        if {abs($trial - $aim) < abs($best_gap - $aim) - 0.005} {
            set best [list remove $name]
            set best_gap $trial
        }
        set master [get_property [get_cells $name] ref_name]
        foreach size $sizes {
            if {$size eq $master} continue
            replace_cell [get_cells $name] $size
            set trial [measured_gap $top_pins $engine_pins $engine_delay]
            replace_cell [get_cells $name] $master
            if {abs($trial - $aim) < abs($best_gap - $aim) - 0.005} {
                set best [list resize $name $size]
                set best_gap $trial
            }
        }
    }
    if {![llength $best]} break
    lassign $best action name size
    if {$action eq "remove"} {
        remove_buffer $block $name
    } else {
        replace_cell [get_cells $name] $size
    }
    set gap [measured_gap $top_pins $engine_pins $engine_delay]
    lappend changes [string trim "$action $name $size"]
}
set gap_after $gap
puts [format "clock trim: %s; top registers %.3f ns after the engines' mean" \
    [expr {[llength $changes] ? [join $changes ", "] : "no change"}] $gap_after]

# The block's aim is 0.10 ns at the slow corner, and the engines hold most
# of its registers, so a larger gap here stops the flow.
if {abs($gap_after - $aim) > 0.10} {
    error [format "clock trim leaves the top %.3f ns from the engines' mean, aiming at %.3f" $gap_after $aim]
}
