# Step count ECO, step 1: the target's cones on the routed top

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set release {}
foreach inst [$block getInsts] {
    lappend release [$inst getName]
}
eco_write_list $::eco_layout/release_cells.txt $release
set before [eco_net_pins]

# Cone file of layout_cone.py
set registers {}
set cells {}
set nets {}
set pins {}
set handle [open $::env(ECO_CONE)]
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        register { lappend registers [lrange $fields 1 end] }
        cell { lappend cells [lrange $fields 1 end] }
        net { lappend nets [lindex $fields 1] }
        pin { lappend pins [lrange $fields 1 end] }
    }
}
close $handle

# New registers are scan flops from the start, like every flop of the
# release; their clock and scan pins are joined in the clock step.
foreach register $registers {
    lassign $register name master kind source
    if {$kind eq "new"} {
        if {![dict exists $::scan_twin $master]} {
            utl::error ECO 1 "no scan twin for $master of $source"
        }
        lappend cells [list $name [dict get $::scan_twin $master]]
    }
}

foreach item $cells {
    lassign $item name master
    if {[$block findInst $name] ne "NULL"} {
        utl::error ECO 2 "cell $name exists already"
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        utl::error ECO 3 "no master $master"
    }
    odb::dbInst_create $block $cell_master $name
}
foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error ECO 4 "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Connections; a changed register's data pin lets go of its old net, whose
# cone is swept below
set old_data {}
foreach item $pins {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error ECO 5 "cannot join $inst_name/$pin to $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error ECO 6 "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_data $old
        $iterm disconnect
    }
    $iterm connect $net
}

# Sweep of the old cones: a gate goes once no pin reads its output, and its
# inputs are looked at again. Registers, engines and ports stay.
proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue $old_data
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[loads_of $net] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    set next {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|s?lgcp)} [$master getName]]} {
            continue
        }
        set outputs_free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
                set outputs_free 0
            }
        }
        if {!$outputs_free} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
    foreach candidate $next {
        if {$candidate ni $queue} {
            lappend queue $candidate
        }
    }
}
eco_write_list $::eco_work/removed_cells.txt [lsort $removed]
eco_write_list $::eco_layout/eco_registers.txt [lmap register $registers {lindex $register 0}]
eco_write_list $::eco_layout/new_registers.txt \
    [lmap register $registers {expr {[lindex $register 2] eq "new" ? [lindex $register 0] : [continue]}}]

# Supplies of the new cells
global_connect

set after [eco_net_pins]
eco_write_list $::eco_layout/1_cone.nets [eco_touched_nets $before $after]
utl::info ECO 7 "cone: [llength $cells] cells and [llength $nets] nets added,\
    [llength $old_data] pins joined anew, [llength $removed] cells removed"
eco_write 1_cone
