// ============================================================================
// arf_wb_sequencer.sv : strided writeback read sequencer
// ============================================================================

module arf_wb_sequencer #(
  parameter int CONVERTERS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       test_mode,

  // Writeback request port
  input  logic       req_valid,
  output logic       req_ready,
  input  logic [8:0] req_base,
  input  logic [8:0] req_stride,
  input  logic [6:0] req_count,
  input  logic       req_mode,

  // Region bounds
  input  logic [8:0] wide_lower,
  input  logic [8:0] wide_upper,
  input  logic [6:0] int_lower,
  input  logic [6:0] int_upper,

  // Accumulate buffers
  input  logic [1:0] port0_held,
  input  logic [1:0] port1_held,
  input  logic       port0_pop,
  input  logic       port1_pop,
  input  logic       port0_first_valid,
  input  logic [9:0] port0_first_key,
  input  logic       port0_second_valid,
  input  logic [9:0] port0_second_key,
  input  logic       port1_first_valid,
  input  logic [9:0] port1_first_key,
  input  logic       port1_second_valid,
  input  logic [9:0] port1_second_key,

  // Accumulate requests, one bit per bank, read only at one read per cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] port_request,
  /* verilator lint_on UNUSEDSIGNAL */

  // Clear walk and staging queue
  input  logic       walk_active,
  input  logic       queue_launch,

  // Row read
  output logic       read_fire,
  output logic [3:0] read_bank,
  output logic [6:0] read_row,
  output logic       read_mode,
  output logic       read_last,
  output logic       read_oob,
  output logic       oob_event
);

  localparam int PERIOD     = (8 + CONVERTERS - 1) / CONVERTERS;
  localparam int QUEUE_ROWS = 128;

  // Current request
  logic       current_valid;
  logic [8:0] current_index;
  logic [8:0] current_stride;
  logic [6:0] current_left;
  logic       current_mode;
  logic [1:0] current_hold0;
  logic [1:0] current_hold1;

  // Waiting request
  logic       waiting_valid;
  logic [8:0] waiting_base;
  logic [8:0] waiting_stride;
  logic [6:0] waiting_left;
  logic       waiting_mode;
  logic [1:0] waiting_hold0;
  logic [1:0] waiting_hold1;

  // Issue state
  logic       ready_q;
  logic [2:0] cadence;
  logic [2:0] cadence_next;
  logic [7:0] in_flight;
  logic [7:0] in_flight_next;
  logic       queue_full_next;
  logic       read_allowed;
  logic       read_allowed_next;
  logic       accept;
  logic       current_done;
  logic       current_free;
  logic       take_port;
  logic       take_waiting;
  logic       load_waiting;
  logic       current_load;
  logic       current_valid_next;
  logic       waiting_valid_next;
  logic [8:0] slot_index_next;
  logic       slot_mode_next;
  logic [8:0] index_next;
  logic       mode_next;
  logic       current_in_bounds;
  logic [1:0] current_hold0_next;
  logic [1:0] current_hold1_next;
  logic [1:0] waiting_hold0_next;
  logic [1:0] waiting_hold1_next;
  logic [1:0] slot_hold0;
  logic [1:0] slot_hold1;
  logic [9:0] slot_key_next;
  logic [9:0] port_key;
  logic       slot_ahead;
  logic       port_ahead;
  logic       row_ahead;
  logic       current_clk;
  logic       waiting_clk;
  logic [3:0] current_bank;
  logic       yield;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // One read every PERIOD cycles, only when the staging queue has room for
  // the row and the accumulates ahead of the request to the row's index have
  // reached the banks.
  // These terms are registered a cycle ahead to keep them off the path to
  // the bank pins.
  assign read_fire = read_allowed & !walk_active & !yield;

  assign current_bank = 4'b0001 << current_index[1:0];
  assign read_bank    = read_fire ? current_bank : 4'b0000;
  assign read_row     = current_index[8:2];
  assign read_mode    = current_mode;
  assign read_last    = current_left == 7'd0;
  assign read_oob     = !current_in_bounds;
  assign oob_event    = read_fire & !current_in_bounds;

  always_comb begin
    if (read_fire) begin
      cadence_next = 3'(PERIOD - 1);
    end else if (cadence != 3'd0) begin
      cadence_next = cadence - 3'd1;
    end else begin
      cadence_next = 3'd0;
    end
  end

  // Rows issued and not yet read out of the staging queue. The count never
  // exceeds QUEUE_ROWS, so the queue is full after this edge only in the two
  // cases below, and the late launch from the row port enters at the last gate.
  assign in_flight_next = in_flight + {7'd0, read_fire} - {7'd0, queue_launch};
  assign queue_full_next = !queue_launch
                         & ((in_flight == 8'(QUEUE_ROWS)) | ((in_flight == 8'(QUEUE_ROWS - 1)) & read_fire));

  assign read_allowed_next = current_valid_next
                           & !row_ahead
                           & (cadence_next == 3'd0)
                           & !queue_full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence      <= 3'd0;
      in_flight    <= 8'd0;
      read_allowed <= 1'b0;
    end else begin
      cadence      <= cadence_next;
      in_flight    <= in_flight_next;
      read_allowed <= read_allowed_next;
    end
  end

  // At one read per cycle, reads striding through one bank would shut the
  // accumulate ports out of it. A read therefore gives way for one cycle
  // after a read of the same bank when a port is waiting for that bank.
  if (PERIOD == 1) begin : g_yield
    logic [3:0] last_bank;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_bank <= 4'b0000;
      end else begin
        last_bank <= read_bank;
      end
    end

    assign yield = |(last_bank & current_bank & port_request);
  end else begin : g_no_yield
    assign yield = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Request slots
  // --------------------------------------------------------------------------

  assign req_ready    = ready_q & run;
  assign accept       = req_valid & req_ready;
  assign current_done = read_fire & read_last;
  assign current_free = !current_valid | current_done;

  // A request is accepted only while no request waits, so a new request
  // and the waiting one never move in the same cycle
  assign take_port    = accept & current_free;
  assign take_waiting = waiting_valid & current_free;
  assign load_waiting = accept & !current_free;
  assign current_load = take_port | take_waiting | read_fire;

  assign current_valid_next = take_port | take_waiting | (current_valid & !current_done);
  assign waiting_valid_next = load_waiting | (waiting_valid & !current_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
      ready_q       <= 1'b1;
    end else begin
      current_valid <= current_valid_next;
      waiting_valid <= waiting_valid_next;
      ready_q       <= !waiting_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulates ahead of each request
  // --------------------------------------------------------------------------

  // Each slot counts the buffered accumulates accepted before its handshake,
  // down to zero as each port pops
  always_comb begin
    waiting_hold0_next = waiting_hold0 - {1'b0, port0_pop & (waiting_hold0 != 2'd0)};
    waiting_hold1_next = waiting_hold1 - {1'b0, port1_pop & (waiting_hold1 != 2'd0)};
    current_hold0_next = current_hold0 - {1'b0, port0_pop & (current_hold0 != 2'd0)};
    current_hold1_next = current_hold1 - {1'b0, port1_pop & (current_hold1 != 2'd0)};
    if (take_port) begin
      current_hold0_next = port0_held;
      current_hold1_next = port1_held;
    end else if (take_waiting) begin
      current_hold0_next = waiting_hold0_next;
      current_hold1_next = waiting_hold1_next;
    end
    if (load_waiting) begin
      waiting_hold0_next = port0_held;
      waiting_hold1_next = port1_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_hold0 <= 2'd0;
      current_hold1 <= 2'd0;
      waiting_hold0 <= 2'd0;
      waiting_hold1 <= 2'd0;
    end else begin
      current_hold0 <= current_hold0_next;
      current_hold1 <= current_hold1_next;
      waiting_hold0 <= waiting_hold0_next;
      waiting_hold1 <= waiting_hold1_next;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulates ahead of the next row
  // --------------------------------------------------------------------------

  // A row waits only for the accumulates ahead of its request that go to
  // its own index and region. The ones ahead are the oldest entries of each
  // skid buffer, so a count of two covers both entries and a count of one
  // the first, until a pop moves the second entry up. The index is compared
  // for the slot's next row and for a new request separately, and the
  // handshake picks between them last.
  assign slot_hold0    = take_waiting ? waiting_hold0 : current_hold0;
  assign slot_hold1    = take_waiting ? waiting_hold1 : current_hold1;
  assign slot_key_next = {slot_mode_next, slot_index_next};
  assign port_key      = {req_mode, req_base};

  assign slot_ahead = ((slot_hold0 == 2'd2) & (port0_second_key == slot_key_next))
                    | ((slot_hold0 != 2'd0) & !port0_pop & (port0_first_key == slot_key_next))
                    | ((slot_hold1 == 2'd2) & (port1_second_key == slot_key_next))
                    | ((slot_hold1 != 2'd0) & !port1_pop & (port1_first_key == slot_key_next));

  assign port_ahead = (port0_second_valid & (port0_second_key == port_key))
                    | (port0_first_valid & !port0_pop & (port0_first_key == port_key))
                    | (port1_second_valid & (port1_second_key == port_key))
                    | (port1_first_valid & !port1_pop & (port1_first_key == port_key));

  assign row_ahead = take_port ? port_ahead : slot_ahead;

  // --------------------------------------------------------------------------
  // Row index
  // --------------------------------------------------------------------------

  always_comb begin
    slot_index_next = current_index;
    slot_mode_next  = current_mode;
    if (take_waiting) begin
      slot_index_next = waiting_base;
      slot_mode_next  = waiting_mode;
    end else if (read_fire) begin
      slot_index_next = current_index + current_stride;
    end
  end

  assign index_next = take_port ? req_base : slot_index_next;
  assign mode_next  = take_port ? req_mode : slot_mode_next;

  // Each row is checked in the cycle it is read, from the registered index,
  // so a row waiting for room uses the bounds in force when it is read. An
  // out-of-bounds row is still read from its bank and returned as zeros,
  // which keeps the compare off the bank request.
  arf_bounds_check u_bounds (
    .index      (current_index),
    .region     (current_mode),
    .wide_lower (wide_lower),
    .wide_upper (wide_upper),
    .int_lower  (int_lower),
    .int_upper  (int_upper),
    .in_bounds  (current_in_bounds)
  );

  // --------------------------------------------------------------------------
  // Slot data
  // --------------------------------------------------------------------------

  arf_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  arf_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (load_waiting | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge current_clk) begin
    current_index <= index_next;
    current_mode  <= mode_next;
    if (take_port) begin
      current_stride <= req_stride;
      current_left   <= req_count - 7'd1;
    end else if (take_waiting) begin
      current_stride <= waiting_stride;
      current_left   <= waiting_left;
    end else begin
      current_left   <= current_left - 7'd1;
    end
  end

  always_ff @(posedge waiting_clk) begin
    waiting_base   <= req_base;
    waiting_stride <= req_stride;
    waiting_left   <= req_count - 7'd1;
    waiting_mode   <= req_mode;
  end

endmodule
