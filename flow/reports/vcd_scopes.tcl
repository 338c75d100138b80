# Renames a simulation dump for the flat netlists of both levels
# The synthesized netlists keep each RTL signal as one net named by its
# path from the level's top (u_walker.count_q), so every scope below the
# design and below each engine is folded into its signals' names. The value
# changes are copied unchanged.

set design $::env(VCD_DESIGN_SCOPE)
set levels [list $design]
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    lappend levels $design.$engine
}

set input [open $::env(VCD_IN) r]
set output [open $::env(VCD_OUT) w]
set path {}
set shown {}
set renamed 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        {$scope} {
            lappend path [lindex $words 2]
            set name [join $path .]
            set inside [expr {[string match $design.* $name] && $name ni $levels}]
            lappend shown [expr {!$inside}]
            if {!$inside} {
                puts $output $line
            }
        }
        {$upscope} {
            if {[lindex $shown end]} {
                puts $output $line
            }
            set path [lrange $path 0 end-1]
            set shown [lrange $shown 0 end-1]
        }
        {$var} {
            # the nearest level above the signal gives its prefix
            set name [join $path .]
            set level ""
            foreach candidate $levels {
                if {[string match $candidate.* $name] &&
                    [string length $candidate] > [string length $level]} {
                    set level $candidate
                }
            }
            if {$level ne "" && $name ni $levels} {
                set prefix [string range $name [string length $level]+1 end]
                lset words 4 $prefix.[lindex $words 4]
                set line [join $words " "]
                incr renamed
            }
            puts $output $line
        }
        {$enddefinitions} {
            puts $output $line
            break
        }
        default {
            puts $output $line
        }
    }
}
fcopy $input $output
close $input
close $output

if {$renamed == 0} {
    error "no signal found below $design in $::env(VCD_IN)"
}
puts "vcd: $renamed signals renamed below $design"
