# Static IR drop and current density of one level in one workload, per tap
# and per layer

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set level $::env(IR_LEVEL)
set workload $::env(IR_WORKLOAD)
set reports $::env(IR_REPORTS)
file mkdir $reports
set supply 1.2
set share_pct $::env(IR_SHARE_PCT)
set peak_factor 1.25
set density_allowed 0.7

# libraries, typical corner as for sign-off's power
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "top"} {
    read_liberty $::env(IR_ENGINE_LIB)
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc total_power {} {
    with_output_to_variable text {report_power -format json -digits 6}
    if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> watts]} {
        error "no total in report_power"
    }
    return $watts
}

proc read_activity {scope} {
    set window {}
    if {$::env(IR_VCD_BEGIN) ne ""} {
        set window [list -begin_time $::env(IR_VCD_BEGIN) -end_time $::env(IR_VCD_END)]
    }
    read_vcd -nets -scope $scope {*}$window $::env(IR_VCD)
    with_output_to_variable text {report_activity_annotation}
    if {![regexp {vcd\s+(\d+)} $text -> pins] || $pins == 0} {
        error "no pin of $scope annotated from $::env(IR_VCD)"
    }
    return $pins
}

# activity and power
# The engine's power is that of the copy that draws most, and the top takes
# each copy's own figure, which the engine's run writes.
set engine_names {u_engine0 u_engine1 u_engine2 u_engine3}
if {$::env(IR_VCD) ne ""} {
    set source "measured: $::env(IR_VCD_NOTE)"
} else {
    set source "ESTIMATE: $::env(IR_ACTIVITY) toggles per cycle at every input"
}
if {$level eq "engine"} {
    set worst_power 0
    set powers [open $reports/engine_power.tsv w]
    foreach engine $engine_names {
        if {$::env(IR_VCD) ne ""} {
            set pins [read_activity $::env(IR_VCD_SCOPE)/$engine]
            set power [total_power]
            puts "ir $level $workload: $engine [format %.2f [expr {$power * 1e3}]] mW, $pins pins from the dump"
        } else {
            set_power_activity -input -activity $::env(IR_ACTIVITY)
            set power [total_power]
        }
        puts $powers "$engine\t$power"
        if {$power > $worst_power} {
            set worst_power $power
            set worst_engine $engine
        }
    }
    close $powers
    if {$::env(IR_VCD) ne ""} {
        read_activity $::env(IR_VCD_SCOPE)/$worst_engine
    }
    set power [total_power]
    set power_note "$worst_engine's activity"
} else {
    if {$::env(IR_VCD) ne ""} {
        read_activity $::env(IR_VCD_SCOPE)
    } else {
        set_power_activity -input -activity $::env(IR_ACTIVITY)
    }
    set engine_power 0
    foreach line [split [string trim [read [open $::env(IR_ENGINE_POWER)]]] "\n"] {
        lassign [split $line "\t"] engine watts
        set_pdnsim_inst_power -inst $engine -power $watts
        set engine_power [expr {$engine_power + $watts}]
    }
    set own_power [total_power]
    set power [expr {$own_power + $engine_power}]
    set power_note [format "top cells %.2f mW, engines %.2f mW" \
        [expr {$own_power * 1e3}] [expr {$engine_power * 1e3}]]
}
report_power > $reports/power.rpt

# technology: sheet and cut resistance, DC current limits
set layer_name {}
set rpersq {}
set cut_ohms {}
set limit {}
set lef [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} continue
    if {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
        dict set rpersq $layer_name $value
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set cut_ohms $layer_name $value
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
        dict set limit $layer_name $value
    }
}
close $lef

# Every stack of cuts between two metals is found by its lower metal.
set cut_above {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}
proc cut_layer {lower} {
    set index [lsearch $::cut_above $lower]
    if {$index < 0} { error "no cut layer above $lower" }
    return [lindex $::cut_above $index+1]
}

proc bin_key {layer x y} {
    return "$layer,[expr {int(floor($x / 20.0))}],[expr {int(floor($y / 20.0))}]"
}

