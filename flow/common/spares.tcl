# Spare cell clusters on a regular grid over the rows, made after a global
# placement and fixed on free sites

source [file join [file dirname [info script]] scan_cells.tcl]

# Short kind of a cell for instance names: sg13g2_nand2_1 gives nand2
proc spare_kind {master_name} {
    regsub {^[^_]*_} $master_name {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc spare_width {master_names} {
    set width 0
    foreach name $master_names {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name in the libraries"
        }
        incr width [$master getWidth]
    }
    return $width
}

# Boxes that no cell may overlap: macros with their halos, hard placement
# blockages and cells that are already fixed
proc spare_blocked_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status eq "NONE" || ($status ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock])} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Free stretches of one row: {x0 x1} pairs between the blocked boxes
proc spare_free_stretches {row boxes} {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    foreach blocked $boxes {
        lassign $blocked bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0 && $bx0 < [$box xMax] && $bx1 > [$box xMin]} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set free {}
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $x} {
            lappend free [list $x $cx0]
        }
        set x [expr {max($x, $cx1)}]
    }
    if {$x < [$box xMax]} {
        lappend free [list $x [$box xMax]]
    }
    return $free
}

proc spare_root {parents i} {
    while {[lindex $parents $i] != $i} {
        set i [lindex $parents $i]
    }
    return $i
}

# Rows joined into areas: rows at most one row height apart whose extents
# overlap belong to one area
proc spare_areas {rows} {
    set extents {}
    set parents {}
    foreach row $rows {
        set box [$row getBBox]
        lappend extents [list [$box xMin] [$box yMin] [$box xMax] [$box dy]]
        lappend parents [llength $parents]
    }
    set count [llength $rows]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $extents $i] ax0 ay ax1 height
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $extents $j] bx0 by bx1
            if {abs($ay - $by) > $height || $ax0 > $bx1 || $bx0 > $ax1} {
                continue
            }
            lset parents [spare_root $parents $i] [spare_root $parents $j]
        }
    }
    set areas {}
    for {set i 0} {$i < $count} {incr i} {
        dict lappend areas [spare_root $parents $i] [lindex $rows $i]
    }
    return [dict values $areas]
}

