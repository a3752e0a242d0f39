// Channel slice

module channel_slice #(
  parameter [5:0] CHANNEL = 6'd0,
  // Children in the side's read tree: 0, 1 or 2
  parameter integer TREE_INPUTS = 1
) (
  input         clk,
  input         rst_n,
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

  // Shadow register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_phase <= 10'd0;
    end else if (selected) begin
      shadow_phase <= write_phase;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_duty <= 8'd0;
    end else if (selected && !write_phase_only) begin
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
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_phase <= 10'd0;
      active_duty <= 8'd0;
    end else if (swap) begin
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
