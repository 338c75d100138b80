# Credit error patch on a copy of release 1.3's final top: the cells of
# patch.txt become spares of the same type, rewired in metal alone

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Cells of the release, to prove that none is added, removed, moved or resized
proc cell_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set release_cells [cell_record]
set before [eco_net_pins]

# Patch
set cells {}
set rewires {}
set signals {}
set allowed $::env(ECO_SPARE_CELLS)
foreach line [eco_lines $::env(ECO_PATCH)] {
    set words [eco_words $line]
    set kind [lindex $words 0]
    switch $kind {
        gate {
            set pins [lrange $words 3 end]
            if {[llength $pins] % 2} {
                utl::error ECO 1 "unpaired pins in: $line"
            }
            set cell [dict create name [lindex $words 1] kind gate master [lindex $words 2] pins $pins]
        }
        tap {
            set cell [dict create name [lindex $words 1] kind tap master sg13g2_buf_4 pins [list A [lindex $words 2]]]
        }
        flop {
            if {[llength $words] != 5} {
                utl::error ECO 25 "a flop needs a name, its data, an anchor and a register: $line"
            }
            set cell [dict create name [lindex $words 1] kind flop master sg13g2_sdfrbpq_1 \
                pins [list D [lindex $words 2]] anchor [lindex $words 3] register [lindex $words 4]]
        }
        rewire {
            lappend rewires [lrange $words 1 2]
            continue
        }
        default {
            utl::error ECO 2 "unknown line: $line"
        }
    }
    if {[dict get $cell master] ni $allowed} {
        utl::error ECO 3 "[dict get $cell name]: [dict get $cell master] is not a spare cell type"
    }
    if {[dict exists $signals [dict get $cell name]]} {
        utl::error ECO 4 "signal [dict get $cell name] is given twice"
    }
    dict set signals [dict get $cell name] $cell
    lappend cells $cell
}

# Release pins named as signals or rewired, resolved before any change
set release_nets {}
proc release_iterm {name} {
    if {[regexp {^(.+)<([^/<]+)$} $name - after pin]} {
        set iterm [release_iterm $after]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
            utl::error ECO 26 "no gate drives $after"
        }
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set input [$driver findITerm $pin]
        if {$input eq "NULL"} {
            utl::error ECO 27 "[$driver getName], which drives $after, has no pin $pin"
        }
        return $input
    }
    if {![regexp {^(.+)/([^/]+)$} $name - inst_name pin]} {
        return NULL
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error ECO 5 "no cell $inst_name in the release"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error ECO 6 "$inst_name has no pin $pin"
    }
    return $iterm
}
proc signal_kind {name} {
    if {[dict exists $::signals $name]} {
        return patch
    }
    if {$name eq "core_reset"} {
        return reset
    }
    set iterm [release_iterm $name]
    if {$iterm eq "NULL"} {
        utl::error ECO 7 "signal $name is neither given nor a release pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        utl::error ECO 8 "release pin $name has no net"
    }
    dict set ::release_nets $name [$iterm getNet]
    return release
}
foreach cell $cells {
    foreach {pin signal} [dict get $cell pins] {
        signal_kind $signal
    }
}
set rewired_pins {}
set rewire_names {}
foreach item $rewires {
    lassign $item pin_name signal
    if {[release_iterm $pin_name] eq "NULL"} {
        utl::error ECO 9 "rewire of $pin_name names no pin"
    }
    dict set rewired_pins [plain [eco_pin_name [release_iterm $pin_name]]] $signal
    if {[signal_kind $signal] eq "patch"} {
        dict set rewire_names [plain $pin_name] $signal
    } elseif {[signal_kind $signal] eq "release" && [dict get $release_nets $signal] eq [[release_iterm $pin_name] getNet]} {
        utl::error ECO 10 "$pin_name is on $signal already"
    }
}

