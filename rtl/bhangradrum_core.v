// Bhangradrum-HFC core

module bhangradrum_core #(
  parameter LANES = 1
) (
  input clk,
  input rst_n,
  input spi_sck,
  input spi_cs_n,
  input spi_mosi,
  output spi_miso,
  input trig,
  input ilock_n,
  input test_mode,
  input scan_en,
  output [63:0] ch_out,
  output stat_busy,
  output stat_burst,
  output stat_done,
  output stat_fault,
  output [3:0] scan_out
);

  localparam SHIFT = (LANES == 1) ? 6 : 5;

  // Clocks and resets
  wire core_rst_n;
  wire core_rst_early_n;
  wire chan_clear_n;
  wire spi_clock;
  wire trig_synced;
  wire ilock_n_synced;
  wire ilock_live;
  wire unit_clock_enable;
  wire lane_clock_enable;
  wire focus_clock;
  wire element_clock;

  // SPI bus
  wire bus_valid;
  wire bus_write;
  wire [15:0] bus_addr;
  wire [31:0] bus_wdata;
  wire [31:0] bus_rdata;
  wire bus_rvalid;

  // Configuration and commands
  wire [4:0] num_foci;
  wire [7:0] iterations;
  wire trig_enable;
  wire auto_apply;
  wire [23:0] carrier_inc;
  wire [15:0] burst_length;
  wire [127:0] focus_point;
  wire [255:0] focus_target;
  wire cmd_solve;
  wire cmd_init;
  wire cmd_apply;
  wire cmd_swap;
  wire cmd_burst;
  wire cmd_bist;
  wire cmd_fault_clear;

  // Status
  wire solver_busy;
  wire burst_busy;
  wire burst_blocked;
  wire solve_done;
  wire fault;
  wire swap_pending;
  wire bist_busy;
  wire bist_done;
  wire trig_missed;
  wire [7:0] bist_fail;
  wire [15:0] iter_cycles;

  // Matrix access
  wire mem_request;
  wire mem_write;
  wire [13:0] mem_addr;
  wire [31:0] mem_wdata;
  wire mem_ack;
  wire [31:0] mem_rdata;
  wire mem_refused;
  wire [7:0] access_enable;
  wire access_write;
  wire access_host;
  wire access_half;
  wire [9:0] access_address;
  wire [31:0] access_data;
  wire [8*64-1:0] bank_read_data;
  wire [8*32-1:0] bank_host_data;

  // Memory test
  wire bist_enable;
  wire [7:0] bist_select;
  wire bist_write;
  wire bist_read;
  wire [9:0] bist_address;
  wire bist_value;
  wire bist_clear;

  // Readback
  wire [3:0] focus_index;
  wire [15:0] focus_weight;
  wire [25:0] focus_magnitude;
  wire [5:0] element_index;
  wire [5:0] read_element;
  wire [9:0] element_phase;

  // Channel shadow registers
  wire shadow_write;
  wire [5:0] shadow_channel;
  wire [9:0] shadow_phase;
  wire [7:0] shadow_duty;
  wire [17:0] shadow_rdata;
  wire shadow_busy;
  wire write_enable;
  wire [5:0] write_channel;
  wire [9:0] write_phase;
  wire [7:0] write_duty;
  wire write_phase_only;
  wire burst_start;
  wire burst_run;
  wire swap;
  wire carrier_wrap;
  wire [23:0] burst_carrier;
  wire macro_enable;

  // Solver datapath
  wire next_op_valid;
  wire next_op_backward;
  wire next_op_load;
  wire next_op_last;
  wire next_op_half;
  wire [2:0] next_op_bank;
  wire [4:0] next_op_tag;
  wire [LANES*6-1:0] element_phasor_index;
  wire [LANES*12-1:0] element_phasor_re;
  wire [LANES*12-1:0] element_phasor_im;
  wire [3:0] focus_phasor_index;
  wire signed [11:0] focus_phasor_re;
  wire signed [11:0] focus_phasor_im;
  wire [LANES-1:0] forward_valid;
  wire [LANES*4-1:0] forward_focus;
  wire [LANES-1:0] backward_valid;
  wire [LANES*6-1:0] backward_element;
  wire [LANES*28-1:0] sum_re0;
  wire [LANES*28-1:0] sum_im0;
  wire [LANES*28-1:0] sum_re1;
  wire [LANES*28-1:0] sum_im1;
  wire combine_valid;
  wire [3:0] combine_focus;
  wire signed [29:0] combine_x;
  wire signed [29:0] combine_y;
  wire unit_init;
  wire focus_ready;
  wire element_idle;

  // Release the core reset
  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_out_n(core_rst_n),
    .rst_early_n(core_rst_early_n)
  );

  // Clear the channels on the interlock
  reset_sync u_ilock_rs (
    .clk(clk),
    .rst_n(ilock_n),
    .test_mode(test_mode),
    .test_rst_n(ilock_n),
    .rst_out_n(chan_clear_n),
    .rst_early_n()
  );

  // Synchronize the trigger and the interlock state
  sync u_trig_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(trig),
    .q(trig_synced)
  );

  sync u_ilock_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(ilock_n),
    .q(ilock_n_synced)
  );

  // Run the SPI shifter on clk in test mode
  clock_mux u_sck_mux (
    .clk0(spi_sck),
    .clk1(clk),
    .select(test_mode),
    .clk_out(spi_clock)
  );

  // Host interface
  spi_slave u_spi (
    .clk(clk),
    .rst_n(core_rst_n),
    .spi_sck(spi_clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .bus_rvalid(bus_rvalid)
  );

  // Registers
  regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .bus_rvalid(bus_rvalid),
    .num_foci(num_foci),
    .iterations(iterations),
    .trig_enable(trig_enable),
    .auto_apply(auto_apply),
    .carrier_inc(carrier_inc),
    .burst_length(burst_length),
    .focus_point(focus_point),
    .focus_target(focus_target),
    .cmd_solve(cmd_solve),
    .cmd_init(cmd_init),
    .cmd_apply(cmd_apply),
    .cmd_swap(cmd_swap),
    .cmd_burst(cmd_burst),
    .cmd_bist(cmd_bist),
    .cmd_fault_clear(cmd_fault_clear),
    .solver_busy(solver_busy),
    .burst_active(burst_busy),
    .burst_blocked(burst_blocked),
    .solve_done(solve_done),
    .fault(fault),
    .ilock_live(ilock_live),
    .swap_pending(swap_pending),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .trig_missed(trig_missed),
    .bist_fail(bist_fail),
    .iter_cycles(iter_cycles),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .mem_refused(mem_refused),
    .focus_index(focus_index),
    .focus_weight(focus_weight),
    .focus_magnitude(focus_magnitude),
    .element_index(element_index),
    .element_phase(element_phase),
    .shadow_write(shadow_write),
    .shadow_channel(shadow_channel),
    .shadow_phase(shadow_phase),
    .shadow_duty(shadow_duty),
    .shadow_rdata(shadow_rdata),
    .shadow_busy(shadow_busy)
  );

  // Sequencer
  sequencer #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_early_n(core_rst_early_n),
    .chan_clear_n(chan_clear_n),
    .cmd_solve(cmd_solve),
    .cmd_init(cmd_init),
    .cmd_apply(cmd_apply),
    .cmd_swap(cmd_swap),
    .cmd_burst(cmd_burst),
    .cmd_bist(cmd_bist),
    .cmd_fault_clear(cmd_fault_clear),
    .num_foci(num_foci),
    .iterations(iterations),
    .trig_enable(trig_enable),
    .auto_apply(auto_apply),
    .burst_length(burst_length),
    .carrier_inc(carrier_inc),
    .focus_point(focus_point),
    .trig_synced(trig_synced),
    .ilock_n_synced(ilock_n_synced),
    .ilock_live(ilock_live),
    .solver_busy(solver_busy),
    .burst_busy(burst_busy),
    .burst_blocked(burst_blocked),
    .solve_done(solve_done),
    .fault(fault),
    .swap_pending(swap_pending),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .iter_cycles(iter_cycles),
    .stat_busy(stat_busy),
    .stat_burst(stat_burst),
    .stat_done(stat_done),
    .stat_fault(stat_fault),
    .trig_missed(trig_missed),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .mem_refused(mem_refused),
    .access_enable(access_enable),
    .access_write(access_write),
    .access_host(access_host),
    .access_half(access_half),
    .access_address(access_address),
    .access_data(access_data),
    .bank_host_data(bank_host_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_value(bist_value),
    .bist_clear(bist_clear),
    .lane_clock_enable(lane_clock_enable),
    .next_op_valid(next_op_valid),
    .next_op_backward(next_op_backward),
    .next_op_load(next_op_load),
    .next_op_last(next_op_last),
    .next_op_half(next_op_half),
    .next_op_bank(next_op_bank),
    .next_op_tag(next_op_tag),
    .element_phasor_index(element_phasor_index),
    .focus_phasor_index(focus_phasor_index),
    .unit_clock_enable(unit_clock_enable),
    .unit_init(unit_init),
    .focus_ready(focus_ready),
    .element_idle(element_idle),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_page(bus_addr[15:6]),
    .host_element_index(element_index),
    .read_element(read_element),
    .element_phase(element_phase),
    .shadow_write(shadow_write),
    .shadow_channel(shadow_channel),
    .shadow_phase(shadow_phase),
    .shadow_duty(shadow_duty),
    .shadow_busy(shadow_busy),
    .write_enable(write_enable),
    .write_channel(write_channel),
    .write_phase(write_phase),
    .write_duty(write_duty),
    .write_phase_only(write_phase_only),
    .burst_start(burst_start),
    .burst_run(burst_run),
    .swap(swap),
    .burst_carrier(burst_carrier),
    .macro_enable(macro_enable),
    .carrier_wrap(carrier_wrap)
  );

  // Matrix banks
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      bank u_bank (
        .clk(clk),
        .rst_n(core_rst_n),
        .macro_enable(macro_enable),
        .access_enable(access_enable[b]),
        .access_write(access_write),
        .access_host(access_host),
        .access_half(access_half),
        .access_address(access_address),
        .access_data(access_data),
        .read_data(bank_read_data[b*64 +: 64]),
        .host_read_data(bank_host_data[b*32 +: 32]),
        .bist_enable(bist_enable),
        .bist_select(bist_select[b]),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_value(bist_value),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[b])
      );
    end
  endgenerate

  // Multiply-accumulate lanes
  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      localparam FIRST = (8 * l) / LANES;
      localparam BANKS = (8 * (l + 1)) / LANES - FIRST;
      wire lane_clock;

      clock_gate u_cg_lane (
        .clk(clk),
        .enable(lane_clock_enable),
        .test_mode(test_mode),
        .gclk(lane_clock)
      );

      lane #(
        .BANKS(BANKS),
        .FIRST_BANK(FIRST),
        .SHIFT(SHIFT)
      ) u_lane (
        .clk(lane_clock),
        .rst_n(core_rst_n),
        .bank_data(bank_read_data[FIRST*64 +: BANKS*64]),
        .element_re(element_phasor_re[l*12 +: 12]),
        .element_im(element_phasor_im[l*12 +: 12]),
        .focus_re(focus_phasor_re),
        .focus_im(focus_phasor_im),
        .next_op_valid(next_op_valid),
        .next_op_backward(next_op_backward),
        .next_op_load(next_op_load),
        .next_op_last(next_op_last),
        .next_op_half(next_op_half),
        .next_op_bank(next_op_bank),
        .next_op_tag(next_op_tag),
        .forward_valid(forward_valid[l]),
        .forward_focus(forward_focus[l*4 +: 4]),
        .backward_valid(backward_valid[l]),
        .backward_element(backward_element[l*6 +: 6]),
        .sum_re0(sum_re0[l*28 +: 28]),
        .sum_im0(sum_im0[l*28 +: 28]),
        .sum_re1(sum_re1[l*28 +: 28]),
        .sum_im1(sum_im1[l*28 +: 28])
      );
    end
  endgenerate

  // Sum the lanes' forward results
  lane_combine #(
    .LANES(LANES)
  ) u_combine (
    .clk(clk),
    .rst_n(core_rst_n),
    .forward_valid(forward_valid[0]),
    .forward_focus(forward_focus[3:0]),
    .sum_re(sum_re0),
    .sum_im(sum_im0),
    .out_valid(combine_valid),
    .out_focus(combine_focus),
    .out_x(combine_x),
    .out_y(combine_y)
  );

  // Gate the arithmetic units
  clock_gate u_cg_focus (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gclk(focus_clock)
  );

  clock_gate u_cg_element (
    .clk(clk),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gclk(element_clock)
  );

  // Focus unit
  focus_unit #(
    .LANES(LANES)
  ) u_focus (
    .clk(focus_clock),
    .free_clk(clk),
    .unit_enable(unit_clock_enable),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init(unit_init),
    .num_foci(num_foci),
    .focus_target(focus_target),
    .in_valid(combine_valid),
    .in_focus(combine_focus),
    .in_x(combine_x),
    .in_y(combine_y),
    .ready(focus_ready),
    .phasor_focus(focus_phasor_index),
    .phasor_re(focus_phasor_re),
    .phasor_im(focus_phasor_im),
    .read_focus(focus_index),
    .read_weight(focus_weight),
    .read_magnitude(focus_magnitude)
  );

  // Element unit
  element_unit #(
    .LANES(LANES)
  ) u_element (
    .clk(element_clock),
    .free_clk(clk),
    .unit_enable(unit_clock_enable),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init(unit_init),
    .in_valid(backward_valid),
    .in_element(backward_element),
    .in_re0(sum_re0),
    .in_im0(sum_im0),
    .in_re1(sum_re1),
    .in_im1(sum_im1),
    .idle(element_idle),
    .phasor_element(element_phasor_index),
    .phasor_re(element_phasor_re),
    .phasor_im(element_phasor_im),
    .read_element(read_element),
    .read_phase(element_phase)
  );

  // Channel outputs
  channel_unit u_channel (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .chan_clear_n(chan_clear_n),
    .burst_start(burst_start),
    .burst_run(burst_run),
    .carrier_inc(burst_carrier),
    .carrier_wrap(carrier_wrap),
    .write_enable(write_enable),
    .write_channel(write_channel),
    .write_phase(write_phase),
    .write_duty(write_duty),
    .write_phase_only(write_phase_only),
    .swap(swap),
    .shadow_rdata(shadow_rdata),
    .read_channel(shadow_channel),
    .ch_out(ch_out)
  );

  // Leave the scan outputs to the scan flow
  assign scan_out = 4'd0;

endmodule
