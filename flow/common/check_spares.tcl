# Holds the spare cells of a placed or final database (SPARE_LAYOUT) to the
# settings of its level, and writes their inventory to SPARE_INVENTORY when
# that is set; exits 1 on any miss. A DEF would not do, since it does not
# carry dont_touch.

set layout $::env(SPARE_LAYOUT)
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set faults 0

proc miss {text} {
    puts "spares: MISS $text"
    incr ::faults
}

# Port that a net comes from through buffers and inverters, or "" where a
# cell with more inputs (a clock gate) or no driver stands in the way
proc source_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs {}
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Whether a flop's output reaches only scan inputs, lockup latches and
# scan outputs, through buffers
proc chain_only {net} {
    foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} {
            return 0
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
            continue
        }
        if {[string match sg13g2_buf_* $master_name] && ![string match spare_* [$inst getName]]} {
            set buffered [[$inst findITerm X] getNet]
            if {$buffered eq "NULL" || ![chain_only $buffered]} {
                return 0
            }
            continue
        }
        return 0
    }
    return 1
}

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    return 0
}

# After an ECO, SPARE_USAGE names a table of the free cells of each
# cluster. A spare whose tied input has left its cluster's tie net, or whose
# output has a load outside the scan chain, then counts as used instead of
# missed, and the inventory gets a state column.
set usage [expr {[info exists ::env(SPARE_USAGE)] && $::env(SPARE_USAGE) ne ""}]
set states {}

# Expected contents of a cluster, by cell
set gates_only_prefix [expr {[info exists ::env(SPARE_GATES_ONLY_PREFIX)] ? $::env(SPARE_GATES_ONLY_PREFIX) : ""}]
set expected_gates [dict create $::env(SPARE_TIE) 1]
foreach master_name $::env(SPARE_GATES) {
    dict incr expected_gates $master_name
}
set expected_full $expected_gates
dict set expected_full $::env(SPARE_FLOP) $::env(SPARE_FLOP_COUNT)

# Spares by cluster
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z]+[0-9]+)_} $name - cluster]} {
        miss "$name names no cluster"
        continue
    }
    dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
    miss "no spare cells in $layout"
}

set centres {}
set inventory {}
set cells 0
set area 0.0
set flop_count 0
dict for {cluster insts} $clusters {
    set found {}
    set tie_nets {}
    set x0 ""

    # One tie net, driven by the cluster's own tie cell
    set tie [$block findInst "spare_${cluster}_tie"]
    set tie_net NULL
    if {$tie ne "NULL"} {
        foreach term [$tie getITerms] {
            if {[$term isOutputSignal]} {
                set tie_net [$term getNet]
            }
        }
    }

    foreach inst $insts {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        dict incr found $master_name
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        lappend inventory [list $name $master_name [format %.2f [expr {[$box xMin] / $dbu}]] \
            [format %.2f [expr {[$box yMin] / $dbu}]] [$inst getOrient] $cluster]

        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            miss "$name is [$inst getPlacementStatus], not fixed"
        }

        # Use after an ECO
        set used 0
        if {$usage && $master_name ne $::env(SPARE_TIE)} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[$term isOutputSignal]} {
                    if {$master_name eq $::env(SPARE_FLOP) ? ![chain_only $net] : [has_load $net]} {
                        set used 1
                    }
                } elseif {[[$term getMTerm] getName] in {D RESET_B}
                        || ($master_name ne $::env(SPARE_FLOP) && [$term isInputSignal])} {
                    if {$net ne $tie_net} {
                        set used 1
                    }
                }
            }
            dict set states $name [expr {$used ? "used" : "free"}]
        }

        # Flops: clocked, in a chain, D and RESET_B tied, free for the
        # tree builder
        if {$master_name eq $::env(SPARE_FLOP)} {
            incr flop_count
            if {[$inst isDoNotTouch]} {
                miss "$name is dont_touch, which stops the tree builder"
            }
            foreach pin {CLK SCD SCE Q} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                    miss "$name has nothing on $pin"
                }
            }
            foreach pin {D RESET_B} {
                if {$used} {
                    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                        miss "$name has nothing on $pin"
                    }
                } else {
                    lappend tie_nets [[$inst findITerm $pin] getNet]
                }
            }
            if {[source_port [[$inst findITerm CLK] getNet]] ne $::env(SPARE_CLOCK_PORT)} {
                miss "$name is not clocked from $::env(SPARE_CLOCK_PORT) through buffers alone"
            }
            continue
        }

        # A used gate needs only its inputs connected.
        if {$used} {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
                    miss "$name has nothing on [[$term getMTerm] getName]"
                }
            }
            continue
        }

        # Gates and the tie: dont_touch, every input on the tie net, and
        # no output connected but the tie's own
        if {![$inst isDoNotTouch]} {
            miss "$name is not dont_touch"
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend tie_nets [$term getNet]
            } elseif {[$term isOutputSignal] && $master_name ne $::env(SPARE_TIE) && [$term getNet] ne "NULL"} {
                miss "$name drives [[$term getNet] getName]"
            }
        }
    }

    # Contents
    if {[string length $gates_only_prefix] > 0 && [string match "${gates_only_prefix}*" $cluster]} {
        set expected $expected_gates
    } else {
        set expected $expected_full
    }
    foreach master_name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $master_name] ? [dict get $expected $master_name] : 0}]
        set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
        if {$want != $have} {
            miss "cluster $cluster has $have of $master_name, not $want"
        }
    }

    foreach net [lsort -unique $tie_nets] {
        if {$net eq "NULL" || $net ne $tie_net} {
            miss "cluster $cluster has an input that its tie cell does not hold"
            break
        }
    }
    if {$tie_net ne "NULL"} {
        foreach term [$tie_net getITerms] {
            if {![string match "spare_${cluster}_*" [[$term getInst] getName]]} {
                miss "the tie net of cluster $cluster reaches [[$term getInst] getName]"
            }
        }
    }

    # A tie is used once a used spare takes its constant.
    if {$usage && $tie ne "NULL"} {
        set state free
        if {$tie_net ne "NULL"} {
            foreach term [$tie_net getITerms] {
                set other [[$term getInst] getName]
                if {[dict exists $states $other] && [dict get $states $other] eq "used"} {
                    set state used
                }
            }
        }
        dict set states [$tie getName] $state
    }

    dict set centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Reach: every placed logic cell within SPARE_REACH of a cluster's middle
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set farthest 0.0
set farthest_cell ""
set outside 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
            || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre [dict values $centres] {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        break
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
    if {$nearest > $reach} {
        incr outside
        if {$outside <= 10} {
            miss [format "%s at %.1f %.1f um is %.1f um from the nearest cluster" [$inst getName] \
                [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$nearest / $dbu}]]
        }
    }
}
if {$outside > 10} {
    miss "[expr {$outside - 10}] more logic cells out of reach"
}

