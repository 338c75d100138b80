# Scan replacement of the engine's flip-flops, after the floorplan and before the grid
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
scan_swap $::env(SCAN_ENABLE_PORT)
