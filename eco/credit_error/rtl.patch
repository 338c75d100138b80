diff -ru a/rtl/smc_csr_hub.sv b/rtl/smc_csr_hub.sv
--- a/rtl/smc_csr_hub.sv
+++ b/rtl/smc_csr_hub.sv
@@ -35,6 +35,8 @@
   input  logic [3:0]                    link_status,
   input  logic [1:0]                    link_drop,
   output logic [1:0]                    link_drop_clear,
+  input  logic [1:0]                    link_credit_error,
+  output logic [1:0]                    link_credit_error_clear,
   input  logic [25:0]                   barrier_status,
   output logic                          bist_start,
   input  logic                          bist_running,
@@ -92,7 +94,7 @@
 
   assign register_rdata = ({32{select_group}} & {30'd0, group_id})
                           | ({32{select_link}} & {29'd0, bit0_south, south_enable, north_enable})
-                          | ({32{select_linkst}} & {22'd0, link_drop, 4'd0, link_status})
+                          | ({32{select_linkst}} & {20'd0, link_credit_error, link_drop, 4'd0, link_status})
                           | ({32{select_bar}} & {barrier_status[25:10], 6'd0, barrier_status[9:0]})
                           | ({32{select_bists}} & {bist_failing, 13'd0, bist_fail, bist_done, bist_running});
 
@@ -202,6 +204,7 @@
   end
 
   assign link_drop_clear = {2{register_write && select_linkst}} & hub_wdata[9:8];
+  assign link_credit_error_clear = {2{register_write && select_linkst}} & hub_wdata[11:10];
   assign bist_start = register_write && register_index == 3'd5 && hub_wdata[0];
 
 endmodule
diff -ru a/rtl/smc_link.sv b/rtl/smc_link.sv
--- a/rtl/smc_link.sv
+++ b/rtl/smc_link.sv
@@ -1,7 +1,7 @@
 // Bring-up of one mesh link end, for both directions. The receiver reports
 // up in SYNC and UP, and takes flits in every state but DOWN. The sender
-// loads two credits when it enters UP and holds none in any other state, so
-// a partner that resets or is disabled never leaves a count wrong. DOWN,
+// sends only in UP, with a count that starts at two each time it enters UP,
+// so a partner that resets or is disabled never leaves a count wrong. DOWN,
 // SYNC and DRAIN each last at least eight cycles.
 
 module smc_link
@@ -27,7 +27,9 @@
 
   output logic partner_up,
   output logic drop,
-  input  logic drop_clear
+  input  logic drop_clear,
+  output logic credit_error,
+  input  logic credit_error_clear
 );
 
   typedef enum logic [1:0] {
@@ -43,6 +45,10 @@
   logic partner_was_up;
   logic credit_returned;
   logic [1:0] credits;
+  logic was_up;
+  logic sent_before;
+  logic credit_spurious;
+  logic credit_counted;
   logic stayed;
 
   // port inputs
@@ -112,15 +118,33 @@
   end
 
   // sender credits
+  // A credit counts one cycle after the port but is judged on the cycle it
+  // was seen there. A flit sent in that cycle has already taken its credit,
+  // so that cycle's count is credits + sent_before. A credit at a full count
+  // is spurious, since the partner's buffer is then empty, and is dropped
+  // and flagged. One seen outside UP is ignored. The count runs on through
+  // the cycle that leaves UP, so that a credit seen in the last UP cycle is
+  // judged too.
+  assign credit_spurious = credit_returned && was_up && credits + 2'(sent_before) == 2'(LINK_CREDITS);
+  assign credit_counted = credit_returned && was_up && !credit_spurious;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      was_up <= 1'b0;
+      sent_before <= 1'b0;
+    end else begin
+      was_up <= state == UP;
+      sent_before <= flit_sent;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      credits <= 2'd0;
-    end else if (next_state != UP) begin
       credits <= 2'd0;
     end else if (state != UP) begin
       credits <= 2'(LINK_CREDITS);
     end else begin
-      credits <= credits + 2'(credit_returned) - 2'(flit_sent);
+      credits <= credits + 2'(credit_counted) - 2'(flit_sent);
     end
   end
 
@@ -135,6 +159,14 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      credit_error <= 1'b0;
+    end else begin
+      credit_error <= (credit_error && !credit_error_clear) || credit_spurious;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       rx_credit <= 1'b0;
       drop <= 1'b0;
     end else begin
diff -ru a/rtl/smc_mbist.sv b/rtl/smc_mbist.sv
--- a/rtl/smc_mbist.sv
+++ b/rtl/smc_mbist.sv
@@ -53,13 +53,21 @@
   // start
   logic start;
 
+  // A rise of mbist_mode is judged on the cycle in which it was sampled, one
+  // cycle before it acts here. A rise sampled at the edge that ends a run
+  // found the run in progress and is ignored, as a BISTC write in that cycle
+  // is, so mode_before also holds a run of the cycle before. In reset
+  // mode_seen still samples the pin and mode_before is set, so that no rise
+  // is found in reset or at its release. A level held through a core reset
+  // then starts no run, and a pin low at the last reset edge and high at the
+  // next still starts one.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      mode_seen <= 1'b0;
-      mode_before <= 1'b0;
+      mode_seen <= mbist_mode;
+      mode_before <= 1'b1;
     end else begin
       mode_seen <= mbist_mode;
-      mode_before <= mode_seen;
+      mode_before <= mode_seen || running;
     end
   end
 
diff -ru a/rtl/smc_reset_sync.sv b/rtl/smc_reset_sync.sv
--- a/rtl/smc_reset_sync.sv
+++ b/rtl/smc_reset_sync.sv
@@ -1,22 +1,35 @@
 // Two-stage reset synchronizer, bypassed in test mode
 
-module smc_reset_sync (
+module smc_reset_sync #(
+  parameter bit RETIME = 1'b0
+) (
   input  logic clk,
   input  logic test_mode,
   input  logic reset_n_in,
-  output logic reset_n_out
+  input  logic synchronous_n_in,
+  output logic reset_n_out,
+  output logic synchronized_n
 );
 
   logic first_stage;
   logic second_stage;
 
   // Both edges of the reset pass through the two stages, because the clock
-  // always runs and the reset tree must then be a timed path.
+  // always runs and the reset tree must then be a timed path. With RETIME
+  // the stages take synchronous_n_in, a reset already synchronized to a
+  // clock that this one is divided from: it then asserts at the first edge
+  // and releases at the second. The test bypass still takes the pin.
   always_ff @(posedge clk) begin
-    first_stage <= reset_n_in;
-    second_stage <= first_stage;
+    if (RETIME) begin
+      first_stage <= synchronous_n_in;
+      second_stage <= first_stage && synchronous_n_in;
+    end else begin
+      first_stage <= reset_n_in;
+      second_stage <= first_stage;
+    end
   end
 
   assign reset_n_out = test_mode ? reset_n_in : second_stage;
+  assign synchronized_n = second_stage;
 
 endmodule
diff -ru a/rtl/tororo_smc.sv b/rtl/tororo_smc.sv
--- a/rtl/tororo_smc.sv
+++ b/rtl/tororo_smc.sv
@@ -97,13 +97,16 @@
   logic core_reset_n;
   logic cfg_reset_n;
   logic divider_cfg_reset_n;
+  logic divider_synchronized_n;
   logic cfg_clk;
 
   smc_reset_sync u_core_reset (
     .clk(clk),
     .test_mode(test_mode),
     .reset_n_in(rst_n),
-    .reset_n_out(core_reset_n)
+    .synchronous_n_in(1'b1),
+    .reset_n_out(core_reset_n),
+    .synchronized_n()
   );
 
   // The divider sees the configuration reset on clk, so the divider can
@@ -112,7 +115,9 @@
     .clk(clk),
     .test_mode(test_mode),
     .reset_n_in(cfg_rst_n),
-    .reset_n_out(divider_cfg_reset_n)
+    .synchronous_n_in(1'b1),
+    .reset_n_out(divider_cfg_reset_n),
+    .synchronized_n(divider_synchronized_n)
   );
 
   smc_clock_div u_clock_div (
@@ -125,11 +130,20 @@
     .cfg_phase(cfg_phase)
   );
 
-  smc_reset_sync u_cfg_reset (
+  // The register port retimes the divider's synchronized reset on cfg_clk,
+  // so one synchronizer decides the release. The port enters reset at the
+  // first cfg_clk edge, before the divider can hold cfg_clk open, and
+  // leaves it at the second, once the divider divides again, so no cfg_clk
+  // edge of a short cycle finds the port live.
+  smc_reset_sync #(
+    .RETIME(1'b1)
+  ) u_cfg_reset (
     .clk(cfg_clk),
     .test_mode(test_mode),
     .reset_n_in(cfg_rst_n),
-    .reset_n_out(cfg_reset_n)
+    .synchronous_n_in(divider_synchronized_n),
+    .reset_n_out(cfg_reset_n),
+    .synchronized_n()
   );
 
   // engine connections
@@ -386,6 +400,8 @@
   logic [1:0] link_partner_up;
   logic [1:0] link_drop;
   logic [1:0] link_drop_clear;
+  logic [1:0] link_credit_error;
+  logic [1:0] link_credit_error_clear;
 
   smc_link u_link_north (
     .clk(clk),
@@ -405,7 +421,9 @@
     .credits_home(link_credits_home[0]),
     .partner_up(link_partner_up[0]),
     .drop(link_drop[0]),
-    .drop_clear(link_drop_clear[0])
+    .drop_clear(link_drop_clear[0]),
+    .credit_error(link_credit_error[0]),
+    .credit_error_clear(link_credit_error_clear[0])
   );
 
   smc_link u_link_south (
@@ -426,7 +444,9 @@
     .credits_home(link_credits_home[1]),
     .partner_up(link_partner_up[1]),
     .drop(link_drop[1]),
-    .drop_clear(link_drop_clear[1])
+    .drop_clear(link_drop_clear[1]),
+    .credit_error(link_credit_error[1]),
+    .credit_error_clear(link_credit_error_clear[1])
   );
 
   // barrier
@@ -455,6 +475,12 @@
   logic hub_error;
   logic hub_busy;
   logic core_in_reset;
+  logic port_core_busy;
+
+  // The hub sets its busy flag one clk edge after the core reset asserts,
+  // so the port also reads the reset itself and admits no core-domain
+  // request at a cfg_clk edge that already sees the reset.
+  assign port_core_busy = hub_busy | ~core_reset_n;
 
   smc_regs u_regs (
     .cfg_clk(cfg_clk),
@@ -484,7 +510,7 @@
     .hub_ack(hub_ack),
     .hub_rdata(hub_rdata),
     .hub_error(hub_error),
-    .hub_busy(hub_busy),
+    .hub_busy(port_core_busy),
     .core_in_reset(core_in_reset)
   );
 
@@ -520,6 +546,8 @@
     .link_status({link_partner_up[1], mesh_s_rx_up, link_partner_up[0], mesh_n_rx_up}),
     .link_drop(link_drop),
     .link_drop_clear(link_drop_clear),
+    .link_credit_error(link_credit_error),
+    .link_credit_error_clear(link_credit_error_clear),
     .barrier_status(barrier_status),
     .bist_start(bist_start),
     .bist_running(bist_running),
