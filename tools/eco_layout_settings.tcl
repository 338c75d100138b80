# laypnr's own options for the repair of the step count ECO: hold repair
# pads only the ends that miss their margin, as in the top's own flow
set ::eco_repair_options {-hold_missed_only}

