# Holds the placed top to its floorplan and scan targets. Run on a placed
# database (FLOORPLAN_DB) with the flow's variables set; exits 1 on any miss.

source [file join [file dirname [info script]] .. common floorplan_checks.tcl]
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Outline: 3:2 within one site
set width [$die dx]
set height [$die dy]
puts [format "floorplan: die %.2f x %.2f um" [um $width] [um $height]]
if {abs($width - 1.5 * $height) > 0.48 * $dbu} {
    miss [format "die is %.2f x %.2f um, not 3:2" [um $width] [um $height]]
}

# Engines in the corners, west ones R0 and east ones MY
set engines {}
foreach {name orient} {u_engine0 R0 u_engine1 MY u_engine2 R0 u_engine3 MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "no instance $name"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orient} {
        miss "$name is [$inst getOrient], not $orient"
    }
    dict set engines $name [corners [$inst getBBox]]
}
if {[dict size $engines] == 4} {
    lassign [dict get $engines u_engine0] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [dict get $engines u_engine1] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [dict get $engines u_engine2] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [dict get $engines u_engine3] se_x0 se_y0 se_x1 se_y1
    if {!($nw_x1 < $ne_x0 && $sw_x1 < $se_x0 && $sw_y1 < $nw_y0 && $se_y1 < $ne_y0)} {
        miss "engines are not 0 northwest, 1 northeast, 2 southwest, 3 southeast"
    }
    if {$ne_x0 != $se_x0 || $nw_x0 != $sw_x0} {
        miss "north and south engines do not share their x"
    }
    set channel [expr {min($nw_y0 - $sw_y1, $ne_y0 - $se_y1)}]
    puts [format "floorplan: channel %.2f um, spine %.2f um" [um $channel] [um [expr {$ne_x0 - $nw_x1}]]]
    if {$channel > 40.0 * $dbu} {
        miss [format "channel of %.2f um, over 40" [um $channel]]
    }
    set spine_x0 $nw_x1
    set spine_x1 $ne_x0
}

# Engine strap grids on one lattice
set lattice ""
set offsets {}
foreach name [dict keys $engines] {
    set xs {}
    foreach net {VDD VSS} {
        foreach shape [[[$block findInst $name] findITerm $net] getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq "TopMetal1"} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    if {[llength $xs] < 2} {
        miss "$name shows fewer than two TopMetal1 supply pins"
        continue
    }
    if {$lattice eq ""} {
        set lattice [expr {[lindex $xs 1] - [lindex $xs 0]}]
    }
    lappend offsets [expr {[lindex $xs 0] % $lattice}]
}
if {[llength [lsort -unique $offsets]] > 1} {
    miss "engine strap grids are offset: [lsort -unique $offsets] on a [um $lattice] um lattice"
}

# Keep-out: northeast square free of cells, engines and supply shapes, and
# blocked on every layer up to TopMetal1
set keepout [expr {round(100.0 * $dbu)}]
set keepout_box [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
lassign $keepout_box keepout_x0 keepout_y0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [overlaps [corners [$inst getBBox]] $keepout_box]} {
        miss "[$inst getName] lies in the keep-out"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps [corners $box] $keepout_box]} {
                miss "a [$net getName] shape lies in the keep-out"
                break
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $keepout_box x0 y0 x1 y1
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked} {
        miss "keep-out is open on $layer"
    }
}

# Layers: signals to TopMetal1, nothing of the top's on TopMetal2, and no
# supply shape over an engine
if {$::env(MAX_ROUTING_LAYER) ne "TopMetal1" || $::env(MIN_ROUTING_LAYER) ne "Metal2"} {
    miss "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to TopMetal1"
}
set crossing 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                miss "[$net getName] has a TopMetal2 shape"
            }
            dict for {name outline} $engines {
                if {[overlaps [corners $box] $outline]} {
                    incr crossing
                }
            }
        }
    }
}
if {$crossing > 0} {
    miss "$crossing supply shapes of the top lie over an engine"
}

# Pin sides
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set south_groups {mesh_s_* s_axil_* cfg_phase bar_* clk rst_n cfg_rst_n test_mode scan_en scan_in* scan_out* mbist_*}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} { continue }
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        miss "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [pin_side $box]
    if {$side eq "inside"} {
        miss "port $name is not on the die edge"
        continue
    }
    set half [expr {$cy > $middle_y ? "north" : "south"}]
    set in_spine [expr {[info exists spine_x0] && $cx > $spine_x0 && $cx < $spine_x1}]
    if {[string match core0_* $name] || [string match core2_* $name]} {
        set want [expr {[string match core0_* $name] ? "north" : "south"}]
        if {$side ne "west" || $half ne $want} {
            miss "$name is on the $side edge, $half half; wanted west, $want half"
        }
    } elseif {[string match core1_* $name] || [string match core3_* $name]} {
        set want [expr {[string match core1_* $name] ? "north" : "south"}]
        if {$side ne "east" || $half ne $want} {
            miss "$name is on the $side edge, $half half; wanted east, $want half"
        }
        if {[$box yMax] > $keepout_y0} {
            miss "$name lies beside the keep-out"
        }
    } elseif {[string match mesh_n_* $name]} {
        if {$side ne "north" || !$in_spine} {
            miss "$name is on the $side edge or outside the spine"
        }
    } else {
        set known 0
        foreach pattern $south_groups {
            if {[string match $pattern $name]} { set known 1 }
        }
        if {!$known} {
            miss "port $name belongs to no pin group"
        } elseif {$side ne "south"} {
            miss "$name is on the $side edge, not the south"
        }
    }
}

