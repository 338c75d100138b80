# Scan twins of the plain flip-flops of sg13g2_stdcell
# Each twin keeps the plain flop's D, CLK, RESET_B and Q pins and adds SCD
# (scan data) and SCE (scan enable).

set ::scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_lockup_cell sg13g2_dllrq_1
