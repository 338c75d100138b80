# Registers that the credit error patch explains
changed u_link_north.credits[1:0]
changed u_link_south.credits[1:0]
new u_link_north.credit_error
new u_link_south.credit_error
new u_link_north.was_up
new u_link_south.was_up
new u_link_north.sent_before
new u_link_south.sent_before
changed u_csr_hub.hub_rdata[11:10]
changed u_cfg_reset.first_stage
changed u_cfg_reset.second_stage
changed u_mbist.mode_seen
changed u_mbist.mode_before
changed u_regs.s_axil_awready
changed u_regs.s_axil_wready
changed u_regs.s_axil_arready
changed u_regs.is_write
changed u_regs.state[0]
