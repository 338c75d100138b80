# Antenna diodes at the engines' edges, before global routing
# The engine's abstract carries no antenna values, so a top wire into an
# engine input, or from an engine output to a top gate, looks safe to the
# antenna checker whatever its length. Every engine input therefore gets a
# diode just outside the engine beside its pin, and every top gate that an
# engine drives gets one beside its own input.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDefUnits]
set step [expr {round(1.0 * $dbu)}]
set diode_width [$diode_master getWidth]

proc outside_point {pin_box engine_box step diode_width} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set to_west [expr {$x - [$engine_box xMin]}]
    set to_east [expr {[$engine_box xMax] - $x}]
    set to_south [expr {$y - [$engine_box yMin]}]
    set to_north [expr {[$engine_box yMax] - $y}]
    set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
    if {$nearest == $to_west} {
        set x [expr {[$engine_box xMin] - $step - $diode_width}]
    } elseif {$nearest == $to_east} {
        set x [expr {[$engine_box xMax] + $step}]
    } elseif {$nearest == $to_south} {
        set y [expr {[$engine_box yMin] - $step}]
    } else {
        set y [expr {[$engine_box yMax] + $step}]
    }
    return [list $x $y]
}

set count 0
proc add_diode {net x y} {
    upvar block block diode_master diode_master count count
    set diode [odb::dbInst_create $block $diode_master "engine_antenna_$count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
}

foreach engine [$block getInsts] {
    if {![[$engine getMaster] isBlock]} { continue }
    set engine_box [$engine getBBox]
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
        if {[$iterm isInputSignal]} {
            lassign [outside_point [$iterm getBBox] $engine_box $step $diode_width] x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} { continue }
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::info FLW 941 "$count antenna diodes at engine inputs and at gates driven by engines"

# The diodes are hand-placed cells, which later repairs must not remove.
set_dont_touch [get_cells engine_antenna_*]
global_connect
detailed_placement
check_placement -verbose
