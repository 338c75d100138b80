diff -ru a/tb/tororo_smc_tb.sv b/tb/tororo_smc_tb.sv
--- a/tb/tororo_smc_tb.sv
+++ b/tb/tororo_smc_tb.sv
@@ -388,6 +388,31 @@
   int   first_link_flit = -1;
   int   last_link_flit = -1;
 
+  // Fault mode of the partners: one extra credit, sent at the falling edge
+  // extra_credit_cycle when the block's count is full. extra_flit then tells
+  // whether a flit left in the cycle where the block counts it.
+  int   extra_credit_cycle [2] = '{-1, -1};
+  int   extra_flit [2] = '{-1, -1};
+  int   extra_credits [2] = '{0, 0};
+
+  // A flit sent at the falling edge drop_flit_cycle into a disabled
+  // receiver, which must drop it
+  int    drop_flit_cycle [2] = '{-1, -1};
+  flit_t drop_flit [2];
+  int    dropped_flits [2] = '{0, 0};
+
+  // Stray credits, sent at every falling edge while stray_credit_on is set
+  // by a partner that is not up. Each is counted two cycles later, and the
+  // tallies say whether the receiver was down or in SYNC then.
+  bit   stray_credit_on [2] = '{1'b0, 1'b0};
+  logic [2:0] stray_credit_sent [2] = '{3'b0, 3'b0};
+  logic [2:0] stray_partner_down [2] = '{3'b0, 3'b0};
+  int   stray_credits_down [2] = '{0, 0};
+  int   stray_credits_sync [2] = '{0, 0};
+
+  // spike to flit on each link, in cycles
+  int   link_latency [2];
+
   // reset windows, in cycles
   int core_reset_cycle = -1;
   int cfg_reset_cycle = -1;
@@ -411,6 +436,7 @@
   // BAR reads: the count in the cycle where a read takes its data, and how
   // often a token fell in that cycle or one or two cycles before it
   int  read_data_cycle = -1;
+  int  write_data_cycle = -1;
   bit  read_captured = 1'b0;
   logic [15:0] read_steps = '0;
   int  reads_after_token [STEP_DELAY + 1];
@@ -608,6 +634,18 @@
         fail($sformatf("link %0d tx valid unknown", link));
       end
 
