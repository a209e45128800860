--- a/rtl/clock_switch.sv
+++ b/rtl/clock_switch.sv
@@ -4,6 +4,8 @@
 // reports the new source it waits a guard time and resumes, and it takes the
 // next request only after the FIFO has had time to empty. While the core is
 // in reset, and for a few cycles after, the request follows pll_sel directly.
+// A switch that the release finds pending ends as a normal switch does: the
+// ports stay held from the first cycle until the guard after pll_ack.
 module clock_switch (
   input  logic clk,
   /* verilator lint_off SYNCASYNCNET */
@@ -48,21 +50,26 @@
   logic       bypass;
   logic       sel_request;
   logic       hold;
+  logic       release_pending;
 
+  // Both synchronisers run through the core reset, so that the first cycle
+  // after the release sees pll_sel and pll_ack as they are.
   sync_cell u_sel_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (pll_sel),
     .q     (sel_seen)
   );
 
   sync_cell u_ack_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (pll_ack),
     .q     (ack_seen)
   );
 
+  assign release_pending = (state == INIT) & (sel_seen != ack_seen);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= INIT;
@@ -74,13 +81,19 @@
     end else begin
       case (state)
         INIT: begin
-          pop_enable <= 1'b1;
+          pop_enable <= ~release_pending;
           count <= count + 6'd1;
-          if (count == 6'(SETTLE_CYCLES - 1)) begin
+          if (count == 6'(SETTLE_CYCLES - 1) || release_pending) begin
             state <= RUN;
             bypass <= 1'b0;
             sel_request <= sel_seen;
           end
+
+          // pending switch: one cycle of HOLD, then SWITCH as usual
+          if (release_pending) begin
+            state <= HOLD;
+            hold <= 1'b1;
+          end
         end
         RUN: begin
           count <= '0;
@@ -137,8 +150,9 @@
   assign mux_sel_pll = bypass ? pll_sel : sel_request;
 
   // Held in reset, and free from the first edge after the synchronised
-  // release, so a command word offered in the first cycle is taken.
-  assign port_hold = hold | ~rst_n;
+  // release, so a command word offered in the first cycle is taken, unless
+  // a switch is pending then.
+  assign port_hold = hold | ~rst_n | release_pending;
   assign pll_active = ack_seen;
 
   // the mux moves only with the ports held and the pipeline empty
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -38,7 +38,7 @@
   output logic        evt_last
 );
 
-  localparam logic [30:0] BLOCK_ID = 31'h0DE70001;
+  localparam logic [30:0] BLOCK_ID = 31'h0DE70011;
   localparam logic [1:0] DROP_STRAY = 2'd2;
 
   localparam logic [3:0] ADDR_ID = 4'h0;
