// Scan shift of the top netlist with its four engine netlists

`timescale 1ns/1ps

module tororo_smc_scan_tb;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: test mode and scan enable high, both resets released. Every
  // functional input is held at 0.
  tororo_smc dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .cfg_rst_n         (1'b1),
    .cfg_phase         (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_mode        (1'b0),
    .mbist_done        (),
    .mbist_fail        (),
    .core0_spike_valid (1'b0),
    .core0_spike_id    (9'd0),
    .core0_spike_ready (),
    .core0_axon_valid  (),
    .core0_axon_id     (),
    .core0_axon_ready  (1'b0),
    .core0_step        (),
    .core0_done        (1'b0),
    .core1_spike_valid (1'b0),
    .core1_spike_id    (9'd0),
    .core1_spike_ready (),
    .core1_axon_valid  (),
    .core1_axon_id     (),
    .core1_axon_ready  (1'b0),
    .core1_step        (),
    .core1_done        (1'b0),
    .core2_spike_valid (1'b0),
    .core2_spike_id    (9'd0),
    .core2_spike_ready (),
    .core2_axon_valid  (),
    .core2_axon_id     (),
    .core2_axon_ready  (1'b0),
    .core2_step        (),
    .core2_done        (1'b0),
    .core3_spike_valid (1'b0),
    .core3_spike_id    (9'd0),
    .core3_spike_ready (),
    .core3_axon_valid  (),
    .core3_axon_id     (),
    .core3_axon_ready  (1'b0),
    .core3_step        (),
    .core3_done        (1'b0),
    .mesh_n_tx_valid   (),
    .mesh_n_tx_flit    (),
    .mesh_n_tx_credit  (1'b0),
    .mesh_n_tx_up      (1'b0),
    .mesh_n_rx_valid   (1'b0),
    .mesh_n_rx_flit    (96'd0),
    .mesh_n_rx_credit  (),
    .mesh_n_rx_up      (),
    .mesh_s_tx_valid   (),
    .mesh_s_tx_flit    (),
    .mesh_s_tx_credit  (1'b0),
    .mesh_s_tx_up      (1'b0),
    .mesh_s_rx_valid   (1'b0),
    .mesh_s_rx_flit    (96'd0),
    .mesh_s_rx_credit  (),
    .mesh_s_rx_up      (),
    .bar_step          (1'b0),
    .bar_done          (),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (),
    .s_axil_awaddr     (16'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_bvalid     (),
    .s_axil_bready     (1'b0),
    .s_axil_bresp      (),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (),
    .s_axil_araddr     (16'd0),
    .s_axil_rvalid     (),
    .s_axil_rready     (1'b0),
    .s_axil_rdata      (),
    .s_axil_rresp      ()
  );

endmodule
