# smc_engine partition, memory BIST mode

# The BIST collar runs on the core clock, and a run can start in functional
# operation, so the mode takes the functional clocks, case analysis and port
# budgets.
source [file join [file dirname [file normalize [info script]]] smc_engine.func.sdc]
