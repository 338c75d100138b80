# Engine pins: core-side ports on the outer (west) edge, crossbar, register,
# barrier, BIST, clock, reset and test ports on the inner (east) edge, all
# within the logic band on Metal3 and Metal5

source $::env(ENGINE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set geometry [engine_geometry]
lassign [dict get $geometry band] band_low band_high
set width [dict get $geometry die_width]
set height [dict get $geometry die_height]

# Port groups, south to north along each edge
set west_groups {
    core_axon_valid* core_axon_id* core_axon_ready core_step core_done
    core_spike_ready core_spike_valid core_spike_id*
}
set east_groups {
    bist_* csr_* rx_* src_core* rst_n clk test_mode scan_en tx_* bar_* scan_in* scan_out*
}

proc engine_ports {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

proc engine_edge_order {groups} {
    set order {}
    foreach pattern $groups {
        foreach name [engine_ports $pattern] {
            if {$name ni $order} {
                lappend order $name
            }
        }
    }
    return $order
}

set west [engine_edge_order $west_groups]
set east [engine_edge_order $east_groups]
foreach name [engine_ports *] {
    if {$name ni $west && $name ni $east} {
        error "engine pins: port $name belongs to no edge group"
    }
}

# Slots on the 0.42 um track grid, alternating Metal3 and Metal5. Metal5
# slots that fall on or beside a Metal5 strap go to Metal3 instead.
proc engine_on_strap {y} {
    foreach strap [engine_metal5_straps $::height] {
        lassign $strap - low high
        if {$y > $low - 1.0 && $y < $high + 1.0} {
            return 1
        }
    }
    return 0
}

proc engine_place_edge {names x} {
    set pitch $::engine_track_pitch
    set count [llength $names]
    set low [expr {$::band_low + 10.0}]
    set high [expr {$::band_high - 10.0}]
    set step [expr {max(2, int(floor(($high - $low) / $pitch / $count)))}]
    set step [expr {min($step, 8)}]
    set span [expr {($count - 1) * $step * $pitch}]
    set first [expr {ceil(($low + $high - $span) / 2.0 / $pitch) * $pitch}]
    if {$first < $low || $first + $span > $high} {
        error "engine pins: $count pins do not fit in the band"
    }
    set index 0
    foreach name $names {
        set y [expr {$first + $index * $step * $pitch}]
        set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
        if {$layer eq "Metal5" && [engine_on_strap $y]} {
            set layer Metal3
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size {0.8 0.2} -force_to_die_boundary
        incr index
    }
}

set ::height $height
set ::band_low $band_low
set ::band_high $band_high
engine_place_edge $west 0.0
engine_place_edge $east $width
puts "engine pins: [llength $west] west, [llength $east] east,\
    band [format %.2f $band_low] to [format %.2f $band_high] um"
