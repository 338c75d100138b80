# Top and engine netlists linked into one design, with each level's SPEF
# Each engine instance links to the engine's own netlist, so the engines'
# abstract and its timing views play no part here. The linker gives each
# copy a module of its own (smc_engine_u_engine1 and so on).

read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tororo_smc

set engines {u_engine0 u_engine1 u_engine2 u_engine3}
foreach engine $engines {
    set cell [get_cells $engine]
    if {[llength $cell] != 1 || ![string match smc_engine* [get_property $cell ref_name]]} {
        error "$engine is not linked to the engine's netlist"
    }
}

read_spef $::env(TOP_SPEF)
foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
}
