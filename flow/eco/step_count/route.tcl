# Step count ECO, step 4: incremental route of the nets that the edits touched

source [file join [file dirname [info script]] common.tcl]

eco_read 3_clock
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/top/fastroute.tcl

# The routers weigh slack only with timing loaded
eco_read_libraries
eco_read_constraints
read_spef $::env(ECO_START_SPEF)

set touched {}
foreach stage {1_cone 2_place 3_clock} {
    foreach name [eco_read_list $::eco_layout/$stage.nets] {
        dict set touched $name 1
    }
}
eco_route_nets [dict keys $touched] 4_route
eco_write 4_route
