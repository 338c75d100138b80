# Settings of the credit error patch on release 1.3's top, by step

# Patch: the cells of a spare cluster and nothing else. The tie cell is
# left out, since every cluster needs its own to hold its unused inputs.
export ECO_PATCH = $(ECO_PROJECT)/flow/eco/credit_error/patch.txt
export ECO_SPARE_CELLS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
    sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1

# Patch flops (the links' flags and was_up): spare flops that hang straight
# on an ungated leaf of the spine's tree. The far spares behind
# clknet_spare_* are two clock buffers later, and the scan shift into one
# such flop had held the top's hold to +0.047 ns. Each flop's clock must
# arrive within the limit of its anchor, a register of its link, at the slow
# and the fast corner alike.
export ECO_FLAG_FLOPS = spare_s13_flop_1 spare_s13_flop_2 spare_s20_flop_1 spare_s20_flop_2 \
    spare_s15_flop_1 spare_s15_flop_2 spare_s03_flop_1 spare_s03_flop_2 \
    spare_s11_flop_1 spare_s11_flop_2
export ECO_FLAG_CLOCK_LIMIT = 0.05

# A patch flop is chosen only within 0.03 ns of its anchor on the release's
# extraction, which leaves 0.02 ns of the limit to the route and to
# sign-off's own extraction. Of the flops so near, the one that gives the
# patch the least wire is taken.
export ECO_FLAG_CLOCK_AIM = 0.03

# Core reset: the patch takes it from a net of the tree behind the test
# bypass mux of this synchronizer, which every link register reads. A net
# of the tree is used only below the Liberty fanout limit of 8.
export ECO_RESET_SYNCHRONIZER = u_core_reset.second_stage$$_DFF_P_
export ECO_RESET_FANOUT = 8

# Reset nets that take no new load. net3382 runs on Metal4 a long way before
# it reaches Metal5, and a spare gate on it broke the antenna rule on Metal4
# (cumulative ratio 259 against 200), which the router cannot mend on wires
# that it must keep.
export ECO_RESET_AVOID = net3382

# Spares that the patch leaves free. The route showed one shut in although
# the access trial, which joins a cluster's outputs in pairs, found it
# clear: the output of spare_s19_nand2_2 shorted with u_xbar.g_output[4].u_output.last_grant[2]
# on Metal2 in every route that took it. The NOR2 spares of s00 lie among
# the AXI4-Lite inputs' wires: with the port's busy OR there, the core reset
# ran 125 um on Metal4 beside s_axil_wdata[0]'s input wire and moved that
# input's setup arc by 0.050 ns.
export ECO_SPARE_AVOID = spare_s19_nand2_2 spare_s00_nor2_1 spare_s00_nor2_2

# Spare choice: a patch cell takes the free spare of its type that gives its
# nets the least wire, then every cell is tried again at every free spare
# and in a swap with its like until a round gains nothing.
export ECO_PLACE_ROUNDS = 20

# The old data nets of the rewired registers are driven by release gates of
# drive 1, behind the core reset, which arrives last. At equal weight the
# old count bit 0 of the south link drove 0.08 pF to spares 130 to 250 um
# away and its end lost 2.6 ns, so these nets, and the new ones that feed
# the rewired pins, count eight times.
export ECO_DATA_NET_WEIGHT = 8

# Nets that count as much. A branch on a link's count bits: the count flops
# drive the credit check, and a branch of 200 um on the south bit forced the
# router to move its old wiring at the flop. The nets of each link's own
# logic: the chain from credit_returned through the full-count term to the
# count's sum runs eight cells deep in drive-1 spares, and with every net
# counted alike the route spread it over clusters 500 um apart, which left
# the north flag +0.017 ns and the north count +0.327 ns after the route.
# The branch on flit_sent (out_valid's D) counts as much too, since that
# net ends the arbiter's paths into the output flit registers. Only the
# flag's clear from the hub, the flag's way back to the hub's read data and
# the register behind flit_sent may run long.
ECO_LINK_NETS = returned returned_n count_one count_two full was_up was_up_n up_full_n spurious kept \
    both count0_n counted_n sum_or sum_nand not_set flag_next sent_before was_up_next
export ECO_HEAVY_SIGNALS = u_link_north.credits[1]$$_DFF_P_/Q u_link_south.credits[1]$$_DFF_P_/Q \
    u_link_north.credits[0]$$_DFF_P_/Q u_link_south.credits[0]$$_DFF_P_/Q \
    rebuffer7097/X _13380_/Y _13372_/Y _13525_/Y _13524_/Y \
    u_xbar.g_output[4].u_output.out_valid$$_DFF_P_/D u_xbar.g_output[5].u_output.out_valid$$_DFF_P_/D \
    $(addprefix north_,$(ECO_LINK_NETS)) $(addprefix south_,$(ECO_LINK_NETS))

# Timing before the route, on sign-off's extraction corners: the release's
# extraction times 1.12 at the slow corner and 0.88 at the fast one. New and
# changed nets get a tree along their pins, and a net that only gains loads
# keeps its extraction with a branch from its nearest pin. The wire values
# are the platform's (setRC.tcl, signal wires), nominal.
export ECO_SLOW_FACTOR = 1.12
export ECO_FAST_FACTOR = 0.88
export ECO_WIRE_OHM_PER_UM = 2.07259
export ECO_WIRE_FF_PER_UM = 0.173072

# Bounds on every end that a touched net reaches. Setup keeps sign-off's
# goal of +0.567 ns with 0.03 ns for the route's detours, and hold keeps
# the plan's +0.05 ns. An end that the patch drives itself needs 0.10 ns of
# hold, because its wires are still a guess; short of that it gets a spare
# inverter pair.
export ECO_SETUP_FLOOR = 0.60
export ECO_HOLD_FLOOR = 0.05
export ECO_HOLD_MARGIN = 0.10

# Bounds after the route: sign-off's goals, on every end alike, since the
# wires are now the router's
export ECO_ROUTED_SETUP_FLOOR = 0.567
export ECO_ROUTED_HOLD_FLOOR = 0.05
