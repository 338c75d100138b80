# Engine floorplan geometry, shared by the macro, grid and check scripts.
# Everything is derived from the core; the die adds a margin around it.

set ::engine_site_width 0.48
set ::engine_track_pitch 0.42
set ::engine_row_height 3.78

# The two pointer banks of the stacked arrangement stand six sites apart.
# Abutted, their shared edge broke rules M1.b and NW.b1 in the kit's DRC.
set ::engine_pointer_gap 2.88

proc engine_um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc engine_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc engine_snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# The four SRAM instances by master name, bank 0 first
proc engine_banks {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != 2} {
        error "engine: expected 2 instances of $master_name, found [llength $names]"
    }
    return $names
}

proc engine_master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [engine_um [$master getWidth]] [engine_um [$master getHeight]]]
}

# Macro positions (lower-left corner of the placed outline) and the logic
# band, in die coordinates
proc engine_geometry {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set x0 [engine_um [$core xMin]]
    set y0 [engine_um [$core yMin]]
    set width [engine_um [$core dx]]
    set height [engine_um [$core dy]]
    lassign [engine_master_size $::env(ENGINE_POINTER_BANK)] pointer_width sram_height
    lassign [engine_master_size $::env(ENGINE_FANOUT_BANK)] fanout_width -
    lassign [engine_banks $::env(ENGINE_POINTER_BANK)] pointer0 pointer1
    lassign [engine_banks $::env(ENGINE_FANOUT_BANK)] fanout0 fanout1

    # North macros face south (R0), south macros face north (MX)
    set north_y [expr {$y0 + [engine_snap_down [expr {$height - $sram_height}] $::engine_track_pitch]}]
    set fanout_x [expr {$x0 + [engine_snap_down [expr {$width - $fanout_width}] $::engine_site_width]}]
    set strip_width [expr {$pointer_width + $fanout_width}]
    if {$width >= $strip_width} {
        set layout strips
        set macros [list \
            $pointer0 $x0 $north_y R0 \
            $fanout0 $fanout_x $north_y R0 \
            $pointer1 $x0 $y0 MX \
            $fanout1 $fanout_x $y0 MX]
        set band_top $north_y
    } else {
        # Pointer row behind a pin channel under the north fan-out bank
        set layout stacked
        set row_y [engine_snap_down \
            [expr {$north_y - $::env(ENGINE_PIN_CHANNEL) - $sram_height}] $::engine_track_pitch]
        set macros [list \
            $fanout0 $fanout_x $north_y R0 \
            $pointer0 $x0 $row_y R0 \
            $pointer1 [expr {$x0 + $pointer_width + $::engine_pointer_gap}] $row_y R0 \
            $fanout1 $fanout_x $y0 MX]
        set band_top $row_y
    }
    return [dict create width $width height $height x0 $x0 y0 $y0 \
        die_width [engine_um [$die dx]] die_height [engine_um [$die dy]] \
        layout $layout macros $macros sram_height $sram_height \
        band [list [expr {$y0 + $sram_height}] $band_top] strip_width $strip_width]
}

# Power grid straps (derived in doc/engine_floorplan.rst)
set ::engine_topmetal_width 4.0
set ::engine_topmetal_pitch 75.6
set ::engine_metal5_width 2.0
set ::engine_metal5_pitch 75.6
set ::engine_sram_metal5_width 2.0
set ::engine_sram_metal5_pitch 25.2

# TopMetal1 carries count + 1 VDD straps with count VSS straps between
# them, centred so that each set maps onto itself when the engine is
# mirrored (MY) in the east half of the top
proc engine_topmetal_count {width} {
    set pitch $::engine_topmetal_pitch
    return [expr {int(floor(($width - $pitch / 2.0) / $pitch))}]
}

proc engine_topmetal_first {width} {
    return [expr {($width - [engine_topmetal_count $width] * $::engine_topmetal_pitch) / 2.0}]
}

# Metal5 straps run halfway between two Metal1 rails. The rails reach
# TopMetal1 through via stacks, and a strap over a rail, or one wider than
# 2.2 um, blocks the stacks, so that the rails under it lose their vias.
proc engine_metal5_first {} {
    return [expr {4.5 * $::engine_row_height}]
}

proc engine_metal5_offset {} {
    return [expr {$::engine_metal5_pitch / 2.0}]
}