puts [format "spares: %d clusters, %d cells (%d flops), %.0f um2" \
    [dict size $clusters] $cells $flop_count $area]
puts [format "spares: %d logic cells, the farthest %.1f um from a cluster (%s)" \
    $logic [expr {$farthest / $dbu}] $farthest_cell]

# State of each spare after an ECO
if {$usage} {
    set rows {}
    foreach row $inventory {
        set name [lindex $row 0]
        set state [expr {[dict exists $states $name] ? [dict get $states $name] : "free"}]
        if {$state eq "used"} {
            puts "spares: used [lindex $row 1] $name"
        }
        lappend rows [linsert $row end $state]
    }
    set inventory $rows
}

if {[info exists ::env(SPARE_INVENTORY)] && $::env(SPARE_INVENTORY) ne ""} {
    set handle [open $::env(SPARE_INVENTORY) w]
    puts $handle "# Generated by make $::env(SPARE_TARGET) (flow/common/check_spares.tcl); do not edit"
    set columns {name cell x_um y_um orientation cluster}
    if {$usage} {
        lappend columns state
    }
    puts $handle [join $columns "\t"]
    foreach row [lsort -dictionary -index 0 $inventory] {
        puts $handle [join $row "\t"]
    }
    close $handle
    puts "spares: inventory in $::env(SPARE_INVENTORY)"
}

# Free cells of each cluster by cell, and the used ones in all
if {$usage} {
    set masters [lsort -unique [lmap row $inventory {lindex $row 1}]]
    set counts {}
    foreach row $inventory {
        lassign $row - master_name - - - cluster state
        dict incr counts "$cluster $state"
        dict incr counts "total $state"
        if {$state eq "free"} {
            dict incr counts "$cluster $master_name"
            dict incr counts "total $master_name"
        }
    }
    set handle [open $::env(SPARE_USAGE) w]
    puts $handle "# Generated by make $::env(SPARE_TARGET) (flow/common/check_spares.tcl); do not edit"
    puts $handle [join [concat cluster $masters free used] "\t"]
    foreach cluster [concat [lsort -dictionary [dict keys $clusters]] total] {
        set line [list $cluster]
        foreach column [concat $masters free used] {
            lappend line [expr {[dict exists $counts "$cluster $column"] ? [dict get $counts "$cluster $column"] : 0}]
        }
        puts $handle [join $line "\t"]
    }
    close $handle
    puts "spares: [dict get $counts {total free}] free and [expr {[dict exists $counts {total used}] ? [dict get $counts {total used}] : 0}] used, by cluster in $::env(SPARE_USAGE)"
}

if {$faults > 0} {
    puts "spares: FAIL, $faults misses"
    exit 1
}
puts "spares: PASS"
