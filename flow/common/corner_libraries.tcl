# Cell and SRAM views of one corner ($corner), read with their LEFs
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
    slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C; set volts 1.08; set degrees 125 }
    typ { set cell_view typ_1p20V_25C; set sram_view typ_1p20V_25C; set volts 1.20; set degrees 25 }
    fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C; set volts 1.32; set degrees -40 }
    default { error "unknown corner $corner" }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach bank {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $sram/lef/$bank.lef
    read_liberty $sram/lib/${bank}_$sram_view.lib
}
