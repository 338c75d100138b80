# Engine timing model against flat timing, by path class, for one mode and corner

set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)

proc read_table {file view} {
    global mode corner
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "# $view $mode $corner"} {
        error "$file holds '[lindex $lines 0]', not the $view view of $mode at $corner"
    }
    set table {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] < 3 || [lindex $fields 0] ni {worst pin end_max end_min}} {
            error "$file: cannot read '$line'"
        }
        dict set table [lindex $fields 0]/[lindex $fields 1] [lrange $fields 2 end]
    }
    if {![dict exists $table worst/-]} {
        error "$file has no worst slack"
    }
    return $table
}

set model [read_table $::env(MODEL_TABLE) model]
set same [read_table $::env(SAME_TABLE) netlist]
set own [read_table $::env(OWN_TABLE) netlist]

# pins on the model's combinational arcs
# These are the paths through the engine (the reset into the handshake
# outputs). Every other input ends at a setup and hold check and every other
# output starts at the clock.
set through {}
set handle [open $::env(ENGINE_LIB)]
set pin ""
set related ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set pin $name }
    if {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} { set related $name }
    if {[regexp {timing_type\s*:\s*"?combinational} $line]} {
        dict set through $pin 1
        dict set through $related 1
    }
}
close $handle
if {![dict size $through]} {
    error "$::env(ENGINE_LIB) has no combinational arc; the engine's reset should pass to its outputs"
}

# class of every item
proc class_of {key fields} {
    global through
    set kind [lindex [split $key /] 0]
    switch $kind {
        pin {
            set name [join [lrange [split $key /] 2 end] /]
            if {[dict exists $through $name]} { return through }
            return [expr {[lindex $fields 2] eq "input" ? "inputs" : "outputs"}]
        }
        end_max - end_min {
            return [expr {[lindex $fields 1] eq "0" ? "top" : ""}]
        }
    }
    return ""
}

set classes {inputs outputs through top}
set titles {inputs "inputs into the engine" outputs "outputs of the engine"
    through "through the engine" top "top only"}
set failures {}
set rows {}
foreach check {setup hold} index {0 1} end_kind {end_max end_min} {
    set margin [lindex [dict get $model worst/-] $index]
    foreach class $classes {
        set count 0
        set worst_model ""
        set worst_same ""
        set worst_own ""
        set error ""
        set error_item ""
        set total ""
        dict for {key fields} $model {
            set kind [lindex [split $key /] 0]
            if {$kind eq "worst"} continue
            if {[class_of $key $fields] ne $class} continue
            if {$kind ne "pin" && $kind ne $end_kind} continue
            set column [expr {$kind eq "pin" ? $index : 0}]
            foreach table {same own} {
                if {![dict exists [set $table] $key]} {
                    error "$key is missing from the $table flat table"
                }
            }
            set model_slack [lindex $fields $column]
            set same_slack [lindex [dict get $same $key] $column]
            set own_slack [lindex [dict get $own $key] $column]
            if {$model_slack eq "-" && $same_slack eq "-"} continue
            if {$model_slack eq "-" || $same_slack eq "-"} {
                lappend failures "$check $key is timed in one view only (model $model_slack, flat $same_slack)"
                continue
            }
            incr count
            if {$worst_model eq "" || $model_slack < $worst_model} { set worst_model $model_slack }
            if {$worst_same eq "" || $same_slack < $worst_same} { set worst_same $same_slack }
            if {$own_slack ne "-" && ($worst_own eq "" || $own_slack < $worst_own)} { set worst_own $own_slack }
            set difference [expr {$model_slack - $same_slack}]
            if {$error eq "" || $difference > $error} {
                set error $difference
                set error_item [join [lrange [split $key /] 1 end] /]
            }
            if {$own_slack ne "-"} {
                set difference [expr {$model_slack - $own_slack}]
                if {$total eq "" || $difference > $total} { set total $difference }
            }
        }
        if {!$count} {
            lappend failures "$check: no path of the class '[dict get $titles $class]'"
            continue
        }
        set verdict ok
        if {$error > $margin} {
            set verdict OVER
            lappend failures [format "%s %s: the model is %.3f ns optimistic at %s, over the top's %.3f ns" \
                $check [dict get $titles $class] $error $error_item $margin]
        }
        lappend rows [format "%-5s %-24s %5d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %-4s %s" \
            $check [dict get $titles $class] $count $worst_model $worst_same $error $margin \
            $worst_own $total $verdict $error_item]
    }
}

set report [open $::env(COMPARE_REPORT) w]
set header [format "%-5s %-24s %5s %9s %9s %9s %9s %9s %9s  %-4s %s" check class items \
    model flat error margin flat_own total "" "worst item"]
foreach handle [list stdout $report] {
    puts $handle "engine model, $mode $corner (ns)"
    puts $handle $header
    foreach row $rows { puts $handle $row }
    foreach failure $failures { puts $handle "  $failure" }
}
close $report

if {[llength $failures]} {
    puts "engine model check $mode $corner: FAIL"
    exit 1
}
puts "engine model check $mode $corner: PASS"
