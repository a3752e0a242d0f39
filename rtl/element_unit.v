// Element unit
module element_unit #(
  parameter LANES = 2
) (
  input clk,
  input free_clk,
  input unit_enable,
  input rst_n,
  input scan_en,
  input init,
  input [LANES-1:0] in_valid,
  input [LANES*6-1:0] in_element,
  // The CORDIC takes the sums shifted right by four, so their low bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input [LANES*28-1:0] in_re0,
  input [LANES*28-1:0] in_im0,
  input [LANES*28-1:0] in_re1,
  input [LANES*28-1:0] in_im1,
  /* verilator lint_on UNUSEDSIGNAL */
  output idle,
  input [LANES*6-1:0] phasor_element,
  output [LANES*12-1:0] phasor_re,
  output [LANES*12-1:0] phasor_im,
  input [5:0] read_element,
  output [9:0] read_phase
);

  localparam LANE_BITS = (LANES > 2) ? 2 : 1;
  localparam integer LAST_LANE = LANES - 1;

  // Input buffer, one pair of entries per lane
  // An entry keeps the CORDIC input, the sums shifted right by four.
  reg [5:0] pair_element [0:LANES-1];
  reg signed [23:0] even_x [0:LANES-1];
  reg signed [23:0] even_y [0:LANES-1];
  reg signed [23:0] odd_x [0:LANES-1];
  reg signed [23:0] odd_y [0:LANES-1];
  reg [LANES-1:0] pending;
  reg [LANES-1:0] second;

  // Pick the lane to serve
  // The lanes are served in turn from the current one, both entries of a lane one after the other.
  // A lane then waits at most 2 LANES cycles, the shortest time between two of its deliveries, so no
  // entry is overwritten before it is read. An entry read in the cycle of a new delivery still gives
  // the old value.
  reg [LANE_BITS-1:0] current;
  reg [LANE_BITS-1:0] select;
  reg select_valid;
  integer lane;

  always @* begin
    select = current;
    select_valid = 1'b0;
    for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
      if (pending[lane]) begin
        select = lane[LANE_BITS-1:0];
        select_valid = 1'b1;
      end
    end
    for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
      if (pending[lane] && lane[LANE_BITS-1:0] >= current) begin
        select = lane[LANE_BITS-1:0];
      end
    end
  end

  // Take the entry of the picked lane
  // The even index of a pair has bit 0 clear, so the odd entry sets it.
  reg signed [23:0] chosen_x;
  reg signed [23:0] chosen_y;
  reg [5:0] chosen_element;
  integer candidate;

  always @* begin
    chosen_x = even_x[0];
    chosen_y = even_y[0];
    chosen_element = pair_element[0];
    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      if (select == candidate[LANE_BITS-1:0]) begin
        chosen_x = second[candidate] ? odd_x[candidate] : even_x[candidate];
        chosen_y = second[candidate] ? odd_y[candidate] : even_y[candidate];
        chosen_element = pair_element[candidate] | {5'd0, second[candidate]};
      end
    end
  end

  wire chosen_second = |(second & pending & ({{(LANES-1){1'b0}}, 1'b1} << select));
  wire [LANE_BITS-1:0] next_lane = (select == LAST_LANE[LANE_BITS-1:0]) ? {LANE_BITS{1'b0}} : select + 1'b1;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire [23:0] re0 = in_re0[l*28+4 +: 24];
      wire [23:0] im0 = in_im0[l*28+4 +: 24];
      wire [23:0] re1 = in_re1[l*28+4 +: 24];
      wire [23:0] im1 = in_im1[l*28+4 +: 24];
      wire issue = select_valid && select == l;

      // Take a delivery, or mark the served entry
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_element[l] <= 6'd0;
          even_x[l] <= 24'sd0;
          even_y[l] <= 24'sd0;
          odd_x[l] <= 24'sd0;
          odd_y[l] <= 24'sd0;
          pending[l] <= 1'b0;
          second[l] <= 1'b0;
        end else if (in_valid[l]) begin
          pair_element[l] <= in_element[l*6 +: 6];
          even_x[l] <= re0;
          even_y[l] <= im0;
          odd_x[l] <= re1;
          odd_y[l] <= im1;
          pending[l] <= 1'b1;
          second[l] <= 1'b0;
        end else if (issue) begin
          pending[l] <= !second[l];
          second[l] <= !second[l];
        end
      end
    end
  endgenerate

  // Move on after the second entry of a lane
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= {LANE_BITS{1'b0}};
    end else if (chosen_second) begin
      current <= next_lane;
    end
  end

  // Phase of the sum
  wire cordic_busy;
  wire cordic_valid;
  wire [5:0] cordic_tag;
  wire [9:0] cordic_phase;

  cordic_pipeline #(
    .TAG_WIDTH(6)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(select_valid),
    .in_tag(chosen_element),
    .in_x(chosen_x),
    .in_y(chosen_y),
    .busy(cordic_busy),
    .out_valid(cordic_valid),
    .out_tag(cordic_tag),
    .phase(cordic_phase)
  );

  // Phase store
  // Each element has its own clock gate in place of a hold multiplexer. The gate is also open during reset, so
  // that the element sees clock edges then and is cleared even where the reset edge itself is missed. The gates
  // run from the free clock with the unit's enable in theirs, as in the focus unit.
  reg [9:0] phase [0:63];

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_element
      wire phase_write = !rst_n || (unit_enable && (init || (cordic_valid && cordic_tag == e)));
      wire phase_clock;

      clock_gate u_cg_phase (
        .clk(free_clk),
        .enable(phase_write),
        .test_mode(scan_en),
        .gclk(phase_clock)
      );

      always @(posedge phase_clock or negedge rst_n) begin
        if (!rst_n) begin
          phase[e] <= 10'd0;
        end else if (init) begin
          phase[e] <= 10'd0;
        end else begin
          phase[e] <= cordic_phase;
        end
      end
    end
  endgenerate

  // Phasor read ports, one a lane
  // The phase is registered between the store's multiplexer and the sine tables, so the phasor follows the
  // index by two cycles.
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_port
      reg [9:0] port_phase;
      wire signed [11:0] cosine;
      wire signed [11:0] sine;
      reg signed [11:0] cosine_reg;
      reg signed [11:0] sine_reg;

      // Read the phase store
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port_phase <= 10'd0;
        end else begin
          port_phase <= phase[phasor_element[l*6 +: 6]];
        end
      end

      // Look up the phasor
      sine_table u_cosine (
        .phase(port_phase + 10'd256),
        .sine(cosine)
      );

      sine_table u_sine (
        .phase(port_phase),
        .sine(sine)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cosine_reg <= 12'sd2047;
          sine_reg <= 12'sd0;
        end else begin
          cosine_reg <= cosine;
          sine_reg <= sine;
        end
      end

      assign phasor_re[l*12 +: 12] = cosine_reg;
      assign phasor_im[l*12 +: 12] = sine_reg;
    end
  endgenerate

  // Status and readback
  // A delivery in this cycle already counts, so that idle never shows between a delivery and its entries.
  assign idle = !(|in_valid) && !(|pending) && !cordic_busy;
  assign read_phase = phase[read_element];

endmodule
