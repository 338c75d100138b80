// Engine testbench: stimulus, port checks and the runs, seen only at the engine's ports

`timescale 1ns/1ps

module smc_engine_tb_bench
  import smc_model_pkg::*;
  import smc_engine_tb_pkg::*;
#(
  // Merge depth of the engine under test when the bench top knows it, 0 when
  // any depth from 4 to 12 must be accepted.
  parameter int MERGE_DEPTH = 0
) (
  output logic        clk,
  output logic        rst_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic [3:0]  scan_in,
  input  logic [3:0]  scan_out,
  output logic [3:0]  src_core,
  output logic        core_spike_valid,
  input  logic        core_spike_ready,
  output logic [8:0]  core_spike_id,
  input  logic [3:0]  core_axon_valid,
  input  logic [47:0] core_axon_id,
  output logic        core_axon_ready,
  input  logic        core_step,
  output logic        core_done,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [95:0] tx_flit,
  output logic        rx_valid,
  output logic [95:0] rx_flit,
  input  logic        rx_credit,
  output logic        csr_req,
  output logic        csr_write,
  output logic [10:0] csr_addr,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  output logic        bar_step,
  input  logic        bar_core_done,
  input  logic        bar_idle,
  output logic        bist_en,
  output logic [1:0]  bist_sel,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [3:0]  bist_fail
);

  localparam int CREDITS = 8;
  localparam logic [10:0] STATUS_ADDRESS = 11'h200;
  localparam int BIST_LATENCY = 6;
  localparam int READY_AFTER_RESET = 2;

  // Run control and counters
  string test_name;
  int seed;
  int errors;
  int cycle;
  int max_cycles;
  bit finished;
  int accepted_count;
  int departure_count;
  int event_count;
  int rx_taken_count;
  int credit_count;

  // Random numbers of our own, so both simulators see the same stimulus
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random_wide();
    return {random_word(), random_word()};
  endfunction

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("test %s: %0d cycles, %0d spikes, %0d flits out, %0d flits in, %0d events",
               test_name, cycle, accepted_count, departure_count, rx_taken_count, event_count);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("engine bench failed");
    end
    $finish;
  endfunction

  // Clock. The monitor samples just before each rising edge, stream drivers
  // act just after each falling edge, and registered outputs are sampled
  // once more a quarter period after the rising edge.
  real period_ns;
  event early_tick;
  event drive_tick;
  event sample_tick;

  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 4.0) -> early_tick;
      #(period_ns / 4.0) clk = 1'b0;
      #0.001 -> drive_tick;
      #(period_ns / 2.0 - 0.011) -> sample_tick;
      #0.01;
    end
  end

  // Reference tables. The model holds what the engine's tables hold once
  // every acknowledged write has landed; the shadow also holds the write
  // that is in progress.
  smc_engine_model model;
  smc_engine_model shadow;
  int unsigned depth_possible;

  // Table staging and use
  logic [10:0] staged_address[$];
  logic [31:0] staged_data[$];
  int next_entry;
  bit neuron_listed[512];
  bit entry_listed[1024];
  int listed_neurons[$];
  int burst_neurons[$];

  function automatic logic [10:0] pointer_address(int neuron);
    return {2'b00, neuron[8:0]};
  endfunction

  function automatic logic [10:0] entry_address(int entry);
    return {1'b1, entry[9:0]};
  endfunction

  function automatic void stage_word(logic [10:0] address, logic [31:0] data);
    staged_address.push_back(address);
    staged_data.push_back(data);
  endfunction

  // Places a list at the next free fan-out entries, wrapping at 1024.
  function automatic void stage_list(int neuron, logic [31:0] entries[$]);
    int start = next_entry;
    foreach (entries[index]) begin
      stage_word(entry_address((start + index) % FANOUT_ENTRIES), entries[index]);
      entry_listed[(start + index) % FANOUT_ENTRIES] = 1'b1;
    end
    stage_word(pointer_address(neuron), pointer_word(start, entries.size(), random_word()));
    next_entry = (start + entries.size()) % FANOUT_ENTRIES;
    if (!neuron_listed[neuron])
      listed_neurons.push_back(neuron);
    neuron_listed[neuron] = 1'b1;
  endfunction

  function automatic logic [31:0] entry(int dest, int window, int offset, int length);
    return entry_word(dest, window, offset, length, random_word());
  endfunction

  function automatic int free_neuron();
    int neuron;
    do
      neuron = random_below(POINTER_WORDS);
    while (neuron_listed[neuron]);
    return neuron;
  endfunction

  function automatic int unused_entry();
    int index;
    do
      index = random_below(FANOUT_ENTRIES);
    while (entry_listed[index]);
    return index;
  endfunction

  // Random lists: mostly short, some long, windows from a small set so
  // that entries meet in the merge buffer, and some ranges past the window.
  function automatic void stage_random_lists(int count, int window_span);
    logic [31:0] entries[$];
    int length;
    int choice;
    int neuron;
    for (int list = 0; list < count; list++) begin
      entries.delete();
      choice = random_below(20);
      if (choice < 2)
        length = 0;
      else if (choice < 12)
        length = random_range(1, 4);
      else if (choice < 18)
        length = random_range(5, 10);
      else
        length = random_range(11, 24);
      for (int item = 0; item < length; item++)
        entries.push_back(entry(random_below(4) * 5, random_below(window_span),
                                random_below(64),
                                chance(70) ? random_below(8) : random_below(64)));
      neuron = free_neuron();
      stage_list(neuron, entries);
    end
  endfunction

  // Burst lists: four four-axon entries, one per core of the group, each
  // with a window of its own.
  function automatic void stage_burst_lists(int count);
    logic [31:0] entries[$];
    int neuron;
    for (int list = 0; list < count; list++) begin
      entries.delete();
      for (int core = 0; core < 4; core++)
        entries.push_back(entry({src_core[3:2], core[1:0]}, (4 * list + core) % 64,
                                random_below(61), 3));
      neuron = free_neuron();
      stage_list(neuron, entries);
      burst_neurons.push_back(neuron);
    end
  endfunction

  // Outcomes of a spike. Spikes with at most four open windows give the same
  // flits at every depth; longer ones get one outcome per possible depth.
  function automatic void add_outcomes(smc_engine_model tables, spike_record record);
    flit_t flits[$];
    spike_outcome outcome;
    tables.merge_depth = 0;
    tables.spike_flits(record.neuron, flits);
    if (flits.size() <= MIN_DEPTH) begin
      outcome = new;
      outcome.flits = flits;
      outcome.depths = depth_possible;
      record.offer(outcome);
    end else begin
      for (int depth = MIN_DEPTH; depth <= MAX_DEPTH; depth++)
        if (depth_possible[depth]) begin
          tables.merge_depth = depth;
          tables.spike_flits(record.neuron, flits);
          outcome = new;
          outcome.flits = flits;
          outcome.depths = 1 << depth;
          record.offer(outcome);
        end
      tables.merge_depth = 0;
    end
  endfunction

  function automatic bit list_clips(smc_engine_model tables, int neuron);
    pointer_t word;
    bit clip;
    bit any = 1'b0;
    word = tables.pointer[neuron];
    for (int item = 0; item < int'(word.count); item++) begin
      void'(entry_mask(tables.fanout[(int'(word.start) + item) % FANOUT_ENTRIES], clip));
      any |= clip;
    end
    return any;
  endfunction

  // Stream drivers and their settings
  int spike_todo[$];
  bit spike_taken;
  int spike_gap_percent;
  int tx_ready_percent;
  logic [95:0] rx_todo[$];
  int rx_credits;
  int rx_gap_percent;
  bit rx_force;
  int axon_ready_percent;
  int step_percent;
  int done_percent;
  bit step_pulse;

  always @(drive_tick) begin
    if (spike_taken) begin
      spike_taken = 1'b0;
      core_spike_valid = 1'b0;
    end
    if (!core_spike_valid && spike_todo.size() != 0 && !chance(spike_gap_percent)) begin
      core_spike_valid = 1'b1;
      core_spike_id = spike_todo.pop_front();
    end
    if (!core_spike_valid)
      core_spike_id = random_word();

    tx_ready = chance(tx_ready_percent);
    core_axon_ready = chance(axon_ready_percent);

    rx_valid = 1'b0;
    rx_flit = {random_word(), random_wide()};
    if (rx_force) begin
      rx_valid = 1'b1;
      rx_force = 1'b0;
    end else if (rst_n && rx_todo.size() != 0 && rx_credits > 0 && !chance(rx_gap_percent)) begin
      rx_valid = 1'b1;
      rx_flit = rx_todo.pop_front();
      rx_credits--;
    end

    bar_step = step_pulse || chance(step_percent);
    step_pulse = 1'b0;
    core_done = chance(done_percent);

    if (!csr_req) begin
      csr_write = random_word();
      csr_addr = random_word();
      csr_wdata = random_word();
      csr_wstrb = random_word();
    end
    if (!bist_en) begin
      bist_sel = random_word();
      bist_addr = random_word();
      bist_data = random_word();
    end
  end

  // Monitor's state
  spike_record spikes[$];
  lane_group_t beats[$];
  bit beat_last[$];
  int last_accept_cycle;
  int last_departure_cycle;
  int last_event_cycle;
  int last_activity_cycle;
  int first_departure_cycle;
  int first_event_cycle;
  int tx_offer_cycle;
  int reset_release_cycle;
  int first_accept_after_reset;
  int step_count;
  logic [7:0] sequence_number;
  bit clip_done;
  bit clip_any;
  bit popped_previous;
  int progress_stall;
  int event_stall;
  int bar_idle_ones;
  bit check_registered_outputs;

  // csr monitor state
  bit csr_active;
  bit csr_served;
  bit csr_got_ack;
  bit csr_table_write;
  bit csr_status_floor;
  bit csr_check_off;
  logic [31:0] csr_ack_data;
  logic csr_seen_write;
  logic [10:0] csr_seen_address;
  logic [31:0] csr_seen_data;
  logic [3:0] csr_seen_strobe;
  bit csr_uncertain;
  logic [10:0] csr_uncertain_address;
  int table_accesses;

  // BIST monitor state
  int bist_mismatch_cycle[4];
  int bist_deadline[4];
  int bist_clear_cycle;

  // Previous sample
  logic prev_rst_n;
  logic prev_tx_valid;
  logic prev_tx_ready;
  logic [95:0] prev_tx_flit;
  logic [3:0] prev_axon_valid;
  logic [47:0] prev_axon_id;
  logic prev_axon_ready;
  logic prev_csr_req;
  logic prev_csr_ack;
  logic prev_bar_step;
  logic prev_core_done;
  logic prev_bist_en;
  logic [3:0] prev_bist_fail;

  // Registered outputs a quarter period after the edge
  logic early_ready;
  logic early_tx_valid;
  logic [95:0] early_tx_flit;
  logic early_rx_credit;
  logic early_bar_idle;
  logic early_bar_core_done;
  logic early_core_step;

  always @(early_tick) begin
    early_ready = core_spike_ready;
    early_tx_valid = tx_valid;
    early_tx_flit = tx_flit;
    early_rx_credit = rx_credit;
    early_bar_idle = bar_idle;
    early_bar_core_done = bar_core_done;
    early_core_step = core_step;
  end

  // Monitor
  always @(sample_tick) begin
    cycle++;
    if (!rst_n)
      monitor_in_reset();
    else begin
      if (!prev_rst_n) begin
        reset_release_cycle = cycle;
        first_accept_after_reset = -1;
        last_accept_cycle = cycle;
        last_activity_cycle = cycle;
      end
      check_unknown();
      if (prev_rst_n && check_registered_outputs)
        check_registered();
      monitor_barrier();
      monitor_spike();
      monitor_tx();
      monitor_rx();
      monitor_csr();
      monitor_bist();
      monitor_idle();
      monitor_progress();
      if (bar_step)
        step_count++;
    end
    prev_rst_n = rst_n;
    prev_tx_valid = tx_valid;
    prev_tx_ready = tx_ready;
    prev_tx_flit = tx_flit;
    prev_axon_valid = core_axon_valid;
    prev_axon_id = core_axon_id;
    prev_axon_ready = core_axon_ready;
    prev_csr_req = csr_req;
    prev_csr_ack = csr_ack;
    prev_bar_step = bar_step;
    prev_core_done = core_done;
    prev_bist_en = bist_en;
    prev_bist_fail = bist_fail;
    if (cycle >= max_cycles && !finished) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
      finish_bench();
    end
  end

  // No port takes a transfer in reset, and everything in flight is lost.
  int reset_cycles;

  function automatic void monitor_in_reset();
    string when;
    reset_cycles = prev_rst_n ? 1 : reset_cycles + 1;
    when = $sformatf("in reset cycle %0d", reset_cycles);
    // Core-side outputs are low from the first reset cycle. The crossbar
    // side shares the reset, so its outputs clear at the first edge.
    if (cycle > 2) begin
      if (core_spike_ready !== 1'b0)
        fail({"core_spike_ready not low ", when});
      if (core_axon_valid !== 4'b0)
        fail({"core_axon_valid not low ", when});
      if (core_step !== 1'b0)
        fail({"core_step not low ", when});
    end
    if (cycle > 2 && reset_cycles > 1) begin
      if (tx_valid !== 1'b0)
        fail({"tx_valid not low ", when});
      if (rx_credit !== 1'b0)
        fail({"rx_credit not low ", when});
      if (csr_ack !== 1'b0)
        fail({"csr_ack not low ", when});
      if (bar_core_done !== 1'b0)
        fail({"bar_core_done not low ", when});
      if (bist_fail !== 4'b0)
        fail({"bist_fail not clear ", when});
    end
    spikes.delete();
    beats.delete();
    beat_last.delete();
    rx_credits = CREDITS;
    sequence_number = '0;
    step_count = 0;
    clip_done = 1'b0;
    clip_any = 1'b0;
    popped_previous = 1'b0;
    progress_stall = 0;
    event_stall = 0;
    if (csr_active && !csr_served && csr_table_write) begin
      csr_uncertain = 1'b1;
      csr_uncertain_address = csr_seen_address;
    end
    csr_active = 1'b0;
    csr_table_write = 1'b0;
    for (int memory = 0; memory < 4; memory++) begin
      bist_mismatch_cycle[memory] = -100;
      bist_deadline[memory] = 0;
    end
    bist_clear_cycle = cycle;
  endfunction

  function automatic void check_unknown();
    if ($isunknown({core_spike_ready, tx_valid, rx_credit, core_axon_valid, csr_ack, bar_idle,
                    bar_core_done, core_step, bist_fail}))
      fail($sformatf("control output unknown: ready %b tx_valid %b rx_credit %b axon_valid %b ack %b idle %b done %b step %b bist_fail %b",
                     core_spike_ready, tx_valid, rx_credit, core_axon_valid, csr_ack, bar_idle,
                     bar_core_done, core_step, bist_fail));
    if (tx_valid === 1'b1 && $isunknown(tx_flit))
      fail("tx_flit unknown while valid");
    if (csr_ack === 1'b1 && !csr_seen_write && $isunknown(csr_rdata))
      fail("csr_rdata unknown while acknowledged");
  endfunction

  // Registered outputs change only at the clock edge, whatever the inputs do
  // in the cycle.
  function automatic void check_registered();
    if (core_spike_ready !== early_ready)
      fail("core_spike_ready changed within the cycle");
    if (tx_valid !== early_tx_valid || tx_flit !== early_tx_flit)
      fail("tx_ register changed within the cycle");
    if (rx_credit !== early_rx_credit)
      fail("rx_credit changed within the cycle");
    if (bar_idle !== early_bar_idle)
      fail("bar_idle changed within the cycle");
    if (bar_core_done !== early_bar_core_done || core_step !== early_core_step)
      fail("barrier outputs changed within the cycle");
  endfunction

  function automatic void monitor_barrier();
    if (core_step !== (prev_rst_n & prev_bar_step))
      fail($sformatf("core_step %b, bar_step of the cycle before was %b", core_step, prev_bar_step));
    if (bar_core_done !== (prev_rst_n & prev_core_done))
      fail($sformatf("bar_core_done %b, core_done of the cycle before was %b", bar_core_done,
                     prev_core_done));
  endfunction

  function automatic void monitor_spike();
    spike_record record;
    bit busy_bist = bist_en && prev_bist_en;
    if (busy_bist && core_spike_ready)
      fail("core_spike_ready high while bist_en is high");
    if (!(core_spike_valid && core_spike_ready))
      return;
    record = new;
    record.neuron = core_spike_id;
    record.accepted = cycle;
    record.steps = step_count;
    record.clip = list_clips(model, record.neuron);
    add_outcomes(model, record);
    if (csr_table_write) begin
      add_outcomes(shadow, record);
      record.clip |= list_clips(shadow, record.neuron);
    end
    if (!record.finished() || record.outcomes.size() > 1)
      spikes.push_back(record);
    clip_any |= record.clip;
    accepted_count++;
    last_accept_cycle = cycle;
    last_activity_cycle = cycle;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle;
    spike_taken = 1'b1;
  endfunction

  // A spike is over once no outcome has a flit left for it.
  function automatic void retire(spike_record record);
    int unsigned depths = record.complete_depths();
    if ((depth_possible & depths) == 0)
      fail($sformatf("flits of neuron %0d fit no merge depth left open", record.neuron));
    else
      depth_possible &= depths;
    clip_done |= record.clip;
  endfunction

  function automatic void monitor_tx();
    flit_t flit;
    bit matched;
    if (prev_rst_n && prev_tx_valid === 1'b1 && !prev_tx_ready) begin
      if (tx_valid !== 1'b1)
        fail("tx_valid fell before the flit was taken");
      else if (tx_flit !== prev_tx_flit)
        fail("tx_flit changed while waiting for tx_ready");
    end
    if (tx_valid && !prev_tx_valid)
      tx_offer_cycle = cycle;
    if (!(tx_valid && tx_ready))
      return;

    flit = tx_flit;
    departure_count++;
    last_departure_cycle = cycle;
    last_activity_cycle = cycle;
    if (first_departure_cycle < 0)
      first_departure_cycle = cycle;
    if (flit.sequence_number !== sequence_number)
      fail($sformatf("flit sequence %0d, expected %0d", flit.sequence_number, sequence_number));
    sequence_number++;
    if (flit.source !== src_core)
      fail($sformatf("flit source %0d, expected %0d", flit.source, src_core));
    if (flit.mask == '0)
      fail("flit with an empty mask");

    matched = 1'b0;
    while (!matched && spikes.size() != 0) begin
      if (spikes[0].take(flit)) begin
        matched = 1'b1;
        if (step_count == spikes[0].steps && flit.parity !== spikes[0].steps[0])
          fail($sformatf("flit parity %b, expected %b", flit.parity, spikes[0].steps[0]));
        if (spikes[0].finished()) begin
          retire(spikes[0]);
          void'(spikes.pop_front());
        end
      end else if (spikes[0].complete()) begin
        retire(spikes[0]);
        void'(spikes.pop_front());
      end else begin
        fail($sformatf("flit %s; expected of neuron %0d: %s", flit_text(flit), spikes[0].neuron,
                       spikes[0].expected_text()));
        if (!spikes[0].take_other_mask(flit) || spikes[0].finished())
          void'(spikes.pop_front());
        matched = 1'b1;
      end
    end
    if (!matched)
      fail($sformatf("flit %s with no spike waiting for it", flit_text(flit)));
  endfunction

  function automatic void monitor_rx();
    lane_group_t groups[$];
    lane_group_t beat;
    flit_t flit;
    bit popped = 1'b0;
    int count;

    if (!(core_axon_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      fail($sformatf("core_axon_valid pattern %b", core_axon_valid));
    if (prev_rst_n && prev_axon_valid != 4'b0 && !prev_axon_ready) begin
      if (core_axon_valid !== prev_axon_valid)
        fail("core_axon_valid changed while core_axon_ready was low");
      for (int lane = 0; lane < LANES; lane++)
        if (prev_axon_valid[lane] && core_axon_id[12*lane +: 12] !== prev_axon_id[12*lane +: 12])
          fail($sformatf("lane %0d axon ID changed while core_axon_ready was low", lane));
    end

    if (core_axon_valid != 4'b0) begin
      event_stall = 0;
      if (beats.size() == 0)
        fail($sformatf("axon events %b with no flit received", core_axon_valid));
      else begin
        beat = beats[0];
        count = 0;
        for (int lane = 0; lane < LANES; lane++)
          count += int'(core_axon_valid[lane]);
        if (count != beat.count)
          fail($sformatf("%0d axon events, expected %0d", count, beat.count));
        for (int lane = 0; lane < beat.count; lane++)
          if (core_axon_valid[lane] && core_axon_id[12*lane +: 12] !== beat.axon[lane])
            fail($sformatf("lane %0d axon %h, expected %h", lane, core_axon_id[12*lane +: 12],
                           beat.axon[lane]));
        if (core_axon_ready) begin
          void'(beats.pop_front());
          popped = beat_last.pop_front();
          event_count += count;
          last_event_cycle = cycle;
          last_activity_cycle = cycle;
          if (first_event_cycle < 0)
            first_event_cycle = cycle;
        end
      end
    end else if (beats.size() != 0) begin
      event_stall++;
      if (event_stall == 16)
        fail("axon events held back for 16 cycles");
    end

    if (rx_credit !== popped_previous)
      fail($sformatf("rx_credit %b, but %0s flit left the queue in the cycle before", rx_credit,
                     popped_previous ? "a" : "no"));
    if (rx_credit) begin
      rx_credits++;
      credit_count++;
      if (rx_credits > CREDITS)
        fail("more than eight credits returned");
    end
    popped_previous = popped;

    if (rx_valid) begin
      flit = rx_flit;
      lane_groups(flit.mask, flit.window, groups);
      foreach (groups[index]) begin
        beats.push_back(groups[index]);
        beat_last.push_back(index == groups.size() - 1);
      end
      rx_taken_count++;
    end
  endfunction

  function automatic logic [31:0] expected_read(logic [10:0] address);
    if (address[10])
      return model.fanout[address[9:0]];
    if (!address[9])
      return model.pointer[address[8:0]];
    return {31'b0, clip_done};
  endfunction

  function automatic void table_write(smc_engine_model tables, logic [10:0] address,
                                      logic [31:0] data, logic [3:0] strobe);
    if (address[10])
      tables.write_entry(address[9:0], data, strobe);
    else if (!address[9])
      tables.write_pointer(address[8:0], data, strobe);
  endfunction

  function automatic void monitor_csr();
    logic [31:0] expected;
    if (csr_req && !prev_csr_req) begin
      csr_active = 1'b1;
      csr_served = 1'b0;
      csr_seen_write = csr_write;
      csr_seen_address = csr_addr;
      csr_seen_data = csr_wdata;
      csr_seen_strobe = csr_wstrb;
      csr_status_floor = clip_done;
      csr_table_write = csr_write && csr_addr != STATUS_ADDRESS;
      if (csr_addr != STATUS_ADDRESS)
        table_accesses++;
      if (csr_table_write) begin
        table_write(shadow, csr_addr, csr_wdata, csr_wstrb);
        foreach (spikes[index]) begin
          add_outcomes(shadow, spikes[index]);
          spikes[index].clip |= list_clips(shadow, spikes[index].neuron);
        end
      end
    end

    if (csr_active && csr_req &&
        (csr_write !== csr_seen_write || csr_addr !== csr_seen_address ||
         (csr_write && (csr_wdata !== csr_seen_data || csr_wstrb !== csr_seen_strobe))))
      fail("bench changed a request while csr_req was high");

    if (csr_ack && !prev_csr_ack) begin
      if (!csr_req)
        fail("csr_ack rose with no request");
      else if (csr_served)
        fail("csr_ack rose twice for one request");
      else begin
        csr_served = 1'b1;
        csr_got_ack = 1'b1;
        csr_ack_data = csr_rdata;
        if (csr_seen_write) begin
          if (csr_table_write)
            table_write(model, csr_seen_address, csr_seen_data, csr_seen_strobe);
          else if (csr_seen_data[0] && csr_seen_strobe[0]) begin
            clip_done = 1'b0;
            clip_any = 1'b0;
            foreach (spikes[index])
              clip_any |= spikes[index].clip;
          end
          csr_table_write = 1'b0;
        end else if (!csr_check_off) begin
          if (csr_seen_address == STATUS_ADDRESS) begin
            if (csr_rdata[31:1] !== '0 ||
                (csr_status_floor && csr_rdata[0] !== 1'b1) || (!clip_any && csr_rdata[0] !== 1'b0))
              fail($sformatf("STATUS read %h, clip expected %0s", csr_rdata,
                             csr_status_floor ? "set" : (clip_any ? "either way" : "clear")));
          end else begin
            expected = expected_read(csr_seen_address);
            if (csr_rdata !== expected)
              fail($sformatf("read of %h gave %h, expected %h", csr_seen_address, csr_rdata,
                             expected));
          end
        end
      end
    end
    if (csr_ack && prev_csr_ack && !csr_seen_write && csr_rdata !== csr_ack_data)
      fail("csr_rdata changed while csr_ack was high");
    if (!csr_ack && prev_csr_ack && csr_req && prev_csr_req)
      fail("csr_ack fell while csr_req was still high");
    if (!csr_req && !csr_ack)
      csr_active = 1'b0;
  endfunction

  // BIST view of the tables: memory m, m = 0 and 1 the pointer banks, 2 and 3
  // the fan-out banks.
  function automatic logic [63:0] memory_word(int memory, int address);
    case (memory)
      0: return {32'b0, model.pointer[address]};
      1: return {32'b0, model.pointer[256 + address]};
      2: return {model.fanout[2 * address + 1], model.fanout[2 * address]};
      default: return {model.fanout[512 + 2 * address + 1], model.fanout[512 + 2 * address]};
    endcase
  endfunction

  function automatic void memory_fill(smc_engine_model tables, int memory, int address,
                                      logic data);
    case (memory)
      0: tables.pointer[address] = {32{data}};
      1: tables.pointer[256 + address] = {32{data}};
      2: begin
        tables.fanout[2 * address] = {32{data}};
        tables.fanout[2 * address + 1] = {32{data}};
      end
      default: begin
        tables.fanout[512 + 2 * address] = {32{data}};
        tables.fanout[512 + 2 * address + 1] = {32{data}};
      end
    endcase
  endfunction

  function automatic void monitor_bist();
    logic [63:0] word;
    bit mismatch;
    if (bist_en)
      last_activity_cycle = cycle;
    if (bist_en && bist_men) begin
      if (bist_wen) begin
        memory_fill(model, bist_sel, bist_addr, bist_data);
        memory_fill(shadow, bist_sel, bist_addr, bist_data);
      end else if (bist_ren) begin
        word = memory_word(bist_sel, bist_addr);
        mismatch = bist_sel < 2 ? word[31:0] != {32{bist_data}} : word != {64{bist_data}};
        if (mismatch) begin
          bist_mismatch_cycle[bist_sel] = cycle;
          bist_deadline[bist_sel] = cycle + BIST_LATENCY;
        end
      end
    end
    if (bist_clear)
      bist_clear_cycle = cycle;
    for (int memory = 0; memory < 4; memory++) begin
      if (bist_fail[memory] && !prev_bist_fail[memory]) begin
        if (cycle - bist_mismatch_cycle[memory] > BIST_LATENCY)
          fail($sformatf("bist_fail[%0d] set with no mismatch read of that memory", memory));
        bist_deadline[memory] = 0;
      end
      if (!bist_fail[memory] && prev_bist_fail[memory] && cycle - bist_clear_cycle > 4)
        fail($sformatf("bist_fail[%0d] fell without bist_clear", memory));
      if (bist_deadline[memory] != 0 && cycle >= bist_deadline[memory]) begin
        if (!bist_fail[memory])
          fail($sformatf("bist_fail[%0d] not set %0d cycles after a mismatching read", memory,
                         BIST_LATENCY));
        bist_deadline[memory] = 0;
      end
      if (cycle == bist_clear_cycle + 4 && bist_fail[memory] &&
          cycle - bist_mismatch_cycle[memory] > BIST_LATENCY + 4)
        fail($sformatf("bist_fail[%0d] not cleared by bist_clear", memory));
    end
  endfunction

  // bar_idle is registered, so it may lag the engine by a cycle either way
  // but never claims idle while an accepted spike still owes flits.
  function automatic void monitor_idle();
    if (bar_idle) begin
      bar_idle_ones++;
      foreach (spikes[index])
        if (spikes[index].accepted <= cycle - 2 && !spikes[index].complete()) begin
          fail($sformatf("bar_idle high while neuron %0d still owes flits", spikes[index].neuron));
          break;
        end
    end else if (spikes.size() == 0 && cycle - last_accept_cycle > 32 &&
                 cycle - last_departure_cycle > 4 && !tx_valid)
      fail("bar_idle low with nothing in the engine");
  endfunction

  function automatic void monitor_progress();
    bit owed = core_spike_valid;
    foreach (spikes[index])
      if (!spikes[index].complete())
        owed = 1'b1;
    if (owed && tx_ready && !bist_en && !(core_spike_valid && core_spike_ready) &&
        !(tx_valid && tx_ready))
      progress_stall++;
    else
      progress_stall = 0;
    if (progress_stall == 400)
      fail("no spike accepted and no flit sent for 400 cycles with tx_ready high");
  endfunction

  // Request bus access. Called at a falling edge; returns at one.
  bit csr_aborted;

  task automatic csr_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data);
    int wait_cycles = 0;
    while (!rst_n || csr_ack || csr_req) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles == 1000) begin
        fail("request bus never became free");
        return;
      end
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_req = 1'b1;
    csr_got_ack = 1'b0;
    csr_aborted = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!csr_got_ack && rst_n && wait_cycles < 200);
    read_data = csr_ack_data;
    if (!rst_n) begin
      csr_req = 1'b0;
      csr_aborted = 1'b1;
      return;
    end
    if (!csr_got_ack) begin
      fail($sformatf("no csr_ack within 200 cycles for address %h", address));
      csr_req = 1'b0;
      return;
    end
    if (chance(25))
      @(negedge clk);
    csr_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (csr_ack && rst_n && wait_cycles < 200);
    if (csr_ack && rst_n)
      fail("csr_ack still high 200 cycles after csr_req fell");
  endtask

  task automatic csr_write_word(logic [10:0] address, logic [31:0] data,
                                logic [3:0] strobe = 4'hf);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, strobe, ignored);
  endtask

  task automatic csr_read_word(logic [10:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'b0, 4'b0, data);
  endtask

  task automatic csr_check(logic [10:0] address);
    logic [31:0] data;
    csr_read_word(address, data);
  endtask

  task automatic load_staged();
    while (staged_address.size() != 0)
      csr_write_word(staged_address.pop_front(), staged_data.pop_front());
  endtask

  // Settles a write that a reset caught: the word must hold the old or the
  // new value whole.
  task automatic resolve_uncertain();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    if (!csr_uncertain)
      return;
    old_word = expected_read(csr_uncertain_address);
    if (csr_uncertain_address[10])
      new_word = shadow.fanout[csr_uncertain_address[9:0]];
    else
      new_word = shadow.pointer[csr_uncertain_address[8:0]];
    csr_check_off = 1'b1;
    csr_read_word(csr_uncertain_address, data);
    csr_check_off = 1'b0;
    if (data === new_word)
      table_write(model, csr_uncertain_address, new_word, 4'hf);
    else if (data === old_word)
      table_write(shadow, csr_uncertain_address, old_word, 4'hf);
    else
      fail($sformatf("write caught by reset left %h at %h, neither old %h nor new %h", data,
                     csr_uncertain_address, old_word, new_word));
    csr_uncertain = 1'b0;
  endtask

  // Helpers of the runs
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_engine(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_spikes_sent();
    while (spike_todo.size() != 0 || core_spike_valid)
      @(negedge clk);
  endtask

  // Waits until every offered spike, flit and event has gone through, then
  // requires each spike to have all its flits.
  task automatic drain();
    int start = cycle;
    tx_ready_percent = 100;
    axon_ready_percent = 100;
    spike_gap_percent = 0;
    rx_gap_percent = 0;
    while (spike_todo.size() != 0 || core_spike_valid || rx_todo.size() != 0 ||
           beats.size() != 0 || rx_credits != CREDITS || tx_valid || csr_req || csr_ack ||
           cycle - last_activity_cycle < 40) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("the engine did not drain");
        return;
      end
    end
    while (spikes.size() != 0) begin
      if (spikes[0].complete())
        retire(spikes[0]);
      else
        fail($sformatf("neuron %0d accepted in cycle %0d lost flits; %0d of them arrived",
                       spikes[0].neuron, spikes[0].accepted, spikes[0].seen.size()));
      void'(spikes.pop_front());
    end
    if (!bar_idle)
      fail("bar_idle low after the engine drained");
  endtask

  function automatic logic [63:0] random_mask();
    logic [63:0] mask = '0;
    int low;
    case (random_below(8))
      0: mask[random_below(64)] = 1'b1;
      1: mask = mask_with_bits(4);
      2: begin
        low = random_below(64);
        for (int bit_index = low; bit_index <= random_range(low, 63); bit_index++)
          mask[bit_index] = 1'b1;
      end
      3: mask = '1;
      4: mask = random_wide();
      5: mask = random_wide() & random_wide() & random_wide();
      6: mask = {1'b1, 62'b0, 1'b1};
      default: mask = mask_with_bits(random_range(1, 9));
    endcase
    if (mask == '0)
      mask[63] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] mask_with_bits(int count);
    logic [63:0] mask = '0;
    int placed = 0;
    int bit_index;
    while (placed < count) begin
      bit_index = random_below(64);
      if (!mask[bit_index]) begin
        mask[bit_index] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  function automatic logic [95:0] rx_flit_of(logic [63:0] mask);
    flit_t flit = {random_word(), random_wide()};
    flit.mask = mask;
    flit.dest = src_core;
    return flit;
  endfunction

  function automatic void queue_rx(int count, int bits);
    for (int index = 0; index < count; index++)
      rx_todo.push_back(rx_flit_of(bits > 0 ? mask_with_bits(bits) : random_mask()));
  endfunction

  function automatic void queue_spikes(int neurons[$], int count);
    for (int index = 0; index < count; index++)
      spike_todo.push_back(neurons[random_below(neurons.size())]);
  endfunction

  function automatic real rate(int count, int cycles);
    return real'(count) / real'(cycles);
  endfunction

  // Runs
  // List building for the directed runs
  logic [31:0] building[$];
  int last_start;

  function automatic void put(int dest, int window, int offset, int length);
    building.push_back(entry(dest, window, offset, length));
  endfunction

  function automatic int stage_built(int neuron = -1);
    if (neuron < 0)
      neuron = free_neuron();
    last_start = next_entry;
    stage_list(neuron, building);
    building.delete();
    return neuron;
  endfunction

  task automatic spike_and_drain(int neuron);
    spike_todo.push_back(neuron);
    wait_spikes_sent();
    drain();
  endtask

  task automatic pulse_step();
    step_pulse = 1'b1;
    wait_cycles(2);
  endtask

  function automatic void report_depths();
    string text = "";
    for (int depth = MIN_DEPTH; depth <= MAX_DEPTH; depth++)
      if (depth_possible[depth])
        text = {text, $sformatf(" %0d", depth)};
    $display("merge depths that fit every flit seen:%s", text);
  endfunction

  // latency: a lone single-entry spike leaves within nine cycles
  localparam int STREAM_WINDOW = 120;

  task automatic run_latency();
    int neurons[$];
    int stream[$];
    int worst_offer = 0;
    int worst_leave = 0;
    int accepted_before;
    int departed_before;
    int accepted_at;
    int offer;
    int leave;
    for (int index = 0; index < 4; index++) begin
      put(random_below(16), random_below(64), random_below(64), random_below(64));
      neurons.push_back(stage_built(128 * index + random_below(128)));
    end
    load_staged();
    wait_cycles(20);

    for (int trial = 0; trial < 12; trial++) begin
      if (trial % 3 == 1)
        pulse_step();
      wait_cycles(12);
      accepted_before = accepted_count;
      departed_before = departure_count;
      spike_todo.push_back(neurons[trial % neurons.size()]);
      while (accepted_count == accepted_before)
        @(negedge clk);
      accepted_at = last_accept_cycle;
      while (departure_count == departed_before && cycle - accepted_at < 40)
        @(negedge clk);
      if (departure_count == departed_before) begin
        fail("single-entry spike gave no flit within 40 cycles");
        break;
      end
      offer = tx_offer_cycle - accepted_at;
      leave = last_departure_cycle - accepted_at;
      if (offer > 8)
        fail($sformatf("flit offered %0d cycles after acceptance, limit 8", offer));
      if (leave > 9)
        fail($sformatf("flit left %0d cycles after acceptance, limit 9", leave));
      if (offer > worst_offer)
        worst_offer = offer;
      if (leave > worst_leave)
        worst_leave = leave;
    end
    $display("flit offered at most %0d cycles after acceptance", worst_offer);
    $display("FIGURE latency_cycles %0d", worst_leave);
    drain();

    // back-to-back spikes of n entries: one spike every n cycles (every
    // cycle with no entries) and, with entries, one flit every cycle
    for (int length = 0; length <= 3; length++) begin
      stream.delete();
      for (int list = 0; list < 8; list++) begin
        for (int item = 0; item < length; item++)
          put(item, 8 * list + item, random_below(64), random_below(8));
        stream.push_back(stage_built());
      end
      load_staged();
      wait_cycles(10);
      queue_spikes(stream, (STREAM_WINDOW + 40) / (length == 0 ? 1 : length) + 10);
      accepted_before = accepted_count;
      while (accepted_count == accepted_before)
        @(negedge clk);
      wait_cycles(16);
      accepted_before = accepted_count;
      departed_before = departure_count;
      wait_cycles(STREAM_WINDOW);
      accepted_at = accepted_count - accepted_before;
      leave = departure_count - departed_before;
      $display("%0d-entry spikes: %0d accepted and %0d flits sent in %0d cycles", length,
               accepted_at, leave, STREAM_WINDOW);
      if (accepted_at < STREAM_WINDOW / (length == 0 ? 1 : length))
        fail($sformatf("%0d-entry spikes accepted %0d times in %0d cycles", length, accepted_at,
                       STREAM_WINDOW));
      if (length > 0 && leave < STREAM_WINDOW)
        fail($sformatf("%0d-entry spikes gave %0d flits in %0d cycles", length, leave,
                       STREAM_WINDOW));
      spike_todo.delete();
      drain();
    end
  endtask

  // burst: one flit out and four events in every cycle
  task automatic run_burst();
    int departed;
    int events;
    real flit_rate;
    real event_rate;
    real start_ns;
    localparam int WINDOW = 1200;
    stage_burst_lists(64);
    load_staged();
    wait_cycles(10);

    first_departure_cycle = -1;
    first_event_cycle = -1;
    queue_spikes(burst_neurons, 420);
    queue_rx(1700, 4);
    while (first_departure_cycle < 0 || first_event_cycle < 0)
      @(negedge clk);
    wait_cycles(32);
    departed = departure_count;
    events = event_count;
    start_ns = $realtime;
    wait_cycles(WINDOW);
    flit_rate = rate(departure_count - departed, WINDOW);
    event_rate = rate(event_count - events, WINDOW);
    // the sustained window, whose activity gives the engine's power
    $display("FIGURE burst_window_start_ns %0.1f", start_ns);
    $display("FIGURE burst_window_end_ns %0.1f", $realtime);
    $display("FIGURE engine_flit_rate %.3f", flit_rate);
    $display("FIGURE engine_event_rate %.3f", event_rate);
    if (flit_rate < 1.0)
      fail($sformatf("flit rate %.3f over %0d cycles, required 1.0", flit_rate, WINDOW));
    if (event_rate < 4.0)
      fail($sformatf("event rate %.3f over %0d cycles, required 4.0", event_rate, WINDOW));
    drain();
  endtask

  // merge: entries of one spike share a flit, entries of two spikes never do
  task automatic run_merge();
    int merge_neurons[$];
    int long_counts[$] = '{70, 130, 300, 600, 1023};
    int long_neurons[$];
    int twin_start;
    int twin;
    int single;

    // a list that wraps from entry 1023 to entry 0
    next_entry = 1021;
    put(10, 1, 0, 1);
    put(11, 1, 0, 1);
    put(10, 1, 4, 1);
    put(10, 1, 8, 1);
    put(11, 1, 9, 1);
    put(10, 2, 0, 63);
    merge_neurons.push_back(stage_built());

    // two entries, one core and window, as in DR-01
    put(1, 5, 3, 1);
    put(1, 5, 9, 3);
    merge_neurons.push_back(stage_built());

    // three entries for one window around another, the last one clipped
    put(2, 7, 0, 3);
    put(3, 7, 0, 3);
    put(2, 7, 10, 5);
    put(2, 7, 62, 4);
    merge_neurons.push_back(stage_built());

    // same window to two cores, two windows to one core
    put(4, 9, 0, 0);
    put(5, 9, 1, 0);
    put(4, 10, 2, 0);
    put(4, 9, 3, 0);
    merge_neurons.push_back(stage_built());

    // thirteen windows, more than any merge depth
    for (int window = 0; window < 13; window++)
      put(6, window, window, 2);
    merge_neurons.push_back(stage_built());

    // fourteen windows, then windows again after the buffer has filled
    for (int window = 20; window < 34; window++)
      put(7, window, 0, 1);
    put(7, 20, 10, 1);
    put(7, 21, 10, 1);
    put(7, 33, 10, 1);
    put(7, 27, 10, 1);
    merge_neurons.push_back(stage_built());

    // twelve windows and the first again: one flit only at depth 12
    for (int window = 40; window < 52; window++)
      put(8, window, 5, 0);
    put(8, 40, 6, 0);
    merge_neurons.push_back(stage_built());

    // five windows and the first again: one flit from depth 5 up
    for (int window = 0; window < 5; window++)
      put(9, window, 7, 0);
    put(9, 0, 8, 0);
    merge_neurons.push_back(stage_built());

    // the same entry three times
    put(12, 11, 5, 5);
    put(12, 11, 5, 5);
    put(12, 11, 5, 5);
    put(12, 11, 30, 0);
    merge_neurons.push_back(stage_built());

    // twenty entries over three windows
    for (int item = 0; item < 20; item++)
      put(13, 50 + item % 3, random_below(64), random_below(4));
    merge_neurons.push_back(stage_built());

    // no entries
    merge_neurons.push_back(stage_built());

    // one entry, and a second neuron pointing at the same entry
    put(14, 40, 20, 2);
    single = stage_built();
    twin_start = last_start;
    twin = free_neuron();
    stage_word(pointer_address(twin), pointer_word(twin_start, 1, random_word()));
    neuron_listed[twin] = 1'b1;
    merge_neurons.push_back(single);
    merge_neurons.push_back(twin);
    load_staged();
    wait_cycles(10);

    // one spike at a time
    foreach (merge_neurons[index])
      spike_and_drain(merge_neurons[index]);

    // back to back, and the same spike twice in a row
    for (int round = 0; round < 3; round++)
      foreach (merge_neurons[index]) begin
        spike_todo.push_back(merge_neurons[index]);
        if (index % 4 == 0)
          spike_todo.push_back(merge_neurons[index]);
      end
    wait_spikes_sent();
    drain();

    // equal spikes while the output is held back: one flit each
    tx_ready_percent = 0;
    spike_todo.push_back(single);
    spike_todo.push_back(single);
    spike_todo.push_back(twin);
    spike_todo.push_back(merge_neurons[1]);
    spike_todo.push_back(merge_neurons[1]);
    spike_todo.push_back(single);
    wait_cycles(150);
    tx_ready_percent = 100;
    wait_spikes_sent();
    drain();

    // random order against random back-pressure
    tx_ready_percent = 50;
    queue_spikes(merge_neurons, 80);
    wait_spikes_sent();
    drain();

    // long lists over a full table, with every bit of the count field used
    for (int index = 0; index < FANOUT_ENTRIES; index++)
      if (!entry_listed[index]) begin
        stage_word(entry_address(index), entry(random_below(16), random_below(24),
                                               random_below(64), random_below(16)));
        entry_listed[index] = 1'b1;
      end
    foreach (long_counts[index]) begin
      long_neurons.push_back(free_neuron());
      stage_word(pointer_address(long_neurons[index]),
                 pointer_word(random_below(FANOUT_ENTRIES), long_counts[index], random_word()));
      neuron_listed[long_neurons[index]] = 1'b1;
    end
    load_staged();
    foreach (long_neurons[index])
      spike_and_drain(long_neurons[index]);

    // each long list waiting behind a short one, against back-pressure
    tx_ready_percent = 60;
    foreach (long_neurons[index]) begin
      spike_todo.push_back(merge_neurons[1]);
      spike_todo.push_back(long_neurons[index]);
    end
    wait_spikes_sent();
    drain();
    report_depths();
  endtask

  // backpressure: long output stalls lose and repeat nothing, and the
  // burst regains full rate once released
  task automatic run_backpressure();
    int departed;
    int release_cycle;
    real flit_rate;
    localparam int WINDOW = 600;
    stage_random_lists(40, 6);
    stage_burst_lists(24);
    load_staged();
    wait_cycles(10);

    for (int round = 0; round < 10; round++) begin
      queue_spikes(listed_neurons, 40);
      queue_rx(20, 0);
      axon_ready_percent = round % 2 == 0 ? 0 : 60;
      tx_ready_percent = 0;
      wait_cycles(random_range(50, 300));
      tx_ready_percent = round % 3 == 0 ? 50 : 100;
      axon_ready_percent = 100;
      wait_cycles(random_range(20, 80));
    end
    drain();

    tx_ready_percent = 0;
    queue_spikes(burst_neurons, 300);
    wait_cycles(300);
    release_cycle = cycle;
    tx_ready_percent = 100;
    wait_cycles(40);
    departed = departure_count;
    wait_cycles(WINDOW);
    flit_rate = rate(departure_count - departed, WINDOW);
    $display("FIGURE backpressure_flit_rate %.3f", flit_rate);
    if (flit_rate < 1.0)
      fail($sformatf("flit rate %.3f after the release in cycle %0d, required 1.0", flit_rate,
                     release_cycle));
    drain();
    report_depths();
  endtask

  // Background table accesses: reads of listed words and writes of words
  // that no list uses.
  bit background_on;
  bit background_running;

  task automatic csr_background(int low_gap, int high_gap);
    int neuron;
    int index;
    background_running = 1'b1;
    while (background_on) begin
      wait_cycles(random_range(low_gap, high_gap));
      if (!background_on || !rst_n)
        continue;
      case (random_below(4))
        0: csr_check(pointer_address(listed_neurons[random_below(listed_neurons.size())]));
        1: begin
          do
            index = random_below(FANOUT_ENTRIES);
          while (!entry_listed[index]);
          csr_check(entry_address(index));
        end
        2: csr_write_word(entry_address(unused_entry()), random_word(), random_word());
        default: begin
          neuron = free_neuron();
          csr_write_word(pointer_address(neuron), random_word(), 4'hf);
          csr_check(pointer_address(neuron));
        end
      endcase
    end
    background_running = 1'b0;
  endtask

  // Stands in for wait fork, which one simulator cannot build here.
  task automatic wait_background();
    while (background_running)
      @(negedge clk);
  endtask

  bit side_access_running;

  task automatic side_read(logic [10:0] address);
    side_access_running = 1'b1;
    csr_check(address);
    side_access_running = 1'b0;
  endtask

  task automatic side_write(logic [10:0] address, logic [31:0] data);
    side_access_running = 1'b1;
    csr_write_word(address, data);
    side_access_running = 1'b0;
  endtask

  task automatic wait_side_access();
    while (side_access_running)
      @(negedge clk);
  endtask

  // csr: table words, strobes, STATUS, and accesses against traffic
  task automatic run_csr();
    logic [31:0] data;
    int neuron;
    int index;
    int clipping;
    int clean;
    int target;
    int other;
    int target_start;
    int other_start;
    logic [31:0] target_entry;
    logic [31:0] target_pointer;
    logic [31:0] new_word;
    int departed;
    int accesses;
    int flits;
    int bubbles;

    // pointer words, both banks, every strobe pattern
    for (int round = 0; round < 6; round++) begin
      neuron = free_neuron();
      neuron_listed[neuron] = 1'b1;
      csr_write_word(pointer_address(neuron), random_word());
      csr_check(pointer_address(neuron));
      csr_write_word(pointer_address(neuron ^ 256), random_word());
      for (int strobe = 0; strobe < 16; strobe++) begin
        csr_write_word(pointer_address(neuron), random_word(), strobe);
        csr_check(pointer_address(neuron));
      end
      csr_check(pointer_address(neuron ^ 256));
    end

    // fan-out entries: both halves of a word, both banks, every strobe
    for (int round = 0; round < 6; round++) begin
      index = unused_entry() & ~1;
      for (int half = 0; half < 2; half++) begin
        csr_write_word(entry_address(index + half), random_word());
        csr_write_word(entry_address((index + half) ^ 512), random_word());
      end
      for (int strobe = 0; strobe < 16; strobe++) begin
        csr_write_word(entry_address(index + strobe % 2), random_word(), strobe);
        csr_check(entry_address(index));
        csr_check(entry_address(index + 1));
      end
      csr_check(entry_address(index ^ 512));
      csr_check(entry_address((index + 1) ^ 512));
    end

    // STATUS.clip is sticky and cleared by writing 1
    put(1, 3, 60, 7);
    clipping = stage_built();
    // STATUS shares its low address bits with pointer word 0, which must
    // keep its value
    put(2, 4, 0, 63);
    put(2, 5, 63, 0);
    clean = stage_built(0);
    load_staged();
    csr_check(STATUS_ADDRESS);
    spike_and_drain(clean);
    csr_check(STATUS_ADDRESS);
    spike_and_drain(clipping);
    csr_check(STATUS_ADDRESS);
    csr_write_word(STATUS_ADDRESS, 32'hffff_fffe);
    csr_check(STATUS_ADDRESS);
    csr_check(pointer_address(0));
    csr_write_word(STATUS_ADDRESS, 32'h0000_0001);
    csr_check(STATUS_ADDRESS);
    csr_check(pointer_address(0));
    spike_and_drain(clean);
    csr_check(STATUS_ADDRESS);
    csr_check(pointer_address(0));

    // table accesses against a burst: each costs the walker one cycle at most
    stage_burst_lists(32);
    load_staged();
    wait_cycles(10);
    step_percent = 5;
    done_percent = 5;
    first_departure_cycle = -1;
    departed = departure_count;
    accesses = table_accesses;
    queue_spikes(burst_neurons, 250);
    background_on = 1'b1;
    background_running = 1'b1;
    fork
      csr_background(6, 24);
    join_none
    while (spike_todo.size() > 10)
      @(negedge clk);
    background_on = 1'b0;
    wait_spikes_sent();
    drain();
    wait_background();
    flits = departure_count - departed;
    bubbles = last_departure_cycle - first_departure_cycle + 1 - flits;
    accesses = table_accesses - accesses;
    $display("%0d table accesses cost the flit stream %0d cycles", accesses, bubbles);
    if (bubbles > accesses)
      fail($sformatf("%0d table accesses left %0d gaps in the flit stream", accesses, bubbles));

    // table writes against a spike in flight: old or new word, never a mix
    put(3, 10, 0, 3);
    put(5, 11, 8, 2);
    target = stage_built();
    target_start = last_start;
    put(6, 20, 1, 1);
    put(6, 21, 60, 9);
    other = stage_built();
    other_start = last_start;
    load_staged();
    target_entry = model.fanout[target_start];
    target_pointer = model.pointer[target];
    for (int delay = 0; delay < 18; delay++) begin
      spike_todo.push_back(target);
      while (spike_todo.size() != 0 || core_spike_valid)
        @(negedge clk);
      wait_cycles(delay / 3);
      case (delay % 3)
        0: csr_write_word(entry_address(target_start), entry(7, 33, 40, 10) ^ 32'hc000_0000);
        1: csr_write_word(pointer_address(target), pointer_word(other_start, 2, random_word()));
        default: csr_write_word(entry_address(target_start + 1), random_word(), 4'b0110);
      endcase
      drain();
      csr_write_word(entry_address(target_start), target_entry);
      csr_write_word(pointer_address(target), target_pointer);
      csr_write_word(entry_address(target_start + 1), model.fanout[target_start + 1] & 32'h0000_ffff
                     | 32'h0002_0000);
    end

    // the same against back-to-back spikes
    queue_spikes('{target, other, target}, 60);
    for (int round = 0; round < 12; round++) begin
      wait_cycles(random_range(2, 12));
      new_word = round % 2 == 0 ? entry(7, 33, 40, 10) : target_entry;
      csr_write_word(entry_address(target_start), new_word);
    end
    wait_spikes_sent();
    drain();
    step_percent = 0;
    done_percent = 0;
  endtask

  // expand: received flits become lane groups, lowest axon first
  task automatic run_expand();
    int events;
    real event_rate;
    done_percent = 10;
    step_percent = 10;

    rx_gap_percent = 20;
    axon_ready_percent = 70;
    queue_rx(250, 0);
    while (rx_todo.size() != 0)
      @(negedge clk);

    // the queue fills to its eight credits while the core holds back
    axon_ready_percent = 0;
    rx_gap_percent = 0;
    queue_rx(30, 0);
    wait_cycles(150);
    if (rx_credits != 0)
      fail($sformatf("%0d credits left while the core held its events back", rx_credits));
    axon_ready_percent = 100;
    while (rx_todo.size() != 0)
      @(negedge clk);

    axon_ready_percent = 30;
    queue_rx(150, 0);
    while (rx_todo.size() != 0)
      @(negedge clk);

    for (int count = 1; count <= 9; count++)
      queue_rx(12, count);
    axon_ready_percent = 85;
    while (rx_todo.size() != 0)
      @(negedge clk);
    drain();

    queue_rx(400, 4);
    first_event_cycle = -1;
    while (first_event_cycle < 0)
      @(negedge clk);
    wait_cycles(16);
    events = event_count;
    wait_cycles(300);
    event_rate = rate(event_count - events, 300);
    $display("FIGURE expand_event_rate %.3f", event_rate);
    if (event_rate < 4.0)
      fail($sformatf("event rate %.3f from four-axon flits, required 4.0", event_rate));
    drain();
    if (credit_count != rx_taken_count)
      fail($sformatf("%0d credits returned for %0d flits", credit_count, rx_taken_count));
  endtask

  // BIST broadcast
  task automatic bist_start(int memory);
    bist_men = 1'b0;
    @(negedge clk);
    bist_en = 1'b1;
    bist_sel = memory;
    @(negedge clk);
  endtask

  task automatic bist_stop();
    bist_pause();
    bist_en = 1'b0;
    @(negedge clk);
  endtask

  task automatic bist_op(bit write, int address, logic data);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_data = data;
    @(negedge clk);
  endtask

  task automatic bist_pause();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    @(negedge clk);
  endtask

  task automatic bist_clear_pulse();
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    wait_cycles(5);
    if (bist_fail !== 4'b0)
      fail($sformatf("bist_fail %b after bist_clear", bist_fail));
  endtask

  task automatic expect_bist_fail(logic [3:0] expected);
    wait_cycles(BIST_LATENCY + 1);
    if (bist_fail !== expected)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, expected));
  endtask

  // March C- on one memory; flip_element >= 0 reads the wrong background at
  // flip_address in that element.
  task automatic march(int memory, int flip_element = -1, int flip_address = 0,
                       int waiting_neuron = -1);
    int address;
    bit flip;
    bist_start(memory);
    if (waiting_neuron >= 0)
      spike_todo.push_back(waiting_neuron);
    for (address = 0; address < 256; address++)
      bist_op(1'b1, address, 1'b0);
    for (int element = 1; element <= 4; element++)
      for (int step = 0; step < 256; step++) begin
        address = element == 3 || element == 4 ? 255 - step : step;
        flip = element == flip_element && address == flip_address;
        bist_op(1'b0, address, (element % 2 == 0) ^ flip);
        bist_op(1'b1, address, element % 2 == 1);
      end
    for (address = 0; address < 256; address++)
      bist_op(1'b0, address, 1'b0);
    bist_stop();
  endtask

  // a table word of memory m at BIST address a, for the request bus
  function automatic logic [10:0] memory_address(int memory, int address, int half = 0);
    if (memory < 2)
      return pointer_address(256 * memory + address);
    return entry_address(512 * (memory - 2) + 2 * address + half);
  endfunction

  function automatic bit memory_listed(int memory, int address);
    if (memory < 2)
      return neuron_listed[256 * memory + address];
    return entry_listed[512 * (memory - 2) + 2 * address] ||
           entry_listed[512 * (memory - 2) + 2 * address + 1];
  endfunction

  task automatic run_bist();
    int marked[4];
    int marked_half[4];
    int held;
    int accepted_before;
    int stopped;
    logic [31:0] word;

    put(3, 12, 4, 4);
    put(7, 13, 9, 1);
    held = stage_built(300);
    load_staged();

    // one set bit in a word of each memory, the rest of the word zero, away
    // from the words of the list above
    for (int memory = 0; memory < 4; memory++) begin
      do
        marked[memory] = random_below(256);
      while (memory_listed(memory, marked[memory]) || memory_listed(memory, marked[memory] ^ 1));
      marked_half[memory] = memory < 2 ? 0 : random_below(2);
      word = 32'b1 << (memory == 1 ? 31 : random_below(32));
      if (memory >= 2)
        csr_write_word(memory_address(memory, marked[memory], 1 - marked_half[memory]), 32'b0);
      csr_write_word(memory_address(memory, marked[memory], marked_half[memory]), word);
      csr_write_word(memory_address(memory, marked[memory] ^ 1, 0), 32'b0);
      if (memory >= 2)
        csr_write_word(memory_address(memory, marked[memory] ^ 1, 1), 32'b0);
    end
    wait_cycles(10);

    // a single wrong bit fails exactly the memory under test
    for (int memory = 0; memory < 4; memory++) begin
      bist_start(memory);
      bist_op(1'b0, marked[memory] ^ 1, 1'b0);
      bist_op(1'b0, marked[memory], 1'b0);
      bist_pause();
      expect_bist_fail(4'b1 << memory);
      bist_op(1'b0, marked[memory] ^ 1, 1'b0);
      bist_stop();
      wait_cycles(4);
      if (bist_fail !== 4'b1 << memory)
        fail($sformatf("bist_fail %b did not hold after bist_en fell", bist_fail));
      bist_clear_pulse();
    end

    // STATUS needs no SRAM and is served while bist_en is high
    bist_start(1);
    csr_check(STATUS_ADDRESS);
    bist_stop();

    // a mismatch just before the memory changes counts for the old one
    bist_start(2);
    bist_op(1'b0, marked[2], 1'b0);
    bist_stop();
    bist_start(3);
    bist_op(1'b0, marked[3] ^ 1, 1'b0);
    bist_op(1'b0, marked[3] ^ 1, 1'b0);
    bist_stop();
    expect_bist_fail(4'b0100);
    bist_clear_pulse();

    // all-ones writes reach every bit of the selected memory only
    for (int memory = 0; memory < 4; memory++) begin
      bist_start(memory);
      bist_op(1'b1, marked[memory] ^ 1, 1'b1);
      bist_op(1'b0, marked[memory] ^ 1, 1'b1);
      bist_pause();
      bist_op(1'b0, marked[memory] ^ 1, 1'b1);
      bist_stop();
      wait_cycles(BIST_LATENCY);
      if (bist_fail !== 4'b0)
        fail($sformatf("bist_fail %b after reads that matched", bist_fail));
      for (int other = 0; other < 4; other++) begin
        csr_check(memory_address(other, marked[other] ^ 1, 0));
        csr_check(memory_address(other, marked[other], marked_half[other]));
        if (other >= 2)
          csr_check(memory_address(other, marked[other] ^ 1, 1));
      end
    end

    // a spike accepted just before a run on another memory still sends its flits
    for (int lead = -1; lead < 6; lead++) begin
      if (lead < 0) begin
        // offered in the cycle bist_en rises, when a registered ready is
        // still high
        bist_men = 1'b0;
        @(negedge clk);
        bist_en = 1'b1;
        bist_sel = 2'd0;
        spike_todo.push_back(held);
        @(negedge clk);
      end else begin
        spike_todo.push_back(held);
        while (spike_todo.size() != 0 || core_spike_valid)
          @(negedge clk);
        wait_cycles(lead);
        bist_start(0);
      end
      for (int count = 0; count < 1 + 40 * (lead % 3); count++)
        bist_op(1'b0, marked[0] ^ 1, 1'b1);
      bist_stop();
      drain();
    end

    // March C- on each memory while a spike waits; one flipped read on memory 2
    for (int memory = 0; memory < 4; memory++) begin
      accepted_before = accepted_count;
      march(memory, memory == 2 ? 3 : -1, random_below(256), held);
      stopped = cycle;
      if (memory == 2) begin
        expect_bist_fail(4'b0100);
        bist_clear_pulse();
      end else if (bist_fail !== 4'b0)
        fail($sformatf("bist_fail %b after a clean March on memory %0d", bist_fail, memory));
      while (accepted_count == accepted_before && cycle - stopped < 20)
        @(negedge clk);
      if (accepted_count == accepted_before)
        fail("spike not accepted after the BIST run ended");
      drain();
      csr_check(memory_address(memory, random_below(256), 0));
      csr_check(memory_address(memory, random_below(256), memory < 2 ? 0 : 1));
    end
  endtask

  // reset: mid-traffic resets, in-reset inputs, the first cycle after reset
  task automatic apply_reset_with_inputs(int cycles, logic [3:0] next_source);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rx_force = 1'b1;
    src_core = next_source;
    model.source = next_source;
    shadow.source = next_source;
    @(negedge clk);
    csr_write = 1'b1;
    csr_addr = pointer_address(listed_neurons[0]);
    csr_wdata = ~model.pointer[listed_neurons[0]];
    csr_wstrb = 4'hf;
    csr_req = 1'b1;
    wait_cycles(2);
    csr_req = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic check_tables_kept();
    for (int index = 0; index < 8; index++)
      csr_check(pointer_address(listed_neurons[random_below(listed_neurons.size())]));
    csr_check(pointer_address(listed_neurons[0]));
  endtask

  task automatic traffic_knobs(int tx_percent, int axon_percent);
    tx_ready_percent = tx_percent;
    axon_ready_percent = axon_percent;
    rx_gap_percent = 30;
    spike_gap_percent = 20;
    step_percent = 4;
    done_percent = 4;
  endtask

  task automatic run_reset();
    int clipping;
    int index;
    int waited;
    logic [31:0] data;
    stage_random_lists(24, 6);
    put(1, 3, 62, 3);
    clipping = stage_built(260);
    load_staged();
    wait_cycles(10);

    // sticky state to be cleared by the reset
    spike_and_drain(clipping);
    csr_check(STATUS_ADDRESS);
    bist_start(1);
    bist_op(1'b0, clipping - 256, 1'b0);
    bist_stop();
    expect_bist_fail(4'b0010);

    // reset in mid-traffic with inputs offered during it, and a spike, a
    // flit and a read in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      traffic_knobs(round == 1 ? 0 : 70, round == 2 ? 0 : 70);
      queue_spikes(listed_neurons, 200);
      queue_rx(60, 0);
      wait_cycles(random_range(60, 160));
      spike_gap_percent = 0;
      apply_reset_with_inputs(round + 1, 4'd5 << round);
      side_access_running = 1'b1;
      fork
        side_read(STATUS_ADDRESS);
      join_none
      wait_cycles(4);
      if (first_accept_after_reset < 0 ||
          first_accept_after_reset - reset_release_cycle > READY_AFTER_RESET - 1)
        fail($sformatf("spike waiting at reset release not accepted within %0d cycles",
                       READY_AFTER_RESET));
      wait_side_access();
      check_tables_kept();
      wait_cycles(random_range(40, 100));
      spike_todo.delete();
      rx_todo.delete();
      drain();
    end

    // reset against a table write in progress: old or new word
    for (int round = 0; round < 6; round++) begin
      do
        index = random_below(FANOUT_ENTRIES);
      while (!entry_listed[index]);
      side_access_running = 1'b1;
      fork
        side_write(entry_address(index), random_word());
      join_none
      wait_cycles(round);
      reset_engine(2);
      wait_side_access();
      wait_cycles(2);
      resolve_uncertain();
      csr_check(entry_address(index));
    end

    // test mode deselects the memories for a while; the tables stay
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(10);
    test_mode = 1'b0;
    wait_cycles(4);
    check_tables_kept();

    traffic_knobs(80, 80);
    queue_spikes(listed_neurons, 100);
    queue_rx(60, 0);
    wait_spikes_sent();
    drain();
  endtask

  // random: everything at once, with resets
  task automatic run_random();
    int choice;
    int neuron;
    int index;
    stage_random_lists(50, 8);
    stage_burst_lists(12);
    load_staged();
    wait_cycles(10);

    for (int phase = 0; phase < 40; phase++) begin
      spike_gap_percent = random_below(60);
      tx_ready_percent = random_range(20, 100);
      axon_ready_percent = random_range(20, 100);
      rx_gap_percent = random_below(70);
      step_percent = random_below(6);
      done_percent = random_below(6);
      queue_spikes(listed_neurons, random_range(10, 40));
      queue_rx(random_range(5, 30), 0);
      choice = random_below(12);
      if (choice < 5)
        wait_cycles(random_range(80, 250));
      else if (choice < 9) begin
        background_on = 1'b1;
        background_running = 1'b1;
        fork
          csr_background(2, 20);
        join_none
        wait_cycles(random_range(80, 250));
        background_on = 1'b0;
        wait_background();
      end else if (choice < 11) begin
        // rewrite one list entry while idle, then read STATUS and clear it
        drain();
        neuron = listed_neurons[random_below(listed_neurons.size())];
        if (model.pointer[neuron][19:10] != 0) begin
          index = (int'(model.pointer[neuron][9:0]) + random_below(int'(model.pointer[neuron][19:10])))
                  % FANOUT_ENTRIES;
          csr_write_word(entry_address(index), entry(random_below(16), random_below(8),
                                                     random_below(64), random_below(64)),
                         random_below(2) == 0 ? 4'hf : 4'b0011);
        end
        csr_check(STATUS_ADDRESS);
        csr_write_word(STATUS_ADDRESS, 32'h1);
        csr_check(STATUS_ADDRESS);
      end else begin
        wait_cycles(random_range(20, 120));
        reset_engine(random_range(1, 4));
        resolve_uncertain();
      end
    end
    spike_todo.delete();
    rx_todo.delete();
    drain();
    report_depths();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    for (int index = 0; index < test_name.len(); index++)
      random_state = random_state * 33 + test_name[index];
    if (random_state == 0)
      random_state = 1;
    errors = 0;
    cycle = 0;
    finished = 1'b0;
    max_cycles = 60000;
    depth_possible = MERGE_DEPTH != 0 ? (1 << MERGE_DEPTH) : ALL_DEPTHS;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    // Each run has its own source core, so both values of every header
    // source bit appear over the runs.
    case (test_name)
      "latency": src_core = 4'd5;
      "burst": src_core = 4'd10;
      "merge": src_core = 4'd3;
      "backpressure": src_core = 4'd12;
      "csr": src_core = 4'd6;
      "expand": src_core = 4'd9;
      "bist": src_core = 4'd15;
      "reset": src_core = 4'd0;
      default: src_core = random_word();
    endcase
    core_spike_valid = 1'b0;
    core_spike_id = '0;
    core_axon_ready = 1'b1;
    core_done = 1'b0;
    tx_ready = 1'b1;
    rx_valid = 1'b0;
    rx_flit = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_wstrb = '0;
    bar_step = 1'b0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b0;

    spike_taken = 1'b0;
    spike_gap_percent = 0;
    tx_ready_percent = 100;
    rx_credits = CREDITS;
    rx_gap_percent = 0;
    rx_force = 1'b0;
    axon_ready_percent = 100;
    step_percent = 0;
    done_percent = 0;
    step_pulse = 1'b0;
    background_on = 1'b0;
    background_running = 1'b0;
    side_access_running = 1'b0;
    check_registered_outputs = 1'b1;
    first_departure_cycle = -1;
    first_event_cycle = -1;
    first_accept_after_reset = -1;
    next_entry = random_below(FANOUT_ENTRIES);
    csr_check_off = 1'b0;
    csr_uncertain = 1'b0;
    bist_clear_cycle = 0;
    for (int memory = 0; memory < 4; memory++) begin
      bist_mismatch_cycle[memory] = -100;
      bist_deadline[memory] = 0;
    end
    prev_rst_n = 1'b0;
    prev_bist_fail = '0;

    model = new(src_core, 0);
    shadow = new(src_core, 0);

    $display("test %s, seed %0d, source core %0d, merge depth %0d", test_name, seed, src_core,
             MERGE_DEPTH);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    case (test_name)
      "latency": run_latency();
      "burst": run_burst();
      "merge": run_merge();
      "backpressure": run_backpressure();
      "csr": run_csr();
      "expand": run_expand();
      "bist": run_bist();
      "reset": run_reset();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
