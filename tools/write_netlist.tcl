# laypnr -exit -no_init tools/write_netlist.tcl, with LAYOUT_DB and NETLIST set

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
