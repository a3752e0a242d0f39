--- a/tb/bhangradrum_tb.sv
+++ b/tb/bhangradrum_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [15:0] ADDR_CHANNEL = 16'h4080;
 
   // Reset values
-  localparam logic [31:0] ID_VALUE = 32'h4248_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4248_0003;
   localparam logic [31:0] CFG_RESET = 32'h0000_0110;
   localparam logic [31:0] CARRIER_RESET = 32'd503316;
   localparam logic [31:0] BURST_LEN_RESET = 32'd16;
@@ -55,6 +55,7 @@
   localparam logic [31:0] ST_BIST_DONE = 32'h0080;
   localparam logic [31:0] ST_REJECT = 32'h0100;
   localparam logic [31:0] ST_ACCESS_ERR = 32'h0200;
+  localparam logic [31:0] ST_TRIG_MISSED = 32'h0400;
   localparam logic [31:0] ST_BIST_FAIL = 32'h00FF_0000;
   localparam logic [31:0] ST_ALL = 32'hFFFF_FFFF;
 
@@ -1650,14 +1651,15 @@
     trig = 1'b0;
     command(CMD_BURST);
     command(CMD_APPLY);
-    expect_status(ST_REJECT | ST_BURST, ST_REJECT | ST_BURST, "BURST during a burst is rejected, the burst runs on");
+    expect_status(ST_REJECT | ST_BURST | ST_TRIG_MISSED, ST_REJECT | ST_BURST | ST_TRIG_MISSED,
+                  "BURST during a burst is rejected, the trig edge sets TRIG_MISSED, the burst runs on");
     for (int i = 0; i < 64 * once; i++)
       shadow_phase[i] = 10'd0;
     wait_bursts_checked(3000);
     check(bursts_started == started_before + 1, "the trig edge and BURST during the burst start nothing");
     check_channels("APPLY during the burst copied the solver phases, zero after reset");
     clear_errors();
