# Settings of the step count ECO's layout, by step

# Cone: the register beside which the count's new registers go, and how far
# from a register a gate of the release may stand and still be used again.
# Farther gates were copied: a release cell that drove a new wire of 900 um
# left the hub's read path 0.42 ns short, and its size is frozen.
export ECO_ANCHOR = u_barrier.parity$$_DFF_P_
ECO_ANCHOR_REGISTER = u_barrier.parity
ECO_REACH_UM = 150

# Repair: the ECO's ends aim 0.65 ns of setup slack past the constraints,
# above the sign-off goal of +0.594 ns, and 0.10 ns of hold, where the
# release's repair used 0.05 ns (doc/timing.rst).
export ECO_SETUP_MARGIN = 0.65
export ECO_HOLD_MARGIN = 0.10
export ECO_RELEASE_HOLD_MARGIN = 0.05

# Clock: largest difference between a new register's clock arrival and the
# anchor's, at either corner
export ECO_CLOCK_LIMIT = 0.05
