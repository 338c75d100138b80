# Top floorplan: engines in the corners, spine rows and the keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set ::dbu $dbu
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {round(double($value) / $grid) * $grid}] }

set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set engine_master [[ord::get_db] findMaster smc_engine]
if {$engine_master eq "NULL"} {
    utl::error FLW 901 "no smc_engine abstract is loaded"
}
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]
set site_width [um 0.48]
set row_height [um 3.78]

# Engine positions
set channel [um $::env(TOP_CHANNEL)]
set margin [um $::env(TOP_MARGIN_NS)]
set south_y $margin
set north_y [expr {$margin + $engine_height + $channel}]
set west_x [um $::env(TOP_WEST_MARGIN)]

# Mirrored east engines must put their TopMetal1 straps on the west engines'
# pitch. Move them by whole strap pitches from the nominal setback, then
# snap to the site grid.
set strap_x {}
foreach mterm [$engine_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set strap_x [lsort -integer -unique $strap_x]
set keepout [um $::env(TOP_KEEPOUT)]
set nominal_east_x [expr {$die_width - [um $::env(TOP_EAST_SETBACK)] - $engine_width}]
set east_x $nominal_east_x
if {[llength $strap_x] >= 2} {
    set first_strap [lindex $strap_x 0]
    set strap_pitch [expr {[lindex $strap_x 1] - $first_strap}]
    set aligned [expr {$west_x + 2 * $first_strap - $engine_width}]
    set steps [expr {round(double($nominal_east_x - $aligned) / $strap_pitch)}]
    set east_x [expr {$aligned + $steps * $strap_pitch}]
    if {$east_x + $engine_width > $die_width - $keepout - [um 20]} {
        set east_x [expr {$east_x - $strap_pitch}]
    }
    # Only the manufacturing grid binds here: the engine's edge pins sit on
    # horizontal layers, whose tracks do not depend on x, and snapping to
    # the site width would pull the straps off the west engines' lattice.
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set east_x [expr {int(floor(double($east_x) / $grid)) * $grid}]
    set residual [expr {($east_x - $aligned) % $strap_pitch}]
    utl::info FLW 902 [format "east engines at x %.2f um, %.2f um in from the east edge, strap misalignment %.3f um" \
        [expr {double($east_x) / $dbu}] [expr {double($die_width - $east_x - $engine_width) / $dbu}] \
        [expr {double($residual) / $dbu}]]
} else {
    utl::warn FLW 903 "engine abstract shows fewer than two supply straps, east engines left at the nominal setback"
}

set placements [dict create \
    u_engine0 [list $west_x $north_y R0] \
    u_engine1 [list $east_x $north_y MY] \
    u_engine2 [list $west_x $south_y R0] \
    u_engine3 [list $east_x $south_y MY]]
set engines [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smc_engine"} { continue }
    set name [$inst getName]
    if {![dict exists $placements $name]} {
        utl::error FLW 904 "engine instance $name is not one of u_engine0 to u_engine3"
    }
    lassign [dict get $placements $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set engines $name $inst
}
if {[dict size $engines] != 4} {
    utl::error FLW 905 "found [dict size $engines] engine instances, expected 4"
}

# Spine rows only
# Rows stop short of the margins and the channel, where the supply bars run.
set spine_x0 [expr {$west_x + $engine_width + $site_width}]
set spine_x1 [expr {$east_x - $site_width}]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set sites [expr {($spine_x1 - $spine_x0) / $site_width}]
set row_index 0
foreach {y0 y1} [list $south_y [expr {$south_y + $engine_height}] $north_y [expr {$north_y + $engine_height}]] {
    for {set y $y0} {$y + $row_height <= $y1} {incr y $row_height} {
        set orient [expr {(($y / $row_height) % 2) == 0 ? "R0" : "MX"}]
        odb::dbRow_create $block ROW_$row_index $site $spine_x0 $y $orient HORIZONTAL $sites $site_width
        incr row_index
    }
}
utl::info FLW 906 [format "spine %.2f um wide, %d rows" \
    [expr {double($spine_x1 - $spine_x0) / $dbu}] $row_index]

# Port buffer islands
# Each core port gets its buffer between the die edge and its engine, in a
# few rows beside the engine's core pins. The rows span the engine's core
# pins and 20 um more each way, as the pin regions do.
set island_width [um 40.0]
set edge_clear [expr {6 * $site_width}]
set island_rows 0
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst [dict get $engines $name]
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {![string match core_* [[$iterm getMTerm] getName]]} { continue }
        set box [$iterm getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$low eq ""} {
        utl::error FLW 909 "$name shows no core_* pins"
    }
    set y0 [expr {int(floor(double($low - [um 20]) / $row_height)) * $row_height}]
    set y1 [expr {int(ceil(double($high + [um 20]) / $row_height)) * $row_height}]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 $edge_clear
        set x1 [expr {[$box xMin] - $site_width}]
    } else {
        # The east engines stand on the manufacturing grid only, so their
        # islands start on the next whole site, where the fillers can go.
        set x0 [expr {int(ceil(double([$box xMax] + $site_width) / $site_width)) * $site_width}]
        set x1 [expr {min($x0 + $island_width, $die_width - $edge_clear)}]
    }
    set sites [expr {($x1 - $x0) / $site_width}]
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        set orient [expr {(($y / $row_height) % 2) == 0 ? "R0" : "MX"}]
        odb::dbRow_create $block ROW_$row_index $site $x0 $y $orient HORIZONTAL $sites $site_width
        incr row_index
        incr island_rows
    }
}
utl::info FLW 910 "$island_rows rows in four port buffer islands"

# Process monitor keep-out
# Only TopMetal2 may cross it, so every layer that the top uses is blocked.
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
odb::dbBlockage_create $block $keepout_x $keepout_y $die_width $die_height
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        $keepout_x $keepout_y $die_width $die_height
}
