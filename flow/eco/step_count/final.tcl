# Step count ECO, step 6: fill, and the database that the flow's final
# stage reads

source [file join [file dirname [info script]] common.tcl]

eco_read 5_repair
filler_placement [eco_read_list $::eco_layout/fill_masters.txt]
global_connect
check_placement -verbose

# Every cell that the ECO added, for the record and the picture
eco_write_list $::eco_work/added_cells.txt [lsort [lmap inst [eco_new_insts] {$inst getName}]]

eco_write 6_final
write_db $::env(ECO_FLOW_RESULTS)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_FLOW_RESULTS)/6_1_fill.sdc
