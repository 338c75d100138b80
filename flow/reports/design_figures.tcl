# Utilization, clock skew and insertion delay of one level's database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(FIGURES_CORNER)
switch $corner {
    slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
    fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_view.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_view.lib
if {$::env(FIGURES_ENGINE_LIB) ne ""} {
    read_liberty $::env(FIGURES_ENGINE_LIB)
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name $::env(FIGURES_NAME)

# utilization
# Fill cells hold no logic, so they are left out. Every flop in the
# database is already its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "figures %s %s: utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $name $corner [expr {($cell_area + $macro_area) / $core_area * 100}] $cell_area $macro_area $core_area]

# clock skew and latency at the registers
read_sdc $::env(FIGURES_SDC)
if {$::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
}
if {!$::env(FIGURES_CLOCK_TREE)} {
    puts "figures $name $corner: no clock tree yet, so no skew or latency"
    exit 0
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    puts "figures $name $corner: clock $clock_name"
    report_clock_latency -clock $clock_name -digits 3
    report_clock_skew -setup -clock $clock_name -digits 3
    report_clock_skew -hold -clock $clock_name -digits 3
}