-    expect_status(ST_REJECT, 32'h0, "APPLY during a burst is carried out, not rejected");
+    expect_status(ST_REJECT | ST_TRIG_MISSED, 32'h0, "APPLY during a burst is carried out, not rejected");
     write_reg(ADDR_CFG, CFG_RESET);
 
     // Swap during a burst waits for its end
@@ -1837,6 +1839,7 @@
     wait_cycles(6);
     trig = 1'b0;
     expect_no_burst(30, "a trig edge with FAULT set starts nothing");
+    expect_status(ST_TRIG_MISSED | ST_FAULT | ST_REJECT, ST_TRIG_MISSED | ST_FAULT, "the trig edge with FAULT set sets TRIG_MISSED");
     write_reg(ADDR_CFG, CFG_RESET);
 
     // FAULT_CLEAR while the pin is low
@@ -1850,7 +1853,7 @@
     wait_cycles(10);
     expect_status(ST_ILOCK | ST_FAULT, ST_FAULT, "FAULT stays after ilock_n rises");
     command(CMD_ERR_CLEAR | CMD_FAULT_CLEAR);
-    expect_status(ST_REJECT | ST_FAULT | ST_ILOCK, 32'h0, "FAULT_CLEAR with ilock_n high clears FAULT");
+    expect_status(ST_REJECT | ST_FAULT | ST_ILOCK | ST_TRIG_MISSED, 32'h0, "FAULT_CLEAR with ilock_n high clears FAULT");
     expect_no_burst(200, "no pulse after FAULT_CLEAR until a new burst");
 
     // Clock stopped
@@ -2897,6 +2900,398 @@
     check_reset_values("after test mode");
   endtask
 
+  // Missed triggers run
+
+  // Cycle of the last rise of stat_burst
+  longint burst_rise_cycle = -1;
+  logic burst_pin_before = 1'b0;
+  longint trig_cycle = -1;
+  int command_latency = -1;
+  int trig_latency = -1;
+
+  // ERR_CLEAR acts in the cycle in which its write reaches the register file, as it does for REJECT, one cycle
+  // before a BURST bit of the same write starts its burst. A missed trig edge at offset -1 meets the clear.
+  localparam int CLEAR_OFFSET = -1;
+
+  always @(negedge clk) begin
+    if (stat_burst === 1'b1 && burst_pin_before !== 1'b1)
+      burst_rise_cycle = cycle;
+    burst_pin_before = stat_burst;
+  end
+
+  // Raise trig 3 ns after a clk edge for some cycles
+  task automatic trig_pulse(input int high_cycles);
+    @(posedge clk);
+    #(3.0);
+    trig = 1'b1;
+    trig_cycle = cycle;
+    wait_cycles(high_cycles);
+    #(3.0);
+    trig = 1'b0;
+  endtask
+
+  // Write CTRL with a trig edge at a cycle offset from the write
+  // The offset counts in cycles of stat_burst: at 0 a trig edge alone would raise stat_burst in the same cycle
+  // as the write's BURST bit. Frames start 3 ns after a clk edge, so the write lands in the same cycle each time.
+  task automatic command_with_trig(input logic [31:0] bits, input int offset, output longint last_edge_cycle);
+    int frame;
+    real edge_at;
+    real trig_at;
+    longint edge_cycle;
+    frame = spi_frames + 1;
+    edge_cycle = -1;
+    fork
+      command(bits);
+      begin
+        wait (spi_frames == frame);
+        edge_at = spi_frame_start + spi_lead + 55.0 * spi_period;
+        trig_at = edge_at + (command_latency - trig_latency + offset) * clk_period;
+        if (trig_at <= $realtime)
+          fail($sformatf("a trig edge at offset %0d would come before its frame", offset));
+        else
+          #(trig_at - $realtime);
+        trig = 1'b1;
+        trig_cycle = cycle;
+        wait_cycles(3);
+        #(3.0);
+        trig = 1'b0;
+      end
+      begin
+        at_edge(frame, 56);
+        edge_cycle = cycle;
+      end
+    join
+    last_edge_cycle = edge_cycle;
+  endtask
+
+  // Measure both paths to stat_burst at the pins
+  task automatic calibrate_starts();
+    int frame;
+    longint edge_cycle;
+    note("trig_missed: count the clk edges from a BURST write and from a trig edge to stat_burst");
+    set_burst_len(16'd2);
+    burst_rise_cycle = -1;
+    frame = spi_frames + 1;
+    fork
+      command(CMD_BURST);
+      begin
+        at_edge(frame, 56);
+        edge_cycle = cycle;
+      end
+    join
+    wait_cycles(12);
+    command_latency = int'(burst_rise_cycle - edge_cycle);
+    check(burst_rise_cycle > edge_cycle && command_latency <= 16,
+          $sformatf("stat_burst rises %0d clk edges after the last SCK edge of a BURST write", command_latency));
+    wait_bursts_checked(3000);
+    burst_rise_cycle = -1;
+    trig_pulse(3);
+    wait_cycles(12);
+    trig_latency = int'(burst_rise_cycle - trig_cycle);
+    check(burst_rise_cycle > trig_cycle && trig_latency <= 8,
+          $sformatf("stat_burst rises %0d clk edges after a trig edge", trig_latency));
+    wait_bursts_checked(3000);
+  endtask
+
+  task automatic test_trig_missed();
+    int started_before;
+    int kept [7];
+    int changes;
+    int n;
+    longint edge_cycle;
+    longint expected_rise;
+    logic [31:0] value;
+    logic [31:0] expected;
+    string outcome_text;
+
+    // Identity and the flag after reset
+    note("trig_missed: ID and STATUS after reset");
+    expect_reg(ADDR_ID, ID_VALUE, "ID of revision 2.1");
+    expect_status(ST_ALL, 32'h0, "TRIG_MISSED clear after reset");
+    spi_align = 1'b1;
+    random_channels(1);
+    write_channels();
+    request_swap();
+
+    // Edges with TRIG_EN clear
+    note("trig_missed: trig edges with TRIG_EN clear, idle and during a burst");
+    set_burst_len(16'd20);
+    trig_pulse(3);
+    expect_no_burst(20, "a trig edge with TRIG_EN clear starts no burst");
+    expect_status(ST_ALL, 32'h0, "a trig edge with TRIG_EN clear leaves TRIG_MISSED clear");
+    start_burst(32'h0);
+    trig_pulse(3);
+    expect_status(ST_ALL, ST_BURST, "a trig edge with TRIG_EN clear during a burst leaves TRIG_MISSED clear");
+    wait_bursts_checked(3000);
+
+    // Edge that starts a burst
+    note("trig_missed: a trig edge that starts a burst");
+    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
+    set_burst_len(16'd2);
+    started_before = bursts_started;
+    trig_pulse(3);
+    wait_cycles(8);
+    check(bursts_started == started_before + 1, "the trig edge starts a burst");
+    wait_bursts_checked(3000);
+    expect_status(ST_ALL, 32'h0, "a trig edge that starts a burst leaves TRIG_MISSED clear");
+
+    // Edge during a running burst
+    note("trig_missed: a trig edge during a running burst");
+    set_burst_len(16'd20);
+    started_before = bursts_started;
+    start_burst(32'h0);
+    wait_cycles(40);
+    trig_pulse(3);
+    expect_status(ST_ALL, ST_BURST | ST_TRIG_MISSED, "a trig edge during a burst sets TRIG_MISSED and no other flag");
+    wait_bursts_checked(3000);
+    check(bursts_started == started_before + 1, "the missed edge started no second burst");
+    expect_status(ST_ALL, ST_TRIG_MISSED, "TRIG_MISSED stays after the burst ends");
+
+    // Sticky over a later start
+    note("trig_missed: a later trig edge that starts a burst leaves a set flag");
+    set_burst_len(16'd2);
+    started_before = bursts_started;
+    trig_pulse(3);
+    wait_cycles(8);
+    check(bursts_started == started_before + 1, "the later trig edge starts a burst");
+    wait_bursts_checked(3000);
+    expect_status(ST_ALL, ST_TRIG_MISSED, "TRIG_MISSED stays set after a good start");
+    clear_errors();
+    expect_status(ST_ALL, 32'h0, "ERR_CLEAR clears TRIG_MISSED");
+
+    // Second edge right after a start
+    note("trig_missed: a second trig edge two cycles after the edge that starts a burst");
+    started_before = bursts_started;
+    @(posedge clk);
+    #(3.0);
+    trig = 1'b1;
+    wait_cycles(1);
+    #(3.0);
+    trig = 1'b0;
+    wait_cycles(1);
+    #(3.0);
+    trig = 1'b1;
+    wait_cycles(3);
+    #(3.0);
+    trig = 1'b0;
+    wait_cycles(8);
+    check(bursts_started == started_before + 1, "two trig edges two cycles apart start one burst");
+    wait_bursts_checked(3000);
+    check(bursts_started == started_before + 1, "the second edge starts no burst after the first ends");
+    expect_status(ST_ALL, ST_TRIG_MISSED, "the second edge sets TRIG_MISSED");
+    clear_errors();
+
+    // Edge with FAULT set
+    note("trig_missed: a trig edge with FAULT set");
+    ilock_n = 1'b0;
+    #(20.0);
+    ilock_n = 1'b1;
+    wait_cycles(10);
+    expect_status(ST_ALL, ST_FAULT, "an interlock pulse sets FAULT and leaves TRIG_MISSED clear");
+    trig_pulse(3);
+    expect_no_burst(20, "a trig edge with FAULT set starts no burst");
+    expect_status(ST_ALL, ST_FAULT | ST_TRIG_MISSED, "a trig edge with FAULT set sets TRIG_MISSED");
+    command(CMD_FAULT_CLEAR);
+    expect_status(ST_ALL, ST_TRIG_MISSED, "FAULT_CLEAR clears FAULT and leaves TRIG_MISSED");
+
+    // Interlock pulse with the flag set
+    note("trig_missed: an interlock pulse leaves a set flag");
+    ilock_n = 1'b0;
+    #(20.0);
+    ilock_n = 1'b1;
+    wait_cycles(10);
+    expect_status(ST_ALL, ST_FAULT | ST_TRIG_MISSED, "an interlock pulse leaves TRIG_MISSED set");
+    command(CMD_FAULT_CLEAR | CMD_ERR_CLEAR);
+    expect_status(ST_ALL, 32'h0, "FAULT_CLEAR and ERR_CLEAR in one write clear both");
+
+    // Edge while the interlock holds
+    note("trig_missed: a trig edge while ilock_n is low");
+    ilock_n = 1'b0;
+    wait_cycles(10);
+    trig_pulse(3);
+    expect_no_burst(20, "a trig edge while ilock_n is low starts no burst");
+    expect_status(ST_ALL, ST_FAULT | ST_ILOCK | ST_TRIG_MISSED, "a trig edge while ilock_n is low sets TRIG_MISSED");
+    ilock_n = 1'b1;
+    wait_cycles(10);
+    expect_status(ST_ALL, ST_FAULT | ST_TRIG_MISSED, "TRIG_MISSED stays when ilock_n rises");
+    clear_errors();
+    expect_status(ST_ALL, ST_FAULT, "ERR_CLEAR clears TRIG_MISSED and leaves FAULT");
+    command(CMD_FAULT_CLEAR);
+
+    // BURST_LEN and CARRIER zero
+    note("trig_missed: a trig edge with BURST_LEN 0, then with CARRIER 0");
+    set_burst_len(16'd0);
+    trig = 1'b1;
+    wait_cycles(6);
+    expect_no_burst(20, "a trig edge with BURST_LEN 0 starts no burst");
+    expect_status(ST_ALL, ST_TRIG_MISSED, "a trig edge with BURST_LEN 0 sets TRIG_MISSED and no other flag");
+    clear_errors();
+    expect_status(ST_ALL, 32'h0, "trig held high after ERR_CLEAR is no new edge");
+    trig = 1'b0;
+    set_burst_len(16'd2);
+    set_carrier(24'd0);
+    trig_pulse(3);
+    expect_no_burst(20, "a trig edge with CARRIER 0 starts no burst");
+    expect_status(ST_ALL, ST_TRIG_MISSED, "a trig edge with CARRIER 0 sets TRIG_MISSED and no other flag");
+    clear_errors();
+    set_carrier(24'd503316);
+
+    // Trigger meeting a BURST write
+    calibrate_starts();
+    note("trig_missed: trig edges from 3 cycles before to 3 cycles after the start of a BURST write");
+    set_burst_len(16'd2);
+    for (int k = -3; k <= 3 * once; k++) begin
+      started_before = bursts_started;
+      burst_rise_cycle = -1;
+      command_with_trig(CMD_BURST, k, edge_cycle);
+      wait_cycles(12);
+      expected_rise = edge_cycle + command_latency + ((k < 0) ? k : 0);
+      check(bursts_started == started_before + 1 && burst_rise_cycle == expected_rise,
+            $sformatf("offset %0d: one burst, stat_burst rises in cycle %0d (expected %0d)", k, burst_rise_cycle, expected_rise));
+      wait_bursts_checked(3000);
+      check(bursts_started == started_before + 1, $sformatf("offset %0d: no second burst", k));
+      read_reg(ADDR_STATUS, value);
+      note($sformatf("trig_missed: offset %0d, STATUS 0x%08h", k, value));
+      expected = (k > 0) ? ST_TRIG_MISSED : 32'h0;
+      if (k > 0)
+        outcome_text = "the edge came after the start and is missed";
+      else if (k == 0)
+        outcome_text = "the edge is part of the start";
+      else
+        outcome_text = "the edge started the burst, REJECT not judged";
+      checks++;
+      if ((value & ~((k < 0) ? ST_REJECT : 32'h0)) !== expected)
+        fail($sformatf("offset %0d: STATUS reads 0x%08h, expected 0x%08h (%s)", k, value, expected, outcome_text));
+      else
+        $display("  ok: offset %0d: TRIG_MISSED %0d, %s", k, value[10], outcome_text);
+      clear_errors();
+    end
+
+    // ERR_CLEAR with BURST in one write
+    note("trig_missed: ERR_CLEAR and BURST in one write, with a set flag and a trig edge at offsets 0 and 1");
+    for (int k = 0; k <= 1 * once; k++) begin
+      set_burst_len(16'd0);
+      trig_pulse(3);
+      set_burst_len(16'd2);
+      expect_status(ST_ALL, ST_TRIG_MISSED, "a miss before the write");
+      started_before = bursts_started;
+      command_with_trig(CMD_ERR_CLEAR | CMD_BURST, k, edge_cycle);
+      wait_cycles(12);
+      wait_bursts_checked(3000);
+      check(bursts_started == started_before + 1, $sformatf("offset %0d: one burst", k));
+      expect_status(ST_ALL, (k == 1) ? ST_TRIG_MISSED : 32'h0,
+                    (k == 1) ? "the edge after the start sets TRIG_MISSED again" : "the earlier miss is cleared and the edge is part of the start");
+      clear_errors();
+    end
+
+    // Missed trigger meeting an ERR_CLEAR write
+    note("trig_missed: missed trig edges from 3 cycles before to 3 cycles after an ERR_CLEAR write, during a burst");
+    set_burst_len(16'd30);
+    for (int k = -3; k <= 3 * once; k++) begin
+      start_burst(32'h0);
+      trig_pulse(3);
+      command_with_trig(CMD_ERR_CLEAR, k, edge_cycle);
+      wait_cycles(8);
+      read_reg(ADDR_STATUS, value);
+      kept[k + 3] = value[10];
+      note($sformatf("trig_missed: offset %0d, STATUS 0x%08h", k, value));
+      check((value & ~ST_TRIG_MISSED) === ST_BURST, $sformatf("offset %0d: the burst runs on with no other flag", k));
+      check(value[10] == (k >= CLEAR_OFFSET),
+            $sformatf("offset %0d: TRIG_MISSED is %0d, expected %0d (a miss before the clear is removed, one in its cycle or later is kept)",
+                      k, value[10], k >= CLEAR_OFFSET));
+      wait_bursts_checked(3000);
+      clear_errors();
+    end
+    changes = 0;
+    for (int k = 1; k < 7 * once; k++)
+      if (kept[k] != kept[k - 1])
+        changes++;
+    check(changes == 1 && kept[0] == 0 && kept[6] == 1, "the clear removes misses before it and keeps later ones, with one change over");
+
+    // REJECT and ACCESS_ERR with ERR_CLEAR
+    note("trig_missed: ERR_CLEAR clears REJECT, ACCESS_ERR and TRIG_MISSED, and a later rejection in its write sets REJECT again");
+    command(CMD_SOLVE);
+    wait_cycles(10);
+    check(s_busy, "the solve runs");
+    read_reg(16'h0040, value);
+    check_value("a matrix read during the solve", value, 32'h0);
+    command(CMD_SOLVE);
+    set_burst_len(16'd0);
+    trig_pulse(3);
+    expect_status(ST_ALL & ~(ST_BUSY | ST_DONE), ST_REJECT | ST_ACCESS_ERR | ST_TRIG_MISSED, "REJECT, ACCESS_ERR and TRIG_MISSED are set");
+    n = 0;
+    while (s_busy && n < 40000) begin
+      @(posedge clk);
+      n++;
+    end
+    check(!s_busy, "the solve ends");
+    expect_status(ST_ALL, ST_DONE | ST_REJECT | ST_ACCESS_ERR | ST_TRIG_MISSED, "DONE and the three flags after the solve");
+    command(CMD_ERR_CLEAR | CMD_BURST);
+    expect_no_burst(20, "BURST with BURST_LEN 0 starts nothing");
+    expect_status(ST_ALL, ST_DONE | ST_REJECT, "ERR_CLEAR cleared ACCESS_ERR and TRIG_MISSED, the BURST bit after it set REJECT again");
+    clear_errors();
+    expect_status(ST_ALL, ST_DONE, "ERR_CLEAR alone clears REJECT");
+
+    // Reset with the flag set
+    note("trig_missed: rst_n clears a set flag");
+    trig_pulse(3);
+    expect_status(ST_ALL, ST_DONE | ST_TRIG_MISSED, "TRIG_MISSED set before the reset");
+    pulse_reset(50.0);
+    wait_cycles(2);
+    expect_status(ST_ALL, 32'h0, "rst_n clears TRIG_MISSED");
+
+    // Reset in mid-burst
+    note("trig_missed: rst_n in mid-burst after a miss, with a trig pulse inside the reset");
+    random_channels(1);
+    write_channels();
+    request_swap();
+    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
+    set_burst_len(16'd20);
+    start_burst(32'h0);
+    trig_pulse(3);
+    expect_status(ST_ALL, ST_BURST | ST_TRIG_MISSED, "a miss during the burst before the reset");
+    wait_cycles(10);
+    rst_n = 1'b0;
+    #(10.0);
+    trig = 1'b1;
+    #(20.0);
+    trig = 1'b0;
+    #(20.0);
+    rst_n = 1'b1;
+    model_reset();
+    wait_cycles(5);
+    check(!s_burst && s_ch == 64'd0, "the reset ended the burst and every channel is low");
+    wait_bursts_checked(3000);
+    expect_status(ST_ALL, 32'h0, "after the reset TRIG_MISSED and every other flag are clear");
+    expect_reg(ADDR_CFG, CFG_RESET, "CFG after the reset, with TRIG_EN clear");
+
+    // Trigger high across the end of a reset
+    note("trig_missed: trig rising inside a reset and held past its end");
+    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
+    rst_n = 1'b0;
+    #(20.0);
+    trig = 1'b1;
+    #(30.0);
+    rst_n = 1'b1;
+    model_reset();
+    wait_cycles(10);
+    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
+    expect_no_burst(20, "trig held high across the reset starts no burst");
+    expect_status(ST_ALL, 32'h0, "the edge seen as the reset ended leaves TRIG_MISSED clear");
+    trig = 1'b0;
+
+    // First start after the resets
+    note("trig_missed: the first trig edge after the resets starts a burst");
+    set_burst_len(16'd2);
+    started_before = bursts_started;
+    trig_pulse(3);
+    wait_cycles(8);
+    check(bursts_started == started_before + 1, "the first trig edge after the resets starts a burst");
+    wait_bursts_checked(3000);
+    expect_status(ST_ALL, 32'h0, "no burst state outlived the reset, TRIG_MISSED stays clear");
+    spi_align = 1'b0;
+  endtask
+
   // Run selection
 
   initial begin : main
@@ -2935,6 +3330,7 @@
       "resets": test_resets();
       "testmode": test_testmode();
       "testmode_ilock": test_testmode_ilock();
+      "trig_missed": test_trig_missed();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
