// Two-flit crossbar input buffer with a registered ready

module smc_xbar_input
  import smc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [FLIT_W-1:0]     push_flit,
  input  logic [XBAR_PORTS-1:0] push_route,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [FLIT_W-1:0]     head_flit,
  output logic [XBAR_PORTS-1:0] head_route,
  output logic                  ready
);

  logic [1:0] count;
  logic write_slot;
  logic read_slot;
  logic [1:0] next_count;

  assign next_count = count + 2'(push) - 2'(pop);

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= next_count;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      ready <= next_count != 2'd2;
    end
  end

  // slots
  logic [FLIT_W-1:0] slot_flit [2];
  logic [XBAR_PORTS-1:0] slot_route [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;

    smc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(push && write_slot == 1'(slot)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [FLIT_W-1:0] flit;
    logic [XBAR_PORTS-1:0] route;

    always_ff @(posedge slot_clk) begin
      flit <= push_flit;
      route <= push_route;
    end

    assign slot_flit[slot] = flit;
    assign slot_route[slot] = route;
  end

  assign head_valid = count != 2'd0;
  assign head_flit = read_slot ? slot_flit[1] : slot_flit[0];
  assign head_route = read_slot ? slot_route[1] : slot_route[0];

  // Both engines and links push only against ready, which equals count < 2.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0));

endmodule
