--- a/model/smc_model_pkg.sv
+++ b/model/smc_model_pkg.sv
@@ -221,4 +221,22 @@
     endfunction
   endclass
 
+  // The barrier's step count, read in BAR bits 31:16. Its bit 0 is the
+  // timestep parity of BAR bit 9. A core reset clears it.
+  class smc_barrier_model;
+    logic [15:0] steps;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      steps = '0;
+    endfunction
+
+    function void step();
+      steps++;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/tororo_smc_tb.sv
+++ b/tb/tororo_smc_tb.sv
@@ -401,6 +401,20 @@
   int  discarded_dones = 0;
   bit  check_barrier = 1'b1;
 
+  // Step count. A token shows in BAR.steps from STEP_DELAY cycles on, so
+  // tokens wait in pending_tokens until then. token_history bit k is a token
+  // k cycles ago.
+  smc_barrier_model barrier_model;
+  int  pending_tokens [$];
+  logic [STEP_DELAY:0] token_history = '0;
+
+  // BAR reads: the count in the cycle where a read takes its data, and how
+  // often a token fell in that cycle or one or two cycles before it
+  int  read_data_cycle = -1;
+  bit  read_captured = 1'b0;
+  logic [15:0] read_steps = '0;
+  int  reads_after_token [STEP_DELAY + 1];
+
   // next values of the agent-driven inputs
   logic        next_spike_valid [4];
   logic [8:0]  next_spike_id [4];
@@ -411,6 +425,9 @@
   logic        next_tx_up [2];
 
   initial begin
