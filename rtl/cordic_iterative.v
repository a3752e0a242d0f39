// Iterative vectoring CORDIC
module cordic_iterative (
  input clk,
  input rst_n,
  input start,
  input signed [23:0] in_x,
  input signed [23:0] in_y,
  output done,
  output [25:0] magnitude,
  output [9:0] phase
);

  // Angle of iteration i, 2^16 to the turn
  function [15:0] angle;
    input [3:0] step;
    begin
      case (step)
        4'd0: angle = 16'd8192;
        4'd1: angle = 16'd4836;
        4'd2: angle = 16'd2555;
        4'd3: angle = 16'd1297;
        4'd4: angle = 16'd651;
        4'd5: angle = 16'd326;
        4'd6: angle = 16'd163;
        4'd7: angle = 16'd81;
        4'd8: angle = 16'd41;
        4'd9: angle = 16'd20;
        4'd10: angle = 16'd10;
        4'd11: angle = 16'd5;
        4'd12: angle = 16'd3;
        default: angle = 16'd1;
      endcase
    end
  endfunction

  // Vector, angle and step
  // x stays below 2^25 and |y| below 2^24 for every input, so both are exact in 25 bits.
  reg [24:0] x;
  reg signed [24:0] y;
  reg [15:0] z;
  reg [3:0] step;
  reg running;
  reg finished;
  reg zero;

  // Rotate a left half-plane input by half a turn
  wire flip = in_x[23];
  wire signed [24:0] x_wide = {in_x[23], in_x};
  wire signed [24:0] y_wide = {in_y[23], in_y};
  wire [24:0] x_start = flip ? -x_wide : x_wide;
  wire signed [24:0] y_start = flip ? -y_wide : y_wide;

  // Do iteration i
  // One iteration a cycle keeps the path to one shift and one add. A negative y turns the vector the other
  // way. The shifted term is then inverted with the carry-in set, so each update is one adder.
  wire turn = y[24];
  wire [24:0] y_term = y >>> step;
  wire [24:0] x_term = x >> step;
  wire [24:0] x_next = x + (y_term ^ {25{turn}}) + {24'd0, turn};
  wire signed [24:0] y_next = y + (x_term ^ {25{!turn}}) + {24'd0, !turn};
  wire [15:0] z_next = z + (angle(step) ^ {16{turn}}) + {15'd0, turn};

  // Load, then run fourteen steps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 25'd0;
      y <= 25'sd0;
      z <= 16'd0;
      step <= 4'd0;
      running <= 1'b0;
      finished <= 1'b0;
      zero <= 1'b0;
    end else if (start) begin
      x <= x_start;
      y <= y_start;
      z <= {flip, 15'd0};
      step <= 4'd0;
      running <= 1'b1;
      finished <= 1'b0;
      zero <= in_x == 24'sd0 && in_y == 24'sd0;
    end else if (running) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      step <= step + 4'd1;
      running <= step != 4'd13;
      finished <= step == 4'd13;
    end else begin
      finished <= 1'b0;
    end
  end

  // Round the angle to ten bits
  // A zero input has no angle and gives phase 0. Its x stays 0 through every step.
  wire [9:0] rounded = z[15:6] + {9'd0, z[5]};

  assign done = finished;
  assign magnitude = {1'b0, x};
  assign phase = zero ? 10'd0 : rounded;

endmodule
