// BIST coupling fault

module bist_coupling_fault (
  input clock,
  input bist_enable,
  input memory_enable,
  input write_enable,
  input [9:0] address,
  input [63:0] data,
  input [63:0] mask
);

  localparam logic [9:0] AGGRESSOR = 10'h155;
  localparam logic [9:0] VICTIM = 10'h2AA;

  int bank = -1;

  // Find the bank from the instance path
  // The path holds g_bank[b] both in the RTL hierarchy and in a flattened copy of it.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[")
        bank = path[i + 7] - "0";
    if (bank >= 0 && bank < 8)
      bist_fault_tb.fault_sites[bank] = 1'b1;
  end

  // Copy a BIST write of the aggressor word into the victim word
  always @(posedge clock)
    if (bank >= 0 && bank < 8 && bist_fault_tb.fault_banks[bank] && bist_enable && memory_enable && write_enable
        && address == AGGRESSOR)
      SRAM_1P_behavioral_bm_bist.memory[VICTIM] <= (SRAM_1P_behavioral_bm_bist.memory[VICTIM] & ~mask) | (data & mask);

endmodule
