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

# A new register may take the nearest leaf within reach that has fewer than
# eight sinks and an arrival near the anchor's, one new register a leaf.
# Every added load delays the release's registers on that leaf, though:
# up to three new registers on the sg13g2_buf_2 of clkbuf_leaf_51_clk made
# it 0.08 ns late and cost paths from u_link_south.credit_returned 0.2 ns
# of setup at sign-off, and one was still 0.05 ns with a new leaf on the
# same parent. The registers that take no
# leaf share new leaf buffers, eight at most on each, each hung on the
# parent of a leaf within the window. Arrivals are read at the slow corner
# on the release's parasitics.
eco_read_libraries slow
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/tororo_smc.func.sdc
set_propagated_clock [all_clocks]
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            return [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
        }
    }
    return ""
}
set anchor_arrival [get_property [get_pins "[$anchor getName]/CLK"] arrival_max_rise]
set window $::env(ECO_LEAF_WINDOW)
set reach [expr {$::env(ECO_LEAF_REACH_UM) * $dbu}]
set candidates {}
dict for {name net} $leaves {
    set arrival [leaf_arrival $net]
    if {$arrival ne "" && abs($arrival - $anchor_arrival) <= $window} {
        lappend candidates [$block findInst $name]
    }
}
utl::info ECO 38 "[llength $candidates] leaves of the trunk within $window ns of the anchor's clock arrival"

set taken {}
set homeless {}
foreach inst $new_flops {
    set best NULL
    set best_distance 0
    foreach leaf $candidates {
        set net [[$leaf findITerm X] getNet]
        if {[sinks $net] >= 8 || [dict exists $taken [$leaf getName]]} {
            continue
        }
        set distance [eco_distance [eco_centre $leaf] [eco_centre $inst]]
        if {$distance <= $reach && ($best eq "NULL" || $distance < $best_distance)} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        lappend homeless $inst
        continue
    }
    [$inst findITerm CLK] connect [[$best findITerm X] getNet]
    dict set taken [$best getName] 1
    utl::info ECO 34 "[$inst getName] on [$best getName]\
        ([sinks [[$best findITerm X] getNet]] sinks, [format %.1f [expr {$best_distance / double($dbu)}]] um)"
}

