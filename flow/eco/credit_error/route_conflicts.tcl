# Nets of the patch that run into another net's kept wiring in the spliced
# layout. A net that only gains a load keeps every old shape, also one that
# the router had moved to make room, so a new net can lie too close to it.
# Such new nets are routed again with every other net held.

source [file join [file dirname [info script]] route_common.tcl]

route_read_layout $::env(ECO_ROUTE_SPLICED_DEF)

set plan [route_read_plan $::env(ECO_ROUTE_PLAN)]

set report $::env(ECO_ROUTE_WORK)/spliced_drc.rpt
drt::check_drc -output_file $report
set handle [open $report]
set text [read $handle]
close $handle

set again {}
set count 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    incr count
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $plan $name] \
                && [dict get $plan $name] in {new anew}} {
            dict set again $name anew
        }
    }
}
if {$count != [regexp -all -line {^violation type} $text]} {
    error "$report holds violations that could not be read"
}

set handle [open $::env(ECO_ROUTE_CONFLICT_PLAN) w]
puts $handle "# Nets of the patch routed again around the kept wiring"
dict for {name kind} $again {
    puts $handle "$name\t$kind"
}
close $handle
puts "conflicts: $count design rule violations in the spliced layout, [dict size $again] new nets to route again\
    [join [dict keys $again] {, }]"
