# Before the clock tree

source $::env(COMMON_FLOW_DIR)/spare_clock.tcl
spare_clock_detach
