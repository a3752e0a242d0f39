// Zero target weight testbench

`timescale 1ns/1ps

module zero_target_tb;

  localparam logic [15:0] ADDR_CTRL = 16'h4001;
  localparam logic [15:0] ADDR_CFG = 16'h4002;
  localparam logic [15:0] ADDR_STATUS = 16'h4005;
  localparam logic [15:0] ADDR_FOCUS = 16'h4010;
  localparam logic [15:0] ADDR_WEIGHT = 16'h4020;
  localparam logic [31:0] CMD_SOLVE_INIT = 32'h03;
  localparam logic [31:0] ST_DONE = 32'h0004;
  localparam logic [31:0] ST_REJECT = 32'h0100;
  localparam real SCK_HALF = 20.0;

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

  real clk_period = 10.0;
  int failures = 0;
  int checks = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Report
  function automatic void check(input bit condition, input string text);
    checks++;
    if (condition) begin
      $display("  ok: %s", text);
    end else begin
      failures++;
      $display("BENCH FAIL [%0.1f ns] %s", $realtime, text);
    end
  endfunction

  // Send one SPI frame of up to 64 bits and keep what spi_miso gave
  // spi_mosi changes 10 ns after each rising edge of spi_sck, and spi_miso is taken just before the next one.
  task automatic frame(input logic [63:0] bits, input int length, output logic [63:0] received);
    received = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #(SCK_HALF);
    for (int n = 0; n < length; n++) begin
      received = {received[62:0], spi_miso};
      spi_sck = 1'b1;
      #(SCK_HALF / 2.0);
      spi_mosi = (n + 1 < length) ? bits[62 - n] : 1'b0;
      #(SCK_HALF / 2.0);
      spi_sck = 1'b0;
      #(SCK_HALF);
    end
    spi_cs_n = 1'b1;
    #(100.0);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [63:0] unused;
    frame({8'h02, address, value, 8'h00}, 56, unused);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [63:0] received;
    frame({8'h03, address, 8'h00, 32'h0}, 64, received);
    value = received[31:0];
  endtask

  // Solve once with the even or the odd foci at target zero
  task automatic solve_with_zeros(input int parity);
    logic [31:0] value;
    int waited;
    $display("[%0.1f ns] zero-target: foci with f mod 2 = %0d get target 0, the others 0xFFFF", $realtime, parity);
    for (int f = 0; f < 16; f++)
      write_reg(ADDR_FOCUS + 16'(f), {(f % 2 == parity) ? 16'h0000 : 16'hFFFF, 8'h00, 8'(17 * f)});
    write_reg(ADDR_CTRL, CMD_SOLVE_INIT);
    waited = 0;
    while (!stat_busy && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(stat_busy === 1'b1, "stat_busy rises after INIT and SOLVE");
    waited = 0;
    while (!stat_done && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    check(stat_done === 1'b1, $sformatf("stat_done rises %0d cycles after stat_busy", waited));
    read_reg(ADDR_STATUS, value);
    check((value & (ST_DONE | ST_REJECT)) == ST_DONE, $sformatf("STATUS 0x%08h has DONE and no REJECT", value));

    // A zero target gives a zero quotient, which the normalization writes as a zero weight
    for (int f = 0; f < 16; f++) begin
      read_reg(ADDR_WEIGHT + 16'(f), value);
      if (f % 2 == parity)
        check(value == 32'd0, $sformatf("WEIGHT[%0d] with target 0 reads %0d, expected 0", f, value));
      else
        check(value != 32'd0 && value[31:16] == 16'd0, $sformatf("WEIGHT[%0d] with target 0xFFFF reads %0d, not 0", f, value));
    end
  endtask

  // Run
  initial begin : main
    fork
      begin
        #(2.0e6);
        $display("BENCH FAIL watchdog: still running after 2 ms");
        $finish;
      end
    join_none

    $display("[%0.1f ns] zero-target: reset, 16 foci and one iteration", $realtime);
    #(100.0);
    rst_n = 1'b1;
    #(200.0);
    write_reg(ADDR_CFG, 32'h0000_0110);
    solve_with_zeros(0);
    solve_with_zeros(1);

    $display("[%0.1f ns] zero-target: %0d checks, %0d failures", $realtime, checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
