// Memory BIST fault testbench

`timescale 1ns/1ps

module bist_fault_tb;

  localparam bit PRINT_PASSED_CHECKS = 1'b1;

  `include "bench_common.svh"

  localparam logic [31:0] CMD_BIST = 32'h20;
  localparam logic [31:0] ST_BIST_BUSY = 32'h0040;
  localparam logic [31:0] ST_BIST_DONE = 32'h0080;

  // Banks with the fault, and banks whose macro model holds the fault module
  logic [7:0] fault_banks = 8'h00;
  logic [7:0] fault_sites = 8'h00;

  // Place a coupling fault in every macro model
  // It acts only in the banks that fault_banks selects, and only on writes through the BIST port.
  bind SRAM_1P_behavioral_bm_bist bist_coupling_fault u_fault (
    .clock(CLK_MUX),
    .bist_enable(A_BIST_EN),
    .memory_enable(MEN_MUX),
    .write_enable(WEN_MUX),
    .address(ADDR_MUX),
    .data(DIN_MUX),
    .mask(BM_MUX)
  );

  // Run one BIST with the fault in the given banks
  task automatic bist_trial(input logic [7:0] banks);
    logic [31:0] status;
    int cycles;
    $display("[%0.1f ns] bist-fault: BIST with the coupling fault in banks 0x%02h", $realtime, banks);
    fault_banks = banks;
    write_reg(ADDR_CTRL, CMD_BIST);
    cycles = 0;
    while (!stat_busy && cycles < 20) begin
      @(posedge clk);
      cycles++;
    end
    check(stat_busy, "stat_busy rises after the BIST command");
    read_reg(ADDR_STATUS, status);
    check((status & (ST_BIST_DONE | 32'h00FF_0000)) == 32'h0,
          $sformatf("STATUS reads 0x%08h during the BIST, with BIST_DONE and BIST_FAIL cleared", status));

    // Wait for the end
    cycles = 0;
    while (stat_busy && cycles < 60000) begin
      @(posedge clk);
      cycles++;
    end
    check(!stat_busy, $sformatf("stat_busy falls when the BIST ends (%0d cycles of waiting)", cycles));
    read_reg(ADDR_STATUS, status);
    check((status & (ST_BIST_BUSY | ST_BIST_DONE)) == ST_BIST_DONE,
          $sformatf("STATUS reads 0x%08h after the BIST, with BIST_DONE set and BIST_BUSY clear", status));
    check(status[23:16] == banks, $sformatf("BIST_FAIL reads 0x%02h, expected 0x%02h", status[23:16], banks));
    fault_banks = 8'h00;
  endtask

  // Run
  initial begin : main
    start_watchdog(2.0e6, "2 ms");

    $display("[%0.1f ns] bist-fault: reset", $realtime);
    #(100.0);
    rst_n = 1'b1;
    #(200.0);
    check(fault_sites == 8'hFF, $sformatf("the fault module stands in the macro models of banks 0x%02h, expected 0xff",
                                          fault_sites));

    // Split every BIST pair between a faulty and a fault-free bank, then swap the halves
    bist_trial(8'h5A);
    bist_trial(8'hA5);

    finish_bench("bist-fault");
  end

endmodule
