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
  logic [1:0] next_count;

  assign next_count = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      count <= next_count;
      ready <= next_count != 2'd2;
    end
  end

  // The head always sits in the first slot, so the arbiters see a register
  // and not a choice between slots. The second slot moves up on a pop.
  logic head_load;
  logic back_load;
  logic head_clk;
  logic back_clk;
  logic [FLIT_W-1:0] back_flit;
  logic [XBAR_PORTS-1:0] back_route;

  assign head_load = (push && (count == 2'd0 || pop)) || (pop && count == 2'd2);
  assign back_load = push && count == 2'd1 && !pop;

  smc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  smc_clock_gate u_back_gate (
    .clk(clk),
    .enable(back_load),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      head_flit <= back_flit;
      head_route <= back_route;
    end else begin
      head_flit <= push_flit;
      head_route <= push_route;
    end
  end

  always_ff @(posedge back_clk) begin
    back_flit <= push_flit;
    back_route <= push_route;
  end

  assign head_valid = count != 2'd0;

  // Engines and links push only against ready, which equals count < 2.
  push_not_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 2'd2));
  pop_not_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count == 2'd0));

endmodule
