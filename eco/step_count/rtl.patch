--- a/rtl/smc_barrier.sv
+++ b/rtl/smc_barrier.sv
@@ -3,6 +3,7 @@
 // flags, the engines' idle bits and the crossbar's buffers and credits. A
 // reset sets the flags, so a group reset alone, or the whole chip after
 // power-up, reports done once it is idle and the next step can start.
+// The step count advances with the parity, which is its bit 0.
 
 module smc_barrier
   import smc_pkg::*;
@@ -18,7 +19,7 @@
   input  logic [ENGINES-1:0] engine_idle,
   input  logic               xbar_quiet,
 
-  output logic [9:0]         status
+  output logic [25:0]        status
 );
 
   logic step_late;
@@ -27,6 +28,7 @@
   logic [ENGINES-1:0] idle_seen;
   logic [ENGINES-1:0] flags;
   logic parity;
+  logic [15:1] steps;
 
   // A done pulse reaches the flags through the engine's register and ours.
   // The step is delayed by the same two registers, so a step and a done in
@@ -42,6 +44,7 @@
       idle_seen <= '0;
       flags <= '1;
       parity <= 1'b0;
+      steps <= '0;
       bar_done <= 1'b0;
     end else begin
       engine_step <= bar_step;
@@ -50,6 +53,9 @@
       done_seen <= engine_done;
       idle_seen <= engine_idle;
       parity <= parity ^ engine_step;
+      if (engine_step) begin
+        steps <= steps + {14'd0, parity};
+      end
       if (step_late) begin
         flags <= '0;
       end else begin
@@ -65,6 +71,6 @@
     end
   end
 
-  assign status = {parity, bar_done, idle_seen, flags};
+  assign status = {steps, parity, parity, bar_done, idle_seen, flags};
 
 endmodule
--- a/rtl/smc_csr_hub.sv
+++ b/rtl/smc_csr_hub.sv
@@ -35,7 +35,7 @@
   input  logic [3:0]                    link_status,
   input  logic [1:0]                    link_drop,
   output logic [1:0]                    link_drop_clear,
-  input  logic [9:0]                    barrier_status,
+  input  logic [25:0]                   barrier_status,
   output logic                          bist_start,
   input  logic                          bist_running,
   input  logic                          bist_done,
@@ -93,7 +93,7 @@
   assign register_rdata = ({32{select_group}} & {30'd0, group_id})
                           | ({32{select_link}} & {29'd0, bit0_south, south_enable, north_enable})
                           | ({32{select_linkst}} & {22'd0, link_drop, 4'd0, link_status})
-                          | ({32{select_bar}} & {22'd0, barrier_status})
+                          | ({32{select_bar}} & {barrier_status[25:10], 6'd0, barrier_status[9:0]})
                           | ({32{select_bists}} & {bist_failing, 13'd0, bist_fail, bist_done, bist_running});
 
   // handshake sequence
--- a/rtl/tororo_smc.sv
+++ b/rtl/tororo_smc.sv
@@ -430,7 +430,7 @@
   );
 
   // barrier
-  logic [9:0] barrier_status;
+  logic [25:0] barrier_status;
 
   smc_barrier u_barrier (
     .clk(clk),
