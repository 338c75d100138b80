// Scan shift of the engine netlist

`timescale 1ns/1ps

module smc_engine_scan_tb;

  logic       clk;
  logic       rst_n;
  logic       cfg_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.CHAINS(4)) u_check (.*);

  // every functional input at 0
  smc_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .src_core         (4'd0),
    .core_spike_valid (1'b0),
    .core_spike_ready (),
    .core_spike_id    (9'd0),
    .core_axon_valid  (),
    .core_axon_id     (),
    .core_axon_ready  (1'b0),
    .core_step        (),
    .core_done        (1'b0),
    .tx_valid         (),
    .tx_ready         (1'b0),
    .tx_flit          (),
    .rx_valid         (1'b0),
    .rx_flit          (96'd0),
    .rx_credit        (),
    .csr_req          (1'b0),
    .csr_write        (1'b0),
    .csr_addr         (11'd0),
    .csr_wdata        (32'd0),
    .csr_wstrb        (4'd0),
    .csr_ack          (),
    .csr_rdata        (),
    .bar_step         (1'b0),
    .bar_core_done    (),
    .bar_idle         (),
    .bist_en          (1'b0),
    .bist_sel         (2'd0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (8'd0),
    .bist_data        (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        ()
  );

endmodule
