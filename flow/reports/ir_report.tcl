# Static IR drop and current density of one level in one workload, per tap
# and per layer

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(IR_LEVEL)
set workload $::env(IR_WORKLOAD)
set reports $::env(IR_REPORTS)
file mkdir $reports
set supply 1.2
set share_pct $::env(IR_SHARE_PCT)
set peak_factor 1.25
set density_allowed 0.7
set quick [expr {[info exists ::env(IR_QUICK)] && $::env(IR_QUICK) eq "1"}]
set solution ""
if {[info exists ::env(IR_SOLUTION)]} { set solution $::env(IR_SOLUTION) }

# layout, as the DEF that sign-off reads, with the kit's LEF
foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# digests of the DEF and of its grid alone
set def_digest [lindex [exec sha256sum $::env(IR_DEF)] 0]
set grid_digest [lindex [exec sed -n {/^SPECIALNETS/,/^END SPECIALNETS/p} $::env(IR_DEF) | sha256sum] 0]
if {$grid_digest eq [lindex [exec sha256sum /dev/null] 0]} { error "no SPECIALNETS section in $::env(IR_DEF)" }
set def_date [clock format [file mtime $::env(IR_DEF)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]

# technology: sheet and cut resistance, DC current limits
set rpersq {}
set cut_ohms {}
set limit {}
set layer_name ""
set lef [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer_name]} continue
    if {[regexp {^END\s} $line]} { set layer_name "" }
    if {$layer_name eq ""} continue
    if {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
        dict set rpersq $layer_name $value
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set cut_ohms $layer_name $value
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
        dict set limit $layer_name $value
    }
}
close $lef

# cut size of each via layer, from the LEF's first via that has one
set cut_area {}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT" || [dict exists $cut_area [$layer getName]]} continue
        dict set cut_area [$layer getName] [expr {[$box getDX] * [$box getDY] / double($dbu) / $dbu}]
    }
}

# The solver takes each layer's resistance from the database, and a flow
# database carries the extraction's values instead (Metal1 ten times the
# kit's), so stop on any layer that is not the LEF's.
dict for {name ohms} [dict merge $rpersq $cut_ohms] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
        error "$name has [$layer getResistance] ohm in the database against the LEF's $ohms"
    }
}