# Free spares: a gate's output open and its inputs on its cluster's tie net
# alone, a flag flop of the list with D on the tie net
proc tie_net_of {inst} {
    if {![regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] - cluster]} {
        return NULL
    }
    set tie [[ord::get_db_block] findInst "spare_${cluster}_tie"]
    if {$tie eq "NULL"} {
        return NULL
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# Spare outputs that the held-wire route cannot reach. In the first route
# of this patch 11 of its 38 spares had such outputs, and the router left
# spacing violations at their pins.
set blocked {}
foreach line [eco_lines $::env(ECO_SPARE_ACCESS)] {
    lassign [split $line "\t"] spare pin access
    if {$access eq "blocked"} {
        dict set blocked $spare $pin
    }
}
puts "spare access: [dict size $blocked] spares with a blocked output left out"

set free {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || $master ni $allowed || $master eq "sg13g2_sdfrbpq_1"} {
        continue
    }
    if {[dict exists $blocked [$inst getName]] || [$inst getName] in $::env(ECO_SPARE_AVOID)} {
        continue
    }
    set tie [tie_net_of $inst]
    set usable [expr {$tie ne "NULL"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set usable 0
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            set usable 0
        }
    }
    if {$usable} {
        dict lappend free $master [$inst getName]
    }
}
foreach name $::env(ECO_FLAG_FLOPS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        utl::error ECO 11 "flag flop candidate $name is not a spare sg13g2_sdfrbpq_1"
    }
    if {[[$inst findITerm D] getNet] ne [tie_net_of $inst]} {
        utl::error ECO 12 "flag flop candidate $name is in use"
    }
}

# Flag flops qualify by their clock at both corners, as the release times it
proc read_arrivals {path} {
    set arrivals {}
    foreach line [eco_lines $path] {
        lassign [eco_words $line] name late early
        dict set arrivals $name [list $late $early]
    }
    return $arrivals
}
set limit $::env(ECO_FLAG_CLOCK_AIM)
set corner_arrivals [list [read_arrivals $::env(ECO_CLOCK_SLOW)] [read_arrivals $::env(ECO_CLOCK_FAST)]]
set flop_choices {}
foreach cell $cells {
    if {[dict get $cell kind] ne "flop"} {
        continue
    }
    set anchor [dict get $cell anchor]
    set choices {}
    foreach name $::env(ECO_FLAG_FLOPS) {
        set worst 0.0
        foreach arrivals $corner_arrivals {
            foreach want [dict get $arrivals $anchor] have [dict get $arrivals $name] {
                set worst [expr {max($worst, abs($have - $want))}]
            }
        }
        if {$worst <= $limit} {
            lappend choices $name
        }
        utl::info ECO 13 [format "%s: %s clocked %.3f ns from %s" [dict get $cell name] $name $worst $anchor]
    }
    if {![llength $choices]} {
        utl::error ECO 14 "[dict get $cell name]: no spare flop clocked within $limit ns of $anchor"
    }
    dict set flop_choices [dict get $cell name] $choices
}

