// Memory BIST of the top netlist, run from its ports and read back over the register port

`timescale 1ns/1ps

module tororo_smc_bist_tb;
  import smc_tb_pkg::*;
  import smc_tb_axi_pkg::*;

  localparam time PERIOD = 7.5ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_LIMIT = 15000;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BISTC = 16'h0014;
  localparam logic [15:0] ADDR_BISTS = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h534D_4331;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic       mbist_mode = 1'b0;
  logic [7:0] scan_out;
  logic       mbist_done;
  logic       mbist_fail;

  always #(PERIOD / 2) clk = ~clk;

  smc_tb_axi_if axi_bus (clk);
  smc_tb_axi_master axi;

  assign axi_bus.cfg_rst_n = cfg_rst_n;

  // functional mode, scan off
  tororo_smc_test_access u_access (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .axi_bus    (axi_bus)
  );

  // +stuck_engine=K +stuck_memory=M +stuck_bit=B +stuck_value=V holds read
  // data bit B of memory M in engine K at V. Memory numbers follow BISTS:
  // 0 and 1 are the pointer banks, 2 and 3 the fan-out banks.
  int stuck_engine = -1;
  int stuck_memory = 0;
  int stuck_bit = 0;
  int stuck_value = 0;
  logic [63:0] stuck_mask;
  logic [63:0] stuck_level;

  // The force takes the model's read register with one bit replaced. A
  // pointer bank's 32-bit output takes the low half of the 64-bit masks.
  `define STUCK_OUTPUT(ENGINE, MACRO) \
    force u_access.dut.ENGINE.MACRO .A_DOUT = \
      u_access.dut.ENGINE.MACRO .i_SRAM_1P_behavioral_bm_bist.dr_r & ~stuck_mask | stuck_level

  task automatic plant_fault();
    int width;
    width = stuck_memory < 2 ? 32 : 64;
    if (stuck_engine < 0 || stuck_engine > 3 || stuck_memory < 0 || stuck_memory > 3
        || stuck_bit < 0 || stuck_bit >= width || stuck_value < 0 || stuck_value > 1) begin
      $fatal(1, "BIST FAIL: no memory %0d of engine %0d with a bit %0d", stuck_memory,
             stuck_engine, stuck_bit);
    end
    stuck_mask = 64'd1 << stuck_bit;
    stuck_level = stuck_value ? stuck_mask : 64'd0;
    case (4 * stuck_engine + stuck_memory)
      0:  `STUCK_OUTPUT(u_engine0, \g_pointer_bank[0].u_sram.u_macro );
      1:  `STUCK_OUTPUT(u_engine0, \g_pointer_bank[1].u_sram.u_macro );
      2:  `STUCK_OUTPUT(u_engine0, \g_fanout_bank[0].u_sram.u_macro );
      3:  `STUCK_OUTPUT(u_engine0, \g_fanout_bank[1].u_sram.u_macro );
      4:  `STUCK_OUTPUT(u_engine1, \g_pointer_bank[0].u_sram.u_macro );
      5:  `STUCK_OUTPUT(u_engine1, \g_pointer_bank[1].u_sram.u_macro );
      6:  `STUCK_OUTPUT(u_engine1, \g_fanout_bank[0].u_sram.u_macro );
      7:  `STUCK_OUTPUT(u_engine1, \g_fanout_bank[1].u_sram.u_macro );
      8:  `STUCK_OUTPUT(u_engine2, \g_pointer_bank[0].u_sram.u_macro );
      9:  `STUCK_OUTPUT(u_engine2, \g_pointer_bank[1].u_sram.u_macro );
      10: `STUCK_OUTPUT(u_engine2, \g_fanout_bank[0].u_sram.u_macro );
      11: `STUCK_OUTPUT(u_engine2, \g_fanout_bank[1].u_sram.u_macro );
      12: `STUCK_OUTPUT(u_engine3, \g_pointer_bank[0].u_sram.u_macro );
      13: `STUCK_OUTPUT(u_engine3, \g_pointer_bank[1].u_sram.u_macro );
      14: `STUCK_OUTPUT(u_engine3, \g_fanout_bank[0].u_sram.u_macro );
      15: `STUCK_OUTPUT(u_engine3, \g_fanout_bank[1].u_sram.u_macro );
    endcase
    $display("BIST fault: memory %0d of engine %0d reads bit %0d as %0d", stuck_memory,
             stuck_engine, stuck_bit, stuck_value);
  endtask

  // cycle count
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    smc_tb_report::cycle = cycle;
  end

  // One run from its start to mbist_done, with the status read once while
  // the run goes on and once after it
  task automatic bist_run(string start, logic [31:0] expected_status, output int length);
    int started;
    int waited;
    logic [31:0] status;
    started = cycle;
    if (start == "register") begin
      axi.write_expect(ADDR_BISTC, 32'h1, 4'hf, RESP_OKAY);
    end else begin
      @(posedge clk);
      #1ns;
      mbist_mode = 1'b1;
    end
    repeat (8) @(posedge clk);
    axi.read_value(ADDR_BISTS, status);
    if (status[2:0] !== 3'b001 || mbist_done !== 1'b0) begin
      smc_tb_report::fail($sformatf("BISTS %h and mbist_done %b during the run started from the %s",
                                    status, mbist_done, start));
    end
    for (waited = 0; mbist_done !== 1'b1 && waited < RUN_LIMIT; waited++) begin
      @(posedge clk);
    end
    length = cycle - started;
    if (mbist_done !== 1'b1) begin
      smc_tb_report::fail($sformatf("no mbist_done %0d cycles after the start from the %s", length,
                                    start));
      return;
    end
    #1ns;
    mbist_mode = 1'b0;
    if (mbist_fail !== expected_status[2]) begin
      smc_tb_report::fail($sformatf("mbist_fail %b after the run started from the %s, expected %b",
                                    mbist_fail, start, expected_status[2]));
    end
    axi.read_value(ADDR_BISTS, status);
    if (status !== expected_status) begin
      smc_tb_report::fail($sformatf("BISTS %h after the run started from the %s, expected %h",
                                    status, start, expected_status));
    end
    $display("BIST run from the %s: %0d cycles to mbist_done, mbist_fail %b, BISTS %h", start,
             length, mbist_fail, status);
  endtask

  // A fault must show as done and fail, with exactly one failing memory
  // bit 16 + 4k + m, and a clean run as done alone
  initial begin
    string start;
    int length;
    logic [31:0] expected_status;
    axi = new(axi_bus);
    if (!$value$plusargs("start=%s", start)) begin
      start = "port";
    end
    if (start != "port" && start != "register") begin
      $fatal(1, "BIST FAIL: +start must be port or register");
    end
    expected_status = 32'h2;
    if ($value$plusargs("stuck_engine=%d", stuck_engine)) begin
      void'($value$plusargs("stuck_memory=%d", stuck_memory));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      plant_fault();
      expected_status = 32'h6 | 32'd1 << (16 + 4 * stuck_engine + stuck_memory);
    end

    // A wrong expectation on purpose shows that the comparison acts.
    void'($value$plusargs("expect_status=%h", expected_status));

    // both resets, released together
    repeat (RESET_CYCLES) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      smc_tb_report::fail($sformatf("mbist_done %b and mbist_fail %b after reset", mbist_done,
                                    mbist_fail));
    end
    axi.read_expect(ADDR_ID, ID_VALUE);
    axi.read_expect(ADDR_BISTS, 32'h0);

    bist_run(start, expected_status, length);

    if (smc_tb_report::errors != 0) begin
      $error("BIST FAIL: %0d errors", smc_tb_report::errors);
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD * (RESET_CYCLES + RUN_LIMIT + 2000));
    $error("BIST FAIL: watchdog");
    $finish;
  end

endmodule
