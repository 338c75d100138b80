# Netlist and estimated parasitics of a placed level, for flat timing

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl

write_verilog $::env(VIEW_NETLIST)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
if {![file exists $::env(VIEW_SPEF)] || [file size $::env(VIEW_SPEF)] == 0} {
    error "no parasitics written to $::env(VIEW_SPEF)"
}
