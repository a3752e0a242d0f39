// Complex multiply-accumulate lane

module lane #(
  parameter BANKS = 4,
  parameter FIRST_BANK = 0,
  parameter SHIFT = 5
) (
  input clk,
  input rst_n,
  input [BANKS*64-1:0] bank_data,
  input signed [11:0] element_re,
  input signed [11:0] element_im,
  input signed [11:0] focus_re,
  input signed [11:0] focus_im,
  input next_op_valid,
  input next_op_backward,
  input next_op_load,
  input next_op_last,
  input next_op_half,
  input [2:0] next_op_bank,
  input [4:0] next_op_tag,
  output reg forward_valid,
  output reg [3:0] forward_focus,
  output reg backward_valid,
  output reg [5:0] backward_element,
  output reg signed [27:0] sum_re0,
  output reg signed [27:0] sum_im0,
  output reg signed [27:0] sum_re1,
  output reg signed [27:0] sum_im1
);

  localparam [2:0] FIRST = FIRST_BANK[2:0];
  localparam [3:0] BANK_COUNT = BANKS[3:0];

  reg [63:0] word;
  wire [31:0] entry;
  wire signed [15:0] word_i;
  wire signed [15:0] word_q;
  wire signed [11:0] phasor_re;
  wire signed [11:0] phasor_im;
  wire bank_present;
  integer b;

  reg signed [15:0] entry_i;
  reg signed [15:0] entry_q;
  reg signed [16:0] entry_sum;
  reg signed [11:0] phasor_c;
  reg signed [12:0] phasor_difference;
  reg signed [12:0] phasor_sum;
  reg input_valid;
  reg input_backward;
  reg input_load;
  reg input_last;
  reg input_half;
  reg [4:0] input_tag;

  reg signed [27:0] product_common;
  reg signed [27:0] product_i;
  reg signed [27:0] product_q;
  reg product_valid;
  reg product_backward;
  reg product_load;
  reg product_last;
  reg product_half;
  reg [4:0] product_tag;

  reg signed [27:0] field_re;
  reg signed [27:0] field_im;
  reg field_valid;
  reg field_backward;
  reg field_load;
  reg field_last;
  reg field_half;
  reg [4:0] field_tag;

  wire [27:0] multiply_common;
  wire [27:0] multiply_i;
  wire [27:0] multiply_q;
  wire signed [27:0] term_re;
  wire signed [27:0] term_im;
  wire select_even;
  wire select_odd;

  // Multiply by radix-4 Booth recoding
  // The partial products carry an inverted sign bit, and one constant replaces their sign extension.
  // Hand-coded, because the default multiplier mapping is about two thirds larger.
  function [27:0] booth_product;
    input [17:0] multiplicand;
    input [13:0] multiplier;
    reg [27:0] total;
    reg [18:0] partial;
    reg [2:0] digit;
    reg negative;
    integer k;
    begin
      total = 28'h0 - (28'd5461 << 18);
      for (k = 0; k < 7; k = k + 1) begin
        digit = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
        case (digit)
          3'b001, 3'b010, 3'b101, 3'b110: partial = {multiplicand[17], multiplicand};
          3'b011, 3'b100: partial = {multiplicand, 1'b0};
          default: partial = 19'd0;
        endcase
        negative = digit[2] & ~(digit[1] & digit[0]);
        if (negative) begin
          partial = ~partial;
        end
        total = total + ({9'd0, ~partial[18], partial[17:0]} << (2 * k)) + ({27'd0, negative} << (2 * k));
      end
      booth_product = total;
    end
  endfunction

  // Take the operation
  reg op_valid;
  reg op_backward;
  reg op_load;
  reg op_last;
  reg op_half;
  reg [2:0] op_bank;
  reg [4:0] op_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_backward <= 1'b0;
      op_load <= 1'b0;
      op_last <= 1'b0;
      op_half <= 1'b0;
      op_bank <= 3'd0;
      op_tag <= 5'd0;
    end else begin
      op_valid <= next_op_valid;
      op_backward <= next_op_backward;
      op_load <= next_op_load;
      op_last <= next_op_last;
      op_half <= next_op_half;
      op_bank <= next_op_bank;
      op_tag <= next_op_tag;
    end
  end

  // Select the word of the addressed bank
  always @* begin
    word = 64'd0;
    for (b = 0; b < BANKS; b = b + 1) begin
      if (op_bank == b[2:0]) begin
        word = bank_data[b*64 +: 64];
      end
    end
  end

  assign bank_present = {1'b0, op_bank} < BANK_COUNT;
  assign entry = op_half ? word[63:32] : word[31:0];

  // Pick the entry and the phasor
  assign phasor_re = op_backward ? focus_re : element_re;
  assign phasor_im = op_backward ? focus_im : element_im;

  // Register the entry, the phasor and the operation
  // The bank select fans out over the 64-bit words of every bank, so the selected entry gets a cycle of its own
  // ahead of the adders.
  reg [31:0] read_entry;
  reg signed [11:0] read_phasor_re;
  reg signed [11:0] read_phasor_im;
  reg read_valid;
  reg read_backward;
  reg read_load;
  reg read_last;
  reg read_half;
  reg [4:0] read_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= 32'd0;
      read_phasor_re <= 12'sd0;
      read_phasor_im <= 12'sd0;
      read_valid <= 1'b0;
      read_backward <= 1'b0;
      read_load <= 1'b0;
      read_last <= 1'b0;
      read_half <= 1'b0;
      read_tag <= 5'd0;
    end else begin
      read_entry <= entry;
      read_phasor_re <= phasor_re;
      read_phasor_im <= phasor_im;
      read_valid <= op_valid & bank_present;
      read_backward <= op_backward;
      read_load <= op_load;
      read_last <= op_last & (bank_present | ~op_backward);
      read_half <= op_half;
      read_tag <= op_tag;
    end
  end

  assign word_i = read_entry[15:0];
  assign word_q = read_entry[31:16];

  // Register the operands of three products
  // With (I + jQ)(c + js) = c(I + Q) - Q(c + s) + j(c(I + Q) + I(s - c)), three multipliers give the exact
  // result. The backward pass uses the conjugate entry, so it takes I - Q and adds the Q product instead.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_i <= 16'sd0;
      entry_q <= 16'sd0;
      entry_sum <= 17'sd0;
      phasor_c <= 12'sd0;
      phasor_difference <= 13'sd0;
      phasor_sum <= 13'sd0;
    end else begin
      entry_i <= word_i;
      entry_q <= word_q;
      entry_sum <= read_backward ? word_i - word_q : word_i + word_q;
      phasor_c <= read_phasor_re;
      phasor_difference <= read_phasor_im - read_phasor_re;
      phasor_sum <= read_phasor_re + read_phasor_im;
    end
  end

  // Stage the operation
  // A lane with fewer banks than the largest one skips those slots, but still closes its forward sum.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_backward <= 1'b0;
      input_load <= 1'b0;
      input_last <= 1'b0;
      input_half <= 1'b0;
      input_tag <= 5'd0;
    end else begin
      input_valid <= read_valid;
      input_backward <= read_backward;
      input_load <= read_load;
      input_last <= read_last;
      input_half <= read_half;
      input_tag <= read_tag;
    end
  end

  // Multiply
  assign multiply_common = booth_product({entry_sum[16], entry_sum}, {{2{phasor_c[11]}}, phasor_c});
  assign multiply_i = booth_product({{2{entry_i[15]}}, entry_i}, {phasor_difference[12], phasor_difference});
  assign multiply_q = booth_product({{2{entry_q[15]}}, entry_q}, {phasor_sum[12], phasor_sum});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_common <= 28'sd0;
      product_i <= 28'sd0;
      product_q <= 28'sd0;
      product_valid <= 1'b0;
      product_backward <= 1'b0;
      product_load <= 1'b0;
      product_last <= 1'b0;
      product_half <= 1'b0;
      product_tag <= 5'd0;
    end else begin
      product_common <= multiply_common;
      product_i <= multiply_i;
      product_q <= multiply_q;
      product_valid <= input_valid;
      product_backward <= input_backward;
      product_load <= input_load;
      product_last <= input_last;
      product_half <= input_half;
      product_tag <= input_tag;
    end
  end

  // Add the products
  // Subtract by inverting and adding one, so that one adder serves both passes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_re <= 28'sd0;
      field_im <= 28'sd0;
      field_valid <= 1'b0;
      field_backward <= 1'b0;
      field_load <= 1'b0;
      field_last <= 1'b0;
      field_half <= 1'b0;
      field_tag <= 5'd0;
    end else begin
      field_re <= product_common + (product_q ^ {28{~product_backward}}) + {27'd0, ~product_backward};
      field_im <= product_common + product_i;
      field_valid <= product_valid;
      field_backward <= product_backward;
      field_load <= product_load;
      field_last <= product_last;
      field_half <= product_half;
      field_tag <= product_tag;
    end
  end

  // Scale the terms
  assign term_re = field_re >>> SHIFT;
  assign term_im = field_im >>> SHIFT;

  // Pick the accumulator
  // Odd entries of the backward pass go to the second pair of accumulators, all others to the first.
  assign select_odd = field_valid & field_backward & field_half;
  assign select_even = field_valid & ~(field_backward & field_half);

  // Accumulate the even element or the focus
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re0 <= 28'sd0;
      sum_im0 <= 28'sd0;
    end else if (select_even) begin
      sum_re0 <= field_load ? term_re : sum_re0 + term_re;
      sum_im0 <= field_load ? term_im : sum_im0 + term_im;
    end
  end

  // Accumulate the odd element
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re1 <= 28'sd0;
      sum_im1 <= 28'sd0;
    end else if (select_odd) begin
      sum_re1 <= field_load ? term_re : sum_re1 + term_re;
      sum_im1 <= field_load ? term_im : sum_im1 + term_im;
    end
  end

  // Announce finished sums
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_focus <= 4'd0;
      backward_valid <= 1'b0;
      backward_element <= 6'd0;
    end else begin
      forward_valid <= field_last & ~field_backward;
      backward_valid <= field_last & field_backward;
      if (field_last) begin
        forward_focus <= field_tag[3:0];
        backward_element <= {FIRST + field_tag[4:2], field_tag[1:0], 1'b0};
      end
    end
  end

endmodule