# Wire model of the choice. A new net counts its half perimeter. A pin on a
# release net counts its distance to the nearest pin that stays on that
# net, since it branches off the wire there. A tap is fixed beside its
# driver before the rest is placed.
proc staying_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        if {![dict exists $::rewired_pins [plain [eco_pin_name $iterm]]]} {
            lappend places [eco_pin_place $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $places
}
set weights {}
foreach {pin_name signal} $rewire_names {
    dict set weights $signal $::env(ECO_DATA_NET_WEIGHT)
    dict set weights $pin_name $::env(ECO_DATA_NET_WEIGHT)
}
foreach signal $::env(ECO_HEAVY_SIGNALS) {
    dict set weights [plain $signal] $::env(ECO_DATA_NET_WEIGHT)
}
proc weight {signal} {
    set signal [plain $signal]
    return [expr {[dict exists $::weights $signal] ? [dict get $::weights $signal] : 1}]
}
set nets {}
set branches {}
foreach cell $cells {
    set name [dict get $cell name]
    dict lappend nets $name [list cell $name]
    foreach {pin signal} [dict get $cell pins] {
        switch [signal_kind $signal] {
            patch { dict lappend nets $signal [list cell $name] }
            release {
                if {[dict get $cell kind] ne "tap"} {
                    dict lappend branches $name [list [weight $signal] [staying_places [dict get $release_nets $signal]]]
                }
            }
        }
    }
}
foreach {pin_name signal} $rewired_pins {
    if {[signal_kind $signal] eq "patch"} {
        dict lappend nets $signal [list fixed [eco_pin_place [release_iterm $pin_name]]]
    }
}

set place {}
proc member_place {member} {
    if {[lindex $member 0] eq "fixed"} {
        return [lindex $member 1]
    }
    set name [lindex $member 1]
    if {[dict exists $::place $name]} {
        return [dict get $::place $name]
    }
    return {}
}
proc net_cost {signal} {
    set points {}
    foreach member [dict get $::nets $signal] {
        set point [member_place $member]
        if {[llength $point]} {
            lappend points $point
        }
    }
    if {[llength $points] < 2} {
        return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[weight $signal] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
proc cell_nets {name} {
    set found {}
    dict for {signal members} $::nets {
        if {[lsearch -exact $members [list cell $name]] >= 0} {
            lappend found $signal
        }
    }
    return $found
}
proc cell_cost {name} {
    set cost 0
    foreach signal [dict get $::cell_nets $name] {
        incr cost [net_cost $signal]
    }
    if {[dict exists $::branches $name] && [dict exists $::place $name]} {
        set here [dict get $::place $name]
        foreach branch [dict get $::branches $name] {
            lassign $branch factor places
            incr cost [expr {$factor * [tcl::mathfunc::min {*}[lmap point $places {eco_distance $here $point}]]}]
        }
    }
    return $cost
}
set cell_nets {}
foreach cell $cells {
    dict set cell_nets [dict get $cell name] [cell_nets [dict get $cell name]]
}

# Spares that a cell may take
set spare_places {}
dict for {master names} $free {
    foreach name $names {
        dict set spare_places $name [eco_centre [$block findInst $name]]
    }
}
foreach name $::env(ECO_FLAG_FLOPS) {
    dict set spare_places $name [eco_centre [$block findInst $name]]
}
proc options {cell} {
    if {[dict get $cell kind] eq "flop"} {
        return [dict get $::flop_choices [dict get $cell name]]
    }
    if {![dict exists $::free [dict get $cell master]]} {
        return {}
    }
    return [dict get $::free [dict get $cell master]]
}

set taken {}
set assigned {}
proc take {name spare} {
    if {[dict exists $::assigned $name]} {
        set old [dict get $::assigned $name]
        if {[dict exists $::taken $old] && [dict get $::taken $old] eq $name} {
            dict unset ::taken $old
        }
    }
    dict set ::assigned $name $spare
    dict set ::taken $spare $name
    dict set ::place $name [dict get $::spare_places $spare]
}

# Taps: the free buffers nearest the drivers of the tapped nets, chosen
# together for the least sum of distances, since one cluster has one buffer
set tap_cells {}
set tap_options {}
set tap_count [llength [lmap cell $cells {expr {[dict get $cell kind] eq "tap" ? 1 : [continue]}}]]
foreach cell $cells {
    if {[dict get $cell kind] ne "tap"} {
        continue
    }
    set net [dict get $release_nets [lindex [dict get $cell pins] 1]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error ECO 15 "tapped net [$net getName] has no driver"
    }
    set source [eco_pin_place $driver]
    set nearest [lsort -integer -index 1 [lmap spare [options $cell] {
        list $spare [eco_distance $source [dict get $spare_places $spare]]}]]
    lappend tap_cells [dict get $cell name]
    lappend tap_options [lrange $nearest 0 [expr {$tap_count + 1}]]
}
proc tap_search {depth used sum choice} {
    if {$sum >= [lindex $::tap_best 0]} {
        return
    }
    if {$depth == [llength $::tap_cells]} {
        set ::tap_best [list $sum $choice]
        return
    }
    foreach option [lindex $::tap_options $depth] {
        lassign $option spare distance
        if {$spare ni $used} {
            tap_search [expr {$depth + 1}] [concat $used $spare] [expr {$sum + $distance}] [concat $choice $spare]
        }
    }
}
set tap_best [list inf {}]
tap_search 0 {} 0 {}
if {[llength $tap_cells] && [lindex $tap_best 0] eq "inf"} {
    utl::error ECO 16 "no free sg13g2_buf_4 for every tap"
}
foreach name $tap_cells spare [lindex $tap_best 1] option_list $tap_options {
    take $name $spare
    foreach option $option_list {
        if {[lindex $option 0] eq $spare} {
            utl::info ECO 28 "tap $name on $spare, [eco_um [lindex $option 1]] um from its driver"
        }
    }
}

# Everything else: for each choice of flag flops, the gates greedy in the
# patch's order, then better spares and swaps until a round gains nothing;
# the choice of least wire stands
proc best_spare {cell} {
    set name [dict get $cell name]
    set best {}
    foreach spare [options $cell] {
        if {[dict exists $::taken $spare] && [dict get $::taken $spare] ne $name} {
            continue
        }
        dict set ::place $name [dict get $::spare_places $spare]
        set cost [cell_cost $name]
        if {![llength $best] || $cost < [lindex $best 1]} {
            set best [list $spare $cost]
        }
    }
    return $best
}
proc total_cost {} {
    set cost 0
    foreach signal [dict keys $::nets] {
        incr cost [net_cost $signal]
    }
    dict for {name places} $::branches {
        set here [dict get $::place $name]
        foreach branch $places {
            lassign $branch factor points
            incr cost [expr {$factor * [tcl::mathfunc::min {*}[lmap point $points {eco_distance $here $point}]]}]
        }
    }
    return $cost
}
proc place_gates {flops} {
    set ::assigned $::tap_assigned
    set ::taken $::tap_taken
    set ::place $::tap_place
    foreach {name spare} $flops {
        take $name $spare
    }
    set movable {}
    foreach cell $::cells {
        if {[dict get $cell kind] ne "gate"} {
            continue
        }
        lappend movable $cell
        set best [best_spare $cell]
        if {![llength $best]} {
            utl::error ECO 17 "no free spare [dict get $cell master] for [dict get $cell name]"
        }
        take [dict get $cell name] [lindex $best 0]
    }
    set greedy [total_cost]
    for {set round 0} {$round < $::env(ECO_PLACE_ROUNDS)} {incr round} {
        set gained 0
        foreach cell $movable {
            set name [dict get $cell name]
            set here [dict get $::assigned $name]
            set old [cell_cost $name]
            set best [best_spare $cell]
            if {[lindex $best 1] < $old} {
                take $name [lindex $best 0]
                set gained 1
            } else {
                dict set ::place $name [dict get $::spare_places $here]
            }
            foreach other $movable {
                set other_name [dict get $other name]
                if {$other_name eq $name || [dict get $other master] ne [dict get $cell master]} {
                    continue
                }
                set mine [dict get $::assigned $name]
                set theirs [dict get $::assigned $other_name]
                set old [total_cost]
                take $name $theirs
                take $other_name $mine
                if {[total_cost] < $old} {
                    set gained 1
                } else {
                    take $other_name $theirs
                    take $name $mine
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    return [list [total_cost] $greedy [expr {$round + 1}]]
}
set tap_assigned $assigned
set tap_taken $taken
set tap_place $place

# Flag flop choices: one flop a cluster is enough, since a cluster's two
# flops share their leaf and place
set combinations {{}}
foreach cell $cells {
    if {[dict get $cell kind] ne "flop"} {
        continue
    }
    set next {}
    foreach combination $combinations {
        set clusters {}
        foreach spare [dict get $flop_choices [dict get $cell name]] {
            regexp {^spare_([a-z]+[0-9]+)_} $spare - cluster
            if {$spare in [dict values $combination] || [dict exists $clusters $cluster]} {
                continue
            }
            dict set clusters $cluster 1
            lappend next [concat $combination [list [dict get $cell name] $spare]]
        }
    }
    set combinations $next
}
if {![llength $combinations]} {
    utl::error ECO 29 "no two flag flops can be told apart"
}
set best {}
foreach combination $combinations {
    set result [place_gates $combination]
    utl::info ECO 39 "flag flops [join [dict values $combination] {, }]: weighted wire\
        [eco_um [lindex $result 0]] um"
    if {![llength $best] || [lindex $result 0] < [lindex $best 1 0]} {
        set best [list $combination $result]
    }
}
lassign [place_gates [lindex $best 0]] cost greedy rounds

set used {}
dict for {name spare} $assigned {
    if {[dict exists $used $spare]} {
        utl::error ECO 24 "$spare is given to both [dict get $used $spare] and $name"
    }
    dict set used $spare $name
}
utl::info ECO 18 "spare choice: weighted wire [eco_um $greedy] um greedy, [eco_um $cost] um after $rounds rounds"

# Core reset: nets of the tree behind the synchronizer's bypass mux that
# are high in reset, below the fanout limit and on no macro pin
set sync [$block findInst $::env(ECO_RESET_SYNCHRONIZER)]
if {$sync eq "NULL"} {
    utl::error ECO 19 "no reset synchronizer $::env(ECO_RESET_SYNCHRONIZER)"
}
set queue [list [list [[$sync findITerm Q] getNet] 0 0]]
set reset_nets {}
set reset_loads {}
set seen {}
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted bypassed
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set loads 0
    set on_macro 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set on_macro 1
            continue
        }
        set output NULL
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set output [$other getNet]
            }
        }
        if {$output eq "NULL"} {
            continue
        }
        if {[regexp {^sg13g2_buf_} $master]} {
            lappend queue [list $output $inverted $bypassed]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend queue [list $output [expr {!$inverted}] $bypassed]
        } elseif {[regexp {^sg13g2_mux2_} $master] && [[$iterm getMTerm] getName] in {A0 A1}} {
            lappend queue [list $output $inverted 1]
        }
    }
    if {$bypassed && $inverted && !$on_macro && $loads < $::env(ECO_RESET_FANOUT) \
            && [$net getName] ni $::env(ECO_RESET_AVOID)} {
        lappend reset_nets $net
        dict set reset_loads [$net getName] $loads
    }
}
if {![llength $reset_nets]} {
    utl::error ECO 20 "no net of the core reset's tree is high in reset with room for a load"
}
# A net of the tree takes new loads up to the fanout limit.
set reset_choice {}
proc nearest_reset {here} {
    set best {}
    foreach net $::reset_nets {
        set taken [expr {[dict exists $::reset_choice [$net getName]] ? [llength [dict get $::reset_choice [$net getName]]] : 0}]
        if {[dict get $::reset_loads [$net getName]] + $taken >= $::env(ECO_RESET_FANOUT)} {
            continue
        }
        foreach point [staying_places $net] {
            set distance [eco_distance $here $point]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
    }
    return $best
}

# Edits. Spare gates and their tie nets are dont_touch, which the
# database honours, so it is lifted around each change and set again.
proc untouched {object script} {
    set held [$object isDoNotTouch]
    $object setDoNotTouch 0
    uplevel 1 $script
    $object setDoNotTouch $held
}
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    untouched $inst {
        if {$old ne "NULL"} {
            untouched $old {
                $iterm disconnect
            }
        }
        untouched $net {
            $iterm connect $net
        }
    }
}

set patch_nets {}
foreach cell $cells {
    set name [dict get $cell name]
    set inst [$block findInst [dict get $assigned $name]]
    if {[dict get $cell kind] eq "flop"} {
        dict set patch_nets $name [[$inst findITerm Q] getNet]
        continue
    }
    set net_name "credit_error_$name"
    if {[$block findNet $net_name] ne "NULL"} {
        utl::error ECO 21 "net $net_name exists already"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            join_pin $iterm $net
        }
    }
    dict set patch_nets $name $net
}
set reset_used {}
set functions {}
foreach cell $cells {
    set name [dict get $cell name]
    set inst [$block findInst [dict get $assigned $name]]
    set connections {}
    foreach {pin signal} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error ECO 22 "[dict get $cell master] has no pin $pin"
        }
        switch [signal_kind $signal] {
            patch { set net [dict get $patch_nets $signal] }
            release { set net [dict get $release_nets $signal] }
            reset {
                set choice [nearest_reset [dict get $place $name]]
                set net [lindex $choice 0]
                dict lappend reset_choice [$net getName] $name
                lappend reset_used "$name [$net getName] [eco_um [lindex $choice 1]]"
            }
        }
        join_pin $iterm $net
        lappend connections "$pin=$signal"
    }
    dict set functions $name [join $connections " "]
}
# A rewired pin moves to a patch net, a release net or a net of the core
# reset's tree near it
foreach {pin_name signal} $rewired_pins {
    set iterm [release_iterm $pin_name]
    switch [signal_kind $signal] {
        patch { set net [dict get $patch_nets $signal] }
        release { set net [dict get $release_nets $signal] }
        reset {
            set choice [nearest_reset [eco_pin_place $iterm]]
            set net [lindex $choice 0]
            dict lappend reset_choice [$net getName] $pin_name
            lappend reset_used "$pin_name [$net getName] [eco_um [lindex $choice 1]]"
        }
    }
    join_pin $iterm $net
}
foreach line $reset_used {
    utl::info ECO 23 "core reset for [lindex $line 0]: [lindex $line 1], [lindex $line 2] um away"
}