+    barrier_model = new();
+    for (int index = 0; index <= STEP_DELAY; index++)
+      reads_after_token[index] = 0;
     for (int index = 0; index < 4; index++) begin
       engine_model[index] = new(4'(index), 0);
       core_spike_valid[index] = 1'b0;
@@ -496,8 +513,9 @@
       if (core_spike_ready[core] !== 1'b0 && core_spike_ready[core] !== 1'b1 && rst_n && cycle > 20)
         fail($sformatf("core %0d spike ready unknown", core));
 
-      // axon transfers
-      if (last_axon_valid[core] != 0 && !last_axon_ready[core]
+      // Axon transfers. A core reset may take lanes away while ready is low,
+      // because it loses the flits in the block.
+      if (last_axon_valid[core] != 0 && !last_axon_ready[core] && rst_n
           && (core_axon_valid[core] !== last_axon_valid[core]
               || core_axon_id[core] !== last_axon_id[core]))
         fail($sformatf("core %0d lanes changed while ready was low", core));
@@ -686,12 +704,16 @@
   // core reset sets the flags, and a done from the step's own cycle up to the
   // cycle of core_step still belongs to the finished step.
   task automatic barrier_agent();
+    token_history = {token_history[STEP_DELAY-1:0], rst_n && bar_step};
     if (!rst_n) begin
       for (int core = 0; core < 4; core++)
         done_flag[core] = 1'b1;
+      barrier_model.reset();
+      pending_tokens.delete();
     end else if (bar_step) begin
       bar_steps++;
       last_step_cycle = cycle;
+      pending_tokens.push_back(cycle);
       for (int core = 0; core < 4; core++) begin
         done_flag[core] = 1'b0;
         engine_model[core].step();
@@ -704,11 +726,15 @@
           done_flag[core] = 1'b1;
       end
     end
+    while (pending_tokens.size() != 0 && pending_tokens[0] + STEP_DELAY <= cycle) begin
+      void'(pending_tokens.pop_front());
+      barrier_model.step();
+    end
     if (rst_n && cycle - core_reset_cycle > 8) begin
-      if (cycle == last_step_cycle + 1 && bar_done !== 1'b0)
+      if (token_history[1] && bar_done !== 1'b0)
         fail("bar_done not low in the cycle after bar_step");
       for (int core = 0; core < 4; core++)
-        if ((core_step[core] === 1'b1) != (cycle == last_step_cycle + STEP_DELAY))
+        if ((core_step[core] === 1'b1) != token_history[STEP_DELAY])
           fail($sformatf("core %0d step %b, %0d cycles after bar_step", core,
                          core_step[core], cycle - last_step_cycle));
     end
@@ -732,6 +758,18 @@
       link_agents();
       barrier_agent();
     end
+
+    // A read takes its data in the cycle after the cfg_clk edge of its
+    // address handshake.
+    if (axi_bus.cfg_phase === 1'b1 && axi_bus.arvalid === 1'b1 && axi_bus.arready === 1'b1)
+      read_data_cycle = cycle + 1;
+    if (cycle == read_data_cycle) begin
+      read_steps = barrier_model.steps;
+      read_captured = 1'b1;
+      for (int index = 0; index <= STEP_DELAY; index++)
+        if (token_history[index])
+          reads_after_token[index]++;
+    end
     // While both resets are held, cfg_clk follows clk, so cfg_phase is high
     // in every cycle; otherwise it alternates.
     if (!rst_n && !cfg_rst_n) begin
@@ -793,6 +831,33 @@
       fail($sformatf("%s left RDATA %h, not %h", where, axi.rdata, held));
   endfunction
 
+  // BAR read: bits 15:0 as given under compare, bits 31:16 as the model's
+  // count in the read's data cycle
+  task automatic read_bar(logic [15:0] expected, logic [15:0] compare = 16'hffff);
+    logic [31:0] data;
+    logic [1:0] response;
+    read_data_cycle = -1;
+    read_captured = 1'b0;
+    axi.read(ADDR_BAR, data, response);
+    if (response !== RESP_OKAY) begin
+      fail($sformatf("read of BAR: response %b", response));
+    end else begin
+      if ((data[15:0] & compare) !== (expected & compare))
+        fail($sformatf("read of BAR: %h, expected %h in bits 15:0 (bits %h)", data, expected,
+                       compare));
+      if (!read_captured)
+        fail("bench: no address handshake seen for a BAR read");
+      else if (data[31:16] !== read_steps)
+        fail($sformatf("read of BAR: steps %h, expected %h", data[31:16], read_steps));
+      if (data[16] !== data[9])
+        fail($sformatf("read of BAR: %h, bit 16 differs from bit 9", data));
+    end
+  endtask
+
+  task automatic check_steps();
+    read_bar(16'h0, 16'h0);
+  endtask
+
   task automatic reset_all();
     rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -1258,11 +1323,11 @@
   task automatic test_barrier();
     logic [31:0] word;
     flit_t flit;
-    watchdog_cycles = 8000;
+    watchdog_cycles = 150000;
 
     // The reset sets the flags, so the idle group reports done at once.
     wait_bar_done(1'b1, 20, "after reset");
-    axi.read_expect(ADDR_BAR, 32'h0000_01ff);
+    read_bar(16'h01ff);
 
     // three steps back to back
     for (int step = 0; step < 3; step++) begin
@@ -1272,6 +1337,7 @@
       cycles(STEP_DELAY);
       last_done(4'b1111, "all cores done");
     end
+    check_steps();
 
     // a step while bar_done is low clears the flags as usual
     pulse_step();
@@ -1285,6 +1351,7 @@
     if (bar_done !== 1'b0)
       fail("bar_done high with flags of the step before");
     last_done(4'b0101, "second step done");
+    check_steps();
 
     // A done from the cycle of bar_step up to the cycle of core_step still
     // belongs to the finished step. The first cycle after core_step counts.
@@ -1297,7 +1364,7 @@
         cycles(30);
         if (bar_done !== 1'b0)
           fail($sformatf("core %0d done %0d cycles after bar_step was counted", core, offset));
-        axi.read_expect(ADDR_BAR, 32'hf & ~(32'h1 << core), RESP_OKAY, 32'h0000_010f);
+        read_bar(16'hf & ~(16'h1 << core), 16'h010f);
         last_done(4'(1 << core), "done repeated after core_step");
       end
     end
@@ -1323,6 +1390,7 @@
     axon_ready_mode[1] = 1;
     wait_drained();
     wait_bar_done(1'b1, 20, "flit to a done core delivered");
+    check_steps();
 
     // a late flit from a link lowers bar_done until its events leave
     links_up(1'b1, 1'b0, 1'b0);
@@ -1361,14 +1429,17 @@
     cycles(30);
     if (bar_done !== 1'b0)
       fail("a done in the step's own cycle was counted");
-    axi.read_expect(ADDR_BAR, 32'h0000_00fe, RESP_OKAY, 32'h0000_01ff);
+    read_bar(16'h00fe, 16'h01ff);
     pulse_done(4'b0001);
     wait_bar_done(1'b1, 20, "done after the step");
     pulse_done(4'b0001);
     cycles(5);
     if (bar_done !== 1'b1)
       fail("a second done changed bar_done");
-    axi.read_expect(ADDR_BAR, {22'd0, 1'(bar_steps % 2), 1'b1, 4'hf, 4'hf});
+    read_bar({6'd0, 1'(bar_steps % 2), 1'b1, 4'hf, 4'hf});
+    step_meets_read();
+    step_read_sweep();
+    step_count_wrap();
     cycles(4);
     for (int core = 0; core < 4; core++)
       if (step_pulses[core] != bar_steps)
@@ -1376,6 +1447,129 @@
                        step_pulses[core], bar_steps));
   endtask
 
+  // A token in the very cycle where a BAR read takes its data: the read
+  // returns the count without it.
+  task automatic step_meets_read();
+    logic [15:0] old_steps;
+    old_steps = barrier_model.steps;
+    read_data_cycle = -1;
+    fork
+      read_bar(16'h0, 16'h0);
+      begin
+        wait (read_data_cycle >= 0);
+        @(posedge clk);
+        #1;
+        bar_step = 1'b1;
+        cycles(1);
+        bar_step = 1'b0;
+      end
+    join
+    if (read_steps !== old_steps)
+      fail("bench: the read did not meet its token");
+    cycles(STEP_DELAY);
+    check_steps();
+    pulse_done(4'b1111);
+    wait_bar_done(1'b1, 20, "token with a BAR read");
+  endtask
+
+  // A lone token at each offset of a BAR read's data cycle from the token,
+  // -3 to +3 cycles. Only reads from offset 2 on include the token.
+  task automatic step_read_sweep();
+    logic [15:0] old_steps;
+    int token_cycle;
+    int offset;
+    int lowest = 1000;
+    int highest = -1000;
+    bit offset_seen [-3:3];
+    for (offset = -3; offset <= 3; offset++)
+      offset_seen[offset] = 1'b0;
+
+    for (int delay = 0; delay < 12; delay++) begin
+      old_steps = barrier_model.steps;
+      axi.next_edge();
+      fork
+        read_bar(16'h0, 16'h0);
+        begin
+          cycles(delay);
+          token_cycle = cycle + 1;
+          pulse_step();
+        end
+      join
+      offset = read_data_cycle - token_cycle;
+      lowest = offset < lowest ? offset : lowest;
+      highest = offset > highest ? offset : highest;
+      if (offset >= -3 && offset <= 3)
+        offset_seen[offset] = 1'b1;
+      if (read_steps !== old_steps + 16'(offset >= STEP_DELAY))
+        fail($sformatf("bench: count %h for a read %0d cycles after a token, %h before it",
+                       read_steps, offset, old_steps));
+      cycles(STEP_DELAY);
+      pulse_done(4'b1111);
+      wait_bar_done(1'b1, 20, "lone token and a BAR read");
+    end
+
+    $display("barrier: lone tokens met BAR reads at offsets %0d to %0d", lowest, highest);
+    for (offset = -3; offset <= 3; offset++)
+      if (!offset_seen[offset])
+        fail($sformatf("bench: no BAR read took its data %0d cycles after a lone token", offset));
+  endtask
+
+  // Tokens every other cycle, without waiting for bar_done. The train slips
+  // one cycle at slip, so BAR reads meet tokens at both phases of cfg_clk.
+  bit train_running = 1'b0;
+
+  task automatic step_train(int tokens, int slip);
+    for (int index = 0; index < tokens; index++) begin
+      if (index == slip)
+        cycles(1);
+      pulse_step();
+      cycles(1);
+    end
+  endtask
+
+  task automatic step_train_read(int tokens);
+    train_running = 1'b1;
+    fork
+      begin
+        step_train(tokens, tokens / 2);
+        cycles(STEP_DELAY);
+        train_running = 1'b0;
+      end
+      while (train_running)
+        check_steps();
+    join
+  endtask
+
+  // 65,536 tokens take the count through its wrap from 0xFFFF to 0 and back
+  // to where it started, with BAR read throughout.
+  task automatic step_count_wrap();
+    int start;
+    check_steps();
+    start = int'(barrier_model.steps);
+    for (int index = 0; index <= STEP_DELAY; index++)
+      reads_after_token[index] = 0;
+    step_train_read(65535 - start);
+    check_steps();
+    if (read_steps !== 16'hffff)
+      fail($sformatf("bench: count %h before the wrap", read_steps));
+    pulse_step();
+    cycles(STEP_DELAY);
+    check_steps();
+    if (read_steps !== 16'h0000)
+      fail($sformatf("bench: count %h after the wrap", read_steps));
+    step_train_read(start);
+    check_steps();
+    if (int'(read_steps) != start)
+      fail($sformatf("bench: count %h after 65,536 tokens, started at %h", read_steps, start));
+    $display("barrier: %0d BAR reads with a token in their data cycle, %0d one cycle and %0d two cycles before",
+             reads_after_token[0], reads_after_token[1], reads_after_token[2]);
+    for (int index = 0; index <= STEP_DELAY; index++)
+      if (reads_after_token[index] == 0)
+        fail($sformatf("bench: no BAR read came %0d cycles after a token", index));
+    cycles(STEP_DELAY);
+    last_done(4'b1111, "after the wrap");
+  endtask
+
   // register map
   task automatic test_regs();
     logic [31:0] data;
@@ -1388,7 +1582,7 @@
     axi.read_expect(ADDR_GROUP, 32'h0);
     axi.read_expect(ADDR_LINK, 32'h0);
     axi.read_expect(ADDR_LINKST, 32'h0);
-    axi.read_expect(ADDR_BAR, 32'h0000_01ff);
+    read_bar(16'h01ff);
     axi.read_expect(ADDR_BISTC, 32'h0);
     axi.read_expect(ADDR_BISTS, 32'h0);
     for (int engine = 0; engine < 4; engine++)
@@ -1408,7 +1602,7 @@
     axi.write_expect(ADDR_BISTS, 32'hffff_ffff, 4'hf, RESP_SLVERR);
     axi.write_expect(ADDR_BISTC, 32'h0, 4'hf, RESP_OKAY);
     axi.read_expect(ADDR_ID, 32'h534D_4331);
-    axi.read_expect(ADDR_BAR, 32'h0000_01ff);
+    read_bar(16'h01ff);
     axi.read_expect(ADDR_BISTS, 32'h0);
 
     // partial strobes: registers refuse them, tables honour them
@@ -1669,16 +1863,31 @@
       fail("no request was caught by the core reset");
   endtask
 
+  // Steps before the traffic starts, so that a reset in mid-traffic has a
+  // count to clear or keep. No flit is in flight across a token, so the
+  // parity of every flit is known.
+  task automatic steps_before_traffic(int count);
+    for (int step = 0; step < count; step++) begin
+      pulse_step();
+      cycles(3);
+    end
+    check_steps();
+    if (int'(read_steps) != count)
+      fail($sformatf("bench: count %h after %0d steps", read_steps, count));
+  endtask
+
   // core clock domain reset alone
   task automatic test_reset_core();
     logic [31:0] data;
     logic [1:0] response;
     realtime released;
+    int release_cycle;
     watchdog_cycles = 14000;
     load_mixed_tables(8);
     for (int index = 0; index < 12; index++)
       write_entry(2, 900 + index, $urandom);
     links_up(1'b1, 1'b1, 1'b0);
+    steps_before_traffic(5);
 
     // mid-traffic, with the north partner holding its buffer and both sending
     busy_cores(80, 400);
@@ -1690,10 +1899,20 @@
     assert_core_reset();
     cycles(4);
 
-    // the configuration domain serves its own register, holds the others
+    // The configuration domain serves its own register and holds the
+    // others. The BAR read is taken in the first cycle after the reset, with
+    // the count cleared.
     axi.read_expect(ADDR_ID, 32'h534D_4331);
     fork
       begin
+        read_bar(16'h0, 16'h0);
+        if (axi.read_taken_time <= released)
+          fail("BAR read taken while the core domain was in reset");
+        else if (read_steps !== 16'h0)
+          fail("bench: count not cleared by the core reset");
+        else
+          $display("reset_core: BAR read takes its data %0d cycles after rst_n rose",
+                   read_data_cycle - release_cycle);
         axi.read_expect(ADDR_GROUP, 32'h0);
         if (axi.read_taken_time <= released)
           fail("GROUP read taken while the core domain was in reset");
@@ -1703,6 +1922,7 @@
         cycles(16);
         partner_hold[0] = 1'b0;
         released = $realtime;
+        release_cycle = cycle + 1;
         rst_n = 1'b1;
         flush_expected();
         // spike in the first cycle after the reset
@@ -1761,10 +1981,14 @@
   task automatic test_reset_cfg();
     logic [31:0] data;
     logic [1:0] response;
+    logic [15:0] old_steps;
+    realtime released;
+    int release_cycle;
     watchdog_cycles = 10000;
     set_group(2);
     load_mixed_tables(8);
     links_up(1'b1, 1'b1, 1'b1);
+    steps_before_traffic(7);
     busy_cores(85, 250);
     inject_partner_flits(60, 1'b1, 1'b1);
     cycles(150);
@@ -1792,6 +2016,29 @@
       axi.read_expect(pointer_address(3, 7 - phase), engine_model[3].pointer[7 - phase]);
     end
 
+    // A BAR read offered during a configuration reset in mid-traffic is
+    // taken in the first cycle after it, and the count is kept.
+    if (all_outstanding() == 0)
+      fail("bench: traffic ended before the configuration reset");
+    cfg_rst_n = 1'b0;
+    cfg_reset_cycle = cycle;
+    cycles(12);
+    fork
+      read_bar(16'h0, 16'h0);
+      begin
+        released = $realtime;
+        release_cycle = cycle + 1;
+        cfg_rst_n = 1'b1;
+      end
+    join
+    if (axi.read_taken_time <= released)
+      fail("BAR read taken during the configuration reset");
+    else if (read_steps !== 16'd7)
+      fail($sformatf("bench: count %h, not 7, across the configuration reset", read_steps));
+    else
+      $display("reset_cfg: BAR read takes its data %0d cycles after cfg_rst_n rose",
+               read_data_cycle - release_cycle);
+
     // access in the first cycle after the reset; routing kept
     axi.read_expect(ADDR_GROUP, 32'h2);
     axi.read_expect(ADDR_LINK, 32'h7);
@@ -1816,6 +2063,25 @@
     wait_drained(8000);
     check_empty();
     axi.read_expect(ADDR_LINKST, 32'h0000_000f, RESP_OKAY, 32'h0000_030f);
+
+    // Tokens during a configuration reset, at both phases of cfg_clk, are
+    // counted, because the core domain goes on. A BAR read after the reset
+    // returns them.
+    old_steps = barrier_model.steps;
+    cfg_rst_n = 1'b0;
+    cfg_reset_cycle = cycle;
+    for (int step = 0; step < 3; step++) begin
+      cycles(3 + step);
+      pulse_step();
+    end
+    cycles(4);
+    cfg_rst_n = 1'b1;
+    read_bar(16'h0, 16'h0);
+    if (read_steps !== old_steps + 16'd3)
+      fail($sformatf("bench: count %h after three steps during the configuration reset, %h before",
+                     read_steps, old_steps));
+    pulse_done(4'b1111);
+    wait_bar_done(1'b1, 20, "steps during a configuration reset");
   endtask
 
   // partner group reset with the block's link buffer full
@@ -1933,7 +2199,7 @@
     wait_bar_done(1'b1, 30, "group idle after its reset");
     if (discarded_dones != 0)
       fail("bench: a done pulse fell in the discard window");
-    axi.read_expect(ADDR_BAR, 32'h0000_01ff);
+    read_bar(16'h01ff);
     axi.read_expect(ADDR_GROUP, 32'h0);
     axi.read_expect(ADDR_LINK, 32'h0);
 
@@ -1958,10 +2224,29 @@
     pulse_step();
     cycles(STEP_DELAY);
     last_done(4'b1111, "first step after the reset");
-    axi.read_expect(ADDR_BAR, 32'h0000_03ff);
+    read_bar(16'h03ff);
     $display("group_reset: link flits out %0d %0d, in %0d %0d; highest partner credit count %0d",
              received_link_flits[0], received_link_flits[1], injected_link_flits[0],
              injected_link_flits[1], max_partner_credits);
+
+    // A second reset of the idle group, with a token in the first cycle
+    // after it. The synchronizer releases the core domain at the second edge
+    // after rst_n rises, so that is the third cycle with rst_n high. The
+    // token is counted and clears the flags that the reset set.
+    assert_core_reset();
+    cycles(10);
+    rst_n = 1'b1;
+    flush_expected();
+    cycles(2);
+    pulse_step();
+    cycles(30);
+    if (bar_done !== 1'b0)
+      fail("bar_done high before the cores reported the step after the reset");
+    last_done(4'b1111, "token in the first cycle after the reset");
+    read_bar(16'h03ff);
+    if (read_steps !== 16'd1)
+      fail($sformatf("bench: count %h after a token in the first cycle after the reset",
+                     read_steps));
   endtask
 
   // Test mode bypasses the reset synchronizers, so a reset acts at the next
