// Pipelined vectoring CORDIC, phase only
module cordic_pipeline #(
  parameter TAG_WIDTH = 1
) (
  input clk,
  input rst_n,
  input in_valid,
  input [TAG_WIDTH-1:0] in_tag,
  input signed [23:0] in_x,
  input signed [23:0] in_y,
  output busy,
  output out_valid,
  output [TAG_WIDTH-1:0] out_tag,
  output [9:0] phase
);

  // Angle of iteration i, 2^16 to the turn
  function [15:0] angle;
    input integer i;
    begin
      case (i)
        0: angle = 16'd8192;
        1: angle = 16'd4836;
        2: angle = 16'd2555;
        3: angle = 16'd1297;
        4: angle = 16'd651;
        5: angle = 16'd326;
        6: angle = 16'd163;
        7: angle = 16'd81;
        8: angle = 16'd41;
        9: angle = 16'd20;
        10: angle = 16'd10;
        11: angle = 16'd5;
        12: angle = 16'd3;
        default: angle = 16'd1;
      endcase
    end
  endfunction

  // Significant bits of y entering iteration i
  // Once the vector lies in the right half-plane, |y| stays below x / 2^(i-1) + i and x below 2^25,
  // so y fits in 27 - i bits and x in 25. The bits above never differ from the sign.
  function integer y_bits;
    input integer i;
    begin
      y_bits = (i < 2) ? 25 : 27 - i;
    end
  endfunction

  // Stage registers before iterations 0, 2, 4, 6, 8, 10 and 12, and after 13
  // Each stage keeps the direction of every iteration so far (1: y was not negative) instead of the angle.
  localparam integer STEP = 2;
  localparam integer LAST = 12 / STEP;
  reg valid_stage [0:LAST+1];
  reg [TAG_WIDTH-1:0] tag_stage [0:LAST+1];
  reg [24:0] x_stage [0:LAST];
  reg signed [24:0] y_stage [0:LAST];
  reg flip_stage [0:LAST+1];
  reg zero_stage [0:LAST+1];
  reg [13:0] direction_stage [0:LAST+1];

  // Rotate a left half-plane input by half a turn
  wire flip = in_x[23];
  wire zero = in_x == 24'sd0 && in_y == 24'sd0;
  wire signed [24:0] x_wide = {in_x[23], in_x};
  wire signed [24:0] y_wide = {in_y[23], in_y};
  wire [24:0] x_start = flip ? -x_wide : x_wide;
  wire signed [24:0] y_start = flip ? -y_wide : y_wide;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[0] <= 1'b0;
      tag_stage[0] <= {TAG_WIDTH{1'b0}};
      x_stage[0] <= 25'd0;
      y_stage[0] <= 25'sd0;
      flip_stage[0] <= 1'b0;
      zero_stage[0] <= 1'b0;
      direction_stage[0] <= 14'd0;
    end else begin
      valid_stage[0] <= in_valid;
      tag_stage[0] <= in_tag;
      x_stage[0] <= x_start;
      y_stage[0] <= y_start;
      flip_stage[0] <= flip;
      zero_stage[0] <= zero;
      direction_stage[0] <= 14'd0;
    end
  end

  // Rotate towards the x axis
  // A negative y turns the vector the other way. The shifted term is then inverted with the carry-in set,
  // so each update is one adder. Both results are exact in 25 bits for every input.
  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : g_iteration
      localparam integer Y_BITS = y_bits(i);
      wire [24:0] x_in;
      wire signed [24:0] y_in;
      wire [13:0] direction_in;

      // Take the stage register or the previous iteration
      if (i % STEP == 0) begin : g_registered
        assign x_in = x_stage[i / STEP];
        assign y_in = y_stage[i / STEP];
        assign direction_in = direction_stage[i / STEP];
      end else begin : g_chained
        assign x_in = g_iteration[i - 1].x_out;
        assign y_in = g_iteration[i - 1].y_out;
        assign direction_in = g_iteration[i - 1].direction_out;
      end

      // Drop the bits that only repeat the sign
      wire signed [24:0] y = {{(25 - Y_BITS){y_in[Y_BITS-1]}}, y_in[Y_BITS-1:0]};
      wire turn = y[24];

      // Update x and y, and record the direction
      wire [24:0] y_shift = y >>> i;
      wire [24:0] x_shift = x_in >> i;
      wire [24:0] x_out = x_in + (y_shift ^ {25{turn}}) + {24'd0, turn};
      wire signed [24:0] y_out = y + (x_shift ^ {25{!turn}}) + {24'd0, !turn};
      wire [13:0] direction_out = direction_in | ({13'd0, !turn} << i);

      // Register after every second iteration
      if (i % STEP == STEP - 1) begin : g_stage
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            valid_stage[i / STEP + 1] <= 1'b0;
            tag_stage[i / STEP + 1] <= {TAG_WIDTH{1'b0}};
            x_stage[i / STEP + 1] <= 25'd0;
            y_stage[i / STEP + 1] <= 25'sd0;
            flip_stage[i / STEP + 1] <= 1'b0;
            zero_stage[i / STEP + 1] <= 1'b0;
            direction_stage[i / STEP + 1] <= 14'd0;
          end else begin
            valid_stage[i / STEP + 1] <= valid_stage[i / STEP];
            tag_stage[i / STEP + 1] <= tag_stage[i / STEP];
            x_stage[i / STEP + 1] <= x_out;
            y_stage[i / STEP + 1] <= y_out;
            flip_stage[i / STEP + 1] <= flip_stage[i / STEP];
            zero_stage[i / STEP + 1] <= zero_stage[i / STEP];
            direction_stage[i / STEP + 1] <= direction_out;
          end
        end
      end
    end
  endgenerate

  // Find the directions of iterations 12 and 13
  // Their own x and y are not needed. y leaves iteration 12 negative exactly when it entered below
  // x >> 12, or below -(x >> 12) when it was negative.
  wire signed [24:0] y_twelve = {{(25 - y_bits(12)){y_stage[LAST][y_bits(12)-1]}}, y_stage[LAST][y_bits(12)-1:0]};
  wire turn_twelve = y_twelve[24];
  wire signed [24:0] step_twelve = {12'd0, x_stage[LAST][24:12]};
  wire signed [24:0] bound_twelve = turn_twelve ? -step_twelve : step_twelve;
  wire turn_thirteen = y_twelve < bound_twelve;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[LAST+1] <= 1'b0;
      tag_stage[LAST+1] <= {TAG_WIDTH{1'b0}};
      flip_stage[LAST+1] <= 1'b0;
      zero_stage[LAST+1] <= 1'b0;
      direction_stage[LAST+1] <= 14'd0;
    end else begin
      valid_stage[LAST+1] <= valid_stage[LAST];
      tag_stage[LAST+1] <= tag_stage[LAST];
      flip_stage[LAST+1] <= flip_stage[LAST];
      zero_stage[LAST+1] <= zero_stage[LAST];
      direction_stage[LAST+1] <= direction_stage[LAST] | {!turn_thirteen, !turn_twelve, 12'd0};
    end
  end

  // Add up the angle
  // Each iteration adds A[i] or subtracts it, that is -A[i] plus 2 A[i] for every set direction bit.
  reg [15:0] angle_sum;
  integer k;
  always @* begin
    angle_sum = {flip_stage[LAST+1], 15'd0};
    for (k = 0; k < 14; k = k + 1) begin
      angle_sum = angle_sum - angle(k) + ({16{direction_stage[LAST+1][k]}} & (angle(k) << 1));
    end
  end

  // Round the angle to ten bits and register it
  // A zero input has no angle and gives phase 0.
  wire [9:0] rounded = angle_sum[15:6] + {9'd0, angle_sum[5]};
  reg out_valid_q;
  reg [TAG_WIDTH-1:0] out_tag_q;
  reg [9:0] phase_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_tag_q <= {TAG_WIDTH{1'b0}};
      phase_q <= 10'd0;
    end else begin
      out_valid_q <= valid_stage[LAST+1];
      out_tag_q <= tag_stage[LAST+1];
      phase_q <= zero_stage[LAST+1] ? 10'd0 : rounded;
    end
  end

  // Report activity in any stage
  reg stages_busy;
  integer s;
  always @* begin
    stages_busy = out_valid_q;
    for (s = 0; s <= LAST + 1; s = s + 1) begin
      stages_busy = stages_busy | valid_stage[s];
    end
  end

  assign busy = stages_busy;
  assign out_valid = out_valid_q;
  assign out_tag = out_tag_q;
  assign phase = phase_q;

endmodule