# Proofs of a metal-only change
set after [eco_net_pins]
if {[cell_record] ne $release_cells} {
    utl::error ECO 30 "a cell was added, removed, moved or resized"
}
foreach cell $cells {
    set inst [$block findInst [dict get $assigned [dict get $cell name]]]
    set tie [tie_net_of $inst]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] eq $tie && !([dict get $cell kind] eq "flop" && $pin eq "RESET_B")} {
            utl::error ECO 31 "[eco_pin_name $iterm] is still on its tie net"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            utl::error ECO 32 "[eco_pin_name $iterm] drives nothing"
        }
    }
}

# Touched nets: every pin that changed must be a used spare's or a rewired one
set rows {}
set kinds {}
set counts {new 0 changed 0 branch 0}
set changed_nets {}
dict for {net_name members} $after {
    set old [expr {[dict exists $before $net_name] ? [dict get $before $net_name] : {}}]
    if {$old eq $members} {
        continue
    }
    set added [lmap pin $members {expr {$pin in $old ? [continue] : $pin}}]
    set removed [lmap pin $old {expr {$pin in $members ? [continue] : $pin}}]
    foreach pin [concat $added $removed] {
        set inst_name [file dirname $pin]
        if {![dict exists $used $inst_name] && ![dict exists $rewired_pins [plain $pin]]} {
            utl::error ECO 33 "$pin changed, but the patch does not name it"
        }
    }
    if {![dict exists $before $net_name]} {
        set kind new
    } elseif {[llength $removed]} {
        set kind changed
        lappend changed_nets $net_name
    } else {
        set kind branch
    }
    dict incr counts $kind
    foreach pin $added {
        lappend rows [join [list $net_name $kind added [file dirname $pin] [file tail $pin]] "\t"]
    }
    foreach pin $removed {
        lappend rows [join [list $net_name $kind removed [file dirname $pin] [file tail $pin]] "\t"]
    }
}
dict for {net_name members} $before {
    if {![dict exists $after $net_name]} {
        utl::error ECO 34 "net $net_name was removed"
    }
}

