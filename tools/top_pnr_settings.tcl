# laypnr's own settings, which it keeps in the database. They are made at
# the floorplan and again before the clock tree, for databases placed
# without them.

# Its repairs also buffer nets against crosstalk from their neighbours,
# which no limit of ours asks for and which floods a top with buffers, so
# that cure is off.
set_signoff_parts -noise_cures 0

# Repair once rebuilt a cone of logic onto the mesh_n_rx_valid port beside
# its buffer, which sign-off's port buffer check fails, so every port keeps
# a buffer of its own.
set_opt_config -keep_port_buffers 1

utl::info FLW 950 "laypnr parts set: [get_signoff_parts]"
