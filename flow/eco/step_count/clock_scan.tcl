# Step count ECO, step 3: clock and scan of the new registers

source [file join [file dirname [info script]] common.tcl]

eco_read 2_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set before [eco_net_pins]

set new_flops {}
foreach inst [eco_new_insts] {
    if {[[$inst getMaster] getName] in [dict values $::scan_twin]} {
        lappend new_flops $inst
    }
}
set anchor [$block findInst $::env(ECO_ANCHOR)]

# Clock cells above a pin, sink first
proc clock_path {inst} {
    set path {}
    while 1 {
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend path $inst
    }
    return $path
}

# Trunk of the top, as clock_trim.tcl finds it: every cell above every top
# register and above no engine clock pin
set top_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $::scan_twin] && $inst ni $new_flops} {
        lappend top_flops $inst
    }
}
set shared {}
foreach cell [clock_path [lindex $top_flops 0]] {
    dict set shared $cell 1
}
foreach inst [lrange $top_flops 1 end] {
    set above {}
    foreach cell [clock_path $inst] {
        dict set above $cell 1
    }
    dict for {cell one} $shared {
        if {![dict exists $above $cell]} {
            dict unset shared $cell
        }
    }
}
set engine_cells {}
set engine_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend engine_nets [[$inst findITerm clk] getNet]
        foreach cell [clock_path $inst] {
            dict set engine_cells $cell 1
        }
    }
}
set trunk {}
dict for {cell one} $shared {
    if {![dict exists $engine_cells $cell]} {
        lappend trunk $cell
    }
}
if {![llength $trunk]} {
    utl::error ECO 30 "the top's clock trunk is empty"
}
utl::info ECO 31 "top trunk: [join [lmap cell $trunk {$cell getName}] {, }]"

