# Spare outputs that the held-wire route can reach: release 1.3 left the
# outputs of its spare gates unconnected, so its router was free to run
# wires over them, and under the crossbar's Metal2 some are shut in. Every
# release net is held as in the ECO's route, the free outputs of each
# cluster are joined in pairs on trial nets, and an output under one of the
# router's violations counts as blocked.

source [file join [file dirname [info script]] route_common.tcl]

route_read_layout $::env(ECO_ROUTE_RELEASE_DEF)
set block [ord::get_db_block]
set held [route_hold_nets $block {}]

# Trial nets
# Spares are dont_touch, which bars any pin from a net.
set outputs {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z][0-9]+)_} [$inst getName] -> cluster]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            $inst setDoNotTouch 0
            dict lappend outputs $cluster $iterm
        }
    }
}
set trial {}
dict for {cluster iterms} $outputs {
    if {[llength $iterms] < 2} {
        error "spare cluster $cluster has fewer than two free outputs"
    }
    set count 0
    foreach iterm $iterms {
        if {$count % 2 == 0 && $count + 1 < [llength $iterms]} {
            set net [odb::dbNet_create $block spare_access_${cluster}_$count]
        }
        $iterm connect $net
        dict set trial [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
        incr count
    }
}
puts "spare access: [dict size $trial] free outputs in [dict size $outputs] clusters"

set violations [route_regular_nets $::env(ECO_ROUTE_WORK)/access_drc.rpt]

# An output whose pin lies within half a micron of a violation on a trial
# net is blocked.
set blocked {}
foreach violation $violations {
    lassign $violation type layer box nets
    lassign [lmap value $box {expr {round($value * 1000)}}] x1 y1 x2 y2
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![string match spare_access_* $name]} continue
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            if {[$pin xMax] + 500 >= $x1 && [$pin xMin] - 500 <= $x2 && [$pin yMax] + 500 >= $y1 && [$pin yMin] - 500 <= $y2} {
                dict set blocked [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $type
            }
        }
    }
}

set handle [open $::env(ECO_ROUTE_ACCESS) w]
puts $handle "# Free spare outputs with every release 1.3 net held: [dict size $blocked] of [dict size $trial] blocked"
puts $handle "spare\tpin\taccess"
foreach name [lsort [dict keys $trial]] {
    lassign [split $name /] spare pin
    puts $handle "$spare\t$pin\t[expr {[dict exists $blocked $name] ? "blocked" : "clear"}]"
}
close $handle
puts "spare access: [dict size $blocked] of [dict size $trial] free outputs blocked"
