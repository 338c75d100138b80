# Scan chains by location after a first global placement. Flops are ordered
# by clock net first and then in a snake over the placement, and the order is
# cut into chains of equal length. Where a chain passes from one clock net to
# another, a lockup latch clocked by the launching flop's clock holds the data
# through the high phase, so that skew between the two branches cannot cause
# a shift to race through.

source [file join [file dirname [info script]] scan_cells.tcl]

proc stitch_term_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        return NULL
    }
    return [$term getNet]
}

# Flop that samples an input port directly and feeds one flop: the first
# stage of a synchronizer, which must not end a chain
proc stitch_first_stage {inst} {
    set data [stitch_term_net $inst D]
    if {$data eq "NULL" || [llength [$data getBTerms]] == 0} {
        return 0
    }
    set out [stitch_term_net $inst Q]
    if {$out eq "NULL"} {
        return 0
    }
    set loads 0
    foreach term [$out getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

proc stitch_q_net {inst} {
    set net [stitch_term_net $inst Q]
    if {$net eq "NULL"} {
        set net [stitch_new_net "[$inst getName]_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

proc stitch_new_net {name} {
    set block [ord::get_db_block]
    set suffix 0
    while {[$block findNet "${name}_$suffix"] ne "NULL"} {
        incr suffix
    }
    return [odb::dbNet_create $block "${name}_$suffix"]
}

# Drop whatever drives a scan output port in the netlist (a tie cell) and
# return the port
proc stitch_free_output {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                set others 0
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        incr others
                    }
                }
                if {$others == 0} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        $port disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $port
}

proc stitch_lockup {from to name} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup_cell] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set location [$from getLocation]
    foreach inst [list $latch $tie] {
        $inst setLocation [lindex $location 0] [lindex $location 1]
        $inst setPlacementStatus PLACED
    }
    set tie_net [stitch_new_net "${name}_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [stitch_term_net $from CLK]
    [$latch findITerm D] connect [stitch_q_net $from]
    set out [stitch_new_net "${name}_q"]
    [$latch findITerm Q] connect $out
    [$to findITerm SCD] connect $out
}

proc stitch_chains {count in_format out_format {bin 40.0}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set scan_masters [dict values $::scan_twin]

    # Flops by clock net
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set clock [stitch_term_net $inst CLK]
        if {$clock eq "NULL"} {
            error "scan: [$inst getName] has no clock"
        }
        dict lappend by_clock [$clock getName] $inst
    }
    if {[dict size $by_clock] == 0} {
        error "scan: no scan flip-flops"
    }

    # Clock groups in a snake of their centroids, flops in a snake within
    # each group
    set groups {}
    dict for {clock insts} $by_clock {
        set sum_x 0.0
        set sum_y 0.0
        set keyed {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set row [expr {int($y / ($bin * $dbu))}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $key $inst]
        }
        set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
        set ordered {}
        foreach item $keyed {
            lappend ordered [lindex $item 2]
        }
        set n [llength $insts]
        set cx [expr {$sum_x / $n}]
        set cy [expr {$sum_y / $n}]
        set row [expr {int($cy / ($bin * 4 * $dbu))}]
        lappend groups [list $row [expr {$row % 2 ? -$cx : $cx}] $clock $ordered]
    }
    set groups [lsort -integer -index 0 [lsort -real -index 1 $groups]]
    set order {}
    foreach group $groups {
        lappend order {*}[lindex $group 3]
    }

    # Equal lengths, and no chain ending on a synchronizer's first stage
    set total [llength $order]
    set chains {}
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
        set chain [lrange $order $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        for {set i [expr {[llength $chain] - 1}]} {$i > 0 && [stitch_first_stage [lindex $chain $i]]} {incr i -1} {}
        if {$i != [llength $chain] - 1} {
            set last [lindex $chain $i]
            set chain [lreplace $chain $i $i]
            set chain [linsert $chain 0 $last]
        }
        lappend chains $chain
    }

    # Wire each chain from its input port to its output port
    set lockups 0
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $chains $k]
        set in_port [$block findBTerm [format $in_format $k]]
        if {$in_port eq "NULL"} {
            error "scan: no port [format $in_format $k]"
        }
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [stitch_new_net "scan_in_$k"]
            $in_port connect $in_net
        }
        [[lindex $chain 0] findITerm SCD] connect $in_net
        for {set i 1} {$i < [llength $chain]} {incr i} {
            set from [lindex $chain [expr {$i - 1}]]
            set to [lindex $chain $i]
            set from_clock [stitch_term_net $from CLK]
            if {$from_clock ne [stitch_term_net $to CLK]} {
                stitch_lockup $from $to "scan_lockup_${k}_$i"
                incr lockups
            } else {
                [$to findITerm SCD] connect [stitch_q_net $from]
            }
        }
        set out_port [stitch_free_output [format $out_format $k]]
        $out_port connect [stitch_q_net [lindex $chain end]]
        puts "scan: chain $k has [llength $chain] flops"
    }
    global_connect
    puts "scan: $total flops in $count chains, $lockups lockup latches,\
        [dict size $by_clock] clock nets"
    return $chains
}
