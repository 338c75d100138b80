# laypnr's own settings. The first two are kept in the database and are
# made at the floorplan and again before the clock tree, for databases
# placed without them. The last holds for the session, so it is made before
# the clock tree and before global routing, the two steps that repair.

# Its repairs also buffer nets against crosstalk from their neighbours,
# which no limit of ours asks for and which floods a top with buffers, so
# that cure is off.
set_signoff_parts -noise_cures 0

# Repair once rebuilt a cone of logic onto the mesh_n_rx_valid port beside
# its buffer, which sign-off's port buffer check fails, so every port keeps
# a buffer of its own.
set_opt_config -keep_port_buffers 1

utl::info FLW 950 "laypnr parts set: [get_signoff_parts]"

# Hold repair keeps slack in hand, by default, also at ends that already
# meet the hold margin. On global routes that put 841 buffers on the paths
# from the engines' outputs after 64 had lifted every end over the margin,
# and sign-off's fast corner gives those ends 0.05 ns or more without any.
# The flow's repair calls therefore pad only the ends that miss.
if {[info commands repair_timing_helper] ne "" && [info commands stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
    proc repair_timing_helper {args} {
        stock_repair_timing_helper -hold_missed_only {*}$args
    }
}
