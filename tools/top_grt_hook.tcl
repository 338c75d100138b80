# Before global routing: laypnr's settings, then the flow's own hook
source [file join [file dirname [info script]] top_pnr_settings.tcl]
source $::env(TOP_FLOW_DIR)/antenna_cells.tcl
