// Six-port crossbar between the four engines and the two mesh links. Each
// input has a two-flit buffer and routes its head flit by destination core:
// own group to the engine, else by dimension order to a link. Each output
// picks round-robin among the heads bound for it and spends a credit per
// flit, eight for an engine and the link's own count for a link.

module smc_xbar
  import smc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [GROUP_W-1:0]        group_id,
  input  logic                      bit0_south,

  input  logic [ENGINES-1:0]        tx_valid,
  input  logic [ENGINES*FLIT_W-1:0] tx_flit,
  output logic [ENGINES-1:0]        tx_ready,
  output logic [ENGINES-1:0]        rx_valid,
  output logic [ENGINES*FLIT_W-1:0] rx_flit,
  input  logic [ENGINES-1:0]        rx_credit,

  input  logic [1:0]                link_push,
  input  logic [2*FLIT_W-1:0]       link_rx_flit,
  output logic [1:0]                link_ready,
  output logic [1:0]                link_empty,
  output logic [1:0]                link_pop,
  input  logic [1:0]                link_credit_ok,
  input  logic [1:0]                link_credits_home,
  output logic [1:0]                link_sent,
  output logic [1:0]                link_tx_valid,
  output logic [2*FLIT_W-1:0]       link_tx_flit,

  output logic                      quiet
);

  logic [XBAR_PORTS-1:0] push;
  logic [XBAR_PORTS*FLIT_W-1:0] push_flit;
  logic [XBAR_PORTS-1:0] pop;
  logic [XBAR_PORTS-1:0] head_valid;
  logic [XBAR_PORTS*FLIT_W-1:0] head_flit;
  logic [XBAR_PORTS-1:0] head_route [XBAR_PORTS];
  logic [XBAR_PORTS-1:0] input_ready;
  logic [XBAR_PORTS-1:0] grant [XBAR_PORTS];
  logic [XBAR_PORTS-1:0] credit_ok;
  logic [XBAR_PORTS-1:0] sent;
  logic [XBAR_PORTS-1:0] out_valid;
  logic [XBAR_PORTS*FLIT_W-1:0] out_flit;

  assign push = {link_push, tx_valid & tx_ready};
  assign push_flit = {link_rx_flit, tx_flit};

  // inputs
  for (genvar i = 0; i < XBAR_PORTS; i++) begin : g_input
    logic [CORE_W-1:0] dest;
    logic own_group;
    logic bit0_link;
    logic [XBAR_PORTS-1:0] route;

    // Own group goes to engine dest[1:0]. Other groups leave first by the
    // link that corrects group bit 0, then by the one for bit 1.
    assign dest = push_flit[FLIT_W*i+FLIT_DEST_LSB +: CORE_W];
    assign own_group = dest[3:2] == group_id;
    assign bit0_link = dest[2] != group_id[0];
    assign route[ENGINES-1:0] = own_group ? ENGINES'(1) << dest[1:0] : '0;
    assign route[NORTH_PORT] = !own_group && (bit0_link != bit0_south);
    assign route[SOUTH_PORT] = !own_group && (bit0_link == bit0_south);

    smc_xbar_input u_input (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[i]),
      .push_flit(push_flit[FLIT_W*i +: FLIT_W]),
      .push_route(route),
      .pop(pop[i]),
      .head_valid(head_valid[i]),
      .head_flit(head_flit[FLIT_W*i +: FLIT_W]),
      .head_route(head_route[i]),
      .ready(input_ready[i])
    );
  end

  // Each input asks for one output, so an input sees at most one grant.
  always_comb begin
    pop = '0;
    for (int o = 0; o < XBAR_PORTS; o++) begin
      pop = pop | grant[o];
    end
  end

  // engine credits
  logic [ENGINES-1:0] credit_return;
  logic [ENGINES-1:0] credits_full;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine_credit
    logic [3:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[k] <= 1'b0;
        credits <= 4'(ENGINE_CREDITS);
      end else begin
        credit_return[k] <= rx_credit[k];
        credits <= credits + 4'(credit_return[k]) - 4'(sent[k]);
      end
    end

    assign credit_ok[k] = credits != 4'd0 || credit_return[k];
    assign credits_full[k] = credits == 4'(ENGINE_CREDITS);

    engine_credits_bounded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 4'(ENGINE_CREDITS));
  end

  assign credit_ok[SOUTH_PORT:NORTH_PORT] = link_credit_ok;

  // outputs
  for (genvar o = 0; o < XBAR_PORTS; o++) begin : g_output
    logic [XBAR_PORTS-1:0] request;

    for (genvar i = 0; i < XBAR_PORTS; i++) begin : g_request
      assign request[i] = head_valid[i] && head_route[i][o];
    end

    smc_xbar_output u_output (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request(request),
      .head_flits(head_flit),
      .credit_ok(credit_ok[o]),
      .grant(grant[o]),
      .sent(sent[o]),
      .out_valid(out_valid[o]),
      .out_flit(out_flit[FLIT_W*o +: FLIT_W])
    );
  end

  assign tx_ready = input_ready[ENGINES-1:0];
  assign rx_valid = out_valid[ENGINES-1:0];
  assign rx_flit = out_flit[ENGINES*FLIT_W-1:0];
  assign link_ready = input_ready[SOUTH_PORT:NORTH_PORT];
  assign link_empty = ~head_valid[SOUTH_PORT:NORTH_PORT];
  assign link_pop = pop[SOUTH_PORT:NORTH_PORT];
  assign link_sent = sent[SOUTH_PORT:NORTH_PORT];
  assign link_tx_valid = out_valid[SOUTH_PORT:NORTH_PORT];
  assign link_tx_flit = out_flit[XBAR_PORTS*FLIT_W-1:ENGINES*FLIT_W];

  // Every buffer empty and every credit home, for the barrier.
  assign quiet = head_valid == '0
                 && credits_full == '1
                 && link_credits_home == 2'b11
                 && out_valid == '0;

endmodule
