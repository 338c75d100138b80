# Settings and procedures shared by the steps of the step count ECO

set ::eco_work $::env(ECO_WORK)
set ::eco_layout $::env(ECO_WORK)/layout
set ::eco_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $::eco_layout

source [file join $::env(PROJECT_DIR) flow common scan_cells.tcl]

proc eco_read {stage} {
    read_db $::eco_layout/$stage.odb
}

proc eco_write {stage} {
    write_db $::eco_layout/$stage.odb
}

# Libraries of both corners, as the flow's final stage reads them
proc eco_read_libraries {{corners {slow fast}}} {
    set views {slow slow_1p08V_125C fast fast_1p32V_m40C}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set extra [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$extra $::eco_platform/lib/sg13g2_stdcell_[dict get $views $corner].lib
        read_liberty {*}$extra $::env(ENGINE_LIB_[string toupper $corner])
    }
}

proc eco_read_constraints {} {
    read_sdc $::env(ECO_SDC)
    source $::eco_platform/setRC.tcl
    set_propagated_clock [all_clocks]
}

# Release cells are those of the start database, which all edits leave by name
proc eco_release_names {} {
    set names {}
    set handle [open $::eco_layout/release_cells.txt]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}

proc eco_release_insts {} {
    set block [ord::get_db_block]
    set release [eco_release_names]
    set insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $release [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc eco_new_insts {} {
    set block [ord::get_db_block]
    set release [eco_release_names]
    set insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $release [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Release cells held in place around a legalization; the previous status
# of each is given back afterwards
proc eco_lock_release {} {
    set saved {}
    foreach inst [eco_release_insts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED NONE UNPLACED}} {
            lappend saved [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    return $saved
}

proc eco_unlock_release {saved} {
    foreach item $saved {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

# Pins of every net, to find the nets that a step touched
proc eco_net_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend members "port/[$bterm getName]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc eco_touched_nets {before after} {
    set touched {}
    dict for {name members} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $members} {
            lappend touched $name
        }
    }
    return $touched
}

proc eco_write_list {path items} {
    set handle [open $path w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

proc eco_read_list {path} {
    set items {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} {
            lappend items $line
        }
    }
    close $handle
    return $items
}

# Centre of a cell in database units
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Incremental route of the given nets: their old wires go, the global router
# routes them again in an incremental session, and the detailed router goes
# on from the wires of every other net. The session sees only edits made
# inside it, and the nets were edited by earlier steps, so one pin of each
# lets go and joins again.
proc eco_route_nets {names stem} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        lappend nets $net
    }
    global_route -end_incremental -congestion_report_file $::eco_layout/${stem}_congestion.rpt
    utl::info ECO 40 "$stem: [llength $nets] nets routed again"

    set drc_report $::eco_layout/${stem}_drc.rpt
    set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
    detailed_route {*}$route_args

    # Antenna repair, again after each route that it asks for
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    if {[check_antennas -report_file $::eco_layout/${stem}_antennas.rpt]} {
        utl::error ECO 41 "$stem: antenna violations remain"
    }

    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    if {$violations} {
        utl::error ECO 42 "$stem: $violations router violations, see $drc_report"
    }
    return $nets
}
