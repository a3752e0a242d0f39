--- a/tb/bhangradrum_tb.sv
+++ b/tb/bhangradrum_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [15:0] ADDR_CHANNEL = 16'h4080;
 
   // Reset values
-  localparam logic [31:0] ID_VALUE = 32'h4248_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4248_0002;
   localparam logic [31:0] CFG_RESET = 32'h0000_0110;
   localparam logic [31:0] CARRIER_RESET = 32'd503316;
   localparam logic [31:0] BURST_LEN_RESET = 32'd16;
@@ -2710,6 +2710,193 @@
     check_reset_values("after test mode");
   endtask
 
+  // Interlock in test mode run
+  // Only the final netlist has scan chains. In the RTL and the synthesized netlist the scan outputs are tied low,
+  // so the run records which pads the chains drive high and expects exactly those pads back after each interlock.
+  localparam int FLUSH_CYCLES = 2048;
+  localparam real SHIFT_PERIOD = 40.0;
+
+  wire [3:0] scan_pads = {ch_out[45], ch_out[26], ch_out[7], ch_out[0]};
+  localparam int SCAN_PAD [4] = '{0, 7, 26, 45};
+
+  int scan_arrival [4];
+  logic [63:0] filled_pads = '0;
+  bit hold_watch = 1'b0;
+  real hold_from = 0.0;
+  int hold_errors = 0;
+
+  // Every pad stays low while the interlock holds
+  always @(ch_out) begin
+    if (hold_watch && !ilock_n && $realtime >= hold_from && ch_out !== 64'd0) begin
+      hold_errors++;
+      if (hold_errors <= 5)
+        fail($sformatf("ch_out is 0x%016h at %0.3f ns while ilock_n has been low since %0.3f ns", ch_out, $realtime, hold_from - grace));
+    end
+  end
+
+  task automatic drive_scan(input logic [3:0] bits);
+    spi_sck = bits[0];
+    spi_mosi = bits[1];
+    spi_cs_n = bits[2];
+    trig = bits[3];
+  endtask
+
+  // Shift one value into every chain
+  // The value driven after a rising edge leaves a chain of L flip-flops after edge L, so scan_arrival gives L
+  // for a pad that was low before.
+  task automatic scan_fill(input logic [3:0] bits, input int cycles);
+    for (int k = 0; k < 4 * once; k++)
+      scan_arrival[k] = -1;
+    @(posedge clk);
+    #(2.0);
+    drive_scan(bits);
+    for (int n = 0; n <= cycles; n++) begin
+      @(negedge clk);
+      for (int k = 0; k < 4 * once; k++)
+        if (scan_arrival[k] < 0 && scan_pads[k] === bits[k])
+          scan_arrival[k] = n;
+    end
+  endtask
+
+  // Drop ilock_n in shift or capture, with clk running or stopped
+  task automatic scan_interlock(input bit shifting, input bit stopped);
+    string where;
+    logic [63:0] pads_before;
+    real phase;
+    int errors_before;
+    where = {shifting ? "scan shift" : "capture", stopped ? " with clk stopped" : " with clk running"};
+
+    @(posedge clk);
+    #(2.0);
+    scan_en = shifting;
+    if (stopped) begin
+      @(negedge clk);
+      clock_running = 1'b0;
+      #(5.0 + random_below(100) / 10.0);
+    end else begin
+      phase = 1.0 + random_below(360) / 10.0;
+      #(phase);
+    end
+
+    // Interlock with the chains full of ones
+    note($sformatf("testmode_ilock: ilock_n falls in %s", where));
+    pads_before = ch_out;
+    errors_before = hold_errors;
+    hold_from = $realtime + grace;
+    hold_watch = 1'b1;
+    ilock_n = 1'b0;
+    #(grace);
+    checks++;
+    if (ch_out !== 64'd0)
+      fail($sformatf("ch_out is 0x%016h %0.1f ns after ilock_n fell in %s (0x%016h before)", ch_out, grace, where, pads_before));
+    else
+      $display("  ok: all 64 channel pads are low %0.1f ns after ilock_n fell in %s (0x%016h before)", grace, where, pads_before);
+
+    // Hold the interlock over clk edges with random scan data, or over a stopped clk
+    if (stopped)
+      #(200.0);
+    else
+      for (int n = 0; n < 16 * once; n++) begin
+        @(posedge clk);
+        #(2.0);
+        drive_scan(4'(random32()));
+      end
+    check(ch_out === 64'd0 && hold_errors == errors_before,
+          $sformatf("all 64 channel pads stay low while ilock_n is low in %s", where));
+    if (!stopped) begin
+      @(posedge clk);
+      #(2.0);
+      drive_scan(4'hF);
+      #(random_below(360) / 10.0);
+    end
+    ilock_n = 1'b1;
+    hold_watch = 1'b0;
+    if (stopped) begin
+      #(20.0);
+      note($sformatf("testmode_ilock: ilock_n rose with clk stopped, scan outputs read %b", scan_pads));
+      clock_running = 1'b1;
+    end
+
+    // Fill the chains again
+    // The interlock clears the channel output registers, which lie in the chains, so every chain is filled again
+    // before the pads are compared.
+    scan_en = 1'b1;
+    scan_fill(4'hF, FLUSH_CYCLES);
+    check(ch_out === filled_pads,
+          $sformatf("after ilock_n rose in %s, the chains fill with ones again and ch_out is 0x%016h as before", where, ch_out));
+  endtask
+
+  task automatic test_testmode_ilock();
+    real run_period;
+    int followed;
+    bit chains;
+    string verdict;
+    run_period = clk_period;
+
+    // Enter test mode in reset
+    // The chains hold the channel and status registers, so the run's output monitors stay off in test mode.
+    note("testmode_ilock: test_mode rises in reset, with scan_en low and ilock_n high, clk at 40 ns");
+    rst_n = 1'b0;
+    #(50.0);
+    checks_on = 1'b0;
+    test_mode = 1'b1;
+    clk_period = SHIFT_PERIOD;
+    #(50.0);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(2);
+
+    // Fill with zeros, then ones
+    note($sformatf("testmode_ilock: shift zeros, then ones, into all four chains for %0d edges each", FLUSH_CYCLES));
+    scan_en = 1'b1;
+    scan_fill(4'h0, FLUSH_CYCLES);
+    check(ch_out === 64'd0, "all 64 channel pads are low after shifting zeros");
+    scan_fill(4'hF, FLUSH_CYCLES);
+    filled_pads = ch_out;
+    note($sformatf("testmode_ilock: ch_out is 0x%016h with the chains full of ones", filled_pads));
+    followed = 0;
+    for (int k = 0; k < 4 * once; k++)
+      if (scan_pads[k] === 1'b1) begin
+        followed++;
+        note($sformatf("testmode_ilock: scan output %0d on ch_out[%0d] rose after edge %0d", k, SCAN_PAD[k], scan_arrival[k]));
+      end
+
+    // Judge the chains by the channel registers
+    // The channel output registers are scan flip-flops in the final netlist, so ones shifted into them show on
+    // the other 60 pads. Where they do, all four scan outputs must follow their chains, and where they don't,
+    // none may.
+    chains = (filled_pads & ~SCAN_PINS) != 64'd0;
+    if (chains)
+      verdict = "shift, so this design has chains";
+    else
+      verdict = "do not shift, so this design has no chains";
+    check(followed == (chains ? 4 : 0),
+          $sformatf("%0d of 4 scan outputs follow their chains, and the channel registers %s", followed, verdict));
+
+    // Interlock in shift and capture
+    scan_interlock(1'b1, 1'b0);
+    scan_interlock(1'b1, 1'b1);
+    scan_interlock(1'b0, 1'b0);
+    scan_interlock(1'b0, 1'b1);
+    check(hold_errors == 0, "no channel pad rose while ilock_n was low in test mode");
+
+    // Leave test mode in reset
+    note("testmode_ilock: test_mode falls in reset, with the scan inputs idle and clk at the run's period");
+    scan_en = 1'b0;
+    drive_scan(4'b0100);
+    spi_cs_rise_time = $realtime;
+    rst_n = 1'b0;
+    #(50.0);
+    test_mode = 1'b0;
+    clk_period = run_period;
+    checks_on = 1'b1;
+    #(50.0);
+    rst_n = 1'b1;
+    model_reset();
+    wait_cycles(2);
+    check_reset_values("after test mode");
+  endtask
+
   // Run selection
 
   initial begin : main
@@ -2747,6 +2934,7 @@
       "long": test_long();
       "resets": test_resets();
       "testmode": test_testmode();
+      "testmode_ilock": test_testmode_ilock();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
