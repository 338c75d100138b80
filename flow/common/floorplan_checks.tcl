# Shared set-up of the floorplan checks

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(FLOORPLAN_DB)
source [file join [file dirname [info script]] scan_cells.tcl]

# A global placement is legalized here, in this session only, so that cells
# are judged where the detailed placer will put them.
if {[info exists ::env(FLOORPLAN_LEGALIZE)] && $::env(FLOORPLAN_LEGALIZE)} {
    detailed_placement
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults 0

proc miss {text} {
    puts "floorplan: MISS $text"
    incr ::faults
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# scan flops
set scan_masters [dict values $::scan_twin]
set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_total
    }
}

# die edge that a pin shape touches
proc pin_side {box} {
    if {[$box xMin] == [$::die xMin]} { return west }
    if {[$box xMax] == [$::die xMax]} { return east }
    if {[$box yMin] == [$::die yMin]} { return south }
    if {[$box yMax] == [$::die yMax]} { return north }
    return inside
}

proc floorplan_verdict {} {
    if {$::faults > 0} {
        puts "floorplan: FAIL, $::faults misses"
        exit 1
    }
    puts "floorplan: PASS"
}
