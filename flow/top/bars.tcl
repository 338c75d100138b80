# Supply bars, spine straps, strap-end jumpers and taps
# No top shape crosses an engine. Every TopMetal1 strap end, of an engine or
# of the spine, meets the bar of its own rail next to it directly, and passes
# under the other rail's bar on a Metal5 jumper to reach its own.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set ::dbu $dbu
proc um {value} { return [expr {round($value * $::dbu)}] }

set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set ::wires [dict create VDD [odb::dbSWire_create $vdd ROUTED] VSS [odb::dbSWire_create $vss ROUTED]]
proc draw {net layer x0 y0 x1 y1} {
    if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
    odb::dbSBox_create [dict get $::wires $net] $layer $x0 $y0 $x1 $y1 STRIPE
}

set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set engine0 [[$block findInst u_engine0] getBBox]
set engine1 [[$block findInst u_engine1] getBBox]
set engine2 [[$block findInst u_engine2] getBBox]
set spine_x0 [$engine0 xMax]
set spine_x1 [$engine1 xMin]
set south_y0 [$engine2 yMin]
set south_y1 [$engine2 yMax]
set north_y0 [$engine0 yMin]
set north_y1 [$engine0 yMax]
set keepout_x [expr {$die_width - [um $::env(TOP_KEEPOUT)]}]

# Bar sizes
# A strap end that drops to a jumper needs several rows of TopVia1 cuts at
# each end of the jumper: the jumper under a south VSS tap carries 2.35 mA
# in BIST, which at 1.25 times took a single row of four to three times the
# LEF's limit per square micron of cut (runs/ir_report.rst). A 7.0 um strap
# end holds five rows and a 6.0 um overlap into the outer bar six, and the
# strap end keeps 1.64 um of TopMetal1 spacing before the first bar, hence
# the 8.7 um landing strip. The jumper starts 1.2 um out, so that a cell
# rail on the boundary keeps the 0.6 um spacing that wide Metal5 asks.
set landing [um 8.7]
set via_strip [um 7.0]
set jumper_start [um 1.2]
set overlap [um 6.0]
set bar_gap [um 3.0]
set margin_bar [um 24.0]
set channel_gap [um 2.4]
set channel_bar [expr {($north_y0 - $south_y1 - 2 * $landing - $channel_gap) / 2}]

# Zones: for each boundary that strap ends meet, the direction away from
# the straps, and the inner and outer bar as {net near far}.
set south_inner [list VDD [expr {$south_y0 - $landing}] [expr {$south_y0 - $landing - $margin_bar}]]
set south_outer [list VSS [expr {[lindex $south_inner 2] - $bar_gap}] [expr {[lindex $south_inner 2] - $bar_gap - $margin_bar}]]
set north_inner [list VDD [expr {$north_y1 + $landing}] [expr {$north_y1 + $landing + $margin_bar}]]
set north_outer [list VSS [expr {[lindex $north_inner 2] + $bar_gap}] [expr {[lindex $north_inner 2] + $bar_gap + $margin_bar}]]
set channel_low [list VDD [expr {$south_y1 + $landing}] [expr {$south_y1 + $landing + $channel_bar}]]
set channel_high [list VSS [expr {$north_y0 - $landing}] [expr {$north_y0 - $landing - $channel_bar}]]
set zones [dict create \
    $south_y0 [list -1 $south_inner $south_outer] \
    $north_y1 [list 1 $north_inner $north_outer] \
    $south_y1 [list 1 $channel_low [list VSS [lindex $channel_high 2] [lindex $channel_high 1]]] \
    $north_y0 [list -1 $channel_high [list VDD [lindex $channel_low 2] [lindex $channel_low 1]]]]

# Bars
# The channel bars run over the whole width, as the south bars do, to meet
# the edge risers (below). The north bars stop short of the keep-out.
set west_x0 [um 4.0]
set east_x1 [expr {$keepout_x - [um 8.0]}]
set west_end $west_x0
set east_end [expr {$die_width - [um 4.0]}]
foreach {bar x0 x1} [list \
    $south_inner [um 4] [expr {$die_width - [um 4]}] \
    $south_outer [um 4] [expr {$die_width - [um 4]}] \
    $channel_low $west_end $east_end \
    $channel_high $west_end $east_end \
    $north_inner [um 4] [expr {$keepout_x - [um 4]}] \
    $north_outer [um 4] [expr {$keepout_x - [um 4]}]] {
    lassign $bar net near far
    draw $net $top_metal1 $x0 $near $x1 $far
}

