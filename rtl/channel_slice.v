// Channel slice

module channel_slice #(
  parameter [5:0] CHANNEL = 6'd0,
  // Children in the side's read tree: 0, 1 or 2
  parameter integer TREE_INPUTS = 1
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         clear_n,
  input  [9:0]  theta,
  input         run,
  input         write_enable,
  input  [5:0]  write_channel,
  input  [9:0]  write_phase,
  input  [7:0]  write_duty,
  input         write_phase_only,
  input         swap,
  input  [5:0]  read_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [17:0] read_in_a,
  input  [17:0] read_in_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output [17:0] read_out,
  output        out
);

  reg [9:0] shadow_phase;
  reg [7:0] shadow_duty;
  reg [9:0] active_phase;
  reg [7:0] active_duty;
  reg       out_q;

  // Decode the channel
  wire selected = write_enable && write_channel == CHANNEL;

  // Gate the shadow register clocks
  // The test pins take scan_en rather than test_mode, so that capture follows the enables. The gates also open
  // in reset, because a simulation that starts with the reset already low gives the asynchronous clear no edge,
  // and the registers would keep their start values until the first write.
  wire phase_enable = selected || !rst_n;
  wire duty_enable = (selected && !write_phase_only) || !rst_n;
  wire active_enable = swap || !rst_n;
  wire phase_clock;
  wire duty_clock;
  wire active_clock;

  clock_gate u_cg_phase (
    .clk       (clk),
    .enable    (phase_enable),
    .test_mode (scan_en),
    .gclk      (phase_clock)
  );

  clock_gate u_cg_duty (
    .clk       (clk),
    .enable    (duty_enable),
    .test_mode (scan_en),
    .gclk      (duty_clock)
  );

  // Gate the active register clock
  // Each slice has its own swap gate beside its shadow gates, so that the swap's shadow-to-active paths run
  // between two short branches of one leaf. One gate for a whole side put its registers 0.7 ns behind the
  // shadow registers at the slow corner.
  clock_gate u_cg_active (
    .clk       (clk),
    .enable    (active_enable),
    .test_mode (scan_en),
    .gclk      (active_clock)
  );

  // Shadow register
  always @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_phase <= 10'd0;
    end else begin
      shadow_phase <= write_phase;
    end
  end

  always @(posedge duty_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_duty <= 8'd0;
    end else begin
      shadow_duty <= write_duty;
    end
  end

  // Read tree
  // Each slice ORs its shadow value, when it is the one read, into the values of its children in the side's
  // tree. The tree stays along the side, so no bus of all 64 shadow values reaches one multiplexer.
  wire [17:0] tree_in = (TREE_INPUTS == 0) ? 18'd0 :
                        (TREE_INPUTS == 1) ? read_in_a : (read_in_a | read_in_b);
  wire [17:0] own = (read_channel == CHANNEL) ? {shadow_duty, shadow_phase} : 18'd0;

  assign read_out = tree_in | own;

  // Active register
  // A swap copies the shadow value from before a write in the same cycle.
  always @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_phase <= 10'd0;
      active_duty <= 8'd0;
    end else begin
      active_phase <= shadow_phase;
      active_duty <= shadow_duty;
    end
  end

  // Compare the carrier position with the duty
  wire [9:0] position = theta + active_phase;
  wire       pulse = position < {1'b0, active_duty, 1'b0};

  // Output register
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      out_q <= 1'b0;
    end else begin
      out_q <= run & pulse;
    end
  end

  assign out = out_q;

endmodule
