# Step count ECO, step 2: new cells on free sites beside their loads

source [file join [file dirname [info script]] common.tcl]

eco_read 1_cone
set block [ord::get_db_block]
set before [eco_net_pins]

# Fill goes back after routing, with the release's own fill cells
set fill_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        dict set fill_masters [[$inst getMaster] getName] 1
    }
}
eco_write_list $::eco_layout/fill_masters.txt [lsort [dict keys $fill_masters]]
remove_fillers

# A new cell starts at the mean of the cells it shares nets with. New
# cells whose neighbours are new too settle over a few rounds. Nets of
# more than 20 pins pull too widely to help, and so do the outputs of the
# release's registers: a register has its whole cycle, so the gates stay
# by the logic that they feed. With the bits of the BIST status pulling, the
# read data gates sat 900 um from the hub and its select path lost 1.4 ns.
set new_insts [eco_new_insts]
set anchor [eco_centre [$block findInst $::env(ECO_ANCHOR)]]
set position {}
foreach inst $new_insts {
    dict set position [$inst getName] $anchor
}
set neighbours {}
foreach inst $new_insts {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set members [$net getITerms]
        if {[llength $members] > 20} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [$driver getInst] ne $inst
            && [[[$driver getInst] getMaster] getName] in [dict values $::scan_twin]
            && [lsearch -exact $new_insts [$driver getInst]] < 0} {
            continue
        }
        foreach other $members {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend others $other_inst
            }
        }
    }
    dict set neighbours [$inst getName] $others
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set name [$inst getName]
        set others [dict get $neighbours $name]
        if {![llength $others]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach other $others {
            set other_name [$other getName]
            if {[dict exists $position $other_name]} {
                lassign [dict get $position $other_name] x y
            } else {
                lassign [eco_centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set position $name [list [expr {round($sum_x / [llength $others])}] [expr {round($sum_y / [llength $others])}]]
    }
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalized with every release cell locked, so that only new cells move
set release_places {}
foreach inst [eco_release_insts] {
    dict set release_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set saved [eco_lock_release]
detailed_placement
eco_unlock_release $saved
check_placement -verbose
foreach inst [eco_release_insts] {
    if {[dict get $release_places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
        utl::error ECO 21 "release cell [$inst getName] moved"
    }
}

set far 0
foreach inst $new_insts {
    set distance [eco_distance [eco_centre $inst] [dict get $position [$inst getName]]]
    set far [expr {max($far, $distance)}]
}
utl::info ECO 20 "place: [llength $new_insts] new cells, farthest\
    [format %.1f [expr {$far / double([$block getDefUnits])}]] um from its aim"

set after [eco_net_pins]
eco_write_list $::eco_layout/2_place.nets [eco_touched_nets $before $after]
eco_write 2_place