# Strap ends
# An end of the bar's own rail runs on in TopMetal1 into the inner bar. An
# end of the other rail stops after its via strip and drops to a Metal5
# jumper that passes under the inner bar into the outer one. The reach
# returned is where the end's TopMetal1 must go.
set ::strap_ends 0
set ::jumpers 0
set ::jumper_spans {}
proc reach {net x0 x1 edge} {
    if {![dict exists $::zones $edge]} {
        utl::error FLW 921 "strap end at y [expr {double($edge) / $::dbu}] um meets no bar"
    }
    lassign [dict get $::zones $edge] direction inner outer
    lassign $inner inner_net inner_near
    lassign $outer outer_net outer_near
    incr ::strap_ends
    if {$net eq $inner_net} {
        return [expr {$inner_near + $direction * [um 0.5]}]
    }
    draw $net $::metal5 $x0 [expr {$edge + $direction * $::jumper_start}] \
        $x1 [expr {$outer_near + $direction * $::overlap}]
    lappend ::jumper_spans [list $net $x0 $x1]
    incr ::jumpers
    return [expr {$edge + $direction * $::via_strip}]
}
set ::zones $zones
set ::metal5 $metal5
set ::jumper_start $jumper_start
set ::overlap $overlap
set ::via_strip $via_strip

# Spine straps on the engines' strap lattice, 12 um wide
set lattice {}
foreach shape [[[$block findInst u_engine0] findITerm VDD] getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "TopMetal1"} {
        lappend lattice [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set lattice [lsort -integer -unique $lattice]
set vdd_pitch [expr {[lindex $lattice 1] - [lindex $lattice 0]}]
set half_pitch [expr {$vdd_pitch / 2}]
set strap_width [um 12.0]
set first [expr {[lindex $lattice 0] + int(ceil(double($spine_x0 + [um 2] + $strap_width / 2 - [lindex $lattice 0]) / $half_pitch)) * $half_pitch}]
for {set x $first} {$x + $strap_width / 2 <= $spine_x1 - [um 2]} {incr x $half_pitch} {
    set net [expr {(($x - [lindex $lattice 0]) / $half_pitch) % 2 == 0 ? "VDD" : "VSS"}]
    set x0 [expr {$x - $strap_width / 2}]
    set x1 [expr {$x + $strap_width / 2}]
    foreach {y0 y1} [list $south_y0 $south_y1 $north_y0 $north_y1] {
        draw $net $top_metal1 $x0 [reach $net $x0 $x1 $y0] $x1 [reach $net $x0 $x1 $y1]
    }
}

# Edge risers
# A VDD and a VSS riser run up the west margin and the east strip from the
# south bars to the north bars, with the channel bars joined on the way, so
# the far ends of the channel bars are fed from the margins too. They cover
# the port buffer islands, whose rails join them. The east ones stay west
# of the keep-out, where the north bars end. South of the channel the
# keep-out is far, so a second pair fills the strip from there to 4 um from
# the edge.
set riser_gap [um 2.0]
set tm1_space [um 1.64]

# The kit's extra rules want a slit in any Metal5 or TopMetal1 wider than
# 30 um. A riser wider than 25 um, with its Metal5 jumper, is drawn as equal
# stripes 2 um apart instead.
proc stripes {left right} {
    set widest [um 25.0]
    set slit [um 2.0]
    set count [expr {int(ceil(double($right - $left + $slit) / ($widest + $slit)))}]
    set width [expr {($right - $left - ($count - 1) * $slit) / $count / [um 0.01] * [um 0.01]}]
    set bounds {}
    for {set index 0} {$index < $count} {incr index} {
        set stripe_left [expr {$left + $index * ($width + $slit)}]
        lappend bounds $stripe_left [expr {$stripe_left + $width}]
    }
    return $bounds
}
set west_x1 [expr {[$engine0 xMin] - $tm1_space}]
set east_x0 [expr {[$engine1 xMax] + $tm1_space}]
set east_edge [expr {$die_width - [um 4.0]}]
foreach {x0 y0 y1 x1} [list \
    $west_x0 $south_y0 $south_y1 $west_x1 \
    $west_x0 $north_y0 $north_y1 $west_x1 \
    $east_x0 $south_y0 $south_y1 $east_x1 \
    $east_x0 $north_y0 $north_y1 $east_x1 \
    [expr {$east_x1 + $riser_gap}] $south_y0 $south_y1 $east_edge] {
    set width [expr {($x1 - $x0 - $riser_gap) / 2 / [um 0.01] * [um 0.01]}]
    foreach {net left} [list VDD $x0 VSS [expr {$x0 + $width + $riser_gap}]] {
        foreach {stripe_left stripe_right} [stripes $left [expr {$left + $width}]] {
            draw $net $top_metal1 $stripe_left [reach $net $stripe_left $stripe_right $y0] \
                $stripe_right [reach $net $stripe_left $stripe_right $y1]
        }
    }
}

# Metal5 straps across the spine, between the cell rails
set row [um 3.78]
set index 0
foreach {y0 y1} [list $south_y0 $south_y1 $north_y0 $north_y1] {
    for {set y [expr {$y0 + $row / 2}]} {$y + [um 0.8] < $y1} {incr y [expr {4 * $row}]} {
        set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
        draw $net $metal5 [expr {$spine_x0 + [um 1]}] [expr {$y - [um 0.8]}] [expr {$spine_x1 - [um 1]}] [expr {$y + [um 0.8]}]
        incr index
    }
}

# Engine strap ends, found on the engines' own supply pins
# Each stub abuts its pin at the engine's edge and never enters the outline,
# which the abstract blocks on every layer. A stub that drops to a jumper
# widens to 8 um, twice its pin, once it is 1.7 um clear of the outline, so
# that each end of the jumper holds nine columns of cuts: with four, the
# row nearest a south VSS tap still took 80% of the TopVia1 limit in BIST at
# 1.25 times. Next to the outline the abstract's TopMetal1 blockage allows
# only the pin's own width.
set jumper_width [um 8.0]
set widen_clear [um 1.7]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smc_engine"} { continue }
    set bottom [[$inst getBBox] yMin]
    foreach net {VDD VSS} {
        foreach shape [[$inst findITerm $net] getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "TopMetal1"} { continue }
            set edge [expr {[$box yMin] == $bottom ? [$box yMin] : [$box yMax]}]
            set x0 [$box xMin]
            set x1 [$box xMax]
            lassign [dict get $zones $edge] direction inner
            if {$net eq [lindex $inner 0]} {
                draw $net $top_metal1 $x0 $edge $x1 [reach $net $x0 $x1 $edge]
                continue
            }
            set centre [expr {($x0 + $x1) / 2}]
            set wide_x0 [expr {$centre - $jumper_width / 2}]
            set wide_x1 [expr {$centre + $jumper_width / 2}]
            set end [reach $net $wide_x0 $wide_x1 $edge]
            draw $net $top_metal1 $x0 $edge $x1 $end
            draw $net $top_metal1 $wide_x0 [expr {$edge + $direction * $widen_clear}] $wide_x1 $end
        }
    }
}
utl::info FLW 922 "$::strap_ends strap ends joined to the bars, $::jumpers of them by Metal5 jumpers"