+      // An extra credit sent at falling edge N is counted in the cycle whose
+      // flit shows here at N+3. A flit at N+1 or N+2 would have lowered the
+      // count before it.
+      if (extra_credit_cycle[link] >= 0 && cycle > extra_credit_cycle[link]) begin
+        if (cycle - extra_credit_cycle[link] < 3 && mesh_tx_valid[link] === 1'b1)
+          fail($sformatf("bench: a flit left link %0d before its extra credit was counted", link));
+        if (cycle - extra_credit_cycle[link] == 3) begin
+          extra_flit[link] = mesh_tx_valid[link] === 1'b1;
+          extra_credit_cycle[link] = -1;
+        end
+      end
+
       // credit from the block
       if (mesh_rx_credit[link] === 1'b1 && partner_state[link] == LINK_UP) begin
         partner_credits[link]++;
@@ -620,7 +658,10 @@
       // flit into the block, sent in this cycle
       if (mesh_rx_valid[link]) begin
         injected_link_flits[link]++;
-        expect_flit(mesh_rx_flit[link], link);
+        if (cycle == drop_flit_cycle[link] + 1)
+          dropped_flits[link]++;
+        else
+          expect_flit(mesh_rx_flit[link], link);
       end
 
       // no transfer while the core domain is in reset
@@ -687,6 +728,36 @@
         next_tx_credit[link] = 1'b1;
       end
 
+      // fault mode
+      if (cycle == extra_credit_cycle[link]) begin
+        if (partner_buffer[link].size() != 0 || partner_state[link] != LINK_UP || !dut_up)
+          fail($sformatf("bench: extra credit on link %0d while its count is not full", link));
+        next_tx_credit[link] = 1'b1;
+        extra_credits[link]++;
+      end
+
+      // stray credits
+      stray_credit_sent[link] = {stray_credit_sent[link][1:0], stray_credit_on[link]};
+      stray_partner_down[link] = {stray_partner_down[link][1:0], mesh_tx_up[link] === 1'b0};
+      if (stray_credit_on[link]) begin
+        if (partner_buffer[link].size() != 0 || partner_state[link] == LINK_UP)
+          fail($sformatf("bench: stray credit on link %0d while its partner is up or holds a flit",
+                         link));
+        next_tx_credit[link] = 1'b1;
+      end
+
+      // The block counts a credit in the cycle that shows here two falling
+      // edges after it was sent. Its link is not up in that cycle if the
+      // receiver is down now, or if the partner was down when it was sent.
+      if (stray_credit_sent[link][2]) begin
+        if (!dut_up)
+          stray_credits_down[link]++;
+        else if (stray_partner_down[link][2])
+          stray_credits_sync[link]++;
+        else
+          fail($sformatf("bench: link %0d may be up where it counts a stray credit", link));
+      end
+
       // partner sender
       next_rx_valid[link] = 1'b0;
       if (partner_state[link] == LINK_UP && partner_credits[link] > 0
@@ -696,6 +767,12 @@
         next_rx_flit[link] = partner_inject[link].pop_front();
         partner_credits[link]--;
       end
+      if (cycle == drop_flit_cycle[link]) begin
+        if (next_rx_valid[link])
+          fail($sformatf("bench: link %0d partner sends while a flit to drop is due", link));
+        next_rx_valid[link] = 1'b1;
+        next_rx_flit[link] = drop_flit[link];
+      end
       next_tx_up[link] = partner_state[link] == LINK_SYNC || partner_state[link] == LINK_UP;
     end
   endtask
@@ -763,6 +840,9 @@
     // address handshake.
     if (axi_bus.cfg_phase === 1'b1 && axi_bus.arvalid === 1'b1 && axi_bus.arready === 1'b1)
       read_data_cycle = cycle + 1;
+    if (axi_bus.cfg_phase === 1'b1 && axi_bus.awvalid === 1'b1 && axi_bus.awready === 1'b1
+        && axi_bus.wvalid === 1'b1 && axi_bus.wready === 1'b1)
+      write_data_cycle = cycle + 1;
     if (cycle == read_data_cycle) begin
       read_steps = barrier_model.steps;
       read_captured = 1'b1;
@@ -2249,6 +2329,237 @@
                      read_steps));
   endtask
 
+  // Credit error flags. The spike of neuron L of engine 0 sends one flit over
+  // link L (0 north, 1 south).
+  task automatic measure_link_latency(int link);
+    int start;
+    int received;
+    received = received_link_flits[link];
+    start = cycle;
+    spike_queue[0].push_back(link);
+    while (received_link_flits[link] == received && cycle < start + 200)
+      cycles(1);
+    link_latency[link] = cycle - start;
+    $display("credit_error: a spike's flit leaves link %0d after %0d cycles", link,
+             link_latency[link]);
+    if (link_latency[link] < 4 || link_latency[link] > 100)
+      fail($sformatf("bench: link %0d latency %0d cycles", link, link_latency[link]));
+    wait_drained();
+  endtask
+
+  // One step with an extra credit on the link at a full count, in a cycle
+  // with or without a flit leaving. The count must then be two less that
+  // flit: a holding partner takes exactly two flits in all.
+  task automatic credit_event(int link, bit hold, bit with_flit);
+    string where;
+    int start;
+    logic [31:0] flag;
+    where = $sformatf("link %0d, partner %s, %s", link, hold ? "holding" : "popping",
+                      with_flit ? "a flit leaving with the extra credit" : "no flit leaving");
+    pulse_step();
+    cycles(STEP_DELAY);
+    partner_hold[link] = hold;
+    extra_flit[link] = -1;
+    start = cycle;
+    if (with_flit) begin
+      spike_queue[0].push_back(link);
+      extra_credit_cycle[link] = start + link_latency[link] - 3;
+    end else begin
+      extra_credit_cycle[link] = start + 1;
+    end
+    while (extra_flit[link] < 0 && cycle < start + 200)
+      cycles(1);
+    if (extra_flit[link] != int'(with_flit))
+      fail($sformatf("bench: %s: the flit did not meet the extra credit as planned", where));
+
+    // flits for the link, and partner flits into the block on both links
+    for (int index = 0; index < 3; index++)
+      spike_queue[0].push_back(link);
+    inject_partner_flits(2);
+    if (hold) begin
+      cycles(80);
+      if (partner_buffer[link].size() != LINK_CREDITS)
+        fail($sformatf("%s: the partner holds %0d flits, not %0d", where,
+                       partner_buffer[link].size(), LINK_CREDITS));
+      if (expected_link[link][core_id(0)].size() == 0)
+        fail($sformatf("bench: %s: no flit waits for the link", where));
+      partner_hold[link] = 1'b0;
+    end
+    wait_drained();
+    check_empty();
+
+    // The flag reads back, stays after a write of 0 and of the other bits,
+    // and clears on a write of 1.
+    flag = 32'h0000_0400 << link;
+    axi.read_expect(ADDR_LINKST, flag | 32'h0000_000f);
+    axi.write_expect(ADDR_LINKST, 32'h0, 4'hf, RESP_OKAY);
+    axi.write_expect(ADDR_LINKST, 32'h0000_0f00 & ~flag, 4'hf, RESP_OKAY);
+    axi.read_expect(ADDR_LINKST, flag | 32'h0000_000f);
+    axi.write_expect(ADDR_LINKST, flag, 4'hf, RESP_OKAY);
+    axi.read_expect(ADDR_LINKST, 32'h0000_000f);
+    last_done(4'b1111, where);
+  endtask
+
+  // A set in the cycle of a clear wins. Each write of 1 to all four flag and
+  // drop bits meets an extra credit on the link and a flit dropped by the
+  // other, disabled link, both counted in the same cycle, at twelve offsets.
+  // The bench takes the clear's cycle as the one in which a read would take
+  // its data.
+  task automatic set_meets_clear(int link);
+    int other;
+    int set_cycle;
+    bit expected;
+    bit seen [3];
+    int lowest = 1000;
+    int highest = -1000;
+    logic [31:0] data;
+    other = 1 - link;
+    partner_enable[other] = 1'b0;
+    set_link(link == 0 ? 3'b001 : 3'b010);
+    cycles(20);
+    seen = '{1'b0, 1'b0, 1'b0};
+    for (int delay = 0; delay < 12; delay++) begin
+      axi.next_edge();
+      write_data_cycle = -1;
+      fork
+        axi.write_expect(ADDR_LINKST, 32'h0000_0f00, 4'hf, RESP_OKAY);
+        begin
+          cycles(delay);
+          extra_credit_cycle[link] = cycle + 1;
+          drop_flit[other] = partner_flit(other, 1'b0);
+          drop_flit_cycle[other] = cycle + 2;
+          set_cycle = cycle + 3;
+        end
+      join
+      cycles(4);
+      if (write_data_cycle < 0) begin
+        fail("bench: no handshake seen for a LINKST write");
+        continue;
+      end
+      expected = set_cycle >= write_data_cycle;
+      seen[set_cycle > write_data_cycle ? 2 : set_cycle == write_data_cycle ? 1 : 0] = 1'b1;
+      lowest = set_cycle - write_data_cycle < lowest ? set_cycle - write_data_cycle : lowest;
+      highest = set_cycle - write_data_cycle > highest ? set_cycle - write_data_cycle : highest;
+      axi.read_value(ADDR_LINKST, data);
+      if (data[8 + other] !== expected || data[10 + link] !== expected)
+        fail($sformatf("link %0d: set %0d cycles after the clear: LINKST %h, expected drop %b and credit error %b",
+                       link, set_cycle - write_data_cycle, data, expected, expected));
+      axi.write_expect(ADDR_LINKST, 32'h0000_0f00, 4'hf, RESP_OKAY);
+      axi.read_expect(ADDR_LINKST, 32'h0, RESP_OKAY, 32'h0000_0f00);
+    end
+    $display("credit_error: link %0d: sets %0d to %0d cycles after the clear", link, lowest, highest);
+    if (!(seen[0] && seen[1] && seen[2]))
+      fail($sformatf("bench: link %0d: sets before, in and after the clear's cycle seen: %b %b %b",
+                     link, seen[0], seen[1], seen[2]));
+    partner_enable[other] = 1'b1;
+  endtask
+
+  // A credit while the link is not up is ignored and sets no flag. Stray
+  // credits go out in every cycle from the partner going down to the link
+  // being enabled again: DRAIN, SYNC with the partner down, DOWN with the
+  // link disabled and its partner in SYNC, then DOWN and SYNC once it is
+  // enabled. The link then comes up and carries flits both ways.
+  task automatic stray_credits(int link);
+    string where;
+    int down;
+    int sync;
+    logic [31:0] receiver_up;
+    logic [31:0] partner_up;
+    where = $sformatf("link %0d, stray credits", link);
+    receiver_up = link == 0 ? 32'h0000_000d : 32'h0000_0007;
+    partner_up = link == 0 ? 32'h0000_000e : 32'h0000_000b;
+    pulse_step();
+    cycles(STEP_DELAY);
+
+    // DRAIN, then SYNC
+    down = stray_credits_down[link];
+    sync = stray_credits_sync[link];
+    partner_enable[link] = 1'b0;
+    cycles(1);
+    stray_credit_on[link] = 1'b1;
+    cycles(24);
+    axi.read_expect(ADDR_LINKST, receiver_up);
+    if (stray_credits_down[link] - down < 8 || stray_credits_sync[link] == sync)
+      fail($sformatf("bench: %s: %0d counted in DRAIN and %0d in SYNC", where,
+                     stray_credits_down[link] - down, stray_credits_sync[link] - sync));
+
+    // DOWN, link disabled
+    down = stray_credits_down[link];
+    set_link(link == 0 ? 3'b010 : 3'b001);
+    partner_enable[link] = 1'b1;
+    cycles(24);
+    axi.read_expect(ADDR_LINKST, partner_up);
+
+    // DOWN and SYNC, link enabled
+    sync = stray_credits_sync[link];
+    partner_enable[link] = 1'b0;
+    set_link(3'b011);
+    cycles(24);
+    axi.read_expect(ADDR_LINKST, receiver_up);
+    stray_credit_on[link] = 1'b0;
+    cycles(3);
+    if (stray_credits_down[link] - down < 16 || stray_credits_sync[link] == sync)
+      fail($sformatf("bench: %s: %0d counted in DOWN and %0d in SYNC", where,
+                     stray_credits_down[link] - down, stray_credits_sync[link] - sync));
+
+    // up again
+    links_up(1'b1, 1'b1, 1'b0);
+    for (int index = 0; index < 4; index++)
+      spike_queue[0].push_back(link);
+    inject_partner_flits(4);
+    wait_drained();
+    check_empty();
+    axi.read_expect(ADDR_LINKST, 32'h0000_000f);
+    last_done(4'b1111, where);
+  endtask
+
+  // +partner=hold or +partner=pop runs the steps with that partner alone and
+  // leaves out the stray credits and the set and clear sweep.
+  task automatic test_credit_error();
+    string partner = "";
+    watchdog_cycles = cycle + 12000;
+    void'($value$plusargs("partner=%s", partner));
+    spike_gap_percent[0] = 0;
+    for (int core = 0; core < 4; core++)
+      axon_ready_mode[core] = 1;
+    for (int link = 0; link < 2; link++) begin
+      partner_hold[link] = 1'b0;
+      partner_release_percent[link] = 100;
+      partner_send_enable[link] = 1'b1;
+    end
+    set_group(1);
+    write_pointer(0, 0, pointer_word(0, 1));
+    write_entry(0, 0, entry_word(int'({group_id ^ 2'd1, 2'd0}), 5, 3, 2));
+    write_pointer(0, 1, pointer_word(1, 1));
+    write_entry(0, 1, entry_word(int'({group_id ^ 2'd2, 2'd1}), 6, 10, 4));
+    links_up(1'b1, 1'b1, 1'b0);
+    measure_link_latency(0);
+    measure_link_latency(1);
+
+    for (int link = 0; link < 2; link++)
+      for (int hold = 0; hold < 2; hold++)
+        if (partner == "" || partner == (hold ? "hold" : "pop"))
+          for (int with_flit = 0; with_flit < 2; with_flit++)
+            credit_event(link, 1'(hold), 1'(with_flit));
+    if (partner == "") begin
+      stray_credits(0);
+      stray_credits(1);
+      set_meets_clear(0);
+      set_meets_clear(1);
+      links_up(1'b1, 1'b1, 1'b0);
+      inject_partner_flits(4);
+      queue_spikes(0, 4, 2);
+      wait_drained();
+      check_empty();
+    end
+    axi.read_expect(ADDR_LINKST, 32'h0000_000f);
+    $display("credit_error: extra credits %0d %0d, dropped flits %0d %0d", extra_credits[0],
+             extra_credits[1], dropped_flits[0], dropped_flits[1]);
+    $display("credit_error: stray credits with the receiver down %0d %0d, in SYNC %0d %0d",
+             stray_credits_down[0], stray_credits_down[1], stray_credits_sync[0],
+             stray_credits_sync[1]);
+  endtask
+
   // Test mode bypasses the reset synchronizers, so a reset acts at the next
   // edge, and opens the divider's gate, so cfg_clk equals clk.
   task automatic test_test_mode();
@@ -2533,15 +2844,17 @@
     check_empty();
   endtask
 
-  initial begin
-    int seed;
-    axi = new(axi_bus);
-    void'($value$plusargs("test=%s", test_name));
-    if ($value$plusargs("seed=%d", seed))
-      void'($urandom(seed));
-    void'($value$plusargs("watchdog=%d", watchdog_cycles));
-    reset_all();
-    case (test_name)
+  // No run without the fault mode sets a credit error flag. A core reset
+  // clears them, so a flag set before a test's last reset is not seen.
+  task automatic check_no_credit_error(string name);
+    logic [31:0] data;
+    axi.read_value(ADDR_LINKST, data);
+    if (data[11:10] !== 2'b00)
+      fail($sformatf("%s: LINKST %h, a credit error flag is set", name, data));
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload":     test_workload();
       "random":       test_random();
       "merge":        test_merge();
@@ -2554,8 +2867,35 @@
       "bist":         test_bist();
       "group_reset":  test_group_reset();
       "test_mode":    test_test_mode();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "credit_error": test_credit_error();
+      default:        fail($sformatf("unknown test %s", name));
     endcase
+    if (name != "credit_error")
+      check_no_credit_error(name);
+  endtask
+
+  // +test= may list tests, as in +test=link_reset,credit_error. Each later
+  // test starts after a core reset.
+  initial begin
+    int seed;
+    int first;
+    axi = new(axi_bus);
+    void'($value$plusargs("test=%s", test_name));
+    if ($value$plusargs("seed=%d", seed))
+      void'($urandom(seed));
+    void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    reset_all();
+    first = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name[index] == ",") begin
+        if (first != 0) begin
+          core_reset(10);
+          cycles(6);
+        end
+        run_test(test_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
     finish_run();
   end
 
