// Channel unit

module channel_unit (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         chan_clear_n,
  input         burst_start,
  input         burst_run,
  input  [23:0] carrier_inc,
  output        carrier_wrap,
  input         write_enable,
  input  [5:0]  write_channel,
  input  [9:0]  write_phase,
  input  [7:0]  write_duty,
  input         write_phase_only,
  input         swap,
  output [17:0] shadow_rdata,
  input  [5:0]  read_channel,
  output [63:0] ch_out
);

  localparam CHANNELS = 64;
  localparam SIDES = 4;

  // Sides in pad order: west 0 to 6, north 7 to 25, east 26 to 44, south 45 to 63. Each side's read tree
  // has its root in the slice in the middle of the side.
  function integer side_first;
    input integer side;
    begin
      side_first = (side == 0) ? 0 : (side == 1) ? 7 : (side == 2) ? 26 : 45;
    end
  endfunction

  function integer side_last;
    input integer side;
    begin
      side_last = (side == 0) ? 6 : (side == 1) ? 25 : (side == 2) ? 44 : 63;
    end
  endfunction

  function integer side_middle;
    input integer side;
    begin
      side_middle = (side_first(side) + side_last(side)) / 2;
    end
  endfunction

  // Find a slice's children in its side's read tree
  // The tree halves the side at every level: a slice is the middle of its span, and its children are the
  // middles of the spans on either side of it. A child whose span is empty is given as -1.
  function integer tree_child;
    input integer channel;
    input integer upper;
    integer low;
    integer high;
    integer middle;
    integer level;
    begin
      low = side_first((channel < 7) ? 0 : (channel < 26) ? 1 : (channel < 45) ? 2 : 3);
      high = side_last((channel < 7) ? 0 : (channel < 26) ? 1 : (channel < 45) ? 2 : 3);
      tree_child = -1;
      for (level = 0; level < 6; level = level + 1) begin
        middle = (low + high) / 2;
        if (channel < middle) begin
          high = middle - 1;
        end else if (channel > middle) begin
          low = middle + 1;
        end
      end
      if (upper != 0) begin
        if (channel < high) begin
          tree_child = (channel + 1 + high) / 2;
        end
      end else begin
        if (channel > low) begin
          tree_child = (low + channel - 1) / 2;
        end
      end
    end
  endfunction

  // Carrier accumulator
  reg  [23:0] accumulator;
  wire [24:0] accumulator_sum = {1'b0, accumulator} + {1'b0, carrier_inc};
  wire        advance = burst_run & ~burst_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 24'd0;
    end else if (burst_start) begin
      accumulator <= 24'd0;
    end else if (burst_run) begin
      accumulator <= accumulator_sum[23:0];
    end
  end

  // Flag the overflow of this cycle's add
  // The sequencer counts it in the same cycle, so that burst_run falls right after the last carrier value.
  assign carrier_wrap = advance & accumulator_sum[24];

  // Combine the interlock clear with the core reset
  // Both are synchronizer outputs, so the gate cannot glitch, and the outputs clear on either reset.
  wire clear_n = rst_n & chan_clear_n;

  // Side register stages
  // One stage per side keeps the latency equal on every side. The stages have equal inputs, so keep on each
  // process stops synthesis from merging them into one register.
  wire [SIDES*10-1:0] side_theta_bus;
  wire [SIDES-1:0]    side_run_bus;
  wire [SIDES-1:0]    side_write_enable_bus;
  wire [SIDES*6-1:0]  side_write_channel_bus;
  wire [SIDES*10-1:0] side_write_phase_bus;
  wire [SIDES*8-1:0]  side_write_duty_bus;
  wire [SIDES-1:0]    side_write_phase_only_bus;
  wire [SIDES-1:0]    side_swap_bus;
  wire [SIDES*6-1:0]  side_read_channel_bus;
  wire [SIDES*18-1:0] side_read_bus;
  wire [CHANNELS*18-1:0] tree_bus;

  genvar side;
  generate
    for (side = 0; side < SIDES; side = side + 1) begin : g_side
      reg [9:0] theta;
      reg       run;
      reg       start;
      reg       write_enable_q;
      reg [5:0] write_channel_q;
      reg [9:0] write_phase_q;
      reg [7:0] write_duty_q;
      reg       write_phase_only_q;
      reg       swap_q;
      reg [5:0] read_channel_q;
      reg [17:0] read_q;

      // Pass the carrier phase
      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          theta <= 10'd0;
        end else begin
          theta <= accumulator[23:14];
        end
      end

      // Arm the run enable
      // Only burst_start arms it, so a run enable that the interlock cleared stays off until the next burst.
      (* keep *)
      always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
          start <= 1'b0;
          run <= 1'b0;
        end else begin
          start <= burst_start;
          run <= advance & (run | start);
        end
      end

      // Pass the write bus and the swap
      // The interlock does not clear them, so a swap in progress completes.
      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable_q <= 1'b0;
          write_channel_q <= 6'd0;
          write_phase_q <= 10'd0;
          write_duty_q <= 8'd0;
          write_phase_only_q <= 1'b0;
          swap_q <= 1'b0;
        end else begin
          write_enable_q <= write_enable;
          write_channel_q <= write_channel;
          write_phase_q <= write_phase;
          write_duty_q <= write_duty;
          write_phase_only_q <= write_phase_only;
          swap_q <= swap;
        end
      end

      // Pass the read address and take the side's read tree
      // Reads take two cycles: the address reaches the slices in the first, and the tree's result is
      // registered here at the end of the second.
      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_channel_q <= 6'd0;
          read_q <= 18'd0;
        end else begin
          read_channel_q <= read_channel;
          read_q <= tree_bus[side_middle(side)*18 +: 18];
        end
      end

      assign side_read_channel_bus[side*6 +: 6] = read_channel_q;
      assign side_read_bus[side*18 +: 18] = read_q;
      assign side_theta_bus[side*10 +: 10] = theta;
      assign side_run_bus[side] = run;
      assign side_write_enable_bus[side] = write_enable_q;
      assign side_write_channel_bus[side*6 +: 6] = write_channel_q;
      assign side_write_phase_bus[side*10 +: 10] = write_phase_q;
      assign side_write_duty_bus[side*8 +: 8] = write_duty_q;
      assign side_write_phase_only_bus[side] = write_phase_only_q;
      assign side_swap_bus[side] = swap_q;
    end
  endgenerate

  // Channel slices
  genvar c;
  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : g_slice
      localparam integer SIDE = (c < 7) ? 0 : (c < 26) ? 1 : (c < 45) ? 2 : 3;
      localparam integer LOWER = tree_child(c, 0);
      localparam integer UPPER = tree_child(c, 1);
      localparam integer INPUTS = (LOWER >= 0 ? 1 : 0) + (UPPER >= 0 ? 1 : 0);
      // A slice with one child takes it on its first input.
      localparam integer FROM_A = (LOWER >= 0) ? LOWER : (UPPER >= 0) ? UPPER : c;
      localparam integer FROM_B = (LOWER >= 0 && UPPER >= 0) ? UPPER : c;
      wire [17:0] read_in_a = (INPUTS == 0) ? 18'd0 : tree_bus[FROM_A*18 +: 18];
      wire [17:0] read_in_b = (INPUTS == 2) ? tree_bus[FROM_B*18 +: 18] : 18'd0;

      channel_slice #(
        .CHANNEL (c),
        .TREE_INPUTS (INPUTS)
      ) u_slice (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .clear_n          (clear_n),
        .theta            (side_theta_bus[SIDE*10 +: 10]),
        .run              (side_run_bus[SIDE]),
        .write_enable     (side_write_enable_bus[SIDE]),
        .write_channel    (side_write_channel_bus[SIDE*6 +: 6]),
        .write_phase      (side_write_phase_bus[SIDE*10 +: 10]),
        .write_duty       (side_write_duty_bus[SIDE*8 +: 8]),
        .write_phase_only (side_write_phase_only_bus[SIDE]),
        .swap             (side_swap_bus[SIDE]),
        .read_channel     (side_read_channel_bus[SIDE*6 +: 6]),
        .read_in_a        (read_in_a),
        .read_in_b        (read_in_b),
        .read_out         (tree_bus[c*18 +: 18]),
        .out              (ch_out[c])
      );
    end
  endgenerate

  // Read a shadow register
  // Only the side that holds the channel gives a nonzero value.
  assign shadow_rdata = side_read_bus[0 +: 18] | side_read_bus[18 +: 18] | side_read_bus[36 +: 18] |
                        side_read_bus[54 +: 18];

endmodule
