# Tororo-SMC top, memory BIST mode

# A BIST run starts from mbist_mode or from a register write, so it runs
# under the functional clocks, case analysis and port budgets.
source [file join [file dirname [file normalize [info script]]] tororo_smc.func.sdc]
