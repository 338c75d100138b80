# laypnr's own options for the repair of the step count ECO: hold repair
# pads only the ends that miss their margin, as in the top's own flow
set ::eco_repair_options {-hold_missed_only}

# The detailed router routes these nets first and moves them last
proc eco_route_guard {nets} {
    return [list -first_nets $nets]
}
