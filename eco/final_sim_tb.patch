--- a/tb/final_sim_tb.sv
+++ b/tb/final_sim_tb.sv
@@ -11,16 +11,22 @@
   // Register map
   localparam [15:0] ADDR_ID = 16'h4000;
   localparam [15:0] ADDR_CTRL = 16'h4001;
+  localparam [15:0] ADDR_CFG = 16'h4002;
   localparam [15:0] ADDR_BURST_LEN = 16'h4004;
   localparam [15:0] ADDR_STATUS = 16'h4005;
   localparam [15:0] ADDR_CHANNEL = 16'h4080;
-  localparam [31:0] ID_VALUE = 32'h4248_0002;
+  localparam [31:0] ID_VALUE = 32'h4248_0003;
 
   // Command bits
   localparam [31:0] CMD_BURST = 32'h04;
   localparam [31:0] CMD_SWAP = 32'h08;
   localparam [31:0] CMD_BIST = 32'h20;
   localparam [31:0] CMD_FAULT_CLEAR = 32'h40;
+  localparam [31:0] CMD_ERR_CLEAR = 32'h80;
+
+  // Configuration
+  localparam [31:0] CFG_RESET = 32'h0000_0110;
+  localparam [31:0] CFG_TRIG_EN = 32'h0001_0000;
 
   // Status bits
   localparam [31:0] ST_BURST = 32'h0002;
@@ -29,6 +35,7 @@
   localparam [31:0] ST_SWAP_PENDING = 32'h0020;
   localparam [31:0] ST_BIST_BUSY = 32'h0040;
   localparam [31:0] ST_BIST_DONE = 32'h0080;
+  localparam [31:0] ST_TRIG_MISSED = 32'h0400;
   localparam [31:0] ST_BIST_FAIL = 32'h00FF_0000;
 
   // Timing at the pins
@@ -683,6 +690,98 @@
     end
   endtask
 
+  // Missed triggers
+  // Each case changes the flag, or could, and is followed by its own STATUS read, so a failure names its case.
+  // The trig pulses are 60 ns high and low, long enough for the two-stage synchronizer at either corner.
+  real burst_rise = 0.0;
+  real burst_fall = 0.0;
+
+  always @(posedge stat_burst) burst_rise = $realtime;
+  always @(negedge stat_burst) burst_fall = $realtime;
+
+  task trigger_pulse;
+    begin
+      @(posedge clk);
+      #3.3;
+      trig = 1'b1;
+      #60.0;
+      trig = 1'b0;
+      #60.0;
+    end
+  endtask
+
+  // Wait for stat_burst to settle after a trig edge and compare it with the expected level
+  task expect_burst_pin(input expected, input string text);
+    begin
+      if (expected) begin
+        fork
+          wait (stat_burst === 1'b1);
+          #200.0;
+        join_any
+      end else
+        #200.0;
+      if (stat_burst !== expected)
+        fail($sformatf("stat_burst %b %0s, expected %b", stat_burst, text, expected));
+    end
+  endtask
+
+  task test_trig_missed;
+    integer length;
+    integer measured;
+    begin
+      length = burst_cycles(16'd16);
+      reset_chip;
+
+      // Edge with TRIG_EN clear, as after reset
+      trigger_pulse;
+      expect_burst_pin(1'b0, "after a trig edge with TRIG_EN clear");
+      expect_status(ST_TRIG_MISSED | ST_BURST, 32'd0, "after a trig edge with TRIG_EN clear");
+
+      // Set TRIG_EN, CARRIER and BURST_LEN in one frame, then start a burst with an edge
+      spi_frame(8'h02, ADDR_CFG, 3, {{32 * 61{1'b0}}, CFG_RESET | CFG_TRIG_EN, 8'd0, CARRIER, 32'd16});
+      trigger_pulse;
+      expect_burst_pin(1'b1, "after a trig edge with TRIG_EN set and no burst running");
+      expect_status(ST_TRIG_MISSED | ST_BURST, ST_BURST, "after a trig edge that started a burst");
+
+      // Edge during the running burst
+      if (stat_burst !== 1'b1)
+        fail("the burst ended before the second trig edge");
+      trigger_pulse;
+      expect_status(ST_TRIG_MISSED, ST_TRIG_MISSED, "after a trig edge during a burst");
+      fork
+        wait (stat_burst === 1'b0);
+        #(2 * length * CLK_PERIOD);
+      join_any
+      measured = (burst_fall - burst_rise) / CLK_PERIOD;
+      if (stat_burst !== 1'b0 || measured != length)
+        fail($sformatf("stat_burst %b, burst of %0d cycles with a missed trigger in it, expected %0d", stat_burst,
+                       measured, length));
+      else
+        note($sformatf("burst of %0d cycles, unchanged by the missed trigger", measured));
+
+      // Interlock pulse with the flag set
+      ilock_n = 1'b0;
+      #20.0;
+      ilock_n = 1'b1;
+      #100.0;
+      expect_status(ST_TRIG_MISSED | ST_FAULT, ST_TRIG_MISSED | ST_FAULT, "after an ilock_n pulse");
+
+      // ERR_CLEAR
+      write_reg(ADDR_CTRL, CMD_ERR_CLEAR);
+      expect_status(ST_TRIG_MISSED | ST_FAULT, ST_FAULT, "after ERR_CLEAR");
+
+      // Edge with FAULT set
+      trigger_pulse;
+      expect_burst_pin(1'b0, "after a trig edge with FAULT set");
+      expect_status(ST_TRIG_MISSED | ST_FAULT | ST_BURST, ST_TRIG_MISSED | ST_FAULT,
+                    "after a trig edge with FAULT set");
+
+      // Chip reset with the flag set
+      reset_chip;
+      expect_status(ST_TRIG_MISSED | ST_FAULT, 32'd0, "after rst_n");
+    end
+  endtask
+
   // Run one test under a watchdog
   string test_name;
 
@@ -700,6 +799,8 @@
           test_swap;
         else if (test_name == "testmode-interlock")
           test_testmode_interlock;
+        else if (test_name == "trig-missed")
+          test_trig_missed;
         else
           fail($sformatf("unknown test %0s", test_name));
       end