# Leaves: buffers of the trunk's tree that drive ungated top flops, on no
# engine clock pin, as parity's own leaf. A gated leaf would clock a new
# register through a clock gate that the target does not have.
proc gated {path} {
    foreach cell $path {
        if {[string match *gcp* [[$cell getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set trunk_top [lindex $trunk end]
set leaves {}
foreach inst $top_flops {
    set path [clock_path $inst]
    if {[gated $path] || [lsearch -exact $path $trunk_top] < 0} {
        continue
    }
    set leaf [lindex $path 0]
    set net [[$inst findITerm CLK] getNet]
    if {$net in $engine_nets} {
        continue
    }
    dict set leaves [$leaf getName] $net
}
set anchor_leaf [lindex [clock_path $anchor] 0]
if {![dict exists $leaves [$anchor_leaf getName]]} {
    utl::error ECO 32 "[$anchor getName] hangs on no leaf of the top's trunk"
}

# Each new register takes the nearest leaf under the same parent as the
# anchor's leaf that has fewer than eight sinks. Leaves of one parent are
# balanced against each other by the tree builder, so their arrivals
# differ least from the anchor's.
set parent_net [[$anchor_leaf findITerm A] getNet]
set siblings {}
dict for {name net} $leaves {
    set leaf [$block findInst $name]
    if {[[$leaf findITerm A] getNet] eq $parent_net} {
        lappend siblings $leaf
    }
}
set added_leaves 0
foreach inst $new_flops {
    set best NULL
    set best_distance 0
    foreach leaf $siblings {
        set net [[$leaf findITerm X] getNet]
        if {[sinks $net] >= 8} {
            continue
        }
        set distance [eco_distance [eco_centre $leaf] [eco_centre $inst]]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        # A leaf of its own beside the anchor's, on the same parent
        if {[sinks $parent_net] >= 8} {
            utl::error ECO 33 "no room for a new leaf on [$parent_net getName]"
        }
        set best [odb::dbInst_create $block [$anchor_leaf getMaster] "eco_clock_leaf_$added_leaves"]
        set leaf_net [odb::dbNet_create $block "eco_clock_leaf_${added_leaves}_net"]
        $leaf_net setSigType CLOCK
        [$best findITerm A] connect $parent_net
        [$best findITerm X] connect $leaf_net
        lassign [$anchor_leaf getLocation] x y
        $best setLocation $x $y
        $best setPlacementStatus PLACED
        lappend siblings $best
        incr added_leaves
    }
    [$inst findITerm CLK] connect [[$best findITerm X] getNet]
    utl::info ECO 34 "[$inst getName] on [$best getName]\
        ([sinks [[$best findITerm X] getNet]] sinks, [format %.1f [expr {$best_distance / double($dbu)}]] um)"
}
if {$added_leaves} {
    global_connect
    set saved [eco_lock_release]
    detailed_placement
    eco_unlock_release $saved
}

# Scan: each new register goes into the link of a top chain between two
# flops of the same clock that costs the least wire, and shares the scan
# enable net of a neighbour that has room.
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master in [dict values $::scan_twin] || $master eq $::scan_lockup_cell} {
            return $cell
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

# Flop before a flop in its chain, past the lockup latches inside the top;
# the latch where the chain leaves its engine is returned as it is
proc scan_source {inst} {
    set source [scan_driver [[$inst findITerm SCD] getNet]]
    while {$source ne "NULL" && [[$source getMaster] getName] eq $::scan_lockup_cell
           && ![string match scan_lockup_engine* [$source getName]]} {
        set source [scan_driver [[$source findITerm D] getNet]]
    }
    return $source
}

proc chain_of {inst} {
    for {set steps 0} {$steps < 5000 && $inst ne "NULL"} {incr steps} {
        set inst [scan_source $inst]
        if {$inst ne "NULL" && [regexp {^scan_lockup_engine(\d+)$} [$inst getName] -> chain]} {
            return $chain
        }
    }
    return -1
}

proc segment_lengths {block} {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set inst [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        set count 0
        while {$inst ne "NULL" && [[$inst getMaster] getName] ne $::scan_lockup_cell} {
            incr count
            set inst [scan_source $inst]
        }
        lappend lengths $count
    }
    return $lengths
}
set lengths_before [segment_lengths $block]

set links {}
foreach inst $top_flops {
    set from [scan_driver [[$inst findITerm SCD] getNet]]
    if {$from eq "NULL" || [[$from getMaster] getName] eq $::scan_lockup_cell} {
        continue
    }
    if {[gated [clock_path $from]] || [gated [clock_path $inst]]} {
        continue
    }
    lappend links [list $from $inst]
}
set chains_used {}
foreach inst $new_flops {
    set here [eco_centre $inst]
    set best {}
    set best_cost 0
    foreach link $links {
        lassign $link from to
        set cost [expr {[eco_distance $here [eco_centre $from]] + [eco_distance $here [eco_centre $to]]
            - [eco_distance [eco_centre $from] [eco_centre $to]]}]
        if {![llength $best] || $cost < $best_cost} {
            set best $link
            set best_cost $cost
        }
    }
    lassign $best from to
    set scan_net [[$to findITerm SCD] getNet]
    [$to findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$to findITerm SCD] connect [[$inst findITerm Q] getNet]
    set links [lsearch -all -inline -not -exact $links $best]
    lappend links [list $from $inst] [list $inst $to]

    set enable NULL
    foreach neighbour [list $to $from] {
        set net [[$neighbour findITerm SCE] getNet]
        if {$net ne "NULL" && [sinks $net] < 8} {
            set enable $net
            break
        }
    }
    if {$enable eq "NULL"} {
        set nearest 0
        foreach flop $top_flops {
            set net [[$flop findITerm SCE] getNet]
            if {$net eq "NULL" || [sinks $net] >= 8} {
                continue
            }
            set distance [eco_distance $here [eco_centre $flop]]
            if {$enable eq "NULL" || $distance < $nearest} {
                set enable $net
                set nearest $distance
            }
        }
    }
    if {$enable eq "NULL"} {
        utl::error ECO 35 "no scan enable net with room for [$inst getName]"
    }
    [$inst findITerm SCE] connect $enable
    set chain [chain_of $inst]
    dict lappend chains_used $chain [$inst getName]
    utl::info ECO 36 "[$inst getName] in chain $chain between [$from getName] and [$to getName],\
        scan enable [$enable getName]"
}

set lengths_after [segment_lengths $block]
utl::info ECO 37 "top chain segments before: $lengths_before; after: $lengths_after"
set shortest [tcl::mathfunc::min {*}$lengths_after]
set longest [tcl::mathfunc::max {*}$lengths_after]
if {$longest > 1.1 * $shortest} {
    utl::error ECO 38 "top chain segments of $shortest to $longest flops differ by more than 10%"
}
eco_write_list $::eco_work/scan_chains.txt [lmap {chain names} $chains_used {list $chain {*}$names}]

set after [eco_net_pins]
eco_write_list $::eco_layout/3_clock.nets [eco_touched_nets $before $after]
eco_write 3_clock