# Supply taps: five TopMetal1 pins per rail, at the quarter points of the
# north edge and the thirds of the south edge
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} {
        miss "no supply pin $net"
        continue
    }
    set found {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                miss "$net pin on [[$box getTechLayer] getName]"
            }
            set x [expr {double(([$box xMin] + [$box xMax]) / 2) / [$die dx]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
            lappend found [format "%s %.3f" $y $x]
        }
    }
    set wanted {{north 0.250} {north 0.500} {north 0.750} {south 0.333} {south 0.667}}
    if {[lsort $found] ne [lsort $wanted]} {
        miss "$net taps at {$found}, wanted {$wanted}"
    }
}

# Scan: chain 2k+m from scan_in[2k+m] through engine k's chains 2m and 2m+1,
# a lockup latch, and a top segment to scan_out[2k+m], traced backwards
proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list iterm $term]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [list bterm $term]
        }
    }
    return {none {}}
}
proc through_buffers {net} {
    while 1 {
        lassign [driver $net] kind term
        if {$kind ne "iterm" || ![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$term getInst] findITerm A] getNet]
    }
}
set segments {}
set visited 0
for {set chain 0} {$chain < 8} {incr chain} {
    set engine u_engine[expr {$chain / 2}]
    set half [expr {$chain % 2}]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        miss "scan_out\[$chain\] is not connected"
        continue
    }
    set net [through_buffers [$out getNet]]
    set length 0
    set next_clock ""
    set ok 1
    while 1 {
        lassign [driver $net] kind term
        if {$kind ne "iterm"} {
            miss "chain $chain ends at a port or an open net before $engine"
            set ok 0
            break
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {$master in $scan_masters} {
            set clock [[$inst findITerm CLK] getNet]
            if {$next_clock ne "" && $clock ne $next_clock} {
                miss "chain $chain passes from [$clock getName] to [$next_clock getName] without a lockup latch"
            }
            set next_clock $clock
            incr length
            set net [through_buffers [[$inst findITerm SCD] getNet]]
        } elseif {$master eq $::scan_lockup_cell} {
            set next_clock ""
            set net [through_buffers [[$inst findITerm D] getNet]]
            lassign [driver $net] kind term
            if {$kind eq "iterm" && [[$term getInst] getName] eq $engine} {
                break
            }
        } elseif {[$inst getName] eq $engine} {
            miss "chain $chain enters the top segment from $engine without a lockup latch"
            break
        } else {
            miss "chain $chain passes [$inst getName] ($master)"
            set ok 0
            break
        }
    }
    if {!$ok} { continue }
    set last_out "scan_out\[[expr {2 * $half + 1}]\]"
    if {[[$term getMTerm] getName] ne $last_out} {
        miss "chain $chain leaves $engine from [[$term getMTerm] getName], not $last_out"
    }
    set engine_inst [$block findInst $engine]
    set middle_in [[$engine_inst findITerm "scan_in\[[expr {2 * $half + 1}]\]"] getNet]
    lassign [driver [through_buffers $middle_in]] kind term
    if {$kind ne "iterm" || [[$term getMTerm] getName] ne "scan_out\[[expr {2 * $half}]\]"} {
        miss "$engine chain [expr {2 * $half + 1}] is not fed from its chain [expr {2 * $half}]"
    }
    set first_in [[$engine_inst findITerm "scan_in\[[expr {2 * $half}]\]"] getNet]
    lassign [driver [through_buffers $first_in]] kind term
    if {$kind ne "bterm" || [$term getName] ne "scan_in\[$chain\]"} {
        miss "$engine chain [expr {2 * $half}] is not fed from scan_in\[$chain\]"
    }
    lappend segments $length
    incr visited $length
}
puts "floorplan: top segments $segments, $visited of $scan_total scan flops"
if {$visited != $scan_total} {
    miss "segments hold $visited of $scan_total top scan flops"
}

# The engines' chains are alike, so whole chains are within 10% when the
# segments are, counted with two engine chains each
set engine_chain 0
if {[info exists ::env(ENGINE_CHAIN_LENGTH)] && $::env(ENGINE_CHAIN_LENGTH) ne ""} {
    set engine_chain $::env(ENGINE_CHAIN_LENGTH)
}
if {[llength $segments] == 8} {
    set lengths {}
    foreach length $segments {
        lappend lengths [expr {$length + 2 * $engine_chain}]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "floorplan: chains $lengths"
    if {$longest > 1.1 * $shortest} {
        miss "chains of $shortest to $longest flops, more than 10% apart"
    }
}

floorplan_verdict
