// Four-state reset run of smc_engine: every control output known after reset

`timescale 1ns/1ps

module smc_engine_xcheck_tb;
  import xcheck_pkg::*;

  localparam time PERIOD = 7.5ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  // The engine's reset is already synchronized, so only the first edge of
  // the reset is left unchecked.
  localparam int FIRST_CHECKED = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bar_step = 1'b0;
  logic csr_req = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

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

  // A step token and a STATUS read after the reset, so that the checked
  // cycles also hold a step and a request bus handshake
  initial begin
    repeat (RESET_CYCLES + 20) @(posedge clk);
    #1ns;
    bar_step = 1'b1;
    @(posedge clk);
    #1ns;
    bar_step = 1'b0;
    repeat (10) @(posedge clk);
    #1ns;
    csr_req = 1'b1;
    for (int wait_cycles = 0; csr_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 40) begin
        $error("XCHECK FAIL: csr_ack did not rise");
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    #1ns;
    csr_req = 1'b0;
  end

  // The reset is released 1 ns after edge RESET_CYCLES, as the top's
  // synchronizer would release it. The outputs of cycle n are sampled 1 ns
  // before edge n + 1.
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle == RESET_CYCLES) begin
        #1ns;
        rst_n = 1'b1;
        #(PERIOD - 2ns);
      end else begin
        #(PERIOD - 1ns);
      end
      check_outputs(cycle, cycle >= FIRST_CHECKED);
    end
    $display("XCHECK smc_engine: reset released after edge %0d, outputs checked from cycle %0d to %0d",
             RESET_CYCLES, FIRST_CHECKED, RESET_CYCLES + RUN_CYCLES - 1);
    if (report() + expect_activity({"core_step", "csr_ack"}) != 0) begin
      $error("XCHECK FAIL: a control output of smc_engine is unknown");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
