# Slack of every end that a touched net reaches, at one corner in one mode,
# on the release, the patched or the routed top

source [file join [file dirname [info script]] common.tcl]

set corner $::env(ECO_CORNER)
set stage $::env(ECO_TIMING_STAGE)
set mode $::env(ECO_MODE)
read_db $::env(ECO_TIMING_DB)
eco_read_corner $corner
read_spef $::env(ECO_TIMING_SPEF)
eco_read_constraints $mode

# Ends: register, macro and port pins that the touched nets reach through
# gates, found once on the patched top and read again in every other session
set ends_file $::eco_layout/timing_ends.txt
if {$stage eq "patch" && $corner eq "slow" && $mode eq "func"} {
    set queue {}
    foreach line [eco_lines $::eco_layout/touched_nets.tsv] {
        lappend queue [lindex [split $line "\t"] 0]
    }
    set seen {}
    set ends {}
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set net [[ord::get_db_block] findNet $name]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set ends [$bterm getName] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set ends [plain [eco_pin_name $iterm]] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [[$other getNet] getName]
                }
            }
        }
    }
    set ends [lsort [dict keys $ends]]
    eco_write_lines $ends_file $ends
} else {
    set ends [eco_lines $ends_file]
}

proc slack_of {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e29} {
        return -
    }
    return [format %.4f $value]
}
set lines [list "# end setup hold at the $corner corner in $mode mode, $stage"]
foreach name $ends {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend lines "$name - -"
        continue
    }
    lappend lines "$name [slack_of $pin slack_max] [slack_of $pin slack_min]"
}
eco_write_lines $::env(ECO_TIMING_OUT) $lines
utl::info ECO 42 [format "%s %s %s: %d ends, setup WNS %.3f, hold WNS %.3f ns" $stage $corner $mode \
    [llength $ends] [worst_slack -max] [worst_slack -min]]
