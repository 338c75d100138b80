# Signal pins placed and fixed from a committed pin list

# Reads the list that flow/common/pin_list.py writes, stops when the die or
# the design's ports differ from it, and places every signal pin exactly as
# listed. Supply pins are left to the power grid.
proc place_listed_pins {list_file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # List
    set size {}
    set listed [dict create]
    set channel [open $list_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            MACRO {
                if {[lindex $fields 1] ne [$block getName]} {
                    utl::error FLW 961 "$list_file lists [lindex $fields 1], not [$block getName]"
                }
            }
            SIZE {
                set size [lrange $fields 1 2]
            }
            PIN {
                if {[llength $fields] != 9} {
                    utl::error FLW 962 "$list_file line $number cannot be read"
                }
                lassign $fields - name direction use layer
                if {$use in {POWER GROUND}} {
                    continue
                }
                if {[dict exists $listed $name]} {
                    utl::error FLW 963 "$list_file lists $name with more than one shape"
                }
                dict set listed $name [list $direction $layer {*}[lrange $fields 5 8]]
            }
            default {
                utl::error FLW 962 "$list_file line $number cannot be read"
            }
        }
    }
    close $channel

    # Outline
    # The die is set before this step, so a different one stops the flow
    # here instead of having the pins forced onto it.
    if {[llength $size] != 2} {
        utl::error FLW 964 "$list_file gives no SIZE"
    }
    lassign $size width height
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != round($width * $dbu)
        || [$die yMax] != round($height * $dbu)} {
        utl::error FLW 965 [format "die %.3f %.3f %.3f %.3f um differs from the listed outline 0 0 %s %s" \
            [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] $width $height]
    }

    # Ports against the list
    set faults 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $listed [$term getName]]} {
            utl::warn FLW 966 "port [$term getName] is not in $list_file"
            incr faults
        }
    }
    dict for {name entry} $listed {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            utl::warn FLW 967 "$list_file lists $name, which is no port of [$block getName]"
            incr faults
        } elseif {[$term getIoType] ne [lindex $entry 0]} {
            utl::warn FLW 968 "port $name is [$term getIoType], listed as [lindex $entry 0]"
            incr faults
        }
    }
    if {$faults > 0} {
        utl::error FLW 969 "the ports of [$block getName] do not match $list_file"
    }

    # Placement
    dict for {name entry} $listed {
        lassign $entry - layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }

    # Each pin is read back, so that a shape that place_pin changed stops
    # the flow. The database calls DEF's FIXED status FIRM, and the flow's
    # pin placer leaves such pins alone.
    dict for {name entry} $listed {
        lassign $entry - layer x0 y0 x1 y1
        set wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        set found {}
        foreach pin [[$block findBTerm $name] getBPins] {
            if {[$pin getPlacementStatus] ne "FIRM"} {
                utl::warn FLW 970 "pin $name is [$pin getPlacementStatus], not FIRM (fixed)"
                incr faults
            }
            foreach box [$pin getBoxes] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$found ne [list $wanted]} {
            utl::warn FLW 971 "pin $name is placed as [join $found {, }], listed as $wanted"
            incr faults
        }
    }
    if {$faults > 0} {
        utl::error FLW 972 "the placed pins do not match $list_file"
    }
    utl::info FLW 973 "[dict size $listed] signal pins placed and fixed from $list_file"
}