# supply shapes of a net, binned by 20 um squares
proc load_shapes {net} {
    global block dbu
    set ::wires [dict create]
    set ::vias [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x0 [expr {[$box xMin] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL"} {
                    set params [$via getViaParams]
                    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                    set lower [[$via getBottomLayer] getName]
                } else {
                    set via [$box getTechVia]
                    set lower [[$via getBottomLayer] getName]
                    set cut [cut_layer $lower]
                    set cuts 0
                    foreach shape [$via getBoxes] {
                        if {[[$shape getTechLayer] getName] eq $cut} { incr cuts }
                    }
                }
                set shape [list $x0 $y0 $x1 $y1 $cuts]
                set layer $lower
                set store ::vias
                # The solver takes a stack's landing pads as short wires.
                set upper [lindex $::cut_above [lsearch $::cut_above $lower]+2]
                foreach pad_layer [list $lower $upper] {
                    for {set i [expr {int(floor($x0 / 20.0))}]} {$i <= int(floor($x1 / 20.0))} {incr i} {
                        for {set j [expr {int(floor($y0 / 20.0))}]} {$j <= int(floor($y1 / 20.0))} {incr j} {
                            dict lappend ::wires "$pad_layer,$i,$j" [list $x0 $y0 $x1 $y1]
                        }
                    }
                }
            } else {
                set layer [[$box getTechLayer] getName]
                set shape [list $x0 $y0 $x1 $y1]
                set store ::wires
            }
            for {set i [expr {int(floor($x0 / 20.0))}]} {$i <= int(floor($x1 / 20.0))} {incr i} {
                for {set j [expr {int(floor($y0 / 20.0))}]} {$j <= int(floor($y1 / 20.0))} {incr j} {
                    dict lappend $store "$layer,$i,$j" $shape
                }
            }
        }
    }
}

