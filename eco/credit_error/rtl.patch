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
@@ -27,7 +27,9 @@
 
   output logic partner_up,
   output logic drop,
-  input  logic drop_clear
+  input  logic drop_clear,
+  output logic credit_error,
+  input  logic credit_error_clear
 );
 
   typedef enum logic [1:0] {
@@ -43,6 +45,7 @@
   logic partner_was_up;
   logic credit_returned;
   logic [1:0] credits;
+  logic credit_spurious;
   logic stayed;
 
   // port inputs
@@ -112,6 +115,12 @@
   end
 
   // sender credits
+  // A partner after a partial reset, or a glitch on its credit wire, can
+  // return one credit too many. At a full count the partner's buffer is empty
+  // and no credit is on its way, since the SYNC dwell keeps late credits out
+  // of UP, so such a credit is dropped here and flagged in LINKST.
+  assign credit_spurious = credit_returned && credits == 2'(LINK_CREDITS);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credits <= 2'd0;
@@ -119,6 +128,8 @@
       credits <= 2'd0;
     end else if (state != UP) begin
       credits <= 2'(LINK_CREDITS);
+    end else if (credit_spurious) begin
+      credits <= 2'(LINK_CREDITS) - 2'(flit_sent);
     end else begin
       credits <= credits + 2'(credit_returned) - 2'(flit_sent);
     end
@@ -135,6 +146,14 @@
 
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
diff -ru a/rtl/tororo_smc.sv b/rtl/tororo_smc.sv
--- a/rtl/tororo_smc.sv
+++ b/rtl/tororo_smc.sv
@@ -386,6 +386,8 @@
   logic [1:0] link_partner_up;
   logic [1:0] link_drop;
   logic [1:0] link_drop_clear;
+  logic [1:0] link_credit_error;
+  logic [1:0] link_credit_error_clear;
 
   smc_link u_link_north (
     .clk(clk),
@@ -405,7 +407,9 @@
     .credits_home(link_credits_home[0]),
     .partner_up(link_partner_up[0]),
     .drop(link_drop[0]),
-    .drop_clear(link_drop_clear[0])
+    .drop_clear(link_drop_clear[0]),
+    .credit_error(link_credit_error[0]),
+    .credit_error_clear(link_credit_error_clear[0])
   );
 
   smc_link u_link_south (
@@ -426,7 +430,9 @@
     .credits_home(link_credits_home[1]),
     .partner_up(link_partner_up[1]),
     .drop(link_drop[1]),
-    .drop_clear(link_drop_clear[1])
+    .drop_clear(link_drop_clear[1]),
+    .credit_error(link_credit_error[1]),
+    .credit_error_clear(link_credit_error_clear[1])
   );
 
   // barrier
@@ -520,6 +526,8 @@
     .link_status({link_partner_up[1], mesh_s_rx_up, link_partner_up[0], mesh_n_rx_up}),
     .link_drop(link_drop),
     .link_drop_clear(link_drop_clear),
+    .link_credit_error(link_credit_error),
+    .link_credit_error_clear(link_credit_error_clear),
     .barrier_status(barrier_status),
     .bist_start(bist_start),
     .bist_running(bist_running),