# Wires of a net whose pins moved no longer fit it: they go, and the net is
# routed anew
foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        untouched $net {
            odb::dbWire_destroy $wire
        }
    }
}

# Pins of the touched nets with their places, for the timing estimate
set places [list "# net\tkind\tinstance\tpin\tdirection\tcell\tx\ty\tadded"]
foreach row $rows {
    lassign [split $row "\t"] net_name kind
    dict set kinds $net_name $kind
}
dict for {net_name kind} $kinds {
    set net [$block findNet $net_name]
    if {[llength [$net getBTerms]]} {
        utl::error ECO 38 "touched net $net_name reaches a port"
    }
    set old [expr {[dict exists $before $net_name] ? [dict get $before $net_name] : {}}]
    foreach iterm [$net getITerms] {
        lassign [eco_pin_place $iterm] x y
        lappend places [join [list $net_name $kind [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {[$iterm isOutputSignal] ? "O" : "I"}] [[[$iterm getInst] getMaster] getName] $x $y \
            [expr {[eco_pin_name $iterm] in $old ? 0 : 1}]] "\t"]
    }
}
eco_write_lines $::eco_layout/touched_places.tsv $places

eco_write_lines $::eco_layout/touched_nets.tsv [concat \
    [list "# Nets that the credit error patch touched: one line a pin that joined or left a net" \
         "# net\tkind\tchange\tinstance\tpin"] [lsort -dictionary $rows]]
