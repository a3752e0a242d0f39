// Solver, burst and memory test sequencer

module sequencer #(
  parameter LANES = 2
) (
  input clk,
  input rst_n,
  input rst_early_n,
  input chan_clear_n,
  input cmd_solve,
  input cmd_init,
  input cmd_apply,
  input cmd_swap,
  input cmd_burst,
  input cmd_bist,
  input cmd_fault_clear,
  input [4:0] num_foci,
  input [7:0] iterations,
  input trig_enable,
  input auto_apply,
  input [15:0] burst_length,
  input [23:0] carrier_inc,
  input [127:0] focus_point,
  input trig_synced,
  input ilock_n_synced,
  output ilock_live,
  output reg solver_busy,
  output burst_busy,
  output burst_blocked,
  output reg solve_done,
  output fault,
  output reg swap_pending,
  output reg bist_busy,
  output reg bist_done,
  output reg [15:0] iter_cycles,
  output reg stat_busy,
  output stat_burst,
  output stat_done,
  output stat_fault,
  output trig_missed,
  input mem_request,
  input mem_write,
  input [13:0] mem_addr,
  input [31:0] mem_wdata,
  output reg mem_ack,
  output reg [31:0] mem_rdata,
  output reg mem_refused,
  output reg [7:0] access_enable,
  output reg access_write,
  output reg access_host,
  output reg access_half,
  output reg [9:0] access_address,
  output reg [31:0] access_data,
  input [255:0] bank_host_data,
  output reg bist_enable,
  output reg [7:0] bist_select,
  output reg bist_write,
  output reg bist_read,
  output reg [9:0] bist_address,
  output reg bist_value,
  output reg bist_clear,
  output reg lane_clock_enable,
  output next_op_valid,
  output next_op_backward,
  output next_op_load,
  output next_op_last,
  output next_op_half,
  output [2:0] next_op_bank,
  output [4:0] next_op_tag,
  output reg [LANES*6-1:0] element_phasor_index,
  output reg [3:0] focus_phasor_index,
  output reg unit_clock_enable,
  output reg unit_init,
  input focus_ready,
  input element_idle,
  input bus_valid,
  input bus_write,
  input [9:0] bus_page,
  input [5:0] host_element_index,
  output reg [5:0] read_element,
  input [9:0] element_phase,
  input shadow_write,
  input [5:0] shadow_channel,
  input [9:0] shadow_phase,
  input [7:0] shadow_duty,
  output shadow_busy,
  output write_enable,
  output [5:0] write_channel,
  output [9:0] write_phase,
  output [7:0] write_duty,
  output write_phase_only,
  output reg burst_start,
  output burst_run,
  output reg swap,
  output reg [23:0] burst_carrier,
  output macro_enable,
  input carrier_wrap
);

  // Schedule sizes
  localparam integer BANKS_MAX = (8 + LANES - 1) / LANES;
  localparam integer LAST_BANK_INDEX = BANKS_MAX - 1;
  localparam integer LANE_SLOT_INDEX = 2 * LANES - 1;
  localparam [2:0] LAST_BANK = LAST_BANK_INDEX[2:0];
  localparam [4:0] LANE_SLOT_LAST = LANE_SLOT_INDEX[4:0];
  localparam integer LANE_COUNT_INDEX = LANES;
  localparam [4:0] LANE_COUNT = LANE_COUNT_INDEX[4:0];
  localparam [3:0] SETTLE_CYCLES = 4'd9;

  // Solver states
  localparam [2:0] SOLVE_IDLE = 3'd0;
  localparam [2:0] SOLVE_FORWARD = 3'd1;
  localparam [2:0] SOLVE_FOCUS_WAIT = 3'd2;
  localparam [2:0] SOLVE_BACKWARD = 3'd3;
  localparam [2:0] SOLVE_ELEMENT_WAIT = 3'd4;
  localparam [2:0] SOLVE_APPLY = 3'd5;
  localparam [2:0] SOLVE_APPLY_WAIT = 3'd6;
  localparam [2:0] SOLVE_SWAP = 3'd7;

  // Memory test states
  localparam [2:0] BIST_IDLE = 3'd0;
  localparam [2:0] BIST_ENTER = 3'd1;
  localparam [2:0] BIST_RUN = 3'd2;
  localparam [2:0] BIST_DRAIN = 3'd3;
  localparam [2:0] BIST_LEAVE = 3'd4;

  reg [2:0] solve_state;
  reg [3:0] focus_count;
  reg [2:0] bank_count;
  reg [1:0] pair_count;
  reg [4:0] slot_count;
  reg [3:0] settle_count;
  reg [7:0] iteration_count;
  reg [15:0] cycle_count;

  reg stage_valid;
  reg stage_backward;
  reg stage_load;
  reg stage_last;
  reg stage_half;
  reg [2:0] stage_bank;
  reg [1:0] stage_pair;
  reg [3:0] stage_focus;
  reg phasor_valid;
  reg phasor_backward;
  reg phasor_load;
  reg phasor_last;
  reg phasor_half;
  reg [2:0] phasor_bank;
  reg [1:0] phasor_pair;
  reg [3:0] phasor_focus;

  reg host_busy;
  reg [1:0] host_count;
  reg [31:0] host_data;
  integer bank_index;

  reg [2:0] bist_state;
  reg [1:0] bist_pair;
  reg [2:0] bist_element;
  reg bist_second;
  reg [9:0] bist_count;
  reg [2:0] bist_wait;

  reg apply_active;
  reg [5:0] apply_index;
  reg [3:0] apply_hold;
  reg apply_fetch;
  reg apply_write;
  reg [5:0] apply_channel;
  reg [9:0] apply_phase;

  reg [1:0] init_hold;
  reg fault_latched;
  reg trig_previous;
  reg [15:0] burst_remaining;
  reg burst_active;
  reg burst_hold;
  reg macro_run;

  wire [3:0] last_focus;
  wire [4:0] slot_last;
  wire [3:0] slot_focus;
  wire issue_forward;
  wire issue_backward;
  wire issue_valid;
  wire issue_half;
  wire [3:0] issue_focus;
  wire issue_load;
  wire issue_last;
  wire issue_read;
  wire [7:0] issue_point;
  wire [7:0] solver_banks;
  wire forward_end;
  wire slot_end;
  wire backward_end;
  wire solve_start;
  wire iteration_end;
  wire last_iteration;
  wire solve_leave;
  wire apply_finish;
  wire solve_finish;
  wire solving;
  wire solving_next;
  wire solver_busy_next;

  wire host_free;
  wire host_refuse;
  wire host_start;

  wire bist_start;
  wire bist_finish;
  wire bist_busy_next;
  wire element_down;
  wire element_single;
  wire bist_op_read;
  wire bist_op_value;
  wire bist_op_done;
  wire [2:0] bist_element_next;
  wire bist_address_end;
  wire bist_element_end;

  wire phase_read;
  wire apply_start;
  wire apply_step;

  wire burst_rst_n;
  wire trig_edge;
  wire burst_go;
  wire wrap_counted;
  wire burst_stop;
  wire swap_request;
  wire swap_fire;

  // Size the backward slot
  // A pair gets at least 2 x LANES cycles, because the element unit takes one result a cycle.
  assign last_focus = num_foci[3:0] - 4'd1;
  assign slot_last = (num_foci >= LANE_COUNT) ? {last_focus, 1'b1} : LANE_SLOT_LAST;
  assign slot_focus = slot_count[4:1];

  // Describe this cycle's operation
  assign issue_forward = solve_state == SOLVE_FORWARD;
  assign issue_backward = solve_state == SOLVE_BACKWARD;
  assign issue_valid = issue_forward | (issue_backward & ({1'b0, slot_focus} < num_foci));
  assign issue_half = slot_count[0];
  assign issue_focus = issue_backward ? slot_focus : focus_count;
  assign issue_load = issue_backward ? (slot_focus == 4'd0) : (bank_count == 3'd0 && pair_count == 2'd0 && !issue_half);
  assign issue_last = issue_backward ? (slot_focus == last_focus && issue_half)
                                     : (issue_forward && bank_count == LAST_BANK && pair_count == 2'd3 && issue_half);
  assign issue_read = issue_valid & ~issue_half;
  assign issue_point = focus_point[issue_focus*8 +: 8];

  // Map the lane bank index to banks
  genvar lane_number;
  genvar local_number;
  generate
    for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin : g_lane_banks
      localparam integer FIRST_INDEX = (8 * lane_number) / LANES;
      localparam integer NEXT_INDEX = (8 * (lane_number + 1)) / LANES;

      for (local_number = 0; local_number < NEXT_INDEX - FIRST_INDEX; local_number = local_number + 1) begin : g_bank
        localparam integer LOCAL_INDEX = local_number;
        localparam [2:0] LOCAL = LOCAL_INDEX[2:0];

        assign solver_banks[FIRST_INDEX + local_number] = bank_count == LOCAL;
      end
    end
  endgenerate

  // Detect the ends of the passes
  assign forward_end = issue_forward && focus_count == last_focus && bank_count == LAST_BANK && pair_count == 2'd3 && issue_half;
  assign slot_end = slot_count == slot_last;
  assign backward_end = issue_backward && bank_count == LAST_BANK && pair_count == 2'd3 && slot_end;

  // Detect the ends of iterations and solves
  assign solve_start = cmd_solve && solve_state == SOLVE_IDLE;
  assign iteration_end = solve_state == SOLVE_ELEMENT_WAIT && settle_count == 4'd0 && element_idle;
  assign last_iteration = iteration_count == iterations - 8'd1;
  assign solve_leave = iteration_end & last_iteration;
  assign apply_finish = solve_state == SOLVE_APPLY_WAIT && !apply_active && !apply_fetch && !apply_write;
  assign solve_finish = (solve_leave & ~auto_apply) | (solve_state == SOLVE_SWAP);
  assign solving = solve_state == SOLVE_FORWARD || solve_state == SOLVE_FOCUS_WAIT
                   || solve_state == SOLVE_BACKWARD || solve_state == SOLVE_ELEMENT_WAIT;
  assign solving_next = solve_start | (solving & ~solve_leave);
  assign solver_busy_next = solve_start | (solver_busy & ~solve_finish);

  // Run the solver
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_state <= SOLVE_IDLE;
      focus_count <= 4'd0;
      bank_count <= 3'd0;
      pair_count <= 2'd0;
      slot_count <= 5'd0;
      settle_count <= 4'd0;
      iteration_count <= 8'd0;
    end else begin
      case (solve_state)
        SOLVE_IDLE: begin
          if (solve_start) begin
            solve_state <= SOLVE_FORWARD;
            focus_count <= 4'd0;
            bank_count <= 3'd0;
            pair_count <= 2'd0;
            slot_count <= 5'd0;
            iteration_count <= 8'd0;
          end
        end
        SOLVE_FORWARD: begin
          slot_count <= {4'd0, ~slot_count[0]};
          if (slot_count[0]) begin
            pair_count <= pair_count + 2'd1;
            if (pair_count == 2'd3) begin
              bank_count <= (bank_count == LAST_BANK) ? 3'd0 : bank_count + 3'd1;
              if (bank_count == LAST_BANK) begin
                focus_count <= focus_count + 4'd1;
              end
            end
          end
          if (forward_end) begin
            solve_state <= SOLVE_FOCUS_WAIT;
            settle_count <= SETTLE_CYCLES;
          end
        end
        SOLVE_FOCUS_WAIT: begin
          if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
          end else if (focus_ready) begin
            solve_state <= SOLVE_BACKWARD;
            bank_count <= 3'd0;
            pair_count <= 2'd0;
            slot_count <= 5'd0;
          end
        end
        SOLVE_BACKWARD: begin
          slot_count <= slot_end ? 5'd0 : slot_count + 5'd1;
          if (slot_end) begin
            pair_count <= pair_count + 2'd1;
            if (pair_count == 2'd3) begin
              bank_count <= (bank_count == LAST_BANK) ? 3'd0 : bank_count + 3'd1;
            end
          end
          if (backward_end) begin
            solve_state <= SOLVE_ELEMENT_WAIT;
            settle_count <= SETTLE_CYCLES;
          end
        end
        SOLVE_ELEMENT_WAIT: begin
          if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
          end else if (element_idle) begin
            if (!last_iteration) begin
              solve_state <= SOLVE_FORWARD;
              iteration_count <= iteration_count + 8'd1;
              focus_count <= 4'd0;
              bank_count <= 3'd0;
              pair_count <= 2'd0;
              slot_count <= 5'd0;
            end else if (auto_apply) begin
              solve_state <= SOLVE_APPLY;
            end else begin
              solve_state <= SOLVE_IDLE;
            end
          end
        end
        SOLVE_APPLY: begin
          if (!apply_active) begin
            solve_state <= SOLVE_APPLY_WAIT;
          end
        end
        SOLVE_APPLY_WAIT: begin
          if (apply_finish) begin
            solve_state <= SOLVE_SWAP;
          end
        end
        SOLVE_SWAP: begin
          solve_state <= SOLVE_IDLE;
        end
      endcase
    end
  end

  // Report solver status
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_busy <= 1'b0;
      solve_done <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      solver_busy <= solver_busy_next;
      solve_done <= solve_finish | (solve_done & ~solve_start);
      stat_busy <= solver_busy_next | bist_busy_next;
    end
  end

  // Measure iterations
  // An iteration runs from its first forward read to the next one, or to the end of the last backward pass.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      iter_cycles <= 16'd0;
    end else begin
      if (solve_start || (iteration_end && !last_iteration)) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (iteration_end) begin
        iter_cycles <= cycle_count;
      end
    end
  end

  // Open the lane and unit clocks
  // The units also run for a few cycles from INIT, so that they see the pulse on a running clock. Both
  // enables reset high, so that the gated registers see clock edges during reset and are cleared even where
  // the reset edge itself is missed, as at the start of a simulation.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_init <= 1'b0;
      init_hold <= 2'd0;
      lane_clock_enable <= 1'b1;
      unit_clock_enable <= 1'b1;
    end else begin
      lane_clock_enable <= solving_next;
      unit_init <= cmd_init;
      if (cmd_init) begin
        init_hold <= 2'd3;
      end else if (init_hold != 2'd0) begin
        init_hold <= init_hold - 2'd1;
      end
      unit_clock_enable <= solving_next | cmd_init | (init_hold != 2'd0);
    end
  end

  // Delay the operation to the phasor reads and the lanes
  // A read in cycle n + 1 is captured in cycle n + 3, and the phasor ports answer two cycles after the index.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_backward <= 1'b0;
      stage_load <= 1'b0;
      stage_last <= 1'b0;
      stage_half <= 1'b0;
      stage_bank <= 3'd0;
      stage_pair <= 2'd0;
      stage_focus <= 4'd0;
      phasor_valid <= 1'b0;
      phasor_backward <= 1'b0;
      phasor_load <= 1'b0;
      phasor_last <= 1'b0;
      phasor_half <= 1'b0;
      phasor_bank <= 3'd0;
      phasor_pair <= 2'd0;
      phasor_focus <= 4'd0;
      focus_phasor_index <= 4'd0;
    end else begin
      stage_valid <= issue_valid;
      stage_backward <= issue_backward;
      stage_load <= issue_valid & issue_load;
      stage_last <= issue_valid & issue_last;
      stage_half <= issue_half;
      stage_bank <= bank_count;
      stage_pair <= pair_count;
      stage_focus <= issue_focus;
      phasor_valid <= stage_valid;
      phasor_backward <= stage_backward;
      phasor_load <= stage_load;
      phasor_last <= stage_last;
      phasor_half <= stage_half;
      phasor_bank <= stage_bank;
      phasor_pair <= stage_pair;
      phasor_focus <= stage_focus;
      focus_phasor_index <= stage_focus;
    end
  end

  // Hand the operation to the lanes
  // Each lane registers it itself, so that the bank select starts next to the bank data.
  assign next_op_valid = phasor_valid;
  assign next_op_backward = phasor_backward;
  assign next_op_load = phasor_load;
  assign next_op_last = phasor_last;
  assign next_op_half = phasor_half;
  assign next_op_bank = phasor_bank;
  assign next_op_tag = phasor_backward ? {phasor_bank, phasor_pair} : {1'b0, phasor_focus};

  // Address each lane's element phasor
  // The index leaves with the issue, a cycle ahead of the operation, because the element unit registers the
  // phase before its sine tables.
  generate
    for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin : g_phasor_index
      localparam integer FIRST_INDEX = (8 * lane_number) / LANES;
      localparam [2:0] FIRST = FIRST_INDEX[2:0];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          element_phasor_index[lane_number*6 +: 6] <= 6'd0;
        end else begin
          element_phasor_index[lane_number*6 +: 6] <= {FIRST + bank_count, pair_count, issue_half};
        end
      end
    end
  endgenerate

  // Accept host matrix accesses
  // The memories belong to the solver or the test while either runs, so the access is refused then.
  assign host_free = mem_request & ~host_busy & ~mem_ack;
  assign host_refuse = host_free & (solver_busy | bist_busy);
  assign host_start = host_free & ~solver_busy & ~bist_busy;

  // Take the core reset for the macro ports at a clock edge
  // The core reset asserts at any point of a cycle. The registers that drive the macros' pins take it only
  // through this register, so their pins change at clock edges alone, and the enables are gated with it in the
  // banks. The register samples the reset synchronizer's output ahead of the reset tree, so it sees a falling
  // reset before any register that the tree clears can change the access registers' inputs. At the last edge
  // where it still reads 1, those inputs hold the values from before the reset. A reset then lets a macro access
  // finish whole or drops it whole.
  always @(posedge clk) begin
    macro_run <= rst_early_n;
  end

  assign macro_enable = macro_run;

  // Drive the bank access port
  always @(posedge clk) begin
    if (!macro_run) begin
      access_enable <= 8'd0;
      access_write <= 1'b0;
      access_host <= 1'b0;
      access_half <= 1'b0;
      access_address <= 10'd0;
      access_data <= 32'd0;
    end else if (issue_read) begin
      access_enable <= solver_banks;
      access_write <= 1'b0;
      access_host <= 1'b0;
      access_half <= 1'b0;
      access_address <= {issue_point, pair_count};
    end else if (host_start) begin
      access_enable <= 8'd1 << mem_addr[5:3];
      access_write <= mem_write;
      access_host <= 1'b1;
      access_half <= mem_addr[0];
      access_address <= {mem_addr[13:6], mem_addr[2:1]};
      access_data <= mem_wdata;
    end else begin
      access_enable <= 8'd0;
      access_write <= 1'b0;
      access_host <= 1'b0;
    end
  end

  // Gather the banks' host read data
  always @* begin
    host_data = 32'd0;
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
      host_data = host_data | bank_host_data[bank_index*32 +: 32];
    end
  end

  // Answer host accesses
  // A read reaches the capture register two cycles after the request, and the answer follows a cycle later.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_count <= 2'd0;
      mem_ack <= 1'b0;
      mem_refused <= 1'b0;
      mem_rdata <= 32'd0;
    end else begin
      if (host_start && !mem_write) begin
        host_busy <= 1'b1;
        host_count <= 2'd2;
      end else if (host_busy && host_count != 2'd0) begin
        host_count <= host_count - 2'd1;
      end else begin
        host_busy <= 1'b0;
      end
      mem_ack <= host_refuse | (host_start & mem_write) | (host_busy && host_count == 2'd0);
      mem_refused <= host_refuse;
      mem_rdata <= (host_busy && host_count == 2'd0) ? host_data : 32'd0;
    end
  end

  // Decode the March C- element
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign element_down = bist_element == 3'd3 || bist_element == 3'd4;
  assign element_single = bist_element == 3'd0 || bist_element == 3'd5;
  assign bist_op_read = (bist_element == 3'd5) | ((bist_element != 3'd0) & ~bist_second);
  assign bist_op_value = element_single ? 1'b0 : (bist_op_read ? ~bist_element[0] : bist_element[0]);
  assign bist_op_done = element_single | bist_second;
  assign bist_element_next = (bist_element == 3'd5) ? 3'd0 : bist_element + 3'd1;
  assign bist_address_end = element_down ? (bist_count == 10'd0) : (bist_count == 10'd1023);
  assign bist_element_end = bist_op_done & bist_address_end;

  assign bist_start = cmd_bist && bist_state == BIST_IDLE;
  assign bist_finish = bist_state == BIST_LEAVE && bist_wait == 3'd0;
  assign bist_busy_next = bist_start | (bist_busy & ~bist_finish);

  // Run the memory test
  // The macro takes no access in the cycles around a change of its BIST enable, so the test waits there.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      bist_pair <= 2'd0;
      bist_element <= 3'd0;
      bist_second <= 1'b0;
      bist_count <= 10'd0;
      bist_wait <= 3'd0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (bist_start) begin
            bist_state <= BIST_ENTER;
            bist_pair <= 2'd0;
            bist_element <= 3'd0;
            bist_second <= 1'b0;
            bist_count <= 10'd0;
            bist_wait <= 3'd1;
          end
        end
        BIST_ENTER: begin
          if (bist_wait != 3'd0) begin
            bist_wait <= bist_wait - 3'd1;
          end else begin
            bist_state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          bist_second <= ~element_single & ~bist_second;
          if (bist_op_done) begin
            if (bist_address_end) begin
              bist_count <= (bist_element_next == 3'd3 || bist_element_next == 3'd4) ? 10'd1023 : 10'd0;
            end else if (element_down) begin
              bist_count <= bist_count - 10'd1;
            end else begin
              bist_count <= bist_count + 10'd1;
            end
          end
          if (bist_element_end) begin
            bist_element <= bist_element_next;
            if (bist_element == 3'd5) begin
              bist_pair <= bist_pair + 2'd1;
              if (bist_pair == 2'd3) begin
                bist_state <= BIST_DRAIN;
                bist_wait <= 3'd3;
              end
            end
          end
        end
        BIST_DRAIN: begin
          if (bist_wait != 3'd0) begin
            bist_wait <= bist_wait - 3'd1;
          end else begin
            bist_state <= BIST_LEAVE;
            bist_wait <= 3'd2;
          end
        end
        BIST_LEAVE: begin
          if (bist_wait != 3'd0) begin
            bist_wait <= bist_wait - 3'd1;
          end else begin
            bist_state <= BIST_IDLE;
          end
        end
        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Drive the banks' test ports
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_select <= 8'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 10'd0;
      bist_value <= 1'b0;
      bist_clear <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_enable <= bist_state == BIST_ENTER || bist_state == BIST_RUN || bist_state == BIST_DRAIN;
      bist_select <= (bist_state == BIST_RUN) ? (8'b0001_0001 << bist_pair) : 8'd0;
      bist_write <= bist_state == BIST_RUN && !bist_op_read;
      bist_read <= bist_state == BIST_RUN && bist_op_read;
      bist_address <= bist_count;
      bist_value <= bist_op_value;
      bist_clear <= bist_start;
      bist_busy <= bist_busy_next;
      bist_done <= bist_finish | (bist_done & ~bist_start);
    end
  end

  // Copy the solver phases into the shadow registers
  // A host read of PHASE holds the copy for eight cycles, because regs takes the phase from the same read port.
  assign phase_read = bus_valid && !bus_write && bus_page == 10'h101;
  assign apply_start = cmd_apply | (solve_state == SOLVE_APPLY && !apply_active);
  assign apply_step = apply_active & ~phase_read & (apply_hold == 4'd0);

  // Register the phase read index
  // The element unit's read multiplexer and the register read multiplexer behind it then start from this
  // register and not from the bus decode. The phase answers in the cycle after the index, so the first read of
  // an APPLY comes two cycles after the command, once an INIT in the same write has cleared the phases.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_element <= 6'd0;
    end else begin
      read_element <= apply_step ? apply_index : host_element_index;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_active <= 1'b0;
      apply_index <= 6'd0;
      apply_hold <= 4'd0;
      apply_fetch <= 1'b0;
      apply_write <= 1'b0;
      apply_channel <= 6'd0;
      apply_phase <= 10'd0;
    end else begin
      if (apply_start) begin
        apply_active <= 1'b1;
        apply_index <= 6'd0;
      end else if (apply_step) begin
        apply_index <= apply_index + 6'd1;
        if (apply_index == 6'd63) begin
          apply_active <= 1'b0;
        end
      end
      if (phase_read) begin
        apply_hold <= 4'd8;
      end else if (apply_hold != 4'd0) begin
        apply_hold <= apply_hold - 4'd1;
      end
      apply_fetch <= apply_step;
      apply_write <= apply_fetch;
      if (apply_fetch) begin
        apply_channel <= read_element;
        apply_phase <= element_phase;
      end
    end
  end

  // Share the shadow write port
  assign shadow_busy = apply_active | apply_fetch | apply_write;
  assign write_enable = apply_write | (shadow_write & ~shadow_busy);
  assign write_channel = apply_write ? apply_channel : shadow_channel;
  assign write_phase = apply_write ? apply_phase : shadow_phase;
  assign write_duty = shadow_duty;
  assign write_phase_only = apply_write;

  // Hold the interlock trip
  // The live clear also counts, so that the fault shows as soon as the pin falls.
  assign fault = fault_latched | ~chan_clear_n;

  // Report the interlock as live until both its synchronizer and the channel clear have let go
  // A FAULT_CLEAR is then never accepted while the clear still holds the burst.
  assign ilock_live = ~ilock_n_synced | ~chan_clear_n;
  assign stat_fault = fault_latched;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_latched <= 1'b0;
      trig_previous <= 1'b0;
    end else begin
      fault_latched <= ~chan_clear_n | (fault_latched & ~cmd_fault_clear);
      trig_previous <= trig_synced;
    end
  end

  // Start and count bursts
  // The burst runs from the cycle after the start pulse, when the carrier accumulator reads 0, to the cycle of
  // its last counted overflow. The interlock clears it asynchronously through the channel outputs' reset.
  assign burst_rst_n = rst_n & chan_clear_n;
  assign trig_edge = trig_synced & ~trig_previous;
  assign burst_go = ~burst_active & ~burst_start
                    & (cmd_burst | (trig_edge & trig_enable & ~fault & (burst_length != 16'd0) & (carrier_inc != 24'd0)));
  assign trig_missed = trig_edge & trig_enable & ~burst_go;
  assign wrap_counted = carrier_wrap & burst_active;
  assign burst_stop = wrap_counted && burst_remaining == 16'd1;
  assign burst_busy = burst_active | burst_start;

  // Block a BURST written while a start is decided
  // The register file's command reaches burst_go a cycle later, so a write in the cycle of a trigger's start
  // would otherwise be taken and then dropped without REJECT.
  assign burst_blocked = burst_go | burst_busy;
  assign stat_burst = burst_active;
  assign burst_run = burst_active;

  always @(posedge clk or negedge burst_rst_n) begin
    if (!burst_rst_n) begin
      burst_active <= 1'b0;
      burst_start <= 1'b0;
      burst_remaining <= 16'd0;
    end else begin
      burst_start <= burst_go;
      if (burst_go) begin
        burst_remaining <= burst_length;
      end else if (burst_start) begin
        burst_active <= 1'b1;
      end else if (burst_stop) begin
        burst_active <= 1'b0;
      end else if (wrap_counted) begin
        burst_remaining <= burst_remaining - 16'd1;
      end
    end
  end

  // Hold the carrier of a starting burst
  // The accumulator runs on this copy, so a CARRIER write during the burst, or in the cycle that decides its
  // start, takes effect from the next burst.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_carrier <= 24'd0;
    end else if (burst_go) begin
      burst_carrier <= carrier_inc;
    end
  end

  // Register the burst state for the swap
  // The interlock clears the burst registers at any point of a cycle, so the swap decision takes their state
  // through this one register. swap and swap_pending then decide from the same settled value. The register
  // loads the value that burst_busy takes at the same edge, so without an interlock it equals burst_busy: a
  // starting burst holds the swap off from the cycle after its decision, and a swap waiting for a burst's end
  // fires in the cycle after the burst's last cycle, also when the next burst's start is decided in that
  // cycle. After an interlock clear it reads 1 for one more cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_hold <= 1'b0;
    end else begin
      burst_hold <= burst_go | (burst_busy & ~burst_stop);
    end
  end

  // Swap between bursts
  // A swap requested with a burst start still lands before the burst, because its pulse comes with the start
  // pulse. A swap also waits for a running APPLY, so that APPLY and SWAP in one write act in table order.
  assign swap_request = cmd_swap | apply_finish;
  assign swap_fire = (swap_pending | swap_request) & ~burst_hold & ~shadow_busy & ~apply_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      swap <= swap_fire;
      swap_pending <= (swap_pending | swap_request) & ~swap_fire;
    end
  end

  assign stat_done = solve_done;

endmodule
