# Repair behind the clock tree

# Trunk of the top to the engines' mean arrival
source $::env(TOP_FLOW_DIR)/clock_trim.tcl

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again. The
# flow has unset SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(TOP_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slack before repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper

# The timing-driven placement and the repair can rewrite a gate's loads and
# leave the gate driving nothing (one inverter in the control hub). Such
# cells are removed so that every placed cell serves the function.
eliminate_dead_logic
detailed_placement
check_placement -verbose

set ::env(TOP_STAGE_NAME) cts
source $::env(TOP_FLOW_DIR)/stage_report.tcl
