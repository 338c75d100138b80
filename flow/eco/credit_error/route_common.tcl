# Procedures shared by the sessions of the held-wire route

source $::env(ECO_ROUTE_TOOL_SETTINGS)

# Touched nets of a plan file and how each is routed, by name
proc route_read_plan {path} {
    set plan {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] name kind
        dict set plan $name $kind
    }
    close $handle
    return $plan
}

proc route_read_layout {def} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(ENGINE_LEF)
    read_def $def
}

# Every net but the given ones becomes special, and its wires and vias
# become special wires of the same shapes, because the router moves the
# regular wires of neighbours and clock trunks to make way whatever FIXED
# or dont_touch say. Returns the held nets.
proc route_hold_nets {block routed} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net FIXED]
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        lappend held $net
    }
    return $held
}

# Global and detailed route of the regular nets within the ECO's layers;
# returns the router's violations as {type layer box nets} items
proc route_regular_nets {report} {
    set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -verbose

    lassign [split $::env(ECO_ROUTE_LAYERS) -] bottom_layer top_layer
    file delete $report
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report -verbose 1 {*}$::eco_route_detail_options

    set violations {}
    if {[file exists $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
        set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
        foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets $name
                }
            }
            lappend violations [list $type $layer [list $x1 $y1 $x2 $y2] $nets]
        }
        if {[llength $violations] != [regexp -all -line {^violation type} $text]} {
            error "$report holds violations that could not be read"
        }
    }
    return $violations
}
