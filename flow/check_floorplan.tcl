# Holds a placed database and the flow's settings to the floorplan and scan
# targets of its level. Run on a placed database with LEVEL set to a key of
# the targets below and FLOORPLAN_DB naming the database; exits 1 on any miss.

set targets {
    engine {
        utilization {0.52 0.545}
        aspect 0.75
        signal_layers {Metal3 Metal5}
        supply_layer TopMetal1
        supply_sides {north south}
        sides {core_* west * east}
        chains 4
        scan_in {scan_in[%d]}
        scan_out {scan_out[%d]}
        max_routing_layer Metal5
        min_routing_layer Metal2
        orientations {north R0 south MX}
    }
}

set level $::env(LEVEL)
if {![dict exists $targets $level]} {
    puts "floorplan: no targets for level $level"
    exit 1
}
set target [dict get $targets $level]

source [file join $::env(COMMON_FLOW_DIR) floorplan_checks.tcl]
set core [$block getCoreArea]

# Utilization and outline
# Spare cells come after synthesis and are not part of the utilization
# that sized the outline, so their area is given apart.
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
puts [format "floorplan: utilization %.4f (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), spares %.0f um2 more" \
    $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]] $spare_area]
if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.4f outside %s to %s" $utilization $low $high]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {abs([$core dy] - [dict get $target aspect] * [$core dx]) > $row_height} {
    miss [format "core aspect %.4f, not %s" $aspect [dict get $target aspect]]
}

# Keep-outs: no cell inside a hard placement blockage
set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set cx [expr {$x + [[$inst getMaster] getWidth] / 2}]
        set cy [expr {$y + [[$inst getMaster] getHeight] / 2}]
        if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
            incr blocked
            if {$blocked <= 10} {
                miss "[$inst getName] lies in a keep-out"
            }
        }
    }
}
if {$blocked > 10} {
    miss "[expr {$blocked - 10}] more cells in keep-outs"
}

# Macro orientation: pins (on the bottom edge in R0) face the middle
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
    set expected [dict get [dict get $target orientations] $side]
    if {[$inst getOrient] ne $expected} {
        miss "[$inst getName] in the $side half is [$inst getOrient], not $expected"
    }
    if {$side eq "south"} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}

# Pins: sides, layers and the band between the SRAMs
foreach term [$block getBTerms] {
    set name [$term getName]
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        miss "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [pin_side $box]
            if {$supply} {
                if {$layer ne [dict get $target supply_layer] || $side ni [dict get $target supply_sides]} {
                    miss "supply pin of $name on $layer, $side edge"
                }
                continue
            }
            set expected ""
            foreach {pattern pin_side} [dict get $target sides] {
                if {[string match $pattern $name]} {
                    set expected $pin_side
                    break
                }
            }
            if {$side ne $expected} {
                miss "$name on the $side edge, not $expected"
            }
            if {$layer ni [dict get $target signal_layers]} {
                miss "$name on $layer"
            }
            if {$side in {west east} && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
                miss [format "%s at y %.2f, outside the band %.2f to %.2f" $name \
                    [um [$box yMin]] [um $band_low] [um $band_high]]
            }
        }
    }
}

# Routing layers of the flow
foreach {key variable} {max_routing_layer MAX_ROUTING_LAYER min_routing_layer MIN_ROUTING_LAYER} {
    if {![info exists ::env($variable)] || $::env($variable) ne [dict get $target $key]} {
        miss "$variable is not [dict get $target $key]"
    }
}

# Scan chains, traced from each scan input to its scan output, through the
# buffers that port buffering and repair put in
proc net_of {inst pin} {
    set term [$inst findITerm $pin]
    return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach term [[lindex $nets $i] getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [net_of $inst X]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

set lengths {}
set visited 0
for {set k 0} {$k < [dict get $target chains]} {incr k} {
    set in_name [format [dict get $target scan_in] $k]
    set out_name [format [dict get $target scan_out] $k]
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        miss "chain $k has no port $in_name or $out_name"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set clock ""
    set last NULL
    set latched 0
    while {$net ne "NULL"} {
        set reach [buffered_nets $net]
        if {[$out_term getNet] in $reach} {
            break
        }
        set next NULL
        foreach term [concat {*}[lmap item $reach {$item getITerms}]] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && $master in $scan_masters} {
                set flop_clock [net_of $inst CLK]
                if {$clock ne "" && $flop_clock ne $clock && !$latched} {
                    miss "chain $k passes from [$clock getName] to [$flop_clock getName] at [$inst getName] without a lockup latch"
                }
                set clock $flop_clock
                set latched 0
                set last $inst
                incr length
                set next [net_of $inst Q]
                break
            } elseif {$pin eq "D" && $master eq $::scan_lockup_cell} {
                set latched 1
                set next [net_of $inst Q]
                break
            }
        }
        if {$next eq "NULL"} {
            miss "chain $k breaks after $length flops"
            break
        }
        set net $next
        if {$length > $scan_total} {
            miss "chain $k loops"
            break
        }
    }
    if {$last ne "NULL"} {
        set data [net_of $last D]
        if {$data ne "NULL" && [llength [$data getBTerms]] > 0} {
            set loads 0
            foreach term [[net_of $last Q] getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads <= 2} {
                miss "chain $k ends on [$last getName], which samples an input port"
            }
        }
    }
    lappend lengths $length
    incr visited $length
}
puts "floorplan: chains $lengths, $visited of $scan_total scan flops"
if {$visited != $scan_total} {
    miss "chains hold $visited of $scan_total scan flops"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chains are unbalanced: $lengths"
}

floorplan_verdict
