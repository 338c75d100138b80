# Engine power grid: Metal1 rails, Metal5 horizontal and TopMetal1 vertical
# straps over the whole engine, and Metal5 straps across each SRAM's Metal4
# supply pins. No ring, because the top feeds the TopMetal1 strap ends.

source $::env(ENGINE_FLOW_DIR)/geometry.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# pdngen measures a strap's offset to its centre line.
set width [dict get [engine_geometry] width]
set topmetal_offset [engine_topmetal_first $width]
set topmetal_count [engine_topmetal_count $width]
set metal5_offset [engine_metal5_first]
set metal5_spacing [expr {[engine_metal5_offset] - $::engine_metal5_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::engine_metal5_width -starts_with POWER \
    -pitch $::engine_metal5_pitch -spacing $metal5_spacing -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $::engine_topmetal_width -nets VDD \
    -pitch $::engine_topmetal_pitch -offset $topmetal_offset \
    -number_of_straps [expr {$topmetal_count + 1}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $::engine_topmetal_width -nets VSS \
    -pitch $::engine_topmetal_pitch -offset [expr {$topmetal_offset + $::engine_topmetal_pitch / 2.0}] \
    -number_of_straps $topmetal_count -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
set sram_offset [expr {$::engine_sram_metal5_pitch / 4.0}]
set sram_spacing [expr {$::engine_sram_metal5_pitch / 2.0 - $::engine_sram_metal5_width}]
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {0 0} \
    -cells [list $::env(ENGINE_POINTER_BANK) $::env(ENGINE_FANOUT_BANK)]
add_pdn_stripe -grid sram -layer Metal5 -width $::engine_sram_metal5_width -starts_with POWER \
    -pitch $::engine_sram_metal5_pitch -spacing $sram_spacing -offset $sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
