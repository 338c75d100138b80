# Engine outline from the synthesized netlist: 4:3 at 53% utilization, where
# utilization is (cell area with every flop at its scan twin's area and one
# tie cell for each tied pin + SRAM area) / core area. Writes the core and die areas to the file named by
# ENGINE_OUTLINE_FILE and the derivation to stdout.

source $::env(COMMON_FLOW_DIR)/scan_cells.tcl

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(ENGINE_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

# Area by kind
set cell_area 0.0
set cell_count 0
set flop_count 0
set scan_extra 0.0
set tie_extra 0.0
set tie_count 0
set macro_area 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]

    # The floorplan gives every pin tied to a constant its own tie cell
    if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set loads 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$term isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] - 1}]
            }
        }
        set tie_extra [expr {$tie_extra + $area * max(0, $loads - 1)}]
        incr tie_count [expr {max(1, $loads)}]
    }
    if {[dict exists $::scan_twin [$master getName]]} {
        incr flop_count
        set twin [$db findMaster [dict get $::scan_twin [$master getName]]]
        set scan_extra [expr {$scan_extra + [master_area $twin] - $area}]
    }
}

# Core at the target utilization, snapped up to whole sites and rows
set utilization $::env(ENGINE_UTILIZATION)
set aspect $::env(ENGINE_ASPECT)
set site_width 0.48
set row_height 3.78
set used [expr {$cell_area + $scan_extra + $tie_extra + $macro_area}]
set core [expr {$used / $utilization}]
set width [expr {sqrt($core / $aspect)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height - 1e-6) * $row_height}]
set result [expr {$used / ($width * $height)}]

puts [format "cells            %6d, %10.1f um2" $cell_count $cell_area]
puts [format "flops            %6d, scan adds %10.1f um2" $flop_count $scan_extra]
puts [format "tie cells        %6d, adds      %10.1f um2" $tie_count $tie_extra]
puts [format "SRAM macros      %6d, %10.1f um2" $macro_count $macro_area]
puts [format "used area                %10.1f um2" $used]
puts [format "core at %.2f             %10.1f um2" $utilization $core]
puts [format "outline          %.2f x %.2f um, utilization %.4f" $width $height $result]

# The die adds a margin that keeps the edge rails' via stacks inside it
set margin_x $::env(ENGINE_MARGIN_X)
set margin_y $::env(ENGINE_MARGIN_Y)
set stream [open $::env(ENGINE_OUTLINE_FILE) w]
puts $stream [format "ENGINE_CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $stream [format "ENGINE_DIE_AREA = 0 0 %.2f %.2f" \
    [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
close $stream
puts [format "die              %.2f x %.2f um" \
    [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