# supply pins of the macros, which the solver takes as wires too
proc load_macro_pins {net} {
    global block dbu
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set x0 [expr {[$rect xMin] / double($dbu)}]
                set y0 [expr {[$rect yMin] / double($dbu)}]
                set x1 [expr {[$rect xMax] / double($dbu)}]
                set y1 [expr {[$rect yMax] / double($dbu)}]
                for {set i [expr {int(floor($x0 / 20.0))}]} {$i <= int(floor($x1 / 20.0))} {incr i} {
                    for {set j [expr {int(floor($y0 / 20.0))}]} {$j <= int(floor($y1 / 20.0))} {incr j} {
                        dict lappend ::wires "[$layer getName],$i,$j" [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
}

# width of the narrowest wire that holds the whole piece
proc piece_width {layer x0 y0 x1 y1} {
    set best ""
    set key [bin_key $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {![dict exists $::wires $key]} { return "" }
    set eps 0.001
    foreach shape [dict get $::wires $key] {
        lassign $shape a b c d
        if {min($x0, $x1) < $a - $eps || max($x0, $x1) > $c + $eps} continue
        if {min($y0, $y1) < $b - $eps || max($y0, $y1) > $d + $eps} continue
        set width [expr {$y0 == $y1 ? $d - $b : $c - $a}]
        if {$best eq "" || $width < $best} { set best $width }
    }
    return $best
}

# cuts of the via array at a point, between a metal and the one above
proc via_cuts {lower x y} {
    set key [bin_key $lower $x $y]
    if {![dict exists $::vias $key]} { return "" }
    set eps 0.001
    foreach shape [dict get $::vias $key] {
        lassign $shape a b c d cuts
        if {$x >= $a - $eps && $x <= $c + $eps && $y >= $b - $eps && $y <= $d + $eps} {
            return $cuts
        }
    }
    return ""
}

# binary heap of {drop node} for the walk from the sources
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

set result [open $reports/ir_report.txt w]
proc say {text} {
    puts $::result $text
    puts "ir $::level $::workload: $text"
}
say [format "power %.2f mW (%s), %s" [expr {$power * 1e3}] $power_note $source]
say [format "limits: drop %.1f%% of %.1f V = %.1f mV at this power; density %.0f%% of the LEF's DC limit at %.2f times it" \
    $share_pct $supply [expr {$share_pct * $supply * 10}] [expr {$density_allowed * 100}] $peak_factor]
set failures {}

foreach net {VDD VSS} {
    # sources: the level's own supply pins
    set sources {}
    set term [$block findBTerm $net]
    if {$term eq "NULL"} { error "no supply pin $net" }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $width]
        }
    }
    if {![llength $sources]} { error "$net has no TopMetal1 supply pin to feed it" }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc [open $reports/sources_$net.csv w]
    foreach source $sources {
        lassign $source x y width
        puts $vsrc [format "%.3f,%.3f,%.3f,%s" $x $y $width $volts]
    }
    close $vsrc

    analyze_power_grid -net $net -vsrc $reports/sources_$net.csv -enable_em \
        -voltage_file $reports/voltage_$net.csv -em_outfile $reports/current_$net.csv

    # worst pin as the solver gives it
    set pin_drop 0
    set pin_rows {}
    set pins [open $reports/voltage_$net.csv]
    gets $pins
    while {[gets $pins line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields 5] - $volts)}]
        lappend pin_rows [list [lindex $fields 3] [lindex $fields 4] $drop]
        if {$drop > $pin_drop} {
            set pin_drop $drop
            set pin_worst "[lindex $fields 0]/[lindex $fields 1]"
        }
    }
    close $pins

    # pieces of the grid with their resistance and density
    load_shapes $net
    load_macro_pins $net
    set edges [dict create]
    set layer_density [dict create]
    set unmatched 0
    set pieces 0
    set currents [open $reports/current_$net.csv]
    gets $currents
    while {[gets $currents line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        incr pieces
        set node0 "$layer0,$x0,$y0"
        set node1 "$layer1,$x1,$y1"
        if {$layer0 eq $layer1} {
            set width [piece_width $layer0 $x0 $y0 $x1 $y1]
            if {$width eq "" || $width <= 0} {
                incr unmatched
                if {$unmatched <= 5} { puts "unmatched wire: $line" }
                continue
            }
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set ohms [expr {[dict get $rpersq $layer0] * $length / $width}]
            set element $layer0
            set density [expr {$amps * 1e3 * $peak_factor / $width}]
            set where [format "%s %.1f um at %.2f,%.2f" $layer0 $width $x0 $y0]
        } else {
            set lower [expr {[lsearch $cut_above $layer0] < [lsearch $cut_above $layer1] ? $layer0 : $layer1}]
            set element [cut_layer $lower]
            set cuts [via_cuts $lower $x0 $y0]
            if {$cuts eq "" || $cuts == 0} {
                incr unmatched
                if {$unmatched <= 5} { puts "unmatched via: $line" }
                continue
            }
            set ohms [expr {[dict get $cut_ohms $element] / double($cuts)}]
            set density [expr {$amps * 1e3 * $peak_factor / $cuts}]
            set where [format "%s %d cuts at %.2f,%.2f" $element $cuts $x0 $y0]
        }
        set share [expr {$density / [dict get $limit $element]}]
        if {![dict exists $layer_density $element] || $share > [lindex [dict get $layer_density $element] 0]} {
            dict set layer_density $element [list $share $where]
        }
        set drop [expr {$amps * $ohms}]
        dict lappend edges $node0 [list $node1 $drop $amps]
        dict lappend edges $node1 [list $node0 $drop $amps]
    }
    close $currents
    if {$pieces == 0} { error "no current in the grid of $net" }
    if {$unmatched > $pieces / 100} {
        error "$unmatched of $pieces pieces of $net match no supply shape"
    }

    # Walking from the sources along the smallest sum of I x R gives each
    # node's exact drop, because a path against the current's flow only
    # adds, and the worst drop of each layer follows.
    set top_nodes {}
    foreach node [dict keys $edges] {
        lassign [split $node ,] layer nx ny
        if {$layer eq "TopMetal1"} { lappend top_nodes [list $node $nx $ny] }
    }
    set seeds [dict create]
    set tap_index 0
    foreach source $sources {
        lassign $source x y width
        set half [expr {$width / 2 + 0.001}]
        foreach candidate $top_nodes {
            lassign $candidate node nx ny
            if {abs($nx - $x) <= $half && abs($ny - $y) <= $half} {
                dict set seeds $node $tap_index
            }
        }
        incr tap_index
    }
    set drop_of [dict create]
    set tap_of [dict create]
    set heap {}
    dict for {node tap} $seeds {
        heap_push [list 0.0 $node $tap]
    }
    while {[llength $heap]} {
        lassign [heap_pop] drop node tap
        if {[dict exists $drop_of $node]} continue
        dict set drop_of $node $drop
        dict set tap_of $node $tap
        foreach link [dict get $edges $node] {
            lassign $link next step
            if {![dict exists $drop_of $next]} {
                heap_push [list [expr {$drop + $step}] $next $tap]
            }
        }
    }

    set layer_drop [dict create]
    set tap_drop [dict create]
    dict for {node drop} $drop_of {
        set layer [lindex [split $node ,] 0]
        if {![dict exists $layer_drop $layer] || $drop > [dict get $layer_drop $layer]} {
            dict set layer_drop $layer $drop
        }
        set tap [dict get $tap_of $node]
        if {![dict exists $tap_drop $tap] || $drop > [dict get $tap_drop $tap]} {
            dict set tap_drop $tap $drop
        }
    }

    # Each cell pin counts for the tap that feeds the nearest Metal1 node.
    set rail_nodes [dict create]
    dict for {node drop} $drop_of {
        lassign [split $node ,] layer nx ny
        if {$layer eq "Metal1"} { dict lappend rail_nodes [bin_key $layer $nx $ny] [list $nx $ny $node] }
    }
    foreach row $pin_rows {
        lassign $row px py drop
        set best ""
        set i [expr {int(floor($px / 20.0))}]
        set j [expr {int(floor($py / 20.0))}]
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set key "Metal1,[expr {$i + $di}],[expr {$j + $dj}]"
                if {![dict exists $rail_nodes $key]} continue
                foreach candidate [dict get $rail_nodes $key] {
                    lassign $candidate nx ny node
                    set distance [expr {abs($nx - $px) + abs($ny - $py)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set nearest $node
                    }
                }
            }
        }
        if {$best eq ""} continue
        set tap [dict get $tap_of $nearest]
        if {![dict exists $tap_drop $tap] || $drop > [dict get $tap_drop $tap]} {
            dict set tap_drop $tap $drop
        }
    }

    # current of each tap: what leaves its landing nodes
    set tap_current [dict create]
    dict for {node tap} $seeds {
        foreach link [dict get $edges $node] {
            lassign $link next step amps
            if {![dict exists $seeds $next] || [dict get $seeds $next] != $tap} {
                if {![dict exists $tap_current $tap]} { dict set tap_current $tap 0.0 }
                dict set tap_current $tap [expr {[dict get $tap_current $tap] + $amps}]
            }
        }
    }

    set worst_node [tcl::mathfunc::max {*}[dict values $layer_drop]]
    set worst [expr {max($worst_node, $pin_drop)}]
    set limit_volts [expr {$share_pct / 100.0 * $supply}]
    say ""
    say [format "%s: worst drop %.2f mV (%.2f%%), limit %.1f mV; worst pin %s %.2f mV; %d of %d pieces unmatched" \
        $net [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] [expr {$limit_volts * 1e3}] \
        $pin_worst [expr {$pin_drop * 1e3}] $unmatched $pieces]
    if {$worst > $limit_volts} {
        lappend failures "$net drop [format %.2f [expr {$worst * 1e3}]] mV"
    }

    say "  tap            x (um)     y (um)  current (mA)  worst drop fed (mV)"
    set total 0
    for {set tap 0} {$tap < [llength $sources]} {incr tap} {
        lassign [lindex $sources $tap] x y
        if {![dict exists $tap_current $tap]} {
            lappend failures "$net tap at $x,$y lands on no grid node"
            say [format "  %-10s %10.2f %10.2f  not joined" "$net $tap" $x $y]
            continue
        }
        set amps [dict get $tap_current $tap]
        set total [expr {$total + $amps}]
        set fed 0.0
        if {[dict exists $tap_drop $tap]} { set fed [dict get $tap_drop $tap] }
        say [format "  %-10s %10.2f %10.2f %13.3f %20.2f" "$net $tap" $x $y \
            [expr {$amps * 1e3}] [expr {$fed * 1e3}]]
    }
    say [format "  all taps %.3f mA, the power gives %.3f mA" [expr {$total * 1e3}] [expr {$power / $supply * 1e3}]]

    say "  layer      worst drop (mV)  worst density (% of limit)  at"
    say [format "  %-10s %15.2f %27s  %s (solver)" pins [expr {$pin_drop * 1e3}] - $pin_worst]
    foreach element $cut_above {
        set drop_text "-"
        if {[dict exists $layer_drop $element]} {
            set drop_text [format %.2f [expr {[dict get $layer_drop $element] * 1e3}]]
        }
        if {![dict exists $layer_density $element] && $drop_text eq "-"} continue
        set density_text "-"
        set where ""
        if {[dict exists $layer_density $element]} {
            lassign [dict get $layer_density $element] share where
            set density_text [format %.1f [expr {$share * 100}]]
            if {$share > $density_allowed} {
                lappend failures "$net $element at [format %.0f [expr {$share * 100}]]% of its limit"
            }
        }
        say [format "  %-10s %15s %27s  %s" $element $drop_text $density_text $where]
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
