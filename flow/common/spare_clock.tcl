# Spare flops and the clock tree
# The spare flops stand in every cluster, some in corners that no other
# register reaches, and as sinks of the tree builder they set the depth of
# the whole tree: with them the engine's clock tree delay rose from 1.45 to
# 2.24 ns. They are therefore taken off the clock while the tree is built
# and then hung on the nearest ungated leaf that has room, as the tree
# would have clocked them. The hooks of one clock tree step share the list.

proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc spare_clock_detach {} {
    set ::spare_clock_net {}
    set count 0
    foreach inst [spare_flops] {
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL"} {
            error "spare flop [$inst getName] has no clock"
        }
        set ::spare_clock_net [$net getName]
        $clock disconnect
        incr count
    }
    utl::info FLW 980 "spare clock: $count spare flops off $::spare_clock_net while the tree is built"
}

# A leaf drives register clock pins from a buffer or inverter of the tree,
# with no clock gate between it and the clock port.
proc spare_leaf_ungated {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 1 }
        set master [[$driver getInst] getMaster]
        if {[$master isSequential] || [string match *lgcp* [$master getName]]} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

proc spare_clock_attach {max_fanout} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
        set driver {}
        set loads 0
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
                    incr others
                } elseif {[$master isSequential]} {
                    incr registers
                }
            }
        }
        # A leaf that clocks a hardened block belongs to that block's branch,
        # and one that clocks a clock gate sits above the gated registers,
        # half a nanosecond early, so only leaves of registers alone serve.
        if {$driver eq "" || $others || !$registers || $loads >= $max_fanout} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        if {![spare_leaf_ungated $net]} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y $loads]
    }
    if {![llength $leaves]} {
        error "spare clock: no ungated leaf with room"
    }
    set count 0
    set farthest 0
    foreach inst [spare_flops] {
        lassign [$inst getLocation] flop_x flop_y
        set best -1
        set best_distance 0
        for {set i 0} {$i < [llength $leaves]} {incr i} {
            lassign [lindex $leaves $i] net x y loads
            if {$loads >= $max_fanout} continue
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "spare clock: the ungated leaves are full"
        }
        lassign [lindex $leaves $best] net x y loads
        [$inst findITerm CLK] connect $net
        lset leaves $best [list $net $x $y [expr {$loads + 1}]]
        set farthest [expr {max($farthest, $best_distance)}]
        incr count
    }
    set dbu [$block getDefUnits]
    utl::info FLW 981 [format "spare clock: %d spare flops on ungated leaves, farthest %.1f um away" \
        $count [expr {double($farthest) / $dbu}]]
}
