# Procedures of the timing ECO on a routed level
#
# The ECO runs in the flow's fill stage (POST_DENSITY_FILL_TCL), on the
# routed database with its fill cells, after the stage has copied it to
# 6_1_fill.odb. Each level's hook decides what to change; these procedures
# extract, keep every other cell where it is, route the touched nets again
# and fill. A level with nothing to change writes nothing, so that
# 6_1_fill.odb stays the routed database.
#
# The flow sources its hooks inside a procedure, so what the procedures
# share lives in the eco namespace.

namespace eval eco {
    variable report ""
    variable fill_removed 0
    variable dir [file dirname [file normalize [info script]]]
}

proc eco::say {text} {
    variable report
    utl::info ECO 1 $text
    if {$report ne ""} {
        set handle [open $report a]
        puts $handle $text
        close $handle
    }
}

proc eco::start {report_path} {
    variable report $report_path
    file delete -force $report
    set handle [open $report w]
    puts $handle "# timing ECO of [[ord::get_db_block] getName] on the routed database, [clock format [clock seconds] -format %Y-%m-%d -gmt 1]"
    close $handle
}

# The flow's own extraction, as its final report makes it
proc eco::extract {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set path $::env(RESULTS_DIR)/$stem.spef
    write_spef $path
    read_spef $path
    file delete -force [[ord::get_db_block] getName].totCap
}

# The same extraction with sign-off's corners: sign-off takes the kit's
# nominal rules with every capacitance times 1.12 at the slow corner and
# 0.88 at the fast one. On top_route_13 that took the flow's slack of the
# worst crossbar path from +0.770 ns to +0.415 ns, against +0.434 ns at
# sign-off.
proc eco::extract_corners {stem} {
    variable dir
    eco::extract $stem
    set nominal $::env(RESULTS_DIR)/$stem.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set scaled $::env(RESULTS_DIR)/${stem}_$corner.spef
        exec python3 [file join $dir scale_spef.py] $nominal $scaled $factor
        read_spef -corner $corner $scaled
    }
}

proc eco::slack_line {stem} {
    return [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stem \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# Every placed cell but those given is locked for a legalization; the
# previous status of each is given back afterwards
proc eco::lock_others {moving} {
    set free {}
    foreach inst $moving {
        dict set free [$inst getName] 1
    }
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]]} {
            $inst setPlacementStatus PLACED
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            lappend saved $inst
            $inst setPlacementStatus LOCKED
        }
    }
    return $saved
}

proc eco::unlock {saved} {
    foreach inst $saved {
        $inst setPlacementStatus PLACED
    }
}

# Fill goes before any cell moves and comes back after routing
# with the masters that the fill stage placed, since the flow has erased
# FILL_CELLS by this stage.
proc eco::remove_fill {} {
    variable fill_removed
    variable fill_masters
    if {!$fill_removed} {
        set masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isFiller]} {
                dict set masters [[$inst getMaster] getName] 1
            }
        }
        set fill_masters [lsort [dict keys $masters]]
        if {![llength $fill_masters]} {
            utl::error ECO 4 "the routed database has no fill cells"
        }
        remove_fillers
        set fill_removed 1
    }
}

proc eco::fill {} {
    variable fill_masters
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
}

# The project's cells that repair must not use (constraints/dont_use.txt),
# which the flow's fill stage no longer sets
proc eco::dont_use {} {
    variable dir
    set handle [open [file join $dir .. .. constraints dont_use.txt]]
    set cells {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend cells $line
        }
    }
    close $handle
    set_dont_use $cells
}

# Each cell's master, to find what a repair changed
proc eco::masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco::changed_since {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Signal and clock nets of the given cells
proc eco::nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Pins of every signal net, to find the nets that a repair touched
proc eco::net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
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

proc eco::touched_nets {before after} {
    set touched {}
    dict for {name members} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $members} {
            lappend touched $name
        }
    }
    return $touched
}

# Incremental route of the given nets: their old wires go, the global
# router routes them again in an incremental session, and the detailed
# router goes on from the wires of every other net. The session sees only
# edits made inside it, so one pin of each net lets go and joins again.
# Antenna repair follows each route that it asks for.
proc eco::route_nets {names stem} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
    eco::say "$stem: $count nets routed again"

    set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
    set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.rpt]} {
        utl::error ECO 2 "$stem: antenna violations remain"
    }
    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    if {$violations} {
        utl::error ECO 3 "$stem: $violations router violations, see $drc_report"
    }
}

# The worst paths of the changed database beside the flow's reports, and
# the database itself in place of the fill stage's copy
proc eco::write {} {
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
        > $::env(REPORTS_DIR)/6_1_eco_setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(REPORTS_DIR)/6_1_eco_hold.rpt
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

proc eco::unchanged {} {
    eco::say "nothing to change: 6_1_fill.odb is the routed database"
}
