// Self-checking top-level testbench of tororo_smc

`timescale 1ns/1ps

module tororo_smc_tb;
  import smc_model_pkg::*;
  import smc_tb_pkg::*;
  import smc_tb_axi_pkg::*;

  localparam int WATCHDOG_CYCLES_DEFAULT = 40000;
  localparam int BAR_GRACE = 3;

  // step and done latencies at the ports
  localparam int STEP_DELAY = 2;
  localparam int DONE_TO_BAR_DONE = 4;

  // A reset reaches the ports after two synchronizer stages and one output
  // register, in cycles of the domain's own clock.
  localparam int CORE_RESET_LATENCY = 4;
  localparam int CFG_RESET_LATENCY = 7;

  // The divider sees both resets through two synchronizer stages on clk.
  localparam int PHASE_LATENCY = 4;

  // mbist_done may follow the release of the engines by a few cycles
  localparam int BIST_END_GRACE = 8;

  // BIST run from mbist_mode to mbist_done: 2 cycles to see the rise, 3 to
  // leave GUARD, 10 March C- operations on each word of four 256-word
  // memories, 3 GUARD cycles before each later memory, 1 into FINISH and
  // 10 in it.
  localparam int BIST_PORT_CYCLES = 2 + 3 + 4 * 2560 + 3 * 3 + 1 + 10;
  // A run started during a table access waits for the hub, which lets it go
  // one cycle before BVALID rises. Counted from BVALID.
  localparam int BIST_AFTER_ACCESS_CYCLES = BIST_PORT_CYCLES - 4;
  localparam int ERROR_LIMIT = 20;

  // link partner states
  localparam int LINK_DOWN = 0;
  localparam int LINK_SYNC = 1;
  localparam int LINK_UP = 2;
  localparam int LINK_DRAIN = 3;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_GROUP = 16'h0004;
  localparam logic [15:0] ADDR_LINK = 16'h0008;
  localparam logic [15:0] ADDR_LINKST = 16'h000C;
  localparam logic [15:0] ADDR_BAR = 16'h0010;
  localparam logic [15:0] ADDR_BISTC = 16'h0014;
  localparam logic [15:0] ADDR_BISTS = 16'h0018;

  function automatic logic [15:0] pointer_address(int engine, int neuron);
    return 16'h8000 + 16'(engine * 16'h2000) + 16'(4 * neuron);
  endfunction

  function automatic logic [15:0] status_address(int engine);
    return 16'h8800 + 16'(engine * 16'h2000);
  endfunction

  function automatic logic [15:0] entry_address(int engine, int entry);
    return 16'h9000 + 16'(engine * 16'h2000) + 16'(4 * entry);
  endfunction

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  period_ns = 7.5;

  // neuron cores
  logic        core_spike_valid [4];
  logic [8:0]  core_spike_id [4];
  wire         core_spike_ready [4];
  wire  [3:0]  core_axon_valid [4];
  wire  [47:0] core_axon_id [4];
  logic        core_axon_ready [4];
  wire         core_step [4];
  logic        core_done [4];

  // mesh links, index 0 north and 1 south
  wire         mesh_tx_valid [2];
  wire  [95:0] mesh_tx_flit [2];
  logic        mesh_tx_credit [2];
  logic        mesh_tx_up [2];
  logic        mesh_rx_valid [2];
  logic [95:0] mesh_rx_flit [2];
  wire         mesh_rx_credit [2];
  wire         mesh_rx_up [2];

  // barrier
  logic bar_step = 1'b0;
  wire  bar_done;

  // register port
  smc_tb_axi_if axi_bus (clk);
  smc_tb_axi_master axi;

  assign axi_bus.cfg_rst_n = cfg_rst_n;

  // test
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic       mbist_mode = 1'b0;
  wire        mbist_done;
  wire        mbist_fail;

  tororo_smc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .cfg_phase         (axi_bus.cfg_phase),
    .core0_spike_valid (core_spike_valid[0]),
    .core0_spike_id    (core_spike_id[0]),
    .core0_spike_ready (core_spike_ready[0]),
    .core0_axon_valid  (core_axon_valid[0]),
    .core0_axon_id     (core_axon_id[0]),
    .core0_axon_ready  (core_axon_ready[0]),
    .core0_step        (core_step[0]),
    .core0_done        (core_done[0]),
    .core1_spike_valid (core_spike_valid[1]),
    .core1_spike_id    (core_spike_id[1]),
    .core1_spike_ready (core_spike_ready[1]),
    .core1_axon_valid  (core_axon_valid[1]),
    .core1_axon_id     (core_axon_id[1]),
    .core1_axon_ready  (core_axon_ready[1]),
    .core1_step        (core_step[1]),
    .core1_done        (core_done[1]),
    .core2_spike_valid (core_spike_valid[2]),
    .core2_spike_id    (core_spike_id[2]),
    .core2_spike_ready (core_spike_ready[2]),
    .core2_axon_valid  (core_axon_valid[2]),
    .core2_axon_id     (core_axon_id[2]),
    .core2_axon_ready  (core_axon_ready[2]),
    .core2_step        (core_step[2]),
    .core2_done        (core_done[2]),
    .core3_spike_valid (core_spike_valid[3]),
    .core3_spike_id    (core_spike_id[3]),
    .core3_spike_ready (core_spike_ready[3]),
    .core3_axon_valid  (core_axon_valid[3]),
    .core3_axon_id     (core_axon_id[3]),
    .core3_axon_ready  (core_axon_ready[3]),
    .core3_step        (core_step[3]),
    .core3_done        (core_done[3]),
    .mesh_n_tx_valid   (mesh_tx_valid[0]),
    .mesh_n_tx_flit    (mesh_tx_flit[0]),
    .mesh_n_tx_credit  (mesh_tx_credit[0]),
    .mesh_n_tx_up      (mesh_tx_up[0]),
    .mesh_n_rx_valid   (mesh_rx_valid[0]),
    .mesh_n_rx_flit    (mesh_rx_flit[0]),
    .mesh_n_rx_credit  (mesh_rx_credit[0]),
    .mesh_n_rx_up      (mesh_rx_up[0]),
    .mesh_s_tx_valid   (mesh_tx_valid[1]),
    .mesh_s_tx_flit    (mesh_tx_flit[1]),
    .mesh_s_tx_credit  (mesh_tx_credit[1]),
    .mesh_s_tx_up      (mesh_tx_up[1]),
    .mesh_s_rx_valid   (mesh_rx_valid[1]),
    .mesh_s_rx_flit    (mesh_rx_flit[1]),
    .mesh_s_rx_credit  (mesh_rx_credit[1]),
    .mesh_s_rx_up      (mesh_rx_up[1]),
    .bar_step          (bar_step),
    .bar_done          (bar_done),
    `SMC_TB_AXIL_PORTS(axi_bus),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_mode        (mbist_mode),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // Bench inputs change 1 ns after a rising edge and are sampled at the
  // falling edge, where every transfer of the coming edge is known.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // errors
  int    cycle = 0;
  bit    monitors_on = 1'b0;
  int    watchdog_cycles = WATCHDOG_CYCLES_DEFAULT;
  string test_name = "workload";

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (smc_tb_report::errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", smc_tb_report::errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    smc_tb_report::fail(text);
  endfunction

  // reference state
  smc_engine_model engine_model [4];
  logic [1:0] group_id = 2'd0;
  logic [2:0] link_bits = 3'd0;

  function automatic logic [3:0] core_id(int engine);
    return {group_id, engine[1:0]};
  endfunction

  // expected flits at each core, by window
  logic [63:0] expected_mask [4][64][$];
  bit          flit_active [4];
  logic [5:0]  active_window [4];
  logic [63:0] active_mask [4];

  // expected flits on each link, by source core
  flit_t       expected_link [2][16][$];

  // outstanding work for the barrier check
  int started_cycle [$];
  int old_started = 0;
  int completed_items = 0;

  function automatic void start_item();
    started_cycle.push_back(cycle);
  endfunction

  function automatic void complete_item();
    completed_items++;
  endfunction

  function automatic int old_outstanding();
    while (started_cycle.size() != 0 && started_cycle[0] <= cycle - BAR_GRACE) begin
      void'(started_cycle.pop_front());
      old_started++;
    end
    return old_started - completed_items;
  endfunction

  function automatic int all_outstanding();
    return old_outstanding() + started_cycle.size();
  endfunction

  // Every flit that the block sends to a port: a core's events or a link.
  function automatic void expect_flit(flit_t flit, int from_link);
    int port;
    port = route(flit.dest, group_id, link_bits[2]);
    if (port < 4) begin
      expected_mask[port][flit.window].push_back(flit.mask);
    end else begin
      if (port - PORT_NORTH == from_link)
        fail($sformatf("bench routes a flit from link %0d back to it", from_link));
      expected_link[port - PORT_NORTH][flit.source].push_back(flit);
    end
    start_item();
  endfunction

  // spikes
  int  spike_queue [4][$];
  bit  spikes_withdrawn = 1'b0;
  int  spike_gap_percent [4];
  bit  spike_blocked [4];
  int  blocked_spikes = 0;
  int  first_blocked_spike = -1;
  int  accepted_spikes [4];
  int  axon_ready_mode [4];
  int  axon_ready_percent [4];
  logic [3:0]  last_axon_valid [4];
  logic [47:0] last_axon_id [4];
  logic        last_axon_ready [4];
  int  step_pulses [4];
  logic last_core_step [4];
  int  bar_steps = 0;

  // workload figures
  bit  measuring = 0;
  int  window_start = -1;
  int  window_length = 2000;
  bit  first_event [4];
  int  window_events [4];
  int  window_flits [4];
  int  delivered_flits [4];
  int  total_events [4];

  // Window of an engine's local flits, and the sender that a window stands for.
  function automatic int engine_window(int engine, int index);
    return 12 * engine + (index % 12);
  endfunction

  function automatic int window_engine(logic [5:0] window);
    return int'(window) / 12;
  endfunction

  function automatic void accept_spike(int engine, int neuron);
    flit_t flits[$];
    engine_model[engine].spike(neuron, flits);
    foreach (flits[index])
      expect_flit(flits[index], -1);
    accepted_spikes[engine]++;
  endfunction

  function automatic void check_transfer(int core, logic [3:0] valid, logic [47:0] ids);
    int lanes;
    int expected_lanes;
    int bit_index;
    logic [5:0] window;
    lanes = 0;
    case (valid)
      4'b0001: lanes = 1;
      4'b0011: lanes = 2;
      4'b0111: lanes = 3;
      4'b1111: lanes = 4;
      default: begin
        fail($sformatf("core %0d lanes %b not lowest first", core, valid));
        return;
      end
    endcase
    window = ids[11:6];
    if (!flit_active[core]) begin
      if (expected_mask[core][window].size() == 0) begin
        fail($sformatf("core %0d unexpected event %h", core, ids[11:0]));
        return;
      end
      active_mask[core] = expected_mask[core][window].pop_front();
      active_window[core] = window;
      flit_active[core] = 1'b1;
    end
    expected_lanes = popcount64(active_mask[core]);
    if (expected_lanes > LANES)
      expected_lanes = LANES;
    if (lanes != expected_lanes)
      fail($sformatf("core %0d gives %0d lanes where the flit has %0d left",
                     core, lanes, popcount64(active_mask[core])));
    for (int lane = 0; lane < lanes; lane++) begin
      logic [11:0] axon;
      axon = ids[12*lane +: 12];
      bit_index = -1;
      for (int search = 63; search >= 0; search--)
        if (active_mask[core][search])
          bit_index = search;
      if (axon[11:6] != active_window[core] || bit_index < 0 || int'(axon[5:0]) != bit_index) begin
        fail($sformatf("core %0d lane %0d axon %h, expected window %0d offset %0d",
                       core, lane, axon, active_window[core], bit_index));
        return;
      end
      active_mask[core][bit_index] = 1'b0;
    end
    total_events[core] += lanes;
    if (measuring && cycle >= window_start && cycle < window_start + window_length)
      window_events[core] += lanes;
    if (active_mask[core] == '0) begin
      flit_active[core] = 1'b0;
      complete_item();
      if (window_engine(active_window[core]) < 4) begin
        delivered_flits[window_engine(active_window[core])]++;
        if (measuring && cycle >= window_start && cycle < window_start + window_length)
          window_flits[window_engine(active_window[core])]++;
      end
    end
  endfunction

  // link partners: the partner group's end of each link
  int   partner_state [2];
  int   partner_timer [2];
  bit   partner_enable [2];
  bit   partner_reset [2];
  int   partner_credits [2];
  int   partner_release_percent [2];
  bit   partner_hold [2];
  bit   partner_send_enable [2];
  flit_t partner_buffer [2][$];
  int   partner_arrival [2][$];
  flit_t partner_inject [2][$];
  logic last_dut_rx_up [2];
  int   received_link_flits [2];
  int   injected_link_flits [2];
  int   max_partner_credits = 0;
  int   first_link_flit = -1;
  int   last_link_flit = -1;

  // reset windows, in cycles
  int core_reset_cycle = -1;
  int cfg_reset_cycle = -1;
  int both_reset_cycles = 0;
  int divided_cycles = 0;
  logic last_cfg_phase = 1'b0;

  // barrier tracking
  bit  done_flag [4];
  int  last_step_cycle = -100;
  int  discarded_dones = 0;
  bit  check_barrier = 1'b1;

  // Step count. A token shows in BAR.steps from STEP_DELAY cycles on, so
  // tokens wait in pending_tokens until then. token_history bit k is a token
  // k cycles ago.
  smc_barrier_model barrier_model;
  int  pending_tokens [$];
  logic [STEP_DELAY:0] token_history = '0;

  // BAR reads: the count in the cycle where a read takes its data, and how
  // often a token fell in that cycle or one or two cycles before it
  int  read_data_cycle = -1;
  bit  read_captured = 1'b0;
  logic [15:0] read_steps = '0;
  int  reads_after_token [STEP_DELAY + 1];

  // next values of the agent-driven inputs
  logic        next_spike_valid [4];
  logic [8:0]  next_spike_id [4];
  logic        next_axon_ready [4];
  logic        next_rx_valid [2];
  logic [95:0] next_rx_flit [2];
  logic        next_tx_credit [2];
  logic        next_tx_up [2];

  initial begin
    barrier_model = new();
    for (int index = 0; index <= STEP_DELAY; index++)
      reads_after_token[index] = 0;
    for (int index = 0; index < 4; index++) begin
      engine_model[index] = new(4'(index), 0);
      core_spike_valid[index] = 1'b0;
      core_spike_id[index] = '0;
      core_axon_ready[index] = 1'b0;
      core_done[index] = 1'b0;
      next_spike_valid[index] = 1'b0;
      next_spike_id[index] = '0;
      next_axon_ready[index] = 1'b0;
      spike_gap_percent[index] = 0;
      spike_blocked[index] = 1'b0;
      accepted_spikes[index] = 0;
      axon_ready_mode[index] = 1;
      axon_ready_percent[index] = 100;
      last_axon_valid[index] = '0;
      last_axon_id[index] = '0;
      last_axon_ready[index] = 1'b0;
      step_pulses[index] = 0;
      last_core_step[index] = 1'b0;
      first_event[index] = 1'b0;
      window_events[index] = 0;
      window_flits[index] = 0;
      delivered_flits[index] = 0;
      total_events[index] = 0;
      flit_active[index] = 1'b0;
      active_window[index] = '0;
      active_mask[index] = '0;
      done_flag[index] = 1'b1;
    end
    for (int link = 0; link < 2; link++) begin
      mesh_tx_credit[link] = 1'b0;
      mesh_tx_up[link] = 1'b0;
      mesh_rx_valid[link] = 1'b0;
      mesh_rx_flit[link] = '0;
      next_rx_valid[link] = 1'b0;
      next_rx_flit[link] = '0;
      next_tx_credit[link] = 1'b0;
      next_tx_up[link] = 1'b0;
      partner_state[link] = LINK_DOWN;
      partner_timer[link] = 0;
      partner_enable[link] = 1'b0;
      partner_reset[link] = 1'b0;
      partner_credits[link] = 0;
      partner_release_percent[link] = 100;
      partner_hold[link] = 1'b0;
      partner_send_enable[link] = 1'b1;
      last_dut_rx_up[link] = 1'b0;
      received_link_flits[link] = 0;
      injected_link_flits[link] = 0;
    end
  end

  // Drive the inputs that the agents decided at the last falling edge.
  always @(posedge clk) begin
    #1;
    for (int index = 0; index < 4; index++) begin
      core_spike_valid[index] = next_spike_valid[index];
      core_spike_id[index] = next_spike_id[index];
      core_axon_ready[index] = next_axon_ready[index];
    end
    for (int link = 0; link < 2; link++) begin
      mesh_rx_valid[link] = next_rx_valid[link];
      mesh_rx_flit[link] = next_rx_flit[link];
      mesh_tx_credit[link] = next_tx_credit[link];
      mesh_tx_up[link] = next_tx_up[link];
    end
  end

  // core agents
  task automatic core_agents();
    for (int core = 0; core < 4; core++) begin
      // spike handshake
      if (core_spike_valid[core] && core_spike_ready[core] === 1'b1) begin
        if (spike_blocked[core]) begin
          blocked_spikes++;
          if (first_blocked_spike < 0)
            first_blocked_spike = cycle;
        end
        accept_spike(core, int'(core_spike_id[core]));
        if (spike_queue[core].size() != 0)
          void'(spike_queue[core].pop_front());
      end
      if (core_spike_ready[core] !== 1'b0 && core_spike_ready[core] !== 1'b1 && rst_n && cycle > 20)
        fail($sformatf("core %0d spike ready unknown", core));

      // Axon transfers. A core reset may take lanes away while ready is low,
      // because it loses the flits in the block.
      if (last_axon_valid[core] != 0 && !last_axon_ready[core] && rst_n
          && (core_axon_valid[core] !== last_axon_valid[core]
              || core_axon_id[core] !== last_axon_id[core]))
        fail($sformatf("core %0d lanes changed while ready was low", core));
      if (core_axon_ready[core] && core_axon_valid[core] !== 4'b0000) begin
        if ($isunknown(core_axon_valid[core]) || $isunknown(core_axon_id[core]))
          fail($sformatf("core %0d axon lanes unknown", core));
        else
          check_transfer(core, core_axon_valid[core], core_axon_id[core]);
        if (!first_event[core]) begin
          first_event[core] = 1'b1;
          if (measuring && window_start < 0 && first_event[0] && first_event[1]
              && first_event[2] && first_event[3])
            window_start = cycle + 1;
        end
      end
      last_axon_valid[core] = core_axon_valid[core];
      last_axon_id[core] = core_axon_id[core];
      last_axon_ready[core] = core_axon_ready[core];

      // step tokens
      if (core_step[core] === 1'b1) begin
        if (last_core_step[core])
          fail($sformatf("core %0d step token longer than one cycle", core));
        step_pulses[core]++;
      end
      last_core_step[core] = core_step[core] === 1'b1;

      // no transfer while the core domain is in reset
      if (core_reset_cycle >= 0 && cycle - core_reset_cycle >= CORE_RESET_LATENCY && !rst_n) begin
        if (core_spike_ready[core] !== 1'b0)
          fail($sformatf("core %0d spike ready high during reset", core));
        if (core_axon_valid[core] !== 4'b0000)
          fail($sformatf("core %0d axon valid during reset", core));
      end

      // next spike
      if (spikes_withdrawn) begin
        next_spike_valid[core] = 1'b0;
      end else if (core_spike_valid[core] && !(core_spike_ready[core] === 1'b1)) begin
        next_spike_valid[core] = 1'b1;
      end else if (spike_queue[core].size() != 0 && rst_n
                   && $urandom_range(99) >= spike_gap_percent[core]) begin
        next_spike_valid[core] = 1'b1;
        next_spike_id[core] = 9'(spike_queue[core][0]);
      end else begin
        next_spike_valid[core] = 1'b0;
      end

      // next axon ready
      case (axon_ready_mode[core])
        0: next_axon_ready[core] = 1'b0;
        1: next_axon_ready[core] = 1'b1;
        default: next_axon_ready[core] = $urandom_range(99) < axon_ready_percent[core];
      endcase
    end
  endtask

  // link agents
  task automatic link_agents();
    for (int link = 0; link < 2; link++) begin
      flit_t flit;
      bit dut_up;
      dut_up = mesh_rx_up[link] === 1'b1;

      // flit from the block
      if (mesh_tx_valid[link] === 1'b1) begin
        flit = mesh_tx_flit[link];
        received_link_flits[link]++;
        if (link == 0) begin
          if (first_link_flit < 0)
            first_link_flit = cycle;
          last_link_flit = cycle;
        end
        if (partner_state[link] == LINK_DOWN || mesh_tx_up[link] !== 1'b1)
          fail($sformatf("link %0d flit sent while the partner is down", link));
        if (partner_buffer[link].size() >= LINK_CREDITS)
          fail($sformatf("link %0d flit sent without a credit", link));
        if (expected_link[link][flit.source].size() == 0) begin
          fail($sformatf("link %0d unexpected flit %h", link, flit));
        end else if (expected_link[link][flit.source][0] !== flit) begin
          fail($sformatf("link %0d flit %h, expected %h", link, flit,
                         expected_link[link][flit.source][0]));
          void'(expected_link[link][flit.source].pop_front());
        end else begin
          void'(expected_link[link][flit.source].pop_front());
        end
        partner_buffer[link].push_back(flit);
        partner_arrival[link].push_back(cycle);
      end else if (mesh_tx_valid[link] !== 1'b0 && rst_n && cycle > 20) begin
        fail($sformatf("link %0d tx valid unknown", link));
      end

      // credit from the block
      if (mesh_rx_credit[link] === 1'b1 && partner_state[link] == LINK_UP) begin
        partner_credits[link]++;
        if (partner_credits[link] > max_partner_credits)
          max_partner_credits = partner_credits[link];
        if (partner_credits[link] > LINK_CREDITS)
          fail($sformatf("link %0d partner credit count %0d", link, partner_credits[link]));
      end

      // flit into the block, sent in this cycle
      if (mesh_rx_valid[link]) begin
        injected_link_flits[link]++;
        expect_flit(mesh_rx_flit[link], link);
      end

      // no transfer while the core domain is in reset
      if (core_reset_cycle >= 0 && cycle - core_reset_cycle >= CORE_RESET_LATENCY && !rst_n) begin
        if (mesh_tx_valid[link] !== 1'b0 || mesh_rx_credit[link] !== 1'b0
            || mesh_rx_up[link] !== 1'b0)
          fail($sformatf("link %0d valid, credit or up high during reset", link));
      end

      // partner link state machine
      partner_timer[link]++;
      if (partner_reset[link] || !partner_enable[link]) begin
        if (partner_reset[link]) begin
          for (int index = 0; index < partner_buffer[link].size(); index++)
            complete_item();
          partner_buffer[link].delete();
          partner_arrival[link].delete();
          partner_inject[link].delete();
        end
        if (partner_state[link] != LINK_DOWN)
          partner_timer[link] = 0;
        partner_state[link] = LINK_DOWN;
        partner_credits[link] = 0;
      end else begin
        case (partner_state[link])
          LINK_DOWN:
            if (partner_buffer[link].size() == 0 && partner_timer[link] >= 8) begin
              partner_state[link] = LINK_SYNC;
              partner_timer[link] = 0;
            end
          LINK_SYNC:
            if (last_dut_rx_up[link] && !dut_up) begin
              partner_state[link] = LINK_DRAIN;
              partner_timer[link] = 0;
            end else if (dut_up && partner_timer[link] >= 8) begin
              partner_state[link] = LINK_UP;
              partner_timer[link] = 0;
              partner_credits[link] = LINK_CREDITS;
            end
          LINK_UP:
            if (!dut_up) begin
              partner_state[link] = LINK_DRAIN;
              partner_timer[link] = 0;
              partner_credits[link] = 0;
            end
          default:
            if (partner_buffer[link].size() == 0 && partner_timer[link] >= 8) begin
              partner_state[link] = LINK_SYNC;
              partner_timer[link] = 0;
            end
        endcase
      end
      last_dut_rx_up[link] = dut_up;

      // Partner receiver frees an entry, one cycle after it arrived at the
      // earliest, as a buffer read into a register does.
      next_tx_credit[link] = 1'b0;
      if (partner_buffer[link].size() != 0 && !partner_hold[link] && !partner_reset[link]
          && partner_arrival[link][0] < cycle
          && $urandom_range(99) < partner_release_percent[link]) begin
        void'(partner_buffer[link].pop_front());
        void'(partner_arrival[link].pop_front());
        complete_item();
        next_tx_credit[link] = 1'b1;
      end

      // partner sender
      next_rx_valid[link] = 1'b0;
      if (partner_state[link] == LINK_UP && partner_credits[link] > 0
          && partner_inject[link].size() != 0 && partner_send_enable[link]
          && $urandom_range(99) < 70) begin
        next_rx_valid[link] = 1'b1;
        next_rx_flit[link] = partner_inject[link].pop_front();
        partner_credits[link]--;
      end
      next_tx_up[link] = partner_state[link] == LINK_SYNC || partner_state[link] == LINK_UP;
    end
  endtask

  // Barrier: bar_done never high while work or a done flag is missing. A
  // core reset sets the flags, and a done from the step's own cycle up to the
  // cycle of core_step still belongs to the finished step.
  task automatic barrier_agent();
    token_history = {token_history[STEP_DELAY-1:0], rst_n && bar_step};
    if (!rst_n) begin
      for (int core = 0; core < 4; core++)
        done_flag[core] = 1'b1;
      barrier_model.reset();
      pending_tokens.delete();
    end else if (bar_step) begin
      bar_steps++;
      last_step_cycle = cycle;
      pending_tokens.push_back(cycle);
      for (int core = 0; core < 4; core++) begin
        done_flag[core] = 1'b0;
        engine_model[core].step();
      end
    end else begin
      for (int core = 0; core < 4; core++) begin
        if (core_done[core] && cycle - last_step_cycle <= STEP_DELAY)
          discarded_dones++;
        else if (core_done[core])
          done_flag[core] = 1'b1;
      end
    end
    while (pending_tokens.size() != 0 && pending_tokens[0] + STEP_DELAY <= cycle) begin
      void'(pending_tokens.pop_front());
      barrier_model.step();
    end
    if (rst_n && cycle - core_reset_cycle > 8) begin
      if (token_history[1] && bar_done !== 1'b0)
        fail("bar_done not low in the cycle after bar_step");
      for (int core = 0; core < 4; core++)
        if ((core_step[core] === 1'b1) != token_history[STEP_DELAY])
          fail($sformatf("core %0d step %b, %0d cycles after bar_step", core,
                         core_step[core], cycle - last_step_cycle));
    end
    if (check_barrier && bar_done === 1'b1 && rst_n && cycle - core_reset_cycle > 8) begin
      if (old_outstanding() > 0)
        fail($sformatf("bar_done high with %0d flits outstanding", old_outstanding()));
      if (cycle != last_step_cycle
          && !(done_flag[0] && done_flag[1] && done_flag[2] && done_flag[3]))
        fail("bar_done high before every core reported done");
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    smc_tb_report::cycle = cycle;
    bist_ports();

    // Outputs mean nothing before the first reset has acted.
    if (monitors_on) begin
      core_agents();
      link_agents();
      barrier_agent();
    end

    // A read takes its data in the cycle after the cfg_clk edge of its
    // address handshake.
    if (axi_bus.cfg_phase === 1'b1 && axi_bus.arvalid === 1'b1 && axi_bus.arready === 1'b1)
      read_data_cycle = cycle + 1;
    if (cycle == read_data_cycle) begin
      read_steps = barrier_model.steps;
      read_captured = 1'b1;
      for (int index = 0; index <= STEP_DELAY; index++)
        if (token_history[index])
          reads_after_token[index]++;
    end
    // While both resets are held, cfg_clk follows clk, so cfg_phase is high
    // in every cycle; otherwise it alternates.
    if (!rst_n && !cfg_rst_n) begin
      both_reset_cycles++;
      divided_cycles = 0;
    end else begin
      both_reset_cycles = 0;
      divided_cycles++;
    end
    if (both_reset_cycles > PHASE_LATENCY && axi_bus.cfg_phase !== 1'b1)
      fail($sformatf("cfg_phase %b while both resets are held", axi_bus.cfg_phase));
    if (divided_cycles > PHASE_LATENCY && !test_mode && axi_bus.cfg_phase !== ~last_cfg_phase)
      fail($sformatf("cfg_phase %b in two cycles running", axi_bus.cfg_phase));
    last_cfg_phase = axi_bus.cfg_phase;

    if (cfg_reset_cycle >= 0 && cycle - cfg_reset_cycle >= CFG_RESET_LATENCY && !cfg_rst_n
        && (axi_bus.awready !== 1'b0 || axi_bus.wready !== 1'b0 || axi_bus.bvalid !== 1'b0
            || axi_bus.arready !== 1'b0 || axi_bus.rvalid !== 1'b0))
      fail("register port ready or valid high during its reset");
    if (smc_tb_report::errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // configuration and tables
  task automatic set_group(int group);
    axi.write_expect(ADDR_GROUP, 32'(group), 4'hf, RESP_OKAY);
    group_id = 2'(group);
    for (int engine = 0; engine < 4; engine++)
      engine_model[engine].source = core_id(engine);
  endtask

  task automatic set_link(logic [2:0] bits);
    axi.write_expect(ADDR_LINK, 32'(bits), 4'hf, RESP_OKAY);
    link_bits = bits;
  endtask

  task automatic write_pointer(int engine, int neuron, logic [31:0] word,
                               logic [3:0] strobe = 4'hf);
    axi.write_expect(pointer_address(engine, neuron), word, strobe, RESP_OKAY);
    engine_model[engine].write_pointer(neuron, word, strobe);
  endtask

  task automatic write_entry(int engine, int entry, logic [31:0] word,
                             logic [3:0] strobe = 4'hf);
    axi.write_expect(entry_address(engine, entry), word, strobe, RESP_OKAY);
    engine_model[engine].write_entry(entry, word, strobe);
  endtask

  // A table write keeps REN low, so its response leaves the bank's last read
  // word in RDATA.
  function automatic void expect_held(logic [31:0] held, string where);
    if (axi.rdata !== held)
      fail($sformatf("%s left RDATA %h, not %h", where, axi.rdata, held));
  endfunction

  // BAR read: bits 15:0 as given under compare, bits 31:16 as the model's
  // count in the read's data cycle
  task automatic read_bar(logic [15:0] expected, logic [15:0] compare = 16'hffff);
    logic [31:0] data;
    logic [1:0] response;
    read_data_cycle = -1;
    read_captured = 1'b0;
    axi.read(ADDR_BAR, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of BAR: response %b", response));
    end else begin
      if ((data[15:0] & compare) !== (expected & compare))
        fail($sformatf("read of BAR: %h, expected %h in bits 15:0 (bits %h)", data, expected,
                       compare));
      if (!read_captured)
        fail("bench: no address handshake seen for a BAR read");
      else if (data[31:16] !== read_steps)
        fail($sformatf("read of BAR: steps %h, expected %h", data[31:16], read_steps));
      if (data[16] !== data[9])
        fail($sformatf("read of BAR: %h, bit 16 differs from bit 9", data));
    end
  endtask

  task automatic check_steps();
    read_bar(16'h0, 16'h0);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(10);
    monitors_on = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(6);
  endtask

  // core reset
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_reset_cycle = cycle;
  endfunction

  task automatic core_reset(int hold);
    assert_core_reset();
    cycles(hold);
    rst_n = 1'b1;
    flush_expected();
  endtask

  // Bring both partner ends up and wait for the block to take them.
  task automatic links_up(bit north, bit south, bit bit0_south);
    int waited;
    partner_enable[0] = north;
    partner_enable[1] = south;
    set_link({bit0_south, south, north});
    waited = 0;
    while (((north && partner_state[0] != LINK_UP) || (south && partner_state[1] != LINK_UP))
           && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited >= 400)
      fail("links did not come up");
    cycles(12);
  endtask

  // Wait until every expected event and link flit has left the block.
  task automatic wait_drained(int limit = 4000);
    int waited = 0;
    while ((all_outstanding() > 0 || spike_queue[0].size() != 0 || spike_queue[1].size() != 0
            || spike_queue[2].size() != 0 || spike_queue[3].size() != 0
            || partner_inject[0].size() != 0 || partner_inject[1].size() != 0)
           && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d flits outstanding", all_outstanding()));
    cycles(4);
  endtask

  task automatic check_empty();
    for (int core = 0; core < 4; core++) begin
      if (flit_active[core])
        fail($sformatf("core %0d flit left unfinished", core));
      for (int window = 0; window < 64; window++)
        if (expected_mask[core][window].size() != 0)
          fail($sformatf("core %0d window %0d: %0d flits missing", core, window,
                         expected_mask[core][window].size()));
    end
    for (int link = 0; link < 2; link++)
      for (int source = 0; source < 16; source++)
        if (expected_link[link][source].size() != 0)
          fail($sformatf("link %0d source %0d: %0d flits missing", link, source,
                         expected_link[link][source].size()));
  endtask

  // Drop every expectation, after a core reset has lost the flits.
  function automatic void flush_expected();
    for (int core = 0; core < 4; core++) begin
      flit_active[core] = 1'b0;
      for (int window = 0; window < 64; window++)
        expected_mask[core][window].delete();
      spike_queue[core].delete();
      engine_model[core].reset();
    end
    for (int link = 0; link < 2; link++)
      for (int source = 0; source < 16; source++)
        expected_link[link][source].delete();
    started_cycle.delete();
    old_started = 0;
    completed_items = 0;
    for (int link = 0; link < 2; link++)
      for (int index = 0; index < partner_buffer[link].size(); index++)
        start_item();
    for (int core = 0; core < 4; core++)
      done_flag[core] = 1'b1;
    group_id = 2'd0;
    link_bits = 3'd0;
    for (int engine = 0; engine < 4; engine++)
      engine_model[engine].source = core_id(engine);
  endfunction

  task automatic pulse_step();
    bar_step = 1'b1;
    cycles(1);
    bar_step = 1'b0;
  endtask

  task automatic pulse_done(bit [3:0] cores);
    for (int core = 0; core < 4; core++)
      core_done[core] = cores[core];
    cycles(1);
    for (int core = 0; core < 4; core++)
      core_done[core] = 1'b0;
  endtask

  // A step whose done pulse for the given cores comes offset cycles after
  // bar_step
  task automatic step_with_done(bit [3:0] cores, int offset);
    bar_step = 1'b1;
    for (int index = 0; index <= offset; index++) begin
      for (int core = 0; core < 4; core++)
        core_done[core] = index == offset && cores[core];
      cycles(1);
      bar_step = 1'b0;
    end
    for (int core = 0; core < 4; core++)
      core_done[core] = 1'b0;
  endtask

  // Called in the cycle after the last done pulse of an idle group, which
  // must raise bar_done exactly DONE_TO_BAR_DONE cycles after the pulse.
  task automatic bar_done_follows(string where);
    for (int index = 1; index < DONE_TO_BAR_DONE; index++) begin
      if (bar_done !== 1'b0)
        fail($sformatf("%s: bar_done high %0d cycles after the last done", where, index));
      cycles(1);
    end
    if (bar_done !== 1'b1)
      fail($sformatf("%s: bar_done not high %0d cycles after the last done", where,
                     DONE_TO_BAR_DONE));
  endtask

  task automatic last_done(bit [3:0] cores, string where);
    pulse_done(cores);
    bar_done_follows(where);
  endtask

  task automatic wait_bar_done(bit expected, int limit, string where);
    int waited = 0;
    while (bar_done !== expected && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: bar_done not %b after %0d cycles", where, expected, limit));
  endtask

  // Workload tables: engine k, neuron n sends four axons to every core of
  // the group, visiting the cores in the rotation k, k+1, k+2, k+3.
  task automatic load_burst_tables(int neurons);
    for (int engine = 0; engine < 4; engine++) begin
      for (int neuron = 0; neuron < neurons; neuron++) begin
        write_pointer(engine, neuron, pointer_word(4 * neuron, 4));
        for (int item = 0; item < 4; item++)
          write_entry(engine, 4 * neuron + item,
                      entry_word(int'(core_id((engine + item) % 4)),
                                 engine_window(engine, neuron),
                                 (7 * neuron + 13 * item + 3 * engine) % 60, 3));
      end
    end
  endtask

  // Tables with local and remote destinations: neuron n of engine k sends
  // one range to a core of its own group and one over each link.
  task automatic load_mixed_tables(int neurons);
    logic [1:0] bit0_group;
    logic [1:0] bit1_group;
    bit0_group = group_id ^ 2'd1;
    bit1_group = group_id ^ 2'd2;
    for (int engine = 0; engine < 4; engine++) begin
      for (int neuron = 0; neuron < neurons; neuron++) begin
        write_pointer(engine, neuron, pointer_word(3 * neuron, 3));
        write_entry(engine, 3 * neuron,
                    entry_word(int'(core_id((engine + neuron) % 4)),
                               engine_window(engine, neuron), (5 * neuron) % 64, 5));
        write_entry(engine, 3 * neuron + 1,
                    entry_word(int'({bit0_group, 2'(neuron)}), neuron, 9 * engine, 2));
        write_entry(engine, 3 * neuron + 2,
                    entry_word(int'({bit1_group ^ 2'(neuron % 2), 2'(engine)}), 63 - neuron,
                               (11 * neuron) % 64, 7));
      end
    end
  endtask

  function automatic flit_t partner_flit(int link, bit transit);
    return smc_tb_traffic::partner_flit(link, transit, group_id, link_bits[2]);
  endfunction

  task automatic queue_spikes(int core, int count, int neurons);
    for (int index = 0; index < count; index++)
      spike_queue[core].push_back($urandom_range(neurons - 1));
  endtask

  // every core slow to take its events, with spikes to send
  task automatic busy_cores(int ready_percent, int spikes);
    for (int core = 0; core < 4; core++) begin
      axon_ready_mode[core] = 2;
      axon_ready_percent[core] = ready_percent;
      queue_spikes(core, spikes, 8);
    end
  endtask

  // partner flits on both links, or on the north link alone
  function automatic void inject_partner_flits(int count, bit south = 1'b1,
                                               bit south_transit = 1'b0);
    for (int index = 0; index < count; index++) begin
      partner_inject[0].push_back(partner_flit(0, $urandom_range(1)));
      if (south)
        partner_inject[1].push_back(partner_flit(1, south_transit ? 1'($urandom_range(1)) : 1'b0));
    end
  endfunction

  // burst timestep
  task automatic test_workload();
    int neurons = 8;
    int limit;
    real start_ns;
    real flit_rate;
    real event_rate;
    real rate;
    watchdog_cycles = 12000;
    load_burst_tables(neurons);
    for (int core = 0; core < 4; core++)
      for (int index = 0; index < 2600; index++)
        spike_queue[core].push_back(index % neurons);
    measuring = 1'b1;
    limit = 0;
    while (window_start < 0 && limit < 200) begin
      cycles(1);
      limit++;
    end
    if (window_start < 0)
      fail("not every core received an event");
    while (cycle < window_start)
      cycles(1);
    start_ns = $realtime;
    while (cycle < window_start + window_length)
      cycles(1);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    for (int core = 0; core < 4; core++)
      spike_queue[core].delete();
    wait_drained();
    check_empty();
    flit_rate = 1.0e9;
    event_rate = 1.0e9;
    for (int index = 0; index < 4; index++) begin
      rate = real'(window_flits[index]) / real'(window_length);
      if (rate < flit_rate)
        flit_rate = rate;
      rate = real'(window_events[index]) / real'(window_length);
      if (rate < event_rate)
        event_rate = rate;
      if (delivered_flits[index] != 4 * accepted_spikes[index])
        fail($sformatf("engine %0d: %0d flits delivered for %0d spikes", index,
                       delivered_flits[index], accepted_spikes[index]));
      $display("engine %0d: %0d spikes, %0d flits in the window; core %0d: %0d events",
               index, accepted_spikes[index], window_flits[index], index, window_events[index]);
    end
    $display("FIGURE flit_rate %0.3f", flit_rate);
    $display("FIGURE event_rate %0.3f", event_rate);
    if (flit_rate < 1.0)
      fail($sformatf("flit rate %0.3f below 1.0", flit_rate));
    if (event_rate < 4.0)
      fail($sformatf("event rate %0.3f below 4.0", event_rate));
  endtask

  // random tables and traffic over both links
  task automatic test_random();
    int group;
    bit bit0_south;
    logic [31:0] word;
    logic [3:0] dest;
    logic [5:0] window;
    int bit0_link;
    int bit1_link;
    logic [31:0] status;
    watchdog_cycles = 30000;
    group = $urandom_range(3);
    bit0_south = $urandom_range(1);
    set_group(group);
    links_up(1'b1, 1'b1, bit0_south);
    bit0_link = bit0_south ? 1 : 0;
    bit1_link = 1 - bit0_link;

    // tables; neuron 15 wraps from entry 1022 to entry 1
    for (int engine = 0; engine < 4; engine++) begin
      for (int neuron = 0; neuron < 16; neuron++)
        write_pointer(engine, neuron,
                      pointer_word(neuron == 15 ? 1022 : 4 * neuron,
                                   neuron == 15 ? 4 : $urandom_range(4), 12'($urandom)));
      for (int entry = 0; entry < 66; entry++) begin
        int index;
        index = entry < 64 ? entry : 958 + entry;
        if (entry % 4 != 0 && $urandom_range(99) < 30) begin
          // same core and window as the entry before: merged
        end else if ($urandom_range(99) < 55) begin
          dest = core_id($urandom_range(3));
          window = 6'(engine_window(engine, $urandom_range(11)));
        end else begin
          dest = 4'($urandom_range(15));
          if (dest[3:2] == group_id)
            dest[3:2] = dest[3:2] ^ 2'(1 + $urandom_range(2));
          window = 6'($urandom_range(63));
        end
        write_entry(engine, index, entry_word(dest, window, $urandom_range(63),
                                              $urandom_range(99) < 70 ? $urandom_range(7)
                                                                      : $urandom_range(63),
                                              10'($urandom)));
      end
    end

    // traffic with back-pressure on every side
    for (int core = 0; core < 4; core++) begin
      axon_ready_mode[core] = 2;
      axon_ready_percent[core] = $urandom_range(50, 95);
      spike_gap_percent[core] = $urandom_range(0, 60);
      queue_spikes(core, 150, 16);
    end
    for (int link = 0; link < 2; link++)
      partner_release_percent[link] = $urandom_range(20, 90);
    for (int index = 0; index < 40; index++) begin
      partner_inject[bit0_link].push_back(partner_flit(bit0_link, $urandom_range(99) < 35));
      partner_inject[bit1_link].push_back(partner_flit(bit1_link, 1'b0));
    end
    wait_drained(20000);
    check_empty();

    // sticky clip flags
    for (int engine = 0; engine < 4; engine++) begin
      axi.read_value(status_address(engine), status);
      if (status[0] !== engine_model[engine].clip)
        fail($sformatf("engine %0d STATUS.clip %b, expected %b", engine, status[0],
                       engine_model[engine].clip));
    end
    $display("random: group %0d, spikes %0d %0d %0d %0d, link flits out %0d %0d, in %0d %0d",
             group, accepted_spikes[0], accepted_spikes[1], accepted_spikes[2],
             accepted_spikes[3], received_link_flits[0], received_link_flits[1],
             injected_link_flits[0], injected_link_flits[1]);
  endtask

  // merge buffer cases
  task automatic test_merge();
    flit_t shallow[$];
    flit_t deep[$];
    int entry;
    watchdog_cycles = 8000;

    // two entries of one spike, core 1 window 5: axons 3-4 and 9-12
    write_pointer(0, 0, pointer_word(0, 2));
    write_entry(0, 0, entry_word(1, 5, 3, 1));
    write_entry(0, 1, entry_word(1, 5, 9, 3));

    // three entries for core 2 window 6 around one for core 3, one clipped
    write_pointer(0, 1, pointer_word(2, 4));
    write_entry(0, 2, entry_word(2, 6, 0, 0));
    write_entry(0, 3, entry_word(3, 6, 5, 2));
    write_entry(0, 4, entry_word(2, 6, 60, 7));
    write_entry(0, 5, entry_word(2, 6, 10, 5));

    // fourteen windows of core 3
    write_pointer(0, 2, pointer_word(6, 14));
    for (int index = 0; index < 14; index++)
      write_entry(0, 6 + index, entry_word(3, 16 + index, index, index % 5));

    // thirteen windows of core 1, then windows again after the buffer is full
    entry = 20;
    write_pointer(0, 3, pointer_word(entry, 16));
    for (int index = 0; index < 13; index++)
      write_entry(0, entry + index, entry_word(1, 30 + index, 2 * index, 1));
    write_entry(0, entry + 13, entry_word(1, 42, 40, 3));
    write_entry(0, entry + 14, entry_word(1, 30, 50, 0));
    write_entry(0, entry + 15, entry_word(1, 30, 52, 2));

    // the same single entry in two neurons, and a second range of that window
    write_pointer(0, 4, pointer_word(40, 1));
    write_pointer(0, 5, pointer_word(40, 1));
    write_pointer(0, 6, pointer_word(41, 1));
    write_entry(0, 40, entry_word(3, 50, 8, 3));
    write_entry(0, 41, entry_word(3, 50, 20, 3));

    // The last two lists must give the same flits at every depth.
    for (int neuron = 2; neuron <= 3; neuron++) begin
      engine_model[0].merge_depth = 4;
      engine_model[0].spike_flits(neuron, shallow);
      engine_model[0].merge_depth = 12;
      engine_model[0].spike_flits(neuron, deep);
      shallow.sort() with (item);
      deep.sort() with (item);
      if (shallow.size() != deep.size())
        fail($sformatf("bench: neuron %0d flits depend on the merge depth", neuron));
      else
        foreach (deep[index])
          if (shallow[index] !== deep[index])
            fail($sformatf("bench: neuron %0d flits depend on the merge depth", neuron));
    end
    engine_model[0].merge_depth = 12;

    for (int neuron = 0; neuron < 4; neuron++) begin
      spike_queue[0].push_back(neuron);
      wait_drained();
    end
    check_empty();

    // Two spikes never merge, even when the core holds its events back.
    axon_ready_mode[3] = 0;
    for (int index = 0; index < 48; index++)
      spike_queue[0].push_back(index % 3 == 2 ? 6 : 4 + index % 2);
    cycles(300);
    if (spike_queue[0].size() == 0)
      fail("core 3 held back, yet every spike was taken: no back-pressure reached engine 0");
    axon_ready_mode[3] = 1;
    wait_drained();
    check_empty();

    // all four lists back to back
    for (int neuron = 0; neuron < 7; neuron++)
      spike_queue[0].push_back(neuron);
    wait_drained();
    check_empty();

    // Five-axon flits to every core, starting at offsets 0 to 3: four events
    // and then one, so the head must not be popped with the first four.
    for (int core = 0; core < 4; core++) begin
      write_pointer(0, 8 + core, pointer_word(44 + 4 * core, 4));
      for (int offset = 0; offset < 4; offset++)
        write_entry(0, 44 + 4 * core + offset, entry_word(core, 60 + offset, offset, 4));
      spike_queue[0].push_back(8 + core);
    end
    wait_drained();
    check_empty();
    axi.read_expect(status_address(0), 32'h1);
  endtask

  // long axon back-pressure at one core
  task automatic test_backpressure();
    int taken;
    watchdog_cycles = 12000;
    load_burst_tables(4);
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 400, 4);
    axon_ready_mode[1] = 0;
    cycles(1500);
    taken = accepted_spikes[0] + accepted_spikes[1] + accepted_spikes[2] + accepted_spikes[3];
    if (taken >= 1600)
      fail("every spike taken while core 1 held its events back");
    $display("backpressure: %0d spikes taken while core 1 was held", taken);
    axon_ready_mode[1] = 1;
    cycles(200);
    axon_ready_mode[1] = 2;
    axon_ready_percent[1] = 30;
    wait_drained(8000);
    check_empty();
  endtask

  // timestep barrier
  task automatic test_barrier();
    logic [31:0] word;
    flit_t flit;
    watchdog_cycles = 150000;

    // The reset sets the flags, so the idle group reports done at once.
    wait_bar_done(1'b1, 20, "after reset");
    read_bar(16'h01ff);

    // three steps back to back
    for (int step = 0; step < 3; step++) begin
      pulse_step();
      if (bar_done !== 1'b0)
        fail("bar_done high in the cycle after bar_step");
      cycles(STEP_DELAY);
      last_done(4'b1111, "all cores done");
    end
    check_steps();

    // a step while bar_done is low clears the flags as usual
    pulse_step();
    cycles(STEP_DELAY);
    pulse_done(4'b0101);
    cycles(2);
    pulse_step();
    cycles(STEP_DELAY);
    pulse_done(4'b1010);
    cycles(30);
    if (bar_done !== 1'b0)
      fail("bar_done high with flags of the step before");
    last_done(4'b0101, "second step done");
    check_steps();

    // A done from the cycle of bar_step up to the cycle of core_step still
    // belongs to the finished step. The first cycle after core_step counts.
    for (int offset = 0; offset <= STEP_DELAY; offset++) begin
      for (int core = 0; core < 4; core++) begin
        step_with_done(4'(1 << core), offset);
        if (offset < STEP_DELAY)
          cycles(STEP_DELAY - offset);
        pulse_done(~4'(1 << core));
        cycles(30);
        if (bar_done !== 1'b0)
          fail($sformatf("core %0d done %0d cycles after bar_step was counted", core, offset));
        read_bar(16'hf & ~(16'h1 << core), 16'h010f);
        last_done(4'(1 << core), "done repeated after core_step");
      end
    end
    step_with_done(4'b1111, STEP_DELAY + 1);
    bar_done_follows("done in the cycle after core_step");
    if (discarded_dones != 4 * STEP_DELAY)
      fail($sformatf("bench: %0d done pulses fell after bar_step, expected %0d",
                     discarded_dones, 4 * STEP_DELAY));

    // last flit of a step to a core already done
    write_pointer(0, 0, pointer_word(0, 1));
    write_entry(0, 0, entry_word(1, 3, 12, 3));
    pulse_step();
    cycles(STEP_DELAY);
    pulse_done(4'b0010);
    axon_ready_mode[1] = 0;
    spike_queue[0].push_back(0);
    cycles(4);
    pulse_done(4'b1101);
    cycles(60);
    if (bar_done !== 1'b0)
      fail("bar_done high while core 1 still holds a flit");
    axon_ready_mode[1] = 1;
    wait_drained();
    wait_bar_done(1'b1, 20, "flit to a done core delivered");
    check_steps();

    // a late flit from a link lowers bar_done until its events leave
    links_up(1'b1, 1'b0, 1'b0);
    wait_bar_done(1'b1, 20, "north link up");
    axon_ready_mode[2] = 0;
    flit = partner_flit(0, 1'b0);
    flit.dest = core_id(2);
    partner_inject[0].push_back(flit);
    cycles(1);
    while (partner_inject[0].size() != 0)
      cycles(1);
    wait_bar_done(1'b0, BAR_GRACE + 1, "late flit");
    cycles(40);
    if (bar_done !== 1'b0)
      fail("bar_done high while a late flit waits at core 2");
    axon_ready_mode[2] = 1;
    wait_drained();
    wait_bar_done(1'b1, 20, "late flit delivered");

    // a link enabled while its partner is down, then both disabled
    set_link(3'b011);
    cycles(40);
    wait_bar_done(1'b1, 20, "south enabled, partner down");
    set_link(3'b000);
    cycles(20);
    wait_bar_done(1'b1, 20, "links disabled");

    // the step wins over a done in the same cycle
    bar_step = 1'b1;
    core_done[0] = 1'b1;
    cycles(1);
    bar_step = 1'b0;
    core_done[0] = 1'b0;
    cycles(2);
    pulse_done(4'b1110);
    cycles(30);
    if (bar_done !== 1'b0)
      fail("a done in the step's own cycle was counted");
    read_bar(16'h00fe, 16'h01ff);
    pulse_done(4'b0001);
    wait_bar_done(1'b1, 20, "done after the step");
    pulse_done(4'b0001);
    cycles(5);
    if (bar_done !== 1'b1)
      fail("a second done changed bar_done");
    read_bar({6'd0, 1'(bar_steps % 2), 1'b1, 4'hf, 4'hf});
    step_meets_read();
    step_read_sweep();
    step_count_wrap();
    cycles(4);
    for (int core = 0; core < 4; core++)
      if (step_pulses[core] != bar_steps)
        fail($sformatf("core %0d got %0d step tokens for %0d steps", core,
                       step_pulses[core], bar_steps));
  endtask

  // A token in the very cycle where a BAR read takes its data: the read
  // returns the count without it.
  task automatic step_meets_read();
    logic [15:0] old_steps;
    old_steps = barrier_model.steps;
    read_data_cycle = -1;
    fork
      read_bar(16'h0, 16'h0);
      begin
        wait (read_data_cycle >= 0);
        @(posedge clk);
        #1;
        bar_step = 1'b1;
        cycles(1);
        bar_step = 1'b0;
      end
    join
    if (read_steps !== old_steps)
      fail("bench: the read did not meet its token");
    cycles(STEP_DELAY);
    check_steps();
    pulse_done(4'b1111);
    wait_bar_done(1'b1, 20, "token with a BAR read");
  endtask

  // A lone token at each offset of a BAR read's data cycle from the token,
  // -3 to +3 cycles. Only reads from offset 2 on include the token.
  task automatic step_read_sweep();
    logic [15:0] old_steps;
    int token_cycle;
    int offset;
    int lowest = 1000;
    int highest = -1000;
    bit offset_seen [-3:3];
    for (offset = -3; offset <= 3; offset++)
      offset_seen[offset] = 1'b0;

    for (int delay = 0; delay < 12; delay++) begin
      old_steps = barrier_model.steps;
      axi.next_edge();
      fork
        read_bar(16'h0, 16'h0);
        begin
          cycles(delay);
          token_cycle = cycle + 1;
          pulse_step();
        end
      join
      offset = read_data_cycle - token_cycle;
      lowest = offset < lowest ? offset : lowest;
      highest = offset > highest ? offset : highest;
      if (offset >= -3 && offset <= 3)
        offset_seen[offset] = 1'b1;
      if (read_steps !== old_steps + 16'(offset >= STEP_DELAY))
        fail($sformatf("bench: count %h for a read %0d cycles after a token, %h before it",
                       read_steps, offset, old_steps));
      cycles(STEP_DELAY);
      pulse_done(4'b1111);
      wait_bar_done(1'b1, 20, "lone token and a BAR read");
    end

    $display("barrier: lone tokens met BAR reads at offsets %0d to %0d", lowest, highest);
    for (offset = -3; offset <= 3; offset++)
      if (!offset_seen[offset])
        fail($sformatf("bench: no BAR read took its data %0d cycles after a lone token", offset));
  endtask

  // Tokens every other cycle, without waiting for bar_done. The train slips
  // one cycle at slip, so BAR reads meet tokens at both phases of cfg_clk.
  bit train_running = 1'b0;

  task automatic step_train(int tokens, int slip);
    for (int index = 0; index < tokens; index++) begin
      if (index == slip)
        cycles(1);
      pulse_step();
      cycles(1);
    end
  endtask

  task automatic step_train_read(int tokens);
    train_running = 1'b1;
    fork
      begin
        step_train(tokens, tokens / 2);
        cycles(STEP_DELAY);
        train_running = 1'b0;
      end
      while (train_running)
        check_steps();
    join
  endtask

  // 65,536 tokens take the count through its wrap from 0xFFFF to 0 and back
  // to where it started, with BAR read throughout.
  task automatic step_count_wrap();
    int start;
    check_steps();
    start = int'(barrier_model.steps);
    for (int index = 0; index <= STEP_DELAY; index++)
      reads_after_token[index] = 0;
    step_train_read(65535 - start);
    check_steps();
    if (read_steps !== 16'hffff)
      fail($sformatf("bench: count %h before the wrap", read_steps));
    pulse_step();
    cycles(STEP_DELAY);
    check_steps();
    if (read_steps !== 16'h0000)
      fail($sformatf("bench: count %h after the wrap", read_steps));
    step_train_read(start);
    check_steps();
    if (int'(read_steps) != start)
      fail($sformatf("bench: count %h after 65,536 tokens, started at %h", read_steps, start));
    $display("barrier: %0d BAR reads with a token in their data cycle, %0d one cycle and %0d two cycles before",
             reads_after_token[0], reads_after_token[1], reads_after_token[2]);
    for (int index = 0; index <= STEP_DELAY; index++)
      if (reads_after_token[index] == 0)
        fail($sformatf("bench: no BAR read came %0d cycles after a token", index));
    cycles(STEP_DELAY);
    last_done(4'b1111, "after the wrap");
  endtask

  // register map
  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    flit_t flit;
    watchdog_cycles = 12000;

    // reset values
    axi.read_expect(ADDR_ID, 32'h534D_4331);
    axi.read_expect(ADDR_GROUP, 32'h0);
    axi.read_expect(ADDR_LINK, 32'h0);
    axi.read_expect(ADDR_LINKST, 32'h0);
    read_bar(16'h01ff);
    axi.read_expect(ADDR_BISTC, 32'h0);
    axi.read_expect(ADDR_BISTS, 32'h0);
    for (int engine = 0; engine < 4; engine++)
      axi.read_expect(status_address(engine), 32'h0);

    // read-write fields and read-only registers
    axi.write_expect(ADDR_GROUP, 32'hffff_ffff, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_GROUP, 32'h3);
    axi.write_expect(ADDR_GROUP, 32'h0000_0002, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_GROUP, 32'h2);
    axi.write_expect(ADDR_LINK, 32'hffff_fff8, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_LINK, 32'h0);
    axi.write_expect(ADDR_LINK, 32'h0000_0004, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_LINK, 32'h4);
    axi.write_expect(ADDR_ID, 32'h0, 4'hf, RESP_SLVERR);
    axi.write_expect(ADDR_BAR, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    axi.write_expect(ADDR_BISTS, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    axi.write_expect(ADDR_BISTC, 32'h0, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_ID, 32'h534D_4331);
    read_bar(16'h01ff);
    axi.read_expect(ADDR_BISTS, 32'h0);

    // partial strobes: registers refuse them, tables honour them
    axi.write_expect(ADDR_GROUP, 32'h0000_0001, 4'b0001, RESP_SLVERR);
    axi.write_expect(ADDR_LINK, 32'h0000_0001, 4'b1110, RESP_SLVERR);
    axi.read_expect(ADDR_GROUP, 32'h2);
    axi.read_expect(ADDR_LINK, 32'h4);
    write_pointer(1, 511, 32'hffff_ffff);
    axi.read_expect(pointer_address(1, 511), 32'hffff_ffff);
    write_pointer(1, 511, 32'h1234_5678, 4'b0101);
    axi.read_expect(pointer_address(1, 511), 32'hff34_ff78);
    write_entry(2, 1023, 32'h0000_0000);
    write_entry(2, 1023, 32'hcafe_f00d, 4'b1000);
    axi.read_expect(entry_address(2, 1023), 32'hca00_0000);
    write_entry(3, 512, 32'h0000_0000);
    write_entry(3, 512, 32'hdead_beef, 4'b0110);
    axi.read_expect(entry_address(3, 512), engine_model[3].fanout[512]);
    for (int engine = 0; engine < 4; engine++) begin
      write_pointer(engine, 17 + engine, 32'ha5a5_0000 + 32'(engine));
      write_entry(engine, 700 + engine, 32'h5a5a_0000 + 32'(engine));
    end
    for (int engine = 0; engine < 4; engine++) begin
      axi.read_expect(pointer_address(engine, 17 + engine), 32'ha5a5_0000 + 32'(engine));
      axi.read_expect(entry_address(engine, 700 + engine), 32'h5a5a_0000 + 32'(engine));
    end

    // Both pointer banks and both halves of both fan-out banks of every
    // engine, with a word and then its complement, so that every data bit is
    // seen at 0 and at 1. The master holds BREADY and RREADY back for two
    // edges after each response.
    axi.ready_delay = 2;
    for (int pass = 0; pass < 2; pass++) begin
      for (int engine = 0; engine < 4; engine++) begin
        int neurons [2];
        int entries [4];
        neurons = '{100 + engine, 300 + engine};
        entries = '{2 * (50 + engine), 2 * (50 + engine) + 1, 512 + 2 * (60 + engine),
                    513 + 2 * (60 + engine)};
        foreach (neurons[index])
          write_pointer(engine, neurons[index],
                        {4'(engine), 4'(index), 24'ha5_c30f} ^ {32{pass[0]}});
        foreach (entries[index])
          write_entry(engine, entries[index],
                      {4'(engine), 4'(index + 2), 24'h3c_5a96} ^ {32{pass[0]}});
        foreach (neurons[index])
          axi.read_expect(pointer_address(engine, neurons[index]),
                          engine_model[engine].pointer[neurons[index]]);
        foreach (entries[index])
          axi.read_expect(entry_address(engine, entries[index]),
                          engine_model[engine].fanout[entries[index]]);
      end
    end
    axi.write_expect(ADDR_ID, 32'h0, 4'hf, RESP_SLVERR);
    axi.read_expect(ADDR_ID + 16'h2, 32'h0, RESP_SLVERR);
    axi.ready_delay = 0;

    // write after read, every bank and half
    for (int engine = 0; engine < 4; engine++) begin
      for (int bank = 0; bank < 2; bank++) begin
        int neuron;
        neuron = 256 * bank + 60 + 2 * engine;
        write_pointer(engine, neuron, {8'(engine), 8'(bank), 16'h3c96});
        axi.read_expect(pointer_address(engine, neuron), engine_model[engine].pointer[neuron]);
        write_pointer(engine, neuron + 1, ~engine_model[engine].pointer[neuron]);
        expect_held(engine_model[engine].pointer[neuron],
                    $sformatf("regs: write of engine %0d pointer %0d", engine, neuron + 1));
      end
      for (int part = 0; part < 4; part++) begin
        int entry;
        entry = 512 * (part / 2) + 2 * (20 + 2 * engine) + part % 2;
        write_entry(engine, entry, {8'(engine), 8'(part), 16'h69c3});
        axi.read_expect(entry_address(engine, entry), engine_model[engine].fanout[entry]);
        write_entry(engine, entry + 2, ~engine_model[engine].fanout[entry]);
        expect_held(engine_model[engine].fanout[entry],
                    $sformatf("regs: write of engine %0d entry %0d", engine, entry + 2));
      end
    end

    // unmapped and unaligned addresses
    begin
      logic [15:0] unmapped [7];
      unmapped = '{16'h001C, 16'h0100, 16'h7FFC, 16'h8804, 16'h8FFC, 16'hA804, 16'hE804};
      foreach (unmapped[index]) begin
        axi.read_expect(unmapped[index], 32'h0, RESP_DECERR);
        axi.write_expect(unmapped[index], 32'h0, 4'hf, RESP_DECERR);
      end
    end
    axi.write_expect(ADDR_GROUP + 16'h2, 32'h0000_0003, 4'hf, RESP_SLVERR);
    axi.read_expect(ADDR_GROUP + 16'h1, 32'h0, RESP_SLVERR);
    axi.write_expect(pointer_address(1, 511) + 16'h1, 32'h0, 4'hf, RESP_SLVERR);
    axi.read_expect(entry_address(2, 1023) + 16'h3, 32'h0, RESP_SLVERR);
    axi.read_expect(ADDR_GROUP, 32'h2);
    axi.read_expect(pointer_address(1, 511), 32'hff34_ff78);

    // write and read offered in one cycle: the write is served first
    axi.next_edge();
    axi_bus.awaddr = ADDR_GROUP;
    axi_bus.wdata = 32'h1;
    axi_bus.wstrb = 4'hf;
    axi_bus.awvalid = 1'b1;
    axi_bus.wvalid = 1'b1;
    axi_bus.araddr = ADDR_GROUP;
    axi_bus.arvalid = 1'b1;
    axi_bus.bready = 1'b1;
    axi_bus.rready = 1'b1;
    begin
      bit write_taken;
      bit read_taken;
      bit write_done;
      bit read_done;
      int waited;
      write_taken = 0;
      read_taken = 0;
      write_done = 0;
      read_done = 0;
      waited = 0;
      while (!(write_done && read_done) && waited < 400) begin
        axi.next_edge();
        waited++;
        if (axi.arready === 1'b1 && !read_taken) begin
          if (!write_taken && !(axi.awready === 1'b1))
            fail("read taken before the write offered with it");
          read_taken = 1;
          axi_bus.arvalid = 1'b0;
        end
        if (axi.awready === 1'b1 && axi.wready === 1'b1 && !write_taken) begin
          write_taken = 1;
          axi_bus.awvalid = 1'b0;
          axi_bus.wvalid = 1'b0;
        end
        if (axi.bvalid === 1'b1 && !write_done) begin
          write_done = 1;
          axi_bus.bready = 1'b0;
          if (axi.bresp !== RESP_OKAY)
            fail("write offered with a read: not OKAY");
        end
        if (axi.rvalid === 1'b1 && !read_done) begin
          read_done = 1;
          axi_bus.rready = 1'b0;
          if (!write_done)
            fail("read answered before the write offered with it");
          if (axi.rdata !== 32'h1 || axi.rresp !== RESP_OKAY)
            fail($sformatf("read offered with a write: %h %b, expected the new value 1",
                           axi.rdata, axi.rresp));
        end
      end
      if (waited >= 400)
        fail("write and read offered together: no answer");
      axi_bus.awvalid = 1'b0;
      axi_bus.wvalid = 1'b0;
      axi_bus.arvalid = 1'b0;
      axi_bus.bready = 1'b0;
      axi_bus.rready = 1'b0;
    end
    group_id = 2'd1;
    for (int engine = 0; engine < 4; engine++)
      engine_model[engine].source = core_id(engine);

    // drop bit: a flit that reaches a disabled receiver
    set_link(3'b000);
    flit = partner_flit(0, 1'b0);
    cycles(20);
    next_rx_flit[0] = flit;
    next_rx_valid[0] = 1'b1;
    @(posedge clk);
    #2;
    next_rx_valid[0] = 1'b0;
    // the monitor counted it; a dropped flit is expected nowhere
    for (int window = 0; window < 64; window++)
      expected_mask[flit.dest[1:0]][window].delete();
    completed_items++;
    cycles(10);
    axi.read_expect(ADDR_LINKST, 32'h0000_0100, RESP_OKAY, 32'h0000_0300);
    axi.write_expect(ADDR_LINKST, 32'h0000_0000, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_LINKST, 32'h0000_0100, RESP_OKAY, 32'h0000_0300);
    axi.write_expect(ADDR_LINKST, 32'h0000_0100, 4'hf, RESP_OKAY);
    axi.read_expect(ADDR_LINKST, 32'h0000_0000, RESP_OKAY, 32'h0000_0300);
    cycles(10);
    if (core_axon_valid[flit.dest[1:0]] !== 4'b0000 || flit_active[flit.dest[1:0]])
      fail("a dropped flit reached its core");

    // link state bits
    links_up(1'b1, 1'b1, 1'b0);
    axi.read_expect(ADDR_LINKST, 32'h0000_000f);

    // table access during traffic
    load_burst_tables(4);
    write_pointer(0, 9, pointer_word(60, 1));
    write_entry(0, 60, entry_word(2, 7, 61, 6));
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 120, 4);
    spike_queue[0].push_back(9);
    for (int index = 0; index < 12; index++) begin
      int engine;
      engine = index % 4;
      axi.read_expect(pointer_address(engine, index % 4), engine_model[engine].pointer[index % 4]);
      write_entry(engine, 800 + index, $urandom);
      axi.read_expect(entry_address(engine, 800 + index), engine_model[engine].fanout[800 + index]);
    end
    wait_drained();
    check_empty();
    axi.read_expect(status_address(0), 32'h1);
    axi.write_expect(status_address(0), 32'h0, 4'hf, RESP_OKAY);
    axi.read_expect(status_address(0), 32'h1);
    axi.write_expect(status_address(0), 32'h1, 4'hf, RESP_OKAY);
    axi.read_expect(status_address(0), 32'h0);
    axi.read_expect(status_address(1), 32'h0);
  endtask

  // A write and a read caught by a core reset at each phase: each ends with
  // OKAY or SLVERR, and the word is the old or the new one, never a mix.
  task automatic reset_sweep();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [1:0] response;
    int write_errors = 0;
    int read_errors = 0;
    for (int phase = 0; phase < 12; phase++) begin
      old_word = engine_model[2].fanout[900 + phase];
      new_word = ~old_word;
      axi.next_edge();
      fork
        axi.write(entry_address(2, 900 + phase), new_word, 4'hf, response);
        begin
          cycles(phase);
          core_reset(10);
        end
      join
      if (response == RESP_SLVERR)
        write_errors++;
      else if (response != RESP_OKAY)
        fail($sformatf("write caught by reset at phase %0d: response %b", phase, response));
      cycles(4);
      axi.read_value(entry_address(2, 900 + phase), data);
      if (data !== new_word && !(response == RESP_SLVERR && data === old_word))
        fail($sformatf("write caught by reset at phase %0d (%b): word %h, old %h, new %h",
                       phase, response, data, old_word, new_word));
      engine_model[2].fanout[900 + phase] = data;

      axi.next_edge();
      fork
        axi.read(entry_address(2, 900 + phase), data, response);
        begin
          cycles(phase);
          core_reset(10);
        end
      join
      if (response == RESP_SLVERR)
        read_errors++;
      else if (response != RESP_OKAY || data !== engine_model[2].fanout[900 + phase])
        fail($sformatf("read caught by reset at phase %0d: %h %b", phase, data, response));
      cycles(4);
    end
    $display("reset sweep: %0d writes and %0d reads of 12 ended with SLVERR", write_errors,
             read_errors);
    if (write_errors == 0 || read_errors == 0)
      fail("no request was caught by the core reset");
  endtask

  // Steps before the traffic starts, so that a reset in mid-traffic has a
  // count to clear or keep. No flit is in flight across a token, so the
  // parity of every flit is known.
  task automatic steps_before_traffic(int count);
    for (int step = 0; step < count; step++) begin
      pulse_step();
      cycles(3);
    end
    check_steps();
    if (int'(read_steps) != count)
      fail($sformatf("bench: count %h after %0d steps", read_steps, count));
  endtask

  // core clock domain reset alone
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    realtime released;
    int release_cycle;
    watchdog_cycles = 14000;
    load_mixed_tables(8);
    for (int index = 0; index < 12; index++)
      write_entry(2, 900 + index, $urandom);
    links_up(1'b1, 1'b1, 1'b0);
    steps_before_traffic(5);

    // mid-traffic, with the north partner holding its buffer and both sending
    busy_cores(80, 400);
    inject_partner_flits(60);
    partner_hold[0] = 1'b1;
    cycles(250);
    if (partner_buffer[0].size() != LINK_CREDITS)
      fail("north partner buffer not full before the reset");
    assert_core_reset();
    cycles(4);

    // The configuration domain serves its own register and holds the
    // others. The BAR read is taken in the first cycle after the reset, with
    // the count cleared.
    axi.read_expect(ADDR_ID, 32'h534D_4331);
    fork
      begin
        read_bar(16'h0, 16'h0);
        if (axi.read_taken_time <= released)
          fail("BAR read taken while the core domain was in reset");
        else if (read_steps !== 16'h0)
          fail("bench: count not cleared by the core reset");
        else
          $display("reset_core: BAR read takes its data %0d cycles after rst_n rose",
                   read_data_cycle - release_cycle);
        axi.read_expect(ADDR_GROUP, 32'h0);
        if (axi.read_taken_time <= released)
          fail("GROUP read taken while the core domain was in reset");
      end
      begin
        released = 1.0e12;
        cycles(16);
        partner_hold[0] = 1'b0;
        released = $realtime;
        release_cycle = cycle + 1;
        rst_n = 1'b1;
        flush_expected();
        // spike in the first cycle after the reset
        spike_queue[1].push_back(3);
      end
    join

    // access in the first cycle after the reset
    assert_core_reset();
    cycles(10);
    fork
      axi.write_expect(entry_address(1, 990), 32'h0bad_cafe, 4'hf, RESP_OKAY);
      begin
        rst_n = 1'b1;
        flush_expected();
        spike_queue[2].push_back(5);
      end
    join
    engine_model[1].fanout[990] = 32'h0bad_cafe;
    axi.read_expect(entry_address(1, 990), 32'h0bad_cafe);

    // a table write offered during the reset waits for its end
    assert_core_reset();
    released = 1.0e12;
    fork
      begin
        axi.write_expect(entry_address(1, 991), 32'h1234_abcd, 4'hf, RESP_OKAY);
        if (axi.write_taken_time <= released)
          fail("table write taken while the core domain was in reset");
      end
      begin
        cycles(14);
        released = $realtime;
        rst_n = 1'b1;
        flush_expected();
      end
    join
    engine_model[1].fanout[991] = 32'h1234_abcd;
    axi.read_expect(entry_address(1, 991), 32'h1234_abcd);

    // links come back with no credit count above two
    links_up(1'b1, 1'b1, 1'b0);
    inject_partner_flits(30);
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 60, 8);
    wait_drained(6000);
    check_empty();
    axi.read_expect(ADDR_GROUP, 32'h0);
    axi.read_expect(ADDR_LINK, 32'h3);

    reset_sweep();
    $display("reset_core: highest partner credit count %0d", max_partner_credits);
  endtask

  // configuration domain reset alone
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] old_steps;
    realtime released;
    int release_cycle;
    watchdog_cycles = 10000;
    set_group(2);
    load_mixed_tables(8);
    links_up(1'b1, 1'b1, 1'b1);
    steps_before_traffic(7);
    busy_cores(85, 250);
    inject_partner_flits(60, 1'b1, 1'b1);
    cycles(150);

    // the reset meets a read at each phase
    for (int phase = 0; phase < 6; phase++) begin
      fork
        axi.read(pointer_address(3, phase), data, response);
        begin
          while (axi_bus.arvalid !== 1'b1)
            cycles(1);
          cycles(phase);
          cfg_rst_n = 1'b0;
          cfg_reset_cycle = cycle;
          cycles(12);
          cfg_rst_n = 1'b1;
        end
      join
      if (!axi.aborted
          && (response !== RESP_OKAY || data !== engine_model[3].pointer[phase]))
        fail($sformatf("read before a configuration reset gave %h, response %b", data,
                       response));
      $display("reset_cfg: read met by the reset %0d cycles after ARVALID: %s", phase,
               axi.aborted ? "dropped" : "completed");
      axi.read_expect(pointer_address(3, 7 - phase), engine_model[3].pointer[7 - phase]);
    end

    // A BAR read offered during a configuration reset in mid-traffic is
    // taken in the first cycle after it, and the count is kept.
    if (all_outstanding() == 0)
      fail("bench: traffic ended before the configuration reset");
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = cycle;
    cycles(12);
    fork
      read_bar(16'h0, 16'h0);
      begin
        released = $realtime;
        release_cycle = cycle + 1;
        cfg_rst_n = 1'b1;
      end
    join
    if (axi.read_taken_time <= released)
      fail("BAR read taken during the configuration reset");
    else if (read_steps !== 16'd7)
      fail($sformatf("bench: count %h, not 7, across the configuration reset", read_steps));
    else
      $display("reset_cfg: BAR read takes its data %0d cycles after cfg_rst_n rose",
               read_data_cycle - release_cycle);

    // access in the first cycle after the reset; routing kept
    axi.read_expect(ADDR_GROUP, 32'h2);
    axi.read_expect(ADDR_LINK, 32'h7);
    axi.read_expect(ADDR_ID, 32'h534D_4331);
    axi.read_expect(pointer_address(3, 2), engine_model[3].pointer[2]);

    // once more while a table write is in flight
    fork
      axi.write(entry_address(0, 1000), 32'h7777_1111, 4'hf, response);
      begin
        cycles(2);
        cfg_rst_n = 1'b0;
        cfg_reset_cycle = cycle;
        cycles(8);
        cfg_rst_n = 1'b1;
      end
    join
    axi.read_value(entry_address(0, 1000), data);
    if (data !== 32'h7777_1111 && data !== engine_model[0].fanout[1000])
      fail($sformatf("table write across a configuration reset left %h", data));
    engine_model[0].fanout[1000] = data;
    wait_drained(8000);
    check_empty();
    axi.read_expect(ADDR_LINKST, 32'h0000_000f, RESP_OKAY, 32'h0000_030f);

    // Tokens during a configuration reset, at both phases of cfg_clk, are
    // counted, because the core domain goes on. A BAR read after the reset
    // returns them.
    old_steps = barrier_model.steps;
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = cycle;
    for (int step = 0; step < 3; step++) begin
      cycles(3 + step);
      pulse_step();
    end
    cycles(4);
    cfg_rst_n = 1'b1;
    read_bar(16'h0, 16'h0);
    if (read_steps !== old_steps + 16'd3)
      fail($sformatf("bench: count %h after three steps during the configuration reset, %h before",
                     read_steps, old_steps));
    pulse_done(4'b1111);
    wait_bar_done(1'b1, 20, "steps during a configuration reset");
  endtask

  // partner group reset with the block's link buffer full
  task automatic test_link_reset();
    int waited;
    watchdog_cycles = 12000;
    load_mixed_tables(8);
    links_up(1'b1, 1'b1, 1'b0);

    // link rate with a backlog on both links
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 25, 8);
    first_link_flit = -1;
    wait_drained(4000);
    check_empty();
    if (received_link_flits[0] > 1 && last_link_flit > first_link_flit)
      $display("FIGURE link_rate %0.3f", real'(received_link_flits[0] - 1)
                                         / real'(last_link_flit - first_link_flit));
    else
      fail("no flit left over the north link");

    // north partner holds its buffer while flits queue up for it
    partner_hold[0] = 1'b1;
    inject_partner_flits(20, 1'b0);
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 6, 8);
    cycles(200);
    if (partner_buffer[0].size() != LINK_CREDITS)
      fail("north partner buffer not full");
    if (expected_link[0][core_id(0)].size() + expected_link[0][core_id(1)].size()
        + expected_link[0][core_id(2)].size() + expected_link[0][core_id(3)].size() == 0)
      fail("no flit waits for the north link");

    // partner group reset
    partner_reset[0] = 1'b1;
    cycles(12);
    partner_reset[0] = 1'b0;
    partner_hold[0] = 1'b0;
    waited = 0;
    while (partner_state[0] != LINK_UP && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited >= 400)
      fail("north link did not recover");
    inject_partner_flits(20, 1'b0);
    wait_drained(4000);
    check_empty();

    // south enable cleared and set again with flits waiting
    partner_hold[1] = 1'b1;
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 6, 8);
    cycles(150);
    if (partner_buffer[1].size() != LINK_CREDITS)
      fail("south partner buffer not full");
    set_link(3'b001);
    cycles(20);
    axi.read_expect(ADDR_LINKST, 32'h0000_0003, RESP_OKAY, 32'h0000_000f);
    partner_hold[1] = 1'b0;
    cycles(40);
    set_link(3'b011);
    wait_drained(4000);
    check_empty();
    for (int index = 0; index < 10; index++)
      partner_inject[1].push_back(partner_flit(1, 1'b0));
    wait_drained(4000);
    check_empty();
    $display("link_reset: highest partner credit count %0d", max_partner_credits);
  endtask

  // Core reset of the group once its cores have reported done, while the
  // partner group keeps flits for both links. The reset sets the flags, so
  // bar_done rises as soon as the group is idle, and both links carry
  // traffic again once they are enabled.
  task automatic test_group_reset();
    int sent_before [2];
    int injected_before [2];
    watchdog_cycles = 12000;
    set_group(1);
    load_mixed_tables(8);
    links_up(1'b1, 1'b1, 1'b0);
    wait_bar_done(1'b1, 20, "links up");

    // a step with traffic both ways, then every core done
    pulse_step();
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 40, 8);
    inject_partner_flits(20);
    cycles(STEP_DELAY);
    pulse_done(4'b1111);

    // The north partner holds its buffer and both partners stop sending,
    // so flits wait on both sides of the links.
    partner_hold[0] = 1'b1;
    partner_send_enable[0] = 1'b0;
    partner_send_enable[1] = 1'b0;
    inject_partner_flits(8);
    cycles(200);
    if (partner_buffer[0].size() != LINK_CREDITS)
      fail("north partner buffer not full before the reset");
    if (partner_inject[0].size() == 0 || partner_inject[1].size() == 0)
      fail("no partner flit waits for the links");
    if (bar_done !== 1'b0)
      fail("bar_done high while the north partner holds its buffer");

    // The cores are reset with their group and withdraw their spikes.
    assert_core_reset();
    spikes_withdrawn = 1'b1;
    cycles(12);
    partner_hold[0] = 1'b0;
    rst_n = 1'b1;
    flush_expected();
    spikes_withdrawn = 1'b0;
    wait_bar_done(1'b1, 30, "group idle after its reset");
    if (discarded_dones != 0)
      fail("bench: a done pulse fell in the discard window");
    read_bar(16'h01ff);
    axi.read_expect(ADDR_GROUP, 32'h0);
    axi.read_expect(ADDR_LINK, 32'h0);

    // routing again, then the partners' waiting flits and new traffic
    sent_before = received_link_flits;
    injected_before = injected_link_flits;
    set_group(1);
    links_up(1'b1, 1'b1, 1'b0);
    partner_send_enable[0] = 1'b1;
    partner_send_enable[1] = 1'b1;
    for (int core = 0; core < 4; core++)
      queue_spikes(core, 30, 8);
    wait_drained(6000);
    check_empty();
    for (int link = 0; link < 2; link++)
      if (received_link_flits[link] == sent_before[link]
          || injected_link_flits[link] == injected_before[link])
        fail($sformatf("link %0d carried no traffic after the reset", link));
    wait_bar_done(1'b1, 20, "traffic after the reset delivered");

    // the next step runs as usual
    pulse_step();
    cycles(STEP_DELAY);
    last_done(4'b1111, "first step after the reset");
    read_bar(16'h03ff);
    $display("group_reset: link flits out %0d %0d, in %0d %0d; highest partner credit count %0d",
             received_link_flits[0], received_link_flits[1], injected_link_flits[0],
             injected_link_flits[1], max_partner_credits);

    // A second reset of the idle group, with a token in the first cycle
    // after it. The synchronizer releases the core domain at the second edge
    // after rst_n rises, so that is the third cycle with rst_n high. The
    // token is counted and clears the flags that the reset set.
    assert_core_reset();
    cycles(10);
    rst_n = 1'b1;
    flush_expected();
    cycles(2);
    pulse_step();
    cycles(30);
    if (bar_done !== 1'b0)
      fail("bar_done high before the cores reported the step after the reset");
    last_done(4'b1111, "token in the first cycle after the reset");
    read_bar(16'h03ff);
    if (read_steps !== 16'd1)
      fail($sformatf("bench: count %h after a token in the first cycle after the reset",
                     read_steps));
  endtask

  // Test mode bypasses the reset synchronizers, so a reset acts at the next
  // edge, and opens the divider's gate, so cfg_clk equals clk.
  task automatic test_test_mode();
    int ready_cycles;
    int waited;
    bit read_done;
    logic [31:0] data;
    watchdog_cycles = 3000;
    write_pointer(2, 300, 32'h1357_2468);
    write_pointer(3, 7, pointer_word(12, 1));
    write_entry(3, 12, entry_word(2, 9, 17, 2));
    test_mode = 1'b1;
    cycles(4);
    for (int core = 0; core < 4; core++)
      if (core_spike_ready[core] !== 1'b1)
        fail($sformatf("core %0d spike ready low in test mode", core));

    // A core reset acts in the next cycle and ends two cycles after its
    // release, one cycle sooner than through the synchronizer.
    assert_core_reset();
    cycles(1);
    for (int core = 0; core < 4; core++)
      if (core_spike_ready[core] !== 1'b0)
        fail($sformatf("core %0d spike ready high in the cycle after a test-mode reset", core));
    if (bar_done !== 1'b0)
      fail("bar_done high in the cycle after a test-mode reset");
    cycles(5);
    rst_n = 1'b1;
    flush_expected();
    cycles(2);
    for (int core = 0; core < 4; core++)
      if (core_spike_ready[core] !== 1'b1)
        fail($sformatf("core %0d spike ready low two cycles after a test-mode reset", core));

    // an ID read offered with a configuration reset is not taken
    axi_bus.araddr = ADDR_ID;
    axi_bus.arvalid = 1'b1;
    axi_bus.rready = 1'b1;
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = cycle;
    for (int index = 0; index < 4; index++) begin
      @(negedge clk);
      if (axi_bus.arready !== 1'b0)
        fail("ARREADY high during a test-mode configuration reset");
      @(posedge clk);
      #1;
    end

    // With cfg_clk at the clk rate, ARREADY lasts one clk cycle and the
    // read ends within a few cycles.
    cfg_rst_n = 1'b1;
    ready_cycles = 0;
    waited = 0;
    data = '0;
    while (axi_bus.rready && waited < 12) begin
      @(negedge clk);
      if (axi_bus.arready === 1'b1)
        ready_cycles++;
      read_done = axi_bus.rvalid === 1'b1;
      if (read_done) begin
        data = axi_bus.rdata;
        if (axi_bus.rresp !== RESP_OKAY)
          fail($sformatf("ID read in test mode: response %b", axi_bus.rresp));
      end
      @(posedge clk);
      #1;
      if (ready_cycles != 0)
        axi_bus.arvalid = 1'b0;
      if (read_done)
        axi_bus.rready = 1'b0;
      waited++;
    end
    if (ready_cycles != 1)
      fail($sformatf("ARREADY high for %0d clk cycles in test mode", ready_cycles));
    if (data !== 32'h534D_4331)
      fail($sformatf("ID read in test mode gave %h after %0d cycles", data, waited));
    axi_bus.arvalid = 1'b0;
    axi_bus.rready = 1'b0;
    @(negedge clk);
    if (axi_bus.rvalid !== 1'b0)
      fail("RVALID held after its handshake in test mode");
    @(posedge clk);
    #1;

    // leave test mode under both resets
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_cycle = cycle;
    cfg_reset_cycle = cycle;
    cycles(4);
    test_mode = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    flush_expected();
    cycles(6);
    axi.read_expect(pointer_address(2, 300), 32'h1357_2468);
    spike_queue[3].push_back(7);
    wait_drained();
    check_empty();
  endtask

  // BIST timing at the ports
  int   bist_mode_cycle = -1;
  int   bist_done_cycle = -1;
  int   bvalid_cycle = -1;
  logic last_mbist_mode = 1'b0;
  logic last_mbist_done = 1'b0;
  logic last_bvalid = 1'b0;

  function automatic void bist_ports();
    if (mbist_mode === 1'b1 && last_mbist_mode !== 1'b1)
      bist_mode_cycle = cycle;
    if (mbist_done === 1'b1 && last_mbist_done !== 1'b1)
      bist_done_cycle = cycle;
    if (axi_bus.bvalid === 1'b1 && last_bvalid !== 1'b1)
      bvalid_cycle = cycle;
    last_mbist_mode = mbist_mode;
    last_mbist_done = mbist_done;
    last_bvalid = axi_bus.bvalid;
  endfunction

  task automatic wait_bist_done(int limit, string where);
    int waited = 0;
    while (bist_done_cycle <= bist_mode_cycle && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: memory BIST did not finish", where));
  endtask

  // memory BIST, from the port and from the register
  task automatic bist_run(bit from_register, output int length);
    int waited;
    int start;
    start = cycle;
    if (from_register)
      axi.write_expect(ADDR_BISTC, 32'h1, 4'hf, RESP_OKAY);
    else
      mbist_mode = 1'b1;
    cycles(8);
    for (int core = 0; core < 4; core++)
      spike_blocked[core] = 1'b1;
    axi.read_expect(ADDR_BISTS, 32'h1, RESP_OKAY, 32'h7);

    // The run leaves every word at 0, so a spike taken as it ends sends nothing.
    tables_cleared();
    blocked_spikes = 0;
    first_blocked_spike = -1;
    for (int core = 0; core < 4; core++)
      for (int index = 0; index < 3; index++)
        spike_queue[core].push_back(index);
    axi.read_expect(pointer_address(1, 0), 32'h0, RESP_SLVERR);
    axi.write_expect(entry_address(2, 3), 32'h1, 4'hf, RESP_SLVERR);
    // STATUS needs no SRAM, so it is served while the run goes on.
    axi.read_expect(status_address(2), 32'h0, RESP_OKAY);
    if (mbist_done !== 1'b0)
      fail("a STATUS read during the BIST run waited for its end");
    if (from_register)
      axi.write_expect(ADDR_BISTC, 32'h1, 4'hf, RESP_OKAY);
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 30000) begin
      cycles(1);
      waited++;
      if (waited == 200 && from_register)
        axi.write_expect(ADDR_BISTC, 32'h1, 4'hf, RESP_OKAY);
    end
    if (waited >= 30000)
      fail("memory BIST did not finish");
    length = cycle - start;
    // The port monitor takes mbist_done at the coming falling edge.
    if (!from_register)
      fork
        begin
          wait (bist_done_cycle > bist_mode_cycle);
          if (bist_done_cycle - bist_mode_cycle != BIST_PORT_CYCLES)
            fail($sformatf("a BIST run from mbist_mode took %0d cycles, not %0d",
                           bist_done_cycle - bist_mode_cycle, BIST_PORT_CYCLES));
        end
      join_none
    for (int core = 0; core < 4; core++)
      spike_blocked[core] = 1'b0;
    if (blocked_spikes != 0) begin
      $display("bist: %0d spikes taken from %0d cycles before mbist_done", blocked_spikes,
               cycle - first_blocked_spike);
      if (cycle - first_blocked_spike > BIST_END_GRACE)
        fail("spikes taken while the BIST runs");
    end
    mbist_mode = 1'b0;
    if (mbist_fail !== 1'b0)
      fail("memory BIST reports a fault");
    axi.read_expect(ADDR_BISTS, 32'h2);
    wait_drained();
  endtask

  // tables after a whole BIST run
  function automatic void tables_cleared();
    foreach (engine_model[engine]) begin
      foreach (engine_model[engine].pointer[index])
        engine_model[engine].pointer[index] = '0;
      foreach (engine_model[engine].fanout[index])
        engine_model[engine].fanout[index] = '0;
    end
  endfunction

  // A run cut by a core reset in up(r0,w1) of memory 0 leaves the last read
  // word, 0, on the output of pointer bank 0, because a BIST write does not
  // read. The two cuts lie one cycle apart, so one of them ends on a write.
  task automatic bist_cut_by_reset(int cut);
    mbist_mode = 1'b1;
    cycles(cut);
    mbist_mode = 1'b0;
    core_reset(10);
    cycles(6);
    if (mbist_done !== 1'b0)
      fail("mbist_done high after a run cut by a reset");
    for (int engine = 0; engine < 4; engine++) begin
      write_pointer(engine, 200 + engine, 32'h0f0f_f0f0);
      expect_held(32'h0, $sformatf("after a BIST run cut at %0d cycles: write of engine %0d pointer %0d",
                                   cut, engine, 200 + engine));
    end
  endtask

  // BIST start during a table write
  task automatic bist_during_access();
    logic [1:0] response;
    fork
      axi.write(pointer_address(1, 5), 32'h1234_5678, 4'hf, response);
      begin
        @(negedge axi_bus.awvalid);
        mbist_mode = 1'b1;
      end
    join
    if (response !== RESP_OKAY)
      fail($sformatf("a table write in flight as mbist_mode rose: response %b", response));
    wait_bist_done(30000, "a BIST run started during a table write");
    mbist_mode = 1'b0;
    if (bist_done_cycle != bvalid_cycle + BIST_AFTER_ACCESS_CYCLES)
      fail($sformatf("a BIST run during a table write: mbist_done %0d cycles after BVALID, not %0d",
                     bist_done_cycle - bvalid_cycle, BIST_AFTER_ACCESS_CYCLES));
    if (mbist_fail !== 1'b0)
      fail("memory BIST started during a table write reports a fault");
    tables_cleared();
    axi.read_expect(pointer_address(1, 5), 32'h0);
  endtask

  task automatic test_bist();
    int first_length;
    int second_length;
    watchdog_cycles = 80000;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high after reset");
    bist_cut_by_reset(400);
    bist_cut_by_reset(401);
    bist_during_access();
    for (int engine = 0; engine < 4; engine++) begin
      write_pointer(engine, 0, 32'hffff_ffff);
      write_pointer(engine, 300, 32'h1357_9bdf);
      write_entry(engine, 0, 32'hffff_ffff);
      write_entry(engine, 1023, 32'h2468_ace0);
    end
    bist_run(1'b0, first_length);
    for (int engine = 0; engine < 4; engine++) begin
      axi.read_expect(pointer_address(engine, 0), 32'h0);
      axi.read_expect(pointer_address(engine, 300), 32'h0);
      axi.read_expect(entry_address(engine, 0), 32'h0);
      axi.read_expect(entry_address(engine, 1023), 32'h0);
    end
    write_pointer(3, 7, 32'h0000_0401);
    write_entry(3, 1, entry_word(0, 9, 1, 3));
    spike_queue[3].push_back(7);
    wait_drained();
    check_empty();

    bist_run(1'b1, second_length);
    $display("bist: runs of %0d and %0d cycles", first_length, second_length);
    if (second_length > first_length + 40 || second_length < first_length - 40)
      fail("a start during a run changed its length");
    axi.read_expect(pointer_address(3, 7), 32'h0);
    axi.read_expect(entry_address(3, 1), 32'h0);
    check_empty();
  endtask

  initial begin
    int seed;
    axi = new(axi_bus);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    reset_all();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "merge":        test_merge();
      "backpressure": test_backpressure();
      "barrier":      test_barrier();
      "regs":         test_regs();
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "link_reset":   test_link_reset();
      "bist":         test_bist();
      "group_reset":  test_group_reset();
      "test_mode":    test_test_mode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
