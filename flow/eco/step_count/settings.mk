# Settings of the step count ECO's layout, by step

# Cone: the register beside which the count's new registers go, and how far
# from a register a gate of the release may stand and still be used again.
# Farther gates were copied: a release cell that drove a new wire of 900 um
# left the hub's read path 0.42 ns short, and its size is frozen.
export ECO_ANCHOR = u_barrier.parity$$_DFF_P_
ECO_ANCHOR_REGISTER = u_barrier.parity
ECO_REACH_UM = 400

# Release nets that the new cones must not read. The BAR select _07274_
# (nand2_2, net _00875_) is on the hub's read path from u_regs.hub_req and
# already drives 131 fF of wire. With an inverter for the new read legs on
# it, hub_rdata[12] fell from +0.860 to +0.589 ns at sign-off, so the legs
# now get a copy of its decode.
ECO_KEEP_LOADS = _00875_

# Repair: every end aims at 0.80 ns of functional setup slack in the
# router's timer, which reads the release's worst functional path 0.20 ns
# better than sign-off. With the BAR select decoded anew, 0.70, 0.80 and
# 0.85 ns gave +0.558, +0.617 and +0.628 ns at sign-off and 190, 200 and 214
# cells added (runs/top_step_count_2.rst). The ECO's ends aim at 0.10 ns of
# hold, where the release's repair used 0.05 ns.
export ECO_SETUP_MARGIN = 0.80
export ECO_HOLD_MARGIN = 0.10
export ECO_RELEASE_HOLD_MARGIN = 0.05

# Clock: a new register takes a leaf of the trunk that stands within reach
# and whose arrival lies within the window of the anchor's, or else a new
# leaf buffer on the parent of such a leaf. A reach of 0 gives every new
# register a new leaf, because loads added to the release's leaves delayed
# their registers (clock_scan.tcl). The limit is the largest difference
# between a new register's clock arrival and the anchor's, at either corner.
export ECO_LEAF_WINDOW = 0.015
export ECO_LEAF_REACH_UM = 0
export ECO_CLOCK_LIMIT = 0.05

# Scan: least setup slack, in ns at the slow corner, of the flop whose output
# takes the new segment's scan input
export ECO_SCAN_SLACK = 1.0
