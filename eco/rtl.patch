--- a/rtl/bhangradrum_core.v
+++ b/rtl/bhangradrum_core.v
@@ -68,6 +68,7 @@
   wire swap_pending;
   wire bist_busy;
   wire bist_done;
+  wire trig_missed;
   wire [7:0] bist_fail;
   wire [15:0] iter_cycles;
 
@@ -245,6 +246,7 @@
     .swap_pending(swap_pending),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
+    .trig_missed(trig_missed),
     .bist_fail(bist_fail),
     .iter_cycles(iter_cycles),
     .mem_request(mem_request),
@@ -303,6 +305,7 @@
     .stat_burst(stat_burst),
     .stat_done(stat_done),
     .stat_fault(stat_fault),
+    .trig_missed(trig_missed),
     .mem_request(mem_request),
     .mem_write(mem_write),
     .mem_addr(mem_addr),
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -33,6 +33,7 @@
   input          swap_pending,
   input          bist_busy,
   input          bist_done,
+  input          trig_missed,
   input  [7:0]   bist_fail,
   input  [15:0]  iter_cycles,
   output         mem_request,
@@ -55,7 +56,7 @@
   input          shadow_busy
 );
 
-  localparam [31:0] ID_VALUE = 32'h42480002;
+  localparam [31:0] ID_VALUE = 32'h42480003;
   localparam [4:0] RESET_NUM_FOCI = 5'd16;
   localparam [7:0] RESET_ITERATIONS = 8'd1;
   localparam [23:0] RESET_CARRIER = 24'd503316;
@@ -282,6 +283,7 @@
   // Sticky error flags
   reg reject_q;
   reg access_error_q;
+  reg trig_missed_q;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -303,6 +305,17 @@
     end
   end
 
+  // A miss in the cycle of the clear is kept
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trig_missed_q <= 1'b0;
+    end else if (err_clear_bit) begin
+      trig_missed_q <= trig_missed;
+    end else if (trig_missed) begin
+      trig_missed_q <= 1'b1;
+    end
+  end
+
   // Channel shadow writes
   // The write waits while the sequencer's APPLY holds the shadow bus.
   reg shadow_pending;
@@ -327,8 +340,8 @@
   assign element_index = bus_addr[5:0];
 
   // Assemble the status word
-  wire [31:0] status_word = {8'd0, bist_fail, 6'd0, access_error_q, reject_q, bist_done, bist_busy, swap_pending,
-                             ilock_live, fault, solve_done, burst_active, solver_busy};
+  wire [31:0] status_word = {8'd0, bist_fail, 5'd0, trig_missed_q, access_error_q, reject_q, bist_done, bist_busy,
+                             swap_pending, ilock_live, fault, solve_done, burst_active, solver_busy};
 
   // Stage the focus read values
   // A register read takes two cycles. The focus table entry and the focus unit's values are taken from the
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -35,6 +35,7 @@
   output stat_burst,
   output stat_done,
   output stat_fault,
+  output trig_missed,
   input mem_request,
   input mem_write,
   input [13:0] mem_addr,
@@ -761,6 +762,7 @@
   assign trig_edge = trig_synced & ~trig_previous;
   assign burst_go = ~burst_active & ~burst_start
                     & (cmd_burst | (trig_edge & trig_enable & ~fault & (burst_length != 16'd0) & (carrier_inc != 24'd0)));
+  assign trig_missed = trig_edge & trig_enable & ~burst_go;
   assign wrap_counted = carrier_wrap & burst_active;
   assign burst_stop = wrap_counted && burst_remaining == 16'd1;
   assign burst_busy = burst_active | burst_start;