# instance power, from tables of instance and watts in the last column
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set watts_of [dict create]
set unknown_watts 0.0
set unknown 0
foreach table_file $::env(IR_POWER) {
    set table [open $table_file]
    gets $table
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        set name [lindex $fields 0]
        set watts [lindex $fields end]
        if {![string is double -strict $watts]} { error "$table_file: no power in \"$line\"" }
        if {[dict exists $by_name $name]} {
            dict set watts_of [dict get $by_name $name] $watts
        } else {
            incr unknown
            set unknown_watts [expr {$unknown_watts + abs($watts)}]
        }
    }
    close $table
}
set power 0.0
dict for {name watts} $watts_of {
    set_pdnsim_inst_power -inst $name -power $watts
    set power [expr {$power + $watts}]
}
if {$power <= 0} { error "no instance of the layout has power in $::env(IR_POWER)" }
# A changed layout may be taken with the tables of the last one, whose
# repair buffers can have other names. The power that is left out is then
# stated, and every figure is an estimate.
set unknown_note ""
set left_out [expr {$quick || ([info exists ::env(IR_LEFT_OUT)] && $::env(IR_LEFT_OUT) eq "1")}]
if {$unknown_watts > 0.001 * $power} {
    set unknown_note "$unknown instances with [format %.3f [expr {$unknown_watts * 1e3}]] mW are not in the layout"
    if {!$left_out} { error $unknown_note }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Feed points named in the level's sign-off configuration, else the
# level's supply pins on their highest layer.
set config_text ""
if {$::env(IR_CONFIG) ne ""} {
    set config [open $::env(IR_CONFIG)]
    set config_text [read $config]
    close $config
}

set result [open $reports/ir_report.txt w]
proc say {text} {
    puts $::result $text
    puts "ir $::level $::workload: $text"
}
say "layout $::env(IR_DEF), $def_date"
say "  sha256 of the DEF $def_digest"
say "  sha256 of its SPECIALNETS section $grid_digest"
say [format "power %.2f mW (%s)" [expr {$power * 1e3}] $::env(IR_POWER_NOTE)]
if {$unknown_note ne ""} {
    say "  ESTIMATE: $unknown_note and are left out"
} elseif {$unknown} {
    say "  $unknown table rows name no instance of the layout"
}
say [format "limits: drop %.1f%% of %.1f V at this power (%.2f%% at %.2f times); density %.0f%% of the LEF's DC limit at %.2f times" \
    $share_pct $supply [expr {$share_pct * $peak_factor}] $peak_factor [expr {$density_allowed * 100}] $peak_factor]
set failures {}

set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_order {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

# node name of the network listing: layer and place in database units
proc node_key {name} {
    global dbu
    if {![regexp {^\w*Node_(\w+?)_(-?\d+)_(-?\d+)$} $name -> layer x y]} { return "" }
    return [format "%s,%.4f,%.4f" $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc bin_key {layer x y} {
    return "$layer,[expr {int(floor($x / 20.0))}],[expr {int(floor($y / 20.0))}]"
}

proc add_shape {layer box} {
    global dbu
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    for {set i [expr {int(floor($x0 / 20.0))}]} {$i <= int(floor($x1 / 20.0))} {incr i} {
        for {set j [expr {int(floor($y0 / 20.0))}]} {$j <= int(floor($y1 / 20.0))} {incr j} {
            dict lappend ::wires "$layer,$i,$j" [list $x0 $y0 $x1 $y1]
        }
    }
}

# supply wires of a net, via pads and macro supply pins
proc load_shapes {net} {
    global block
    set ::wires [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [[$box getTechLayer] getName] $box
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set lower [[$via getBottomLayer] getName]
            add_shape $lower $box
            add_shape [lindex $::metal_order [lsearch $::metal_order $lower]+1] $box
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                add_shape [$layer getName] $rect
            }
        }
    }
}

# width of the widest supply shape that holds the whole piece; the solver
# joins nodes inside a wide shape askew, and such a piece takes the shape's
# smaller side
proc piece_width {layer x0 y0 x1 y1} {
    set key [bin_key $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {![dict exists $::wires $key]} { return "" }
    set best ""
    set eps 0.001
    foreach shape [dict get $::wires $key] {
        lassign $shape a b c d
        if {min($x0, $x1) < $a - $eps || max($x0, $x1) > $c + $eps} continue
        if {min($y0, $y1) < $b - $eps || max($y0, $y1) > $d + $eps} continue
        if {$x0 != $x1 && $y0 != $y1} {
            set width [expr {min($c - $a, $d - $b)}]
        } else {
            set width [expr {$y0 == $y1 ? $d - $b : $c - $a}]
        }
        if {$best eq "" || $width > $best} { set best $width }
    }
    if {$best ne ""} { return $best }

    # A piece from a strap into a crossing bar lies in two shapes, and takes
    # the narrower.
    set sides {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set side ""
        set key [bin_key $layer $x $y]
        if {![dict exists $::wires $key]} { return "" }
        foreach shape [dict get $::wires $key] {
            lassign $shape a b c d
            if {$x < $a - $eps || $x > $c + $eps || $y < $b - $eps || $y > $d + $eps} continue
            set side [expr {$side eq "" ? min($c - $a, $d - $b) : max($side, min($c - $a, $d - $b))}]
        }
        if {$side eq ""} { return "" }
        lappend sides $side
    }
    return [tcl::mathfunc::min {*}$sides]
}

# binary heap of {drop node tap}
proc heap_push {item} {
    global heap
    lappend heap $item
    set i [expr {[llength $heap] - 1}]
    while {$i > 0} {
        set parent [expr {($i - 1) / 2}]
        if {[lindex $heap $parent 0] <= [lindex $item 0]} break
        lset heap $i [lindex $heap $parent]
        set i $parent
    }
    lset heap $i $item
}

proc heap_pop {} {
    global heap
    set top [lindex $heap 0]
    set last [lindex $heap end]
    set heap [lreplace $heap end end]
    set size [llength $heap]
    if {$size == 0} { return $top }
    set i 0
    while {1} {
        set child [expr {2 * $i + 1}]
        if {$child >= $size} break
        if {$child + 1 < $size && [lindex $heap $child+1 0] < [lindex $heap $child 0]} {
            incr child
        }
        if {[lindex $heap $child 0] >= [lindex $last 0]} break
        lset heap $i [lindex $heap $child]
        set i $child
    }
    lset heap $i $last
    return $top
}

foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]

    # sources: x, y and size of a square on the feeding layer
    set sources {}
    set points {}
    foreach line [split $config_text "\n"] {
        if {![regexp {^\s*sources\.(\w+)\s*=(.*)$} $line -> name text] || $name ne $net} continue
        foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $text] {
            lappend points [list $layer $x $y]
        }
        if {![llength $points]} { error "sources.$net in $::env(IR_CONFIG) gives no point" }
    }
    if {[llength $points]} {
        # A point takes a square as wide as the widest shape of the net under it.
        foreach point $points {
            lassign $point layer x y
            set size 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    set px [expr {round($x * $dbu)}]
                    set py [expr {round($y * $dbu)}]
                    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
                    set size [expr {max($size, min([$box getDX], [$box getDY]) / double($dbu))}]
                }
            }
            if {$size == 0} { error "$net source at $layer $x,$y lies on no wire of the net" }
            lappend sources [list $x $y $size $layer]
        }
        set source_note "the [llength $sources] points of the sign-off configuration"
    } else {
        set term [$block findBTerm $net]
        if {$term eq "NULL"} { error "no supply pin $net" }
        set top_level -1
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] != $top_level} continue
                lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                    [expr {min([$box getDX], [$box getDY]) / double($dbu)}] [[$box getTechLayer] getName]]
            }
        }
        set source_note "its [llength $sources] supply pins"
    }
    set vsrc [open $reports/$net.sources.csv w]
    foreach source $sources {
        lassign $source x y size
        puts $vsrc [format "%.3f,%.3f,%.3f,%s" $x $y $size $volts]
    }
    close $vsrc

    if {$solution eq ""} {
        analyze_power_grid -net $net -vsrc $reports/$net.sources.csv -enable_em \
            -voltage_file $reports/$net.voltage.csv -em_outfile $reports/$net.current.csv
        set voltage_file $reports/$net.voltage.csv
        set current_file $reports/$net.current.csv
        set solution_note "solved here, fed at $source_note"
    } else {
        set voltage_file $solution/$net.voltage.csv
        set current_file $solution/$net.current.csv
        set solution_note "read from $solution"
    }

    # worst pin as the solver gives it
    set pin_drop 0
    set pin_rows {}
    set pins [open $voltage_file]
    gets $pins
    while {[gets $pins line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        if {![string is double -strict $voltage]} { error "$voltage_file: unread line \"$line\"" }
        set drop [expr {abs($voltage - $volts)}]
        lappend pin_rows [list $layer $x $y $drop]
        if {$drop > $pin_drop} {
            set pin_drop $drop
            set pin_worst [format "%s at %.1f, %.1f" $name $x $y]
        }
    }
    close $pins
    if {![llength $pin_rows]} { error "no pin in $voltage_file" }
    set limit_volts [expr {$share_pct / 100.0 * $supply}]
    say ""
    say [format "%s: worst drop %.2f mV (%.3f%%), %.2f mV at %.2f times, against %.2f mV; at %s; %s" \
        $net [expr {$pin_drop * 1e3}] [expr {$pin_drop / $supply * 100}] \
        [expr {$pin_drop * $peak_factor * 1e3}] $peak_factor [expr {$limit_volts * $peak_factor * 1e3}] \
        $pin_worst $solution_note]
    if {$pin_drop > $limit_volts} {
        lappend failures "$net drop [format %.2f [expr {$pin_drop * 1e3}]] mV"
    }
    if {$quick} continue

    # The solver's current file gives each piece's ends and current, and
    # its network listing the resistance. A strap's density takes the width
    # of the supply shape that holds the piece, and a via's the cuts that
    # its resistance gives. The LEF states a cut layer's limit per square
    # micron of cut, which is how it is judged; the figure per cut is shown
    # too. Pieces that lie in no supply shape are cell pins and the solver's
    # joins between them, and are counted only.
    set listing $reports/$net.network.sp
    file delete $listing
    catch {write_pg_spice -net $net -vsrc $reports/$net.sources.csv $listing} message
    if {![file exists $listing]} { error "no network listing of $net: $message" }
    set ohms_of [dict create]
    set edges [dict create]
    set resistors 0
    set spice [open $listing]
    while {[gets $spice line] >= 0} {
        if {![regexp {^R\S+\s+(\S+)\s+(\S+)\s+R=(\S+)} $line -> name0 name1 ohms]} continue
        incr resistors
        # A cell pin hangs on one or more rail nodes, some microns apart, over
        # one milliohm each. These joins are not in the current file, so they
        # enter the walk with no drop.
        if {[string match ITerm* $name0] || [string match ITerm* $name1]} {
            set key0 [node_key $name0]
            set key1 [node_key $name1]
            dict lappend edges $key0 [list $key1 0.0 0.0 $ohms]
            dict lappend edges $key1 [list $key0 0.0 0.0 $ohms]
            continue
        }
        set key0 [node_key $name0]
        set key1 [node_key $name1]
        if {$key0 eq "" || $key1 eq ""} { error "$listing: unread line \"$line\"" }
        # parallel resistors between the same nodes
        foreach key [list "$key0 $key1" "$key1 $key0"] {
            if {[dict exists $ohms_of $key]} {
                set ohms [expr {1.0 / (1.0 / [dict get $ohms_of $key] + 1.0 / $ohms)}]
            }
        }
        dict set ohms_of "$key0 $key1" $ohms
        dict unset ohms_of "$key1 $key0"
    }
    close $spice
    if {$resistors == 0} { error "no resistor in the network listing of $net: $message" }

    load_shapes $net
    set pin_pieces 0
    set pin_amps 0.0
    set strap_density [dict create]
    set via_density [dict create]
    set unmatched 0
    set pieces 0
    set currents [open $current_file]
    gets $currents
    while {[gets $currents line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {![string is double -strict $amps]} { error "$current_file: unread line \"$line\"" }
        incr pieces
        set node0 "$layer0,$x0,$y0"
        set node1 "$layer1,$x1,$y1"
        if {[dict exists $ohms_of "$node0 $node1"]} {
            set ohms [dict get $ohms_of "$node0 $node1"]
        } elseif {[dict exists $ohms_of "$node1 $node0"]} {
            set ohms [dict get $ohms_of "$node1 $node0"]
        } else {
            incr unmatched
            if {$unmatched <= 5} { puts "no resistance for $line" }
            continue
        }
        set amps [expr {abs($amps)}]
        if {$layer0 eq $layer1} {
            set width [piece_width $layer0 $x0 $y0 $x1 $y1]
            if {$width eq ""} {
                incr pin_pieces
                set pin_amps [expr {max($pin_amps, $amps)}]
            } elseif {$x0 != $x1 || $y0 != $y1} {
                set share [expr {$amps * 1e3 * $peak_factor / $width / [dict get $limit $layer0]}]
                if {![dict exists $strap_density $layer0] || $share > [lindex [dict get $strap_density $layer0] 0]} {
                    dict set strap_density $layer0 [list $share [format "%.2f um wide at %.1f, %.1f" \
                        $width [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
                }
            }
        } else {
            set lower [expr {[lsearch $metal_order $layer0] < [lsearch $metal_order $layer1] ? $layer0 : $layer1}]
            set cut [lindex $cut_order [lsearch $metal_order $lower]]
            set cuts [expr {[dict get $cut_ohms $cut] / $ohms}]
            set per_cut [expr {$amps * 1e3 * $peak_factor / $cuts / [dict get $limit $cut]}]
            set share [expr {$per_cut / [dict get $cut_area $cut]}]
            if {![dict exists $via_density $cut] || $share > [lindex [dict get $via_density $cut] 0]} {
                dict set via_density $cut [list $share [format "%.0f cuts at %.1f, %.1f" $cuts $x0 $y0] $per_cut]
            }
        }
        dict lappend edges $node0 [list $node1 [expr {$amps * $ohms}] $amps $ohms]
        dict lappend edges $node1 [list $node0 [expr {$amps * $ohms}] $amps $ohms]
    }
    close $currents
    if {$pieces == 0} { error "no current in $current_file" }
    if {$unmatched > 0} {
        error "$unmatched of $pieces pieces of $net have no resistance in the network listing"
    }

    # Walking out from the sources along the least sum of |I| x R gives each
    # node's drop, because some path to every node follows the current all
    # the way and any other path only adds.
    # A source joins the nodes inside its square, else the nearest node.
    set seeds [dict create]
    set source_layer [lindex $sources 0 3]
    set top_nodes {}
    dict for {node links} $edges {
        lassign [split $node ,] layer nx ny
        if {$layer eq $source_layer} { lappend top_nodes [list $nx $ny $node] }
    }
    set tap_index 0
    foreach source $sources {
        lassign $source x y size
        set nearest ""
        foreach candidate $top_nodes {
            lassign $candidate nx ny node
            set distance [expr {max(abs($nx - $x), abs($ny - $y)) - $size / 2}]
            if {$distance <= 0.001} {
                dict set seeds $node $tap_index
            } elseif {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $node]
            }
        }
        if {[lsearch -exact [dict values $seeds] $tap_index] < 0 && $nearest ne ""} {
            dict set seeds [lindex $nearest 1] $tap_index
        }
        incr tap_index
    }
    set drop_of [dict create]
    set heap {}
    dict for {node tap} $seeds {
        heap_push [list 0.0 $node]
    }
    while {[llength $heap]} {
        lassign [heap_pop] drop node
        if {[dict exists $drop_of $node]} continue
        dict set drop_of $node $drop
        foreach link [dict get $edges $node] {
            lassign $link next step
            if {![dict exists $drop_of $next]} {
                heap_push [list [expr {$drop + $step}] $next]
            }
        }
    }

    # Each node counts for the tap of least resistance to it.
    set tap_of [dict create]
    set heap {}
    dict for {node tap} $seeds {
        heap_push [list 0.0 $node $tap]
    }
    while {[llength $heap]} {
        lassign [heap_pop] ohms node tap
        if {[dict exists $tap_of $node]} continue
        dict set tap_of $node $tap
        foreach link [dict get $edges $node] {
            set next [lindex $link 0]
            if {![dict exists $tap_of $next]} {
                heap_push [list [expr {$ohms + [lindex $link 3]}] $next $tap]
            }
        }
    }

    # the walk held to the solver at every pin
    set layer_drop [dict create]
    dict for {node drop} $drop_of {
        lassign [split $node ,] layer nx ny
        if {![dict exists $layer_drop $layer] || $drop > [lindex [dict get $layer_drop $layer] 0]} {
            dict set layer_drop $layer [list $drop $nx $ny]
        }
    }
    set tap_drop [dict create]
    set worst_error 0
    set unreached 0
    foreach row $pin_rows {
        lassign $row layer px py drop
        set node [format "%s,%.4f,%.4f" $layer $px $py]
        if {![dict exists $drop_of $node]} {
            incr unreached
            continue
        }
        set error [expr {abs([dict get $drop_of $node] - $drop)}]
        if {$error > $worst_error} {
            set worst_error $error
            set worst_error_at " at $px, $py"
        }
        set tap [dict get $tap_of $node]
        if {![dict exists $tap_drop $tap] || $drop > [dict get $tap_drop $tap]} {
            dict set tap_drop $tap $drop
        }
    }
    set walk_note ""
    if {$worst_error > 0} { set walk_note $worst_error_at }
    say [format "  walk against the solver: %d pieces, %d pins off the walk, worst difference at a pin %.4f mV%s" \
        $pieces $unreached [expr {$worst_error * 1e3}] $walk_note]
    say [format "  %d pieces lie in cell pins, outside the grid, and carry at most %.3f mA" $pin_pieces [expr {$pin_amps * 1e3}]]
    if {$unreached > 0 || $worst_error > max(0.02 * $pin_drop, 20e-6)} {
        lappend failures "$net walk differs from the solver by [format %.3f [expr {$worst_error * 1e3}]] mV"
    }

    # current of each tap: what leaves its source nodes
    set tap_current [dict create]
    dict for {node tap} $seeds {
        foreach link [dict get $edges $node] {
            lassign $link next step amps
            if {![dict exists $seeds $next] || [dict get $seeds $next] != $tap} {
                if {![dict exists $tap_current $tap]} { dict set tap_current $tap 0.0 }
                dict set tap_current $tap [expr {[dict get $tap_current $tap] + abs($amps)}]
            }
        }
    }
    say "  tap            x (um)     y (um)  current (mA)  worst drop fed (mV)"
    set total 0
    for {set tap 0} {$tap < [llength $sources]} {incr tap} {
        lassign [lindex $sources $tap] x y
        if {![dict exists $tap_current $tap]} {
            lappend failures "$net tap at $x, $y lands on no grid node"
            say [format "  %-10s %10.2f %10.2f  not joined" "$net $tap" $x $y]
            continue
        }
        set amps [dict get $tap_current $tap]
        set total [expr {$total + $amps}]
        set fed 0.0
        if {[dict exists $tap_drop $tap]} { set fed [dict get $tap_drop $tap] }
        say [format "  %-10s %10.2f %10.2f %13.3f %20.2f" "$net $tap" $x $y [expr {$amps * 1e3}] [expr {$fed * 1e3}]]
    }
    say [format "  all taps %.3f mA, the power gives %.3f mA" [expr {$total * 1e3}] [expr {$power / $supply * 1e3}]]
    if {abs($total - $power / $supply) > 0.01 * $power / $supply} {
        lappend failures "$net taps carry [format %.3f [expr {$total * 1e3}]] mA"
    }

    say "  layer      worst drop (mV)  at               worst density (% of limit)  at"
    foreach metal $metal_order cut [concat $cut_order {{}}] {
        if {[dict exists $layer_drop $metal] || [dict exists $strap_density $metal]} {
            set drop_text "-"
            set drop_where ""
            if {[dict exists $layer_drop $metal]} {
                lassign [dict get $layer_drop $metal] drop x y
                set drop_text [format %.2f [expr {$drop * 1e3}]]
                set drop_where [format "%.1f, %.1f" $x $y]
            }
            set density_text "-"
            set where "no strap"
            if {[dict exists $strap_density $metal]} {
                lassign [dict get $strap_density $metal] share where
                set density_text [format %.1f [expr {$share * 100}]]
                set where "strap $where"
                if {$share > $density_allowed} {
                    lappend failures "$net $metal strap at [format %.0f [expr {$share * 100}]]% of its limit"
                }
            }
            say [format "  %-10s %15s  %-16s %27s  %s" $metal $drop_text $drop_where $density_text $where]
        }
        if {$cut ne "" && [dict exists $via_density $cut]} {
            lassign [dict get $via_density $cut] share where per_cut
            if {$share > $density_allowed} {
                lappend failures "$net $cut via at [format %.0f [expr {$share * 100}]]% of its limit"
            }
            say [format "  %-10s %15s  %-16s %27.1f  via %s (%.1f%% taken per cut)" $cut - "" \
                [expr {$share * 100}] $where [expr {$per_cut * 100}]]
        }
    }
}

say ""
if {[llength $failures]} {
    say "FAIL: [join $failures {; }]"
    close $result
    exit 1
}
say "PASS"
close $result
