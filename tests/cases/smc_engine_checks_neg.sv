// engine checks forced to fail in the engine testbench

`timescale 1ns/1ps

`include "smc_engine_checks_provoke.svh"

module smc_engine_checks_neg;
  smc_engine_tb tb ();
  `SMC_CHECKS_PROVOKE(tb.dut, tb.clk, tb.rst_n)
endmodule
