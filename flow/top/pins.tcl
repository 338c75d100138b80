# Top pins from the committed pin list
# They are fixed ahead of the flow's own pin placement, which then finds no
# pin left to place.

source [file join [file dirname [info script]] .. common listed_pins.tcl]
place_listed_pins $::env(TOP_FLOW_DIR)/pin_list.tsv
