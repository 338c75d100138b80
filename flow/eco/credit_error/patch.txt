# Credit error patch of release 1.3's top, in spare cells only
#
# gate NAME CELL PIN SIGNAL ...   a spare gate; its output is the new signal NAME
# tap NAME SIGNAL                 a spare sg13g2_buf_4 beside the driver of SIGNAL
# flop NAME DATA ANCHOR REGISTER  a spare flop clocked like register ANCHOR that
#                                 stands for the target's REGISTER; D takes DATA,
#                                 and its Q net is the signal NAME
# rewire INSTANCE/PIN SIGNAL      a release pin moves to SIGNAL
#
# A signal is a name given above, INSTANCE/PIN for the net on that pin in
# release 1.3, INSTANCE/PIN<IN for the net on input IN of the gate that
# drives that pin, or core_reset for a net of the core reset's tree that is
# high in reset.

# hub: accepted LINKST request, decoded apart from the read path's select
gate hub_not_idle_request   sg13g2_nand2_1 A u_csr_hub.state[0]$_DFF_P_/Q B u_regs.hub_req$_DFFE_PP_/Q
gate hub_accept             sg13g2_nor2_1  A hub_not_idle_request B u_csr_hub.state[1]$_DFF_P_/Q
gate hub_low_register       sg13g2_nor2_1  A u_regs.address[13]$_DFFE_PP_/Q B u_regs.address[2]$_DFFE_PP_/Q
gate hub_not_index3         sg13g2_nand2_1 A u_regs.address[1]$_DFFE_PP_/Q B u_regs.address[0]$_DFFE_PP_/Q
gate hub_not_accept_low     sg13g2_nand2_1 A hub_accept B hub_low_register
gate hub_linkst_accept      sg13g2_nor2_1  A hub_not_index3 B hub_not_accept_low
gate hub_not_linkst_write   sg13g2_nand2_1 A hub_linkst_accept B u_regs.is_write$_DFFE_PP_/Q
gate hub_linkst_write       sg13g2_inv_1   A hub_not_linkst_write

# hub: the flags load LINKST bits 10 and 11; the old data is 0 whenever a
# register read is accepted, so a mux on the accept is exact
gate hub_next_data10        sg13g2_mux2_1  A0 u_csr_hub.hub_rdata[10]$_DFFE_PP_/D A1 north_flag S hub_linkst_accept
gate hub_next_data11        sg13g2_mux2_1  A0 u_csr_hub.hub_rdata[11]$_DFFE_PP_/D A1 south_flag S hub_linkst_accept
rewire u_csr_hub.hub_rdata[10]$_DFFE_PP_/D hub_next_data10
rewire u_csr_hub.hub_rdata[11]$_DFFE_PP_/D hub_next_data11

# north link: a credit is judged on the count and state of the cycle in
# which it was at the port. The count of that cycle is credits plus the flit
# sent in it (sent_before), and the link was UP in it when was_up is set.
# full is only read together with credit_returned, so its count-of-one term
# takes the inverted count bit 0 from the sum's NAND of credits[0] and
# credit_returned, and the count-of-two term is the link's own decode. The
# count flops drive the credit check, so each takes one new load only, a
# spare beside it.
gate north_returned_n       sg13g2_inv_1   A rebuffer7097/X
gate north_count_one        sg13g2_nor2_1  A u_link_north.credits[1]$_DFF_P_/Q B _13380_/Y
gate north_count_two        sg13g2_inv_1   A _13525_/Y
gate north_full             sg13g2_mux2_1  A0 north_count_two A1 north_count_one S north_sent_before
gate north_was_up_n         sg13g2_inv_1   A north_was_up
gate north_up_full_n        sg13g2_nand2_1 A north_was_up B north_full
gate north_spurious         sg13g2_nor2_1  A north_returned_n B north_up_full_n
gate north_kept             sg13g2_o21ai_1 A1 north_was_up_n A2 north_full B1 rebuffer7097/X

