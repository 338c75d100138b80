// Scan shift of the top netlist with its four engine netlists

`timescale 1ns/1ps

module tororo_smc_scan_tb;
  import smc_tb_axi_pkg::*;

  logic       clk;
  logic       rst_n;
  logic       cfg_rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       mbist_done;
  logic       mbist_fail;

  scan_shift_check #(.CHAINS(8)) u_check (.*);

  // register port idle
  smc_tb_axi_if axi_bus (clk);
  smc_tb_axi_master axi;

  assign axi_bus.cfg_rst_n = cfg_rst_n;

  initial begin
    axi = new(axi_bus);
  end

  tororo_smc_test_access u_access (
    .mbist_mode (1'b0),
    .*
  );

endmodule
