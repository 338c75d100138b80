# Procedures shared by the steps of the credit error patch

set ::eco_layout $::env(ECO_LAYOUT)
set ::eco_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Lines of a settings or list file without comments and blank lines
proc eco_lines {path} {
    set lines {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line ne ""} {
            lappend lines $line
        }
    }
    close $handle
    return $lines
}

proc eco_words {line} {
    return [regexp -all -inline {\S+} $line]
}

proc eco_write_lines {path lines} {
    set handle [open $path w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# One corner a session: with several loaded, a generated clock's latency
# mixes them
proc eco_read_corner {corner} {
    set views {slow slow_1p08V_125C fast fast_1p32V_m40C}
    read_liberty $::eco_platform/lib/sg13g2_stdcell_[dict get $views $corner].lib
    read_liberty $::env(ENGINE_LIB_[string toupper $corner])
}

# The functional constraints as sign-off reads them; the layout's written
# copy names the slow library
proc eco_read_constraints {{mode func}} {
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $::env(PROJECT_DIR)/constraints/tororo_smc.$mode.sdc]
    set_propagated_clock [all_clocks]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [eco_centre [$iterm getInst]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_um {dbu_value} {
    return [format %.1f [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}]]
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins of every net, to find the nets that the patch touched
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            lappend members [eco_pin_name $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend members "PIN/[$bterm getName]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# Names as the patch writes them: the database escapes brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}
