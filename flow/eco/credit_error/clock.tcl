# Clock arrivals of the candidate flag flops and of their anchors at one
# corner; with ECO_CLOCK_PAIRS, each flag flop is held to its anchor

source [file join [file dirname [info script]] common.tcl]

set corner $::env(ECO_CORNER)
read_db $::env(ECO_CLOCK_DB)
eco_read_corner $corner
read_spef $::env(ECO_CLOCK_SPEF)
eco_read_constraints

set anchors {}
foreach line [eco_lines $::env(ECO_PATCH)] {
    set words [eco_words $line]
    if {[lindex $words 0] eq "flop"} {
        lappend anchors [lindex $words 3]
    }
}

proc arrivals {name} {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} {
        utl::error ECO 101 "no clock pin on $name"
    }
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set lines {}
foreach name [concat [lsort -unique $anchors] $::env(ECO_FLAG_FLOPS)] {
    lassign [arrivals $name] late early
    lappend lines [format "%s %.4f %.4f" $name $late $early]
}
eco_write_lines $::env(ECO_CLOCK_OUT) $lines

if {![info exists ::env(ECO_CLOCK_PAIRS)]} {
    exit
}

# Flag flops against their anchors
set limit $::env(ECO_FLAG_CLOCK_LIMIT)
set report {}
set worst 0.0
foreach line [eco_lines $::env(ECO_CLOCK_PAIRS)] {
    lassign [eco_words $line] flag flop anchor
    lassign [arrivals $flop] late early
    lassign [arrivals $anchor] anchor_late anchor_early
    set late_difference [expr {$late - $anchor_late}]
    set early_difference [expr {$early - $anchor_early}]
    set worst [expr {max($worst, abs($late_difference), abs($early_difference))}]
    lappend report [format "%s %s %s late %.3f early %.3f, %s late %.3f early %.3f, difference %+.3f %+.3f ns" \
        $corner $flag $flop $late $early $anchor $anchor_late $anchor_early $late_difference $early_difference]
}
lappend report [format "%s worst difference %.3f ns, limit %.3f ns" $corner $worst $limit]
eco_write_lines $::env(ECO_CLOCK_OUT) [concat $lines $report]
foreach line $report {
    utl::info ECO 102 $line
}
if {$worst > $limit} {
    utl::error ECO 103 [format "%s corner: a flag flop's clock is %.3f ns from its anchor's, over %.3f" \
        $corner $worst $limit]
}
