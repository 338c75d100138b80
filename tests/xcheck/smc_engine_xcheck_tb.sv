// Four-state reset run of smc_engine: every control output known after reset

`timescale 1ns/1ps

module smc_engine_xcheck_tb;
  import xcheck_pkg::*;

  logic clk;
  logic rst_n;
  logic bar_step;
  logic csr_req;

  logic        core_spike_ready;
  logic [3:0]  core_axon_valid;
  logic [47:0] core_axon_id;
  logic        core_step;
  logic        tx_valid;
  logic [95:0] tx_flit;
  logic        rx_credit;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        bar_core_done;
  logic        bar_idle;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  // The engine's reset is already synchronized, so only the first edge of
  // the reset is left unchecked.
  xcheck_driver #(
    .NAME          ("smc_engine"),
    .ACK_NAME      ("csr_ack"),
    .ACTIVE        ("core_step csr_ack"),
    .FIRST_CHECKED (1),
    .RELEASE_DELAY (1ns)
  ) u_driver (
    .clk      (clk),
    .rst_n    (rst_n),
    .bar_step (bar_step),
    .request  (csr_req),
    .ack      (csr_ack)
  );

  // idle inputs, test mode off
  smc_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .src_core         (4'd0),
    .core_spike_valid (1'b0),
    .core_spike_ready (core_spike_ready),
    .core_spike_id    (9'd0),
    .core_axon_valid  (core_axon_valid),
    .core_axon_id     (core_axon_id),
    .core_axon_ready  (1'b1),
    .core_step        (core_step),
    .core_done        (1'b0),
    .tx_valid         (tx_valid),
    .tx_ready         (1'b0),
    .tx_flit          (tx_flit),
    .rx_valid         (1'b0),
    .rx_flit          (96'd0),
    .rx_credit        (rx_credit),
    .csr_req          (csr_req),
    .csr_write        (1'b0),
    .csr_addr         (11'h200),
    .csr_wdata        (32'd0),
    .csr_wstrb        (4'd0),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .bar_step         (bar_step),
    .bar_core_done    (bar_core_done),
    .bar_idle         (bar_idle),
    .bist_en          (1'b0),
    .bist_sel         (2'd0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (8'd0),
    .bist_data        (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail)
  );

  task automatic check_outputs(int cycle, bit counted);
    expect_known("core_spike_ready", core_spike_ready, cycle, counted);
    expect_known("core_axon_valid", core_axon_valid, cycle, counted);
    expect_known("core_step", core_step, cycle, counted);
    expect_known("tx_valid", tx_valid, cycle, counted);
    expect_known("rx_credit", rx_credit, cycle, counted);
    expect_known("csr_ack", csr_ack, cycle, counted);
    expect_known("bar_core_done", bar_core_done, cycle, counted);
    expect_known("bar_idle", bar_idle, cycle, counted);
    expect_known("bist_fail", bist_fail, cycle, counted);
  endtask

  always @(u_driver.sample) begin
    check_outputs(u_driver.cycle, u_driver.counted);
  end

endmodule
