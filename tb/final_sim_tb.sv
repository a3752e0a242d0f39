// Final netlist testbench

`timescale 1ns/1ps

`ifdef FAULT_HEADER
`include "final_sim_paths.vh"
`endif

module final_sim_tb;

  // Register map
  localparam [15:0] ADDR_ID = 16'h4000;
  localparam [15:0] ADDR_CTRL = 16'h4001;
  localparam [15:0] ADDR_CFG = 16'h4002;
  localparam [15:0] ADDR_BURST_LEN = 16'h4004;
  localparam [15:0] ADDR_STATUS = 16'h4005;
  localparam [15:0] ADDR_CHANNEL = 16'h4080;
  localparam [31:0] ID_VALUE = 32'h4248_0004;

  // Command bits
  localparam [31:0] CMD_BURST = 32'h04;
  localparam [31:0] CMD_SWAP = 32'h08;
  localparam [31:0] CMD_BIST = 32'h20;
  localparam [31:0] CMD_FAULT_CLEAR = 32'h40;
  localparam [31:0] CMD_ERR_CLEAR = 32'h80;

  // Configuration
  localparam [31:0] CFG_RESET = 32'h0000_0110;
  localparam [31:0] CFG_TRIG_EN = 32'h0001_0000;

  // Status bits
  localparam [31:0] ST_BURST = 32'h0002;
  localparam [31:0] ST_FAULT = 32'h0008;
  localparam [31:0] ST_ILOCK = 32'h0010;
  localparam [31:0] ST_SWAP_PENDING = 32'h0020;
  localparam [31:0] ST_BIST_BUSY = 32'h0040;
  localparam [31:0] ST_BIST_DONE = 32'h0080;
  localparam [31:0] ST_TRIG_MISSED = 32'h0400;
  localparam [31:0] ST_BIST_FAIL = 32'h00FF_0000;

  // Timing at the pins
  localparam real CLK_PERIOD = 10.0;
  localparam real SCK_PERIOD = 40.0;
  localparam real ILOCK_BUDGET = 4 * CLK_PERIOD;
  localparam [23:0] CARRIER = 24'd503316;

  // Pins
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg trig = 1'b0;
  reg ilock_n = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  wire spi_miso;
  wire stat_busy;
  wire stat_burst;
  wire stat_done;
  wire stat_fault;
  wire [63:0] ch_out;

  bhangradrum dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .trig       (trig),
    .ilock_n    (ilock_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .spi_miso   (spi_miso),
    .stat_busy  (stat_busy),
    .stat_burst (stat_burst),
    .stat_done  (stat_done),
    .stat_fault (stat_fault),
    .ch_out     (ch_out)
  );

  // Core clock
  // The test-mode run shifts at the tester period and stops the clock low.
  real clk_half = CLK_PERIOD / 2.0;
  reg clk_enable = 1'b1;
  event clk_tick;

  always begin
    #(clk_half);
    clk = clk_enable & ~clk;
    -> clk_tick;
  end

  integer cycle = 0;

  always @(posedge clk) cycle = cycle + 1;

  // Reporting
  integer failures = 0;

  task note(input string text);
    begin
      $display("final-sim: %0s", text);
      $fflush;
    end
  endtask

  task fail(input string text);
    begin
      failures = failures + 1;
      $display("BENCH FAIL [%0.1f ns] %0s", $realtime, text);
      $fflush;
    end
  endtask

  task finish;
    begin
      if (failures == 0)
        $display("FINAL PASS");
      else
        $display("FINAL FAIL %0d failures", failures);
      $finish(0);
    end
  endtask

  // SPI frames
  // The bench launches each bit 5 ns after a rising edge of spi_sck and samples spi_miso 1 ns before the rising
  // edge that follows its launch.
  reg [31:0] read_word;

  // The words of data are right-aligned, the first of them highest.
  task spi_frame(input [7:0] command, input [15:0] address, input integer words, input [32*64-1:0] data);
    integer bits;
    integer bit_index;
    reg [32*64+23:0] frame;
    begin
      bits = (command == 8'h03) ? 64 : 24 + 32 * words;
      frame = {command, address, data << (32 * (64 - words))};
      read_word = 32'd0;
      spi_cs_n = 1'b0;
      spi_mosi = frame[32 * 64 + 23];
      #(SCK_PERIOD / 2.0);
      for (bit_index = 1; bit_index <= bits; bit_index = bit_index + 1) begin
        #(SCK_PERIOD / 2.0 - 1.0);
        if (command == 8'h03 && bit_index > 32)
          read_word = {read_word[30:0], spi_miso};
        #1.0;
        spi_sck = 1'b1;
        #5.0;
        if (bit_index < bits)
          spi_mosi = frame[32 * 64 + 23 - bit_index];
        #(SCK_PERIOD / 2.0 - 5.0);
        spi_sck = 1'b0;
      end
      #(SCK_PERIOD / 2.0);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #100.0;
    end
  endtask

  task write_reg(input [15:0] address, input [31:0] value);
    begin
      spi_frame(8'h02, address, 1, {{32 * 63{1'b0}}, value});
    end
  endtask

  task read_reg(input [15:0] address, output [31:0] value);
    begin
      spi_frame(8'h03, address, 1, {32 * 64{1'b0}});
      value = read_word;
    end
  endtask

  task expect_status(input [31:0] mask, input [31:0] expected, input string text);
    reg [31:0] status;
    begin
      read_reg(ADDR_STATUS, status);
      if ((status & mask) !== expected)
        fail($sformatf("STATUS 0x%08h %0s: bits 0x%08h, expected 0x%08h", status, text, status & mask, expected));
      else
        note($sformatf("STATUS 0x%08h %0s", status, text));
    end
  endtask

  // Reset the chip and check that SPI reads work
  task reset_chip;
    reg [31:0] value;
    begin
      rst_n = 1'b0;
      #100.0;
      rst_n = 1'b1;
      #200.0;
      read_reg(ADDR_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
      else
        note($sformatf("reset done, ID reads 0x%08h", value));
    end
  endtask

  // Channel settings
  reg [9:0] phase_a [0:63];
  reg [7:0] duty_a [0:63];
  reg [9:0] phase_b [0:63];
  reg [7:0] duty_b [0:63];

  task write_channels(input use_b);
    reg [32*64-1:0] words;
    integer c;
    begin
      for (c = 0; c < 64; c = c + 1)
        words[32 * (63 - c) +: 32] = use_b ? {8'h00, duty_b[c], 6'h00, phase_b[c]}
                                           : {8'h00, duty_a[c], 6'h00, phase_a[c]};
      spi_frame(8'h02, ADDR_CHANNEL, 64, words);
    end
  endtask

  // Pulse rule
  function pulse(input integer n, input [9:0] phase, input [7:0] duty);
    reg [47:0] product;
    reg [9:0] sum;
    begin
      product = n * CARRIER;
      sum = product[23:14] + phase;
      pulse = {1'b0, sum} < {2'b00, duty, 1'b0};
    end
  endfunction

  function integer burst_cycles(input [15:0] periods);
    reg [47:0] length;
    begin
      length = {periods, 24'd0};
      burst_cycles = (length + CARRIER - 1) / CARRIER;
    end
  endfunction

  // Memory BIST
  // With +fault, one bit of one macro's read data is inverted on every read. Icarus evaluates the right-hand
  // side of a force once, so the block forces the pin again on every change of the macro's read register.
  reg fault_on = 1'b0;

`ifdef FAULT_MACRO
  always @(`FAULT_MACRO .i_SRAM_1P_behavioral_bm_bist.dr_r[`FAULT_BIT] or fault_on) begin
    if (fault_on)
      force `FAULT_MACRO .A_DOUT[`FAULT_BIT] = ~`FAULT_MACRO .i_SRAM_1P_behavioral_bm_bist.dr_r[`FAULT_BIT];
  end
`endif

  task test_bist;
    reg [31:0] expected;
    integer start;
    integer bank;
    begin
      expected = 32'd0;
      if ($test$plusargs("fault")) begin
`ifdef FAULT_MACRO
        bank = `FAULT_BANK;
        fault_on = 1'b1;
        expected = 32'd1 << (16 + bank);
        note($sformatf("inverting bit %0d of the read data of bank %0d", `FAULT_BIT, bank));
`else
        fail("no fault site given");
`endif
      end
      reset_chip;
      expect_status(ST_BIST_DONE | ST_BIST_BUSY | ST_BIST_FAIL, 32'd0, "before BIST");
      write_reg(ADDR_CTRL, CMD_BIST);
      start = cycle;
      fork
        wait (stat_busy === 1'b1);
        #2000.0;
      join_any
      if (stat_busy !== 1'b1)
        fail("stat_busy did not rise after the BIST command");
      expect_status(ST_BIST_BUSY | ST_BIST_DONE, ST_BIST_BUSY, "while BIST runs");

      // Wait for the end, for at most twice the 41,000 cycles of the specification
      fork
        wait (stat_busy === 1'b0);
        #(82000 * CLK_PERIOD);
      join_any
      if (stat_busy !== 1'b0)
        fail("BIST still busy after 82,000 cycles");
      note($sformatf("BIST took %0d cycles from the command to the fall of stat_busy", cycle - start));
      expect_status(ST_BIST_DONE | ST_BIST_BUSY | ST_BIST_FAIL, ST_BIST_DONE | expected,
                    expected ? "after BIST, the faulty bank failing alone" : "after BIST, no bank failing");
    end
  endtask

  // Interlock
  // Every channel gets the same phase and a duty of 255, so all 64 pads are high together for half of each
  // carrier period. The trips fall at different clock phases, carrier periods and pulse lengths.
  real last_change = 0.0;

  always @(ch_out) last_change = $realtime;

  task test_interlock;
    real offsets [0:5];
    real pulses [0:5];
    integer periods [0:5];
    integer trip;
    integer c;
    real fall;
    real worst;
    begin
      offsets[0] = 0.2; offsets[1] = 1.7; offsets[2] = 3.9; offsets[3] = 5.0; offsets[4] = 7.3; offsets[5] = 9.6;
      pulses[0] = 100.0; pulses[1] = 5.0; pulses[2] = 30.0; pulses[3] = 5.0; pulses[4] = 250.0; pulses[5] = 12.0;
      periods[0] = 0; periods[1] = 1; periods[2] = 3; periods[3] = 6; periods[4] = 2; periods[5] = 9;
      worst = 0.0;
      reset_chip;
      for (c = 0; c < 64; c = c + 1) begin
        phase_a[c] = 10'd0;
        duty_a[c] = 8'd255;
      end
      write_channels(1'b0);
      write_reg(ADDR_CTRL, CMD_SWAP);
      write_reg(ADDR_BURST_LEN, 32'd40);

      // Stop at the first trip that fails, because the trips after it start from an unknown state
      for (trip = 0; trip < 6 && failures == 0; trip = trip + 1) begin
        write_reg(ADDR_CTRL, CMD_BURST);
        fork
          wait (stat_burst === 1'b1);
          #1000.0;
        join_any
        if (stat_burst !== 1'b1)
          fail($sformatf("trip %0d: stat_burst did not rise after the BURST command", trip));

        // Let the burst run, then wait for all channels high and the chosen clock phase
        #(periods[trip] * 1.0e3 / 3.0);
        fork
          wait (ch_out === {64{1'b1}});
          #1000.0;
        join_any
        @(posedge clk);
        #(offsets[trip]);
        if (ch_out !== {64{1'b1}})
          fail($sformatf("trip %0d: ch_out 0x%016h before ilock_n fell, expected all high", trip, ch_out));
        ilock_n = 1'b0;
        fall = $realtime;
        last_change = fall;
        fork
          #(pulses[trip]) ilock_n = 1'b1;
          #(ILOCK_BUDGET) begin
            if (ch_out !== 64'd0)
              fail($sformatf("trip %0d: ch_out 0x%016h %0.1f ns after ilock_n fell, expected all low",
                             trip, ch_out, ILOCK_BUDGET));
            else
              note($sformatf({"trip %0d: ilock_n low for %0.1f ns from %0.1f ns after a clk edge in carrier ",
                              "period %0d, all 64 channels low %0.3f ns after its fall"},
                             trip, pulses[trip], offsets[trip], periods[trip] + 1, last_change - fall));
          end
        join
        if (last_change - fall > worst)
          worst = last_change - fall;

        // The fault holds the channels low after the pin rises
        #1000.0;
        if (ch_out !== 64'd0)
          fail($sformatf("trip %0d: ch_out 0x%016h 1 us after ilock_n rose, expected low while FAULT is set",
                         trip, ch_out));
        if (stat_fault !== 1'b1 || stat_burst !== 1'b0)
          fail($sformatf("trip %0d: stat_fault %b and stat_burst %b after the trip, expected 1 and 0",
                         trip, stat_fault, stat_burst));
        expect_status(ST_FAULT | ST_ILOCK | ST_BURST, ST_FAULT, "after the trip");
        write_reg(ADDR_CTRL, CMD_FAULT_CLEAR);
        expect_status(ST_FAULT | ST_BURST, 32'd0, "after FAULT_CLEAR");
        if (stat_fault !== 1'b0)
          fail($sformatf("trip %0d: stat_fault %b after FAULT_CLEAR, expected 0", trip, stat_fault));
      end
      note($sformatf("interlock: latest channel low %0.3f ns after ilock_n fell, budget %0.1f ns", worst,
                     ILOCK_BUDGET));
    end
  endtask

  // Register swap
  // Channel outputs are sampled 1 ns after each rising edge of clk, which sees the value that the edge before
  // launched, because the outputs change between 2 ns and 12 ns after the edge.
  localparam integer DEPTH = 16384;
  reg [63:0] samples [0:DEPTH-1];
  reg burst_samples [0:DEPTH-1];
  integer sample_count = 0;
  reg sampling = 1'b0;

  always @(posedge clk) begin
    if (sampling && sample_count < DEPTH) begin
      #1.0;
      samples[sample_count] = ch_out;
      burst_samples[sample_count] = stat_burst;
      sample_count = sample_count + 1;
    end
  end

  // Find the burst in the samples and compare every cycle with the pulse rule
  // The latency is searched for, because the specification gives it only as fixed. Cycles from swap_at on use
  // set B where early is set, which no correct chip matches.
  task check_burst(input integer number, input integer first, input integer last, input integer length,
                   input use_b, input integer swap_at, input early);
    integer start;
    integer offset;
    integer n;
    integer c;
    integer mismatch;
    integer best;
    integer best_offset;
    integer best_cycle;
    reg [63:0] expected;
    reg [63:0] best_expected;
    reg [63:0] best_seen;
    reg b;
    begin
      start = first;
      while (start < last && burst_samples[start] !== 1'b1)
        start = start + 1;
      best = -1;
      for (offset = start - 6; offset <= start + 6; offset = offset + 1) begin
        mismatch = -1;
        for (n = -2; n < length + 2 && mismatch < 0; n = n + 1) begin
          b = early ? (offset + n >= swap_at) : use_b;
          for (c = 0; c < 64; c = c + 1)
            expected[c] = (n >= 0 && n < length) ? pulse(n, b ? phase_b[c] : phase_a[c], b ? duty_b[c] : duty_a[c])
                                                 : 1'b0;
          if (offset + n < first || offset + n >= last || samples[offset + n] !== expected)
            mismatch = n;
        end
        if (mismatch < 0) begin
          note($sformatf("burst %0d: %0d cycles match set %s at every channel, outputs %0d cycles after stat_burst",
                         number, length, use_b ? "B" : "A", offset - start));
          best = length + 2;
          offset = start + 7;
        end else if (mismatch > best) begin
          best = mismatch;
          best_offset = offset;
          best_cycle = offset + mismatch;
          best_expected = expected;
          best_seen = samples[offset + mismatch];
        end
      end
      if (best < length + 2)
        fail($sformatf({"burst %0d: no latency matches set %s, the best one (%0d cycles after stat_burst) ",
                        "fails at cycle %0d of the burst, channel bits 0x%016h seen, 0x%016h expected"},
                       number, use_b ? "B" : "A", best_offset - start, best, best_seen, best_expected));
    end
  endtask

  task test_swap;
    integer c;
    integer first;
    integer second;
    integer swap_at;
    integer length_a;
    integer length_b;
    reg early;
    begin
      early = $test$plusargs("expect_early_swap");
      if (early)
        note("expecting set B from the SWAP command on, which the specification forbids");
      for (c = 0; c < 64; c = c + 1) begin
        phase_a[c] = (c * 37) % 1024;
        duty_a[c] = 60 + (c * 3) % 150;
        phase_b[c] = (phase_a[c] + 512 + c * 5) % 1024;
        duty_b[c] = 250 - c;
      end
      length_a = burst_cycles(16'd300);
      length_b = burst_cycles(16'd16);
      reset_chip;

      // Load set A and make it active while no burst runs
      write_channels(1'b0);
      write_reg(ADDR_CTRL, CMD_SWAP);
      expect_status(ST_SWAP_PENDING | ST_BURST, 32'd0, "after the first swap");

      // Start a burst on set A, load set B into the shadow registers and request a swap during it
      write_reg(ADDR_BURST_LEN, 32'd300);
      sampling = 1'b1;
      first = sample_count;
      write_reg(ADDR_CTRL, CMD_BURST);
      write_channels(1'b1);
      write_reg(ADDR_CTRL, CMD_SWAP);
      swap_at = sample_count;
      expect_status(ST_SWAP_PENDING | ST_BURST, ST_SWAP_PENDING | ST_BURST, "during burst 1 after SWAP");
      if (stat_burst !== 1'b1)
        fail("burst 1 ended before set B and the swap were loaded");
      fork
        wait (stat_burst === 1'b0);
        #(2 * length_a * CLK_PERIOD);
      join_any
      #200.0;
      expect_status(ST_SWAP_PENDING | ST_BURST, 32'd0, "after burst 1");

      // Run a short burst on set B
      write_reg(ADDR_BURST_LEN, 32'd16);
      second = sample_count;
      write_reg(ADDR_CTRL, CMD_BURST);
      fork
        wait (stat_burst === 1'b1);
        #1000.0;
      join_any
      fork
        wait (stat_burst === 1'b0);
        #(2 * length_b * CLK_PERIOD);
      join_any
      #200.0;
      sampling = 1'b0;
      note($sformatf("burst 1 of %0d cycles on set A, burst 2 of %0d cycles on set B", length_a, length_b));
      check_burst(1, first, second, length_a, 1'b0, swap_at, early);
      check_burst(2, second, sample_count, length_b, 1'b1, 0, 1'b0);
    end
  endtask

  // Interlock in test mode
  // Scan data enters at spi_sck, spi_mosi, spi_cs_n and trig and leaves at ch_out[0], [7], [26] and [45]. The
  // bench changes the scan inputs 20 ns before each rising edge of clk and samples the pads at the falling edge
  // after it. The flush of 2,500 zeros is longer than any chain (about 1,930 flip-flops), so the edges are counted
  // from a known state.
  localparam [63:0] SCAN_PINS = 64'h0000_2000_0400_0081;
  localparam integer SCAN_FLUSH = 2500;
  localparam integer SCAN_MARK = 8;
  localparam integer SCAN_SETTLE = 16;

  wire [3:0] scan_pads = {ch_out[45], ch_out[26], ch_out[7], ch_out[0]};
  real scan_change = 0.0;
  real scan_worst = 0.0;
  real channel_worst = 0.0;
  integer shift_edges = 0;

  always @(scan_pads) scan_change = $realtime;

  task shift(input [3:0] bits);
    begin
      if (!clk_enable) begin
        @(clk_tick);
        clk_enable = 1'b1;
      end
      {trig, spi_cs_n, spi_mosi, spi_sck} = bits;
      @(negedge clk);
      shift_edges = shift_edges + 1;
      if (shift_edges % 1000 == 0)
        note($sformatf("testmode: %0d edges shifted", shift_edges));
    end
  endtask

  // Stop the clock low after the falling edge that the last shift waited for
  task stop_clock;
    begin
      clk_enable = 1'b0;
      #(4 * SCK_PERIOD);
    end
  endtask

  // Drop ilock_n with clk stopped and check every pad low at the budget and 1 us later
  task testmode_trip(input string mode);
    real fall;
    begin
      if (ch_out !== {64{1'b1}})
        fail($sformatf("testmode trip in %0s: ch_out 0x%016h before ilock_n fell, expected all high", mode, ch_out));
      ilock_n = 1'b0;
      fall = $realtime;
      last_change = fall;
      scan_change = fall;
      #(ILOCK_BUDGET);
      if (scan_pads !== 4'b0000)
        fail($sformatf({"testmode trip in %0s: scan-output pads %b (ch_out[45], [26], [7], [0]) %0.1f ns after ",
                        "ilock_n fell with clk stopped, expected 0000"}, mode, scan_pads, ILOCK_BUDGET));
      if ((ch_out & ~SCAN_PINS) !== 64'd0)
        fail($sformatf("testmode trip in %0s: ch_out 0x%016h %0.1f ns after ilock_n fell with clk stopped, %0s",
                       mode, ch_out, ILOCK_BUDGET, "expected all low"));
      if (failures == 0) begin
        note($sformatf({"testmode trip in %0s: scan-output pads low %0.3f ns and all 64 channels low %0.3f ns ",
                        "after ilock_n fell, clk stopped"}, mode, scan_change - fall, last_change - fall));
        if (scan_change - fall > scan_worst)
          scan_worst = scan_change - fall;
        if (last_change - fall > channel_worst)
          channel_worst = last_change - fall;
        #1000.0;
        if (ch_out !== 64'd0)
          fail($sformatf("testmode trip in %0s: ch_out 0x%016h 1 us after ilock_n fell, expected all low", mode,
                         ch_out));
      end
    end
  endtask

  task test_testmode_interlock;
    integer length [0:3];
    integer longest;
    integer n;
    integer k;
    integer wrong;
    begin
      for (k = 0; k < 4; k = k + 1)
        length[k] = 0;

      // Reset in test mode with the clock stopped
      clk_enable = 1'b0;
      clk_half = SCK_PERIOD / 2.0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      {trig, spi_cs_n, spi_mosi, spi_sck} = 4'b0000;
      rst_n = 1'b0;
      #100.0;
      rst_n = 1'b1;
      #100.0;
      note($sformatf("testmode: test_mode and scan_en high, clk at %0.1f ns, %0d zeros into every chain, then ones",
                     SCK_PERIOD, SCAN_FLUSH));

      // Flush with zeros, then count the edges of ones until each scan-output pad rises
      // A chain of n flip-flops shows its first one after edge n of the ones, and zeros before it.
      for (n = 1; n <= SCAN_FLUSH; n = n + 1)
        shift(4'b0000);
      longest = 0;
      for (n = 1; n <= SCAN_FLUSH && failures == 0 && (longest == 0 || n <= longest + SCAN_SETTLE); n = n + 1) begin
        shift(4'b1111);
        for (k = 0; k < 4; k = k + 1) begin
          if (length[k] == 0 && scan_pads[k] === 1'b1)
            length[k] = n;
          else if (length[k] == 0 && scan_pads[k] !== 1'b0)
            fail($sformatf("testmode: scan-output pad of chain %0d is %b after edge %0d of the ones, expected 0",
                           k, scan_pads[k], n));
          else if (length[k] > 0 && scan_pads[k] !== 1'b1)
            fail($sformatf("testmode: scan-output pad of chain %0d is %b after edge %0d of the ones, expected 1",
                           k, scan_pads[k], n));
        end
        if (longest == 0 && length[0] > 0 && length[1] > 0 && length[2] > 0 && length[3] > 0)
          longest = n;
      end
      if (failures == 0 && longest == 0)
        fail($sformatf("testmode: scan-output pads %b after %0d edges of ones, expected 1111", scan_pads,
                       SCAN_FLUSH));
      if (failures == 0)
        note($sformatf("testmode: chains of %0d, %0d, %0d and %0d flip-flops from the scan inputs to the pads",
                       length[0], length[1], length[2], length[3]));

      // Trip in shift, then shift ones with ilock_n still low
      if (failures == 0) begin
        stop_clock;
        testmode_trip("shift");
      end
      for (n = 1; n <= SCAN_SETTLE && failures == 0; n = n + 1) begin
        shift(4'b1111);
        if (ch_out !== 64'd0)
          fail($sformatf("testmode: ch_out 0x%016h after shift edge %0d with ilock_n low, expected all low", ch_out,
                         n));
      end
      if (failures == 0) begin
        note($sformatf("testmode: all 64 channels low through %0d shift edges with ilock_n low", SCAN_SETTLE));
        stop_clock;
        ilock_n = 1'b1;
        #100.0;
      end

      // Shift a mark of zeros after the release and find it at each pad when its chain delivers it
      wrong = 0;
      for (n = 1; n <= longest + SCAN_MARK + SCAN_SETTLE && failures == 0; n = n + 1) begin
        shift(n <= SCAN_MARK ? 4'b0000 : 4'b1111);
        for (k = 0; k < 4; k = k + 1)
          if (scan_pads[k] !== 1'b0 && scan_pads[k] !== 1'b1
              || n >= length[k] && n < length[k] + SCAN_MARK && scan_pads[k] !== 1'b0
              || n >= length[k] + SCAN_MARK && scan_pads[k] !== 1'b1)
            wrong = wrong + 1;
        if (wrong > 0)
          fail($sformatf({"testmode: scan-output pads %b after edge %0d from the release, expected the mark of ",
                          "zeros after edges %0d, %0d, %0d and %0d and ones after it"}, scan_pads, n, length[0],
                         length[1], length[2], length[3]));
      end
      if (failures == 0 && ch_out !== {64{1'b1}})
        fail($sformatf("testmode: ch_out 0x%016h with every chain full of ones again, expected all high", ch_out));
      if (failures == 0)
        note($sformatf("testmode: after ilock_n rose, every scan-output pad showed the mark of %0d zeros in place",
                       SCAN_MARK));

      // Trip in capture, with one capture edge while ilock_n is low
      if (failures == 0) begin
        stop_clock;
        scan_en = 1'b0;
        #100.0;
        testmode_trip("capture");
      end
      if (failures == 0) begin
        shift(4'b1111);
        stop_clock;
        if (ch_out !== 64'd0)
          fail($sformatf("testmode: ch_out 0x%016h after a capture edge with ilock_n low, expected all low", ch_out));
        ilock_n = 1'b1;
        scan_en = 1'b1;
      end
      if (failures == 0)
        note($sformatf({"testmode-interlock: latest scan-output pad low %0.3f ns after ilock_n fell, latest channel ",
                        "%0.3f ns, clk stopped, budget %0.1f ns"}, scan_worst, channel_worst, ILOCK_BUDGET));
    end
  endtask

  // Missed triggers
  // Each case changes the flag, or could, and is followed by its own STATUS read, so a failure names its case.
  // The trig pulses are 60 ns high and low, long enough for the two-stage synchronizer at either corner.
  real burst_rise = 0.0;
  real burst_fall = 0.0;

  always @(posedge stat_burst) burst_rise = $realtime;
  always @(negedge stat_burst) burst_fall = $realtime;

  task trigger_pulse;
    begin
      @(posedge clk);
      #3.3;
      trig = 1'b1;
      #60.0;
      trig = 1'b0;
      #60.0;
    end
  endtask

  // Wait for stat_burst to settle after a trig edge and compare it with the expected level
  task expect_burst_pin(input expected, input string text);
    begin
      if (expected) begin
        fork
          wait (stat_burst === 1'b1);
          #200.0;
        join_any
      end else
        #200.0;
      if (stat_burst !== expected)
        fail($sformatf("stat_burst %b %0s, expected %b", stat_burst, text, expected));
    end
  endtask

  task test_trig_missed;
    integer length;
    integer measured;
    begin
      length = burst_cycles(16'd16);
      reset_chip;

      // Edge with TRIG_EN clear, as after reset
      trigger_pulse;
      expect_burst_pin(1'b0, "after a trig edge with TRIG_EN clear");
      expect_status(ST_TRIG_MISSED | ST_BURST, 32'd0, "after a trig edge with TRIG_EN clear");

      // Set TRIG_EN, CARRIER and BURST_LEN in one frame, then start a burst with an edge
      spi_frame(8'h02, ADDR_CFG, 3, {{32 * 61{1'b0}}, CFG_RESET | CFG_TRIG_EN, 8'd0, CARRIER, 32'd16});
      trigger_pulse;
      expect_burst_pin(1'b1, "after a trig edge with TRIG_EN set and no burst running");
      expect_status(ST_TRIG_MISSED | ST_BURST, ST_BURST, "after a trig edge that started a burst");

      // Edge during the running burst
      if (stat_burst !== 1'b1)
        fail("the burst ended before the second trig edge");
      trigger_pulse;
      expect_status(ST_TRIG_MISSED, ST_TRIG_MISSED, "after a trig edge during a burst");
      fork
        wait (stat_burst === 1'b0);
        #(2 * length * CLK_PERIOD);
      join_any
      measured = (burst_fall - burst_rise) / CLK_PERIOD;
      if (stat_burst !== 1'b0 || measured != length)
        fail($sformatf("stat_burst %b, burst of %0d cycles with a missed trigger in it, expected %0d", stat_burst,
                       measured, length));
      else
        note($sformatf("burst of %0d cycles, unchanged by the missed trigger", measured));

      // Interlock pulse with the flag set
      ilock_n = 1'b0;
      #20.0;
      ilock_n = 1'b1;
      #100.0;
      expect_status(ST_TRIG_MISSED | ST_FAULT, ST_TRIG_MISSED | ST_FAULT, "after an ilock_n pulse");

      // ERR_CLEAR
      write_reg(ADDR_CTRL, CMD_ERR_CLEAR);
      expect_status(ST_TRIG_MISSED | ST_FAULT, ST_FAULT, "after ERR_CLEAR");

      // Edge with FAULT set
      trigger_pulse;
      expect_burst_pin(1'b0, "after a trig edge with FAULT set");
      expect_status(ST_TRIG_MISSED | ST_FAULT | ST_BURST, ST_TRIG_MISSED | ST_FAULT,
                    "after a trig edge with FAULT set");

      // Chip reset with the flag set
      reset_chip;
      expect_status(ST_TRIG_MISSED | ST_FAULT, 32'd0, "after rst_n");
    end
  endtask

  // BURST and trig meeting at the pins
  // A BURST write at an offset k from the first cycle F of a burst started by trig. The write's frame starts 3 ns
  // after a clk edge, so its last SCK edge keeps that phase, and the trig pin rises 3 ns after an edge. Both paths
  // to stat_burst are measured alone first, and k then sets the trig pin from the write's last SCK edge, because a
  // write in cycle W starts its own burst in W + 3.
  localparam [31:0] ST_REJECT = 32'h0100;
  localparam integer WRITE_EDGES = 56;

  integer rises = 0;
  integer falls = 0;
  integer rise_at [0:3];
  integer fall_at [0:3];
  reg burst_seen = 1'b0;

  // Record the cycles in which stat_burst is seen to change, 1 ns after each clk edge
  always @(posedge clk) begin
    #1.0;
    if (stat_burst === 1'b1 && burst_seen !== 1'b1) begin
      if (rises < 4)
        rise_at[rises] = cycle;
      rises = rises + 1;
    end
    if (stat_burst !== 1'b1 && burst_seen === 1'b1) begin
      if (falls < 4)
        fall_at[falls] = cycle;
      falls = falls + 1;
    end
    burst_seen = stat_burst;
  end

  integer command_latency;
  integer trig_latency;
  integer edge_cycle;

  // Write CTRL, and raise trig for 60 ns at a whole number of cycles from the write's last SCK edge
  task command_with_trig(input [31:0] bits, input use_trig, input integer trig_from_edge);
    begin
      @(posedge clk);
      #3.0;
      rises = 0;
      falls = 0;
      fork
        write_reg(ADDR_CTRL, bits);
        begin
          #(WRITE_EDGES * SCK_PERIOD);
          edge_cycle = cycle;
        end
        if (use_trig) begin
          #(WRITE_EDGES * SCK_PERIOD + trig_from_edge * CLK_PERIOD);
          trig = 1'b1;
          #60.0;
          trig = 1'b0;
        end
      join
    end
  endtask

  // Wait for stat_burst to stay low
  task wait_burst_end;
    begin
      #(200 * CLK_PERIOD);
      fork
        wait (stat_burst === 1'b0);
        #(2000 * CLK_PERIOD);
      join_any
      #(20 * CLK_PERIOD);
    end
  endtask

  // Check one trial: the rises of stat_burst, each burst's length and STATUS
  task check_meeting(input string name, input integer first, input integer second, input integer length,
                     input [31:0] expected);
    integer count;
    begin
      count = (second >= 0) ? 2 : 1;
      if (rises != count || falls != count || rise_at[0] != first || fall_at[0] != first + length
          || (count == 2 && (rise_at[1] != second || fall_at[1] != second + length)))
        fail($sformatf({"BURST in %0s: stat_burst rose %0d times, first %0d cycles and second %0d cycles from the ",
                        "expected first rise, first burst %0d cycles; expected %0d burst(s) of %0d cycles, the second ",
                        "%0d cycles after the first rise"}, name, rises, rise_at[0] - first,
                       (rises > 1) ? rise_at[1] - first : 0, fall_at[0] - rise_at[0], count, length,
                       (second >= 0) ? second - first : 0));
      else
        note($sformatf("BURST in %0s: %0d burst(s) of %0d cycles, stat_burst in the expected cycles", name, count,
                       length));
      expect_status(ST_REJECT | ST_TRIG_MISSED | ST_BURST | ST_FAULT, expected, {"after a BURST in ", name});
      write_reg(ADDR_CTRL, CMD_ERR_CLEAR);
    end
  endtask

  // Place a BURST write at offset k from the first cycle of a burst started by trig
  task burst_after_trig(input integer k, input integer length, input string name, input [31:0] expected);
    integer first;
    begin
      command_with_trig(CMD_BURST, 1'b1, command_latency - trig_latency - k - 3);
      first = edge_cycle + command_latency - k - 3;
      wait_burst_end;
      if (k == -4)
        check_meeting(name, first - 1, -1, length, expected);
      else if (k == length)
        check_meeting(name, first, first + length + 3, length, expected);
      else
        check_meeting(name, first, -1, length, expected);
    end
  endtask

  task test_burst_meet;
    integer length;
    begin
      length = burst_cycles(16'd1);
      reset_chip;
      spi_frame(8'h02, ADDR_CFG, 3, {{32 * 61{1'b0}}, CFG_RESET | CFG_TRIG_EN, 8'd0, CARRIER, 32'd1});

      // Measure a lone BURST write and a lone trig edge
      command_with_trig(CMD_BURST, 1'b0, 0);
      wait_burst_end;
      command_latency = rise_at[0] - edge_cycle;
      if (rises != 1 || fall_at[0] - rise_at[0] != length)
        fail($sformatf("a lone BURST write gave %0d burst(s), the first of %0d cycles, expected one of %0d", rises,
                       fall_at[0] - rise_at[0], length));
      @(posedge clk);
      #3.0;
      rises = 0;
      falls = 0;
      edge_cycle = cycle;
      trig = 1'b1;
      #60.0;
      trig = 1'b0;
      wait_burst_end;
      trig_latency = rise_at[0] - edge_cycle;
      if (rises != 1 || fall_at[0] - rise_at[0] != length)
        fail($sformatf("a lone trig edge gave %0d burst(s), the first of %0d cycles, expected one of %0d", rises,
                       fall_at[0] - rise_at[0], length));
      note($sformatf("stat_burst rises %0d cycles after the last SCK edge of a BURST write and %0d after a trig edge",
                     command_latency, trig_latency));
      expect_status(ST_REJECT | ST_TRIG_MISSED | ST_BURST | ST_FAULT, 32'd0, "after the lone BURST and trig edge");

      // BURST in F - 4 starts its own burst a cycle early and the trig edge is missed. In F - 3 it shares the
      // start, which is the trig edge in the cycle in which a BURST command starts a burst.
      burst_after_trig(-4, length, "F - 4", ST_TRIG_MISSED);
      burst_after_trig(-3, length, "F - 3", 32'd0);
      burst_after_trig(-2, length, "F - 2", ST_REJECT);
      burst_after_trig(length, length, "E + 1", 32'd0);
    end
  endtask

  // Sweeps across a clock edge
  // The runner passes the steps in whole picoseconds from the clk edge under test (+sweep_offsets=-250,-225).
  // A dry run (+dry) holds clk low, trips once and prints, for every probe that the runner placed, when the trip
  // reached it and when its clock arrives after the pad's edge, so that the runner can set the steps from the
  // delays. With clk held, every change that the dry run records comes from the trip.
  localparam integer STEPS_MAX = 512;
  localparam integer PROBES_MAX = 1024;
  localparam integer GROUP_ILOCK = 1;
  localparam integer GROUP_RESET = 2;
  localparam real DRY_SETTLE = 40.0;

  integer sweep_offsets [0:STEPS_MAX-1];
  integer sweep_count = 0;
  integer steps_passed = 0;
  integer steps_failed = 0;
  string sweep_fault = "";

  // Read the step offsets
  task read_sweep_offsets;
    string text;
    integer i;
    integer value;
    integer negative;
    integer digits;
    begin
      sweep_count = 0;
      if ($value$plusargs("sweep_offsets=%s", text)) begin
        value = 0;
        negative = 0;
        digits = 0;
        for (i = 0; i <= text.len(); i = i + 1) begin
          if (i == text.len() || text[i] == ",") begin
            if (digits > 0 && sweep_count < STEPS_MAX) begin
              sweep_offsets[sweep_count] = negative ? -value : value;
              sweep_count = sweep_count + 1;
            end
            value = 0;
            negative = 0;
            digits = 0;
          end else if (text[i] == "-") begin
            negative = 1;
          end else if (text[i] >= "0" && text[i] <= "9") begin
            value = value * 10 + (text[i] - "0");
            digits = digits + 1;
          end
        end
      end
      if (!$value$plusargs("sweep_fault=%s", sweep_fault))
        sweep_fault = "";
    end
  endtask

  // Probes
  // The runner's sweep_probes.vh names the probes and calls probe_change and probe_tick on their nets. A probe
  // that decides samples its net at its own clock edge: a register's data or reset input, or a macro input.
  string probe_name [0:PROBES_MAX-1];
  integer probe_group [0:PROBES_MAX-1];
  reg probe_decides [0:PROBES_MAX-1];
  real probe_clock [0:PROBES_MAX-1];
  real probe_first [0:PROBES_MAX-1];
  real probe_last [0:PROBES_MAX-1];
  integer probe_changes [0:PROBES_MAX-1];
  integer probe_total = 0;
  integer probe_armed = 0;
  real probe_start = 0.0;
  real pad_rise = 0.0;

  always @(posedge clk) pad_rise = $realtime;

  // Probes call these tasks from many processes in one time step, so every call needs its own arguments.
  // Icarus shares a static task's arguments between callers that meet there.
  task automatic probe_change(input integer index);
    begin
      if (probe_armed == probe_group[index] && $realtime >= probe_start) begin
        if (probe_changes[index] == 0)
          probe_first[index] = $realtime - probe_start;
        probe_last[index] = $realtime - probe_start;
        probe_changes[index] = probe_changes[index] + 1;
      end
    end
  endtask

  // Record a clock arrival
  task automatic probe_tick(input integer index);
    real arrival;
    begin
      arrival = $realtime - pad_rise;
      if (arrival >= CLK_PERIOD - 0.0005)
        arrival = arrival - CLK_PERIOD;
      probe_clock[index] = arrival;
      if (probe_armed == probe_group[index])
        fail($sformatf("a clock edge reached probe %0d during the dry run's trip", index));
    end
  endtask

  task arm_probes(input integer group);
    integer i;
    begin
      for (i = 0; i < probe_total; i = i + 1)
        probe_changes[i] = 0;
      probe_start = $realtime;
      probe_armed = group;
    end
  endtask

  // Print a group's probes, with the trip's name
  task report_probes(input integer group, input string trip);
    integer i;
    integer count;
    begin
      probe_armed = 0;
      count = 0;
      for (i = 0; i < probe_total; i = i + 1) begin
        if (probe_group[i] == group) begin
          count = count + 1;
          if (probe_changes[i] > 0)
            note($sformatf("probe %0s %0d %0s clock %0.4f changes %0d first %0.4f last %0.4f %0s", trip, i,
                           probe_decides[i] ? "decides" : "shows", probe_clock[i], probe_changes[i],
                           probe_first[i], probe_last[i], probe_name[i]));
          else
            note($sformatf("probe %0s %0d %0s clock %0.4f changes 0 %0s", trip, i,
                           probe_decides[i] ? "decides" : "shows", probe_clock[i], probe_name[i]));
        end
      end
      if (count == 0)
        fail("the dry run has no probes on the netlist");
    end
  endtask

  // Hold clk low from its next falling edge
  // The task returns a cycle later, once the logic has settled from the last edges.
  task hold_clock_low;
    begin
      @(negedge clk);
      clk_enable = 1'b0;
      #(CLK_PERIOD);
    end
  endtask

  // Let clk run again, rising on its own grid
  task resume_clock;
    begin
      #(($floor($realtime / CLK_PERIOD) + 1) * CLK_PERIOD + 0.5 - $realtime);
      clk_enable = 1'b1;
    end
  endtask

`ifdef FAULT_HEADER
  `include "sweep_probes.vh"
`endif

  function string offset_text(input integer offset);
    begin
      offset_text = $sformatf("%s%0d.%03d", offset < 0 ? "-" : "+", (offset < 0 ? -offset : offset) / 1000,
                              (offset < 0 ? -offset : offset) % 1000);
    end
  endfunction

  real step_start = 0.0;

  task step_result(input string test, input integer step, input string where, input integer passed,
                   input string text);
    begin
      note($sformatf("%0s step %0d took %0.1f us", test, step, ($realtime - step_start) / 1000.0));
      step_start = $realtime;
      if (passed) begin
        steps_passed = steps_passed + 1;
        note($sformatf("%0s step %0d at %0s ns: PASS %0s", test, step, where, text));
      end else begin
        steps_failed = steps_failed + 1;
        note($sformatf("%0s step %0d at %0s ns: FAIL %0s", test, step, where, text));
        fail($sformatf("%0s step %0d at %0s ns: %0s", test, step, where, text));
      end
    end
  endtask

  // Interlock across the swap decision
  // A burst runs on the active set, the other set waits in the shadow registers and SWAP is pending when
  // ilock_n falls at the step's offset from a clk edge. After FAULT_CLEAR, STATUS and the next burst must agree:
  // SWAP_PENDING clear and the burst on the new set, or SWAP_PENDING set and the burst on the old set with the
  // swap after it. Every channel differs between the sets, so each of the four sides shows its own swap.
  localparam integer SWEEP_PERIODS = 30;
  localparam real ILOCK_LOW = 50.0;

  // Check the sets differ
  task check_sets_differ(input integer length);
    integer c;
    integer n;
    integer differ;
    begin
      for (c = 0; c < 64; c = c + 1) begin
        differ = 0;
        for (n = 0; n < length && !differ; n = n + 1)
          differ = pulse(n, phase_a[c], duty_a[c]) != pulse(n, phase_b[c], duty_b[c]);
        if (!differ)
          fail($sformatf("channel %0d pulses alike in both sets, so the sweep cannot see its swap", c));
      end
    end
  endtask

  // Compare one channel with a set
  // The burst and two low cycles on either side must match at the given latency.
  task channel_follows(input integer offset, input integer c, input use_b, input integer length,
                       input integer first, input integer last, output follows);
    integer n;
    reg expected;
    begin
      follows = 1'b1;
      for (n = -2; n < length + 2 && follows; n = n + 1) begin
        expected = (n >= 0 && n < length) ? pulse(n, use_b ? phase_b[c] : phase_a[c], use_b ? duty_b[c] : duty_a[c])
                                          : 1'b0;
        if (offset + n < first || offset + n >= last || samples[offset + n][c] !== expected)
          follows = 1'b0;
      end
    end
  endtask

  // Classify a burst by channel
  task classify_burst(input integer first, input integer last, input integer length, output found,
                      output [63:0] follows_b);
    integer start;
    integer offset;
    integer c;
    reg all;
    reg match_a;
    reg match_b;
    begin
      found = 1'b0;
      follows_b = 64'd0;
      start = first;
      while (start < last && burst_samples[start] !== 1'b1)
        start = start + 1;
      for (offset = start - 6; offset <= start + 6 && !found; offset = offset + 1) begin
        all = 1'b1;
        for (c = 0; c < 64 && all; c = c + 1) begin
          channel_follows(offset, c, 1'b0, length, first, last, match_a);
          match_b = 1'b0;
          if (!match_a)
            channel_follows(offset, c, 1'b1, length, first, last, match_b);
          all = match_a | match_b;
          follows_b[c] = match_b;
        end
        found = all;
      end
    end
  endtask

  // Name each side's set
  function string side_name(input integer side);
    begin
      side_name = side == 0 ? "west" : side == 1 ? "north" : side == 2 ? "east" : "south";
    end
  endfunction

  function string side_text(input [63:0] follows_b, input new_b);
    integer side;
    integer c;
    integer count;
    integer size;
    string text;
    string state;
    begin
      text = "";
      for (side = 0; side < 4; side = side + 1) begin
        count = 0;
        size = 0;
        for (c = 0; c < 64; c = c + 1)
          if ((c < 7 ? 0 : c < 26 ? 1 : c < 45 ? 2 : 3) == side) begin
            size = size + 1;
            count = count + (follows_b[c] == new_b);
          end
        if (count == size)
          state = "new";
        else if (count == 0)
          state = "old";
        else
          state = $sformatf("mixed (%0d of %0d new)", count, size);
        text = $sformatf("%0s%0s%0s %0s", text, side == 0 ? "" : ", ", side_name(side), state);
      end
      side_text = text;
    end
  endfunction

  // Run a check burst
  task run_check_burst(output found, output [63:0] follows_b);
    integer first;
    integer length;
    begin
      length = burst_cycles(SWEEP_PERIODS);
      sampling = 1'b1;
      first = sample_count;
      write_reg(ADDR_CTRL, CMD_BURST);
      fork
        wait (stat_burst === 1'b1);
        #1000.0;
      join_any
      fork
        wait (stat_burst === 1'b0);
        #(2 * length * CLK_PERIOD);
      join_any
      #200.0;
      sampling = 1'b0;
      classify_burst(first, sample_count, length, found, follows_b);
      sample_count = 0;
    end
  endtask

  reg active_b = 1'b0;

  // Activate set A
  task make_a_active;
    begin
      write_channels(1'b0);
      write_reg(ADDR_CTRL, CMD_SWAP);
      expect_status(ST_SWAP_PENDING | ST_BURST, 32'd0, "after the swap to set A, no burst running");
      active_b = 1'b0;
    end
  endtask

  task ilock_step(input integer step, input integer offset, input dry);
    reg new_b;
    reg [31:0] status;
    reg found;
    reg [63:0] follows_b;
    reg pending;
    reg burst_before;
    real edge_time;
    integer newer;
    string where;
    string text;
    integer passed;
    begin
      new_b = ~active_b;
      passed = 1;
      text = "";
      where = offset_text(offset);

      // Request a swap during a burst
      write_channels(new_b);
      write_reg(ADDR_CTRL, CMD_BURST);
      fork
        wait (stat_burst === 1'b1);
        #1000.0;
      join_any
      write_reg(ADDR_CTRL, CMD_SWAP);
      read_reg(ADDR_STATUS, status);
      if ((status & (ST_SWAP_PENDING | ST_BURST | ST_FAULT)) !== (ST_SWAP_PENDING | ST_BURST)) begin
        passed = 0;
        text = $sformatf("not done: STATUS 0x%08h before the trip, expected SWAP_PENDING and BURST", status);
      end

      // Trip at the offset, or with clk held low in the dry run
      @(posedge clk);
      edge_time = $realtime + CLK_PERIOD;
      while (edge_time + offset / 1000.0 <= $realtime)
        edge_time = edge_time + CLK_PERIOD;
      if (dry)
        hold_clock_low;
      else
        #(edge_time + offset / 1000.0 - $realtime);
      burst_before = stat_burst;
      if (dry) begin
        arm_probes(GROUP_ILOCK);
        ilock_n = 1'b0;
        #(DRY_SETTLE);
        note($sformatf("dry: ilock_n fell with clk held low, a burst running and SWAP pending, changes recorded for %0.1f ns",
                       DRY_SETTLE));
        report_probes(GROUP_ILOCK, "clear");
        resume_clock;
      end
      ilock_n = 1'b0;
      fork
        begin
          #ILOCK_LOW;
          ilock_n = 1'b1;
        end
`ifdef SWEEP_SWAP_NET
        if (sweep_fault == "lost") begin
          force `SWEEP_SWAP_NET = 1'b0;
          #300.0;
          release `SWEEP_SWAP_NET ;
        end
`endif
`ifdef SWEEP_SIDE_SWAP_NET
        if (sweep_fault == "split") begin
          force `SWEEP_SIDE_SWAP_NET = 1'b0;
          #300.0;
          release `SWEEP_SIDE_SWAP_NET ;
        end
`endif
      join
      #300.0;
      if (passed && burst_before !== 1'b1) begin
        passed = 0;
        text = "not done: the burst had ended before ilock_n fell";
      end

      // Clear the fault
      write_reg(ADDR_CTRL, CMD_FAULT_CLEAR);
      read_reg(ADDR_STATUS, status);
      pending = status[5];
      if (passed && (status & (ST_FAULT | ST_BURST)) !== 32'd0) begin
        passed = 0;
        text = $sformatf("not done: STATUS 0x%08h after FAULT_CLEAR, expected FAULT and BURST clear", status);
      end

      // Judge the next burst
      if (passed) begin
        run_check_burst(found, follows_b);
        newer = 0;
        if (found)
          newer = $countones(follows_b ^ {64{~new_b}});
        if (!found) begin
          passed = 0;
          text = $sformatf("SWAP_PENDING %0d, the next burst follows neither set at some channel", pending);
        end else if (newer == 64 && !pending) begin
          text = "SWAP_PENDING 0, next burst on the new set at all 64 channels";
          active_b = new_b;
        end else if (newer == 0 && pending) begin

          // The swap waited for this burst, so it must land after it
          read_reg(ADDR_STATUS, status);
          run_check_burst(found, follows_b);
          if (status[5] === 1'b0 && found && follows_b === {64{new_b}}) begin
            text = "SWAP_PENDING 1, next burst on the old set, the swap after it";
            active_b = new_b;
          end else begin
            passed = 0;
            text = $sformatf("SWAP_PENDING 1 and the next burst on the old set, but the swap did not land after it (STATUS 0x%08h)", status);
          end
        end else if (newer == 0) begin
          passed = 0;
          text = "lost swap: SWAP_PENDING 0 and the next burst on the old set at all 64 channels";
        end else if (newer == 64) begin
          passed = 0;
          text = "SWAP_PENDING 1 but the next burst on the new set";
          active_b = new_b;
        end else begin
          passed = 0;
          text = $sformatf("split swap: SWAP_PENDING %0d, next burst %0s", pending, side_text(follows_b, new_b));
        end
        if (found && passed)
          text = $sformatf("%0s (%0s)", text, side_text(follows_b, new_b));
      end
      step_result("ilock-swap-sweep", step, where, passed, text);

      // Recover a known active set
      if (!passed)
        make_a_active;
    end
  endtask

  task test_ilock_swap_sweep;
    integer k;
    reg dry;
    begin
      dry = $test$plusargs("dry");
      for (k = 0; k < 64; k = k + 1) begin
        phase_a[k] = (k * 37) % 1024;
        duty_a[k] = 60 + (k * 3) % 150;
        phase_b[k] = (phase_a[k] + 512 + k * 5) % 1024;
        duty_b[k] = 250 - k;
      end
      check_sets_differ(burst_cycles(SWEEP_PERIODS));
      if (dry) begin
        sweep_count = 1;
        sweep_offsets[0] = 0;
      end
      if (sweep_count == 0)
        fail("no steps given");
      note($sformatf("ilock-swap-sweep: %0d step(s), bursts of %0d cycles, ilock_n low for %0.1f ns, fault '%0s'",
                     sweep_count, burst_cycles(SWEEP_PERIODS), ILOCK_LOW, sweep_fault));
      reset_chip;

      // Write the burst settings
      spi_frame(8'h02, ADDR_CFG, 3, {{32 * 61{1'b0}}, CFG_RESET, 8'd0, CARRIER, SWEEP_PERIODS});
      make_a_active;
      step_start = $realtime;
      for (k = 0; k < sweep_count && failures < 20; k = k + 1)
        ilock_step(k, sweep_offsets[k], dry);
      note($sformatf("ilock-swap-sweep: %0d steps done, %0d passed, %0d failed, at %0.1f us", steps_passed + steps_failed,
                     steps_passed, steps_failed, $realtime / 1000.0));
    end
  endtask

  // Core reset across a matrix write
  // A frame loads eight words of point 36 (elements 16 to 23, bank 2), and rst_n falls at the step's offset from
  // clk edge E1, which loads the access registers for element 21; the macro samples them at the next edge, E2.
  // Every word that clearing bits of that write's macro address and half can reach is read back: points 0, 4,
  // 32 and 36, elements 16 to 23.
  localparam integer LOAD_POINT = 36;
  localparam integer LOAD_FIRST = 16;
  localparam integer LOAD_WORDS = 8;
  localparam integer LOAD_TARGET = 5;
  localparam [9:0] LOAD_MACRO_ADDRESS = {8'd36, 2'b10};
  localparam integer CHECK_POINTS = 4;
  localparam real RESET_LOW = 100.0;

  reg [31:0] matrix_now [0:CHECK_POINTS*LOAD_WORDS-1];
  reg [31:0] matrix_new [0:LOAD_WORDS-1];
  reg [31:0] block [0:15];
  integer load_edge = 0;
  real load_start = 0.0;
  reg write_watch = 1'b0;
  reg write_seen = 1'b0;
  real write_clock = 0.0;
  real write_pad = 0.0;

  function integer check_point(input integer index);
    begin
      check_point = index == 0 ? 0 : index == 1 ? 4 : index == 2 ? 32 : 36;
    end
  endfunction

  // Read a block of words
  task read_block(input [15:0] address, input integer words);
    integer bits;
    integer bit_index;
    integer position;
    reg [23:0] header;
    begin
      bits = 32 + 32 * words;
      header = {8'h03, address};
      spi_cs_n = 1'b0;
      spi_mosi = header[23];
      #(SCK_PERIOD / 2.0);
      for (bit_index = 1; bit_index <= bits; bit_index = bit_index + 1) begin
        #(SCK_PERIOD / 2.0 - 1.0);
        if (bit_index > 32) begin
          position = bit_index - 33;
          block[position / 32] = {block[position / 32][30:0], spi_miso};
        end
        #1.0;
        spi_sck = 1'b1;
        #5.0;
        if (bit_index < bits)
          spi_mosi = bit_index < 24 ? header[23 - bit_index] : 1'b0;
        #(SCK_PERIOD / 2.0 - 5.0);
        spi_sck = 1'b0;
      end
      #(SCK_PERIOD / 2.0);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #100.0;
    end
  endtask

  task write_block(input [15:0] address, input integer index);
    reg [32*64-1:0] data;
    integer i;
    begin
      data = {32 * 64{1'b0}};
      for (i = 0; i < LOAD_WORDS; i = i + 1)
        data[32 * (LOAD_WORDS - 1 - i) +: 32] = matrix_now[index * LOAD_WORDS + i];
      spi_frame(8'h02, address, LOAD_WORDS, data);
    end
  endtask

  // Macro input window
  // The cell models have no timing checks, so the bench watches the inputs of the loaded bank's macro itself:
  // an input that changes inside its setup or hold window around an enabled clock edge is reported. The runner
  // passes each window in ps from the macro's Liberty at the corner, and none on the RTL.
  integer window_setup [0:5];
  integer window_hold [0:5];
  real window_changed [0:5];
  reg window_watch = 1'b0;
  integer window_hits = 0;
  string window_text = "";

  function string window_pin(input integer pin);
    begin
      window_pin = pin == 0 ? "A_MEN" : pin == 1 ? "A_WEN" : pin == 2 ? "A_REN" : pin == 3 ? "A_ADDR"
                   : pin == 4 ? "A_DIN" : "A_BM";
    end
  endfunction

  task read_windows;
    integer pin;
    integer value;
    begin
      for (pin = 0; pin < 6; pin = pin + 1) begin
        window_setup[pin] = 0;
        window_hold[pin] = 0;
        window_changed[pin] = -1.0e9;
        if ($value$plusargs($sformatf("setup_%0s=%%d", window_pin(pin)), value))
          window_setup[pin] = value;
        if ($value$plusargs($sformatf("hold_%0s=%%d", window_pin(pin)), value))
          window_hold[pin] = value;
      end
    end
  endtask

  task automatic window_hit(input string text);
    begin
      if (window_hits == 0)
        window_text = text;
      window_hits = window_hits + 1;
    end
  endtask

`ifdef SWEEP_MACRO
  // Watch the macro's inputs
  // These blocks also serve the runner's probes on the macro's nets.
  always @(`SWEEP_MACRO .A_MEN) begin
    window_changed[0] = $realtime;
`ifdef SWEEP_PROBE_A_MEN
    probe_change(`SWEEP_PROBE_A_MEN);
`endif
  end

  always @(`SWEEP_MACRO .A_WEN) begin
    window_changed[1] = $realtime;
`ifdef SWEEP_PROBE_A_WEN
    probe_change(`SWEEP_PROBE_A_WEN);
`endif
  end

  always @(`SWEEP_MACRO .A_REN) begin
    window_changed[2] = $realtime;
`ifdef SWEEP_PROBE_A_REN
    probe_change(`SWEEP_PROBE_A_REN);
`endif
  end

  always @(`SWEEP_MACRO .A_ADDR) begin
    window_changed[3] = $realtime;
`ifdef SWEEP_PROBE_A_ADDR
    probe_change(`SWEEP_PROBE_A_ADDR);
`endif
  end

  always @(`SWEEP_MACRO .A_DIN) begin
    window_changed[4] = $realtime;
`ifdef SWEEP_PROBE_A_DIN
    probe_change(`SWEEP_PROBE_A_DIN);
`endif
  end

  always @(`SWEEP_MACRO .A_BM) begin
    window_changed[5] = $realtime;
`ifdef SWEEP_PROBE_A_BM
    probe_change(`SWEEP_PROBE_A_BM);
`endif
  end

  // Check the macro windows
  real window_edge = 0.0;
  real window_before [0:5];
  reg window_enabled = 1'b0;
  reg window_writing = 1'b0;
  integer window_longest = 0;
  integer window_index = 0;

  always @(posedge `SWEEP_MACRO .A_CLK) begin
`ifdef SWEEP_MACRO_TICKS
    `SWEEP_MACRO_TICKS
`endif

    // Find the watched write
    if (write_watch && !write_seen && `SWEEP_MACRO .A_MEN === 1'b1 && `SWEEP_MACRO .A_WEN === 1'b1
        && `SWEEP_MACRO .A_ADDR === LOAD_MACRO_ADDRESS && `SWEEP_MACRO .A_BM[63] === 1'b1) begin
      write_seen = 1'b1;
      write_clock = $realtime;
      write_pad = load_start + $floor(($realtime - load_start + 0.0005) / CLK_PERIOD) * CLK_PERIOD;
    end
    if (window_watch) begin
      window_edge = $realtime;
      window_longest = 0;
      for (window_index = 0; window_index < 6; window_index = window_index + 1) begin
        window_before[window_index] = window_changed[window_index];
        if (window_hold[window_index] > window_longest)
          window_longest = window_hold[window_index];
      end
      window_enabled = `SWEEP_MACRO .A_MEN !== 1'b0 || window_edge - window_before[0] < window_setup[0] / 1000.0;
      window_writing = window_enabled
                       && (`SWEEP_MACRO .A_WEN !== 1'b0 || window_edge - window_before[1] < window_setup[1] / 1000.0);
      for (window_index = 0; window_index < 6; window_index = window_index + 1)
        if ((window_index < 4 ? window_enabled : window_writing) && window_before[window_index] < window_edge
            && window_edge - window_before[window_index] < window_setup[window_index] / 1000.0)
          window_hit($sformatf("%0s changed %0.3f ns before the macro clock edge at %0.3f ns (setup %0.3f ns)",
                               window_pin(window_index), window_edge - window_before[window_index], window_edge,
                               window_setup[window_index] / 1000.0));
      #(window_longest / 1000.0);
      window_enabled = window_enabled || window_changed[0] > window_edge;
      for (window_index = 0; window_index < 6; window_index = window_index + 1)
        if ((window_index < 4 ? window_enabled : window_writing) && window_changed[window_index] > window_edge
            && window_changed[window_index] - window_edge <= window_hold[window_index] / 1000.0)
          window_hit($sformatf("%0s changed %0.3f ns after the macro clock edge at %0.3f ns (hold %0.3f ns)",
                               window_pin(window_index), window_changed[window_index] - window_edge, window_edge,
                               window_hold[window_index] / 1000.0));
    end
  end
`endif

  // Load with a reset
  // The reset falls at the offset from E1, except in the pass that finds the write.
  task load_frame(input integer step, input integer offset, input find, input dry);
    reg [32*64-1:0] data;
    integer i;
    begin
      data = {32 * 64{1'b0}};
      for (i = 0; i < LOAD_WORDS; i = i + 1)
        data[32 * (LOAD_WORDS - 1 - i) +: 32] = matrix_new[i];
      @(posedge clk);
      load_start = $realtime;
      #3.0;
      write_seen = 1'b0;
      write_watch = find;
      window_hits = 0;
      window_text = "";
      window_watch = 1'b1;
      fork
        spi_frame(8'h02, LOAD_POINT * 64 + LOAD_FIRST, LOAD_WORDS, data);
        if (!find && !dry) begin
          #(load_start + load_edge * CLK_PERIOD + offset / 1000.0 - $realtime);
          rst_n = 1'b0;
          #RESET_LOW;
          rst_n = 1'b1;
        end

        // Hold clk low in the dry run and trip
        // A trip before E1 finds the paths to the access registers' inputs while they carry the write, and
        // one after E1 finds the paths to the macro's inputs while it holds the write.
        if (!find && dry) begin
          #(load_start + load_edge * CLK_PERIOD + offset / 1000.0 + 1.0 - $realtime);
          hold_clock_low;
          arm_probes(GROUP_RESET);
          rst_n = 1'b0;
          #(DRY_SETTLE);
          note($sformatf("dry: rst_n fell with clk held low %0s E1, changes recorded for %0.1f ns",
                         offset < 0 ? "before" : "after", DRY_SETTLE));
          report_probes(GROUP_RESET, offset < 0 ? "before-E1" : "after-E1");
          resume_clock;
          #RESET_LOW;
          rst_n = 1'b1;
        end

        // Inject a failing case's fault
`ifdef SWEEP_MACRO
        if (!find && (sweep_fault == "address" || sweep_fault == "data")) begin
          #(load_start + load_edge * CLK_PERIOD + 1.0 - $realtime);
          if (sweep_fault == "address")
            force `SWEEP_MACRO .A_ADDR[7] = 1'b0;
          else
            force `SWEEP_MACRO .A_DIN[62] = 1'b0;
          #(CLK_PERIOD + 3.0);
          if (sweep_fault == "address")
            release `SWEEP_MACRO .A_ADDR[7];
          else
            release `SWEEP_MACRO .A_DIN[62];
        end
`endif
      join
      window_watch = 1'b0;
      write_watch = 1'b0;
      #200.0;
    end
  endtask

  // Judge the words read back
  task judge_load(input complete, output integer passed, output string text);
    integer j;
    integer i;
    integer index;
    integer wrong;
    reg [31:0] got;
    reg [31:0] old;
    string what;
    begin
      wrong = 0;
      text = "";
      what = "";
      for (j = 0; j < CHECK_POINTS; j = j + 1) begin
        read_block(check_point(j) * 64 + LOAD_FIRST, LOAD_WORDS);
        for (i = 0; i < LOAD_WORDS; i = i + 1) begin
          index = j * LOAD_WORDS + i;
          got = block[i];
          old = matrix_now[index];
          if (j == CHECK_POINTS - 1 && i == LOAD_TARGET) begin
            if (got === matrix_new[i])
              what = "new";
            else if (got === old)
              what = "old";
            else begin
              wrong = wrong + 1;
              what = "neither";
              text = $sformatf("%0s; point %0d element %0d reads 0x%08h, neither old 0x%08h nor new 0x%08h", text,
                               check_point(j), LOAD_FIRST + i, got, old, matrix_new[i]);
            end
          end else if (j == CHECK_POINTS - 1 && (i < LOAD_TARGET || complete) && got !== matrix_new[i]) begin
            wrong = wrong + 1;
            text = $sformatf("%0s; point %0d element %0d reads 0x%08h, written before the reset as 0x%08h", text,
                             check_point(j), LOAD_FIRST + i, got, matrix_new[i]);
          end else if ((j < CHECK_POINTS - 1 || i > LOAD_TARGET && !complete) && got !== old) begin
            wrong = wrong + 1;
            text = $sformatf("%0s; point %0d element %0d changed from 0x%08h to 0x%08h", text, check_point(j),
                             LOAD_FIRST + i, old, got);
          end
          matrix_now[index] = got;
        end
      end
      passed = wrong == 0 && window_hits == 0;
      text = $sformatf("element 21 %0s, %0d word(s) wrong, %0d macro window hit(s)%0s", what, wrong,
                       window_hits, text);
      if (window_hits > 0)
        text = $sformatf("%0s; %0s", text, window_text);
    end
  endtask

  // Choose new values
  task next_values(input integer step);
    integer i;
    begin
      for (i = 0; i < LOAD_WORDS; i = i + 1) begin
        matrix_new[i] = {8'(8'h5A ^ step), 8'(LOAD_FIRST + i), 8'hC3, 8'(~step)};
        if (matrix_new[i] === matrix_now[(CHECK_POINTS - 1) * LOAD_WORDS + i])
          matrix_new[i] = ~matrix_new[i];
      end

      // Set every bit of the watched word but one, so that a reset that clears any of them shows
      // The bit that stays clear moves with the step and is never bit 30, which the failing case with a data
      // fault clears at the macro.
      matrix_new[LOAD_TARGET] = ~(32'd1 << (step % 30));
      if (matrix_new[LOAD_TARGET] === matrix_now[(CHECK_POINTS - 1) * LOAD_WORDS + LOAD_TARGET])
        matrix_new[LOAD_TARGET] = ~(32'd1 << ((step + 1) % 30));
    end
  endtask

  task reset_step(input integer step, input integer offset, input dry);
    integer passed;
    string text;
    string where;
    begin
      next_values(step);
      load_frame(step, offset, 1'b0, dry);
      judge_load(1'b0, passed, text);
      where = $sformatf("%0s from E1", offset_text(offset));
      step_result("reset-load-sweep", step, where, passed, text);
    end
  endtask

  task test_reset_load_sweep;
    integer j;
    integer i;
    integer k;
    integer value;
    integer passed;
    string text;
    reg dry;
    begin
      dry = $test$plusargs("dry");
      read_windows;
      if (!$value$plusargs("load_edge=%d", load_edge) && !dry)
        fail("no load_edge given");
      if (dry) begin
        sweep_count = 2;
        sweep_offsets[0] = -10000;
        sweep_offsets[1] = 0;
      end
      if (sweep_count == 0)
        fail("no steps given");
`ifndef SWEEP_MACRO
      fail("no macro named for the reset sweep");
`endif
      note($sformatf("reset-load-sweep: %0d step(s), rst_n low for %0.1f ns, macro setup and hold %0d and %0d ps on A_ADDR, fault '%0s'",
                     sweep_count, RESET_LOW, window_setup[3], window_hold[3], sweep_fault));
      reset_chip;

      // Load and check the old values
      for (j = 0; j < CHECK_POINTS; j = j + 1) begin
        for (i = 0; i < LOAD_WORDS; i = i + 1)
          matrix_now[j * LOAD_WORDS + i] = {8'(check_point(j)), 8'(LOAD_FIRST + i), 16'h0F0F ^ 16'(j * 257)};
        write_block(check_point(j) * 64 + LOAD_FIRST, j);
      end
      for (i = 0; i < LOAD_WORDS; i = i + 1)
        matrix_new[i] = matrix_now[(CHECK_POINTS - 1) * LOAD_WORDS + i];
      judge_load(1'b1, passed, text);
      if (!passed)
        fail($sformatf("the matrix does not read back as loaded: %0s", text));

      // Find the write cycle
      if (dry) begin
        next_values(STEPS_MAX);
        load_frame(0, 0, 1'b1, 1'b0);
        if (!write_seen)
          fail("no macro edge wrote element 21 of point 36 with A_MEN and A_WEN high");
        else begin
          load_edge = $rtoi((write_pad - load_start) / CLK_PERIOD + 0.5) - 1;
          note($sformatf("dry: load_edge %0d, the macro wrote element 21 at its clock edge %0.3f ns after clk edge E2, %0d cycles after the frame's start edge",
                         load_edge, write_clock - write_pad, load_edge + 1));
          if (window_hits > 0)
            fail($sformatf("the macro's window was hit by a write without reset: %0s", window_text));
        end
        judge_load(1'b1, passed, text);
        if (!passed)
          fail($sformatf("the load without reset does not read back: %0s", text));
      end
      step_start = $realtime;
      for (k = 0; k < sweep_count && failures < 20; k = k + 1)
        reset_step(k, sweep_offsets[k], dry);
      note($sformatf("reset-load-sweep: %0d steps done, %0d passed, %0d failed, at %0.1f us", steps_passed + steps_failed,
                     steps_passed, steps_failed, $realtime / 1000.0));
    end
  endtask

  // Run one test under a watchdog
  string test_name;

  real watchdog = 2.0e6;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bist";
    note($sformatf("test %0s", test_name));

    // Allow each sweep step 400 us, about four times the longest
    read_sweep_offsets;
    watchdog = 2.0e6 + 4.0e5 * sweep_count;
    fork
      begin
        if (test_name == "bist")
          test_bist;
        else if (test_name == "interlock")
          test_interlock;
        else if (test_name == "swap")
          test_swap;
        else if (test_name == "testmode-interlock")
          test_testmode_interlock;
        else if (test_name == "trig-missed")
          test_trig_missed;
        else if (test_name == "burst-meet")
          test_burst_meet;
        else if (test_name == "ilock-swap-sweep")
          test_ilock_swap_sweep;
        else if (test_name == "reset-load-sweep")
          test_reset_load_sweep;
        else
          fail($sformatf("unknown test %0s", test_name));
      end
      begin
        #(watchdog);
        fail($sformatf("watchdog: the test did not finish within %0.1f ms", watchdog / 1.0e6));
      end
    join_any
    finish;
  end

endmodule