# north link: UP and flit_sent in the cycle before, cleared in reset. The
# output register out_valid holds flit_sent too, but its net runs to the
# north pins on TopMetal1, above the route's layers, so the link takes a
# register of its own; the inverter sits at flit_sent's wire.
gate north_was_up_next      sg13g2_nor2_1  A u_link_north.credits[0]$_DFF_P_/D<A B core_reset
flop north_was_up north_was_up_next u_link_north.state[1]$_DFF_P_ u_link_north.was_up
gate north_sent_n           sg13g2_inv_1   A u_xbar.g_output[4].u_output.out_valid$_DFF_P_/D
gate north_sent_next        sg13g2_nor2_1  A north_sent_n B core_reset
flop north_sent_before north_sent_next u_link_north.credit_returned$_DFF_P_ u_link_north.sent_before

# north link: the count's sum reads credit_returned only through the OR
# (_07174_) and NAND (_13380_) of it with credits[0], whose outputs feed the
# sum's NAND (_13381_) and AOI22 (_13385_). Those four inputs now take the
# same terms of the counted credit, credit_returned unless the credit is
# dropped. The terms come from early registers, ahead of flit_sent, which
# still arrives last. The OR ends the credit check's path into the
# crossbar's arbiter, so the new OR is built from credits[0] and takes no
# load from it. The count's clear was the core reset or the state leaving
# UP, and is now the core reset alone, so that the count runs on through
# the last UP cycle.
gate north_both             sg13g2_inv_1   A _13380_/Y
gate north_count0_n         sg13g2_inv_1   A u_link_north.credits[0]$_DFF_P_/Q
gate north_counted_n        sg13g2_nand2_1 A rebuffer7097/X B north_kept
gate north_sum_or           sg13g2_nand2_1 A north_count0_n B north_counted_n
gate north_sum_nand         sg13g2_nand2_1 A north_both B north_kept
rewire _13381_/A north_sum_or
rewire _13385_/B1 north_sum_or
rewire _13381_/B north_sum_nand
rewire _13385_/A2 north_sum_nand
rewire u_link_north.credits[0]$_DFF_P_/D<C core_reset
rewire u_link_north.credits[1]$_DFF_P_/D<B1 core_reset

# north link: sticky flag, cleared by a write of one to LINKST bit 10
gate north_not_clear        sg13g2_nand2_1 A hub_linkst_write B u_regs.write_data[10]$_DFFE_PP_/Q
gate north_not_set          sg13g2_a21oi_1 A1 north_flag A2 north_not_clear B1 north_spurious
gate north_flag_next        sg13g2_nor2_1  A north_not_set B core_reset
flop north_flag north_flag_next u_link_north.credit_returned$_DFF_P_ u_link_north.credit_error

# south link, as the north; its credit_returned has no buffered copy and
# takes a spare buffer
tap  south_returned         u_link_south.credit_returned$_DFF_P_/Q
gate south_returned_n       sg13g2_inv_1   A south_returned
gate south_count_one        sg13g2_nor2_1  A u_link_south.credits[1]$_DFF_P_/Q B _13372_/Y
gate south_count_two        sg13g2_inv_1   A _13524_/Y
gate south_full             sg13g2_mux2_1  A0 south_count_two A1 south_count_one S south_sent_before
gate south_was_up_n         sg13g2_inv_1   A south_was_up
gate south_up_full_n        sg13g2_nand2_1 A south_was_up B south_full
gate south_spurious         sg13g2_nor2_1  A south_returned_n B south_up_full_n
gate south_kept             sg13g2_o21ai_1 A1 south_was_up_n A2 south_full B1 south_returned

