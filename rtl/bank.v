// Matrix bank

module bank (
  input clk,
  input rst_n,
  input macro_enable,
  input access_enable,
  input access_write,
  input access_host,
  input access_half,
  input [9:0] access_address,
  input [31:0] access_data,
  output reg [63:0] read_data,
  output [31:0] host_read_data,
  input bist_enable,
  input bist_select,
  input bist_write,
  input bist_read,
  input [9:0] bist_address,
  input bist_value,
  input bist_clear,
  output reg bist_fail
);

  wire [63:0] macro_data;
  wire [63:0] half_mask;

  reg host_pending;
  reg host_valid;
  reg half_pending;
  reg half_valid;

  reg bist_enable_pin;
  reg bist_enable_port;
  reg bist_write_pin;
  reg bist_read_pin;
  reg [9:0] bist_address_pin;
  reg bist_value_pin;
  reg check_pending;
  reg check_valid;
  reg expect_pending;
  reg expect_valid;

  // Select one entry of the word for a load
  assign half_mask = access_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // Drive the macro
  // The functional pins come straight from the sequencer's registers, so that a request in cycle t is
  // in the capture register in cycle t + 2. Both enables are gated with the sequencer's registered core reset,
  // so an access that a mid-cycle reset caught part-way is dropped.
  sram_1024x64 u_sram (
    .clk(clk),
    .men(access_enable & macro_enable),
    .wen(access_write),
    .ren(~access_write),
    .addr(access_address),
    .din({access_data, access_data}),
    .bm(half_mask),
    .dout(macro_data),
    .bist_en(bist_enable_pin),
    .bist_clk(clk),
    .bist_men(bist_enable_port & macro_enable),
    .bist_wen(bist_write_pin),
    .bist_ren(bist_read_pin),
    .bist_addr(bist_address_pin),
    .bist_din({64{bist_value_pin}}),
    .bist_bm({64{1'b1}})
  );

  // Register the BIST port
  // These registers drive macro pins, so they take the core reset only at a clock edge.
  always @(posedge clk) begin
    if (!macro_enable) begin
      bist_enable_pin <= 1'b0;
      bist_enable_port <= 1'b0;
      bist_write_pin <= 1'b0;
      bist_read_pin <= 1'b0;
      bist_address_pin <= 10'd0;
      bist_value_pin <= 1'b0;
    end else begin
      bist_enable_pin <= bist_enable;
      bist_enable_port <= bist_select & (bist_write | bist_read);
      bist_write_pin <= bist_write;
      bist_read_pin <= bist_read;
      bist_address_pin <= bist_address;
      bist_value_pin <= bist_value;
    end
  end

  // Track reads through the macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_valid <= 1'b0;
      half_pending <= 1'b0;
      half_valid <= 1'b0;
      check_pending <= 1'b0;
      check_valid <= 1'b0;
      expect_pending <= 1'b0;
      expect_valid <= 1'b0;
    end else begin
      host_pending <= access_enable & ~access_write & access_host;
      host_valid <= host_pending;
      half_pending <= access_half;
      half_valid <= half_pending;
      check_pending <= bist_enable_port & bist_read_pin & ~bist_write_pin;
      check_valid <= check_pending;
      expect_pending <= bist_value_pin;
      expect_valid <= expect_pending;
    end
  end

  // Capture the read word
  // The macro holds its output until the next read, so the register samples it in every cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 64'd0;
    end else begin
      read_data <= macro_data;
    end
  end

  // Return the selected entry for a host read
  assign host_read_data = host_valid ? (half_valid ? read_data[63:32] : read_data[31:0]) : 32'd0;

  // Compare BIST reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_valid && read_data != {64{expect_valid}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
