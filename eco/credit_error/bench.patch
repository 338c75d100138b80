diff -ru a/tb/tororo_smc_tb.sv b/tb/tororo_smc_tb.sv
--- a/tb/tororo_smc_tb.sv
+++ b/tb/tororo_smc_tb.sv
@@ -14,13 +14,17 @@
   localparam int STEP_DELAY = 2;
   localparam int DONE_TO_BAR_DONE = 4;
 
-  // A reset reaches the ports after two synchronizer stages and one output
-  // register, in cycles of the domain's own clock.
+  // A reset reaches the ports after its synchronizer stages and one output
+  // register, in clk cycles from the pin. The configuration reset passes two
+  // stages on clk, then the port's stage at the next cfg_clk edge and the
+  // output register at the one after, so the outputs are low after at most
+  // six clk edges.
   localparam int CORE_RESET_LATENCY = 4;
   localparam int CFG_RESET_LATENCY = 7;
 
-  // The divider sees both resets through two synchronizer stages on clk.
-  localparam int PHASE_LATENCY = 4;
+  // The divider sees both resets through two synchronizer stages on clk and
+  // holds or releases the phase at the third edge.
+  localparam int PHASE_LATENCY = 3;
 
   // mbist_done may follow the release of the engines by a few cycles
   localparam int BIST_END_GRACE = 8;
@@ -388,6 +392,39 @@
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
+  // by a partner that is not up. Each is judged in the next cycle, and the
+  // tallies say whether the receiver was down or in SYNC then.
+  bit   stray_credit_on [2] = '{1'b0, 1'b0};
+  logic [1:0] stray_credit_sent [2] = '{2'b0, 2'b0};
+  logic [2:0] stray_partner_down [2] = '{3'b0, 3'b0};
+  int   stray_credits_down [2] = '{0, 0};
+  int   stray_credits_sync [2] = '{0, 0};
+
+  // spike to flit on each link, in cycles
+  int   link_latency [2];
+
+  // A credit pulse in a given cycle, whatever the count, and the cycles of
+  // the first flit out after a mark and of the last falls of both ups
+  int   credit_pulse_cycle [2] = '{-1, -1};
+  int   first_flit_cycle [2] = '{-1, -1};
+  int   tx_up_fall_cycle [2] = '{-1, -1};
+  int   rx_up_fall_cycle [2] = '{-1, -1};
+  logic last_tx_up [2] = '{1'b0, 1'b0};
+
   // reset windows, in cycles
   int core_reset_cycle = -1;
   int cfg_reset_cycle = -1;
@@ -411,6 +448,7 @@
   // BAR reads: the count in the cycle where a read takes its data, and how
   // often a token fell in that cycle or one or two cycles before it
   int  read_data_cycle = -1;
+  int  write_data_cycle = -1;
   bit  read_captured = 1'b0;
   logic [15:0] read_steps = '0;
   int  reads_after_token [STEP_DELAY + 1];
