// Four-state reset run of tororo_smc: every control output known after reset

`timescale 1ns/1ps

module tororo_smc_xcheck_tb;
  import xcheck_pkg::*;

  logic clk;
  logic rst_n;
  logic bar_step;
  logic arvalid;

  logic        core_spike_ready [4];
  logic [3:0]  core_axon_valid [4];
  logic [47:0] core_axon_id [4];
  logic        core_step [4];
  logic        mesh_n_tx_valid, mesh_n_rx_credit, mesh_n_rx_up;
  logic        mesh_s_tx_valid, mesh_s_rx_credit, mesh_s_rx_up;
  logic [95:0] mesh_n_tx_flit, mesh_s_tx_flit;
  logic        bar_done, cfg_phase, mbist_done, mbist_fail;
  logic        awready, wready, bvalid, arready, rvalid;
  logic [1:0]  bresp, rresp;
  logic [31:0] rdata;
  logic [7:0]  scan_out;

  // The check starts halfway through the reset, once both synchronizers and
  // the divider have seen enough edges to clear. ARREADY is a cfg_clk
  // register, so the read is taken at the end of a cycle in which it and
  // cfg_phase are high. Both resets are released together.
  xcheck_driver #(
    .NAME          ("tororo_smc"),
    .ACK_NAME      ("ARREADY"),
    .ACTIVE        ("core0_step core3_step s_axil_arready s_axil_rvalid"),
    .FIRST_CHECKED (8),
    .RELEASE_DELAY (2ns)
  ) u_driver (
    .clk      (clk),
    .rst_n    (rst_n),
    .bar_step (bar_step),
    .request  (arvalid),
    .ack      (cfg_phase && arready)
  );

  // idle inputs, test mode off
  tororo_smc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (rst_n),
    .cfg_phase         (cfg_phase),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .mbist_mode        (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .core0_spike_valid (1'b0),
    .core0_spike_id    (9'd0),
    .core0_spike_ready (core_spike_ready[0]),
    .core0_axon_valid  (core_axon_valid[0]),
    .core0_axon_id     (core_axon_id[0]),
    .core0_axon_ready  (1'b1),
    .core0_step        (core_step[0]),
    .core0_done        (1'b0),
    .core1_spike_valid (1'b0),
    .core1_spike_id    (9'd0),
    .core1_spike_ready (core_spike_ready[1]),
    .core1_axon_valid  (core_axon_valid[1]),
    .core1_axon_id     (core_axon_id[1]),
    .core1_axon_ready  (1'b1),
    .core1_step        (core_step[1]),
    .core1_done        (1'b0),
    .core2_spike_valid (1'b0),
    .core2_spike_id    (9'd0),
    .core2_spike_ready (core_spike_ready[2]),
    .core2_axon_valid  (core_axon_valid[2]),
    .core2_axon_id     (core_axon_id[2]),
    .core2_axon_ready  (1'b1),
    .core2_step        (core_step[2]),
    .core2_done        (1'b0),
    .core3_spike_valid (1'b0),
    .core3_spike_id    (9'd0),
    .core3_spike_ready (core_spike_ready[3]),
    .core3_axon_valid  (core_axon_valid[3]),
    .core3_axon_id     (core_axon_id[3]),
    .core3_axon_ready  (1'b1),
    .core3_step        (core_step[3]),
    .core3_done        (1'b0),
    .mesh_n_tx_valid   (mesh_n_tx_valid),
    .mesh_n_tx_flit    (mesh_n_tx_flit),
    .mesh_n_tx_credit  (1'b0),
    .mesh_n_tx_up      (1'b0),
    .mesh_n_rx_valid   (1'b0),
    .mesh_n_rx_flit    (96'd0),
    .mesh_n_rx_credit  (mesh_n_rx_credit),
    .mesh_n_rx_up      (mesh_n_rx_up),
    .mesh_s_tx_valid   (mesh_s_tx_valid),
    .mesh_s_tx_flit    (mesh_s_tx_flit),
    .mesh_s_tx_credit  (1'b0),
    .mesh_s_tx_up      (1'b0),
    .mesh_s_rx_valid   (1'b0),
    .mesh_s_rx_flit    (96'd0),
    .mesh_s_rx_credit  (mesh_s_rx_credit),
    .mesh_s_rx_up      (mesh_s_rx_up),
    .bar_step          (bar_step),
    .bar_done          (bar_done),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (16'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (wready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_araddr     (16'd0),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (1'b1),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp)
  );

  task automatic check_outputs(int cycle, bit counted);
    for (int k = 0; k < 4; k++) begin
      expect_known($sformatf("core%0d_spike_ready", k), core_spike_ready[k], cycle, counted);
      expect_known($sformatf("core%0d_axon_valid", k), core_axon_valid[k], cycle, counted);
      expect_known($sformatf("core%0d_step", k), core_step[k], cycle, counted);
    end
    expect_known("mesh_n_tx_valid", mesh_n_tx_valid, cycle, counted);
    expect_known("mesh_n_rx_credit", mesh_n_rx_credit, cycle, counted);
    expect_known("mesh_n_rx_up", mesh_n_rx_up, cycle, counted);
    expect_known("mesh_s_tx_valid", mesh_s_tx_valid, cycle, counted);
    expect_known("mesh_s_rx_credit", mesh_s_rx_credit, cycle, counted);
    expect_known("mesh_s_rx_up", mesh_s_rx_up, cycle, counted);
    expect_known("bar_done", bar_done, cycle, counted);
    expect_known("cfg_phase", cfg_phase, cycle, counted);
    expect_known("mbist_done", mbist_done, cycle, counted);
    expect_known("mbist_fail", mbist_fail, cycle, counted);
    expect_known("s_axil_awready", awready, cycle, counted);
    expect_known("s_axil_wready", wready, cycle, counted);
    expect_known("s_axil_bvalid", bvalid, cycle, counted);
    expect_known("s_axil_bresp", bresp, cycle, counted);
    expect_known("s_axil_arready", arready, cycle, counted);
    expect_known("s_axil_rvalid", rvalid, cycle, counted);
    expect_known("s_axil_rresp", rresp, cycle, counted);
  endtask

  always @(u_driver.sample) begin
    check_outputs(u_driver.cycle, u_driver.counted);
  end

endmodule
