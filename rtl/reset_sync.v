// Reset synchronizer

module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  input  test_rst_n,
  output rst_out_n,
  output rst_early_n
);

  reg stage1;
  reg stage2;

  // Assert at once, release on the second edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The synchronizer's own output, ahead of the test mux and of the tree that buffers rst_out_n
  assign rst_early_n = stage2;

  // Bypass in test mode
  sg13g2_mux2_1 u_test_mux (
    .A0 (stage2),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
