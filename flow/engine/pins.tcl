# Engine pins from the committed pin list

source $::env(COMMON_FLOW_DIR)/listed_pins.tcl
place_listed_pins $::env(ENGINE_FLOW_DIR)/pin_list.tsv
