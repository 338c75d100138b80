# Timing model of a routed level at one corner, and its LEF abstract

read_db $::env(HANDOFF_DB)
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# constraints
# The SDC has no driving cells, because the clock port's driver would
# otherwise go into every clock-to-output and hold figure of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(HANDOFF_NAME) -cell_name $::env(HANDOFF_NAME) $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
