--- a/rtl/bhangradrum.v
+++ b/rtl/bhangradrum.v
@@ -112,19 +112,27 @@
   );
 
   // Channel output pads
-  // Scan output k leaves through the first channel pad of side k in test mode.
+  // Scan output k leaves through the first channel pad of side k in test mode, and ilock_n low holds it low
+  // there as the interlock clear holds the channel registers.
   genvar c;
   generate
     for (c = 0; c < 64; c = c + 1) begin : g_ch_pad
       if (c == 0 || c == 7 || c == 26 || c == 45) begin : g_scan
         localparam integer CHAIN = (c == 0) ? 0 : (c == 7) ? 1 : (c == 26) ? 2 : 3;
+        wire scan_gated;
+
+        // Keep the interlock gate and the scan mux as cells
+        // Synthesis would fold both around the core's constant scan output. In the layout the gate's A takes
+        // the chain's last flip-flop.
+        sg13g2_and2_1 u_scan_gate (
+          .A (scan_out[CHAIN]),
+          .B (ilock_n_core),
+          .X (scan_gated)
+        );
 
-        // Keep the scan mux as a cell
-        // Synthesis would fold the mux around the core's constant scan output, and the scan stitch moves
-        // this cell's A1 from the tie to the chain's last flip-flop.
         sg13g2_mux2_2 u_scan_mux (
           .A0 (ch_out_core[c]),
-          .A1 (scan_out[CHAIN]),
+          .A1 (scan_gated),
           .S  (test_mode_core),
           .X  (ch_out_pad[c])
         );
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -54,7 +54,7 @@
   input          shadow_busy
 );
 
-  localparam [31:0] ID_VALUE = 32'h42480001;
+  localparam [31:0] ID_VALUE = 32'h42480002;
   localparam [4:0] RESET_NUM_FOCI = 5'd16;
   localparam [7:0] RESET_ITERATIONS = 8'd1;
   localparam [23:0] RESET_CARRIER = 24'd503316;
