# Constraints of one mode as the final layout reads them

read_db $::env(HANDOFF_DB)
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the register nearest the mean clock
# arrival, which the written file names as each delay's reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_RESOLVED_SDC)
