# Scan flops for the top's own registers, before the power grid exists
source [file join $::env(TOP_FLOW_DIR) .. common scan_swap.tcl]
scan_swap scan_en