@@ -584,6 +622,8 @@
       if (mesh_tx_valid[link] === 1'b1) begin
         flit = mesh_tx_flit[link];
         received_link_flits[link]++;
+        if (first_flit_cycle[link] < 0)
+          first_flit_cycle[link] = cycle;
         if (link == 0) begin
           if (first_link_flit < 0)
             first_link_flit = cycle;
@@ -608,6 +648,18 @@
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
@@ -620,7 +672,10 @@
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
@@ -673,6 +728,11 @@
             end
         endcase
       end
+      if (last_dut_rx_up[link] && !dut_up)
+        rx_up_fall_cycle[link] = cycle;
+      if (last_tx_up[link] === 1'b1 && mesh_tx_up[link] === 1'b0)
+        tx_up_fall_cycle[link] = cycle;
+      last_tx_up[link] = mesh_tx_up[link];
       last_dut_rx_up[link] = dut_up;
 
       // Partner receiver frees an entry, one cycle after it arrived at the
@@ -687,6 +747,44 @@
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
+      // credit pulse, driven in the next cycle
+      if (cycle + 1 == credit_pulse_cycle[link]) begin
+        if (next_tx_credit[link])
+          fail($sformatf("bench: link %0d partner returns a credit in the pulse's cycle", link));
+        next_tx_credit[link] = 1'b1;
+      end
+
+      // stray credits
+      stray_credit_sent[link] = {stray_credit_sent[link][0], stray_credit_on[link]};
+      stray_partner_down[link] = {stray_partner_down[link][1:0], mesh_tx_up[link] === 1'b0};
+      if (stray_credit_on[link]) begin
+        if (partner_buffer[link].size() != 0 || partner_state[link] == LINK_UP)
+          fail($sformatf("bench: stray credit on link %0d while its partner is up or holds a flit",
+                         link));
+        next_tx_credit[link] = 1'b1;
+      end
+
+      // The block judges a credit in the cycle in which it is at the port,
+      // the one after it was sent. Its link is not UP in that cycle if the
+      // receiver is down then, or if the partner's up was low in the two
+      // cycles before it.
+      if (stray_credit_sent[link][1]) begin
+        if (!dut_up)
+          stray_credits_down[link]++;
+        else if (stray_partner_down[link][1] && stray_partner_down[link][2])
+          stray_credits_sync[link]++;
+        else
+          fail($sformatf("bench: link %0d may be up where it sees a stray credit", link));
+      end
+
       // partner sender
       next_rx_valid[link] = 1'b0;
       if (partner_state[link] == LINK_UP && partner_credits[link] > 0
@@ -696,6 +794,12 @@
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
@@ -747,10 +851,86 @@
     end
   endtask
 
+  // Register port edges. While both resets are held cfg_clk follows clk, so
+  // around their fall and their release two cfg_clk edges can come one clk
+  // period apart. The AXI4-Lite inputs arrive 7.5 ns after the master's
+  // edge, so every such short edge must fall inside the port's reset, and
+  // the ready and valid outputs must be low after it whatever the reset pins
+  // do. On the way in the port's reset acts at the first short edge, so an
+  // output may fall there and a request still offered is dropped. A port
+  // that is live at a short edge raises a ready or valid output or holds one
+  // high. The bench stays at the ports, so a cfg_clk edge is a clk edge that
+  // ends a cycle with cfg_phase high.
+  int      clk_edges = 0;
+  int      cfg_edges = 0;
+  realtime clk_edge_time = 0.0;
+  realtime cfg_edge_time = -1.0;
+  realtime cfg_edge_before = -1.0;
+  logic [4:0] port_outputs_before = 'x;
+  bit      handshake_before = 1'b0;
+  int      arready_rise_cfg_edge = -1;
+  int      arready_rise_clk_edge = -1;
+  int      output_rise_cfg_edge = -1;
+  int      output_rise_clk_edge = -1;
+  int      request_taken_cfg_edge = -1;
+  int      request_taken_clk_edge = -1;
+  int      short_handshake_clk_edge = -1;
+  string   port_edge_context = "register port";
+
+  function automatic void cfg_edge_seen();
+    cfg_edge_before = cfg_edge_time;
+    cfg_edge_time = $realtime;
+    cfg_edges++;
+  endfunction
+
+  always @(posedge clk) begin
+    clk_edge_time = $realtime;
+    clk_edges++;
+    if (last_cfg_phase === 1'b1)
+      cfg_edge_seen();
+  end
+
+  function automatic void port_edge_checks();
+    logic [4:0] outputs;
+    bit cfg_edge;
+    bit short_edge;
+    outputs = {axi_bus.awready, axi_bus.wready, axi_bus.arready, axi_bus.bvalid, axi_bus.rvalid};
+    cfg_edge = cfg_edge_time == clk_edge_time;
+    short_edge = cfg_edge && cfg_edge_before >= 0.0 && cfg_edge_time - cfg_edge_before < 1.5 * period_ns;
+    if (short_edge && test_mode === 1'b0 && !$isunknown(port_outputs_before) && outputs !== 5'b0)
+      fail($sformatf("%s: %sAWREADY WREADY ARREADY BVALID RVALID from %b to %b at a cfg_clk edge %0.1f ns after the one before",
+                     port_edge_context, handshake_before ? "handshake, " : "", port_outputs_before,
+                     outputs, cfg_edge_time - cfg_edge_before));
+
+    // last edges at which the port acted on its inputs
+    if (short_edge && handshake_before)
+      short_handshake_clk_edge = clk_edges;
+    if (cfg_edge && (outputs & ~port_outputs_before) != 5'b0) begin
+      output_rise_cfg_edge = cfg_edges;
+      output_rise_clk_edge = clk_edges;
+    end
+    if (cfg_edge && handshake_before
+        && ((axi_bus.bvalid === 1'b1 && port_outputs_before[1] !== 1'b1)
+            || (axi_bus.rvalid === 1'b1 && port_outputs_before[0] !== 1'b1))) begin
+      request_taken_cfg_edge = cfg_edges;
+      request_taken_clk_edge = clk_edges;
+    end
+    if (axi_bus.arready === 1'b1 && port_outputs_before[2] !== 1'b1) begin
+      arready_rise_cfg_edge = cfg_edges;
+      arready_rise_clk_edge = clk_edges;
+    end
+
+    handshake_before = (axi_bus.arvalid === 1'b1 && axi_bus.arready === 1'b1)
+                       || (axi_bus.awvalid === 1'b1 && axi_bus.awready === 1'b1)
+                       || (axi_bus.wvalid === 1'b1 && axi_bus.wready === 1'b1);
+    port_outputs_before = outputs;
+  endfunction
+
   always @(negedge clk) begin
     cycle++;
     smc_tb_report::cycle = cycle;
     bist_ports();
+    port_edge_checks();
 
     // Outputs mean nothing before the first reset has acted.
     if (monitors_on) begin
@@ -763,6 +943,9 @@
     // address handshake.
     if (axi_bus.cfg_phase === 1'b1 && axi_bus.arvalid === 1'b1 && axi_bus.arready === 1'b1)
       read_data_cycle = cycle + 1;
+    if (axi_bus.cfg_phase === 1'b1 && axi_bus.awvalid === 1'b1 && axi_bus.awready === 1'b1
+        && axi_bus.wvalid === 1'b1 && axi_bus.wready === 1'b1)
+      write_data_cycle = cycle + 1;
     if (cycle == read_data_cycle) begin
       read_steps = barrier_model.steps;
       read_captured = 1'b1;
@@ -1876,6 +2059,67 @@
       fail($sformatf("bench: count %h after %0d steps", read_steps, count));
   endtask
 
+  // GROUP accesses offered across the fall of rst_n, for the record. rst_n
+  // falls 1 ns after edge 0, so edge 1 is the first to sample it low. For
+  // each cfg_clk phase of the fall we note the last edge of the reset at
+  // which a handshake completes, its response, and the edge from which
+  // AWREADY and ARREADY stay low.
+  task automatic reset_handshake_figures();
+    logic [1:0] response;
+    logic [31:0] data;
+    realtime fall_time;
+    int taken_edge;
+    int last_edge;
+    int last_ready;
+    logic [1:0] last_response;
+
+    for (int is_write = 0; is_write < 2; is_write++)
+      for (int phase = 0; phase < 2; phase++) begin
+        last_edge = 0;
+        last_response = RESP_OKAY;
+        last_ready = 0;
+        for (int offer = 0; offer < 10; offer++) begin
+          axi.next_edge();
+          fork
+            begin
+              cycles(offer);
+              if (is_write)
+                axi.write(ADDR_GROUP, 32'h0, 4'hf, response);
+              else
+                axi.read(ADDR_GROUP, data, response);
+            end
+            begin
+              cycles(6 + phase);
+              fall_time = $realtime - 1.0;
+              assert_core_reset();
+              // the value that each edge samples
+              for (int edge_index = 1; edge_index <= 12; edge_index++) begin
+                @(negedge clk);
+                if ((axi_bus.awready === 1'b1 || axi_bus.arready === 1'b1) && edge_index > last_ready)
+                  last_ready = edge_index;
+              end
+              @(posedge clk);
+              #1;
+              rst_n = 1'b1;
+              flush_expected();
+            end
+          join
+          taken_edge = int'(((is_write ? axi.write_taken_time : axi.read_taken_time) - 1.0 - fall_time)
+                            / period_ns);
+          if (taken_edge >= 1 && taken_edge <= 12 && taken_edge >= last_edge) begin
+            last_edge = taken_edge;
+            last_response = response;
+          end
+          cycles(4);
+        end
+        $display("reset_core: GROUP %0s, rst_n falling %0s: last handshake at edge %0d with %0s, ready low from edge %0d",
+                 is_write ? "write" : "read",
+                 phase == 0 ? "after a cfg_clk edge" : "after the clk edge between two cfg_clk edges",
+                 last_edge, last_edge == 0 ? "none" : last_response == RESP_OKAY ? "OKAY" : last_response == RESP_SLVERR ? "SLVERR" : "another response",
+                 last_ready + 1);
+      end
+  endtask
+
   // core clock domain reset alone
   task automatic test_reset_core();
     logic [31:0] data;
@@ -1974,6 +2218,7 @@
     axi.read_expect(ADDR_LINK, 32'h3);
 
     reset_sweep();
+    reset_handshake_figures();
     $display("reset_core: highest partner credit count %0d", max_partner_credits);
   endtask
 
@@ -2249,6 +2494,602 @@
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
+    // DRAIN, then SYNC. The link is still UP in the cycle after the
+    // partner's up falls, so the first stray credit comes one cycle later.
+    down = stray_credits_down[link];
+    sync = stray_credits_sync[link];
+    partner_enable[link] = 1'b0;
+    cycles(2);
+    stray_credit_on[link] = 1'b1;
+    cycles(24);
+    axi.read_expect(ADDR_LINKST, receiver_up);
+    if (stray_credits_down[link] - down < 8 || stray_credits_sync[link] == sync)
+      fail($sformatf("bench: %s: %0d seen in DRAIN and %0d in SYNC", where,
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
+      fail($sformatf("bench: %s: %0d seen in DOWN and %0d in SYNC", where,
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
+  // Credits judged in the cycle where they are seen. Neuron 2 of engine 0
+  // gives three flits for the north link and neuron 3 three for the south
+  // link. The partner holds its buffer and returns no credit but the pulse,
+  // so a sender that keeps to its credits lets exactly two flits out.
+  int credit_flit_latency [2];
+  int credit_entry_latency [2];
+
+  // The flits that the holding partner took, and the flag and drop bits
+  // while it still holds. Then the rest is delivered and the flag cleared.
+  task automatic credit_outcome(int link, string where, int flits, int expected_flits,
+                                bit expected_flag);
+    logic [31:0] data;
+    logic [3:0] expected_bits;
+    expected_bits = {expected_flag && link == 1, expected_flag && link == 0, 2'b00};
+    axi.read_value(ADDR_LINKST, data);
+    if (flits != expected_flits || data[11:8] !== expected_bits)
+      fail($sformatf("credit_judged: %s: %0d flits and LINKST %h, expected %0d flits and bits 11:8 %b",
+                     where, flits, data, expected_flits, expected_bits));
+    partner_hold[link] = 1'b0;
+    links_up(1'b1, 1'b1, 1'b0);
+    wait_drained();
+    check_empty();
+    axi.write_expect(ADDR_LINKST, 32'h0000_0f00, 4'hf, RESP_OKAY);
+    axi.read_expect(ADDR_LINKST, 32'h0000_000f);
+  endtask
+
+  // Link UP and idle at a count of two. The pulse comes in the cycle in
+  // which the output register takes the first flit (offset 0) or in the
+  // cycle before it (offset -1). Without a pulse the run measures that cycle.
+  task automatic credit_steady(int link, bit pulse, int offset);
+    string where;
+    int received;
+    int start;
+    where = !pulse ? $sformatf("link %0d, steady, no pulse", link)
+            : offset == 0 ? $sformatf("link %0d, steady, pulse with the first flit", link)
+            : $sformatf("link %0d, steady, pulse a cycle before the first flit", link);
+    partner_hold[link] = 1'b1;
+    received = received_link_flits[link];
+    first_flit_cycle[link] = -1;
+    start = cycle;
+    spike_queue[0].push_back(2 + link);
+    if (pulse)
+      credit_pulse_cycle[link] = start + credit_flit_latency[link] - 1 + offset;
+    cycles(60);
+    if (!pulse)
+      credit_flit_latency[link] = first_flit_cycle[link] - start;
+    else if (first_flit_cycle[link] != start + credit_flit_latency[link])
+      fail($sformatf("bench: %s: the first flit left in cycle %0d, not %0d", where,
+                     first_flit_cycle[link], start + credit_flit_latency[link]));
+    credit_outcome(link, where, received_link_flits[link] - received, 2, pulse);
+  endtask
+
+  // Entry into UP: this end in SYNC for a long time with the flits waiting,
+  // then the partner comes up. The first UP cycle loads the count and takes
+  // the first flit, so it is the cycle before the first flit shows. The
+  // pulse comes in that cycle (offset 0) or in the last SYNC cycle (-1).
+  task automatic credit_entry(int link, bit pulse, int offset);
+    string where;
+    int received;
+    int start;
+    logic [31:0] data;
+    where = !pulse ? $sformatf("link %0d, entry into UP, no pulse", link)
+            : offset == 0 ? $sformatf("link %0d, entry into UP, pulse in the first UP cycle", link)
+            : $sformatf("link %0d, entry into UP, pulse in the last SYNC cycle", link);
+    partner_enable[link] = 1'b0;
+    cycles(30);
+    partner_hold[link] = 1'b1;
+    received = received_link_flits[link];
+    first_flit_cycle[link] = -1;
+    spike_queue[0].push_back(2 + link);
+    axi.read_value(ADDR_LINKST, data);
+    if (data[2 * link +: 2] !== 2'b01)
+      fail($sformatf("%s: LINKST %h, the link is not in SYNC with its partner down", where, data));
+    cycles(30);
+    if (received_link_flits[link] != received)
+      fail($sformatf("%s: a flit left while the partner was down", where));
+    start = cycle;
+    partner_enable[link] = 1'b1;
+    if (pulse)
+      credit_pulse_cycle[link] = start + credit_entry_latency[link] - 1 + offset;
+    cycles(60);
+    if (!pulse)
+      credit_entry_latency[link] = first_flit_cycle[link] - start;
+    else if (first_flit_cycle[link] != start + credit_entry_latency[link])
+      fail($sformatf("bench: %s: the first flit left in cycle %0d, not %0d", where,
+                     first_flit_cycle[link], start + credit_entry_latency[link]));
+    credit_outcome(link, where, received_link_flits[link] - received, 2, pulse && offset >= 0);
+  endtask
+
+  // The link leaves UP while idle at a count of two. The partner model goes
+  // down at the next falling edge, so its up is low from cycle start + 2.
+  // The plan then has mesh_l_rx_up low from start + 4, so start + 3 is the
+  // last UP cycle. The pulse comes in it (offset 0) or in the cycle after
+  // it (offset 1).
+  task automatic credit_exit(int link, int offset);
+    string where;
+    int received;
+    int start;
+    int last_up;
+    where = offset == 0 ? $sformatf("link %0d, exit from UP, pulse in the last UP cycle", link)
+            : $sformatf("link %0d, exit from UP, pulse a cycle after the last UP cycle", link);
+    received = received_link_flits[link];
+    start = cycle;
+    partner_enable[link] = 1'b0;
+    last_up = start + 3;
+    credit_pulse_cycle[link] = last_up + offset;
+    cycles(20);
+    if (tx_up_fall_cycle[link] != start + 2)
+      fail($sformatf("bench: %s: the partner's up fell in cycle %0d, not %0d", where,
+                     tx_up_fall_cycle[link], start + 2));
+    if (rx_up_fall_cycle[link] != last_up + 1)
+      fail($sformatf("credit_judged: %s: mesh rx up low from cycle %0d, the partner's up from %0d",
+                     where, rx_up_fall_cycle[link], tx_up_fall_cycle[link]));
+    credit_outcome(link, where, received_link_flits[link] - received, 0, offset == 0);
+  endtask
+
+  task automatic test_credit_judged();
+    watchdog_cycles = cycle + 12000;
+    spike_gap_percent[0] = 0;
+    for (int core = 0; core < 4; core++)
+      axon_ready_mode[core] = 1;
+    for (int link = 0; link < 2; link++) begin
+      partner_hold[link] = 1'b0;
+      partner_release_percent[link] = 100;
+      partner_send_enable[link] = 1'b1;
+    end
+    set_group(1);
+    write_pointer(0, 2, pointer_word(8, 3));
+    write_pointer(0, 3, pointer_word(16, 3));
+    for (int item = 0; item < 3; item++) begin
+      write_entry(0, 8 + item, entry_word(int'({group_id ^ 2'd1, 2'(item)}), 20 + item, 4, 3));
+      write_entry(0, 16 + item, entry_word(int'({group_id ^ 2'd2, 2'(item + 1)}), 30 + item, 9, 5));
+    end
+    links_up(1'b1, 1'b1, 1'b0);
+
+    for (int link = 0; link < 2; link++) begin
+      credit_steady(link, 1'b0, 0);
+      credit_steady(link, 1'b1, -1);
+      credit_steady(link, 1'b1, 0);
+      credit_entry(link, 1'b0, 0);
+      credit_entry(link, 1'b1, 0);
+      credit_entry(link, 1'b1, -1);
+      credit_exit(link, 0);
+      credit_exit(link, 1);
+    end
+    $display("credit_judged: first flit %0d and %0d cycles after the spike is queued, %0d and %0d after the partner is enabled",
+             credit_flit_latency[0], credit_flit_latency[1], credit_entry_latency[0],
+             credit_entry_latency[1]);
+  endtask
+
+  // Register port across a reset. The pins fall skew clk cycles after a
+  // cfg_clk edge, and the port's outputs must then go low and stay low.
+  // After the release an ID read is offered right after the first clk edge
+  // that ends a cycle with cfg_phase high and held until it is taken, which
+  // must be at the end of a full 15 ns cfg_clk cycle. Edges are counted
+  // from the pin change, which comes 1 ns after a clk edge.
+  int reset_fall_clk;
+  int reset_fall_cfg;
+
+  task automatic reset_pins_fall(bit core_reset);
+    cfg_rst_n = 1'b0;
+    cfg_reset_cycle = cycle;
+    if (core_reset)
+      assert_core_reset();
+    reset_fall_clk = clk_edges;
+    reset_fall_cfg = cfg_edges;
+    output_rise_clk_edge = -1;
+    request_taken_clk_edge = -1;
+    short_handshake_clk_edge = -1;
+  endtask
+
+  // The edge from which the outputs stay low, over 14 clk cycles
+  task automatic reset_outputs_low(string name, output int low_clk, output int low_cfg);
+    logic [4:0] outputs;
+    low_clk = -1;
+    low_cfg = -1;
+    repeat (14) begin
+      @(negedge clk);
+      outputs = {axi_bus.awready, axi_bus.wready, axi_bus.arready, axi_bus.bvalid, axi_bus.rvalid};
+      if (outputs !== 5'b0) begin
+        low_clk = -1;
+      end else if (low_clk < 0) begin
+        low_clk = clk_edges - reset_fall_clk;
+        low_cfg = cfg_edges - reset_fall_cfg;
+      end
+      @(posedge clk);
+      #1;
+    end
+    if (low_clk < 0)
+      fail($sformatf("reset_release: %s: port outputs %b still high during the reset", name, outputs));
+  endtask
+
+  // release, and the ID read at the first edge that the master may use
+  task automatic reset_release_end(string name, bit core_reset, int core_delay, string fall_text);
+    int rise_clk;
+    int rise_cfg;
+    int taken_clk;
+    int taken_cfg;
+    int waited;
+    realtime interval;
+    if (core_reset && core_delay < 0) begin
+      rst_n = 1'b1;
+      flush_expected();
+      cycles(-core_delay);
+    end
+    cfg_rst_n = 1'b1;
+    rise_clk = clk_edges;
+    rise_cfg = cfg_edges;
+    arready_rise_cfg_edge = -1;
+    fork
+      begin
+        axi.next_edge();
+        axi_bus.araddr = ADDR_ID;
+        axi_bus.arvalid = 1'b1;
+        waited = 0;
+        do begin
+          axi.next_edge();
+          waited++;
+        end while (axi.arready !== 1'b1 && waited < 20);
+        taken_clk = clk_edges - rise_clk;
+        taken_cfg = cfg_edges - rise_cfg;
+        interval = cfg_edge_time - cfg_edge_before;
+        if (axi.arready !== 1'b1)
+          fail($sformatf("reset_release: %s: ID read not taken", name));
+        else if (interval < 1.5 * period_ns)
+          fail($sformatf("reset_release: %s: ID read taken at clk edge %0d, %0.1f ns after the cfg_clk edge before",
+                         name, taken_clk, interval));
+        axi_bus.arvalid = 1'b0;
+        axi_bus.rready = 1'b1;
+        do begin
+          axi.next_edge();
+          waited++;
+        end while (axi.rvalid !== 1'b1 && waited < 40);
+        axi_bus.rready = 1'b0;
+        if (axi.rvalid !== 1'b1 || axi.rresp !== RESP_OKAY || axi.rdata !== 32'h534D_4331)
+          fail($sformatf("reset_release: %s: ID read gave RVALID %b RRESP %b RDATA %h", name,
+                         axi.rvalid, axi.rresp, axi.rdata));
+      end
+      if (core_reset && core_delay >= 0) begin
+        cycles(core_delay);
+        rst_n = 1'b1;
+        flush_expected();
+      end
+    join
+    $display("reset_release: %s: %s; ARREADY rises at cfg_clk edge %0d (clk edge %0d) and is taken at cfg_clk edge %0d (clk edge %0d) after cfg_rst_n rose, %0.1f ns after the cfg_clk edge before",
+             name, fall_text, arready_rise_cfg_edge - rise_cfg, arready_rise_clk_edge - rise_clk,
+             taken_cfg, taken_clk, interval);
+    port_edge_context = "register port";
+    axi.read_expect(ADDR_GROUP, 32'h0);
+    axi.read_expect(ADDR_ID, 32'h534D_4331);
+  endtask
+
+  // The port holds a read response with RREADY low when the reset falls.
+  // rst_n rises core_delay cycles after cfg_rst_n.
+  task automatic reset_release_case(string name, bit core_reset, int core_delay, int skew);
+    int low_clk;
+    int low_cfg;
+    int waited;
+
+    // a response waiting for RREADY
+    port_edge_context = {"reset_release: ", name};
+    axi.next_edge();
+    axi_bus.araddr = ADDR_ID;
+    axi_bus.arvalid = 1'b1;
+    waited = 0;
+    do begin
+      axi.next_edge();
+      waited++;
+    end while (axi.arready !== 1'b1 && waited < 20);
+    axi_bus.arvalid = 1'b0;
+    while (axi.rvalid !== 1'b1 && waited < 40) begin
+      axi.next_edge();
+      waited++;
+    end
+    if (axi.rvalid !== 1'b1)
+      fail($sformatf("reset_release: %s: no ID read response before the reset", name));
+
+    cycles(skew);
+    reset_pins_fall(core_reset);
+    reset_outputs_low(name, low_clk, low_cfg);
+    reset_release_end(name, core_reset, core_delay,
+                      $sformatf("outputs low from clk edge %0d (cfg_clk edge %0d) after cfg_rst_n fell",
+                                low_clk, low_cfg));
+  endtask
+
+  // Entry into reset with the master still offering an ID read (or an ID
+  // write) and RREADY (BREADY) high, so the port takes it, answers and goes
+  // idle, one step at each cfg_clk edge. The pins fall offset cfg_clk edges
+  // after the first offer, so offsets 0 to 2 put each step at the port's
+  // last edges. The offer is held through the reset: a port that is live at
+  // a short edge then raises a ready or valid output there. With core_first
+  // rst_n is already low and cfg_rst_n falls alone.
+  task automatic reset_entry_case(string name, bit core_first, int skew, int offset, bit write);
+    int low_clk;
+    int low_cfg;
+    string last_text;
+
+    port_edge_context = {"reset_release: ", name};
+    if (core_first) begin
+      assert_core_reset();
+      cycles(4);
+    end
+    axi.next_edge();
+    if (write) begin
+      axi_bus.awaddr = ADDR_ID;
+      axi_bus.wdata = 32'h0;
+      axi_bus.wstrb = 4'hf;
+      axi_bus.awvalid = 1'b1;
+      axi_bus.wvalid = 1'b1;
+      axi_bus.bready = 1'b1;
+    end else begin
+      axi_bus.araddr = ADDR_ID;
+      axi_bus.arvalid = 1'b1;
+      axi_bus.rready = 1'b1;
+    end
+    repeat (offset)
+      axi.next_edge();
+    cycles(skew);
+    reset_pins_fall(!core_first);
+    reset_outputs_low(name, low_clk, low_cfg);
+    axi_bus.awvalid = 1'b0;
+    axi_bus.wvalid = 1'b0;
+    axi_bus.bready = 1'b0;
+    axi_bus.arvalid = 1'b0;
+    axi_bus.rready = 1'b0;
+
+    if (request_taken_clk_edge <= reset_fall_clk)
+      last_text = "no request taken";
+    else
+      last_text = $sformatf("last request taken at cfg_clk edge %0d (clk edge %0d)",
+                            request_taken_cfg_edge - reset_fall_cfg,
+                            request_taken_clk_edge - reset_fall_clk);
+    if (output_rise_clk_edge <= reset_fall_clk)
+      last_text = {last_text, ", no output rise"};
+    else
+      last_text = {last_text, $sformatf(", last output rise at cfg_clk edge %0d (clk edge %0d)",
+                                        output_rise_cfg_edge - reset_fall_cfg,
+                                        output_rise_clk_edge - reset_fall_clk)};
+    if (short_handshake_clk_edge > reset_fall_clk)
+      last_text = {last_text, $sformatf(", a handshake dropped at clk edge %0d",
+                                        short_handshake_clk_edge - reset_fall_clk)};
+    reset_release_end(name, 1'b1, 0,
+                      $sformatf("%s, outputs low from clk edge %0d (cfg_clk edge %0d) after the fall",
+                                last_text, low_clk, low_cfg));
+  endtask
+
+  task automatic test_reset_release();
+    watchdog_cycles = cycle + 3000;
+    reset_release_case("both resets", 1'b1, 0, 0);
+    reset_release_case("both resets, other phase", 1'b1, 0, 1);
+    reset_release_case("cfg_rst_n first", 1'b1, 4, 0);
+    reset_release_case("rst_n first", 1'b1, -4, 0);
+    reset_release_case("cfg_rst_n alone", 1'b0, 0, 0);
+    reset_release_case("cfg_rst_n alone, other phase", 1'b0, 0, 1);
+    for (int offset = 0; offset < 3; offset++) begin
+      reset_entry_case($sformatf("entry, both resets, read offset %0d", offset), 1'b0, 0, offset, 1'b0);
+      reset_entry_case($sformatf("entry, both resets, other phase, read offset %0d", offset), 1'b0, 1, offset, 1'b0);
+      reset_entry_case($sformatf("entry, both resets, write offset %0d", offset), 1'b0, 0, offset, 1'b1);
+      reset_entry_case($sformatf("entry, both resets, other phase, write offset %0d", offset), 1'b0, 1, offset, 1'b1);
+      reset_entry_case($sformatf("entry, rst_n held, read offset %0d", offset), 1'b1, 0, offset, 1'b0);
+      reset_entry_case($sformatf("entry, rst_n held, other phase, read offset %0d", offset), 1'b1, 1, offset, 1'b0);
+    end
+  endtask
+
   // Test mode bypasses the reset synchronizers, so a reset acts at the next
   // edge, and opens the divider's gate, so cfg_clk equals clk.
   task automatic test_test_mode();
@@ -2496,10 +3337,101 @@
     axi.read_expect(pointer_address(1, 5), 32'h0);
   endtask
 
+  // mbist_mode rising at the end of a run. The bench sets it 1 ns after an
+  // edge, so the next edge samples it first, and a run ends at the edge
+  // numbered length when that first edge is numbered 1.
+  task automatic bist_start_at_end(int length);
+    bit monitoring;
+    int done_fall;
+    logic [31:0] data;
+    logic [31:0] bists_wrong;
+    bit bists_seen_wrong;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+
+    $display("bist: a run from mbist_mode ends %0d edges after its rise is sampled", length);
+
+    // first sampled high at the ending edge: ignored
+    mbist_mode = 1'b1;
+    cycles(8);
+    mbist_mode = 1'b0;
+    while (cycle < bist_mode_cycle + length - 2)
+      cycles(1);
+    if (mbist_done !== 1'b0)
+      fail("bist: the run ended before its predicted last cycle");
+    mbist_mode = 1'b1;
+    cycles(1);
+    if (mbist_done !== 1'b1)
+      fail("bist: mbist_done low after the predicted ending edge");
+    done_fall = -1;
+    bists_seen_wrong = 1'b0;
+    monitoring = 1'b1;
+    fork
+      begin
+        repeat (200) begin
+          cycles(1);
+          if (mbist_done !== 1'b1 && done_fall < 0)
+            done_fall = cycle;
+        end
+        monitoring = 1'b0;
+      end
+      begin
+        axi.write(pointer_address(2, 17), 32'h0000_0a05, 4'hf, write_response);
+        while (monitoring) begin
+          axi.read(ADDR_BISTS, data, read_response);
+          if (!bists_seen_wrong && (read_response !== RESP_OKAY || data[2:0] !== 3'b010)) begin
+            bists_seen_wrong = 1'b1;
+            bists_wrong = data;
+          end
+        end
+      end
+    join
+    if (done_fall >= 0)
+      fail($sformatf("bist: rise sampled at the ending edge of a run: mbist_done fell at cycle %0d, a new run started",
+                     done_fall));
+    else if (bist_done_cycle != bist_mode_cycle + 1)
+      fail($sformatf("bist: mbist_mode rise at cycle %0d, mbist_done at %0d, not one cycle later",
+                     bist_mode_cycle, bist_done_cycle));
+    if (bists_seen_wrong)
+      fail($sformatf("bist: rise sampled at the ending edge of a run: BISTS read %h, not done", bists_wrong));
+    if (write_response !== RESP_OKAY)
+      fail($sformatf("bist: rise sampled at the ending edge of a run: table write answered %b", write_response));
+    else
+      axi.read_expect(pointer_address(2, 17), 32'h0000_0a05);
+    mbist_mode = 1'b0;
+    axi.read_expect(ADDR_BISTS, 32'h2, RESP_OKAY, 32'h7);
+
+    // first sampled high one edge later: a new run
+    mbist_mode = 1'b1;
+    cycles(8);
+    mbist_mode = 1'b0;
+    while (cycle < bist_mode_cycle + length - 1)
+      cycles(1);
+    if (mbist_done !== 1'b1)
+      fail("bist: mbist_done low after the predicted ending edge");
+    mbist_mode = 1'b1;
+    cycles(3);
+    if (mbist_done !== 1'b0 || bist_mode_cycle != bist_done_cycle)
+      fail($sformatf("bist: mbist_mode first sampled high one edge after the end of a run: mbist_done %b, rise at cycle %0d, done at %0d",
+                     mbist_done, bist_mode_cycle, bist_done_cycle));
+    axi.read_expect(ADDR_BISTS, 32'h1, RESP_OKAY, 32'h7);
+    mbist_mode = 1'b0;
+    wait_bist_done(length + 100, "bist: a run started one edge after the end of a run");
+    if (bist_done_cycle - bist_mode_cycle != length)
+      fail($sformatf("bist: a run started one edge after the end of a run took %0d cycles, not %0d",
+                     bist_done_cycle - bist_mode_cycle, length));
+    if (mbist_fail !== 1'b0)
+      fail("bist: a run started one edge after the end of a run reports a fault");
+    tables_cleared();
+    axi.read_expect(pointer_address(2, 17), 32'h0);
+    axi.read_expect(ADDR_BISTS, 32'h2, RESP_OKAY, 32'h7);
+  endtask
+
   task automatic test_bist();
     int first_length;
     int second_length;
-    watchdog_cycles = 80000;
+    int port_length;
+    watchdog_cycles = 100000;
     if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
       fail("mbist_done or mbist_fail high after reset");
     bist_cut_by_reset(400);
@@ -2512,6 +3444,7 @@
       write_entry(engine, 1023, 32'h2468_ace0);
     end
     bist_run(1'b0, first_length);
+    port_length = bist_done_cycle - bist_mode_cycle;
     for (int engine = 0; engine < 4; engine++) begin
       axi.read_expect(pointer_address(engine, 0), 32'h0);
       axi.read_expect(pointer_address(engine, 300), 32'h0);
@@ -2531,31 +3464,65 @@
     axi.read_expect(pointer_address(3, 7), 32'h0);
     axi.read_expect(entry_address(3, 1), 32'h0);
     check_empty();
+
+    bist_start_at_end(port_length);
+    check_empty();
+  endtask
+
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
+      "workload":      test_workload();
+      "random":        test_random();
+      "merge":         test_merge();
+      "backpressure":  test_backpressure();
+      "barrier":       test_barrier();
+      "regs":          test_regs();
+      "reset_core":    test_reset_core();
+      "reset_cfg":     test_reset_cfg();
+      "link_reset":    test_link_reset();
+      "bist":          test_bist();
+      "group_reset":   test_group_reset();
+      "test_mode":     test_test_mode();
+      "credit_error":  test_credit_error();
+      "credit_judged": test_credit_judged();
+      "reset_release": test_reset_release();
+      default:         fail($sformatf("unknown test %s", name));
+    endcase
+    if (name != "credit_error")
+      check_no_credit_error(name);
   endtask
 
+  // +test= may list tests, as in +test=link_reset,credit_error. Each later
+  // test starts after a core reset.
   initial begin
     int seed;
+    int first;
     axi = new(axi_bus);
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     reset_all();
-    case (test_name)
-      "workload":     test_workload();
-      "random":       test_random();
-      "merge":        test_merge();
-      "backpressure": test_backpressure();
-      "barrier":      test_barrier();
-      "regs":         test_regs();
-      "reset_core":   test_reset_core();
-      "reset_cfg":    test_reset_cfg();
-      "link_reset":   test_link_reset();
-      "bist":         test_bist();
-      "group_reset":  test_group_reset();
-      "test_mode":    test_test_mode();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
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
 
