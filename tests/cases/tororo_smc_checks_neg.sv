// engine checks forced to fail in the top testbench, in engine 2

`timescale 1ns/1ps

`include "smc_engine_checks_provoke.svh"

module tororo_smc_checks_neg;
  tororo_smc_tb tb ();
  `SMC_CHECKS_PROVOKE(tb.dut.u_engine2, tb.clk, tb.dut.u_engine2.rst_n)
endmodule
