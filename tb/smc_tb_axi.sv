// AXI4-Lite master of the top-level testbench, clocked on the clk edges that are cfg_clk edges

`timescale 1ns/1ps

interface smc_tb_axi_if (input logic clk);
  logic        cfg_phase;
  logic        cfg_rst_n;
  logic        awvalid;
  logic        awready;
  logic [15:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [15:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
endinterface

// the top's AXI4-Lite ports on a bus of this interface
`define SMC_TB_AXIL_PORTS(bus) \
    .s_axil_awvalid    (bus.awvalid), \
    .s_axil_awready    (bus.awready), \
    .s_axil_awaddr     (bus.awaddr), \
    .s_axil_wvalid     (bus.wvalid), \
    .s_axil_wready     (bus.wready), \
    .s_axil_wdata      (bus.wdata), \
    .s_axil_wstrb      (bus.wstrb), \
    .s_axil_bvalid     (bus.bvalid), \
    .s_axil_bready     (bus.bready), \
    .s_axil_bresp      (bus.bresp), \
    .s_axil_arvalid    (bus.arvalid), \
    .s_axil_arready    (bus.arready), \
    .s_axil_araddr     (bus.araddr), \
    .s_axil_rvalid     (bus.rvalid), \
    .s_axil_rready     (bus.rready), \
    .s_axil_rdata      (bus.rdata), \
    .s_axil_rresp      (bus.rresp)

