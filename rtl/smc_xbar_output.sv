// Crossbar output: round-robin arbiter and output register

module smc_xbar_output
  import smc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [XBAR_PORTS-1:0]        request,
  input  logic [XBAR_PORTS*FLIT_W-1:0] head_flits,
  input  logic                         credit_ok,
  output logic [XBAR_PORTS-1:0]        grant,
  output logic                         sent,

  output logic                         out_valid,
  output logic [FLIT_W-1:0]            out_flit
);

  // round-robin arbiter
  logic [XBAR_PORTS-1:0] last_grant;
  logic [XBAR_PORTS-1:0] after_last;
  logic [XBAR_PORTS-1:0] eligible;
  logic [XBAR_PORTS-1:0] upper;
  logic [XBAR_PORTS-1:0] candidates;

  // The search starts just above the input granted last, and wraps to the
  // lowest request when no input above it is waiting.
  assign after_last = ~((last_grant << 1) - XBAR_PORTS'(1));
  assign eligible = credit_ok ? request : '0;
  assign upper = eligible & after_last;
  assign candidates = upper != '0 ? upper : eligible;
  assign grant = candidates & (~candidates + XBAR_PORTS'(1));
  assign sent = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= sent;
      if (sent) begin
        last_grant <= grant;
      end
    end
  end

  // output register
  logic [FLIT_W-1:0] selected_flit;
  logic out_clk;

  always_comb begin
    selected_flit = '0;
    for (int i = 0; i < XBAR_PORTS; i++) begin
      selected_flit = selected_flit | ({FLIT_W{grant[i]}} & head_flits[FLIT_W*i +: FLIT_W]);
    end
  end

  smc_clock_gate u_out_gate (
    .clk(clk),
    .enable(sent),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= selected_flit;
  end

  one_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & (grant - 1'b1)) == '0);

endmodule
