// Focus unit
module focus_unit #(
  // The unit keeps up with one focus every 16 cycles, the rate of four lanes, so no size depends on LANES.
  /* verilator lint_off UNUSEDPARAM */
  parameter LANES = 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input clk,
  input free_clk,
  input unit_enable,
  input rst_n,
  input scan_en,
  input init,
  input [4:0] num_foci,
  input [255:0] focus_target,
  input in_valid,
  input [3:0] in_focus,
  // The CORDIC takes the sums shifted right by six, so their low bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input signed [29:0] in_x,
  input signed [29:0] in_y,
  /* verilator lint_on UNUSEDSIGNAL */
  output ready,
  input [3:0] phasor_focus,
  output signed [11:0] phasor_re,
  output signed [11:0] phasor_im,
  input [3:0] read_focus,
  output [15:0] read_weight,
  output [25:0] read_magnitude
);

  // Per-focus state
  // A weight is kept as a mantissa and a left shift (w = mantissa << shift), so that the normalization
  // writes only the shift. The phasor entry holds (q c) >>> (16 - k), with k the leading zeros of the
  // running maximum when the focus was done, and the read port shifts it on by k - s.
  reg [15:0] weight_mantissa [0:15];
  reg [3:0] weight_shift [0:15];
  reg [25:0] magnitude [0:15];
  reg signed [11:0] entry_re [0:15];
  reg signed [11:0] entry_im [0:15];
  reg [3:0] entry_shift [0:15];
  reg entry_zero [0:15];

  // Pass state
  reg [15:0] running_max;
  reg [3:0] pass_shift;
  reg pass_keep;
  reg pass_ready;

  // Fetch the old weight and the target
  wire [15:0] fetch_weight = weight_mantissa[in_focus] << weight_shift[in_focus];
  wire [15:0] fetch_target = focus_target[in_focus * 16 +: 16];
  wire fetch_last = {1'b0, in_focus} == num_foci - 5'd1;

  // Magnitude and phase
  wire cordic_done;
  wire [25:0] cordic_magnitude;
  wire [9:0] cordic_phase;

  cordic_iterative u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(in_valid),
    .in_x(in_x[29:6]),
    .in_y(in_y[29:6]),
    .done(cordic_done),
    .magnitude(cordic_magnitude),
    .phase(cordic_phase)
  );

  // Weight times target, two bits a step
  // The product w t builds up in {multiply_high, multiply_low} as the target bits shift out at the bottom.
  reg [15:0] multiply_weight;
  reg [15:0] multiply_high;
  reg [15:0] multiply_low;
  reg [3:0] multiply_step;
  reg multiply_running;
  reg [3:0] multiply_focus;
  reg multiply_first;
  reg multiply_last;
  reg multiply_zero;

  wire [17:0] multiply_sum = {2'd0, multiply_high}
                           + ({18{multiply_low[0]}} & {2'd0, multiply_weight})
                           + ({18{multiply_low[1]}} & {1'b0, multiply_weight, 1'b0});
  wire multiply_done = multiply_running && multiply_step == 4'd7;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_weight <= 16'd0;
      multiply_high <= 16'd0;
      multiply_low <= 16'd0;
      multiply_step <= 4'd0;
      multiply_running <= 1'b0;
      multiply_focus <= 4'd0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      multiply_zero <= 1'b0;
    end else if (in_valid) begin
      multiply_weight <= fetch_weight;
      multiply_high <= 16'd0;
      multiply_low <= fetch_target;
      multiply_step <= 4'd0;
      multiply_running <= 1'b1;
      multiply_focus <= in_focus;
      multiply_first <= in_focus == 4'd0;
      multiply_last <= fetch_last;
      multiply_zero <= fetch_weight == 16'd0 || fetch_target == 16'd0;
    end else if (multiply_running) begin
      multiply_high <= multiply_sum[17:2];
      multiply_low <= {multiply_sum[1:0], multiply_low[15:2]};
      multiply_step <= multiply_step + 4'd1;
      multiply_running <= !multiply_done;
    end
  end

  // Quotient, one bit a cycle
  // The product stands in {multiply_high, multiply_low} from nine cycles after the fetch, and the CORDIC
  // finishes fifteen cycles after it, so the divider loads the product from the registers.
  // A zero N gives 0. Any other N = w t 64 saturates exactly when N >> 16 >= m. Otherwise the remainder
  // starts from N >> 16, which is below m, and the sixteen bits of N below it give the sixteen quotient
  // bits. The first bit is decided while loading.
  wire divide_load = cordic_done;
  wire [37:0] dividend = {multiply_high, multiply_low, 6'd0};
  wire [21:0] dividend_top = dividend[37:16];
  wire [22:0] first_partial = {dividend_top, dividend[15]};
  wire first_fits = {3'd0, first_partial} >= cordic_magnitude;
  wire [25:0] first_remainder = first_fits ? {3'd0, first_partial} - cordic_magnitude : {3'd0, first_partial};

  reg [25:0] divide_remainder;
  reg [25:0] divide_divisor;
  reg [14:0] divide_bits;
  reg [14:0] divide_quotient;
  reg divide_saturate;
  reg divide_zero;
  reg [3:0] divide_step;
  reg divide_running;
  reg [3:0] divide_focus;
  reg divide_first;
  reg divide_last;
  reg [15:0] divide_weight;
  reg signed [11:0] divide_cosine;
  reg signed [11:0] divide_sine;

  wire [26:0] partial = {divide_remainder, divide_bits[14]};
  wire partial_fits = partial >= {1'b0, divide_divisor};
  wire [25:0] partial_difference = partial[25:0] - divide_divisor;
  wire divide_done = divide_running && divide_step == 4'd15;

  // Look up cosine while loading and sine one cycle later
  wire [9:0] table_phase = divide_load ? cordic_phase + 10'd256 : cordic_phase;
  wire signed [11:0] table_value;

  sine_table u_sine (
    .phase(table_phase),
    .sine(table_value)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_remainder <= 26'd0;
      divide_divisor <= 26'd0;
      divide_bits <= 15'd0;
      divide_quotient <= 15'd0;
      divide_saturate <= 1'b0;
      divide_zero <= 1'b0;
      divide_step <= 4'd0;
      divide_running <= 1'b0;
      divide_focus <= 4'd0;
      divide_first <= 1'b0;
      divide_last <= 1'b0;
      divide_weight <= 16'd0;
      divide_cosine <= 12'sd0;
      divide_sine <= 12'sd0;
    end else if (divide_load) begin
      divide_remainder <= first_remainder;
      divide_divisor <= cordic_magnitude;
      divide_bits <= dividend[14:0];
      divide_quotient <= {14'd0, first_fits};
      divide_saturate <= {4'd0, dividend_top} >= cordic_magnitude;
      divide_zero <= multiply_zero;
      divide_step <= 4'd1;
      divide_running <= 1'b1;
      divide_focus <= multiply_focus;
      divide_first <= multiply_first;
      divide_last <= multiply_last;
      divide_weight <= multiply_weight;
      divide_cosine <= table_value;
    end else if (divide_running) begin
      divide_remainder <= partial_fits ? partial_difference : partial[25:0];
      divide_bits <= {divide_bits[13:0], 1'b0};
      divide_quotient <= {divide_quotient[13:0], partial_fits};
      divide_step <= divide_step + 4'd1;
      divide_running <= !divide_done;
      if (divide_step == 4'd1) begin
        divide_sine <= table_value;
      end
    end
  end

  // Update the running maximum and scale the quotient
  // Shifting q left by the leading zeros k of the running maximum keeps it within 16 bits, so that
  // ((q << k) c) >>> 16 equals (q c) >>> (16 - k). A zero quotient multiplies the old weight instead,
  // which the phasor needs if the whole pass keeps its weights.
  wire [15:0] divided = {divide_quotient[14:0], partial_fits};
  wire [15:0] quotient = divide_zero ? 16'd0 : (divide_saturate ? 16'hFFFF : divided);
  wire [15:0] next_max = (divide_first || quotient > running_max) ? quotient : running_max;
  wire quotient_zero = quotient == 16'd0;

  reg [3:0] next_shift;
  integer bit_index;
  always @* begin
    next_shift = 4'd15;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      if (next_max[bit_index]) begin
        next_shift = 4'd15 - bit_index[3:0];
      end
    end
  end

  wire [15:0] scaled_quotient = quotient << next_shift;
  wire [15:0] product_operand = quotient_zero ? divide_weight : scaled_quotient;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_max <= 16'd0;
    end else if (divide_done) begin
      running_max <= next_max;
    end
  end

  // Phasor products, two bits of the sine table value a step
  // Radix-4 Booth recoding of the signed table value. Each step adds -2a to 2a and drops two bits, so after
  // six steps the accumulator holds (a c) >>> 12.
  reg [15:0] product_operand_reg;
  reg [12:0] product_cosine;
  reg [12:0] product_sine;
  reg signed [18:0] product_re;
  reg signed [18:0] product_im;
  reg [2:0] product_step;
  reg product_running;
  reg [3:0] product_focus;
  reg product_last;
  reg product_zero;
  reg [15:0] product_quotient;
  reg [3:0] product_shift;

  wire signed [18:0] operand_single = {3'd0, product_operand_reg};
  wire signed [18:0] operand_double = {2'd0, product_operand_reg, 1'b0};

  function signed [18:0] booth_term;
    input [2:0] digit;
    input signed [18:0] single;
    input signed [18:0] double;
    begin
      case (digit)
        3'b001, 3'b010: booth_term = single;
        3'b011: booth_term = double;
        3'b100: booth_term = -double;
        3'b101, 3'b110: booth_term = -single;
        default: booth_term = 19'sd0;
      endcase
    end
  endfunction

  wire signed [18:0] re_sum = product_re + booth_term(product_cosine[2:0], operand_single, operand_double);
  wire signed [18:0] im_sum = product_im + booth_term(product_sine[2:0], operand_single, operand_double);
  wire product_done = product_running && product_step == 3'd5;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_operand_reg <= 16'd0;
      product_cosine <= 13'd0;
      product_sine <= 13'd0;
      product_re <= 19'sd0;
      product_im <= 19'sd0;
      product_step <= 3'd0;
      product_running <= 1'b0;
      product_focus <= 4'd0;
      product_last <= 1'b0;
      product_zero <= 1'b0;
      product_quotient <= 16'd0;
      product_shift <= 4'd0;
    end else if (divide_done) begin
      product_operand_reg <= product_operand;
      product_cosine <= {divide_cosine, 1'b0};
      product_sine <= {divide_sine, 1'b0};
      product_re <= 19'sd0;
      product_im <= 19'sd0;
      product_step <= 3'd0;
      product_running <= 1'b1;
      product_focus <= divide_focus;
      product_last <= divide_last;
      product_zero <= quotient_zero;
      product_quotient <= quotient;
      product_shift <= next_shift;
    end else if (product_running) begin
      product_cosine <= {{2{product_cosine[12]}}, product_cosine[12:2]};
      product_sine <= {{2{product_sine[12]}}, product_sine[12:2]};
      product_re <= re_sum >>> 2;
      product_im <= im_sum >>> 2;
      product_step <= product_step + 3'd1;
      product_running <= !product_done;
    end
  end

  // Store the entry, and normalize after the last focus
  // The entries take the products from their registers, one cycle after the last step, so that the add and
  // the fan-out to the sixteen entries fall in different cycles. A pass whose quotients are all zero keeps
  // its weights, and every entry then holds its final phasor.
  reg product_finished;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_finished <= 1'b0;
    end else begin
      product_finished <= product_done;
    end
  end

  wire finish = product_finished;
  wire normalize = finish && product_last;
  wire keep = running_max == 16'd0;

  genvar f;
  generate
    for (f = 0; f < 16; f = f + 1) begin : g_focus
      wire write_entry = finish && product_focus == f;
      wire selected = f < num_foci;
      wire zero = write_entry ? product_zero : entry_zero[f];

      // Open each register's gate when it takes a new value
      // The gates take the place of hold multiplexers. They are also open during reset, so that the registers see
      // clock edges then and are cleared even where the reset edge itself is missed. A normalization that keeps
      // a focus's mantissa still writes its shift, so the two have gates of their own. The gates run from the free
      // clock with the unit's enable in theirs, because a gate nested behind the unit gate put its registers up
      // to 1.35 ns behind the free registers in the clock tree.
      wire weight_normalize = normalize && selected && !keep;
      wire weight_take = write_entry && !product_zero;
      wire mantissa_write = !rst_n || (unit_enable && (init || (weight_normalize && (zero || write_entry)) || weight_take));
      wire shift_write = !rst_n || (unit_enable && (init || weight_normalize || weight_take));
      wire magnitude_write = !rst_n || (unit_enable && divide_load && multiply_focus == f);
      wire entry_write = !rst_n || (unit_enable && write_entry);
      wire mantissa_clock;
      wire shift_clock;
      wire magnitude_clock;
      wire entry_clock;

      clock_gate u_cg_mantissa (
        .clk(free_clk),
        .enable(mantissa_write),
        .test_mode(scan_en),
        .gclk(mantissa_clock)
      );

      clock_gate u_cg_shift (
        .clk(free_clk),
        .enable(shift_write),
        .test_mode(scan_en),
        .gclk(shift_clock)
      );

      clock_gate u_cg_magnitude (
        .clk(free_clk),
        .enable(magnitude_write),
        .test_mode(scan_en),
        .gclk(magnitude_clock)
      );

      clock_gate u_cg_entry (
        .clk(free_clk),
        .enable(entry_write),
        .test_mode(scan_en),
        .gclk(entry_clock)
      );

      // Update the weight
      always @(posedge mantissa_clock or negedge rst_n) begin
        if (!rst_n) begin
          weight_mantissa[f] <= 16'd32768;
        end else if (init) begin
          weight_mantissa[f] <= 16'd32768;
        end else if (weight_normalize && zero) begin
          weight_mantissa[f] <= 16'd0;
        end else begin
          weight_mantissa[f] <= product_quotient;
        end
      end

      always @(posedge shift_clock or negedge rst_n) begin
        if (!rst_n) begin
          weight_shift[f] <= 4'd0;
        end else if (weight_normalize && !init && !zero) begin
          weight_shift[f] <= product_shift;
        end else begin
          weight_shift[f] <= 4'd0;
        end
      end

      // Keep the magnitude
      always @(posedge magnitude_clock or negedge rst_n) begin
        if (!rst_n) begin
          magnitude[f] <= 26'd0;
        end else begin
          magnitude[f] <= cordic_magnitude;
        end
      end

      // Store the phasor entry
      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry_re[f] <= 12'sd0;
          entry_im[f] <= 12'sd0;
          entry_shift[f] <= 4'd0;
          entry_zero[f] <= 1'b0;
        end else begin
          entry_re[f] <= product_re[15:4];
          entry_im[f] <= product_im[15:4];
          entry_shift[f] <= product_shift;
          entry_zero[f] <= product_zero;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_shift <= 4'd0;
      pass_keep <= 1'b0;
      pass_ready <= 1'b0;
    end else if (normalize) begin
      pass_shift <= product_shift;
      pass_keep <= keep;
      pass_ready <= 1'b1;
    end else if (in_valid && in_focus == 4'd0) begin
      pass_ready <= 1'b0;
    end
  end

  // Read the phasor of the backward pass
  wire [3:0] read_shift = entry_shift[phasor_focus] - pass_shift;
  wire signed [11:0] shifted_re = entry_re[phasor_focus] >>> read_shift;
  wire signed [11:0] shifted_im = entry_im[phasor_focus] >>> read_shift;
  reg signed [11:0] phasor_re_reg;
  reg signed [11:0] phasor_im_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_re_reg <= 12'sd0;
      phasor_im_reg <= 12'sd0;
    end else if (entry_zero[phasor_focus]) begin
      phasor_re_reg <= pass_keep ? entry_re[phasor_focus] : 12'sd0;
      phasor_im_reg <= pass_keep ? entry_im[phasor_focus] : 12'sd0;
    end else begin
      phasor_re_reg <= shifted_re;
      phasor_im_reg <= shifted_im;
    end
  end

  // Outputs
  assign ready = pass_ready;
  assign phasor_re = phasor_re_reg;
  assign phasor_im = phasor_im_reg;
  assign read_weight = weight_mantissa[read_focus] << weight_shift[read_focus];
  assign read_magnitude = magnitude[read_focus];

endmodule