package smc_tb_axi_pkg;
  import smc_tb_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int RESPONSE_LIMIT = 2000;

  class smc_tb_axi_master;
    virtual smc_tb_axi_if bus;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    realtime     write_taken_time;
    realtime     read_taken_time;
    bit          aborted;
    int          ready_delay;

    function new(virtual smc_tb_axi_if bus);
      this.bus = bus;
      write_taken_time = 0;
      read_taken_time = 0;
      ready_delay = 0;
      bus.awvalid = 1'b0;
      bus.awaddr = '0;
      bus.wvalid = 1'b0;
      bus.wdata = '0;
      bus.wstrb = '0;
      bus.bready = 1'b0;
      bus.arvalid = 1'b0;
      bus.araddr = '0;
      bus.rready = 1'b0;
    endfunction

    // Return 1 ns after the next cfg_clk edge, with the outputs that the
    // edge sampled.
    task next_edge();
      do
        @(negedge bus.clk);
      while (bus.cfg_phase !== 1'b1);
      awready = bus.awready;
      wready = bus.wready;
      bvalid = bus.bvalid;
      bresp = bus.bresp;
      arready = bus.arready;
      rvalid = bus.rvalid;
      rdata = bus.rdata;
      rresp = bus.rresp;
      @(posedge bus.clk);
      #1;
    endtask

    // The master sits in the configuration domain, so its own reset drops
    // a transaction in progress, which then ends with aborted set.
    function bit in_reset();
      if (bus.cfg_rst_n === 1'b1)
        return 1'b0;
      aborted = 1'b1;
      bus.awvalid = 1'b0;
      bus.wvalid = 1'b0;
      bus.bready = 1'b0;
      bus.arvalid = 1'b0;
      bus.rready = 1'b0;
      return 1'b1;
    endfunction

    // transaction stages
    typedef enum {WRITE_TAKEN, WRITE_ANSWERED, READ_TAKEN, READ_ANSWERED} stage_t;

    function bit reached(stage_t stage);
      case (stage)
        WRITE_TAKEN:    return awready === 1'b1 && wready === 1'b1;
        WRITE_ANSWERED: return bvalid === 1'b1;
        READ_TAKEN:     return arready === 1'b1;
        default:        return rvalid === 1'b1;
      endcase
    endfunction

    // live is 0 where the master's own reset dropped the transaction
    task await_stage(stage_t stage, string what, output bit live, output int waited);
      live = 1'b0;
      waited = 0;
      do begin
        next_edge();
        waited++;
        if (in_reset())
          return;
        if (stage == WRITE_TAKEN && awready !== wready)
          smc_tb_report::fail($sformatf("%s: AWREADY %b and WREADY %b apart",
                                        what, awready, wready));
      end while (!reached(stage) && waited < RESPONSE_LIMIT);
      live = 1'b1;
    endtask

    // response wait
    task await_response(bit is_write, string what, output bit live);
      int waited;
      await_stage(is_write ? WRITE_ANSWERED : READ_ANSWERED, what, live, waited);
      if (live && waited >= RESPONSE_LIMIT) begin
        set_ready(is_write, 1'b0);
        smc_tb_report::fail($sformatf("%s: no response", what));
        live = 1'b0;
      end
    endtask

    task set_ready(bit is_write, logic ready);
      if (is_write)
        bus.bready = ready;
      else
        bus.rready = ready;
    endtask

    function logic response_valid(bit is_write);
      return is_write ? bvalid : rvalid;
    endfunction

    // A held-back BREADY or RREADY: the response must wait for it, unchanged.
    task hold_response(bit is_write, string what, logic [1:0] response, logic [31:0] data,
                       output bit live);
      string channel;
      channel = is_write ? "B" : "R";
      live = 1'b0;
      repeat (ready_delay) begin
        next_edge();
        if (in_reset())
          return;
        if (is_write && (bvalid !== 1'b1 || bresp !== response))
          smc_tb_report::fail($sformatf("%s: BVALID %b BRESP %b before BREADY",
                                        what, bvalid, bresp));
        if (!is_write && (rvalid !== 1'b1 || rresp !== response || rdata !== data))
          smc_tb_report::fail($sformatf("%s: RVALID %b RRESP %b RDATA %h before RREADY",
                                        what, rvalid, rresp, rdata));
      end
      set_ready(is_write, 1'b1);
      next_edge();
      if (response_valid(is_write) !== 1'b1)
        smc_tb_report::fail($sformatf("%s: %sVALID fell before %sREADY", what, channel, channel));
      set_ready(is_write, 1'b0);
      next_edge();
      if (response_valid(is_write) !== 1'b0)
        smc_tb_report::fail($sformatf("%s: %sVALID held after its handshake", what, channel));
      live = 1'b1;
    endtask

    task write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
               output logic [1:0] response);
      string what;
      bit live;
      int waited;
      what = $sformatf("write to %h", address);
      response = 2'bxx;
      aborted = 1'b0;
      next_edge();
      bus.awaddr = address;
      bus.wdata = data;
      bus.wstrb = strobe;
      bus.awvalid = 1'b1;
      bus.wvalid = 1'b1;
      await_stage(WRITE_TAKEN, what, live, waited);
      if (!live)
        return;
      write_taken_time = $realtime;
      bus.awvalid = 1'b0;
      bus.wvalid = 1'b0;
      bus.bready = ready_delay == 0;
      await_response(1'b1, what, live);
      if (!live)
        return;
      response = bresp;
      if (ready_delay != 0) begin
        hold_response(1'b1, what, response, 'x, live);
        if (!live)
          return;
      end
      bus.bready = 1'b0;
    endtask

    task read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      string what;
      bit live;
      int waited;
      what = $sformatf("read of %h", address);
      response = 2'bxx;
      data = 'x;
      aborted = 1'b0;
      next_edge();
      bus.araddr = address;
      bus.arvalid = 1'b1;
      await_stage(READ_TAKEN, what, live, waited);
      if (!live)
        return;
      read_taken_time = $realtime;
      bus.arvalid = 1'b0;
      bus.rready = ready_delay == 0;
      await_response(1'b0, what, live);
      if (!live)
        return;
      data = rdata;
      response = rresp;
      if (ready_delay != 0) begin
        hold_response(1'b0, what, response, data, live);
        if (!live)
          return;
      end
      bus.rready = 1'b0;
    endtask

    task write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                      logic [1:0] expected);
      logic [1:0] response;
      write(address, data, strobe, response);
      if (response !== expected)
        smc_tb_report::fail($sformatf("write %h to %h strobe %b: response %b, expected %b",
                                      data, address, strobe, response, expected));
    endtask

    task read_expect(logic [15:0] address, logic [31:0] expected,
                     logic [1:0] expected_response = RESP_OKAY,
                     logic [31:0] compare = 32'hffff_ffff);
      logic [31:0] data;
      logic [1:0] response;
      read(address, data, response);
      if (response !== expected_response)
        smc_tb_report::fail($sformatf("read of %h: response %b, expected %b", address,
                                      response, expected_response));
      else if (expected_response == RESP_OKAY && (data & compare) !== (expected & compare))
        smc_tb_report::fail($sformatf("read of %h: %h, expected %h (bits %h)", address, data,
                                      expected, compare));
    endtask

    task read_value(logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      read(address, data, response);
      if (response !== RESP_OKAY)
        smc_tb_report::fail($sformatf("read of %h: response %b", address, response));
    endtask
  endclass

endpackage