# New leaves for the rest, in groups of eight along the longer side of
# their spread
set added_leaves 0
set parents_used {}
if {[llength $homeless]} {
    set keyed {}
    foreach inst $homeless {
        lappend keyed [list {*}[eco_centre $inst] $inst]
    }
    set xs [lmap item $keyed {lindex $item 0}]
    set ys [lmap item $keyed {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index $axis $keyed]
    set groups [expr {([llength $keyed] + 7) / 8}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set cx [expr {round([tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / double([llength $members]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double([llength $members]))}]
        set model NULL
        set best_distance 0
        foreach leaf $candidates {
            set parent [[$leaf findITerm A] getNet]
            if {[sinks $parent] >= 8 || [dict exists $parents_used [$parent getName]]} {
                continue
            }
            set distance [eco_distance [eco_centre $leaf] [list $cx $cy]]
            if {$model eq "NULL" || $distance < $best_distance} {
                set model $leaf
                set best_distance $distance
            }
        }
        if {$model eq "NULL"} {
            utl::error ECO 33 "no parent with room for a new clock leaf"
        }
        dict set parents_used [[[$model findITerm A] getNet] getName] 1
        set leaf [odb::dbInst_create $block [$model getMaster] "eco_clock_leaf_$added_leaves"]
        set leaf_net [odb::dbNet_create $block "eco_clock_leaf_${added_leaves}_net"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect [[$model findITerm A] getNet]
        [$leaf findITerm X] connect $leaf_net
        $leaf setLocation $cx $cy
        $leaf setPlacementStatus PLACED
        foreach item $members {
            [[lindex $item 2] findITerm CLK] connect $leaf_net
        }
        utl::info ECO 34 "[$leaf getName] beside [$model getName] on [[[$model findITerm A] getNet] getName]:\
            [join [lmap item $members {[lindex $item 2] getName}] {, }]"
        incr added_leaves
    }
}
if {$added_leaves} {
    global_connect
    set saved [eco_lock_release]
    detailed_placement
    eco_unlock_release $saved
}

# Scan: the new registers form one segment, each to its nearest
# neighbour, and the segment goes into the link of a top chain between two
# flops of the same clock that costs the least wire. The flop ahead of the
# link drives one more load, so its output must have a nanosecond of setup
# slack; a segment spread over several links put a far scan load on
# u_link_south.credit_returned and cost a crossbar clock gate 0.19 ns.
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
    if {[get_property [get_pins "[$from getName]/Q"] slack_max] < $::env(ECO_SCAN_SLACK)} {
        continue
    }
    lappend links [list $from $inst]
}

set segment [list [lindex $new_flops 0]]
set rest [lrange $new_flops 1 end]
while {[llength $rest]} {
    set here [eco_centre [lindex $segment end]]
    set nearest [lindex $rest 0]
    foreach inst $rest {
        if {[eco_distance $here [eco_centre $inst]] < [eco_distance $here [eco_centre $nearest]]} {
            set nearest $inst
        }
    }
    lappend segment $nearest
    set rest [lsearch -all -inline -not -exact $rest $nearest]
}
set first [lindex $segment 0]
set last [lindex $segment end]
set best {}
set best_cost 0
foreach link $links {
    lassign $link from to
    foreach {head tail} [list $first $last $last $first] {
        set cost [expr {[eco_distance [eco_centre $from] [eco_centre $head]] + [eco_distance [eco_centre $tail] [eco_centre $to]]
            - [eco_distance [eco_centre $from] [eco_centre $to]]}]
        if {![llength $best] || $cost < $best_cost} {
            set best [list $from $to $head]
            set best_cost $cost
        }
    }
}
if {![llength $best]} {
    utl::error ECO 40 "no chain link for the new registers"
}
lassign $best from to head
if {$head ne $first} {
    set segment [lreverse $segment]
}

# from, the segment, to
set scan_net [[$to findITerm SCD] getNet]
[$to findITerm SCD] disconnect
[[lindex $segment 0] findITerm SCD] connect $scan_net
for {set i 1} {$i < [llength $segment]} {incr i} {
    [[lindex $segment $i] findITerm SCD] connect [[[lindex $segment [expr {$i - 1}]] findITerm Q] getNet]
}
[$to findITerm SCD] connect [[[lindex $segment end] findITerm Q] getNet]
set chain [chain_of [lindex $segment 0]]
utl::info ECO 36 "new registers in chain $chain between [$from getName] and [$to getName]:\
    [join [lmap inst $segment {$inst getName}] {, }]"

# Scan enable from a flop nearby whose net has room
foreach inst $segment {
    set here [eco_centre $inst]
    set enable NULL
    set nearest 0
    foreach flop [concat $segment $top_flops] {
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
    if {$enable eq "NULL"} {
        utl::error ECO 35 "no scan enable net with room for [$inst getName]"
    }
    [$inst findITerm SCE] connect $enable
}
eco_write_list $::eco_work/scan_chain.txt [list "chain $chain" "after [$from getName]" \
    {*}[lmap inst $segment {$inst getName}] "before [$to getName]"]

set lengths_after [segment_lengths $block]
utl::info ECO 37 "top chain segments before: $lengths_before; after: $lengths_after"
set shortest [tcl::mathfunc::min {*}$lengths_after]
set longest [tcl::mathfunc::max {*}$lengths_after]
if {$longest > 1.1 * $shortest} {
    utl::error ECO 39 "top chain segments of $shortest to $longest flops differ by more than 10%"
}

set after [eco_net_pins]
eco_write_list $::eco_layout/3_clock.nets [eco_touched_nets $before $after]
eco_write 3_clock