# Spot in a tile for a cluster whose rows have the given widths, as
# {distance x y} of its lower left corner, nearest to the target; the first
# width is the lowest row's
proc spare_spot {levels tile widths target_x target_y} {
    lassign $tile tx0 ty0 tx1 ty1
    set width [tcl::mathfunc::max {*}$widths]
    set height_rows [llength $widths]
    set best {}
    foreach y [lsort -integer [dict keys $levels]] {
        lassign [dict get $levels $y] row_height site origin
        if {$y < $ty0 || $y + $height_rows * $row_height > $ty1} {
            continue
        }

        # Free stretches common to every row that the cluster spans
        set common [list [list $tx0 $tx1]]
        for {set k 0} {$k < $height_rows} {incr k} {
            set level_y [expr {$y + $k * $row_height}]
            if {![dict exists $levels $level_y]} {
                set common {}
                break
            }
            set next {}
            foreach free [lindex [dict get $levels $level_y] 3] {
                foreach stretch $common {
                    set a [expr {max([lindex $free 0], [lindex $stretch 0])}]
                    set b [expr {min([lindex $free 1], [lindex $stretch 1])}]
                    if {$b > $a} {
                        lappend next [list $a $b]
                    }
                }
            }
            set common $next
        }

        foreach stretch $common {
            lassign $stretch a b
            set x [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
            set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
            if {$x < $a} {
                incr x $site
            }
            if {$x + $width > $b} {
                continue
            }
            set dx [expr {$x + $width / 2.0 - $target_x}]
            set dy [expr {$y + $height_rows * $row_height / 2.0 - $target_y}]
            set distance [expr {hypot($dx, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

proc spare_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    $term connect $net
}

# Net that most scan flops take at a pin
proc spare_common_net {block pin} {
    set scan_masters [dict values $::scan_twin]
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict incr counts $net
            }
        }
    }
    if {[dict size $counts] == 0} {
        error "spares: no scan flop has a net on $pin"
    }
    set best ""
    dict for {net count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $net
        }
    }
    return $best
}

# Clusters of SPARE_GATES, one SPARE_TIE and SPARE_FLOP_COUNT flops of
# SPARE_FLOP, one in each tile of at most SPARE_PITCH over every area of
# rows, named by SPARE_PREFIX and a number. An area that does not lie inside
# flop_box gets clusters of gates only, named by SPARE_GATES_ONLY_PREFIX.
proc place_spares {flop_box} {
    set prefix $::env(SPARE_PREFIX)
    set gates_only_prefix $prefix
    if {[info exists ::env(SPARE_GATES_ONLY_PREFIX)]} {
        set gates_only_prefix $::env(SPARE_GATES_ONLY_PREFIX)
    }
    set clock_port $::env(SPARE_CLOCK_PORT)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
    set gates $::env(SPARE_GATES)
    set tie_master $::env(SPARE_TIE)
    set flops [lrepeat $::env(SPARE_FLOP_COUNT) $::env(SPARE_FLOP)]
    if {$::env(SPARE_FLOP) ni [dict values $::scan_twin]} {
        error "spares: $::env(SPARE_FLOP) is not a scan flop of the chains"
    }

    # The tie cell sits among the gates, so its net stays short
    set middle [expr {[llength $gates] / 2}]
    set gate_row [linsert $gates $middle $tie_master]
    set full_widths [list [spare_width $gate_row] [spare_width $flops]]
    set gate_widths [list [spare_width $gate_row]]

    set clock_term [$block findBTerm $clock_port]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        error "spares: no net on the clock port $clock_port"
    }
    set clock_net [$clock_term getNet]
    set scan_enable_net [spare_common_net $block SCE]

    # Free stretches by row height, with each row's site grid and orientation
    set boxes [spare_blocked_boxes $block]
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        error "spares: the block has no rows"
    }
    set levels_by_row {}
    foreach row $rows {
        set box [$row getBBox]
        set site [$row getSite]
        dict set levels_by_row $row [list [$box dy] [$site getWidth] [lindex [$row getOrigin] 0] \
            [spare_free_stretches $row $boxes] [$row getOrient]]
    }

    lassign $flop_box fx0 fy0 fx1 fy1
    set counts [dict create $prefix 0 $gates_only_prefix 0]
    set full_clusters 0
    set gate_clusters 0
    set cells 0
    set spare_area 0.0
    foreach area_rows [spare_areas $rows] {
        set ax0 ""
        foreach row $area_rows {
            set box [$row getBBox]
            if {$ax0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ax0 ay0 ax1 ay1
            }
            set ax0 [expr {min($ax0, [$box xMin])}]
            set ay0 [expr {min($ay0, [$box yMin])}]
            set ax1 [expr {max($ax1, [$box xMax])}]
            set ay1 [expr {max($ay1, [$box yMax])}]
        }
        set with_flops [expr {$ax0 >= $fx0 && $ay0 >= $fy0 && $ax1 <= $fx1 && $ay1 <= $fy1}]
        set widths [expr {$with_flops ? $full_widths : $gate_widths}]

        # Row levels of this area, by their lower edge
        set levels {}
        foreach row $area_rows {
            lassign [dict get $levels_by_row $row] height site origin free orient
            set y [[$row getBBox] yMin]
            if {[dict exists $levels $y]} {
                set free [concat [lindex [dict get $levels $y] 3] $free]
            }
            dict set levels $y [list $height $site $origin [lsort -integer -index 0 $free] $orient]
        }

        # Tiles of at most one pitch
        set columns [expr {int(ceil(double($ax1 - $ax0) / $pitch))}]
        set tile_rows [expr {int(ceil(double($ay1 - $ay0) / $pitch))}]
        set tile_width [expr {double($ax1 - $ax0) / $columns}]
        set tile_height [expr {double($ay1 - $ay0) / $tile_rows}]
        for {set r 0} {$r < $tile_rows} {incr r} {
            for {set c 0} {$c < $columns} {incr c} {
                set tile [list [expr {round($ax0 + $c * $tile_width)}] [expr {round($ay0 + $r * $tile_height)}] \
                    [expr {round($ax0 + ($c + 1) * $tile_width)}] [expr {round($ay0 + ($r + 1) * $tile_height)}]]
                lassign $tile tx0 ty0 tx1 ty1

                # Target: the middle of the tile's free sites
                set sum 0.0
                set sum_x 0.0
                set sum_y 0.0
                dict for {y level} $levels {
                    lassign $level height
                    if {$y + $height / 2 < $ty0 || $y + $height / 2 >= $ty1} {
                        continue
                    }
                    foreach free [lindex $level 3] {
                        set a [expr {max([lindex $free 0], $tx0)}]
                        set b [expr {min([lindex $free 1], $tx1)}]
                        if {$b > $a} {
                            set sum [expr {$sum + $b - $a}]
                            set sum_x [expr {$sum_x + ($b - $a) * ($a + $b) / 2.0}]
                            set sum_y [expr {$sum_y + ($b - $a) * ($y + $height / 2.0)}]
                        }
                    }
                }
                if {$sum == 0} {
                    continue
                }
                set spot [spare_spot $levels $tile $widths [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
                if {$spot eq ""} {
                    puts [format "spares: no room for a cluster in the tile at %.1f %.1f um" \
                        [expr {double($tx0) / $dbu}] [expr {double($ty0) / $dbu}]]
                    continue
                }
                lassign $spot - x y

                set name_prefix [expr {$with_flops ? $prefix : $gates_only_prefix}]
                set name [format "%s%02d" $name_prefix [dict get $counts $name_prefix]]
                dict incr counts $name_prefix
                if {$with_flops} {
                    incr full_clusters
                } else {
                    incr gate_clusters
                }
                set tie_net [odb::dbNet_create $block "spare_${name}_high"]
                set cell_rows [list $gate_row]
                if {$with_flops} {
                    lappend cell_rows $flops
                }
                set row_y $y
                set numbers {}
                foreach cell_row $cell_rows {
                    set orient [lindex [dict get $levels $row_y] 4]
                    set cell_x $x
                    foreach master_name $cell_row {
                        set master [$db findMaster $master_name]
                        if {$master_name eq $tie_master} {
                            set inst_name "spare_${name}_tie"
                        } elseif {$master_name in $flops} {
                            dict incr numbers flop
                            set inst_name "spare_${name}_flop_[dict get $numbers flop]"
                        } else {
                            set kind [spare_kind $master_name]
                            dict incr numbers $kind
                            set inst_name "spare_${name}_${kind}_[dict get $numbers $kind]"
                        }
                        set inst [odb::dbInst_create $block $master $inst_name]
                        $inst setOrient $orient
                        $inst setLocation $cell_x $row_y
                        $inst setPlacementStatus FIRM
                        incr cell_x [$master getWidth]
                        incr cells
                        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]

                        # The tie net holds every gate input and the flops'
                        # D and RESET_B; the flops also take the free clock
                        # and the scan enable, and the stitch gives them
                        # their scan data.
                        if {$master_name eq $tie_master} {
                            foreach term [$inst getITerms] {
                                if {[$term isOutputSignal]} {
                                    $term connect $tie_net
                                }
                            }
                            $inst setDoNotTouch 1
                        } elseif {$master_name in $flops} {
                            spare_connect $inst CLK $clock_net
                            spare_connect $inst D $tie_net
                            spare_connect $inst RESET_B $tie_net
                            spare_connect $inst SCE $scan_enable_net
                        } else {
                            foreach term [$inst getITerms] {
                                if {[$term isInputSignal]} {
                                    $term connect $tie_net
                                }
                            }
                            $inst setDoNotTouch 1
                        }
                    }
                    incr row_y [lindex [dict get $levels $row_y] 0]
                }
                $tie_net setDoNotTouch 1
            }
        }
    }
    global_connect
    puts [format "spares: %d clusters with flops, %d with gates only, %d cells, %.0f um2" \
        $full_clusters $gate_clusters $cells [expr {$spare_area / $dbu / $dbu}]]
}
