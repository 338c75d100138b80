# Spliced layout of the credit error ECO: the router's checks on the whole
# top, then the database that the flow's final stage reads

source [file join [file dirname [info script]] route_common.tcl]

route_read_layout $::env(ECO_ROUTE_SPLICED_DEF)
set block [ord::get_db_block]

set touched {}
set handle [open $::env(ECO_ROUTE_TOUCHED)]
foreach line [split [read $handle] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set touched [lindex [split $line "\t"] 0] 1
    }
}
close $handle

# Design rules
# Release 1.3's top checks clean, so every violation counts. Those that
# name a touched net are the route's own.
set drc_report $::env(ECO_ROUTE_CHECK_DIR)/final_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set text [read $handle]
close $handle
set violations [regexp -all -line {^violation type} $text]
set own 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} {
            incr own
            break
        }
    }
}
puts "final check: $violations design rule violations, $own on touched nets"

# Antennas
set antennas [check_antennas -report_file $::env(ECO_ROUTE_CHECK_DIR)/final_antennas.rpt]
puts "final check: $antennas antenna violations"

set opens [eco_route_open_count]
puts "final check: $opens opens or dead ends"

if {$violations || $antennas || $opens} {
    error "the spliced layout is not clean"
}

# Spares
# A DEF carries no dont_touch, so the spare gates and ties, used ones too,
# get it again as release 1.3's database has it. Spare flops stay free of
# it for the tree builder.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(ECO_ROUTE_FILL_DB)
