# SRAM placement: two strips along the north and south edges with their pins
# facing the logic band, or the stacked fallback when the strip is wider than
# the core (see geometry.tcl)

source $::env(ENGINE_FLOW_DIR)/geometry.tcl

set geometry [engine_geometry]
puts "engine: [dict get $geometry layout] SRAM layout,\
    core [dict get $geometry width] x [dict get $geometry height] um"

foreach {name x y orient} [dict get $geometry macros] {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation [engine_dbu $x] [engine_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "engine: %-40s %-3s at %.2f %.2f" $name $orient \
        [engine_um [$box xMin]] [engine_um [$box yMin]]]
}

# Halos
# Cells keep 2.88 um off an SRAM's side and 3.78 um (a row) off its pin edge,
# so pin access and the pin registers' wires stay clear.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {name x y orient} [dict get $geometry macros] {
    set box [[$block findInst $name] getBBox]
    set side [engine_dbu 2.88]
    set pin_side [engine_dbu 3.78]
    set x_low [expr {max([$core xMin], [$box xMin] - $side)}]
    set x_high [expr {min([$core xMax], [$box xMax] + $side)}]
    if {$orient eq "R0"} {
        set y_low [expr {max([$core yMin], [$box yMin] - $pin_side)}]
        set y_high [expr {min([$core yMax], [$box yMax] + $side)}]
    } else {
        set y_low [expr {max([$core yMin], [$box yMin] - $side)}]
        set y_high [expr {min([$core yMax], [$box yMax] + $pin_side)}]
    }
    odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}

# Pockets between the SRAMs of a strip are closed to cells, because they
# lie outside the band and would only hold stragglers.
if {[dict get $geometry layout] eq "strips"} {
    set sram_height [engine_dbu [dict get $geometry sram_height]]
    lassign [dict get $geometry macros] pointer - north_y
    set pointer_box [[$block findInst $pointer] getBBox]
    set fanout_box [[$block findInst [lindex [dict get $geometry macros] 4]] getBBox]
    if {[$fanout_box xMin] > [$pointer_box xMax]} {
        odb::dbBlockage_create $block [$pointer_box xMax] [$pointer_box yMin] \
            [$fanout_box xMin] [$core yMax]
        odb::dbBlockage_create $block [$pointer_box xMax] [$core yMin] \
            [$fanout_box xMin] [expr {[$core yMin] + $sram_height}]
    }
}
