// Register file

module regs (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          bus_valid,
  input          bus_write,
  input  [15:0]  bus_addr,
  input  [31:0]  bus_wdata,
  output [31:0]  bus_rdata,
  output         bus_rvalid,
  output [4:0]   num_foci,
  output [7:0]   iterations,
  output         trig_enable,
  output         auto_apply,
  output [23:0]  carrier_inc,
  output [15:0]  burst_length,
  output [127:0] focus_point,
  output [255:0] focus_target,
  output         cmd_solve,
  output         cmd_init,
  output         cmd_apply,
  output         cmd_swap,
  output         cmd_burst,
  output         cmd_bist,
  output         cmd_fault_clear,
  input          solver_busy,
  input          burst_active,
  input          burst_blocked,
  input          solve_done,
  input          fault,
  input          ilock_live,
  input          swap_pending,
  input          bist_busy,
  input          bist_done,
  input          trig_missed,
  input  [7:0]   bist_fail,
  input  [15:0]  iter_cycles,
  output         mem_request,
  output         mem_write,
  output [13:0]  mem_addr,
  output [31:0]  mem_wdata,
  input          mem_ack,
  input  [31:0]  mem_rdata,
  input          mem_refused,
  output [3:0]   focus_index,
  input  [15:0]  focus_weight,
  input  [25:0]  focus_magnitude,
  output [5:0]   element_index,
  input  [9:0]   element_phase,
  output         shadow_write,
  output [5:0]   shadow_channel,
  output [9:0]   shadow_phase,
  output [7:0]   shadow_duty,
  input  [17:0]  shadow_rdata,
  input          shadow_busy
);

  localparam [31:0] ID_VALUE = 32'h42480004;
  localparam [4:0] RESET_NUM_FOCI = 5'd16;
  localparam [7:0] RESET_ITERATIONS = 8'd1;
  localparam [23:0] RESET_CARRIER = 24'd503316;
  localparam [15:0] RESET_BURST_LENGTH = 16'd16;

  // Decode the address
  // bus_addr, bus_write and bus_wdata stay valid from bus_valid until the next request, so the memory
  // request and the readback indexes use them directly.
  wire select_matrix = bus_addr[15:14] == 2'b00;
  wire select_id = bus_addr == 16'h4000;
  wire select_ctrl = bus_addr == 16'h4001;
  wire select_cfg = bus_addr == 16'h4002;
  wire select_carrier = bus_addr == 16'h4003;
  wire select_burst_length = bus_addr == 16'h4004;
  wire select_status = bus_addr == 16'h4005;
  wire select_iter_cycles = bus_addr == 16'h4006;
  wire select_focus = bus_addr[15:4] == 12'h401;
  wire select_weight = bus_addr[15:4] == 12'h402;
  wire select_magnitude = bus_addr[15:4] == 12'h403;
  wire select_phase = bus_addr[15:6] == 10'b0100_0000_01;
  wire select_channel = bus_addr[15:6] == 10'b0100_0000_10;

  wire write_strobe = bus_valid & bus_write;
  wire read_strobe = bus_valid & ~bus_write;

  // Drop configuration writes during a solve
  wire locked_write = write_strobe & (select_cfg | select_focus);
  wire cfg_write = locked_write & select_cfg & ~solver_busy;
  wire focus_write = locked_write & select_focus & ~solver_busy;
  wire write_rejected = locked_write & solver_busy;

  // Configuration
  // Each register has a clock gate in place of a hold multiplexer. The gates are also open during reset, so that
  // the registers see clock edges then and are cleared even where the reset edge itself is missed.
  reg [4:0]  num_foci_q;
  reg [7:0]  iterations_q;
  reg        trig_enable_q;
  reg        auto_apply_q;
  reg [23:0] carrier_q;
  reg [15:0] burst_length_q;

  wire cfg_load = !rst_n || cfg_write;
  wire carrier_load = !rst_n || (write_strobe && select_carrier);
  wire burst_length_load = !rst_n || (write_strobe && select_burst_length);
  wire cfg_clock;
  wire carrier_clock;
  wire burst_length_clock;

  clock_gate u_cg_cfg (
    .clk(clk),
    .enable(cfg_load),
    .test_mode(scan_en),
    .gclk(cfg_clock)
  );

  clock_gate u_cg_carrier (
    .clk(clk),
    .enable(carrier_load),
    .test_mode(scan_en),
    .gclk(carrier_clock)
  );

  clock_gate u_cg_burst_length (
    .clk(clk),
    .enable(burst_length_load),
    .test_mode(scan_en),
    .gclk(burst_length_clock)
  );

  always @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      num_foci_q <= RESET_NUM_FOCI;
      iterations_q <= RESET_ITERATIONS;
      trig_enable_q <= 1'b0;
      auto_apply_q <= 1'b0;
    end else begin
      num_foci_q <= bus_wdata[4:0];
      iterations_q <= bus_wdata[15:8];
      trig_enable_q <= bus_wdata[16];
      auto_apply_q <= bus_wdata[17];
    end
  end

  always @(posedge carrier_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_q <= RESET_CARRIER;
    end else begin
      carrier_q <= bus_wdata[23:0];
    end
  end

  always @(posedge burst_length_clock or negedge rst_n) begin
    if (!rst_n) begin
      burst_length_q <= RESET_BURST_LENGTH;
    end else begin
      burst_length_q <= bus_wdata[15:0];
    end
  end

  assign num_foci = num_foci_q;
  assign iterations = iterations_q;
  assign trig_enable = trig_enable_q;
  assign auto_apply = auto_apply_q;
  assign carrier_inc = carrier_q;
  assign burst_length = burst_length_q;

  // Focus table
  reg [7:0]  point_q [0:15];
  reg [15:0] target_q [0:15];

  genvar f;
  generate
    for (f = 0; f < 16; f = f + 1) begin : g_focus
      wire point_load = !rst_n || (focus_write && bus_addr[3:0] == f);
      wire point_clock;

      clock_gate u_cg_point (
        .clk(clk),
        .enable(point_load),
        .test_mode(scan_en),
        .gclk(point_clock)
      );

      always @(posedge point_clock or negedge rst_n) begin
        if (!rst_n) begin
          point_q[f] <= 8'd0;
          target_q[f] <= 16'd0;
        end else begin
          point_q[f] <= bus_wdata[7:0];
          target_q[f] <= bus_wdata[31:16];
        end
      end

      assign focus_point[f*8 +: 8] = point_q[f];
      assign focus_target[f*16 +: 16] = target_q[f];
    end
  endgenerate

  // Split the command word
  wire ctrl_write = write_strobe & select_ctrl;
  wire solve_bit = ctrl_write & bus_wdata[0];
  wire init_bit = ctrl_write & bus_wdata[1];
  wire burst_bit = ctrl_write & bus_wdata[2];
  wire swap_bit = ctrl_write & bus_wdata[3];
  wire apply_bit = ctrl_write & bus_wdata[4];
  wire bist_bit = ctrl_write & bus_wdata[5];
  wire fault_clear_bit = ctrl_write & bus_wdata[6];
  wire err_clear_bit = ctrl_write & bus_wdata[7];

  // Check each command in table order
  // A command sees the effect of the commands before it in the same write: SOLVE makes the solver busy for
  // APPLY and BIST, and FAULT_CLEAR clears the fault for BURST.
  wire foci_valid = num_foci_q != 5'd0 && num_foci_q <= 5'd16;
  wire fault_clear_take = fault_clear_bit & ~ilock_live;
  wire init_take = init_bit & ~solver_busy & ~bist_busy;
  wire solve_take = solve_bit & ~solver_busy & ~bist_busy & foci_valid & (iterations_q != 8'd0);
  wire apply_take = apply_bit & ~solver_busy & ~solve_take;
  wire fault_after = fault & ~fault_clear_take;
  wire burst_take = burst_bit & ~burst_blocked & ~fault_after & (burst_length_q != 16'd0) & (carrier_q != 24'd0);
  wire bist_take = bist_bit & ~solver_busy & ~bist_busy & ~solve_take;

  wire reject_after_clear = (init_bit & ~init_take) | (solve_bit & ~solve_take) | (apply_bit & ~apply_take) |
                            (bist_bit & ~bist_take);

  // Issue the accepted commands
  reg cmd_solve_q;
  reg cmd_init_q;
  reg cmd_apply_q;
  reg cmd_swap_q;
  reg cmd_burst_q;
  reg cmd_bist_q;
  reg cmd_fault_clear_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_solve_q <= 1'b0;
      cmd_init_q <= 1'b0;
      cmd_apply_q <= 1'b0;
      cmd_swap_q <= 1'b0;
      cmd_burst_q <= 1'b0;
      cmd_bist_q <= 1'b0;
      cmd_fault_clear_q <= 1'b0;
    end else begin
      cmd_solve_q <= solve_take;
      cmd_init_q <= init_take;
      cmd_apply_q <= apply_take;
      cmd_swap_q <= swap_bit;
      cmd_burst_q <= burst_take;
      cmd_bist_q <= bist_take;
      cmd_fault_clear_q <= fault_clear_take;
    end
  end

  // Judge a refused BURST or FAULT_CLEAR from its issued command
  // Both commands depend on the interlock clear, which can change at any point of a cycle. Their REJECT comes a
  // cycle later from the command register, so a command is either issued or rejected, never both or neither. A
  // FAULT_CLEAR refused in a write with ERR_CLEAR stays cleared, as it comes before ERR_CLEAR.
  reg burst_asked_q;
  reg fault_clear_asked_q;
  reg err_clear_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_asked_q <= 1'b0;
      fault_clear_asked_q <= 1'b0;
      err_clear_q <= 1'b0;
    end else begin
      burst_asked_q <= burst_bit;
      fault_clear_asked_q <= fault_clear_bit;
      err_clear_q <= err_clear_bit;
    end
  end

  wire reject_late = (burst_asked_q & ~cmd_burst_q) | (fault_clear_asked_q & ~cmd_fault_clear_q & ~err_clear_q);

  assign cmd_solve = cmd_solve_q;
  assign cmd_init = cmd_init_q;
  assign cmd_apply = cmd_apply_q;
  assign cmd_swap = cmd_swap_q;
  assign cmd_burst = cmd_burst_q;
  assign cmd_bist = cmd_bist_q;
  assign cmd_fault_clear = cmd_fault_clear_q;

  // Matrix access
  reg mem_request_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request_q <= 1'b0;
    end else if (bus_valid && select_matrix) begin
      mem_request_q <= 1'b1;
    end else if (mem_ack) begin
      mem_request_q <= 1'b0;
    end
  end

  assign mem_request = mem_request_q;
  assign mem_write = bus_write;
  assign mem_addr = bus_addr[13:0];
  assign mem_wdata = bus_wdata;

  wire mem_done = mem_request_q & mem_ack;
  wire mem_read_done = mem_done & ~bus_write;

  // Sticky error flags
  reg reject_q;
  reg access_error_q;
  reg trig_missed_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_q <= 1'b0;
    end else if (err_clear_bit) begin
      reject_q <= reject_after_clear;
    end else begin
      reject_q <= reject_q | reject_after_clear | reject_late | write_rejected;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error_q <= 1'b0;
    end else if (err_clear_bit) begin
      access_error_q <= 1'b0;
    end else if (mem_done && mem_refused) begin
      access_error_q <= 1'b1;
    end
  end

  // A miss in the cycle of the clear is kept
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_missed_q <= 1'b0;
    end else if (err_clear_bit) begin
      trig_missed_q <= trig_missed;
    end else if (trig_missed) begin
      trig_missed_q <= 1'b1;
    end
  end

  // Channel shadow writes
  // The write waits while the sequencer's APPLY holds the shadow bus.
  reg shadow_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pending <= 1'b0;
    end else if (write_strobe && select_channel) begin
      shadow_pending <= 1'b1;
    end else if (!shadow_busy) begin
      shadow_pending <= 1'b0;
    end
  end

  assign shadow_write = shadow_pending & ~shadow_busy;
  assign shadow_channel = bus_addr[5:0];
  assign shadow_phase = bus_wdata[9:0];
  assign shadow_duty = bus_wdata[23:16];

  // Readback indexes
  assign focus_index = bus_addr[3:0];
  assign element_index = bus_addr[5:0];

  // Assemble the status word
  wire [31:0] status_word = {8'd0, bist_fail, 5'd0, trig_missed_q, access_error_q, reject_q, bist_done, bist_busy,
                             swap_pending, ilock_live, fault, solve_done, burst_active, solver_busy};

  // Stage the focus read values
  // A register read takes two cycles. The focus table entry and the focus unit's values are taken from the
  // address in the first, so that their multiplexers and the one below do not share a cycle.
  reg [7:0]  point_read_q;
  reg [15:0] target_read_q;
  reg [15:0] weight_read_q;
  reg [25:0] magnitude_read_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_read_q <= 8'd0;
      target_read_q <= 16'd0;
      weight_read_q <= 16'd0;
      magnitude_read_q <= 26'd0;
    end else begin
      point_read_q <= point_q[bus_addr[3:0]];
      target_read_q <= target_q[bus_addr[3:0]];
      weight_read_q <= focus_weight;
      magnitude_read_q <= focus_magnitude;
    end
  end

  // Select the register read data
  reg [31:0] read_word;

  always @(*) begin
    read_word = 32'd0;
    if (select_id) begin
      read_word = ID_VALUE;
    end
    if (select_cfg) begin
      read_word = {14'd0, auto_apply_q, trig_enable_q, iterations_q, 3'd0, num_foci_q};
    end
    if (select_carrier) begin
      read_word = {8'd0, carrier_q};
    end
    if (select_burst_length) begin
      read_word = {16'd0, burst_length_q};
    end
    if (select_status) begin
      read_word = status_word;
    end
    if (select_iter_cycles) begin
      read_word = {16'd0, iter_cycles};
    end
    if (select_focus) begin
      read_word = {target_read_q, 8'd0, point_read_q};
    end
    if (select_weight) begin
      read_word = {16'd0, weight_read_q};
    end
    if (select_magnitude) begin
      read_word = {6'd0, magnitude_read_q};
    end
    if (select_phase) begin
      read_word = {22'd0, element_phase};
    end
  end

  // Channel read data
  // The channel unit answers a shadow read two cycles after the request, from the read chain of the side
  // that holds the channel.
  wire [31:0] channel_word = {8'd0, shadow_rdata[17:10], 6'd0, shadow_rdata[9:0]};

  // Return read data
  // A register read answers on the second edge after the request, a channel read on the third, and a matrix
  // read with its acknowledge. The register read waits a cycle for the staged focus values and the sequencer's
  // registered phase index, and the address is held until the next request, so the multiplexer reads it then.
  // A refused read returns zero. Only one request is outstanding at a time, so the three never meet.
  wire register_read = read_strobe & ~select_matrix & ~select_channel;
  wire channel_read = read_strobe & select_channel;
  reg        register_read_q;
  reg  [1:0] channel_read_q;
  reg [31:0] rdata_q;
  reg        rvalid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read_q <= 1'b0;
      channel_read_q <= 2'd0;
    end else begin
      register_read_q <= register_read;
      channel_read_q <= {channel_read_q[0], channel_read};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else if (register_read_q) begin
      rdata_q <= read_word;
    end else if (channel_read_q[1]) begin
      rdata_q <= channel_word;
    end else if (mem_read_done) begin
      rdata_q <= mem_refused ? 32'd0 : mem_rdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= register_read_q | channel_read_q[1] | mem_read_done;
    end
  end

  assign bus_rdata = rdata_q;
  assign bus_rvalid = rvalid_q;

endmodule
