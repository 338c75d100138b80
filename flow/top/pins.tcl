# Pin regions by query of port names, before the pins are placed
# Core ports face their engine's own core pins, the mesh links and the
# south-edge groups stay within the spine.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::dbu $dbu
proc um {value} { return [expr {round($value * $::dbu)}] }

set die [$block getDieArea]
set keepout_y [expr {[$die yMax] - [um $::env(TOP_KEEPOUT)]}]
set engines [dict create]
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    dict set engines $name [$block findInst $name]
}
set site_width [um 0.48]
set spine_x0 [expr {[[[dict get $engines u_engine0] getBBox] xMax] + $site_width}]
set spine_x1 [expr {[[[dict get $engines u_engine1] getBBox] xMin] - $site_width}]

proc pin_span {inst pattern} {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} { continue }
        set box [$iterm getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$low eq ""} {
        utl::error FLW 907 "[$inst getName] has no pins matching $pattern"
    }
    return [list $low $high]
}
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}
proc region {side low high} {
    return [format "%s:%.2f-%.2f" $side [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}]]
}

set edge_slack [um 20]
set placed_ports {}
foreach {pattern engine side} {core0_* u_engine0 left core2_* u_engine2 left core1_* u_engine1 right core3_* u_engine3 right} {
    lassign [pin_span [dict get $engines $engine] core_*] low high
    set low [expr {$low - $edge_slack}]
    set high [expr {$high + $edge_slack}]
    if {$side eq "right" && $high > $keepout_y} {
        utl::error FLW 908 "$pattern would reach the keep-out"
    }
    set ports [port_names $pattern]
    set_io_pin_constraint -pin_names $ports -region [region $side $low $high]
    lappend placed_ports {*}$ports
}

set third [expr {($spine_x1 - $spine_x0) / 3}]
set ports [port_names mesh_n_*]
set_io_pin_constraint -pin_names $ports -region [region top $spine_x0 $spine_x1]
lappend placed_ports {*}$ports
set ports [port_names s_axil_*]
set_io_pin_constraint -pin_names $ports -region [region bottom $spine_x0 [expr {$spine_x0 + $third}]]
lappend placed_ports {*}$ports
set ports [port_names mesh_s_*]
set_io_pin_constraint -pin_names $ports -region [region bottom [expr {$spine_x0 + $third}] [expr {$spine_x1 - $third}]]
lappend placed_ports {*}$ports

# The barrier, clock, resets, phase and test ports take the east third of
# the spine on the south edge.
set other_ports {}
foreach port [port_names *] {
    if {[lsearch -exact $placed_ports $port] < 0} {
        lappend other_ports $port
    }
}
set_io_pin_constraint -pin_names $other_ports -region [region bottom [expr {$spine_x1 - $third}] $spine_x1]
