# Repair behind the clock tree
source $::env(ENGINE_FLOW_DIR)/timing_report.tcl

# Spare flops onto the ungated leaves of the new tree
source $::env(COMMON_FLOW_DIR)/spare_clock.tcl
spare_clock_attach 8

# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree exists, so they are read again
# here. The flow has unset SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
engine_timing_report 4_cts_before_repair

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
engine_timing_report 4_cts