utl::info ECO 35 "touched nets: [dict get $counts new] new, [dict get $counts changed] changed,\
    [dict get $counts branch] branch"

# Spares used, with the farthest pin of each: on a net that keeps its
# wires the branch point, on any other net its farthest pin
set rows [list "# Spares taken by the credit error patch" \
    [join {spare cell cluster x_um y_um patch_cell farthest_pin_um function} "\t"]]
set farthest {0 {}}
foreach cell $cells {
    set name [dict get $cell name]
    set spare [dict get $assigned $name]
    set inst [$block findInst $spare]
    set here [eco_centre $inst]
    set reach 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set distances {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend distances [eco_distance $here [eco_pin_place $other]]
            }
        }
        if {![llength $distances]} {
            continue
        }
        set keeps [expr {[dict exists $before [$net getName]] && [$net getName] ni $changed_nets}]
        if {$keeps && [$iterm isInputSignal]} {
            set reach [expr {max($reach, [tcl::mathfunc::min {*}$distances])}]
        } elseif {!$keeps} {
            set reach [expr {max($reach, [tcl::mathfunc::max {*}$distances])}]
        }
    }
    if {$reach > [lindex $farthest 0]} {
        set farthest [list $reach $spare]
    }
    regexp {^spare_([a-z]+[0-9]+)_} $spare - cluster
    set box [$inst getBBox]
    lappend rows [join [list $spare [[$inst getMaster] getName] $cluster [eco_um [$box xMin]] [eco_um [$box yMin]] \
        $name [eco_um $reach] [dict get $functions $name]] "\t"]
}
eco_write_lines $::eco_layout/spares_used.tsv $rows
utl::info ECO 36 "farthest pin of a used spare: [eco_um [lindex $farthest 0]] um ([lindex $farthest 1])"

set census {}
foreach cell $cells {
    dict incr census [dict get $cell master]
}
dict for {master count} $census {
    utl::info ECO 37 "used $count $master"
}

# Flag flops and their anchors, for the clock check
set pairs {}
foreach cell $cells {
    if {[dict get $cell kind] eq "flop"} {
        lappend pairs "[dict get $cell name] [dict get $assigned [dict get $cell name]] [dict get $cell anchor]\
            [dict get $cell register]"
    }
}
eco_write_lines $::eco_layout/flag_flops.txt $pairs

write_db $::eco_layout/1_patch.odb
write_def $::eco_layout/1_patch.def
write_verilog $::eco_layout/1_patch.v
