# Supply pins: a TopMetal1 shape at both ends of each TopMetal1 strap, on the
# north and south edges. The top's bus bars land exactly there, so the
# engine's own IR analysis is fed where the top feeds it.

set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set pin_length [expr {round(6.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "supply pins: no net $name"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT

    # The grid builder pins every strap end on the die edge, Metal5 too
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }

    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} {
                continue
            }
            if {[$box yMin] == [$die yMin]} {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] \
                    [$box xMax] [expr {[$box yMin] + $pin_length}]
                $pin setPlacementStatus FIRM
                incr count
            }
            if {[$box yMax] == [$die yMax]} {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $layer [$box xMin] \
                    [expr {[$box yMax] - $pin_length}] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} {
        error "supply pins: no TopMetal1 strap of $name reaches the north or south edge"
    }
    puts "supply pins: $count on $name"
}
