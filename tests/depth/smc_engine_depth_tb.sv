// Engine testbench top at a merge depth chosen when it is built

`timescale 1ns/1ps

module smc_engine_depth_tb #(
  parameter int DEPTH = 8
);

  `include "smc_engine_tb_signals.svh"

  smc_engine #(.MERGE_DEPTH(DEPTH)) dut (.*);

  smc_engine_tb_bench #(.MERGE_DEPTH(DEPTH)) bench (.*);

endmodule
