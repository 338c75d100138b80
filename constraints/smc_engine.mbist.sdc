# smc_engine partition, memory BIST mode

# The collar runs on the core clock while the rest of the engine stands, so
# the mode takes the functional clocks, case analysis and port budgets.
source [file join [file dirname [file normalize [info script]]] smc_engine.func.sdc]
