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

# north link: a credit at a count of two is spurious. The count is cleared
# whenever the link leaves UP, so a full count is only seen in UP. The count
# and state flops drive the credit check, so the patch reads the link's own
# full-count decode and the buffered copy of credit_returned, which have
# slack to spare, and loads neither.
gate north_returned_n       sg13g2_inv_1   A rebuffer7097/X
gate north_drop             sg13g2_nor2_1  A north_returned_n B _13525_/Y

# north link: the count's next state ends in a NOR3 for bit 0, whose B is
# the inverted sum bit, and an AOI21 for bit 1, whose A1 is the inverted
# sum bit; the other inputs hold it at 2 outside UP and at 0 in reset or on
# leaving UP. At a spurious credit the sum 3 - flit_sent must become
# 2 - flit_sent. Bit 0 then turns over, so B passes an XOR with the drop,
# and the inverted bit 1 becomes flit_sent, which B holds at that point, so
# a mux hands B to A1. The core reset's late path to the flops stays as it
# was.
gate north_sum0_n           sg13g2_xor2_1  A u_link_north.credits[0]$_DFF_P_/D<B B north_drop
gate north_sum1_n           sg13g2_mux2_1  A0 u_link_north.credits[1]$_DFF_P_/D<A1 A1 u_link_north.credits[0]$_DFF_P_/D<B S north_drop
rewire u_link_north.credits[0]$_DFF_P_/D<B north_sum0_n
rewire u_link_north.credits[1]$_DFF_P_/D<A1 north_sum1_n

# north link: sticky flag, cleared by a write of one to LINKST bit 10
gate north_not_clear        sg13g2_nand2_1 A hub_linkst_write B u_regs.write_data[10]$_DFFE_PP_/Q
gate north_not_set          sg13g2_a21oi_1 A1 north_flag A2 north_not_clear B1 north_drop
gate north_flag_next        sg13g2_nor2_1  A north_not_set B core_reset
flop north_flag north_flag_next u_link_north.credit_returned$_DFF_P_ u_link_north.credit_error

# south link, as the north; its credit_returned has no buffered copy and
# takes a spare buffer
tap  south_returned         u_link_south.credit_returned$_DFF_P_/Q
gate south_returned_n       sg13g2_inv_1   A south_returned
gate south_drop             sg13g2_nor2_1  A south_returned_n B _13524_/Y

gate south_sum0_n           sg13g2_xor2_1  A u_link_south.credits[0]$_DFF_P_/D<B B south_drop
gate south_sum1_n           sg13g2_mux2_1  A0 u_link_south.credits[1]$_DFF_P_/D<A1 A1 u_link_south.credits[0]$_DFF_P_/D<B S south_drop
rewire u_link_south.credits[0]$_DFF_P_/D<B south_sum0_n
rewire u_link_south.credits[1]$_DFF_P_/D<A1 south_sum1_n

gate south_not_clear        sg13g2_nand2_1 A hub_linkst_write B u_regs.write_data[11]$_DFFE_PP_/Q
gate south_not_set          sg13g2_a21oi_1 A1 south_flag A2 south_not_clear B1 south_drop
gate south_flag_next        sg13g2_nor2_1  A south_not_set B core_reset
flop south_flag south_flag_next u_link_south.credit_returned$_DFF_P_ u_link_south.credit_error