gate south_was_up_next      sg13g2_nor2_1  A u_link_south.credits[0]$_DFF_P_/D<A B core_reset
flop south_was_up south_was_up_next u_link_south.state[1]$_DFF_P_ u_link_south.was_up
gate south_sent_n           sg13g2_inv_1   A u_xbar.g_output[5].u_output.out_valid$_DFF_P_/D
gate south_sent_next        sg13g2_nor2_1  A south_sent_n B core_reset
flop south_sent_before south_sent_next u_link_south.state[1]$_DFF_P_ u_link_south.sent_before

gate south_both             sg13g2_inv_1   A _13372_/Y
gate south_count0_n         sg13g2_inv_1   A u_link_south.credits[0]$_DFF_P_/Q
gate south_counted_n        sg13g2_nand2_1 A south_returned B south_kept
gate south_sum_or           sg13g2_nand2_1 A south_count0_n B south_counted_n
gate south_sum_nand         sg13g2_nand2_1 A south_both B south_kept
rewire _13373_/A south_sum_or
rewire _13377_/B1 south_sum_or
rewire _13373_/B south_sum_nand
rewire _13377_/A2 south_sum_nand
rewire u_link_south.credits[0]$_DFF_P_/D<C core_reset
rewire u_link_south.credits[1]$_DFF_P_/D<B1 core_reset

gate south_not_clear        sg13g2_nand2_1 A hub_linkst_write B u_regs.write_data[11]$_DFFE_PP_/Q
gate south_not_set          sg13g2_a21oi_1 A1 south_flag A2 south_not_clear B1 south_spurious
gate south_flag_next        sg13g2_nor2_1  A south_not_set B core_reset
flop south_flag south_flag_next u_link_south.credit_returned$_DFF_P_ u_link_south.credit_error

# register port: its reset synchronizer on cfg_clk retimes the divider
# synchronizer's second stage in place of the pin, which the test bypass
# multiplexer still takes. The second stage also takes it, so that the port
# enters reset at the first cfg_clk edge and leaves it at the second.
rewire u_cfg_reset.first_stage$_DFF_P_/D u_divider_reset.second_stage$_DFF_P_/Q
gate port_reset_both_n      sg13g2_nand2_1 A u_cfg_reset.first_stage$_DFF_P_/Q B u_divider_reset.second_stage$_DFF_P_/Q
gate port_reset_both        sg13g2_inv_1   A port_reset_both_n
rewire u_cfg_reset.second_stage$_DFF_P_/D port_reset_both

# BIST controller: a rise of mbist_mode is judged against the run of the
# cycle in which it was sampled, and in reset mode_seen samples the pin and
# mode_before is set. mode_before's AND2 (_13551_) of the core reset now
# takes the NOR of mode_seen and running, and an inverter behind it gives
# the flop the core reset or mode_seen or running. mode_seen's AND2
# (_13552_) of the core reset and the pin takes the tie-high of the flop's
# own RESET_B in place of the reset, so the pin keeps its cell, its wire and
# its arcs. With the pin on both inputs, its hold arc had moved 0.075 ns.
gate mbist_idle_low         sg13g2_nor2_1  A u_mbist.mode_seen$_DFF_P_/Q B u_mbist.running$_DFFE_PP_/Q
rewire _13551_/B mbist_idle_low
gate mbist_before_next      sg13g2_inv_1   A _13551_/X
rewire u_mbist.mode_before$_DFF_P_/D mbist_before_next
rewire _13552_/A u_mbist.mode_seen$_DFF_P_/RESET_B

# register port: a core-domain request is admitted only while the hub is
# idle and the synchronized core reset is released. The hub's busy flag is
# set one clk edge after that reset asserts, so both admission NANDs, of the
# write (_07509_) and of the read (_12012_), take the OR of the flag and the
# core reset in place of the flag.
gate port_core_open         sg13g2_nor2_1  A u_csr_hub.hub_busy$_DFF_P_/Q B core_reset
gate port_core_busy         sg13g2_inv_1   A port_core_open
rewire _07509_/A port_core_busy
rewire _12012_/A port_core_busy
