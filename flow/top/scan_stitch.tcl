# Top scan segments, stitched by location after global placement
# Top chain 2k+m leaves engine k from its chain 2m+1 and then passes a
# segment of top flops before scan_out[2k+m]. The engines' chains are alike,
# so the eight segments are cut to equal length. The spine is cut into eight
# slabs from north to south. The four northern slabs serve engines 0 and 1
# and the southern ones engines 2 and 3, so a segment starts near its
# engine's spine-facing pins.

source [file join $::env(TOP_FLOW_DIR) .. common scan_stitch.tcl]
source [file join $::env(TOP_FLOW_DIR) .. common spares.tcl]
source [file join $::env(TOP_FLOW_DIR) reset_sync.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_masters [dict values $::scan_twin]

# Spare cells, before the stitch so that it takes their flops. A spare flop
# in a port island would pull the clock tree and a scan chain out to the die
# edge, so only the spine between the engines gets flops.
set west [[$block findInst u_engine0] getBBox]
set east [[$block findInst u_engine1] getBBox]
set die [$block getDieArea]
place_spares [list [$west xMax] [$die yMin] [$east xMin] [$die yMax]]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $y $x $inst]
    }
}
set total [llength $flops]
if {$total < 8} {
    utl::error FLW 931 "only $total scan flops in the top"
}

# Slabs from north to south, equal in count
set flops [lsort -integer -decreasing -index 0 $flops]
set slabs {}
set start 0
for {set slab 0} {$slab < 8} {incr slab} {
    set length [expr {$total / 8 + ($slab < $total % 8 ? 1 : 0)}]
    lappend slabs [lrange $flops $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
}

# Within a slab, flops of one clock net stay together, the groups by their
# mean height, each group in a snake of 20 um bands
proc order_slab {slab} {
    set groups [dict create]
    foreach item $slab {
        set clock [stitch_term_net [lindex $item 2] CLK]
        dict lappend groups [$clock getName] $item
    }
    set keyed {}
    dict for {clock items} $groups {
        set sum 0.0
        foreach item $items {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        lappend keyed [list [expr {$sum / [llength $items]}] $items]
    }
    set band [expr {20.0 * $::dbu}]
    set ordered {}
    foreach group [lsort -real -decreasing -index 0 $keyed] {
        set snake {}
        foreach item [lindex $group 1] {
            lassign $item y x inst
            set row [expr {int(($::die_height - $y) / $band)}]
            lappend snake [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set members {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $snake]] {
            lappend members [lindex $item 2]
        }
        # A lockup latch follows the last flop of a group, and a
        # synchronizer's first stage must feed its second stage alone, so
        # the last flop of the group that is no synchronizer stage moves to
        # the group's end.
        set last [expr {[llength $members] - 1}]
        if {$last > 0 && [synchronizer_stage [lindex $members $last]]} {
            for {set i $last} {$i > 0 && [synchronizer_stage [lindex $members $i]]} {incr i -1} {}
            set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
        }
        lappend ordered {*}$members
    }
    return $ordered
}
set ::dbu $dbu
set ::die_height [[$block getDieArea] yMax]

# The common test for a first stage counts the flop's own scan input, which
# the swap tied to its output, as a second load, and placement has put a
# buffer behind each input port by now. So a flop whose data or reset pin a
# port reaches, directly or through one buffer, counts as a synchronizer
# stage here.
proc port_reaches {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set input [[$driver getInst] findITerm A]
    return [expr {[$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0}]
}
proc synchronizer_stage {inst} {
    if {[stitch_first_stage $inst]} {
        return 1
    }
    foreach pin {D RESET_B} {
        if {[port_reaches [stitch_term_net $inst $pin]]} {
            return 1
        }
    }
    return 0
}

# Slab to chain: north slabs take chains 0 to 3, south slabs 4 to 7
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
    set engine [expr {$chain / 2}]
    set half [expr {$chain % 2}]
    set segment [order_slab [lindex $slabs $chain]]

    # A synchronizer's first stage must not end the chain, so the last flop
    # that is no synchronizer stage moves to the end
    set last [expr {[llength $segment] - 1}]
    if {[synchronizer_stage [lindex $segment $last]]} {
        for {set i $last} {$i > 0 && [synchronizer_stage [lindex $segment $i]]} {incr i -1} {}
        set moved [lindex $segment $i]
        set segment [concat [lreplace $segment $i $i] [list $moved]]
    }

    set engine_inst [$block findInst u_engine$engine]
    set engine_out [$engine_inst findITerm "scan_out\[[expr {2 * $half + 1}]\]"]
    set head_net [$engine_out getNet]
    if {$head_net eq "NULL"} {
        utl::error FLW 932 "u_engine$engine/scan_out\[[expr {2 * $half + 1}]\] drives no net"
    }
    set tail_net [stitch_q_net [lindex $segment end]]

    # What the engine chain drove (the scan output port, or its buffer) now
    # hangs on the last flop of the segment
    foreach term [$head_net getITerms] {
        if {$term ne $engine_out} {
            $term disconnect
            $term connect $tail_net
        }
    }
    foreach port [$head_net getBTerms] {
        $port disconnect
        $port connect $tail_net
    }

    # Engine to top is a change of clock branch: a lockup latch on the
    # engine's clock, open while it is low, holds the engine chain's bit
    # through the high phase.
    set first [lindex $segment 0]
    set name "scan_lockup_engine$chain"
    set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup_cell] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    lassign [$first getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set tie_net [stitch_new_net "${name}_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$engine_inst findITerm clk] getNet]
    [$latch findITerm D] connect $head_net
    set latch_out [stitch_new_net "${name}_q"]
    [$latch findITerm Q] connect $latch_out
    [$first findITerm SCD] connect $latch_out
    incr lockups

    for {set i 1} {$i < [llength $segment]} {incr i} {
        set from [lindex $segment [expr {$i - 1}]]
        set to [lindex $segment $i]
        if {[stitch_term_net $from CLK] ne [stitch_term_net $to CLK]} {
            stitch_lockup $from $to "scan_lockup_${chain}_$i"
            incr lockups
        } else {
            [$to findITerm SCD] connect [stitch_q_net $from]
        }
    }
    utl::info FLW 933 "scan chain $chain: engine $engine chains [expr {2 * $half}] and [expr {2 * $half + 1}], then [llength $segment] top flops"
}
utl::info FLW 934 "$total top flops in 8 segments, $lockups lockup latches"

# The latches and ties are new, so their supply pins join the grid here
global_connect
