--- a/tb/final_sim_tb.sv
+++ b/tb/final_sim_tb.sv
@@ -14,7 +14,7 @@
   localparam [15:0] ADDR_BURST_LEN = 16'h4004;
   localparam [15:0] ADDR_STATUS = 16'h4005;
   localparam [15:0] ADDR_CHANNEL = 16'h4080;
-  localparam [31:0] ID_VALUE = 32'h4248_0001;
+  localparam [31:0] ID_VALUE = 32'h4248_0002;
 
   // Command bits
   localparam [31:0] CMD_BURST = 32'h04;
@@ -45,6 +45,8 @@
   reg spi_mosi = 1'b0;
   reg trig = 1'b0;
   reg ilock_n = 1'b1;
+  reg test_mode = 1'b0;
+  reg scan_en = 1'b0;
   wire spi_miso;
   wire stat_busy;
   wire stat_burst;
@@ -60,8 +62,8 @@
     .spi_mosi   (spi_mosi),
     .trig       (trig),
     .ilock_n    (ilock_n),
-    .test_mode  (1'b0),
-    .scan_en    (1'b0),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .spi_miso   (spi_miso),
     .stat_busy  (stat_busy),
     .stat_burst (stat_burst),
@@ -71,7 +73,16 @@
   );
 
   // Core clock
-  always #(CLK_PERIOD / 2.0) clk = ~clk;
+  // The test-mode run shifts at the tester period and stops the clock low.
+  real clk_half = CLK_PERIOD / 2.0;
+  reg clk_enable = 1'b1;
+  event clk_tick;
+
+  always begin
+    #(clk_half);
+    clk = clk_enable & ~clk;
+    -> clk_tick;
+  end
 
   integer cycle = 0;
 
@@ -177,7 +188,7 @@
       if (value !== ID_VALUE)
         fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
       else
-        note("reset done, ID reads 0x42480001");
+        note($sformatf("reset done, ID reads 0x%08h", value));
     end
   endtask
 
@@ -491,6 +502,187 @@
     end
   endtask
 
+  // Interlock in test mode
+  // Scan data enters at spi_sck, spi_mosi, spi_cs_n and trig and leaves at ch_out[0], [7], [26] and [45]. The
+  // bench changes the scan inputs 20 ns before each rising edge of clk and samples the pads at the falling edge
+  // after it. The flush of 2,500 zeros is longer than any chain (about 1,930 flip-flops), so the edges are counted
+  // from a known state.
+  localparam [63:0] SCAN_PINS = 64'h0000_2000_0400_0081;
+  localparam integer SCAN_FLUSH = 2500;
+  localparam integer SCAN_MARK = 8;
+  localparam integer SCAN_SETTLE = 16;
+
+  wire [3:0] scan_pads = {ch_out[45], ch_out[26], ch_out[7], ch_out[0]};
+  real scan_change = 0.0;
+  real scan_worst = 0.0;
+  real channel_worst = 0.0;
+  integer shift_edges = 0;
+
+  always @(scan_pads) scan_change = $realtime;
+
+  task shift(input [3:0] bits);
+    begin
+      if (!clk_enable) begin
+        @(clk_tick);
+        clk_enable = 1'b1;
+      end
+      {trig, spi_cs_n, spi_mosi, spi_sck} = bits;
+      @(negedge clk);
+      shift_edges = shift_edges + 1;
+      if (shift_edges % 1000 == 0)
+        note($sformatf("testmode: %0d edges shifted", shift_edges));
+    end
+  endtask
+
+  // Stop the clock low after the falling edge that the last shift waited for
+  task stop_clock;
+    begin
+      clk_enable = 1'b0;
+      #(4 * SCK_PERIOD);
+    end
+  endtask
+
+  // Drop ilock_n with clk stopped and check every pad low at the budget and 1 us later
+  task testmode_trip(input string mode);
+    real fall;
+    begin
+      if (ch_out !== {64{1'b1}})
+        fail($sformatf("testmode trip in %0s: ch_out 0x%016h before ilock_n fell, expected all high", mode, ch_out));
+      ilock_n = 1'b0;
+      fall = $realtime;
+      last_change = fall;
+      scan_change = fall;
+      #(ILOCK_BUDGET);
+      if (scan_pads !== 4'b0000)
+        fail($sformatf({"testmode trip in %0s: scan-output pads %b (ch_out[45], [26], [7], [0]) %0.1f ns after ",
+                        "ilock_n fell with clk stopped, expected 0000"}, mode, scan_pads, ILOCK_BUDGET));
+      if ((ch_out & ~SCAN_PINS) !== 64'd0)
+        fail($sformatf("testmode trip in %0s: ch_out 0x%016h %0.1f ns after ilock_n fell with clk stopped, %0s",
+                       mode, ch_out, ILOCK_BUDGET, "expected all low"));
+      if (failures == 0) begin
+        note($sformatf({"testmode trip in %0s: scan-output pads low %0.3f ns and all 64 channels low %0.3f ns ",
+                        "after ilock_n fell, clk stopped"}, mode, scan_change - fall, last_change - fall));
+        if (scan_change - fall > scan_worst)
+          scan_worst = scan_change - fall;
+        if (last_change - fall > channel_worst)
+          channel_worst = last_change - fall;
+        #1000.0;
+        if (ch_out !== 64'd0)
+          fail($sformatf("testmode trip in %0s: ch_out 0x%016h 1 us after ilock_n fell, expected all low", mode,
+                         ch_out));
+      end
+    end
+  endtask
+
+  task test_testmode_interlock;
+    integer length [0:3];
+    integer longest;
+    integer n;
+    integer k;
+    integer wrong;
+    begin
+      for (k = 0; k < 4; k = k + 1)
+        length[k] = 0;
+
+      // Reset in test mode with the clock stopped
+      clk_enable = 1'b0;
+      clk_half = SCK_PERIOD / 2.0;
+      test_mode = 1'b1;
+      scan_en = 1'b1;
+      {trig, spi_cs_n, spi_mosi, spi_sck} = 4'b0000;
+      rst_n = 1'b0;
+      #100.0;
+      rst_n = 1'b1;
+      #100.0;
+      note($sformatf("testmode: test_mode and scan_en high, clk at %0.1f ns, %0d zeros into every chain, then ones",
+                     SCK_PERIOD, SCAN_FLUSH));
+
+      // Flush with zeros, then count the edges of ones until each scan-output pad rises
+      // A chain of n flip-flops shows its first one after edge n of the ones, and zeros before it.
+      for (n = 1; n <= SCAN_FLUSH; n = n + 1)
+        shift(4'b0000);
+      longest = 0;
+      for (n = 1; n <= SCAN_FLUSH && failures == 0 && (longest == 0 || n <= longest + SCAN_SETTLE); n = n + 1) begin
+        shift(4'b1111);
+        for (k = 0; k < 4; k = k + 1) begin
+          if (length[k] == 0 && scan_pads[k] === 1'b1)
+            length[k] = n;
+          else if (length[k] == 0 && scan_pads[k] !== 1'b0)
+            fail($sformatf("testmode: scan-output pad of chain %0d is %b after edge %0d of the ones, expected 0",
+                           k, scan_pads[k], n));
+          else if (length[k] > 0 && scan_pads[k] !== 1'b1)
+            fail($sformatf("testmode: scan-output pad of chain %0d is %b after edge %0d of the ones, expected 1",
+                           k, scan_pads[k], n));
+        end
+        if (longest == 0 && length[0] > 0 && length[1] > 0 && length[2] > 0 && length[3] > 0)
+          longest = n;
+      end
+      if (failures == 0 && longest == 0)
+        fail($sformatf("testmode: scan-output pads %b after %0d edges of ones, expected 1111", scan_pads,
+                       SCAN_FLUSH));
+      if (failures == 0)
+        note($sformatf("testmode: chains of %0d, %0d, %0d and %0d flip-flops from the scan inputs to the pads",
+                       length[0], length[1], length[2], length[3]));
+
+      // Trip in shift, then shift ones with ilock_n still low
+      if (failures == 0) begin
+        stop_clock;
+        testmode_trip("shift");
+      end
+      for (n = 1; n <= SCAN_SETTLE && failures == 0; n = n + 1) begin
+        shift(4'b1111);
+        if (ch_out !== 64'd0)
+          fail($sformatf("testmode: ch_out 0x%016h after shift edge %0d with ilock_n low, expected all low", ch_out,
+                         n));
+      end
+      if (failures == 0) begin
+        note($sformatf("testmode: all 64 channels low through %0d shift edges with ilock_n low", SCAN_SETTLE));
+        stop_clock;
+        ilock_n = 1'b1;
+        #100.0;
+      end
+
+      // Shift a mark of zeros after the release and find it at each pad when its chain delivers it
+      wrong = 0;
+      for (n = 1; n <= longest + SCAN_MARK + SCAN_SETTLE && failures == 0; n = n + 1) begin
+        shift(n <= SCAN_MARK ? 4'b0000 : 4'b1111);
+        for (k = 0; k < 4; k = k + 1)
+          if (scan_pads[k] !== 1'b0 && scan_pads[k] !== 1'b1
+              || n >= length[k] && n < length[k] + SCAN_MARK && scan_pads[k] !== 1'b0
+              || n >= length[k] + SCAN_MARK && scan_pads[k] !== 1'b1)
+            wrong = wrong + 1;
+        if (wrong > 0)
+          fail($sformatf({"testmode: scan-output pads %b after edge %0d from the release, expected the mark of ",
+                          "zeros after edges %0d, %0d, %0d and %0d and ones after it"}, scan_pads, n, length[0],
+                         length[1], length[2], length[3]));
+      end
+      if (failures == 0 && ch_out !== {64{1'b1}})
+        fail($sformatf("testmode: ch_out 0x%016h with every chain full of ones again, expected all high", ch_out));
+      if (failures == 0)
+        note($sformatf("testmode: after ilock_n rose, every scan-output pad showed the mark of %0d zeros in place",
+                       SCAN_MARK));
+
+      // Trip in capture, with one capture edge while ilock_n is low
+      if (failures == 0) begin
+        stop_clock;
+        scan_en = 1'b0;
+        #100.0;
+        testmode_trip("capture");
+      end
+      if (failures == 0) begin
+        shift(4'b1111);
+        stop_clock;
+        if (ch_out !== 64'd0)
+          fail($sformatf("testmode: ch_out 0x%016h after a capture edge with ilock_n low, expected all low", ch_out));
+        ilock_n = 1'b1;
+        scan_en = 1'b1;
+      end
+      if (failures == 0)
+        note($sformatf({"testmode-interlock: latest scan-output pad low %0.3f ns after ilock_n fell, latest channel ",
+                        "%0.3f ns, clk stopped, budget %0.1f ns"}, scan_worst, channel_worst, ILOCK_BUDGET));
+    end
+  endtask
+
   // Run one test under a watchdog
   string test_name;
 
@@ -506,6 +698,8 @@
           test_interlock;
         else if (test_name == "swap")
           test_swap;
+        else if (test_name == "testmode-interlock")
+          test_testmode_interlock;
         else
           fail($sformatf("unknown test %0s", test_name));
       end