# Taps
# The chip's TopMetal2 lands on 30 um pads of the bars at the quarter points
# of the north edge and the thirds of the south edge. They are the top's
# supply pins.
set pad [um 15.0]
# A third of the width is off the manufacturing grid, which the kit's DRC
# fails on pin shapes, so each tap is snapped to it.
set grid [$tech getManufacturingGrid]
foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    set north [expr {$net eq "VDD" ? $north_inner : $north_outer}]
    set south [expr {$net eq "VDD" ? $south_inner : $south_outer}]
    foreach {fraction bar} [list 0.25 $north 0.5 $north 0.75 $north 0.333333 $south 0.666667 $south] {
        lassign $bar bar_net near far
        set x [expr {round($fraction * $die_width / $grid) * $grid}]
        set bpin [odb::dbBPin_create $bterm]
        if {$near > $far} { lassign [list $far $near] near far }
        odb::dbBox_create $bpin $top_metal1 [expr {$x - $pad}] $near [expr {$x + $pad}] $far
        $bpin setPlacementStatus FIRM
    }
}

# Channel bars backed on Metal2 to Metal5
# Beside the spine the channel carries no signals, so each channel bar gets
# a copy on every lower layer there. Four layers at 0.103 ohm per square add
# about four fifths to the conductance of a TopMetal1 bar (0.021 ohm per
# square). On Metal5 the copy leaves a gap round each jumper of the other
# rail that passes under it.
set backing_gap [um 1.0]
set spans [list [expr {[$engine0 xMin] + $backing_gap}] [expr {$spine_x0 - $backing_gap}] \
    [expr {$spine_x1 + $backing_gap}] [expr {[$engine1 xMax] - $backing_gap}]]
foreach bar [list $channel_low $channel_high] {
    lassign $bar net near far
    foreach {x0 x1} $spans {
        foreach layer_name {Metal2 Metal3 Metal4} {
            draw $net [$tech findLayer $layer_name] $x0 $near $x1 $far
        }
        set pieces [list [list $x0 $x1]]
        foreach jumper [lsort -integer -index 1 $::jumper_spans] {
            lassign $jumper jumper_net jumper_x0 jumper_x1
            if {$jumper_net eq $net} { continue }
            set cut_x0 [expr {$jumper_x0 - $backing_gap}]
            set cut_x1 [expr {$jumper_x1 + $backing_gap}]
            set kept {}
            foreach piece $pieces {
                lassign $piece piece_x0 piece_x1
                if {$cut_x1 <= $piece_x0 || $cut_x0 >= $piece_x1} {
                    lappend kept $piece
                    continue
                }
                if {$cut_x0 > $piece_x0} { lappend kept [list $piece_x0 $cut_x0] }
                if {$cut_x1 < $piece_x1} { lappend kept [list $cut_x1 $piece_x1] }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece piece_x0 piece_x1
            if {$piece_x1 - $piece_x0 > [um 2.0]} {
                draw $net $metal5 $piece_x0 $near $piece_x1 $far
            }
        }
    }
}

# Vias wherever shapes of one net overlap
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -layers {Metal1 TopMetal1}
add_pdn_connect -layers {Metal2 Metal3}
add_pdn_connect -layers {Metal3 Metal4}
add_pdn_connect -layers {Metal4 Metal5}
add_pdn_connect -layers {Metal5 TopMetal1}
pdngen
