# Checks on a placed design that stop the flow: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies.
# Each check returns the number of faults and prints one line per fault.

proc check_report {kind text} {
    puts "check: $kind: $text"
}

# Endpoints without a timing check, other than those that only ports left
# free on purpose (scan enable, test mode) reach
proc check_unconstrained {free_ports report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set stream [open $report]
    set listed {}
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp {unconstrained endpoints} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend listed $name
        } else {
            set inside 0
        }
    }
    close $stream

    set free {}
    set ports [get_ports -quiet $free_ports]
    if {[llength $ports] > 0} {
        foreach pin [get_fanout -from $ports -endpoints_only -flat] {
            dict set free [get_full_name $pin] 1
        }
    }
    set faults 0
    foreach name $listed {
        if {![dict exists $free $name]} {
            check_report unconstrained $name
            incr faults
        }
    }
    puts "check: [llength $listed] unconstrained endpoints,\
        [expr {[llength $listed] - $faults}] of them reached only from $free_ports"
    return $faults
}

# Every object query of the constraint files must match something. The files
# are run in a probe interpreter that records the queries and ignores every
# other command; the queries are then asked of the design.
proc check_sdc_matches {files} {
    set faults 0
    foreach file $files {
        set probe [interp create]
        $probe eval {
            set queries {}
            foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
                proc $command {args} [format {
                    lappend ::queries [list %s $args]
                    return {}
                } $command]
            }
            proc unknown {args} {
                return {}
            }
        }
        $probe eval [list cd [file dirname [file normalize $file]]]
        if {[catch {$probe eval [list source [file normalize $file]]} message]} {
            check_report sdc "$file could not be read: $message"
            incr faults
        }
        foreach query [$probe eval {set queries}] {
            lassign $query command arguments
            if {[lsearch -glob $arguments -of_objects] >= 0} {
                continue
            }
            set patterns {}
            set skip 0
            foreach word $arguments {
                if {$skip} {
                    set skip 0
                } elseif {$word in {-filter -regexp_filter}} {
                    set skip 1
                } elseif {[string index $word 0] ne "-"} {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {[llength [$command -quiet $pattern]] == 0} {
                    check_report sdc "$command $pattern in [file tail $file] matches nothing"
                    incr faults
                }
            }
        }
        interp delete $probe
    }
    return $faults
}

# Macros: fixed, inside the core, on the manufacturing grid and on the site
# grid, in an allowed orientation, and clear of one another
proc check_macros {orientations {site_grid 1}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set faults 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            check_report macro "$name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_report macro "$name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            check_report macro "$name is off the manufacturing grid"
            incr faults
        }
        if {$site_grid && ([$box xMin] - [$core xMin]) % $site_width} {
            check_report macro "$name is off the site grid"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            check_report macro "$name has orientation [$inst getOrient]"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                check_report macro "$name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
        check_report macro "no macro found"
        incr faults
    }
    return $faults
}

# Supplies: every supply pin of every instance on a supply net, each supply
# net with a grid and pins, and no floating part of the grid. Cells are
# legalized first (in this session only), because a globally placed cell
# sits off its row and so off the rails.
proc check_supplies {nets} {
    detailed_placement
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                check_report supply "[$inst getName]/[[$term getMTerm] getName] is not on $nets"
                incr faults
            }
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            check_report supply "no net $name"
            incr faults
            continue
        }
        if {[llength [$net getSWires]] == 0} {
            check_report supply "$name has no grid"
            incr faults
        }
        set term [$block findBTerm $name]
        if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
            check_report supply "$name has no pin"
            incr faults
        }
        if {[catch {check_power_grid -net $name} message]} {
            check_report supply "$name: $message"
            incr faults
        }
    }
    return $faults
}
