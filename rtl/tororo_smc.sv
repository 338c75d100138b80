// Tororo-SMC top: four engines, the crossbar, the mesh links, the barrier,
// the register port, the memory BIST controller and test access

module tororo_smc
  import smc_pkg::*;
(
  input  logic              core0_spike_valid,
  input  logic [8:0]        core0_spike_id,
  output logic              core0_spike_ready,
  output logic [3:0]        core0_axon_valid,
  output logic [47:0]       core0_axon_id,
  input  logic              core0_axon_ready,
  output logic              core0_step,
  input  logic              core0_done,

  input  logic              core1_spike_valid,
  input  logic [8:0]        core1_spike_id,
  output logic              core1_spike_ready,
  output logic [3:0]        core1_axon_valid,
  output logic [47:0]       core1_axon_id,
  input  logic              core1_axon_ready,
  output logic              core1_step,
  input  logic              core1_done,

  input  logic              core2_spike_valid,
  input  logic [8:0]        core2_spike_id,
  output logic              core2_spike_ready,
  output logic [3:0]        core2_axon_valid,
  output logic [47:0]       core2_axon_id,
  input  logic              core2_axon_ready,
  output logic              core2_step,
  input  logic              core2_done,

  input  logic              core3_spike_valid,
  input  logic [8:0]        core3_spike_id,
  output logic              core3_spike_ready,
  output logic [3:0]        core3_axon_valid,
  output logic [47:0]       core3_axon_id,
  input  logic              core3_axon_ready,
  output logic              core3_step,
  input  logic              core3_done,

  output logic              mesh_n_tx_valid,
  output logic [95:0]       mesh_n_tx_flit,
  input  logic              mesh_n_tx_credit,
  input  logic              mesh_n_tx_up,
  input  logic              mesh_n_rx_valid,
  input  logic [95:0]       mesh_n_rx_flit,
  output logic              mesh_n_rx_credit,
  output logic              mesh_n_rx_up,

  output logic              mesh_s_tx_valid,
  output logic [95:0]       mesh_s_tx_flit,
  input  logic              mesh_s_tx_credit,
  input  logic              mesh_s_tx_up,
  input  logic              mesh_s_rx_valid,
  input  logic [95:0]       mesh_s_rx_flit,
  output logic              mesh_s_rx_credit,
  output logic              mesh_s_rx_up,

  input  logic              bar_step,
  output logic              bar_done,

  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [15:0]       s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [15:0]       s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,
  output logic              cfg_phase,

  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,
  input  logic              mbist_mode,
  output logic              mbist_done,
  output logic              mbist_fail
);

  // resets and configuration clock
  logic core_reset_n;
  logic cfg_reset_n;
  logic divider_cfg_reset_n;
  logic cfg_clk;

  smc_reset_sync u_core_reset (
    .clk(clk),
    .test_mode(test_mode),
    .reset_n_in(rst_n),
    .reset_n_out(core_reset_n)
  );

  // The divider sees the configuration reset on clk, so the divider can
  // start while cfg_clk itself is not yet running.
  smc_reset_sync u_divider_reset (
    .clk(clk),
    .test_mode(test_mode),
    .reset_n_in(cfg_rst_n),
    .reset_n_out(divider_cfg_reset_n)
  );

  smc_clock_div u_clock_div (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .cfg_reset_n(divider_cfg_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase)
  );

  smc_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .test_mode(test_mode),
    .reset_n_in(cfg_rst_n),
    .reset_n_out(cfg_reset_n)
  );

  // engine connections
  logic [ENGINES-1:0] tx_valid;
  logic [ENGINES-1:0] tx_ready;
  logic [ENGINES*FLIT_W-1:0] tx_flit;
  logic [ENGINES-1:0] rx_valid;
  logic [ENGINES*FLIT_W-1:0] rx_flit;
  logic [ENGINES-1:0] rx_credit;
  logic [ENGINES-1:0] csr_req;
  logic csr_write;
  logic [CSR_ADDR_W-1:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic [ENGINES-1:0] csr_ack;
  logic [ENGINES*32-1:0] csr_rdata;
  logic engine_step;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_idle;
  logic bist_en;
  logic [1:0] bist_sel;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [BIST_ADDR_W-1:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  logic [ENGINES*BIST_MEMORIES-1:0] engine_fail;
  logic [4*ENGINES-1:0] engine_scan_in;
  logic [4*ENGINES-1:0] engine_scan_out;

  // configuration
  logic [GROUP_W-1:0] group_id;
  logic north_enable;
  logic south_enable;
  logic bit0_south;

  // engines
  smc_engine u_engine0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[3:0]),
    .scan_out(engine_scan_out[3:0]),
    .src_core({group_id, 2'd0}),
    .core_spike_valid(core0_spike_valid),
    .core_spike_ready(core0_spike_ready),
    .core_spike_id(core0_spike_id),
    .core_axon_valid(core0_axon_valid),
    .core_axon_id(core0_axon_id),
    .core_axon_ready(core0_axon_ready),
    .core_step(core0_step),
    .core_done(core0_done),
    .tx_valid(tx_valid[0]),
    .tx_ready(tx_ready[0]),
    .tx_flit(tx_flit[95:0]),
    .rx_valid(rx_valid[0]),
    .rx_flit(rx_flit[95:0]),
    .rx_credit(rx_credit[0]),
    .csr_req(csr_req[0]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_ack(csr_ack[0]),
    .csr_rdata(csr_rdata[31:0]),
    .bar_step(engine_step),
    .bar_core_done(engine_done[0]),
    .bar_idle(engine_idle[0]),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[3:0])
  );

  smc_engine u_engine1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[7:4]),
    .scan_out(engine_scan_out[7:4]),
    .src_core({group_id, 2'd1}),
    .core_spike_valid(core1_spike_valid),
    .core_spike_ready(core1_spike_ready),
    .core_spike_id(core1_spike_id),
    .core_axon_valid(core1_axon_valid),
    .core_axon_id(core1_axon_id),
    .core_axon_ready(core1_axon_ready),
    .core_step(core1_step),
    .core_done(core1_done),
    .tx_valid(tx_valid[1]),
    .tx_ready(tx_ready[1]),
    .tx_flit(tx_flit[191:96]),
    .rx_valid(rx_valid[1]),
    .rx_flit(rx_flit[191:96]),
    .rx_credit(rx_credit[1]),
    .csr_req(csr_req[1]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_ack(csr_ack[1]),
    .csr_rdata(csr_rdata[63:32]),
    .bar_step(engine_step),
    .bar_core_done(engine_done[1]),
    .bar_idle(engine_idle[1]),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[7:4])
  );

  smc_engine u_engine2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[11:8]),
    .scan_out(engine_scan_out[11:8]),
    .src_core({group_id, 2'd2}),
    .core_spike_valid(core2_spike_valid),
    .core_spike_ready(core2_spike_ready),
    .core_spike_id(core2_spike_id),
    .core_axon_valid(core2_axon_valid),
    .core_axon_id(core2_axon_id),
    .core_axon_ready(core2_axon_ready),
    .core_step(core2_step),
    .core_done(core2_done),
    .tx_valid(tx_valid[2]),
    .tx_ready(tx_ready[2]),
    .tx_flit(tx_flit[287:192]),
    .rx_valid(rx_valid[2]),
    .rx_flit(rx_flit[287:192]),
    .rx_credit(rx_credit[2]),
    .csr_req(csr_req[2]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_ack(csr_ack[2]),
    .csr_rdata(csr_rdata[95:64]),
    .bar_step(engine_step),
    .bar_core_done(engine_done[2]),
    .bar_idle(engine_idle[2]),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[11:8])
  );

  smc_engine u_engine3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[15:12]),
    .scan_out(engine_scan_out[15:12]),
    .src_core({group_id, 2'd3}),
    .core_spike_valid(core3_spike_valid),
    .core_spike_ready(core3_spike_ready),
    .core_spike_id(core3_spike_id),
    .core_axon_valid(core3_axon_valid),
    .core_axon_id(core3_axon_id),
    .core_axon_ready(core3_axon_ready),
    .core_step(core3_step),
    .core_done(core3_done),
    .tx_valid(tx_valid[3]),
    .tx_ready(tx_ready[3]),
    .tx_flit(tx_flit[383:288]),
    .rx_valid(rx_valid[3]),
    .rx_flit(rx_flit[383:288]),
    .rx_credit(rx_credit[3]),
    .csr_req(csr_req[3]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_ack(csr_ack[3]),
    .csr_rdata(csr_rdata[127:96]),
    .bar_step(engine_step),
    .bar_core_done(engine_done[3]),
    .bar_idle(engine_idle[3]),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(engine_fail[15:12])
  );

  // crossbar
  logic [1:0] link_push;
  logic [1:0] link_ready;
  logic [1:0] link_empty;
  logic [1:0] link_pop;
  logic [1:0] link_credit_ok;
  logic [1:0] link_credits_home;
  logic [1:0] link_sent;
  logic [1:0] link_tx_valid;
  logic [2*FLIT_W-1:0] link_tx_flit;
  logic xbar_quiet;

  smc_xbar u_xbar (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .group_id(group_id),
    .bit0_south(bit0_south),
    .tx_valid(tx_valid),
    .tx_flit(tx_flit),
    .tx_ready(tx_ready),
    .rx_valid(rx_valid),
    .rx_flit(rx_flit),
    .rx_credit(rx_credit),
    .link_push(link_push),
    .link_rx_flit({mesh_s_rx_flit, mesh_n_rx_flit}),
    .link_ready(link_ready),
    .link_empty(link_empty),
    .link_pop(link_pop),
    .link_credit_ok(link_credit_ok),
    .link_credits_home(link_credits_home),
    .link_sent(link_sent),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .quiet(xbar_quiet)
  );

  assign mesh_n_tx_valid = link_tx_valid[0];
  assign mesh_s_tx_valid = link_tx_valid[1];
  assign mesh_n_tx_flit = link_tx_flit[FLIT_W-1:0];
  assign mesh_s_tx_flit = link_tx_flit[2*FLIT_W-1:FLIT_W];

  // mesh links
  logic [1:0] link_partner_up;
  logic [1:0] link_drop;
  logic [1:0] link_drop_clear;

  smc_link u_link_north (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(north_enable),
    .partner_up_in(mesh_n_tx_up),
    .credit_in(mesh_n_tx_credit),
    .rx_valid(mesh_n_rx_valid),
    .rx_up(mesh_n_rx_up),
    .rx_credit(mesh_n_rx_credit),
    .buffer_ready(link_ready[0]),
    .buffer_empty(link_empty[0]),
    .buffer_pop(link_pop[0]),
    .push(link_push[0]),
    .flit_sent(link_sent[0]),
    .credit_ok(link_credit_ok[0]),
    .credits_home(link_credits_home[0]),
    .partner_up(link_partner_up[0]),
    .drop(link_drop[0]),
    .drop_clear(link_drop_clear[0])
  );

  smc_link u_link_south (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(south_enable),
    .partner_up_in(mesh_s_tx_up),
    .credit_in(mesh_s_tx_credit),
    .rx_valid(mesh_s_rx_valid),
    .rx_up(mesh_s_rx_up),
    .rx_credit(mesh_s_rx_credit),
    .buffer_ready(link_ready[1]),
    .buffer_empty(link_empty[1]),
    .buffer_pop(link_pop[1]),
    .push(link_push[1]),
    .flit_sent(link_sent[1]),
    .credit_ok(link_credit_ok[1]),
    .credits_home(link_credits_home[1]),
    .partner_up(link_partner_up[1]),
    .drop(link_drop[1]),
    .drop_clear(link_drop_clear[1])
  );

  // barrier
  logic [25:0] barrier_status;

  smc_barrier u_barrier (
    .clk(clk),
    .rst_n(core_reset_n),
    .bar_step(bar_step),
    .bar_done(bar_done),
    .engine_step(engine_step),
    .engine_done(engine_done),
    .engine_idle(engine_idle),
    .xbar_quiet(xbar_quiet),
    .status(barrier_status)
  );

  // register port and request bus
  logic hub_req;
  logic hub_write;
  logic [REG_WORD_W-1:0] hub_addr;
  logic [31:0] hub_wdata;
  logic [3:0] hub_wstrb;
  logic hub_ack;
  logic [31:0] hub_rdata;
  logic hub_error;
  logic hub_busy;
  logic core_in_reset;

  smc_regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .hub_req(hub_req),
    .hub_write(hub_write),
    .hub_addr(hub_addr),
    .hub_wdata(hub_wdata),
    .hub_wstrb(hub_wstrb),
    .hub_ack(hub_ack),
    .hub_rdata(hub_rdata),
    .hub_error(hub_error),
    .hub_busy(hub_busy),
    .core_in_reset(core_in_reset)
  );

  logic bist_start;
  logic bist_running;
  logic [ENGINES*BIST_MEMORIES-1:0] bist_failing;
  logic table_busy;

  smc_csr_hub u_csr_hub (
    .clk(clk),
    .rst_n(core_reset_n),
    .hub_req(hub_req),
    .hub_write(hub_write),
    .hub_addr(hub_addr),
    .hub_wdata(hub_wdata),
    .hub_wstrb(hub_wstrb),
    .hub_ack(hub_ack),
    .hub_rdata(hub_rdata),
    .hub_error(hub_error),
    .hub_busy(hub_busy),
    .core_in_reset(core_in_reset),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .group_id(group_id),
    .north_enable(north_enable),
    .south_enable(south_enable),
    .bit0_south(bit0_south),
    .link_status({link_partner_up[1], mesh_s_rx_up, link_partner_up[0], mesh_n_rx_up}),
    .link_drop(link_drop),
    .link_drop_clear(link_drop_clear),
    .barrier_status(barrier_status),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(mbist_done),
    .bist_fail(mbist_fail),
    .bist_failing(bist_failing),
    .table_busy(table_busy)
  );

  // memory BIST
  smc_mbist u_mbist (
    .clk(clk),
    .rst_n(core_reset_n),
    .mbist_mode(mbist_mode),
    .start_write(bist_start),
    .table_busy(table_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .engine_fail(engine_fail),
    .running(bist_running),
    .failing(bist_failing)
  );

  // scan
  smc_test u_test (
    .scan_in(scan_in),
    .scan_out(scan_out),
    .engine_scan_in(engine_scan_in),
    .engine_scan_out(engine_scan_out)
  );

endmodule
