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
        if {$driver eq "" || $others || !$registers || $loads + 2 > $max_fanout} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        if {![spare_leaf_ungated $net]} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y $loads]
    }
    if {![llength $leaves]} {
        error "spare clock: no ungated leaf with room"
    }
    # A flop farther than this from its leaf takes two buffers of its own,
    # one beside the leaf and one beside the flop. An unbuffered 280 um wire
    # broke the 150 ps clock slew limit at the flop; so did a buffer beside
    # the leaf alone where the route ran round a macro, and a buffer beside
    # the flop alone loaded the leaf's own registers with the long wire.
    set dbu [$block getDefUnits]
    set reach [expr {60 * $dbu}]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    # A leaf across a macro from the flop is taken only where no other has
    # room: the wire then runs round the macro on the top layer, 650 um out
    # of its way in one case.
    set macros {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] isBlock]} {
            set box [$macro getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    set buffers 0
    set farthest 0
    # The flops of one cluster share their branch, so that the scan shift
    # between them sees no skew: on separate buffers one such pair kept
    # 0.049 ns of hold.
    set cluster_branch [dict create]
    foreach inst [spare_flops] {
        set cluster [regsub {_flop_[0-9]+$} [$inst getName] {}]
        if {[dict exists $cluster_branch $cluster]} {
            [$inst findITerm CLK] connect [dict get $cluster_branch $cluster]
            incr count
            continue
        }
        lassign [$inst getLocation] flop_x flop_y
        set best -1
        set best_distance 0
        set best_across 1
        for {set i 0} {$i < [llength $leaves]} {incr i} {
            lassign [lindex $leaves $i] net x y loads
            if {$loads + 2 > $max_fanout} continue
            set across 0
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {min($x, $flop_x) < $x1 && max($x, $flop_x) > $x0 &&
                    min($y, $flop_y) < $y1 && max($y, $flop_y) > $y0} {
                    set across 1
                    break
                }
            }
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$best < 0 || $across < $best_across ||
                ($across == $best_across && $distance < $best_distance)} {
                set best $i
                set best_distance $distance
                set best_across $across
            }
        }
        if {$best < 0} {
            error "spare clock: the ungated leaves are full"
        }
        lassign [lindex $leaves $best] net x y loads
        if {$best_distance > $reach} {
            set source $net
            foreach place [list [list $x $y] [list $flop_x $flop_y]] {
                incr buffers
                set buffer [odb::dbInst_create $block $buffer_master clkbuf_spare_$buffers]
                set branch [odb::dbNet_create $block clknet_spare_$buffers]
                $branch setSigType CLOCK
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $branch
                foreach supply {VDD VSS} {
                    [$buffer findITerm $supply] connect [$block findNet $supply]
                }
                $buffer setLocation {*}$place
                $buffer setPlacementStatus PLACED
                set source $branch
            }
            [$inst findITerm CLK] connect $source
            dict set cluster_branch $cluster $source
            lset leaves $best [list $net $x $y [expr {$loads + 1}]]
        } else {
            [$inst findITerm CLK] connect $net
            dict set cluster_branch $cluster $net
            lset leaves $best [list $net $x $y [expr {$loads + 2}]]
        }
        set farthest [expr {max($farthest, $best_distance)}]
        incr count
    }
    utl::info FLW 981 [format "spare clock: %d spare flops on ungated leaves, farthest %.1f um away, %d buffers of their own" \
        $count [expr {double($farthest) / $dbu}] $buffers]
}
