// Engine sign-off testbench: the engine as dut and the bench beside it

`timescale 1ns/1ps

module smc_engine_tb;

  `include "smc_engine_tb_signals.svh"

  smc_engine dut (.*);

  smc_engine_tb_bench bench (.*);

endmodule
