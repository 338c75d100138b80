# Held-wire route of the credit error ECO: a scratch session on the patched
# DEF in which only the touched nets are routed

source [file join [file dirname [info script]] route_common.tcl]

route_read_layout $::env(ECO_ROUTE_PATCH_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Touched nets and how each is routed
set plan [route_read_plan $::env(ECO_ROUTE_PLAN)]

set held [route_hold_nets $block $plan]
puts "held nets: [llength $held] made special with their shapes"

# Touched nets
# A net whose pins changed loses its old wiring. A net that only gains a
# load keeps its wire: the router loads it as it is and adds the branch to
# the new pin.
set routed {}
dict for {name kind} $plan {
    if {$kind eq "removed"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the patched DEF"
    }
    if {$kind in {anew new} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $net
}
puts "touched nets: [llength $routed] to route"

set violations [route_regular_nets $::env(ECO_ROUTE_WORK)/route_drc.rpt]

# Route checks
# An antenna cure that adds a cell would change a base layer.
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "the router changed the cell count from $cells_before to $cells_after"
}
puts "route check: [llength $violations] router violations"
foreach violation $violations {
    lassign $violation type layer box nets
    puts "route check: $type on $layer at $box: [join $nets {, }]"
}
set antennas {}
foreach net $routed {
    if {[check_antennas -net [$net getName]]} {
        lappend antennas [$net getName]
    }
}
puts "route check: [llength $antennas] touched nets with antenna violations [join $antennas {, }]"
foreach name $antennas {
    check_antennas -net $name -verbose
}
if {[llength $violations] || [llength $antennas]} {
    error "the route of the touched nets is not clean"
}

# Scratch DEF
# Only the touched nets' wiring is taken from it, so the held nets' special
# wires go first: the DEF writer refuses some of their shapes as special
# wires.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(ECO_ROUTE_SCRATCH_DEF)
