// Bhangradrum-HFC top-level testbench

`timescale 1ns/1ps

module bhangradrum_tb;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h4000;
  localparam logic [15:0] ADDR_CTRL = 16'h4001;
  localparam logic [15:0] ADDR_CFG = 16'h4002;
  localparam logic [15:0] ADDR_CARRIER = 16'h4003;
  localparam logic [15:0] ADDR_BURST_LEN = 16'h4004;
  localparam logic [15:0] ADDR_STATUS = 16'h4005;
  localparam logic [15:0] ADDR_ITER_CYCLES = 16'h4006;
  localparam logic [15:0] ADDR_FOCUS = 16'h4010;
  localparam logic [15:0] ADDR_WEIGHT = 16'h4020;
  localparam logic [15:0] ADDR_MAGNITUDE = 16'h4030;
  localparam logic [15:0] ADDR_PHASE = 16'h4040;
  localparam logic [15:0] ADDR_CHANNEL = 16'h4080;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h4248_0004;
  localparam logic [31:0] CFG_RESET = 32'h0000_0110;
  localparam logic [31:0] CARRIER_RESET = 32'd503316;
  localparam logic [31:0] BURST_LEN_RESET = 32'd16;
  localparam logic [31:0] WEIGHT_RESET = 32'd32768;

  // Register masks
  localparam logic [31:0] CFG_MASK = 32'h0003_FF1F;
  localparam logic [31:0] CARRIER_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] BURST_LEN_MASK = 32'h0000_FFFF;
  localparam logic [31:0] FOCUS_MASK = 32'hFFFF_00FF;
  localparam logic [31:0] CHANNEL_MASK = 32'h00FF_03FF;
  localparam logic [31:0] CFG_TRIG_EN = 32'h0001_0000;
  localparam logic [31:0] CFG_AUTO_APPLY = 32'h0002_0000;

  // Command bits
  localparam logic [31:0] CMD_SOLVE = 32'h01;
  localparam logic [31:0] CMD_INIT = 32'h02;
  localparam logic [31:0] CMD_BURST = 32'h04;
  localparam logic [31:0] CMD_SWAP = 32'h08;
  localparam logic [31:0] CMD_APPLY = 32'h10;
  localparam logic [31:0] CMD_BIST = 32'h20;
  localparam logic [31:0] CMD_FAULT_CLEAR = 32'h40;
  localparam logic [31:0] CMD_ERR_CLEAR = 32'h80;

  // Status bits
  localparam logic [31:0] ST_BUSY = 32'h0001;
  localparam logic [31:0] ST_BURST = 32'h0002;
  localparam logic [31:0] ST_DONE = 32'h0004;
  localparam logic [31:0] ST_FAULT = 32'h0008;
  localparam logic [31:0] ST_ILOCK = 32'h0010;
  localparam logic [31:0] ST_SWAP_PENDING = 32'h0020;
  localparam logic [31:0] ST_BIST_BUSY = 32'h0040;
  localparam logic [31:0] ST_BIST_DONE = 32'h0080;
  localparam logic [31:0] ST_REJECT = 32'h0100;
  localparam logic [31:0] ST_ACCESS_ERR = 32'h0200;
  localparam logic [31:0] ST_TRIG_MISSED = 32'h0400;
  localparam logic [31:0] ST_BIST_FAIL = 32'h00FF_0000;
  localparam logic [31:0] ST_ALL = 32'hFFFF_FFFF;

  // SPI commands
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic trig = 1'b0;
  logic ilock_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire spi_miso;
  wire stat_busy;
  wire stat_burst;
  wire stat_done;
  wire stat_fault;
  wire [63:0] ch_out;
  wire [63:0] ch_functional;

  bhangradrum dut (
    .clk(clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .trig(trig),
    .ilock_n(ilock_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_miso(spi_miso),
    .stat_busy(stat_busy),
    .stat_burst(stat_burst),
    .stat_done(stat_done),
    .stat_fault(stat_fault),
    .ch_out(ch_out)
  );

  // Channel pins that follow the channels
  // In test mode ch_out[0], ch_out[7], ch_out[26] and ch_out[45] carry the scan outputs, so the checks leave them out.
  localparam logic [63:0] SCAN_PINS = (64'd1 << 0) | (64'd1 << 7) | (64'd1 << 26) | (64'd1 << 45);

  assign ch_functional = test_mode ? (ch_out & ~SCAN_PINS) : ch_out;

  // Run settings
  // Loop bounds are multiplied by a variable one, because Verilator unrolls constant loops and inlines every
  // call inside them.
  int once = 1;
  string test_name = "workload";
  real clk_period = 10.0;
  real grace = 28.0;
  real output_delay = 12.0;
  logic [31:0] prng_state = 32'h2545_F491;
  int failures = 0;
  int checks = 0;
  bit checks_on = 1'b0;

  // Pseudo-random numbers
  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = prng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    prng_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Reporting
  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
    $fflush();
  endfunction

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL [%0.1f ns] %s", $realtime, text);
    $fflush();
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (condition)
      $display("  ok: %s", text);
    else
      fail(text);
  endfunction

  function automatic void check_value(input string text, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got === expected)
      $display("  ok: %s = 0x%08h", text, got);
    else
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", text, got, expected));
  endfunction

  // Clock
  bit clock_running = 1'b1;
  longint cycle = 0;
  real last_rise = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    grace = 4.0 * clk_period - output_delay;
    forever begin
      #(clk_period / 2.0);
      if (clock_running || clk)
        clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_rise = $realtime;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset and interlock events
  int abort_count = 0;
  real abort_time = -1.0e9;
  real reset_fall_time = -1.0e9;
  real reset_rise_time = -1.0e9;
  real ilock_fall_time = -1.0e9;
  real ilock_rise_time = -1.0e9;
  bit report_ilock = 1'b1;

  always @(negedge rst_n) begin
    abort_count = abort_count + 1;
    abort_time = $realtime;
    reset_fall_time = $realtime;
    if (checks_on)
      check_reset_outputs();
  end

  always @(posedge rst_n) begin
    reset_rise_time = $realtime;
  end

  always @(negedge ilock_n) begin
    abort_count = abort_count + 1;
    abort_time = $realtime;
    ilock_fall_time = $realtime;
    if (checks_on)
      check_ilock_outputs();
  end

  always @(posedge ilock_n) begin
    ilock_rise_time = $realtime;
  end

  // Check the outputs 12 ns after rst_n falls
  task automatic check_reset_outputs();
    real fall;
    fall = $realtime;
    fork
      begin
        #(output_delay);
        if (!rst_n) begin
          checks++;
          if (ch_functional !== 64'd0 || stat_busy !== 1'b0 || stat_burst !== 1'b0 || stat_done !== 1'b0
              || stat_fault !== 1'b0 || spi_miso !== 1'b0)
            fail($sformatf("%0.1f ns after rst_n fell at %0.1f ns: ch_out 0x%016h, busy %b, burst %b, done %b, fault %b, miso %b, expected all 0",
                           output_delay, fall, ch_functional, stat_busy, stat_burst, stat_done, stat_fault, spi_miso));
          else
            $display("  ok: every output is low %0.1f ns after rst_n fell at %0.1f ns", output_delay, fall);
        end
      end
    join_none
  endtask

  // Check the channels 4 cycles after ilock_n falls, less the 12 ns output delay that the simulation leaves out
  task automatic check_ilock_outputs();
    real fall;
    fall = $realtime;
    fork
      begin
        #(grace);
        checks++;
        if (ch_functional !== 64'd0)
          fail($sformatf("ch_out is 0x%016h %0.1f ns after ilock_n fell at %0.3f ns, expected 0 (4 cycles less the 12 ns output delay)",
                         ch_functional, grace, fall));
        else if (report_ilock)
          $display("  ok: every channel is low %0.1f ns after ilock_n fell at %0.3f ns", grace, fall);
      end
    join_none
  endtask

  // Output changes come only from a clock edge or an asynchronous clear
  int timing_errors = 0;

  always @(ch_functional or stat_busy or stat_burst or stat_done or stat_fault) begin
    if (checks_on && rst_n && ilock_n && $realtime != last_rise && $realtime != ilock_fall_time) begin
      timing_errors++;
      if (timing_errors <= 5)
        fail($sformatf("a channel or status output changed at %0.3f ns, away from the clk edge at %0.3f ns", $realtime, last_rise));
    end
  end

  // Channel model
  logic [9:0] shadow_phase [64];
  logic [7:0] shadow_duty [64];
  logic [9:0] active_phase [64];
  logic [7:0] active_duty [64];
  logic [9:0] other_phase [64];
  logic [7:0] other_duty [64];
  bit other_valid [64];
  bit swap_waiting = 1'b0;
  logic [23:0] model_carrier = 24'd503316;
  logic [15:0] model_burst_len = 16'd16;

  task automatic model_reset();
    for (int c = 0; c < 64 * once; c++) begin
      shadow_phase[c] = '0;
      shadow_duty[c] = '0;
      active_phase[c] = '0;
      active_duty[c] = '0;
      other_valid[c] = 1'b0;
    end
    swap_waiting = 1'b0;
    model_carrier = CARRIER_RESET[23:0];
    model_burst_len = BURST_LEN_RESET[15:0];
  endtask

  function automatic logic [31:0] channel_word(input int c);
    return {8'h00, shadow_duty[c], 6'h00, shadow_phase[c]};
  endfunction

  // Pulse rule
  function automatic bit pulse_rule(input longint n, input logic [23:0] carrier, input logic [9:0] phase, input logic [7:0] duty);
    logic [63:0] product;
    logic [9:0] sum;
    product = 64'(n) * 64'(carrier);
    sum = product[23:14] + phase;
    return {1'b0, sum} < {2'b00, duty, 1'b0};
  endfunction

  function automatic longint burst_cycles(input logic [23:0] carrier, input logic [15:0] length);
    if (carrier == 24'd0)
      return 64'd1 << 40;
    return ((longint'(length) << 24) + longint'(carrier) - 1) / longint'(carrier);
  endfunction

  // Output trace
  localparam int TRACE_DEPTH = 1 << 17;
  localparam int MARGIN = 3;
  logic [63:0] trace_channels [TRACE_DEPTH];
  int trace_abort [TRACE_DEPTH];
  bit trace_grace [TRACE_DEPTH];
  real trace_time [TRACE_DEPTH];
  longint samples = 0;

  // Sampled outputs
  logic [63:0] s_ch = '0;
  logic s_busy = 1'b0;
  logic s_burst = 1'b0;
  logic s_done = 1'b0;
  logic s_fault = 1'b0;

  // Output events
  int busy_rises = 0;
  int busy_falls = 0;
  int done_rises = 0;
  int done_falls = 0;
  real busy_rise_time = 0.0;
  real busy_fall_time = 0.0;
  real done_rise_time = 0.0;
  real done_fall_time = 0.0;
  real burst_rise_time = 0.0;

  // Burst records
  localparam int SLOTS = 8;
  longint burst_first [SLOTS];
  longint burst_last [SLOTS];
  logic [23:0] burst_carrier [SLOTS];
  logic [15:0] burst_length [SLOTS];
  logic [9:0] burst_phase [SLOTS][64];
  logic [7:0] burst_duty [SLOTS][64];
  logic [9:0] burst_phase_other [SLOTS][64];
  logic [7:0] burst_duty_other [SLOTS][64];
  bit burst_other_valid [SLOTS][64];
  int bursts_started = 0;
  int bursts_ended = 0;
  int bursts_checked = 0;
  bit burst_seen = 1'b0;
  bit took_other [64];
  int burst_bad_channels = 0;
  int burst_other_count [SLOTS];
  int burst_bad_count [SLOTS];
  longint burst_quiet_from [SLOTS];
  longint last_burst_end = -1000;
  bit latency_known = 1'b0;
  int latency = 0;

  // Zero and interlock monitors
  localparam int QUIET = 24;
  int quiet_run = 0;
  int zero_errors = 0;
  int ilock_errors = 0;
  int reset_errors = 0;
  int miso_errors = 0;
  real spi_cs_rise_time = -1.0e9;
  logic ilock_sampled = 1'b1;
  logic reset_sampled = 1'b0;

  always @(negedge clk) begin
    int index;
    int older;
    int slot;
    index = int'(samples % TRACE_DEPTH);
    trace_channels[index] = ch_functional;
    trace_abort[index] = abort_count;
    trace_grace[index] = ($realtime - abort_time) < grace;
    trace_time[index] = $realtime;

    // Sampled copies and their edges
    if (checks_on) begin
      if (stat_busy && !s_busy) begin busy_rises++; busy_rise_time = $realtime; end
      if (!stat_busy && s_busy) begin busy_falls++; busy_fall_time = $realtime; end
      if (stat_done && !s_done) begin done_rises++; done_rise_time = $realtime; end
      if (!stat_done && s_done) begin done_falls++; done_fall_time = $realtime; end
    end
    s_ch = ch_functional;
    s_busy = stat_busy;
    s_burst = stat_burst;
    s_done = stat_done;
    s_fault = stat_fault;

    // Burst start and end
    if (checks_on && stat_burst && !burst_seen) begin
      slot = bursts_started % SLOTS;
      burst_first[slot] = samples;
      burst_quiet_from[slot] = last_burst_end;
      burst_last[slot] = -1;
      burst_carrier[slot] = model_carrier;
      burst_length[slot] = model_burst_len;
      for (int c = 0; c < 64 * once; c++) begin
        burst_phase[slot][c] = active_phase[c];
        burst_duty[slot][c] = active_duty[c];
        burst_phase_other[slot][c] = other_phase[c];
        burst_duty_other[slot][c] = other_duty[c];
        burst_other_valid[slot][c] = other_valid[c];
      end
      burst_rise_time = $realtime;
      bursts_started++;
    end
    if (checks_on && !stat_burst && burst_seen) begin
      slot = (bursts_started - 1) % SLOTS;
      burst_last[slot] = samples;
      last_burst_end = samples;
      bursts_ended++;
      if (swap_waiting) begin
        for (int c = 0; c < 64 * once; c++) begin
          active_phase[c] = shadow_phase[c];
          active_duty[c] = shadow_duty[c];
        end
        swap_waiting = 1'b0;
      end
    end
    burst_seen = checks_on && stat_burst;

    // Channels stay low away from bursts
    if (checks_on && !stat_burst)
      quiet_run++;
    else
      quiet_run = 0;
    if (quiet_run > 2 * QUIET) begin
      older = int'((samples - QUIET) % TRACE_DEPTH);
      if (trace_channels[older] !== 64'd0) begin
        zero_errors++;
        if (zero_errors <= 5)
          fail($sformatf("ch_out is 0x%016h at %0.1f ns with no burst running (stat_burst low %0d cycles either side)",
                         trace_channels[older], trace_time[older], QUIET));
      end
    end

    // Channels stay low while the interlock holds
    if (checks_on && !ilock_n && !ilock_sampled && ($realtime - ilock_fall_time) >= grace && ch_functional !== 64'd0) begin
      ilock_errors++;
      if (ilock_errors <= 5)
        fail($sformatf("ch_out is 0x%016h while ilock_n has been low since %0.3f ns", ch_functional, ilock_fall_time));
    end

    // Outputs stay low in reset
    if (checks_on && !rst_n && !reset_sampled && ($realtime - reset_fall_time) >= output_delay
        && (ch_functional !== 64'd0 || stat_busy || stat_burst || stat_done || stat_fault)) begin
      reset_errors++;
      if (reset_errors <= 5)
        fail($sformatf("an output is high while rst_n has been low since %0.1f ns", reset_fall_time));
    end

    // MISO is low between frames
    if (checks_on && spi_cs_n && ($realtime - spi_cs_rise_time) >= 20.0 && spi_miso !== 1'b0) begin
      miso_errors++;
      if (miso_errors <= 5)
        fail($sformatf("spi_miso is %b between frames", spi_miso));
    end

    ilock_sampled = ilock_n;
    reset_sampled = rst_n;
    samples++;
  end

  // Channel check of one burst against one candidate register set
  function automatic int channel_errors(input int slot, input int c, input bit use_other, input int lat,
                                        input longint cycles, input longint abort_at, input longint stop, input bit report);
    longint first;
    longint from;
    longint n;
    int index;
    int errors;
    bit expected;
    bit actual;
    bit ok;
    logic [9:0] phase;
    logic [7:0] duty;
    logic [63:0] product;
    first = burst_first[slot];

    // Start the check after the outputs of a burst that ended less than MARGIN cycles before
    from = first + lat - MARGIN;
    if (from < burst_quiet_from[slot] + lat)
      from = burst_quiet_from[slot] + lat;
    phase = use_other ? burst_phase_other[slot][c] : burst_phase[slot][c];
    duty = use_other ? burst_duty_other[slot][c] : burst_duty[slot][c];
    errors = 0;
    for (longint s = from; s < stop; s++) begin
      if (s >= samples)
        break;
      if (s < 0)
        continue;
      n = s - first - lat;
      expected = (n >= 0 && n < cycles) ? pulse_rule(n, burst_carrier[slot], phase, duty) : 1'b0;
      index = int'(s % TRACE_DEPTH);
      actual = trace_channels[index][c];
      if (abort_at >= 0 && s >= abort_at)
        ok = trace_grace[index] ? (actual == expected || !actual) : !actual;
      else
        ok = (actual == expected);
      if (!ok) begin
        errors++;
        if (report && errors <= 2) begin
          product = 64'(n) * 64'(burst_carrier[slot]);
          fail($sformatf("ch_out[%0d] is %b at %0.1f ns (burst %0d, burst cycle %0d), expected %b: phase %0d, duty %0d, theta %0d, carrier %0d",
                         c, actual, trace_time[index], bursts_checked, n, expected, phase, duty, product[23:14], burst_carrier[slot]));
        end
      end
    end
    return errors;
  endfunction

  function automatic int burst_errors(input int slot, input int lat, input longint cycles, input longint abort_at, input longint stop);
    int total;
    int errors;
    total = 0;
    for (int c = 0; c < 64 * once; c++) begin
      errors = channel_errors(slot, c, 1'b0, lat, cycles, abort_at, stop, 1'b0);
      if (errors != 0 && burst_other_valid[slot][c])
        if (channel_errors(slot, c, 1'b1, lat, cycles, abort_at, stop, 1'b0) == 0)
          errors = 0;
      total += errors;
    end
    return total;
  endfunction

  // Check one finished burst
  task automatic check_burst(input int number);
    int slot;
    longint first;
    longint last;
    longint cycles;
    longint abort_at;
    longint stop;
    longint span;
    int base;
    int best;
    int best_errors;
    int errors;
    int matching;
    bit any_high;
    string ending;
    slot = number % SLOTS;
    first = burst_first[slot];
    last = burst_last[slot];
    cycles = burst_cycles(burst_carrier[slot], burst_length[slot]);

    // Find an interlock or reset inside the burst
    abort_at = -1;
    base = trace_abort[int'(first % TRACE_DEPTH)];
    for (longint s = first; s <= last + 16 && s < samples; s++)
      if (trace_abort[int'(s % TRACE_DEPTH)] != base) begin
        abort_at = s;
        break;
      end
    burst_other_count[slot] = 0;
    burst_bad_count[slot] = 64;
    if (samples - first + 64 > TRACE_DEPTH) begin
      fail($sformatf("burst %0d is longer than the trace and goes unchecked", number));
      return;
    end

    // Burst length
    if (abort_at < 0 || abort_at > last)
      check(last - first == cycles,
            $sformatf("burst %0d: stat_burst high for %0d cycles, expected %0d (BURST_LEN %0d, CARRIER %0d)",
                      number, last - first, cycles, burst_length[slot], burst_carrier[slot]));
    else
      check(last - abort_at <= 6,
            $sformatf("burst %0d: stat_burst falls %0d cycles after the interlock or reset (at most 6)", number, last - abort_at));

    // Measure the channel latency once
    any_high = 1'b0;
    for (int c = 0; c < 64 * once; c++)
      if (burst_duty[slot][c] != 0)
        any_high = 1'b1;
    if (!latency_known && any_high) begin
      best = 0;
      best_errors = -1;
      for (int lat = -4; lat <= 12; lat++) begin
        span = (cycles < 400) ? cycles : 400;
        stop = first + lat + span;
        if (abort_at >= 0 && abort_at < stop)
          stop = abort_at;
        errors = burst_errors(slot, lat, cycles, -1, stop);
        if (best_errors < 0 || errors < best_errors) begin
          best = lat;
          best_errors = errors;
        end
      end
      latency = best;
      latency_known = 1'b1;
      check(best_errors == 0, $sformatf("burst %0d: one latency fits every channel, ch_out follows stat_burst by %0d cycles", number, best));
    end

    // Every channel, every cycle
    // End it before the outputs of a burst that started less than MARGIN cycles after
    stop = first + latency + cycles + MARGIN;
    if (bursts_started > number + 1 && burst_first[(number + 1) % SLOTS] + latency < stop)
      stop = burst_first[(number + 1) % SLOTS] + latency;
    if (abort_at >= 0 && abort_at + 16 < stop)
      stop = abort_at + 16;
    matching = 0;
    burst_bad_channels = 0;
    for (int c = 0; c < 64 * once; c++) begin
      took_other[c] = 1'b0;
      errors = channel_errors(slot, c, 1'b0, latency, cycles, abort_at, stop, 1'b0);
      if (errors != 0 && burst_other_valid[slot][c])
        if (channel_errors(slot, c, 1'b1, latency, cycles, abort_at, stop, 1'b0) == 0) begin
          errors = 0;
          took_other[c] = 1'b1;
        end
      if (errors == 0)
        matching++;
      else begin
        burst_bad_channels++;
        if (burst_bad_channels <= 3)
          void'(channel_errors(slot, c, 1'b0, latency, cycles, abort_at, stop, 1'b1));
      end
    end
    burst_bad_count[slot] = burst_bad_channels;
    for (int c = 0; c < 64 * once; c++)
      if (took_other[c])
        burst_other_count[slot]++;
    ending = "";
    if (abort_at >= 0 && abort_at <= last)
      ending = " up to the interlock or reset, then stay low";
    check(matching == 64,
          $sformatf("burst %0d: %0d of 64 channels follow the pulse rule over %0d cycles%s (CARRIER %0d, BURST_LEN %0d)",
                    number, matching, (abort_at >= 0 && abort_at <= last) ? abort_at - first : cycles, ending,
                    burst_carrier[slot], burst_length[slot]));
  endtask

  initial begin : burst_checker
    longint target;
    int slot;
    forever begin
      wait (bursts_ended > bursts_checked);
      slot = bursts_checked % SLOTS;
      target = burst_first[slot] + 12 + burst_cycles(burst_carrier[slot], burst_length[slot]) + MARGIN + 2;
      if (burst_last[slot] + 20 < target)
        target = burst_last[slot] + 20;
      wait (samples > target);
      check_burst(bursts_checked);
      bursts_checked++;
    end
  end

  // Wait until every burst has ended and been checked
  task automatic wait_bursts_checked(input int limit);
    int n;
    n = 0;
    while ((s_burst || bursts_checked != bursts_ended) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit)
      fail($sformatf("a burst did not end or was not checked within %0d cycles", limit));
  endtask

  // SPI host
  real spi_period = 40.0;
  bit spi_drift = 1'b0;
  real spi_lead = 20.0;
  real spi_mosi_delay = 10.0;
  real spi_gap = 100.0;
  real spi_end_delay = 30.0;
  bit spi_align = 1'b0;
  real spi_align_offset = 3.0;
  real spi_start_at = -1.0;
  real spi_last_edge_time = 0.0;
  real spi_frame_start = 0.0;
  int spi_edges = 0;
  int spi_frames = 0;
  int spi_stop_after = -1;
  int spi_frame_errors = 0;
  logic [31:0] spi_tx [$];
  logic [31:0] spi_rx [$];

  function automatic logic frame_bit(input int index, input logic [7:0] command, input logic [15:0] address, input bit reading);
    int offset;
    if (index < 8)
      return command[7 - index];
    if (index < 24)
      return address[23 - index];
    if (reading)
      return random32() > 32'h8000_0000;
    offset = index - 24;
    if (offset / 32 >= spi_tx.size())
      return 1'b0;
    return spi_tx[offset / 32][31 - offset % 32];
  endfunction

  // Frame requests to the SPI engine
  logic [7:0] request_command = 8'h00;
  logic [15:0] request_address = 16'h0000;
  int request_words = 0;
  bit request_reading = 1'b0;
  int requests_issued = 0;
  int requests_done = 0;

  // Run one frame with write data from spi_tx and read data into spi_rx
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words, input bit reading);
    request_command = command;
    request_address = address;
    request_words = words;
    request_reading = reading;
    requests_issued++;
    wait (requests_done == requests_issued);
  endtask

  // Keep the frame timing in one process, so that its code exists once
  initial begin : spi_engine
    forever begin
      wait (requests_issued > requests_done);
      run_frame(request_command, request_address, request_words, request_reading);
      requests_done++;
    end
  end

  task automatic run_frame(input logic [7:0] command, input logic [15:0] address, input int words, input bit reading);
    int bits;
    int data_start;
    real period;
    real high;
    real mosi_delay;
    real earliest;
    logic [31:0] word;
    bits = (reading ? 32 : 24) + 32 * words;
    if (spi_stop_after >= 0 && spi_stop_after < bits)
      bits = spi_stop_after;
    spi_stop_after = -1;
    data_start = reading ? 32 : 24;
    spi_rx.delete();
    word = '0;
    period = spi_period;
    high = spi_period / 2.0;

    // Keep the gap after the last frame and after reset
    earliest = spi_cs_rise_time + spi_gap;
    if (reset_rise_time + 100.0 > earliest)
      earliest = reset_rise_time + 100.0;
    if (spi_start_at >= 0.0) begin
      if (spi_start_at < earliest)
        fail($sformatf("a timed frame could not start at %0.1f ns", spi_start_at));
      else
        earliest = spi_start_at;
      spi_start_at = -1.0;
    end
    if ($realtime < earliest)
      #(earliest - $realtime);

    // Wait again for a reset that ended in the same step as the request
    while (rst_n === 1'b1 && $realtime < reset_rise_time + 100.0)
      #(reset_rise_time + 100.0 - $realtime);
    if (spi_align) begin
      @(posedge clk);
      #(spi_align_offset);
    end

    // Open the frame
    spi_mosi = frame_bit(0, command, address, reading);
    spi_cs_n = 1'b0;
    spi_frame_start = $realtime;
    spi_edges = 0;
    spi_frames++;
    #(spi_lead);

    for (int k = 1; k <= bits; k++) begin
      // Sample the bit launched one edge ago
      if (reading && k - 1 >= data_start) begin
        word = {word[30:0], spi_miso};
        if ((k - 1 - data_start) % 32 == 31)
          spi_rx.push_back(word);
      end else if (spi_miso !== 1'b0) begin
        spi_frame_errors++;
        if (spi_frame_errors <= 5)
          fail($sformatf("spi_miso is %b at frame bit %0d of a frame with command 0x%02h, expected 0", spi_miso, k - 1, command));
      end

      // Rising edge
      period = spi_period + (spi_drift ? random_below(801) / 1000.0 : 0.0);
      high = period / 2.0;
      mosi_delay = spi_drift ? 2.0 + random_below(15) : spi_mosi_delay;
      spi_sck = 1'b1;
      spi_edges = k;
      spi_last_edge_time = $realtime;
      if (k == bits)
        break;

      // Next data bit, then the falling edge
      #(mosi_delay);
      spi_mosi = frame_bit(k, command, address, reading);
      #(high - mosi_delay);
      spi_sck = 1'b0;
      #(period - high);
    end

    // Close the frame
    if (bits == 0) begin
      spi_cs_n = 1'b1;
      spi_cs_rise_time = $realtime;
    end else
      fork
        begin
          #(high);
          spi_sck = 1'b0;
        end
        begin
          #(spi_end_delay);
          spi_cs_n = 1'b1;
          spi_cs_rise_time = $realtime;
        end
      join
    spi_mosi = 1'b0;
  endtask

  task automatic write_words(input logic [15:0] address);
    spi_frame(SPI_WRITE, address, spi_tx.size(), 1'b0);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    spi_tx.delete();
    spi_tx.push_back(value);
    spi_frame(SPI_WRITE, address, 1, 1'b0);
  endtask

  task automatic read_words(input logic [15:0] address, input int count);
    spi_frame(SPI_READ, address, count, 1'b1);
    if (spi_rx.size() != count)
      fail($sformatf("read frame at 0x%04h returned %0d words, expected %0d", address, spi_rx.size(), count));
    while (spi_rx.size() < count)
      spi_rx.push_back(32'hxxxx_xxxx);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    read_words(address, 1);
    value = spi_rx[0];
  endtask

  task automatic command(input logic [31:0] bits);
    write_reg(ADDR_CTRL, bits);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(address, value);
    check_value(name, value, expected);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string text);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    checks++;
    if ((value & mask) === (expected & mask))
      $display("  ok: STATUS 0x%08h: %s", value, text);
    else
      fail($sformatf("STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h: %s", value, expected & mask, mask, text));
  endtask

  task automatic clear_errors();
    command(CMD_ERR_CLEAR);
  endtask

  // Wait for a given rising edge of the current frame
  task automatic at_edge(input int frame, input int edge_number);
    wait (spi_frames == frame && spi_edges >= edge_number);
  endtask

  // Configuration helpers
  function automatic logic [31:0] cfg_value(input int foci, input int iterations, input bit trig_en, input bit auto_apply);
    return {14'd0, auto_apply, trig_en, 8'(iterations), 3'd0, 5'(foci)};
  endfunction

  task automatic set_carrier(input logic [23:0] value);
    write_reg(ADDR_CARRIER, {8'h00, value});
    model_carrier = value;
  endtask

  task automatic set_burst_len(input logic [15:0] value);
    write_reg(ADDR_BURST_LEN, {16'h0000, value});
    model_burst_len = value;
  endtask

  task automatic write_channels();
    spi_tx.delete();
    for (int c = 0; c < 64 * once; c++)
      spi_tx.push_back(channel_word(c));
    write_words(ADDR_CHANNEL);
  endtask

  task automatic random_channels(input int min_duty);
    for (int c = 0; c < 64 * once; c++) begin
      shadow_phase[c] = 10'(random32());
      shadow_duty[c] = 8'(min_duty + random_below(256 - min_duty));
    end
  endtask

  task automatic check_channels(input string when);
    int errors;
    read_words(ADDR_CHANNEL, 64);
    errors = 0;
    for (int c = 0; c < 64 * once; c++)
      if (spi_rx[c] !== channel_word(c)) begin
        errors++;
        if (errors <= 3)
          fail($sformatf("CHANNEL[%0d] reads 0x%08h, expected 0x%08h (%s)", c, spi_rx[c], channel_word(c), when));
      end
    check(errors == 0, $sformatf("all 64 CHANNEL registers read back as expected (%s)", when));
  endtask

  // Swap with the model following
  task automatic request_swap();
    command(CMD_SWAP);
    if (s_burst)
      swap_waiting = 1'b1;
    else begin
      for (int c = 0; c < 64 * once; c++) begin
        active_phase[c] = shadow_phase[c];
        active_duty[c] = shadow_duty[c];
      end
    end
  endtask

  // Start a burst by command and see stat_burst rise
  task automatic start_burst(input logic [31:0] extra);
    int started_before;
    int n;
    started_before = bursts_started;
    command(CMD_BURST | extra);
    n = 0;
    while (bursts_started == started_before && n < 12) begin
      @(posedge clk);
      n++;
    end
    check(bursts_started != started_before, "stat_burst rises within 12 cycles of the BURST command");
  endtask

  // Check that no burst starts for a while
  task automatic expect_no_burst(input int cycles_to_wait, input string text);
    int started_before;
    started_before = bursts_started;
    wait_cycles(cycles_to_wait);
    check(bursts_started == started_before && !s_burst, text);
  endtask

  // Reset with the model following
  task automatic pulse_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    model_reset();
  endtask

  // Every register at its reset value
  task automatic check_reset_values(input string when);
    int errors;
    logic [31:0] expected;
    read_words(ADDR_ID, 7);
    check_value({"ID ", when}, spi_rx[0], ID_VALUE);
    check_value({"CTRL ", when}, spi_rx[1], 32'h0);
    check_value({"CFG ", when}, spi_rx[2], CFG_RESET);
    check_value({"CARRIER ", when}, spi_rx[3], CARRIER_RESET);
    check_value({"BURST_LEN ", when}, spi_rx[4], BURST_LEN_RESET);
    check_value({"STATUS ", when}, spi_rx[5], ilock_n ? 32'h0 : (ST_ILOCK | ST_FAULT));
    check_value({"ITER_CYCLES ", when}, spi_rx[6], 32'h0);
    read_words(ADDR_FOCUS, 176);
    errors = 0;
    for (int i = 0; i < 176; i++) begin
      if (i < 16)
        expected = 32'h0;
      else if (i < 32)
        expected = WEIGHT_RESET;
      else
        expected = 32'h0;
      if (spi_rx[i] !== expected) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("register 0x%04h reads 0x%08h %s, expected its reset value 0x%08h", 16'(ADDR_FOCUS + i), spi_rx[i], when, expected));
      end
    end
    check(errors == 0, {"FOCUS, WEIGHT, MAGNITUDE, PHASE and CHANNEL hold their reset values ", when});
  endtask

  // Solver case files
  logic [31:0] case_words [0:8191];
  string case_name = "";
  int case_foci = 0;
  int case_iterations = 0;
  int case_solves = 0;
  int case_init = 0;
  int case_lanes = 0;

  task automatic load_case(input string name, output bit ok);
    string path;
    int fd;
    int bad;
    path = {"tests/cases/solve_", name, ".hex"};
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 8192; i++)
      case_words[i] = 32'hDEAD_BEEF;
    $readmemh(path, case_words);
    case_name = name;
    case_foci = int'(case_words[0]);
    case_iterations = int'(case_words[1]);
    case_solves = int'(case_words[2]);
    case_init = int'(case_words[3]);
    case_lanes = int'(case_words[4]);
    bad = 0;
    if (case_foci < 1 || case_foci > 16 || case_iterations < 1 || case_iterations > 255 || case_solves < 1 || case_solves > 8
        || case_init > 1 || case_lanes < 1 || case_lanes > 4)
      bad++;
    for (int k = 0; k < case_solves && bad == 0; k++) begin
      for (int e = 0; e < 64 * once; e++)
        if (case_words[2048 + 128 * k + e] > 32'd1023)
          bad++;
      for (int f = 0; f < case_foci; f++)
        if (case_words[2048 + 128 * k + 64 + f] > 32'hFFFF || case_words[2048 + 128 * k + 80 + f] > 32'h3FF_FFFF)
          bad++;
    end
    for (int f = 0; f < case_foci && bad == 0; f++)
      if (case_words[64 + 64 * f] === 32'hDEAD_BEEF || case_words[16 + f] === 32'hDEAD_BEEF)
        bad++;
    check(bad == 0, $sformatf("case %s reads cleanly: %0d foci, %0d iterations, %0d solves, INIT %0d, made for LANES %0d",
                              path, case_foci, case_iterations, case_solves, case_init, case_lanes));
    ok = (bad == 0);
  endtask

  // Load the focus table, the configuration and the matrix rows of the case
  task automatic program_case(input bit auto_apply);
    int point;
    int errors;
    spi_tx.delete();
    for (int f = 0; f < 16 * once; f++)
      spi_tx.push_back(case_words[16 + f]);
    write_words(ADDR_FOCUS);
    read_words(ADDR_FOCUS, 16);
    errors = 0;
    for (int f = 0; f < 16 * once; f++)
      if (spi_rx[f] !== (case_words[16 + f] & FOCUS_MASK))
        errors++;
    check(errors == 0, $sformatf("case %s: 16 FOCUS registers read back", case_name));
    write_reg(ADDR_CFG, cfg_value(case_foci, case_iterations, 1'b0, auto_apply));
    for (int f = 0; f < case_foci; f++) begin
      point = int'(case_words[16 + f][7:0]);
      spi_tx.delete();
      for (int e = 0; e < 64 * once; e++)
        spi_tx.push_back(case_words[64 + 64 * f + e]);
      write_words(16'(64 * point));
    end
    point = int'(case_words[16][7:0]);
    read_words(16'(64 * point), 64);
    errors = 0;
    for (int e = 0; e < 64 * once; e++)
      if (spi_rx[e] !== case_words[64 + e])
        errors++;
    check(errors == 0, $sformatf("case %s: matrix row of point %0d reads back over all 64 elements", case_name, point));
  endtask

  // Compare PHASE, WEIGHT and MAGNITUDE with the model after solve k
  logic [31:0] kept_values [32];

  // Note the weights and magnitudes before a solve
  task automatic note_kept_values(input bit init);
    read_words(ADDR_WEIGHT, 32);
    for (int i = 0; i < 32 * once; i++)
      kept_values[i] = (init && i < 16) ? WEIGHT_RESET : spi_rx[i];
  endtask

  task automatic check_solution(input int k);
    int base;
    int errors;
    int weight_max;
    int weight_min;
    base = 2048 + 128 * k;
    read_words(ADDR_WEIGHT, 32);
    errors = 0;
    weight_max = 0;
    weight_min = 65536;
    for (int f = 0; f < case_foci; f++) begin
      if (spi_rx[f] !== case_words[base + 64 + f]) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("case %s solve %0d: WEIGHT[%0d] reads %0d, the model gives %0d", case_name, k, f, spi_rx[f], case_words[base + 64 + f]));
      end
      if (spi_rx[16 + f] !== case_words[base + 80 + f]) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("case %s solve %0d: MAGNITUDE[%0d] reads %0d, the model gives %0d", case_name, k, f, spi_rx[16 + f], case_words[base + 80 + f]));
      end
      if (int'(spi_rx[f]) > weight_max)
        weight_max = int'(spi_rx[f]);
      if (int'(spi_rx[f]) < weight_min)
        weight_min = int'(spi_rx[f]);
    end
    check(errors == 0, $sformatf("case %s solve %0d: WEIGHT and MAGNITUDE of %0d foci match the model", case_name, k, case_foci));
    if (case_foci < 16) begin
      errors = 0;
      for (int f = case_foci; f < 16 * once; f++)
        if (spi_rx[f] !== kept_values[f] || spi_rx[16 + f] !== kept_values[16 + f])
          errors++;
      check(errors == 0, $sformatf("case %s solve %0d: the %0d foci that are not selected keep their weight and magnitude", case_name, k, 16 - case_foci));
    end
    read_words(ADDR_PHASE, 64);
    errors = 0;
    for (int e = 0; e < 64 * once; e++)
      if (spi_rx[e] !== case_words[base + e]) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("case %s solve %0d: PHASE[%0d] reads %0d, the model gives %0d", case_name, k, e, spi_rx[e], case_words[base + e]));
      end
    check(errors == 0, $sformatf("case %s solve %0d: PHASE of 64 elements matching the model", case_name, k));
    if (case_name == "long" || case_name == "workload")
      check(weight_max >= 32768 && weight_max <= 65535 && weight_min > 0,
            $sformatf("case %s solve %0d: weights neither vanish nor saturate (smallest %0d, largest %0d)", case_name, k, weight_min, weight_max));
  endtask

  // Issue a solve command and follow stat_busy and stat_done to the end
  real solve_command_time = 0.0;
  real solve_busy_time = 0.0;
  real solve_done_time = 0.0;

  task automatic issue_solve(input logic [31:0] bits);
    spi_align = 1'b1;
    command(bits);
    spi_align = 1'b0;
    solve_command_time = spi_last_edge_time;
  endtask

  task automatic finish_solve(input int limit, input int done_slack, input int busy_rises_before, input int done_rises_before,
                              output longint cycles_taken);
    int n;
    n = 0;
    while (done_rises == done_rises_before && n < limit) begin
      @(posedge clk);
      n++;
    end
    cycles_taken = -1;
    if (done_rises == done_rises_before) begin
      fail($sformatf("stat_done did not rise within %0d cycles of the SOLVE command", limit));
      return;
    end
    solve_busy_time = busy_rise_time;
    solve_done_time = done_rise_time;
    cycles_taken = longint'((done_rise_time - solve_command_time) / clk_period + 0.5);
    check(busy_rises == busy_rises_before + 1 && busy_falls == busy_rises && s_busy == 1'b0,
          "stat_busy rises once and stays high until the solve ends");
    check(busy_rise_time > solve_command_time && busy_rise_time - solve_command_time <= 8.0 * clk_period,
          $sformatf("stat_busy rises %0.1f ns after the last SCK edge of the SOLVE command (at most 8 cycles)", busy_rise_time - solve_command_time));
    check(done_rise_time >= busy_fall_time && done_rise_time - busy_fall_time <= done_slack * clk_period,
          $sformatf("stat_done rises %0.1f ns after stat_busy falls (at most %0d cycles)", done_rise_time - busy_fall_time, done_slack));
    check(done_falls == done_rises - 1 && (done_fall_time <= busy_rise_time + clk_period),
          "stat_done is low from the cycle stat_busy rises until the solve ends");
  endtask

  task automatic run_solve(input logic [31:0] bits, input int limit, input int done_slack, output longint cycles_taken);
    int busy_before;
    int done_before;
    busy_before = busy_rises;
    done_before = done_rises;
    issue_solve(bits);
    finish_solve(limit, done_slack, busy_before, done_before, cycles_taken);
  endtask

  function automatic int solve_limit(input int iterations);
    return iterations * 2400 + 4000;
  endfunction

  // Start of every run
  task automatic start_run(input real reset_length);
    model_reset();
    for (int c = 0; c < 64 * once; c++) begin
      other_phase[c] = '0;
      other_duty[c] = '0;
    end
    rst_n = 1'b0;
    #(output_delay);
    check(ch_out === 64'd0 && stat_busy === 1'b0 && stat_burst === 1'b0 && stat_done === 1'b0 && stat_fault === 1'b0 && spi_miso === 1'b0,
          $sformatf("every output is low %0.1f ns after rst_n falls at the start", output_delay));
    checks_on = 1'b1;
    note("reset acts: output checks armed");
    #(reset_length - output_delay);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // Workload run

  task automatic keep_burst(input int cycles_wanted);
    wait_bursts_checked(200000);
    set_burst_len(16'((cycles_wanted * 64'(model_carrier)) >> 24) + 16'd2);
    start_burst(32'h0);
  endtask

  task automatic test_workload();
    bit ok;
    longint cycles_taken;
    longint one_cycles;
    longint three_cycles;
    longint per_solve;
    logic [31:0] value;
    logic [31:0] iter_one;
    logic [31:0] iter_three;
    real peak_start;
    real peak_end;
    int burst_at_peak;
    longint iteration;
    int tolerance;

    note("workload: load the solve_workload case");
    load_case("workload", ok);
    if (!ok)
      return;
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    program_case(1'b0);

    note("workload: all 64 channels get a duty and a phase, the carrier is 3 MHz");
    random_channels(1);
    write_channels();
    set_carrier(24'd503316);
    request_swap();
    clear_errors();

    // Solves of the case with the channels bursting
    per_solve = longint'(case_iterations) * (2400 / case_lanes + 100) + 600;
    for (int k = 0; k < case_solves; k++) begin
      keep_burst(int'(per_solve) + 400);
      note($sformatf("workload: solve %0d of %0d with the burst running", k + 1, case_solves));
      run_solve(CMD_SOLVE | ((k == 0 && case_init == 1) ? CMD_INIT : 32'h0), solve_limit(case_iterations), 4, cycles_taken);
      note($sformatf("workload: solve %0d took %0d cycles from the command to stat_done", k + 1, cycles_taken));
      if (cycles_taken > 0)
        per_solve = cycles_taken + 200;
      check(s_burst == 1'b1 || bursts_started > bursts_ended, "the burst still runs when the solve ends");
      check_solution(k);
    end

    // Iteration time from solves of one and of three iterations
    note("workload: measure the iteration time with 16 foci");
    write_reg(ADDR_CFG, cfg_value(16, 1, 1'b0, 1'b0));
    keep_burst(int'(per_solve / case_iterations) + 600);
    run_solve(CMD_INIT | CMD_SOLVE, solve_limit(1), 4, one_cycles);
    read_reg(ADDR_ITER_CYCLES, iter_one);
    write_reg(ADDR_CFG, cfg_value(16, 3, 1'b0, 1'b0));
    keep_burst(int'(3 * per_solve / case_iterations) + 800);
    run_solve(CMD_INIT | CMD_SOLVE, solve_limit(3), 4, three_cycles);
    peak_start = solve_busy_time;
    peak_end = solve_done_time;
    burst_at_peak = (s_burst || bursts_started > bursts_ended) ? 1 : 0;
    read_reg(ADDR_ITER_CYCLES, iter_three);
    iteration = (three_cycles - one_cycles) / 2;
    note($sformatf("workload: 1 iteration %0d cycles, 3 iterations %0d cycles, ITER_CYCLES %0d and %0d",
                   one_cycles, three_cycles, iter_one, iter_three));
    $display("FIGURE iteration_cycles %0d", iteration);
    $display("FIGURE peak_start_ns %0d", longint'(peak_start));
    $display("FIGURE peak_end_ns %0d", longint'(peak_end));
    check(one_cycles > 0 && three_cycles > one_cycles, "a solve of three iterations takes longer than one of one iteration");
    check(iteration > 0 && iteration * case_lanes <= 2400,
          $sformatf("one iteration with 16 foci takes %0d cycles, at most 2400 / LANES = %0d", iteration, 2400 / case_lanes));
    tolerance = int'(iteration / 100) + 2;
    check(int'(iter_three[15:0]) - int'(iteration) <= tolerance && int'(iteration) - int'(iter_three[15:0]) <= tolerance
          && iter_three[31:16] == 16'h0,
          $sformatf("ITER_CYCLES %0d agrees with the measured %0d cycles within %0d", iter_three, iteration, tolerance));
    check(burst_at_peak == 1, "the peak window has the solver looping and all channels bursting");
    wait_bursts_checked(200000);
    expect_status(ST_ALL, ST_DONE, "only DONE after the workload, with no rejection or access error");
  endtask

  // SPI access run

  task automatic test_spi();
    logic [31:0] cfg;
    logic [31:0] carrier;
    logic [31:0] burst_len;
    logic [31:0] focus [16];
    logic [31:0] value;
    logic [31:0] matrix_value [32];
    logic [15:0] matrix_address [32];
    logic [31:0] row [64];
    int point;
    int errors;
    logic [31:0] expected;
    logic [15:0] unlisted [10];

    spi_drift = 1'b1;
    note("spi: SCK period drifts from 40.0 to 40.8 ns against clk");

    // Identity and reset values in one burst read
    read_words(ADDR_ID, 7);
    check_value("ID", spi_rx[0], ID_VALUE);
    check_value("CTRL", spi_rx[1], 32'h0);
    check_value("CFG at reset", spi_rx[2], CFG_RESET);
    check_value("CARRIER at reset", spi_rx[3], CARRIER_RESET);
    check_value("BURST_LEN at reset", spi_rx[4], BURST_LEN_RESET);
    check_value("STATUS at reset", spi_rx[5], 32'h0);
    check_value("ITER_CYCLES at reset", spi_rx[6], 32'h0);

    // Every writable register kind, written and read back in bursts
    note("spi: burst writes of CFG, CARRIER, BURST_LEN, FOCUS and CHANNEL");
    cfg = (random32() & CFG_MASK & ~CFG_TRIG_EN);
    carrier = random32() | 32'h1;
    burst_len = random32();
    spi_tx.delete();
    spi_tx.push_back(cfg);
    spi_tx.push_back(carrier);
    spi_tx.push_back(burst_len);
    write_words(ADDR_CFG);
    spi_tx.delete();
    for (int f = 0; f < 16 * once; f++) begin
      focus[f] = random32();
      spi_tx.push_back(focus[f]);
    end
    write_words(ADDR_FOCUS);
    random_channels(0);
    spi_tx.delete();
    for (int c = 0; c < 64 * once; c++)
      spi_tx.push_back(channel_word(c) | (random32() & ~CHANNEL_MASK));
    write_words(ADDR_CHANNEL);

    note("spi: one burst read from ID to the last CHANNEL register");
    read_words(ADDR_ID, 192);
    errors = 0;
    for (int i = 0; i < 192; i++) begin
      case (i)
        0: expected = ID_VALUE;
        2: expected = cfg & CFG_MASK;
        3: expected = carrier & CARRIER_MASK;
        4: expected = burst_len & BURST_LEN_MASK;
        default: begin
          if (i >= 16 && i < 32)
            expected = focus[i - 16] & FOCUS_MASK;
          else if (i >= 32 && i < 48)
            expected = WEIGHT_RESET;
          else if (i >= 128)
            expected = channel_word(i - 128);
          else
            expected = 32'h0;
        end
      endcase
      if (spi_rx[i] !== expected) begin
        errors++;
        if (errors <= 5)
          fail($sformatf("address 0x%04h reads 0x%08h, expected 0x%08h", 16'(ADDR_ID + i), spi_rx[i], expected));
      end
    end
    check(errors == 0, "192 consecutive words from 0x4000 read back, unused bits as zero");

    // Register masks
    note("spi: all-ones writes keep only the bits each register holds");
    write_reg(ADDR_CFG, 32'hFFFF_FFFF & ~CFG_TRIG_EN);
    expect_reg(ADDR_CFG, CFG_MASK & ~CFG_TRIG_EN, "CFG after an all-ones write");
    write_reg(ADDR_CARRIER, 32'hFFFF_FFFF);
    expect_reg(ADDR_CARRIER, CARRIER_MASK, "CARRIER after an all-ones write");
    write_reg(ADDR_BURST_LEN, 32'hFFFF_FFFF);
    expect_reg(ADDR_BURST_LEN, BURST_LEN_MASK, "BURST_LEN after an all-ones write");
    write_reg(16'(ADDR_FOCUS + 15), 32'hFFFF_FFFF);
    expect_reg(16'(ADDR_FOCUS + 15), FOCUS_MASK, "FOCUS[15] after an all-ones write");
    write_reg(16'(ADDR_CHANNEL + 63), 32'hFFFF_FFFF);
    expect_reg(16'(ADDR_CHANNEL + 63), CHANNEL_MASK, "CHANNEL[63] after an all-ones write");
    shadow_phase[63] = 10'h3FF;
    shadow_duty[63] = 8'hFF;
    write_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, "CTRL");
    expect_status(ST_ALL, 32'h0, "plain register traffic sets no flag");

    // Read-only registers ignore writes
    note("spi: writes to read-only registers change nothing");
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_ITER_CYCLES, 32'hFFFF_FFFF);
    write_reg(16'(ADDR_WEIGHT + 3), 32'h1234_5678);
    write_reg(16'(ADDR_MAGNITUDE + 5), 32'h0FFF_FFFF);
    write_reg(16'(ADDR_PHASE + 7), 32'h0000_03FF);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_ITER_CYCLES, 32'h0, "ITER_CYCLES after a write");
    expect_reg(16'(ADDR_WEIGHT + 3), WEIGHT_RESET, "WEIGHT[3] after a write");
    expect_reg(16'(ADDR_MAGNITUDE + 5), 32'h0, "MAGNITUDE[5] after a write");
    expect_reg(16'(ADDR_PHASE + 7), 32'h0, "PHASE[7] after a write");
    clear_errors();

    // Matrix entries in every bank and both halves of a word
    note("spi: matrix entries in every bank, even and odd elements");
    for (int i = 0; i < 32 * once; i++) begin
      point = random_below(256);
      matrix_address[i] = 16'(64 * point + 8 * (i / 4) + (i % 4) * 2 + (i % 2));
      matrix_value[i] = random32();
    end
    matrix_address[0] = 16'h0000;
    matrix_address[31] = 16'h3FFF;
    for (int i = 0; i < 32 * once; i++)
      write_reg(matrix_address[i], matrix_value[i]);
    errors = 0;
    for (int i = 0; i < 32 * once; i++) begin
      read_reg(matrix_address[i], value);
      if (value !== matrix_value[i]) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("MATRIX 0x%04h reads 0x%08h, expected 0x%08h", matrix_address[i], value, matrix_value[i]));
      end
    end
    check(errors == 0, "32 single matrix writes over all eight banks read back");

    // A full row in one burst each way
    point = 1 + random_below(254);
    spi_tx.delete();
    for (int e = 0; e < 64 * once; e++) begin
      row[e] = random32();
      spi_tx.push_back(row[e]);
    end
    write_words(16'(64 * point));
    read_words(16'(64 * point), 64);
    errors = 0;
    for (int e = 0; e < 64 * once; e++)
      if (spi_rx[e] !== row[e])
        errors++;
    check(errors == 0, $sformatf("a 64-word burst write of point %0d reads back in one burst read", point));
    write_reg(16'(64 * point + 20), 32'hA5A5_5A5A);
    read_words(16'(64 * point + 18), 5);
    check(spi_rx[0] === row[18] && spi_rx[1] === row[19] && spi_rx[2] === 32'hA5A5_5A5A && spi_rx[3] === row[21] && spi_rx[4] === row[22],
          "rewriting one element leaves its pair partner and neighbours");

    // Both elements of a memory word, in every bank
    // Each write differs from the other element of its word in every bit, so any bit that the write also
    // reaches in the other element shows.
    note("spi: a write to one element of a pair leaves the other element, in every bank");
    errors = 0;
    for (int b = 0; b < 8 * once; b++) begin
      logic [15:0] even_address;
      logic [31:0] pattern;
      even_address = 16'(64 * (1 + random_below(254)) + 8 * b + 2 * random_below(4));
      pattern = random32();
      spi_tx.delete();
      spi_tx.push_back(random32());
      spi_tx.push_back(~pattern);
      write_words(even_address);
      write_reg(even_address, pattern);
      read_words(even_address, 2);
      if (spi_rx[0] !== pattern || spi_rx[1] !== ~pattern) begin
        errors++;
        fail($sformatf("bank %0d: MATRIX 0x%04h and 0x%04h read 0x%08h and 0x%08h after writing the odd then the even element, expected 0x%08h and 0x%08h",
                       b, even_address, 16'(even_address + 1), spi_rx[0], spi_rx[1], pattern, ~pattern));
      end
      write_reg(16'(even_address + 1), ~pattern);
      read_words(even_address, 2);
      if (spi_rx[0] !== pattern || spi_rx[1] !== ~pattern) begin
        errors++;
        fail($sformatf("bank %0d: MATRIX 0x%04h and 0x%04h read 0x%08h and 0x%08h after writing the odd element again, expected 0x%08h and 0x%08h",
                       b, even_address, 16'(even_address + 1), spi_rx[0], spi_rx[1], pattern, ~pattern));
      end
    end
    check(errors == 0, "in all eight banks a write to one element of a pair leaves every bit of the other");

    // Address wrap and region crossings
    note("spi: the address wraps from 0xFFFF to 0x0000");
    spi_tx.delete();
    spi_tx.push_back(32'h1111_2222);
    spi_tx.push_back(32'h3333_4444);
    spi_tx.push_back(32'h5555_6666);
    spi_tx.push_back(32'h7777_8888);
    write_words(16'hFFFE);
    read_words(16'hFFFE, 4);
    check(spi_rx[0] === 32'h0 && spi_rx[1] === 32'h0 && spi_rx[2] === 32'h5555_6666 && spi_rx[3] === 32'h7777_8888,
          "a burst write and a burst read across 0xFFFF continue at MATRIX 0x0000, the unlisted words read zero");
    read_words(16'h3FFE, 4);
    check(spi_rx[2] === ID_VALUE && spi_rx[3] === 32'h0, "a burst read runs from the matrix into ID and CTRL");
    read_words(16'h40BE, 4);
    check(spi_rx[0] === channel_word(62) && spi_rx[1] === channel_word(63) && spi_rx[2] === 32'h0 && spi_rx[3] === 32'h0,
          "a burst read runs from CHANNEL[63] into unlisted addresses that read zero");

    // Unlisted addresses
    note("spi: unlisted addresses read zero and alias nothing");
    unlisted[0] = 16'h4007;
    unlisted[1] = 16'h400F;
    unlisted[2] = 16'h40C0;
    unlisted[3] = 16'h40FF;
    unlisted[4] = 16'h4100;
    unlisted[5] = 16'h5002;
    unlisted[6] = 16'h8000;
    unlisted[7] = 16'hC002;
    unlisted[8] = 16'h7FFF;
    unlisted[9] = 16'hFFFF;
    for (int i = 0; i < 10 * once; i++)
      write_reg(unlisted[i], 32'hFFFF_FFFF);
    errors = 0;
    for (int i = 0; i < 10 * once; i++) begin
      read_reg(unlisted[i], value);
      if (value !== 32'h0) begin
        errors++;
        fail($sformatf("unlisted address 0x%04h reads 0x%08h", unlisted[i], value));
      end
    end
    check(errors == 0, "ten unlisted addresses read zero after all-ones writes");
    read_words(ADDR_CFG, 3);
    check(spi_rx[0] === (CFG_MASK & ~CFG_TRIG_EN) && spi_rx[1] === CARRIER_MASK && spi_rx[2] === BURST_LEN_MASK,
          "CFG, CARRIER and BURST_LEN are untouched by writes to unlisted addresses");
    read_reg(16'h0000, value);
    check_value("MATRIX 0x0000 after writes to unlisted addresses", value, 32'h5555_6666);
    read_reg(16'h3FFF, value);
    check_value("MATRIX 0x3FFF after writes to unlisted addresses", value, matrix_value[31]);
    check_channels("after writes to unlisted addresses");

    // Commands other than read and write do nothing
    note("spi: frames with other commands are no-operations");
    spi_tx.delete();
    spi_tx.push_back(32'h0000_1234);
    spi_tx.push_back(32'h0000_4321);
    spi_frame(8'h00, ADDR_CARRIER, 2, 1'b0);
    spi_frame(8'h01, ADDR_CARRIER, 2, 1'b0);
    spi_frame(8'h82, ADDR_CARRIER, 2, 1'b0);
    spi_frame(8'h12, ADDR_CARRIER, 2, 1'b0);
    spi_frame(8'h83, ADDR_CARRIER, 2, 1'b0);
    spi_frame(8'hFF, ADDR_CARRIER, 2, 1'b0);
    spi_frame(8'h06, 16'h0000, 2, 1'b0);
    expect_reg(ADDR_CARRIER, CARRIER_MASK, "CARRIER after six no-operation frames");
    expect_reg(ADDR_BURST_LEN, BURST_LEN_MASK, "BURST_LEN after six no-operation frames");
    expect_reg(16'h0000, 32'h5555_6666, "MATRIX 0x0000 after a no-operation frame");

    // Frames that end early
    note("spi: a frame that ends inside a word drops that word");
    spi_tx.delete();
    spi_tx.push_back(32'h0000_0101);
    spi_tx.push_back(32'h0000_0202);
    spi_stop_after = 24 + 32 + 31;
    write_words(ADDR_CARRIER);
    read_words(ADDR_CARRIER, 2);
    check(spi_rx[0] === 32'h0000_0101 && spi_rx[1] === BURST_LEN_MASK, "the complete first word lands and the cut second word is dropped");
    spi_tx.delete();
    spi_tx.push_back(32'h0000_0303);
    spi_stop_after = 20;
    write_words(ADDR_CARRIER);
    spi_stop_after = 24;
    write_words(ADDR_CARRIER);
    spi_stop_after = 5;
    write_words(ADDR_CARRIER);
    spi_stop_after = 0;
    write_words(ADDR_CARRIER);
    spi_stop_after = 24 + 31;
    write_words(ADDR_CARRIER);
    expect_reg(ADDR_CARRIER, 32'h0000_0101, "CARRIER after frames cut in the command, the address and the data");
    spi_stop_after = 32 + 13;
    spi_frame(SPI_READ, ADDR_ID, 2, 1'b1);
    expect_reg(ADDR_BURST_LEN, BURST_LEN_MASK, "BURST_LEN read right after a cut read frame");

    // Minimum gap, minimum lead and the longest MOSI delay
    note("spi: back-to-back frames at the minimum gap with a 16 ns MOSI delay");
    spi_drift = 1'b0;
    spi_mosi_delay = 16.0;
    spi_end_delay = 16.0;
    for (int i = 0; i < 4 * once; i++) begin
      write_reg(ADDR_CARRIER, 32'(i * 1000 + 7));
      read_reg(ADDR_CARRIER, value);
      check_value($sformatf("CARRIER back to back, round %0d", i), value, 32'(i * 1000 + 7));
    end
    spi_mosi_delay = 10.0;
    spi_end_delay = 30.0;
    expect_status(ST_ALL, 32'h0, "no flag after the access tests");
  endtask

  // Burst and swap run

  task automatic test_burst();
    longint cycles;
    int started_before;
    int c;
    int outcome [16];
    int changes;
    real end_time;
    real offset;
    logic [9:0] old_phase;
    logic [7:0] old_duty;
    logic [31:0] value;

    note("burst: channels with random phases and duties, including 0, 255, phase 1023");
    random_channels(0);
    shadow_phase[0] = 10'd0;
    shadow_duty[0] = 8'd100;
    shadow_phase[1] = 10'd1023;
    shadow_duty[1] = 8'd255;
    shadow_phase[2] = 10'd512;
    shadow_duty[2] = 8'd0;
    shadow_phase[3] = 10'd1;
    shadow_duty[3] = 8'd1;
    shadow_phase[4] = 10'd700;
    shadow_duty[4] = 8'd128;
    write_channels();
    check_channels("after a burst write");
    request_swap();
    expect_status(ST_ALL, 32'h0, "SWAP with no burst leaves nothing pending");

    // Theta steps by one each cycle, so every threshold is seen
    note("burst: CARRIER 16384 steps theta by one a cycle over one carrier period");
    set_carrier(24'd16384);
    set_burst_len(16'd1);
    start_burst(32'h0);
    wait_bursts_checked(3000);

    // Carriers with other step sizes
    note("burst: 3 MHz carrier, five periods");
    set_carrier(24'd503316);
    set_burst_len(16'd5);
    start_burst(32'h0);
    wait_bursts_checked(3000);
    note("burst: carrier 0xABCDEF, 30 periods");
    set_carrier(24'hABCDEF);
    set_burst_len(16'd30);
    start_burst(32'h0);
    wait_bursts_checked(3000);
    note("burst: carrier 0x0C0FFE, one period");
    set_carrier(24'h0C0FFE);
    set_burst_len(16'd1);
    start_burst(32'h0);
    wait_bursts_checked(3000);
    note("burst: carrier 0xFFFFFF, BURST_LEN 0x8000 for the top bit of the length");
    set_carrier(24'hFFFFFF);
    set_burst_len(16'h8000);
    start_burst(32'h0);
    wait_bursts_checked(40000);

    // Rejections
    note("burst: BURST with BURST_LEN 0 is rejected, ERR_CLEAR first in the same write");
    set_carrier(24'd503316);
    set_burst_len(16'd0);
    command(CMD_ERR_CLEAR | CMD_BURST);
    expect_no_burst(40, "no burst starts with BURST_LEN 0");
    expect_status(ST_REJECT | ST_BURST, ST_REJECT, "REJECT set again by the BURST bit after ERR_CLEAR in the same write");
    clear_errors();
    expect_status(ST_REJECT | ST_ACCESS_ERR, 32'h0, "ERR_CLEAR clears REJECT");
    note("burst: BURST with CARRIER 0 is rejected");
    set_burst_len(16'd3);
    set_carrier(24'd0);
    command(CMD_BURST);
    expect_no_burst(40, "no burst starts with CARRIER 0");
    expect_status(ST_REJECT | ST_BURST, ST_REJECT, "BURST with CARRIER 0 is rejected");
    clear_errors();
    set_carrier(24'd503316);

    // Trigger input
    note("burst: trig edges with TRIG_EN clear do nothing");
    set_burst_len(16'd40);
    trig = 1'b1;
    #(60.0);
    trig = 1'b0;
    expect_no_burst(40, "a trig pulse with TRIG_EN clear starts no burst");
    trig = 1'b1;
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    expect_no_burst(40, "setting TRIG_EN with trig already high starts no burst");
    trig = 1'b0;
    wait_cycles(5);
    note("burst: a trig rising edge starts a burst, later edges and BURST during it are ignored");
    started_before = bursts_started;
    #(3.3);
    trig = 1'b1;
    wait_cycles(8);
    check(bursts_started == started_before + 1, "stat_burst rises within 8 cycles of the trig edge");
    trig = 1'b0;
    wait_cycles(20);
    trig = 1'b1;
    wait_cycles(20);
    trig = 1'b0;
    command(CMD_BURST);
    command(CMD_APPLY);
    expect_status(ST_REJECT | ST_BURST | ST_TRIG_MISSED, ST_REJECT | ST_BURST | ST_TRIG_MISSED,
                  "BURST during a burst is rejected, the trig edge sets TRIG_MISSED, the burst runs on");
    for (int i = 0; i < 64 * once; i++)
      shadow_phase[i] = 10'd0;
    wait_bursts_checked(3000);
    check(bursts_started == started_before + 1, "the trig edge and BURST during the burst start nothing");
    check_channels("APPLY during the burst copied the solver phases, zero after reset");
    clear_errors();
    expect_status(ST_REJECT | ST_TRIG_MISSED, 32'h0, "APPLY during a burst is carried out, not rejected");
    write_reg(ADDR_CFG, CFG_RESET);

    // Swap during a burst waits for its end
    note("burst: SWAP during a burst waits for the burst to end");
    random_channels(1);
    write_channels();
    request_swap();
    random_channels(1);
    write_channels();
    set_burst_len(16'd30);
    start_burst(32'h0);
    request_swap();
    expect_status(ST_SWAP_PENDING | ST_BURST | ST_REJECT, ST_SWAP_PENDING | ST_BURST, "SWAP_PENDING during the burst");
    wait_bursts_checked(3000);
    expect_status(ST_SWAP_PENDING | ST_BURST | ST_REJECT, 32'h0, "SWAP_PENDING clears when the burst ends");
    set_burst_len(16'd3);
    start_burst(32'h0);
    wait_bursts_checked(3000);

    // Host write near the swap at the end of a burst
    note("burst: a host write in the cycle of the swap goes to the next swap");
    set_burst_len(16'd40);
    for (int trial = 0; trial < 16 * once; trial++) begin
      c = 2 + (trial * 7) % 62;
      start_burst(32'h0);
      request_swap();
      old_phase = shadow_phase[c];
      old_duty = shadow_duty[c];
      end_time = burst_rise_time + burst_cycles(model_carrier, model_burst_len) * clk_period;
      offset = -80.0 + trial * 8.0;
      spi_start_at = end_time + offset - spi_lead - 119.0 * spi_period;
      shadow_phase[c - 2] = 10'(random32());
      shadow_phase[c - 1] = 10'(random32());
      spi_tx.delete();
      spi_tx.push_back(channel_word(c - 2));
      spi_tx.push_back(channel_word(c - 1));
      spi_tx.push_back({8'h00, 8'(old_duty ^ 8'h5A), 6'h00, 10'(old_phase ^ 10'h2A5)});
      write_words(16'(ADDR_CHANNEL + c - 2));
      wait_bursts_checked(3000);

      // The swap copied either the old or the new value of channel c
      shadow_phase[c] = old_phase ^ 10'h2A5;
      shadow_duty[c] = old_duty ^ 8'h5A;
      active_phase[c] = old_phase;
      active_duty[c] = old_duty;
      other_phase[c] = shadow_phase[c];
      other_duty[c] = shadow_duty[c];
      other_valid[c] = 1'b1;
      set_burst_len(16'd2);
      start_burst(32'h0);
      wait_bursts_checked(3000);
      outcome[trial] = took_other[c];
      other_valid[c] = 1'b0;
      if (outcome[trial] == 1) begin
        active_phase[c] = shadow_phase[c];
        active_duty[c] = shadow_duty[c];
      end
      note($sformatf("burst: write landing %0.1f ns from the predicted burst end went %s the swap", offset,
                     outcome[trial] == 1 ? "into" : "past"));
      read_reg(16'(ADDR_CHANNEL + c), value);
      check_value($sformatf("CHANNEL[%0d] holds the new value either way", c), value, channel_word(c));
      set_burst_len(16'd40);
    end
    changes = 0;
    for (int trial = 1; trial < 16 * once; trial++)
      if (outcome[trial] != outcome[trial - 1])
        changes++;
    check(changes <= 1 && (changes == 0 || outcome[0] == 1),
          "the swap takes writes that land before it and leaves later ones for the next swap, never a mix");
    check(changes == 1, "the sweep crosses the cycle of the swap (both outcomes seen)");
    request_swap();
    set_burst_len(16'd2);
    start_burst(32'h0);
    wait_bursts_checked(3000);

    // APPLY then SWAP in one write, and a trigger right after a swap
    note("burst: APPLY and SWAP in one write run in table order");
    for (int i = 0; i < 64 * once; i++)
      shadow_phase[i] = 10'd0;
    command(CMD_APPLY | CMD_SWAP);
    for (int i = 0; i < 64 * once; i++) begin
      active_phase[i] = shadow_phase[i];
      active_duty[i] = shadow_duty[i];
    end
    start_burst(32'h0);
    wait_bursts_checked(3000);
    note("burst: SWAP with no burst is done before a trig edge 100 ns after the command");
    random_channels(1);
    write_channels();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    command(CMD_SWAP);
    #(spi_last_edge_time + 100.0 - $realtime);
    trig = 1'b1;
    for (int i = 0; i < 64 * once; i++) begin
      active_phase[i] = shadow_phase[i];
      active_duty[i] = shadow_duty[i];
    end
    wait_cycles(10);
    trig = 1'b0;
    wait_bursts_checked(3000);
    write_reg(ADDR_CFG, CFG_RESET);
    note("burst: a one-period burst at 3 MHz");
    set_carrier(24'd503316);
    set_burst_len(16'd1);
    start_burst(32'h0);
    wait_bursts_checked(3000);
    expect_status(ST_ALL, 32'h0, "no flag left after the burst tests");
  endtask

  // Interlock run

  task automatic test_interlock();
    real phase;
    real width;
    int started_before;
    int accepted [13];
    int changes;
    real delta;
    real rise_at;
    int frame;
    logic [31:0] value;

    note("interlock: channels with duties from 200 to 255 and spread phases");
    for (int c = 0; c < 64 * once; c++) begin
      shadow_phase[c] = 10'(c * 16);
      shadow_duty[c] = 8'(200 + random_below(56));
    end
    write_channels();
    request_swap();
    set_burst_len(16'd3);
    start_burst(32'h0);
    wait_bursts_checked(3000);
    set_burst_len(16'd100);

    // The pin falls at every phase of the clk period
    note("interlock: ilock_n falls at 24 phases of the clk period, with pulses from 5 ns to 300 ns");
    for (int k = 0; k < 30 * once; k++) begin
      command(CMD_FAULT_CLEAR | CMD_BURST);
      started_before = bursts_started;
      wait_cycles(12);
      check(bursts_started > 0 && s_burst, $sformatf("trial %0d: FAULT_CLEAR then BURST in one write starts a burst", k));
      wait_cycles(20 + k);
      if (k < 24) begin
        phase = (k + 0.5) * clk_period / 24.0;
        case (k % 5)
          0: width = 5.0;
          1: width = 7.5;
          2: width = 40.0;
          3: width = 300.0;
          default: width = 5.0 + clk_period;
        endcase
      end else begin
        phase = 2.0;
        width = (k % 2 == 0) ? 6.0 : 10.0;
      end
      @(posedge clk);
      #(phase);
      ilock_n = 1'b0;
      #(width);
      ilock_n = 1'b1;
      wait_cycles(10);
      check(s_fault == 1'b1 && s_burst == 1'b0,
            $sformatf("trial %0d: a %0.1f ns pulse from %0.2f ns after the edge sets stat_fault and ends the burst", k, width, phase));
      wait_bursts_checked(3000);
      expect_no_burst(20, $sformatf("trial %0d: no burst and no pulse while FAULT is set", k));
    end
    expect_status(ST_FAULT | ST_ILOCK | ST_BURST | ST_REJECT, ST_FAULT, "FAULT set, ILOCK clear after the pulse");

    // No burst while FAULT is set
    note("interlock: BURST and trig are refused while FAULT is set");
    command(CMD_BURST);
    expect_no_burst(20, "BURST with FAULT set starts nothing");
    expect_status(ST_REJECT | ST_FAULT, ST_REJECT | ST_FAULT, "BURST with FAULT set is rejected");
    clear_errors();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    trig = 1'b1;
    wait_cycles(6);
    trig = 1'b0;
    expect_no_burst(30, "a trig edge with FAULT set starts nothing");
    expect_status(ST_TRIG_MISSED | ST_FAULT | ST_REJECT, ST_TRIG_MISSED | ST_FAULT, "the trig edge with FAULT set sets TRIG_MISSED");
    write_reg(ADDR_CFG, CFG_RESET);

    // FAULT_CLEAR while the pin is low
    note("interlock: FAULT_CLEAR is rejected while ilock_n is low");
    ilock_n = 1'b0;
    wait_cycles(10);
    expect_status(ST_ILOCK | ST_FAULT, ST_ILOCK | ST_FAULT, "ILOCK follows the pin");
    command(CMD_FAULT_CLEAR);
    expect_status(ST_REJECT | ST_FAULT | ST_ILOCK, ST_REJECT | ST_FAULT | ST_ILOCK, "FAULT_CLEAR with ilock_n low is rejected");
    ilock_n = 1'b1;
    wait_cycles(10);
    expect_status(ST_ILOCK | ST_FAULT, ST_FAULT, "FAULT stays after ilock_n rises");
    command(CMD_ERR_CLEAR | CMD_FAULT_CLEAR);
    expect_status(ST_REJECT | ST_FAULT | ST_ILOCK | ST_TRIG_MISSED, 32'h0, "FAULT_CLEAR with ilock_n high clears FAULT");
    expect_no_burst(200, "no pulse after FAULT_CLEAR until a new burst");

    // Clock stopped
    note("interlock: the clear acts with clk stopped");
    start_burst(32'h0);
    while (s_ch == 64'd0)
      @(posedge clk);
    @(negedge clk);
    clock_running = 1'b0;
    #(7.0);
    check(ch_out != 64'd0, "channels are high with clk stopped");
    ilock_n = 1'b0;
    #(grace + 1.0);
    check(ch_out == 64'd0, "every channel is low with clk stopped");
    #(20.0);
    ilock_n = 1'b1;
    #(30.0);
    check(ch_out == 64'd0, "channels stay low after ilock_n rises with clk stopped");
    clock_running = 1'b1;
    wait_cycles(10);
    check(s_fault == 1'b1 && s_burst == 1'b0, "FAULT is set and the burst is over once clk runs again");
    wait_bursts_checked(3000);

    // Interlock during a swap
    note("interlock: a pending swap completes when the interlock ends the burst");
    random_channels(1);
    write_channels();
    command(CMD_FAULT_CLEAR | CMD_BURST);
    wait_cycles(12);
    request_swap();
    expect_status(ST_SWAP_PENDING, ST_SWAP_PENDING, "SWAP pending during the burst");
    ilock_n = 1'b0;
    #(20.0);
    ilock_n = 1'b1;
    wait_bursts_checked(3000);
    expect_status(ST_SWAP_PENDING | ST_FAULT, ST_FAULT, "the swap took place after the interlock ended the burst");
    set_burst_len(16'd3);
    command(CMD_FAULT_CLEAR | CMD_BURST);
    wait_cycles(12);
    wait_bursts_checked(3000);

    // Commands in the cycles around the release of the clear
    note("interlock: FAULT_CLEAR and BURST landing around the release of the interlock");
    for (int j = 0; j < 13 * once; j++) begin
      clear_errors();
      ilock_n = 1'b0;
      #(200.0);
      delta = -60.0 + j * 15.0;
      started_before = bursts_started;
      frame = spi_frames + 1;
      fork
        command(CMD_FAULT_CLEAR | CMD_BURST);
        begin
          wait (spi_frames == frame);
          rise_at = spi_frame_start + spi_lead + 55.0 * spi_period - delta;
          #(rise_at - $realtime);
          ilock_n = 1'b1;
        end
      join
      wait_cycles(16);
      accepted[j] = (bursts_started != started_before) ? 1 : 0;
      note($sformatf("interlock: command %0.1f ns after ilock_n rose was %s", delta, accepted[j] == 1 ? "carried out" : "rejected"));
      if (accepted[j] == 1)
        expect_status(ST_FAULT | ST_REJECT, 32'h0, "FAULT cleared by the accepted FAULT_CLEAR");
      else
        expect_status(ST_FAULT | ST_REJECT, ST_FAULT | ST_REJECT, "a FAULT_CLEAR refused near the release leaves FAULT and sets REJECT");
      if (delta >= 100.0)
        check(accepted[j] == 1, "FAULT_CLEAR and BURST 100 ns after ilock_n rises are carried out");
      wait_bursts_checked(3000);
    end
    changes = 0;
    for (int j = 1; j < 13 * once; j++)
      if (accepted[j] != accepted[j - 1])
        changes++;
    check(changes <= 1, "FAULT_CLEAR is refused before the release and carried out after it, never the other way");
    clear_errors();
    expect_status(ST_ALL, 32'h0, "no flag left after the interlock tests");
  endtask

  // Memory BIST run

  task automatic test_bist();
    logic [31:0] marker [8];
    logic [15:0] marker_address [8];
    logic [31:0] phases [64];
    logic [31:0] value;
    real start;
    int busy_before;
    int n;
    longint bist_cycles;
    int errors;

    note("bist: a marker word in every bank, and a short solve so DONE is set");
    for (int b = 0; b < 8 * once; b++) begin
      marker_address[b] = 16'(64 * (1 + random_below(255)) + 8 * b + random_below(8));
      marker[b] = random32() ^ 32'h1357_9BDF;
      write_reg(marker_address[b], marker[b]);
    end
    for (int b = 0; b < 8 * once; b++)
      expect_reg(marker_address[b], marker[b], $sformatf("marker in bank %0d", b));
    write_reg(ADDR_FOCUS, {16'd40000, 8'h00, 8'd0});
    write_reg(ADDR_CFG, cfg_value(1, 1, 1'b0, 1'b0));
    begin
      longint taken;
      run_solve(CMD_INIT | CMD_SOLVE, solve_limit(1), 4, taken);
    end
    read_words(ADDR_PHASE, 64);
    for (int e = 0; e < 64 * once; e++)
      phases[e] = spi_rx[e];

    for (int run = 0; run < 2 * once; run++) begin
      note($sformatf("bist: BIST run %0d", run + 1));
      busy_before = busy_rises;
      spi_align = 1'b1;
      command(CMD_BIST);
      spi_align = 1'b0;
      start = spi_last_edge_time;
      wait_cycles(10);
      check(busy_rises == busy_before + 1 && s_busy, "stat_busy rises within 10 cycles of the BIST command");
      expect_status(ST_BUSY | ST_BIST_BUSY | ST_BIST_DONE | ST_DONE | ST_BIST_FAIL | ST_REJECT, ST_BIST_BUSY | ST_DONE,
                    "BIST_BUSY set, BUSY clear, BIST_DONE and BIST_FAIL cleared at the start, DONE kept");

      // Rejected during BIST
      command(CMD_SOLVE);
      expect_status(ST_REJECT | ST_BUSY | ST_DONE, ST_REJECT | ST_DONE, "SOLVE during BIST is rejected");
      clear_errors();
      command(CMD_INIT);
      expect_status(ST_REJECT, ST_REJECT, "INIT during BIST is rejected");
      clear_errors();
      command(CMD_BIST);
      expect_status(ST_REJECT | ST_BIST_BUSY, ST_REJECT | ST_BIST_BUSY, "BIST during BIST is rejected");
      clear_errors();
      read_reg(marker_address[run], value);
      check_value("a matrix read during BIST", value, 32'h0);
      expect_status(ST_ACCESS_ERR, ST_ACCESS_ERR, "a matrix read during BIST sets ACCESS_ERR");
      clear_errors();
      write_reg(marker_address[run], 32'h0F0F_0F0F);
      expect_status(ST_ACCESS_ERR | ST_REJECT, ST_ACCESS_ERR, "a matrix write during BIST sets ACCESS_ERR");
      clear_errors();

      if (run == 0) begin
        // APPLY is allowed during BIST
        random_channels(1);
        write_channels();
        command(CMD_APPLY);
        for (int c = 0; c < 64 * once; c++)
          shadow_phase[c] = phases[c][9:0];
        check_channels("APPLY during BIST copied the solver phases");
        expect_status(ST_REJECT, 32'h0, "APPLY during BIST is carried out");

        // A burst and an interlock during BIST
        request_swap();
        set_burst_len(16'd4);
        start_burst(32'h0);
        wait_bursts_checked(3000);
        set_burst_len(16'd60);
        start_burst(32'h0);
        wait_cycles(300);
        ilock_n = 1'b0;
        #(8.0);
        ilock_n = 1'b1;
        wait_bursts_checked(3000);
        check(s_busy == 1'b1, "BIST carries on through the interlock");
        command(CMD_FAULT_CLEAR);
      end

      // Wait for the end
      n = 0;
      while (s_busy && n < 60000) begin
        @(posedge clk);
        n++;
      end
      bist_cycles = longint'((busy_fall_time - start) / clk_period + 0.5);
      check(!s_busy, $sformatf("stat_busy falls when the BIST ends, %0d cycles after the command", bist_cycles));
      check(bist_cycles >= 36000 && bist_cycles <= 46000, $sformatf("the BIST takes about 41,000 cycles (%0d)", bist_cycles));
      expect_status(ST_ALL, ST_BIST_DONE | ST_DONE, "BIST_DONE set, BIST_FAIL zero in every bank, DONE kept");
    end

    // The BIST overwrote every bank
    errors = 0;
    for (int b = 0; b < 8 * once; b++) begin
      read_reg(marker_address[b], value);
      if (value === marker[b]) begin
        errors++;
        fail($sformatf("the marker in bank %0d survived the BIST", b));
      end
    end
    check(errors == 0, "the BIST overwrote a marker word in each of the eight banks");

    // The matrix works again after BIST
    for (int b = 0; b < 8 * once; b++)
      write_reg(marker_address[b], ~marker[b]);
    errors = 0;
    for (int b = 0; b < 8 * once; b++) begin
      read_reg(marker_address[b], value);
      if (value !== ~marker[b])
        errors++;
    end
    check(errors == 0, "matrix writes and reads work in every bank after the BIST");
    expect_status(ST_ALL, ST_BIST_DONE | ST_DONE, "no flag but BIST_DONE and DONE at the end");
  endtask

  // Small solve run

  // Reorder the foci of the loaded case by their weight after the first solve, the largest last
  // The solver's results do not depend on the order of the foci, so the expected values move with them.
  task automatic order_foci_by_weight();
    int order [16];
    int held;
    int base;
    logic [31:0] original [0:8191];
    original = case_words;
    for (int f = 0; f < 16 * once; f++)
      order[f] = f;
    for (int i = 1; i < case_foci; i++)
      for (int j = i; j > 0 && original[2048 + 64 + order[j - 1]] > original[2048 + 64 + order[j]]; j--) begin
        held = order[j];
        order[j] = order[j - 1];
        order[j - 1] = held;
      end
    for (int f = 0; f < case_foci; f++) begin
      case_words[16 + f] = original[16 + order[f]];
      for (int e = 0; e < 64 * once; e++)
        case_words[64 + 64 * f + e] = original[64 + 64 * order[f] + e];
      for (int k = 0; k < case_solves; k++) begin
        base = 2048 + 128 * k;
        case_words[base + 64 + f] = original[base + 64 + order[f]];
        case_words[base + 80 + f] = original[base + 80 + order[f]];
      end
    end
    note($sformatf("solve: foci of case %s reordered, focus %0d of the case file is now focus %0d", case_name, order[case_foci - 1], case_foci - 1));
  endtask

  task automatic run_case(input string name, input bit auto_apply, input bit bursting, input bit by_weight = 1'b0);
    bit ok;
    longint taken;
    int base;
    note($sformatf("solve: case %s%s%s%s", name, auto_apply ? " with AUTO_APPLY" : "", bursting ? " while the channels burst" : "",
                   by_weight ? " with its foci ordered by weight" : ""));
    load_case(name, ok);
    if (!ok)
      return;
    if (by_weight)
      order_foci_by_weight();
    program_case(auto_apply);
    clear_errors();
    for (int k = 0; k < case_solves; k++) begin
      if (case_foci < 16)
        note_kept_values(k == 0 && case_init == 1);
      if (bursting) begin
        wait_bursts_checked(100000);
        set_burst_len(16'((case_iterations * 1500 + 6000) / 33));
        start_burst(32'h0);
      end
      run_solve(CMD_SOLVE | ((k == 0 && case_init == 1) ? CMD_INIT : 32'h0), solve_limit(case_iterations), auto_apply ? 10 : 4, taken);
      note($sformatf("solve: case %s solve %0d took %0d cycles", name, k, taken));
      base = 2048 + 128 * k;
      if (auto_apply) begin
        for (int c = 0; c < 64 * once; c++)
          shadow_phase[c] = case_words[base + c][9:0];
        if (bursting) begin
          swap_waiting = 1'b1;
          expect_status(ST_SWAP_PENDING | ST_BURST | ST_DONE | ST_BUSY, ST_SWAP_PENDING | ST_BURST | ST_DONE,
                        "AUTO_APPLY left a swap waiting for the burst, DONE set");
        end else begin
          for (int c = 0; c < 64 * once; c++) begin
            active_phase[c] = shadow_phase[c];
            active_duty[c] = shadow_duty[c];
          end
          expect_status(ST_SWAP_PENDING | ST_DONE | ST_BUSY, ST_DONE, "AUTO_APPLY swapped at once with no burst, DONE set");
        end
        check_channels("AUTO_APPLY copied the solver phases");
      end
      check_solution(k);
    end
    wait_bursts_checked(100000);
  endtask

  task automatic test_solve();
    longint taken;
    logic [31:0] value;
    note("solve: channels with random duties");
    random_channels(1);
    write_channels();
    request_swap();
    set_burst_len(16'd2);
    start_burst(32'h0);
    wait_bursts_checked(3000);

    run_case("one_focus", 1'b1, 1'b1);
    set_burst_len(16'd3);
    start_burst(32'h0);
    wait_bursts_checked(3000);

    // Writes to a read-only register change nothing, not even the time to DONE
    note("solve: writes to PHASE while AUTO_APPLY copies the phases leave the time from SOLVE to DONE");
    begin
      longint reference;
      int busy_before;
      int done_before;
      int lead;
      real last_edge;
      note_kept_values(1'b1);
      run_solve(CMD_INIT | CMD_SOLVE, solve_limit(case_iterations), 10, reference);
      for (int c = 0; c < 64 * once; c++) begin
        shadow_phase[c] = case_words[2048 + c][9:0];
        active_phase[c] = shadow_phase[c];
        active_duty[c] = shadow_duty[c];
      end
      check_solution(0);
      for (int trial = 0; trial < 3 * once; trial++) begin
        lead = 20 + 15 * trial;
        busy_before = busy_rises;
        done_before = done_rises;
        issue_solve(CMD_INIT | CMD_SOLVE);
        last_edge = solve_command_time + real'(reference - lead) * clk_period;
        spi_start_at = last_edge - spi_lead - 55.0 * spi_period;
        fork
          write_reg(16'(ADDR_PHASE + 5 * trial), 32'h0000_03FF);
          finish_solve(solve_limit(case_iterations), 10, busy_before, done_before, taken);
        join
        check(taken == reference,
              $sformatf("a PHASE write whose last bit comes %0d cycles before DONE leaves the solve at %0d cycles (%0d)", lead, reference, taken));
      end
      check_solution(0);
      check_channels("AUTO_APPLY copied the same phases each time");
      expect_status(ST_ALL, ST_DONE, "writes to PHASE set no flag");

      // INIT alone, then SOLVE in a later write
      note("solve: INIT alone, then SOLVE in a later write, gives the result of INIT and SOLVE in one write");
      command(CMD_INIT);
      run_solve(CMD_SOLVE, solve_limit(case_iterations), 10, taken);
      check(taken == reference, $sformatf("the solve after a separate INIT takes %0d cycles (%0d)", reference, taken));
      check_solution(0);
    end

    run_case("two_foci", 1'b0, 1'b0);
    note("solve: APPLY copies the solver phases and keeps the duties");
    command(CMD_APPLY);
    for (int c = 0; c < 64 * once; c++)
      shadow_phase[c] = case_words[2048 + 128 * (case_solves - 1) + c][9:0];
    check_channels("after APPLY");
    command(CMD_SWAP);
    for (int c = 0; c < 64 * once; c++) begin
      active_phase[c] = shadow_phase[c];
      active_duty[c] = shadow_duty[c];
    end
    start_burst(32'h0);
    wait_bursts_checked(3000);

    // INIT runs before APPLY in one write
    note("solve: INIT and APPLY in one write copy the phases that INIT has set");
    command(CMD_INIT | CMD_APPLY);
    for (int c = 0; c < 64 * once; c++)
      shadow_phase[c] = 10'd0;
    check_channels("after INIT and APPLY in one write");
    expect_status(ST_REJECT, 32'h0, "INIT and APPLY in one write are both carried out");
    request_swap();
    start_burst(32'h0);
    wait_bursts_checked(3000);

    run_case("zero", 1'b0, 1'b0);
    run_case("hold", 1'b0, 1'b0);
    run_case("workload", 1'b0, 1'b0, 1'b1);

    // Rejected solves
    note("solve: SOLVE is rejected with NUM_FOCI 0 or above 16, or ITERATIONS 0, and DONE stays");
    clear_errors();
    write_reg(ADDR_CFG, cfg_value(0, 2, 1'b0, 1'b0));
    command(CMD_SOLVE);
    wait_cycles(20);
    expect_status(ST_REJECT | ST_BUSY | ST_DONE, ST_REJECT | ST_DONE, "SOLVE with NUM_FOCI 0 is rejected and leaves DONE");
    clear_errors();
    write_reg(ADDR_CFG, cfg_value(17, 2, 1'b0, 1'b0));
    command(CMD_SOLVE);
    wait_cycles(20);
    expect_status(ST_REJECT | ST_BUSY | ST_DONE, ST_REJECT | ST_DONE, "SOLVE with NUM_FOCI 17 is rejected");
    clear_errors();
    write_reg(ADDR_CFG, cfg_value(31, 2, 1'b0, 1'b0));
    command(CMD_SOLVE);
    wait_cycles(20);
    expect_status(ST_REJECT | ST_BUSY | ST_DONE, ST_REJECT | ST_DONE, "SOLVE with NUM_FOCI 31 is rejected");
    clear_errors();
    write_reg(ADDR_CFG, cfg_value(4, 0, 1'b0, 1'b0));
    command(CMD_SOLVE);
    wait_cycles(20);
    expect_status(ST_REJECT | ST_BUSY | ST_DONE, ST_REJECT | ST_DONE, "SOLVE with ITERATIONS 0 is rejected");
    check(busy_rises == busy_falls && !s_busy, "no rejected SOLVE raised stat_busy");
    clear_errors();

    // INIT alone
    note("solve: INIT sets every phase to 0 and every weight to 32768");
    command(CMD_INIT);
    read_words(ADDR_WEIGHT, 16);
    begin
      int errors;
      errors = 0;
      for (int f = 0; f < 16 * once; f++)
        if (spi_rx[f] !== WEIGHT_RESET)
          errors++;
      check(errors == 0, "INIT sets all 16 weights to 32768");
      read_words(ADDR_PHASE, 64);
      errors = 0;
      for (int e = 0; e < 64 * once; e++)
        if (spi_rx[e] !== 32'h0)
          errors++;
      check(errors == 0, "INIT sets all 64 phases to 0");
    end
    expect_status(ST_ALL, ST_DONE, "INIT is not rejected when idle");
  endtask

  // Long solve run, with conflicts during the solve

  task automatic test_long();
    bit ok;
    longint taken;
    int busy_before;
    int done_before;
    logic [31:0] value;
    logic [31:0] cfg;
    int point;
    note("long: case solve_long, with the conflicts of a running solve in its first solve");
    load_case("long", ok);
    if (!ok)
      return;
    program_case(1'b0);
    cfg = cfg_value(case_foci, case_iterations, 1'b0, 1'b0);
    point = int'(case_words[16][7:0]);
    random_channels(1);
    write_channels();
    request_swap();
    clear_errors();

    for (int k = 0; k < case_solves; k++) begin
      busy_before = busy_rises;
      done_before = done_rises;
      if (k == 0) begin
        // SOLVE runs first and then refuses BIST in the same write
        issue_solve(CMD_SOLVE | CMD_BIST | ((case_init == 1) ? CMD_INIT : 32'h0));
        expect_status(ST_BUSY | ST_REJECT | ST_DONE | ST_BIST_BUSY, ST_BUSY | ST_REJECT, "SOLVE runs, the BIST bit of the same write is rejected");
        clear_errors();
        note("long: a matrix write and read during the solve");
        write_reg(16'(64 * point + 5), 32'h7FFF_8000);
        read_reg(16'(64 * point + 5), value);
        check_value("a matrix read during the solve", value, 32'h0);
        expect_status(ST_ACCESS_ERR | ST_BUSY, ST_ACCESS_ERR | ST_BUSY, "a matrix access during the solve sets ACCESS_ERR");
        clear_errors();
        note("long: CFG and FOCUS writes during the solve");
        write_reg(ADDR_CFG, cfg_value(2, 1, 1'b0, 1'b0));
        expect_status(ST_REJECT | ST_BUSY, ST_REJECT | ST_BUSY, "a CFG write during the solve is rejected");
        clear_errors();
        write_reg(ADDR_FOCUS, 32'hFFFF_0000 | 32'(point ^ 8'h55));
        expect_status(ST_REJECT | ST_BUSY, ST_REJECT | ST_BUSY, "a FOCUS write during the solve is rejected");
        clear_errors();
        expect_reg(ADDR_CFG, cfg, "CFG after the rejected write");
        expect_reg(ADDR_FOCUS, case_words[16] & FOCUS_MASK, "FOCUS[0] after the rejected write");
        note("long: commands during the solve");
        command(CMD_SOLVE);
        expect_status(ST_REJECT | ST_BUSY, ST_REJECT | ST_BUSY, "SOLVE during a solve is rejected");
        clear_errors();
        command(CMD_INIT);
        expect_status(ST_REJECT | ST_BUSY, ST_REJECT | ST_BUSY, "INIT during a solve is rejected");
        clear_errors();
        command(CMD_APPLY);
        expect_status(ST_REJECT | ST_BUSY, ST_REJECT | ST_BUSY, "APPLY during a solve is rejected");
        clear_errors();
        command(CMD_BIST);
        expect_status(ST_REJECT | ST_BUSY | ST_BIST_BUSY, ST_REJECT | ST_BUSY, "BIST during a solve is rejected");
        clear_errors();
        note("long: an interlock pulse during the solve");
        ilock_n = 1'b0;
        #(50.0);
        ilock_n = 1'b1;
        wait_cycles(5);
        expect_status(ST_FAULT | ST_BUSY, ST_FAULT | ST_BUSY, "the interlock sets FAULT and the solve carries on");
        check(busy_falls == busy_rises - 1, "stat_busy stayed high through every conflict");
        finish_solve(solve_limit(case_iterations), 4, busy_before, done_before, taken);
        command(CMD_FAULT_CLEAR | CMD_ERR_CLEAR);
        read_reg(16'(64 * point + 5), value);
        check_value("the matrix entry written during the solve keeps its old value", value, case_words[64 + 5]);
        check_channels("the APPLY rejected during the solve changed no shadow register");
      end else
        run_solve(CMD_SOLVE, solve_limit(case_iterations), 4, taken);
      note($sformatf("long: solve %0d took %0d cycles", k, taken));
      check_solution(k);
    end
    expect_status(ST_ALL, ST_DONE, "only DONE at the end of the long case");
  endtask

  // Resets run

  // Write registers and channels with random values
  task automatic scramble_registers();
    spi_tx.delete();
    spi_tx.push_back(cfg_value(1 + random_below(16), 1 + random_below(255), 1'b1, 1'b1));
    spi_tx.push_back(random32() | 32'h0000_1000);
    spi_tx.push_back(32'h0000_0100 | random32());
    model_carrier = spi_tx[1][23:0];
    model_burst_len = spi_tx[2][15:0];
    write_words(ADDR_CFG);
    spi_tx.delete();
    for (int f = 0; f < 16 * once; f++)
      spi_tx.push_back(random32());
    write_words(ADDR_FOCUS);
    random_channels(1);
    write_channels();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    int outcome [16];
    int changes;
    int frame;
    int started_before;
    int busy_before;
    real at;

    // Random start, minimum reset, first frame 100 ns later
    note("resets: rst_n held low for exactly 50 ns from a random start, first frame 100 ns after it rises");
    check_reset_values("after the first reset");

    // Memory survives reset
    for (int i = 0; i < 4 * once; i++)
      write_reg(16'(64 * (10 + i) + 9 * i), 32'hC0DE_0000 + 32'(i));

    // rst_n in mid-traffic: burst, solve and a frame in progress
    note("resets: rst_n for 50 ns in mid-traffic (burst, solve and a write frame running)");
    scramble_registers();
    write_reg(ADDR_CFG, cfg_value(16, 20, 1'b1, 1'b0));
    request_swap();

    // Size the burst from the random CARRIER
    // BURST_LEN is set for about 2,000 cycles, because a fixed 200 periods end after about 200 cycles at the highest
    // CARRIER, before the reset that should cut the burst.
    keep_burst(2000);
    busy_before = busy_rises;
    command(CMD_SOLVE);
    wait_cycles(30);
    check(s_busy && s_burst, "solve and burst are running");
    frame = spi_frames + 1;
    fork
      begin
        spi_tx.delete();
        spi_tx.push_back(32'h0000_0ABC);
        spi_tx.push_back(32'h0000_0DEF);
        write_words(ADDR_CARRIER);
      end
      begin
        at_edge(frame, 40);
        #(7.0);
        rst_n = 1'b0;
        trig = 1'b1;
        #(20.0);
        trig = 1'b0;
        #(30.0);
        rst_n = 1'b1;
        model_reset();
      end
    join
    wait_cycles(5);
    check(!s_busy && !s_burst && !s_done && !s_fault && s_ch == 64'd0, "the solve and the burst stopped, every status output low");
    started_before = bursts_started;
    check_reset_values("after rst_n in mid-traffic, the running frame ignored to its end");
    for (int i = 0; i < 4 * once; i++)
      expect_reg(16'(64 * (10 + i) + 9 * i), 32'hC0DE_0000 + 32'(i), "a matrix word written before the reset");
    check(bursts_started == started_before, "the trig pulse during reset started no burst");

    // Trigger high through the reset
    note("resets: trig rising during reset and held high starts nothing");
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    rst_n = 1'b0;
    #(20.0);
    trig = 1'b1;
    #(30.0);
    rst_n = 1'b1;
    model_reset();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    expect_no_burst(40, "no burst from a trig edge that came during reset");
    trig = 1'b0;
    wait_cycles(5);
    random_channels(1);
    write_channels();
    request_swap();
    set_burst_len(16'd2);
    started_before = bursts_started;
    trig = 1'b1;
    wait_cycles(10);
    trig = 1'b0;
    check(bursts_started == started_before + 1, "a fresh trig edge after the reset starts a burst");
    wait_bursts_checked(3000);

    // A frame that starts inside reset
    note("resets: a frame that starts during reset is ignored");
    rst_n = 1'b0;
    fork
      begin
        #(50.0);
        rst_n = 1'b1;
        model_reset();
      end
      begin
        #(15.0);
        spi_start_at = -1.0;
        spi_tx.delete();
        spi_tx.push_back(32'h0000_0777);
        spi_frame(SPI_WRITE, ADDR_CARRIER, 1, 1'b0);
      end
    join
    expect_reg(ADDR_CARRIER, CARRIER_RESET, "CARRIER after a write frame that began in reset");

    // rst_n swept over a matrix write handshake
    note("resets: rst_n swept over the cycles of a matrix write");
    for (int k = 0; k < 16 * once; k++) begin
      address = 16'(64 * (30 + k) + k);
      old_value = 32'h0BAD_0000 + 32'(k);
      new_value = 32'h600D_0000 + 32'(k);
      write_reg(address, old_value);
      write_reg(16'(address + 1), old_value ^ 32'hFFFF);
      frame = spi_frames + 1;
      fork
        write_reg(address, new_value);
        begin
          at_edge(frame, 56);
          #(0.5 + k * 5.0);
          rst_n = 1'b0;
          #(50.0);
          rst_n = 1'b1;
          model_reset();
        end
      join
      read_words(16'(address - 1), 3);
      value = spi_rx[1];
      outcome[k] = (spi_rx[1] === new_value) ? 1 : 0;
      check((spi_rx[1] === new_value || spi_rx[1] === old_value) && spi_rx[2] === (old_value ^ 32'hFFFF),
            $sformatf("reset %0.1f ns after the last SCK edge: the word reads 0x%08h (old 0x%08h, new 0x%08h), its neighbour 0x%08h (0x%08h)",
                      0.5 + k * 5.0, spi_rx[1], old_value, new_value, spi_rx[2], old_value ^ 32'hFFFF));
      expect_reg(address, value, "a second read of the word gives the same value");
    end
    changes = 0;
    for (int k = 1; k < 16 * once; k++)
      if (outcome[k] != outcome[k - 1])
        changes++;
    check(changes <= 1 && outcome[15] == 1, "an early reset drops the write, a late one keeps it, with one change over");

    // rst_n swept over a register write handshake
    note("resets: rst_n swept over the cycles of a CHANNEL write");
    for (int k = 0; k < 12 * once; k++) begin
      frame = spi_frames + 1;
      fork
        write_reg(16'(ADDR_CHANNEL + k), 32'h00AA_0155);
        begin
          at_edge(frame, 56);
          #(k * 5.0);
          rst_n = 1'b0;
          #(50.0);
          rst_n = 1'b1;
          model_reset();
        end
      join
      expect_reg(16'(ADDR_CHANNEL + k), 32'h0, $sformatf("CHANNEL[%0d] after a reset %0.1f ns after its write", k, k * 5.0));
    end

    // rst_n during the fetch of a read
    note("resets: rst_n during a read; the frame reads zero to its end and the next read is fresh");
    write_reg(ADDR_BURST_LEN, 32'h0000_BEEF);
    for (int k = 0; k < 10 * once; k++) begin
      frame = spi_frames + 1;
      fork
        read_words(ADDR_ID, 1);
        begin
          at_edge(frame, 24);
          #(k * 30.0 + 3.0);
          rst_n = 1'b0;
          #(50.0);
          rst_n = 1'b1;
          model_reset();
        end
      join
      check_value($sformatf("data of a read whose fetch was cut by a reset %0.1f ns after the address", k * 30.0 + 3.0), spi_rx[0], 32'h0);
      expect_reg(ADDR_BURST_LEN, BURST_LEN_RESET, "the next read returns its own register");
      write_reg(ADDR_BURST_LEN, 32'h0000_BEEF);
    end

    // spi_cs_n high swept over a write handshake
    note("resets: spi_cs_n rises at several points of a write's handshake; the write completes");
    for (int k = 0; k < 18 * once; k++) begin
      address = 16'(64 * (60 + k) + 3);
      new_value = 32'h5EED_0000 + 32'(k);
      spi_end_delay = (k < 11) ? 1.0 + k * 1.5 : 25.0 + (k - 11) * 10.0;
      write_reg(address, new_value);
      expect_reg(address, new_value, $sformatf("a matrix word whose frame ended %0.1f ns after its last edge", spi_end_delay));
      spi_end_delay = 30.0;
    end
    spi_end_delay = 16.0;
    write_reg(ADDR_CARRIER, 32'h0000_1357);
    spi_end_delay = 30.0;
    expect_reg(ADDR_CARRIER, 32'h0000_1357, "CARRIER written by a frame that ends 16 ns after its last edge");

    // spi_cs_n high cutting a read fetch
    note("resets: spi_cs_n cuts a read during its fetch; the next read returns its own register");
    for (int k = 0; k < 10 * once; k++) begin
      spi_stop_after = 24 + k;
      spi_frame(SPI_READ, ADDR_ID, 1, 1'b1);
      expect_reg(ADDR_CARRIER, 32'h0000_1357, $sformatf("CARRIER read after a read of ID cut after %0d bits", 24 + k));
    end
    spi_stop_after = 24 + 32 + 20;
    spi_tx.delete();
    spi_tx.push_back(32'h0000_2468);
    spi_tx.push_back(32'h0000_0042);
    write_words(ADDR_CARRIER);
    expect_reg(ADDR_CARRIER, 32'h0000_2468, "the complete word of a cut frame lands");
    expect_reg(ADDR_BURST_LEN, 32'h0000_BEEF, "the cut word is dropped");

    // Interlock swept over a write handshake
    note("resets: a 5 ns interlock pulse swept over a CHANNEL write; the write lands");
    for (int k = 0; k < 8 * once; k++) begin
      frame = spi_frames + 1;
      fork
        write_reg(16'(ADDR_CHANNEL + 20 + k), 32'h0033_0111 + 32'(k));
        begin
          at_edge(frame, 56);
          #(k * 6.0);
          ilock_n = 1'b0;
          #(5.0);
          ilock_n = 1'b1;
        end
      join
      expect_reg(16'(ADDR_CHANNEL + 20 + k), 32'h0033_0111 + 32'(k), $sformatf("CHANNEL[%0d] written through an interlock pulse", 20 + k));
    end
    expect_status(ST_FAULT | ST_REJECT, ST_FAULT, "the 5 ns pulses set FAULT");
    command(CMD_FAULT_CLEAR);
    expect_status(ST_FAULT, 32'h0, "FAULT_CLEAR");

    // All three resets together in mid-traffic
    note("resets: rst_n, spi_cs_n and ilock_n together at their minimum lengths in mid-traffic");
    scramble_registers();
    write_reg(ADDR_CFG, cfg_value(16, 20, 1'b0, 1'b0));
    request_swap();
    keep_burst(2000);
    command(CMD_SOLVE);
    wait_cycles(20);
    check(s_busy && s_burst, "solve and burst are running before the three resets");
    frame = spi_frames + 1;
    fork
      begin
        spi_stop_after = 24 + 17;
        spi_tx.delete();
        spi_tx.push_back(32'h0000_0999);
        write_words(ADDR_CARRIER);
      end
      begin
        at_edge(frame, 41);
        #(16.0);
        rst_n = 1'b0;
        ilock_n = 1'b0;
        #(5.0);
        ilock_n = 1'b1;
        #(45.0);
        rst_n = 1'b1;
        model_reset();
      end
    join
    wait_cycles(5);
    check(!s_busy && !s_burst && !s_fault && s_ch == 64'd0, "every status output is low after the three resets");
    check_reset_values("after the three resets together, FAULT clear because the pulse lay inside the reset");

    // Interlock held past the end of the reset
    note("resets: ilock_n low from inside the reset to after its end leaves FAULT set");
    rst_n = 1'b0;
    #(20.0);
    ilock_n = 1'b0;
    #(30.0);
    rst_n = 1'b1;
    model_reset();
    #(60.0);
    ilock_n = 1'b1;
    wait_cycles(5);
    expect_status(ST_ALL, ST_FAULT, "FAULT after an interlock that outlasted the reset");
    command(CMD_FAULT_CLEAR);
    expect_status(ST_ALL, 32'h0, "FAULT_CLEAR after the reset");

    // rst_n during BIST
    note("resets: rst_n during the memory BIST");
    command(CMD_BIST);
    wait_cycles(500);
    check(s_busy, "the BIST runs");
    pulse_reset(50.0);
    wait_cycles(5);
    check(!s_busy, "rst_n stops the BIST");
    expect_status(ST_ALL, 32'h0, "STATUS clear after rst_n stopped the BIST");
    write_reg(16'h0123, 32'h0BAD_CAFE);
    expect_reg(16'h0123, 32'h0BAD_CAFE, "the matrix works after a BIST cut by reset");
    expect_no_burst(20, "no burst after the resets");
  endtask

  // Test mode run

  task automatic test_testmode();
    int bits;
    int started_before;

    // Enter test mode in reset
    note("testmode: test_mode rises in reset, with scan_en low, spi_sck low and spi_cs_n high");
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    #(50.0);

    // Clock a write frame in on clk
    // The frame logic is cleared by rst_n alone in test mode, so the frame starts when the reset ends and
    // spi_cs_n stays high throughout.
    note("testmode: a write frame of CFG, CARRIER and BURST_LEN, one bit each clk edge from the end of the reset");
    spi_tx.delete();
    spi_tx.push_back(CFG_RESET | CFG_TRIG_EN);
    spi_tx.push_back(32'h0010_0000);
    spi_tx.push_back(32'd8);
    bits = 24 + 32 * spi_tx.size();
    spi_mosi = frame_bit(0, SPI_WRITE, ADDR_CFG, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    for (int k = 1; k < bits; k++) begin
      @(posedge clk);
      #(2.0);
      spi_mosi = frame_bit(k, SPI_WRITE, ADDR_CFG, 1'b0);
    end
    @(posedge clk);
    #(2.0);
    spi_mosi = 1'b0;
    model_carrier = 24'h10_0000;
    model_burst_len = 16'd8;
    wait_cycles(20);

    // Start a burst with the new settings
    note("testmode: a trig edge starts a burst of BURST_LEN 8 at CARRIER 0x100000");
    started_before = bursts_started;
    #(3.3);
    trig = 1'b1;
    wait_cycles(8);
    check(bursts_started == started_before + 1, "in test mode the frame clocked by clk set TRIG_EN, and a trig edge starts a burst");
    trig = 1'b0;
    wait_bursts_checked(3000);
    expect_no_burst(40, "no second burst in test mode");

    // Leave test mode in reset
    note("testmode: test_mode falls in reset, and the SPI slave runs on spi_sck again");
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    model_reset();
    wait_cycles(2);
    check_reset_values("after test mode");
  endtask

  // Interlock in test mode run
  // Only the final netlist has scan chains. In the RTL and the synthesized netlist the scan outputs are tied low,
  // so the run records which pads the chains drive high and expects exactly those pads back after each interlock.
  localparam int FLUSH_CYCLES = 2048;
  localparam real SHIFT_PERIOD = 40.0;

  wire [3:0] scan_pads = {ch_out[45], ch_out[26], ch_out[7], ch_out[0]};
  localparam int SCAN_PAD [4] = '{0, 7, 26, 45};

  int scan_arrival [4];
  logic [63:0] filled_pads = '0;
  bit hold_watch = 1'b0;
  real hold_from = 0.0;
  int hold_errors = 0;

  // Every pad stays low while the interlock holds
  always @(ch_out) begin
    if (hold_watch && !ilock_n && $realtime >= hold_from && ch_out !== 64'd0) begin
      hold_errors++;
      if (hold_errors <= 5)
        fail($sformatf("ch_out is 0x%016h at %0.3f ns while ilock_n has been low since %0.3f ns", ch_out, $realtime, hold_from - grace));
    end
  end

  task automatic drive_scan(input logic [3:0] bits);
    spi_sck = bits[0];
    spi_mosi = bits[1];
    spi_cs_n = bits[2];
    trig = bits[3];
  endtask

  // Shift one value into every chain
  // The value driven after a rising edge leaves a chain of L flip-flops after edge L, so scan_arrival gives L
  // for a pad that was low before.
  task automatic scan_fill(input logic [3:0] bits, input int cycles);
    for (int k = 0; k < 4 * once; k++)
      scan_arrival[k] = -1;
    @(posedge clk);
    #(2.0);
    drive_scan(bits);
    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < 4 * once; k++)
        if (scan_arrival[k] < 0 && scan_pads[k] === bits[k])
          scan_arrival[k] = n;
    end
  endtask

  // Drop ilock_n in shift or capture, with clk running or stopped
  task automatic scan_interlock(input bit shifting, input bit stopped);
    string where;
    logic [63:0] pads_before;
    real phase;
    int errors_before;
    where = {shifting ? "scan shift" : "capture", stopped ? " with clk stopped" : " with clk running"};

    @(posedge clk);
    #(2.0);
    scan_en = shifting;
    if (stopped) begin
      @(negedge clk);
      clock_running = 1'b0;
      #(5.0 + random_below(100) / 10.0);
    end else begin
      phase = 1.0 + random_below(360) / 10.0;
      #(phase);
    end

    // Interlock with the chains full of ones
    note($sformatf("testmode_ilock: ilock_n falls in %s", where));
    pads_before = ch_out;
    errors_before = hold_errors;
    hold_from = $realtime + grace;
    hold_watch = 1'b1;
    ilock_n = 1'b0;
    #(grace);
    checks++;
    if (ch_out !== 64'd0)
      fail($sformatf("ch_out is 0x%016h %0.1f ns after ilock_n fell in %s (0x%016h before)", ch_out, grace, where, pads_before));
    else
      $display("  ok: all 64 channel pads are low %0.1f ns after ilock_n fell in %s (0x%016h before)", grace, where, pads_before);

    // Hold the interlock over clk edges with random scan data, or over a stopped clk
    if (stopped)
      #(200.0);
    else
      for (int n = 0; n < 16 * once; n++) begin
        @(posedge clk);
        #(2.0);
        drive_scan(4'(random32()));
      end
    check(ch_out === 64'd0 && hold_errors == errors_before,
          $sformatf("all 64 channel pads stay low while ilock_n is low in %s", where));
    if (!stopped) begin
      @(posedge clk);
      #(2.0);
      drive_scan(4'hF);
      #(random_below(360) / 10.0);
    end
    ilock_n = 1'b1;
    hold_watch = 1'b0;
    if (stopped) begin
      #(20.0);
      note($sformatf("testmode_ilock: ilock_n rose with clk stopped, scan outputs read %b", scan_pads));
      clock_running = 1'b1;
    end

    // Fill the chains again
    // The interlock clears the channel output registers, which lie in the chains, so every chain is filled again
    // before the pads are compared.
    scan_en = 1'b1;
    scan_fill(4'hF, FLUSH_CYCLES);
    check(ch_out === filled_pads,
          $sformatf("after ilock_n rose in %s, the chains fill with ones again and ch_out is 0x%016h as before", where, ch_out));
  endtask

  task automatic test_testmode_ilock();
    real run_period;
    int followed;
    bit chains;
    string verdict;
    run_period = clk_period;

    // Enter test mode in reset
    // The chains hold the channel and status registers, so the run's output monitors stay off in test mode.
    note("testmode_ilock: test_mode rises in reset, with scan_en low and ilock_n high, clk at 40 ns");
    rst_n = 1'b0;
    #(50.0);
    checks_on = 1'b0;
    test_mode = 1'b1;
    clk_period = SHIFT_PERIOD;
    #(50.0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);

    // Fill with zeros, then ones
    note($sformatf("testmode_ilock: shift zeros, then ones, into all four chains for %0d edges each", FLUSH_CYCLES));
    scan_en = 1'b1;
    scan_fill(4'h0, FLUSH_CYCLES);
    check(ch_out === 64'd0, "all 64 channel pads are low after shifting zeros");
    scan_fill(4'hF, FLUSH_CYCLES);
    filled_pads = ch_out;
    note($sformatf("testmode_ilock: ch_out is 0x%016h with the chains full of ones", filled_pads));
    followed = 0;
    for (int k = 0; k < 4 * once; k++)
      if (scan_pads[k] === 1'b1) begin
        followed++;
        note($sformatf("testmode_ilock: scan output %0d on ch_out[%0d] rose after edge %0d", k, SCAN_PAD[k], scan_arrival[k]));
      end

    // Judge the chains by the channel registers
    // The channel output registers are scan flip-flops in the final netlist, so ones shifted into them show on
    // the other 60 pads. Where they do, all four scan outputs must follow their chains, and where they don't,
    // none may.
    chains = (filled_pads & ~SCAN_PINS) != 64'd0;
    if (chains)
      verdict = "shift, so this design has chains";
    else
      verdict = "do not shift, so this design has no chains";
    check(followed == (chains ? 4 : 0),
          $sformatf("%0d of 4 scan outputs follow their chains, and the channel registers %s", followed, verdict));

    // Interlock in shift and capture
    scan_interlock(1'b1, 1'b0);
    scan_interlock(1'b1, 1'b1);
    scan_interlock(1'b0, 1'b0);
    scan_interlock(1'b0, 1'b1);
    check(hold_errors == 0, "no channel pad rose while ilock_n was low in test mode");

    // Leave test mode in reset
    note("testmode_ilock: test_mode falls in reset, with the scan inputs idle and clk at the run's period");
    scan_en = 1'b0;
    drive_scan(4'b0100);
    spi_cs_rise_time = $realtime;
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b0;
    clk_period = run_period;
    checks_on = 1'b1;
    #(50.0);
    rst_n = 1'b1;
    model_reset();
    wait_cycles(2);
    check_reset_values("after test mode");
  endtask

  // Missed triggers run

  // Cycle of the last rise of stat_burst
  longint burst_rise_cycle = -1;
  logic burst_pin_before = 1'b0;
  longint trig_cycle = -1;
  int command_latency = -1;
  int trig_latency = -1;

  // ERR_CLEAR acts in the cycle in which its write reaches the register file, as it does for REJECT, one cycle
  // before a BURST bit of the same write starts its burst. A missed trig edge at offset -1 meets the clear.
  localparam int CLEAR_OFFSET = -1;

  // Cycles of every rise and fall of stat_burst since the lists were last emptied
  longint rise_cycles [$];
  longint fall_cycles [$];

  always @(negedge clk) begin
    if (stat_burst === 1'b1 && burst_pin_before !== 1'b1) begin
      burst_rise_cycle = cycle;
      rise_cycles.push_back(cycle);
    end
    if (stat_burst !== 1'b1 && burst_pin_before === 1'b1)
      fall_cycles.push_back(cycle);
    burst_pin_before = stat_burst;
  end

  // Raise trig 3 ns after a clk edge for some cycles
  task automatic trig_pulse(input int high_cycles);
    @(posedge clk);
    #(3.0);
    trig = 1'b1;
    trig_cycle = cycle;
    wait_cycles(high_cycles);
    #(3.0);
    trig = 1'b0;
  endtask

  // Write CTRL with a trig edge at a cycle offset from the write
  // The offset counts in cycles of stat_burst: at 0 a trig edge alone would raise stat_burst in the same cycle
  // as the write's BURST bit. Frames start 3 ns after a clk edge, so the write lands in the same cycle each time.
  task automatic command_with_trig(input logic [31:0] bits, input int offset, output longint last_edge_cycle);
    write_with_trig(ADDR_CTRL, bits, offset, last_edge_cycle);
  endtask

  // Write any register with a trig edge at a cycle offset from the write
  // A write takes effect when the last bit of its word is sampled, whatever its address, so the offsets are those
  // of CTRL.
  task automatic write_with_trig(input logic [15:0] address, input logic [31:0] value, input int offset,
                                 output longint last_edge_cycle);
    int frame;
    real edge_at;
    real trig_at;
    longint edge_cycle;
    frame = spi_frames + 1;
    edge_cycle = -1;
    fork
      write_reg(address, value);
      begin
        wait (spi_frames == frame);
        edge_at = spi_frame_start + spi_lead + 55.0 * spi_period;
        trig_at = edge_at + (command_latency - trig_latency + offset) * clk_period;
        if (trig_at <= $realtime)
          fail($sformatf("a trig edge at offset %0d would come before its frame", offset));
        else
          #(trig_at - $realtime);
        trig = 1'b1;
        trig_cycle = cycle;
        wait_cycles(3);
        #(3.0);
        trig = 1'b0;
      end
      begin
        at_edge(frame, 56);
        edge_cycle = cycle;
      end
    join
    last_edge_cycle = edge_cycle;
  endtask

  // Measure both paths to stat_burst at the pins
  task automatic calibrate_starts();
    int frame;
    longint edge_cycle;
    note("trig_missed: count the clk edges from a BURST write and from a trig edge to stat_burst");
    set_burst_len(16'd2);
    burst_rise_cycle = -1;
    frame = spi_frames + 1;
    fork
      command(CMD_BURST);
      begin
        at_edge(frame, 56);
        edge_cycle = cycle;
      end
    join
    wait_cycles(12);
    command_latency = int'(burst_rise_cycle - edge_cycle);
    check(burst_rise_cycle > edge_cycle && command_latency <= 16,
          $sformatf("stat_burst rises %0d clk edges after the last SCK edge of a BURST write", command_latency));
    wait_bursts_checked(3000);
    burst_rise_cycle = -1;
    trig_pulse(3);
    wait_cycles(12);
    trig_latency = int'(burst_rise_cycle - trig_cycle);
    check(burst_rise_cycle > trig_cycle && trig_latency <= 8,
          $sformatf("stat_burst rises %0d clk edges after a trig edge", trig_latency));
    wait_bursts_checked(3000);
  endtask

  task automatic test_trig_missed();
    int started_before;
    int kept [7];
    int changes;
    int n;
    longint edge_cycle;
    longint expected_rise;
    logic [31:0] value;
    logic [31:0] expected;
    string outcome_text;

    // Identity and the flag after reset
    note("trig_missed: ID and STATUS after reset");
    expect_reg(ADDR_ID, ID_VALUE, "ID of release 3.0");
    expect_status(ST_ALL, 32'h0, "TRIG_MISSED clear after reset");
    spi_align = 1'b1;
    random_channels(1);
    write_channels();
    request_swap();

    // Edges with TRIG_EN clear
    note("trig_missed: trig edges with TRIG_EN clear, idle and during a burst");
    set_burst_len(16'd20);
    trig_pulse(3);
    expect_no_burst(20, "a trig edge with TRIG_EN clear starts no burst");
    expect_status(ST_ALL, 32'h0, "a trig edge with TRIG_EN clear leaves TRIG_MISSED clear");
    start_burst(32'h0);
    trig_pulse(3);
    expect_status(ST_ALL, ST_BURST, "a trig edge with TRIG_EN clear during a burst leaves TRIG_MISSED clear");
    wait_bursts_checked(3000);

    // Edge that starts a burst
    note("trig_missed: a trig edge that starts a burst");
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    set_burst_len(16'd2);
    started_before = bursts_started;
    trig_pulse(3);
    wait_cycles(8);
    check(bursts_started == started_before + 1, "the trig edge starts a burst");
    wait_bursts_checked(3000);
    expect_status(ST_ALL, 32'h0, "a trig edge that starts a burst leaves TRIG_MISSED clear");

    // Edge during a running burst
    note("trig_missed: a trig edge during a running burst");
    set_burst_len(16'd20);
    started_before = bursts_started;
    start_burst(32'h0);
    wait_cycles(40);
    trig_pulse(3);
    expect_status(ST_ALL, ST_BURST | ST_TRIG_MISSED, "a trig edge during a burst sets TRIG_MISSED and no other flag");
    wait_bursts_checked(3000);
    check(bursts_started == started_before + 1, "the missed edge started no second burst");
    expect_status(ST_ALL, ST_TRIG_MISSED, "TRIG_MISSED stays after the burst ends");

    // Sticky over a later start
    note("trig_missed: a later trig edge that starts a burst leaves a set flag");
    set_burst_len(16'd2);
    started_before = bursts_started;
    trig_pulse(3);
    wait_cycles(8);
    check(bursts_started == started_before + 1, "the later trig edge starts a burst");
    wait_bursts_checked(3000);
    expect_status(ST_ALL, ST_TRIG_MISSED, "TRIG_MISSED stays set after a good start");
    clear_errors();
    expect_status(ST_ALL, 32'h0, "ERR_CLEAR clears TRIG_MISSED");

    // Second edge right after a start
    note("trig_missed: a second trig edge two cycles after the edge that starts a burst");
    started_before = bursts_started;
    @(posedge clk);
    #(3.0);
    trig = 1'b1;
    wait_cycles(1);
    #(3.0);
    trig = 1'b0;
    wait_cycles(1);
    #(3.0);
    trig = 1'b1;
    wait_cycles(3);
    #(3.0);
    trig = 1'b0;
    wait_cycles(8);
    check(bursts_started == started_before + 1, "two trig edges two cycles apart start one burst");
    wait_bursts_checked(3000);
    check(bursts_started == started_before + 1, "the second edge starts no burst after the first ends");
    expect_status(ST_ALL, ST_TRIG_MISSED, "the second edge sets TRIG_MISSED");
    clear_errors();

    // Edge with FAULT set
    note("trig_missed: a trig edge with FAULT set");
    ilock_n = 1'b0;
    #(20.0);
    ilock_n = 1'b1;
    wait_cycles(10);
    expect_status(ST_ALL, ST_FAULT, "an interlock pulse sets FAULT and leaves TRIG_MISSED clear");
    trig_pulse(3);
    expect_no_burst(20, "a trig edge with FAULT set starts no burst");
    expect_status(ST_ALL, ST_FAULT | ST_TRIG_MISSED, "a trig edge with FAULT set sets TRIG_MISSED");
    command(CMD_FAULT_CLEAR);
    expect_status(ST_ALL, ST_TRIG_MISSED, "FAULT_CLEAR clears FAULT and leaves TRIG_MISSED");

    // Interlock pulse with the flag set
    note("trig_missed: an interlock pulse leaves a set flag");
    ilock_n = 1'b0;
    #(20.0);
    ilock_n = 1'b1;
    wait_cycles(10);
    expect_status(ST_ALL, ST_FAULT | ST_TRIG_MISSED, "an interlock pulse leaves TRIG_MISSED set");
    command(CMD_FAULT_CLEAR | CMD_ERR_CLEAR);
    expect_status(ST_ALL, 32'h0, "FAULT_CLEAR and ERR_CLEAR in one write clear both");

    // Edge while the interlock holds
    note("trig_missed: a trig edge while ilock_n is low");
    ilock_n = 1'b0;
    wait_cycles(10);
    trig_pulse(3);
    expect_no_burst(20, "a trig edge while ilock_n is low starts no burst");
    expect_status(ST_ALL, ST_FAULT | ST_ILOCK | ST_TRIG_MISSED, "a trig edge while ilock_n is low sets TRIG_MISSED");
    ilock_n = 1'b1;
    wait_cycles(10);
    expect_status(ST_ALL, ST_FAULT | ST_TRIG_MISSED, "TRIG_MISSED stays when ilock_n rises");
    clear_errors();
    expect_status(ST_ALL, ST_FAULT, "ERR_CLEAR clears TRIG_MISSED and leaves FAULT");
    command(CMD_FAULT_CLEAR);

    // BURST_LEN and CARRIER zero
    note("trig_missed: a trig edge with BURST_LEN 0, then with CARRIER 0");
    set_burst_len(16'd0);
    trig = 1'b1;
    wait_cycles(6);
    expect_no_burst(20, "a trig edge with BURST_LEN 0 starts no burst");
    expect_status(ST_ALL, ST_TRIG_MISSED, "a trig edge with BURST_LEN 0 sets TRIG_MISSED and no other flag");
    clear_errors();
    expect_status(ST_ALL, 32'h0, "trig held high after ERR_CLEAR is no new edge");
    trig = 1'b0;
    set_burst_len(16'd2);
    set_carrier(24'd0);
    trig_pulse(3);
    expect_no_burst(20, "a trig edge with CARRIER 0 starts no burst");
    expect_status(ST_ALL, ST_TRIG_MISSED, "a trig edge with CARRIER 0 sets TRIG_MISSED and no other flag");
    clear_errors();
    set_carrier(24'd503316);

    // Trigger meeting a BURST write
    calibrate_starts();
    note("trig_missed: trig edges from 3 cycles before to 3 cycles after the start of a BURST write");
    set_burst_len(16'd2);
    for (int k = -3; k <= 3 * once; k++) begin
      started_before = bursts_started;
      burst_rise_cycle = -1;
      command_with_trig(CMD_BURST, k, edge_cycle);
      wait_cycles(12);
      expected_rise = edge_cycle + command_latency + ((k < 0) ? k : 0);
      check(bursts_started == started_before + 1 && burst_rise_cycle == expected_rise,
            $sformatf("offset %0d: one burst, stat_burst rises in cycle %0d (expected %0d)", k, burst_rise_cycle, expected_rise));
      wait_bursts_checked(3000);
      check(bursts_started == started_before + 1, $sformatf("offset %0d: no second burst", k));
      read_reg(ADDR_STATUS, value);
      note($sformatf("trig_missed: offset %0d, STATUS 0x%08h", k, value));
      // A BURST write from F - 2 to F of the trigger's burst is rejected from release 3.0
      if (k > 0)
        expected = ST_TRIG_MISSED;
      else if (k < 0)
        expected = ST_REJECT;
      else
        expected = 32'h0;
      if (k > 0)
        outcome_text = "the edge came after the start and is missed";
      else if (k == 0)
        outcome_text = "the edge is part of the start";
      else
        outcome_text = $sformatf("the edge started the burst, the BURST write in its cycle F - %0d is rejected", 3 + k);
      checks++;
      if (value !== expected)
        fail($sformatf("offset %0d: STATUS reads 0x%08h, expected 0x%08h (%s)", k, value, expected, outcome_text));
      else
        $display("  ok: offset %0d: TRIG_MISSED %0d, %s", k, value[10], outcome_text);
      clear_errors();
    end

    // ERR_CLEAR with BURST in one write
    note("trig_missed: ERR_CLEAR and BURST in one write, with a set flag and a trig edge at offsets 0 and 1");
    for (int k = 0; k <= 1 * once; k++) begin
      set_burst_len(16'd0);
      trig_pulse(3);
      set_burst_len(16'd2);
      expect_status(ST_ALL, ST_TRIG_MISSED, "a miss before the write");
      started_before = bursts_started;
      command_with_trig(CMD_ERR_CLEAR | CMD_BURST, k, edge_cycle);
      wait_cycles(12);
      wait_bursts_checked(3000);
      check(bursts_started == started_before + 1, $sformatf("offset %0d: one burst", k));
      expect_status(ST_ALL, (k == 1) ? ST_TRIG_MISSED : 32'h0,
                    (k == 1) ? "the edge after the start sets TRIG_MISSED again" : "the earlier miss is cleared and the edge is part of the start");
      clear_errors();
    end

    // Missed trigger meeting an ERR_CLEAR write
    note("trig_missed: missed trig edges from 3 cycles before to 3 cycles after an ERR_CLEAR write, during a burst");
    set_burst_len(16'd30);
    for (int k = -3; k <= 3 * once; k++) begin
      start_burst(32'h0);
      trig_pulse(3);
      command_with_trig(CMD_ERR_CLEAR, k, edge_cycle);
      wait_cycles(8);
      read_reg(ADDR_STATUS, value);
      kept[k + 3] = value[10];
      note($sformatf("trig_missed: offset %0d, STATUS 0x%08h", k, value));
      check((value & ~ST_TRIG_MISSED) === ST_BURST, $sformatf("offset %0d: the burst runs on with no other flag", k));
      check(value[10] == (k >= CLEAR_OFFSET),
            $sformatf("offset %0d: TRIG_MISSED is %0d, expected %0d (a miss before the clear is removed, one in its cycle or later is kept)",
                      k, value[10], k >= CLEAR_OFFSET));
      wait_bursts_checked(3000);
      clear_errors();
    end
    changes = 0;
    for (int k = 1; k < 7 * once; k++)
      if (kept[k] != kept[k - 1])
        changes++;
    check(changes == 1 && kept[0] == 0 && kept[6] == 1, "the clear removes misses before it and keeps later ones, with one change over");

    // REJECT and ACCESS_ERR with ERR_CLEAR
    note("trig_missed: ERR_CLEAR clears REJECT, ACCESS_ERR and TRIG_MISSED, and a later rejection in its write sets REJECT again");
    command(CMD_SOLVE);
    wait_cycles(10);
    check(s_busy, "the solve runs");
    read_reg(16'h0040, value);
    check_value("a matrix read during the solve", value, 32'h0);
    command(CMD_SOLVE);
    set_burst_len(16'd0);
    trig_pulse(3);
    expect_status(ST_ALL & ~(ST_BUSY | ST_DONE), ST_REJECT | ST_ACCESS_ERR | ST_TRIG_MISSED, "REJECT, ACCESS_ERR and TRIG_MISSED are set");
    n = 0;
    while (s_busy && n < 40000) begin
      @(posedge clk);
      n++;
    end
    check(!s_busy, "the solve ends");
    expect_status(ST_ALL, ST_DONE | ST_REJECT | ST_ACCESS_ERR | ST_TRIG_MISSED, "DONE and the three flags after the solve");
    command(CMD_ERR_CLEAR | CMD_BURST);
    expect_no_burst(20, "BURST with BURST_LEN 0 starts nothing");
    expect_status(ST_ALL, ST_DONE | ST_REJECT, "ERR_CLEAR cleared ACCESS_ERR and TRIG_MISSED, the BURST bit after it set REJECT again");
    clear_errors();
    expect_status(ST_ALL, ST_DONE, "ERR_CLEAR alone clears REJECT");

    // Reset with the flag set
    note("trig_missed: rst_n clears a set flag");
    trig_pulse(3);
    expect_status(ST_ALL, ST_DONE | ST_TRIG_MISSED, "TRIG_MISSED set before the reset");
    pulse_reset(50.0);
    wait_cycles(2);
    expect_status(ST_ALL, 32'h0, "rst_n clears TRIG_MISSED");

    // Reset in mid-burst
    note("trig_missed: rst_n in mid-burst after a miss, with a trig pulse inside the reset");
    random_channels(1);
    write_channels();
    request_swap();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    set_burst_len(16'd20);
    start_burst(32'h0);
    trig_pulse(3);
    expect_status(ST_ALL, ST_BURST | ST_TRIG_MISSED, "a miss during the burst before the reset");
    wait_cycles(10);
    rst_n = 1'b0;
    #(10.0);
    trig = 1'b1;
    #(20.0);
    trig = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    model_reset();
    wait_cycles(5);
    check(!s_burst && s_ch == 64'd0, "the reset ended the burst and every channel is low");
    wait_bursts_checked(3000);
    expect_status(ST_ALL, 32'h0, "after the reset TRIG_MISSED and every other flag are clear");
    expect_reg(ADDR_CFG, CFG_RESET, "CFG after the reset, with TRIG_EN clear");

    // Trigger high across the end of a reset
    note("trig_missed: trig rising inside a reset and held past its end");
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    rst_n = 1'b0;
    #(20.0);
    trig = 1'b1;
    #(30.0);
    rst_n = 1'b1;
    model_reset();
    wait_cycles(10);
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    expect_no_burst(20, "trig held high across the reset starts no burst");
    expect_status(ST_ALL, 32'h0, "the edge seen as the reset ended leaves TRIG_MISSED clear");
    trig = 1'b0;

    // First start after the resets
    note("trig_missed: the first trig edge after the resets starts a burst");
    set_burst_len(16'd2);
    started_before = bursts_started;
    trig_pulse(3);
    wait_cycles(8);
    check(bursts_started == started_before + 1, "the first trig edge after the resets starts a burst");
    wait_bursts_checked(3000);
    expect_status(ST_ALL, 32'h0, "no burst state outlived the reset, TRIG_MISSED stays clear");
    spi_align = 1'b0;
  endtask

  // BURST meeting a burst run
  // Offsets count clk cycles from the first cycle F of the burst that the write meets. They are placed at the pins
  // from the measured delays of a lone BURST write and a lone trig edge to stat_burst, so that an offset k puts
  // the write in cycle F + k, given that a write in cycle W starts its own burst in W + 3.

  // Compare the rises and falls of stat_burst of one trial with the expected ones
  task automatic check_burst_pin(input string trial, input longint expected_rises [$], input longint length);
    string seen;
    string wanted;
    bit ok;
    seen = "";
    wanted = "";
    foreach (rise_cycles[i])
      seen = {seen, $sformatf(" %0d", rise_cycles[i] - expected_rises[0])};
    foreach (expected_rises[i])
      wanted = {wanted, $sformatf(" %0d", expected_rises[i] - expected_rises[0])};
    ok = rise_cycles.size() == expected_rises.size() && fall_cycles.size() == expected_rises.size();
    foreach (expected_rises[i])
      if (ok && (rise_cycles[i] != expected_rises[i] || fall_cycles[i] != expected_rises[i] + length))
        ok = 1'b0;
    check(ok, $sformatf("%s: stat_burst rises at cycles%s and stays high %0d cycles each time (expected rises at%s)",
                        trial, seen, length, wanted));
  endtask

  // Place one BURST write at an offset from the first cycle of a burst started by trig
  task automatic burst_after_trig(input int offset, input longint length, input string name);
    int started_before;
    longint edge_cycle;
    longint first_rise;
    longint expected_rises [$];
    logic [31:0] value;
    logic [31:0] expected;
    string outcome_text;
    rise_cycles.delete();
    fall_cycles.delete();
    started_before = bursts_started;
    command_with_trig(CMD_BURST, -(offset + 3), edge_cycle);
    first_rise = edge_cycle + command_latency - (offset + 3);

    // Expected outcome
    expected_rises.delete();
    if (offset == -4) begin
      expected_rises.push_back(first_rise - 1);
      expected = ST_TRIG_MISSED;
      outcome_text = "the write starts a burst in F - 1 and the trig edge is missed";
    end else if (offset == -3) begin
      expected_rises.push_back(first_rise);
      expected = 32'h0;
      outcome_text = "the write shares the trigger's start";
    end else if (offset == length) begin
      expected_rises.push_back(first_rise);
      expected_rises.push_back(first_rise + length + 3);
      expected = 32'h0;
      outcome_text = "the write starts the next burst in E + 4";
    end else begin
      expected_rises.push_back(first_rise);
      expected = ST_REJECT;
      outcome_text = "the write is rejected and the burst runs on";
    end

    while (cycle < expected_rises[expected_rises.size() - 1] + length + 8)
      @(posedge clk);
    wait_bursts_checked(3000);
    check_burst_pin($sformatf("trig start, BURST in %s", name), expected_rises, length);
    check(bursts_started == started_before + expected_rises.size(),
          $sformatf("trig start, BURST in %s: %0d burst(s) started", name, expected_rises.size()));
    read_reg(ADDR_STATUS, value);
    checks++;
    if (value !== expected)
      fail($sformatf("trig start, BURST in %s: STATUS reads 0x%08h, expected 0x%08h (%s)", name, value, expected, outcome_text));
    else
      $display("  ok: trig start, BURST in %s: STATUS 0x%08h, %s", name, value, outcome_text);
    clear_errors();
  endtask

  // Place a second BURST write at an offset from the first cycle of a burst started by BURST
  localparam real SHORT_END = 1.0;

  task automatic burst_after_burst(input int offset, input longint length, input string name);
    int started_before;
    int frame;
    longint first_edge;
    longint second_edge;
    real first_time;
    longint expected_rises [$];
    logic [31:0] value;
    logic [31:0] expected;
    rise_cycles.delete();
    fall_cycles.delete();
    started_before = bursts_started;

    // First write, ended 1 ns after its last SCK edge
    spi_end_delay = SHORT_END;
    frame = spi_frames + 1;
    fork
      command(CMD_BURST);
      begin
        at_edge(frame, 56);
        first_edge = cycle;
        first_time = $realtime;
      end
    join
    spi_end_delay = 30.0;

    // Second write, its last SCK edge offset + 3 cycles after the first one's
    spi_start_at = first_time + (offset + 3) * clk_period - spi_lead - 55.0 * spi_period;
    spi_align = 1'b0;
    frame = spi_frames + 1;
    fork
      command(CMD_BURST);
      begin
        at_edge(frame, 56);
        second_edge = cycle;
      end
    join
    spi_align = 1'b1;
    check(second_edge - first_edge == offset + 3,
          $sformatf("BURST start, BURST in %s: the second write ends %0d cycles after the first (%0d)", name, offset + 3,
                    second_edge - first_edge));

    // Expected outcome
    expected_rises.delete();
    expected_rises.push_back(first_edge + command_latency);
    if (offset == length) begin
      expected_rises.push_back(first_edge + command_latency + length + 3);
      expected = 32'h0;
    end else
      expected = ST_REJECT;
    while (cycle < expected_rises[expected_rises.size() - 1] + length + 8)
      @(posedge clk);
    wait_bursts_checked(3000);
    check_burst_pin($sformatf("BURST start, BURST in %s", name), expected_rises, length);
    check(bursts_started == started_before + expected_rises.size(),
          $sformatf("BURST start, BURST in %s: %0d burst(s) started", name, expected_rises.size()));
    read_reg(ADDR_STATUS, value);
    checks++;
    if (value !== expected)
      fail($sformatf("BURST start, BURST in %s: STATUS reads 0x%08h, expected 0x%08h (%s)", name, value, expected,
                     (offset == length) ? "the write starts the next burst in E + 4" : "the write is rejected"));
    else
      $display("  ok: BURST start, BURST in %s: STATUS 0x%08h", name, value);
    clear_errors();
  endtask

  function automatic string offset_name(input int offset, input longint length);
    if (offset == length - 1)
      return "E";
    if (offset == length)
      return "E + 1";
    if (offset < 0)
      return $sformatf("F - %0d", -offset);
    if (offset > 0)
      return $sformatf("F + %0d", offset);
    return "F";
  endfunction

  task automatic test_burst_meet();
    longint length;
    int earliest;

    note("burst_meet: channels with random phases and duties, TRIG_EN set");
    spi_align = 1'b1;
    random_channels(1);
    write_channels();
    request_swap();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    calibrate_starts();

    // Burst started by trig
    set_burst_len(16'd1);
    length = burst_cycles(model_carrier, model_burst_len);
    note($sformatf("burst_meet: BURST from F - 4 to F + 8, in E and in E + 1 of a burst of %0d cycles started by trig", length));
    for (int k = -4; k <= 8 * once; k++)
      burst_after_trig(k, length, offset_name(k, length));
    burst_after_trig(int'(length) - 1, length, offset_name(int'(length) - 1, length));
    burst_after_trig(int'(length), length, offset_name(int'(length), length));

    // Burst started by BURST
    // Two CTRL writes need two frames. With the shortest frame timing of the interface (one word, the frame ended
    // 1 ns after its last SCK edge, 100 ns between frames, 20 ns lead), the second write's last SCK edge comes at
    // least 233 cycles after the first's, so the earliest second write lands in F + 230. The interface's bound of
    // 128 cycles between two writes (F + 125) cannot be reached at the pins, and the sweep starts at F + 230.
    set_burst_len(16'd8);
    length = burst_cycles(model_carrier, model_burst_len);
    earliest = int'($ceil((SHORT_END + spi_gap + spi_lead + 55.0 * spi_period) / clk_period)) - 3;
    note($sformatf("burst_meet: a second BURST from F + %0d to F + %0d, in E and in E + 1 of a burst of %0d cycles started by BURST",
                   earliest, earliest + 12, length));
    for (int k = earliest; k <= earliest + 12 * once; k++)
      burst_after_burst(k, length, offset_name(k, length));
    burst_after_burst(int'(length) - 1, length, offset_name(int'(length) - 1, length));
    burst_after_burst(int'(length), length, offset_name(int'(length), length));
    expect_status(ST_ALL, 32'h0, "no flag left after the BURST sweeps");
    spi_align = 1'b0;
  endtask

  // Interlock race run
  // A trig edge and a fall of ilock_n at offsets from -3 to +3 cycles of L - T. The trig pin rises 4 ns and
  // ilock_n falls 6 ns after a clk edge. With a two-stage synchronizer the trig edge is taken in the cycle that
  // begins at the second edge after the pin, and ilock_n in the cycle that ends at the first edge after its pin,
  // so L - T is the pin distance in cycles less 2. A three-edge pass of trig makes L - T one smaller, which changes
  // the outcome only at +1.
  task automatic test_ilock_race();
    int started_before;
    int distance;
    int lead;
    longint high_cycles;
    logic [31:0] value;
    string outcome_text;

    note("ilock_race: channels with random phases and duties, TRIG_EN set, BURST_LEN 2");
    random_channels(1);
    write_channels();
    request_swap();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
    set_burst_len(16'd2);

    for (int offset = -3; offset <= 3 * once; offset++) begin
      distance = offset + 2;
      lead = (distance < 0) ? -distance : 0;
      note($sformatf("ilock_race: L - T = %0d, ilock_n falls %0d cycles after the trig pin rises", offset, distance));
      rise_cycles.delete();
      fall_cycles.delete();
      started_before = bursts_started;
      @(posedge clk);
      fork
        begin
          #(lead * clk_period + 4.0);
          trig = 1'b1;
          wait_cycles(6);
          trig = 1'b0;
        end
        begin
          #((lead + distance) * clk_period + 6.0);
          ilock_n = 1'b0;
          wait_cycles(40);
          #(3.0);
          ilock_n = 1'b1;
        end
      join
      wait_cycles(12);
      wait_bursts_checked(3000);

      // stat_burst
      high_cycles = (fall_cycles.size() > 0 && rise_cycles.size() > 0) ? fall_cycles[0] - rise_cycles[0] : 0;
      if (offset <= 0)
        check(rise_cycles.size() == 0 && bursts_started == started_before,
              $sformatf("L - T = %0d: no burst, stat_burst stays low", offset));
      else
        check(rise_cycles.size() <= 1 && fall_cycles.size() == rise_cycles.size() && high_cycles <= distance - 3,
              $sformatf("L - T = %0d: the interlock ends the burst in cycle L, stat_burst high %0d cycles (at most %0d)",
                        offset, high_cycles, distance - 3));

      // STATUS
      read_reg(ADDR_STATUS, value);
      checks++;
      if (offset <= 0)
        outcome_text = "L <= T, the trigger starts no burst and sets TRIG_MISSED, FAULT set";
      else if (offset == 1)
        outcome_text = "L = T + 1, or L = T with a three-edge trig synchronizer, TRIG_MISSED either way, FAULT set";
      else
        outcome_text = "L > T, the trigger starts a burst that the interlock ends, TRIG_MISSED clear, FAULT set";
      if ((offset <= 0 && value !== (ST_FAULT | ST_TRIG_MISSED))
          || (offset == 1 && (value & ~ST_TRIG_MISSED) !== ST_FAULT)
          || (offset > 1 && value !== ST_FAULT))
        fail($sformatf("L - T = %0d: STATUS reads 0x%08h (%s)", offset, value, outcome_text));
      else
        $display("  ok: L - T = %0d: STATUS 0x%08h, TRIG_MISSED %0d (%s)", offset, value, value[10], outcome_text);
      command(CMD_FAULT_CLEAR | CMD_ERR_CLEAR);
      expect_status(ST_ALL, 32'h0, $sformatf("L - T = %0d: FAULT_CLEAR and ERR_CLEAR", offset));
    end
  endtask

  // Burst hold runs
  // A burst keeps the CARRIER and BURST_LEN with which it started, and a write to either during the burst or in
  // the cycle T of its trig edge takes effect from the next burst. Channel c stands at phase 16 c and duty 128, so
  // exactly 16 channels are high in every cycle of a burst at any carrier, and ch_out shows the burst's length as
  // stat_burst does.
  localparam logic [23:0] HOLD_CARRIER = 24'h20_0000;
  localparam logic [15:0] HOLD_LENGTH = 16'd3;
  string hold_test = "";

  // Cycles with a channel high, and runs of such cycles, since the counts were last cleared
  longint active_cycles = 0;
  int active_runs = 0;
  bit active_before = 1'b0;

  always @(negedge clk) begin
    if (ch_functional !== 64'd0) begin
      active_cycles++;
      if (!active_before)
        active_runs++;
    end
    active_before = ch_functional !== 64'd0;
  end

  // Channels at phase 16 c and duty 128, TRIG_EN set
  task automatic hold_setup();
    for (int c = 0; c < 64 * once; c++) begin
      shadow_phase[c] = 10'(16 * c);
      shadow_duty[c] = 8'd128;
    end
    write_channels();
    request_swap();
    write_reg(ADDR_CFG, CFG_RESET | CFG_TRIG_EN);
  endtask

  task automatic clear_trial();
    rise_cycles.delete();
    fall_cycles.delete();
    active_cycles = 0;
    active_runs = 0;
  endtask

  // Wait for the end of a burst, and end one that outlives its length by a reset
  // A burst that never ends would hold every later trial, so rst_n ends it after four times its expected length.
  // The caller must then program the chip again.
  task automatic await_burst_end(input string trial, input longint length, output bit stuck);
    int n;
    n = 0;
    while (s_burst && n < 4 * length + 400) begin
      @(posedge clk);
      n++;
    end
    stuck = s_burst;
    if (stuck) begin
      fail($sformatf("%s: stat_burst still high %0d cycles after it rose, expected %0d, ch_out 0x%016h",
                     trial, cycle - rise_cycles[0], length, s_ch));
      note($sformatf("%s: end the burst by rst_n and program the chip again", trial));
      pulse_reset(100.0);
      wait_cycles(5);
    end
    wait_bursts_checked(3000);
  endtask

  // Judge one trial: stat_burst, ch_out, the channels after the end, STATUS and the written register
  // A length of 0 expects no burst. The pulse rule of each burst is checked by the burst checker.
  task automatic judge_trial(input string trial, input longint expected_rise, input longint length, input int started_before,
                             input logic [31:0] expected_status, input logic [15:0] address, input logic [31:0] expected_value,
                             output bit stuck);
    longint expected_rises [$];
    logic [31:0] value;

    // Outputs after the expected end
    while (cycle < expected_rise + length + 24)
      @(posedge clk);
    check(s_ch === 64'd0 && !s_burst,
          $sformatf("%s: stat_burst and every channel are low 24 cycles after the expected end (ch_out 0x%016h)", trial, s_ch));
    await_burst_end(trial, length, stuck);

    // Burst on stat_burst and ch_out
    if (length == 0)
      check(rise_cycles.size() == 0 && bursts_started == started_before && active_cycles == 0,
            $sformatf("%s: no burst, stat_burst and ch_out stay low", trial));
    else begin
      expected_rises.push_back(expected_rise);
      check_burst_pin(trial, expected_rises, length);
      check(active_cycles == length && active_runs == 1,
            $sformatf("%s: ch_out has channels high in %0d cycles in %0d run(s), expected %0d cycles in one run",
                      trial, active_cycles, active_runs, length));
    end
    if (stuck)
      return;

    // Flags and the written value
    read_reg(ADDR_STATUS, value);
    check(value === expected_status, $sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", trial, value, expected_status));
    if (value !== 32'h0)
      clear_errors();
    if (address != ADDR_CTRL)
      expect_reg(address, expected_value, $sformatf("%s: the written register", trial));
  endtask

  // Name a cycle of a trig burst from its distance to T, with F = T + 2 and E = T + 25 at 24 cycles
  function automatic string hold_cycle_name(input int delay);
    if (delay < 0)
      return $sformatf("T - %0d", -delay);
    if (delay == 0)
      return "T";
    if (delay == 1)
      return "T + 1, while the burst starts";
    if (delay == 2)
      return "F";
    if (delay == 25)
      return "E";
    if (delay == 26)
      return "E + 1";
    return $sformatf("F + %0d", delay - 2);
  endfunction

  // Start a burst of 24 cycles by trig, with a register written in cycle T + delay
  // The expected burst is given by expected_carrier and expected_length, and none when expected_length is 0.
  task automatic trig_write_trial(input logic [15:0] address, input logic [31:0] value, input int delay,
                                  input logic [23:0] expected_carrier, input logic [15:0] expected_length,
                                  input logic [31:0] expected_status, output bit stuck);
    string register_name;
    string trial;
    longint edge_cycle;
    longint length;
    int started_before;
    register_name = "BURST_LEN";
    if (address == ADDR_CARRIER)
      register_name = "CARRIER";
    trial = $sformatf("%s 0x%0h in %s", register_name, value, hold_cycle_name(delay));
    note($sformatf("%s: %s", hold_test, trial));

    // Registers of a 24-cycle burst
    spi_tx.delete();
    spi_tx.push_back({8'h00, HOLD_CARRIER});
    spi_tx.push_back({16'h0000, HOLD_LENGTH});
    write_words(ADDR_CARRIER);

    // Expected burst, taken by the burst checker as stat_burst rises
    model_carrier = (expected_length == 0) ? HOLD_CARRIER : expected_carrier;
    model_burst_len = (expected_length == 0) ? HOLD_LENGTH : expected_length;
    length = (expected_length == 0) ? 0 : burst_cycles(expected_carrier, expected_length);
    clear_trial();
    started_before = bursts_started;
    write_with_trig(address, value, -1 - delay, edge_cycle);
    judge_trial(trial, edge_cycle + command_latency - 1 - delay, length, started_before, expected_status, address,
                value & ((address == ADDR_CARRIER) ? CARRIER_MASK : BURST_LEN_MASK), stuck);

    // Registers as written, for the next burst
    if (!stuck) begin
      if (address == ADDR_CARRIER)
        model_carrier = value[23:0];
      else
        model_carrier = HOLD_CARRIER;
      model_burst_len = (address == ADDR_BURST_LEN) ? value[15:0] : HOLD_LENGTH;
    end else
      hold_setup();
  endtask

  // A lone trig edge after a trial, which must follow the registers as written
  task automatic next_trig_trial(input string trial);
    int started_before;
    longint length;
    bit stuck;
    note($sformatf("%s: %s", hold_test, trial));
    length = (model_carrier == 0 || model_burst_len == 0) ? 0 : burst_cycles(model_carrier, model_burst_len);
    clear_trial();
    started_before = bursts_started;
    trig_pulse(3);
    judge_trial(trial, trig_cycle + trig_latency, length, started_before, (length == 0) ? ST_TRIG_MISSED : 32'h0,
                ADDR_CTRL, 32'h0, stuck);
    if (stuck)
      hold_setup();
  endtask

  // CARRIER 0 in mid-burst
  task automatic test_carrier_zero();
    int frame;
    longint edge_cycle;
    longint write_cycle;
    longint length;
    int started_before;
    bit stuck;

    hold_test = "carrier_zero";
    note("carrier_zero: channel c at phase 16 c and duty 128, swapped in with no burst running");
    spi_align = 1'b1;
    hold_setup();
    expect_status(ST_ALL, 32'h0, "SWAP with no burst leaves nothing pending");
    calibrate_starts();

    // Burst of 2000 cycles with CARRIER 0 in the next frame
    note("carrier_zero: CARRIER 0x200000 and BURST_LEN 250, a burst of 2000 cycles started by BURST, CARRIER 0 in the next frame");
    set_carrier(HOLD_CARRIER);
    set_burst_len(16'd250);
    length = burst_cycles(model_carrier, model_burst_len);
    clear_trial();
    started_before = bursts_started;
    frame = spi_frames + 1;
    fork
      command(CMD_BURST);
      begin
        at_edge(frame, 56);
        edge_cycle = cycle;
      end
    join
    frame = spi_frames + 1;
    fork
      write_reg(ADDR_CARRIER, 32'h0);
      begin
        at_edge(frame, 56);
        write_cycle = cycle;
      end
    join
    note($sformatf("carrier_zero: CARRIER 0 written in F + %0d", write_cycle - edge_cycle - 3));
    judge_trial("CARRIER 0 in mid-burst", edge_cycle + command_latency, length, started_before, 32'h0, ADDR_CARRIER, 32'h0,
                stuck);

    // The next BURST sees CARRIER 0
    if (stuck) begin
      note("carrier_zero: the burst did not end by itself, so the chip is programmed again and the next BURST is not tried");
      hold_setup();
    end else begin
      note("carrier_zero: the next BURST is rejected, because CARRIER is now 0");
      model_carrier = 24'd0;
      command(CMD_BURST);
      expect_no_burst(40, "BURST with CARRIER 0 after the burst starts no burst");
      expect_status(ST_ALL, ST_REJECT, "BURST with CARRIER 0 after the burst is rejected");
      clear_errors();
    end

    // Short bursts with CARRIER 0 in the first and the last cycle
    note("carrier_zero: CARRIER 0 in F and in E of a burst of 24 cycles started by trig");
    trig_write_trial(ADDR_CARRIER, 32'h0, 2, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    trig_write_trial(ADDR_CARRIER, 32'h0, 25, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    next_trig_trial("the next trig edge finds CARRIER 0");
    spi_align = 1'b0;
  endtask

  // Writes in the cycle of a trig edge and the cycle before it
  task automatic test_carrier_trig();
    bit stuck;

    hold_test = "carrier_trig";
    note("carrier_trig: channel c at phase 16 c and duty 128, TRIG_EN set");
    spi_align = 1'b1;
    hold_setup();
    calibrate_starts();

    note("carrier_trig: bursts of 24 cycles (CARRIER 0x200000, BURST_LEN 3) started by trig, a write in T - 1 or T");
    trig_write_trial(ADDR_CARRIER, 32'h30_0000, -1, 24'h30_0000, HOLD_LENGTH, 32'h0, stuck);
    trig_write_trial(ADDR_CARRIER, 32'h30_0000, 0, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    next_trig_trial("the next trig edge follows CARRIER 0x300000");
    trig_write_trial(ADDR_CARRIER, 32'h0, -1, HOLD_CARRIER, 16'd0, ST_TRIG_MISSED, stuck);
    trig_write_trial(ADDR_CARRIER, 32'h0, 0, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    next_trig_trial("the next trig edge finds CARRIER 0");
    trig_write_trial(ADDR_BURST_LEN, 32'h0, -1, HOLD_CARRIER, 16'd0, ST_TRIG_MISSED, stuck);
    trig_write_trial(ADDR_BURST_LEN, 32'h0, 0, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    next_trig_trial("the next trig edge finds BURST_LEN 0");
    trig_write_trial(ADDR_BURST_LEN, 32'd6, 0, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    next_trig_trial("the next trig edge follows BURST_LEN 6");
    expect_status(ST_ALL, 32'h0, "no flag left after the trials");
    spi_align = 1'b0;
  endtask

  // Nonzero writes in every cycle of a running burst
  task automatic test_burst_write();
    logic [31:0] carriers [4];
    int frame;
    longint edge_cycle;
    int started_before;
    bit stuck;

    hold_test = "burst_write";
    note("burst_write: channel c at phase 16 c and duty 128, TRIG_EN set");
    spi_align = 1'b1;
    hold_setup();
    calibrate_starts();

    // CARRIER in every cycle from T + 1 to E + 1
    note("burst_write: CARRIER written in every cycle from T + 1 to E + 1 of a burst of 24 cycles started by trig");
    carriers[0] = 32'h30_0000;
    carriers[1] = 32'h10_0000;
    carriers[2] = 32'hFF_FFFF;
    carriers[3] = 32'h0C_0FFE;
    for (int delay = 1; delay <= 26 * once; delay++)
      trig_write_trial(ADDR_CARRIER, carriers[delay % 4], delay, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    next_trig_trial("the next trig edge follows CARRIER 0x300000");

    // BURST_LEN in F, in mid-burst and in E
    note("burst_write: BURST_LEN written in F, in F + 10 and in E");
    trig_write_trial(ADDR_BURST_LEN, 32'd1, 2, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    trig_write_trial(ADDR_BURST_LEN, 32'hFFFF, 12, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);
    trig_write_trial(ADDR_BURST_LEN, 32'h0, 25, HOLD_CARRIER, HOLD_LENGTH, 32'h0, stuck);

    // Long burst with both registers written while it runs
    note("burst_write: a burst of 2000 cycles started by BURST, CARRIER 0x100000 and BURST_LEN 1 written in the next two frames");
    set_carrier(HOLD_CARRIER);
    set_burst_len(16'd250);
    clear_trial();
    started_before = bursts_started;
    frame = spi_frames + 1;
    fork
      command(CMD_BURST);
      begin
        at_edge(frame, 56);
        edge_cycle = cycle;
      end
    join
    write_reg(ADDR_CARRIER, 32'h10_0000);
    write_reg(ADDR_BURST_LEN, 32'd1);
    judge_trial("CARRIER and BURST_LEN in mid-burst", edge_cycle + command_latency, burst_cycles(model_carrier, model_burst_len),
                started_before, 32'h0, ADDR_BURST_LEN, 32'd1, stuck);
    if (stuck) begin
      spi_align = 1'b0;
      return;
    end
    note("burst_write: the next BURST follows CARRIER 0x100000 and BURST_LEN 1");
    model_carrier = 24'h10_0000;
    model_burst_len = 16'd1;
    clear_trial();
    started_before = bursts_started;
    frame = spi_frames + 1;
    fork
      command(CMD_BURST);
      begin
        at_edge(frame, 56);
        edge_cycle = cycle;
      end
    join
    judge_trial("the next BURST", edge_cycle + command_latency, burst_cycles(model_carrier, model_burst_len), started_before,
                32'h0, ADDR_CARRIER, 32'h10_0000, stuck);
    spi_align = 1'b0;
  endtask

  // Swap runs
  // A SWAP written during a burst must land before the next burst. A trig edge taken in E + 1 starts that burst in
  // E + 3, so the swap has only E + 1 and E + 2 in which no burst runs. Set 0 stands at phase 16 c and set 1 at
  // phase 16 c + 512, both at duty 128. Their pulses are disjoint, so every channel shows which set a burst runs on.
  localparam logic [15:0] SWAP_LENGTH = 16'd48;
  localparam int SWAP_LEAD = 13;
  string swap_test = "";
  int swap_set = 0;

  // Set 0 active, TRIG_EN set, CARRIER 0x200000
  task automatic swap_setup();
    note($sformatf("%s: channel c at phase 16 c and duty 128 (set 0), swapped in with no burst running, TRIG_EN set",
                   swap_test));
    spi_align = 1'b1;
    hold_setup();
    swap_set = 0;
    expect_status(ST_ALL, 32'h0, "SWAP with no burst leaves nothing pending");
    calibrate_starts();
    set_carrier(HOLD_CARRIER);
  endtask

  // Raise trig 3 ns after the clk edge that begins a given cycle
  task automatic trig_in_cycle(input longint target);
    if (cycle >= target)
      fail($sformatf("a trig edge for cycle %0d is placed too late, in cycle %0d", target, cycle));
    while (cycle < target) begin
      @(posedge clk);
      #(3.0);
    end
    trig = 1'b1;
    trig_cycle = cycle;
    wait_cycles(3);
    #(3.0);
    trig = 1'b0;
  endtask

  // Swap in a burst, then start the next bursts in a given cycle after the end of the one before
  // after_end counts from E (1 for E + 1). by_command starts the next burst by a BURST write, else a trig edge does,
  // and count gives the bursts after the first. Start cycles count as stat_burst shows them.
  task automatic swap_trial(input int after_end, input bit by_command, input int count, input logic [15:0] periods);
    string trial;
    string start_name;
    longint length;
    longint edge_cycle;
    longint write_cycle;
    longint target;
    longint expected_rises [$];
    real reference_time;
    int started_before;
    int frame;
    int number;
    int slot;
    int taken;
    int new_set;

    // Trial name
    start_name = by_command ? "BURST" : "trig edge";
    if (count == 1)
      trial = $sformatf("swap, %s in E + %0d", start_name, after_end);
    else
      trial = $sformatf("swap, %s in E + %0d of each of %0d bursts", start_name, after_end, count);
    new_set = 1 - swap_set;
    note($sformatf("%s: %s, set %0d active and set %0d in the shadow registers, BURST_LEN %0d", swap_test, trial,
                   swap_set, new_set, periods));

    // New set in the shadow registers
    set_burst_len(periods);
    length = burst_cycles(model_carrier, model_burst_len);
    for (int c = 0; c < 64 * once; c++) begin
      shadow_phase[c] = 10'(16 * c + 512 * new_set);
      shadow_duty[c] = 8'd128;
    end
    write_channels();

    // First burst by trig, with SWAP written in F + SWAP_LEAD - 3
    clear_trial();
    started_before = bursts_started;
    command_with_trig(CMD_SWAP, -SWAP_LEAD, edge_cycle);
    reference_time = spi_last_edge_time;

    // Expected starts, from F = T + 2 for a trig edge and F = W + 3 for a write
    expected_rises.delete();
    expected_rises.push_back(edge_cycle + command_latency - SWAP_LEAD);
    for (int i = 1; i <= count; i++)
      expected_rises.push_back(expected_rises[i - 1] + length + after_end + (by_command ? 2 : 1));
    check(rise_cycles.size() == 1 && rise_cycles[0] == expected_rises[0] && s_burst,
          $sformatf("%s: a trig edge starts burst 1 in cycle %0d, the SWAP write lands in F + %0d", trial,
                    expected_rises[0], SWAP_LEAD - 3));

    // Old set as the other candidate of the later bursts
    swap_waiting = 1'b1;
    for (int c = 0; c < 64 * once; c++) begin
      other_phase[c] = active_phase[c];
      other_duty[c] = active_duty[c];
      other_valid[c] = 1'b1;
    end
    expect_status(ST_ALL, ST_BURST | ST_SWAP_PENDING, $sformatf("%s: SWAP_PENDING set during burst 1", trial));

    // Next starts, with STATUS read in each later burst
    if (by_command) begin
      write_cycle = expected_rises[1] - command_latency;
      spi_start_at = reference_time + (write_cycle - edge_cycle) * clk_period - spi_lead - 55.0 * spi_period;
      spi_align = 1'b0;
      frame = spi_frames + 1;
      fork
        command(CMD_BURST);
        begin
          at_edge(frame, 56);
          target = cycle;
        end
      join
      spi_align = 1'b1;
      check(target == write_cycle, $sformatf("%s: the BURST write's last SCK edge comes in cycle %0d (expected %0d)", trial,
                                             target, write_cycle));
      while (cycle < expected_rises[1] + 2)
        @(posedge clk);
      expect_status(ST_ALL, ST_BURST, $sformatf("%s: burst 2 runs with SWAP_PENDING clear", trial));
    end else
      fork
        begin
          for (int i = 1; i <= count; i++)
            trig_in_cycle(expected_rises[i] - trig_latency);
        end
        begin
          for (int i = 1; i <= count; i++) begin
            while (cycle < expected_rises[i] + 2)
              @(posedge clk);
            expect_status(ST_ALL, ST_BURST, $sformatf("%s: burst %0d runs with SWAP_PENDING clear", trial, i + 1));
          end
        end
      join

    // Wait for the last burst and its check
    while (cycle < expected_rises[count] + length + 8)
      @(posedge clk);
    wait_bursts_checked(3000);
    for (int c = 0; c < 64 * once; c++)
      other_valid[c] = 1'b0;
    check_burst_pin(trial, expected_rises, length);

    // Cycle in which each start was taken, from the fall and the next rise of stat_burst
    for (int i = 1; i <= count; i++) begin
      if (rise_cycles.size() <= i || fall_cycles.size() < i) begin
        fail($sformatf("%s: burst %0d did not start", trial, i + 1));
        break;
      end
      taken = int'(rise_cycles[i] - fall_cycles[i - 1]) - (by_command ? 2 : 1);
      check(taken == after_end,
            $sformatf("%s: stat_burst falls in cycle %0d and rises in cycle %0d, so the %s of burst %0d was taken in E + %0d of burst %0d",
                      trial, fall_cycles[i - 1], rise_cycles[i], start_name, i + 1, taken, i));
    end

    // Register set of every burst
    for (int i = 0; i <= count; i++) begin
      number = started_before + i;
      slot = number % SLOTS;
      if (number >= bursts_checked) begin
        fail($sformatf("%s: burst %0d was not checked", trial, i + 1));
        continue;
      end
      if (i == 0) begin
        check(burst_bad_count[slot] == 0,
              $sformatf("%s: burst 1 runs on set %0d at every channel (%0d channels off)", trial, swap_set,
                        burst_bad_count[slot]));
        continue;
      end
      check(burst_other_count[slot] == 0 && burst_bad_count[slot] == 0,
            $sformatf("%s: burst %0d runs on set %0d at every channel (set %0d at %0d, neither at %0d of 64)", trial, i + 1,
                      new_set, swap_set, burst_other_count[slot], burst_bad_count[slot]));
      check(burst_other_count[slot] == 0 || burst_other_count[slot] + burst_bad_count[slot] == 64,
            $sformatf("%s: burst %0d runs on one set, not a mix (set %0d at %0d of 64 channels)", trial, i + 1, swap_set,
                      burst_other_count[slot]));
    end
    expect_status(ST_ALL, 32'h0, $sformatf("%s: no flag after the last burst", trial));
    swap_set = new_set;
  endtask

  // Next burst by a trig edge after a swap
  task automatic test_swap_trig();
    swap_test = "swap_trig";
    swap_setup();
    note("swap_trig: bursts of 384 cycles (CARRIER 0x200000, BURST_LEN 48) started by trig, SWAP written in burst 1");
    swap_trial(1, 1'b0, 1, SWAP_LENGTH);
    swap_trial(2, 1'b0, 1, SWAP_LENGTH);
    swap_trial(1, 1'b0, 3, SWAP_LENGTH);
    spi_align = 1'b0;
  endtask

  // Next burst by a BURST write after a swap
  // Burst 1 is twice as long here, because the BURST write's frame starts 222 cycles before its last SCK edge and
  // must follow the STATUS read of burst 1.
  task automatic test_swap_burst();
    swap_test = "swap_burst";
    swap_setup();
    note("swap_burst: bursts of 768 cycles (CARRIER 0x200000, BURST_LEN 96), SWAP written in burst 1");
    swap_trial(1, 1'b1, 1, 2 * SWAP_LENGTH);
    spi_align = 1'b0;
  endtask

  // Run selection

  initial begin : main
    int unsigned seed;
    real watchdog;
    real reset_length;
    string tests [$];
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      prng_state = prng_state ^ (seed * 32'h9E37_79B9);
    if (prng_state == 32'h0)
      prng_state = 32'h1;
    #0;
    note($sformatf("run %s, clk period %0.3f ns", test_name, clk_period));

    // Watchdog for the whole run
    watchdog = 12.0e6;
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog));
        $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
        $finish;
      end
    join_none

    // Run each named test from its own reset
    // A run may join several tests with '+', so that the sign-off's twelve runs hold every test.
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    foreach (tests[t]) begin
      if (t > 0) begin
        wait_bursts_checked(100000);
        wait_cycles(60);
        note($sformatf("run %s: test %s done, reset for test %s", test_name, tests[t - 1], tests[t]));
      end
      reset_length = (tests[t] == "resets") ? 50.0 : 100.0;
      start_run(reset_length);
      case (tests[t])
        "workload": test_workload();
        "spi": test_spi();
        "burst": test_burst();
        "interlock": test_interlock();
        "bist": test_bist();
        "solve": test_solve();
        "long": test_long();
        "resets": test_resets();
        "testmode": test_testmode();
        "testmode_ilock": test_testmode_ilock();
        "trig_missed": test_trig_missed();
        "burst_meet": test_burst_meet();
        "ilock_race": test_ilock_race();
        "carrier_zero": test_carrier_zero();
        "carrier_trig": test_carrier_trig();
        "burst_write": test_burst_write();
        "swap_trig": test_swap_trig();
        "swap_burst": test_swap_burst();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end

    // Let the last burst checks finish
    wait_bursts_checked(100000);
    wait_cycles(60);
    note($sformatf("run %s done: %0d checks, %0d failures", test_name, checks, failures));
    if (checks == 0)
      fail("no check ran");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
