# Picture of the area that the step count ECO changed, in a square round
# the middle of the added cells. Only the wires of nets that reach an added
# cell are drawn; the others are dropped from this session's copy.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set handle [open $::env(ECO_ADDED_CELLS)]
set xs {}
set ys {}
set added {}
foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in $::env(LAYOUT_DEF)"
    }
    dict set added $name 1
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
}
close $handle
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set keep 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            set keep 1
            break
        }
    }
    if {!$keep} {
        odb::dbWire_destroy [$net getWire]
    }
}
set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
set half [expr {$::env(PICTURE_SIZE) / 2.0}]
save_image -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
    -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
