// ============================================================================
// arf_skid_buffer.sv : two-entry accumulate port buffer
// ============================================================================

module arf_skid_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         test_mode,
  input  logic         accept_stop,
  input  logic         accept_one,

  // Accumulate port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [8:0]   in_index,
  input  logic         in_mode,
  input  logic [7:0]   in_mask,
  input  logic [511:0] in_addend,

  // Region bounds
  input  logic [8:0]   wide_lower,
  input  logic [8:0]   wide_upper,
  input  logic [6:0]   int_lower,
  input  logic [6:0]   int_upper,

  // Head entry
  output logic [3:0]   head_request,
  output logic [6:0]   head_row,
  output logic         head_mode,
  output logic [7:0]   head_mask,
  output logic [511:0] head_addend,
  input  logic         head_grant,
  output logic         oob_event,

  // Occupancy
  output logic         push,
  output logic         pop,
  output logic [1:0]   held,
  output logic         first_valid,
  output logic [9:0]   first_key,
  output logic         second_valid,
  output logic [9:0]   second_key
);

  localparam int WIDTH = 4 + 9 + 1 + 8 + 512;

  logic [3:0]       in_bank;
  logic [WIDTH-1:0] in_entry;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic [8:0]       second_index;
  logic             second_mode;
  logic             valid0;
  logic             valid1;
  logic             ready_q;
  logic             load0;
  logic             load1;
  logic             valid0_next;
  logic             valid1_next;
  logic             entry0_clk;
  logic             entry1_clk;
  logic [3:0]       head_bank;
  logic [8:0]       head_index;
  logic [7:0]       stored_mask;
  logic             head_in_bounds;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  assign in_bank  = 4'b0001 << in_index[1:0];
  assign in_entry = {in_bank, in_index, in_mode, in_mask, in_addend};

  assign in_ready = ready_q & run;
  assign push     = in_valid & in_ready;

  // --------------------------------------------------------------------------
  // Entry control
  // --------------------------------------------------------------------------

  // Entry 0 is always the head. A push never meets a full buffer, because
  // ready is low whenever entry 1 holds a request.
  assign head_request = valid0 ? head_bank : 4'b0000;
  assign pop          = head_grant;

  assign load0 = (push & (!valid0 | pop)) | (pop & valid1);
  assign load1 = push & valid0 & !pop;

  assign valid0_next = push | valid1 | (valid0 & !pop);
  assign valid1_next = (valid1 & !pop) | load1;

  assign held = {1'b0, valid0} + {1'b0, valid1} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0  <= 1'b0;
      valid1  <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      valid0  <= valid0_next;
      valid1  <= valid1_next;
      ready_q <= !valid1_next & !accept_stop & !(accept_one & valid0_next);
    end
  end

  // --------------------------------------------------------------------------
  // Entry data
  // --------------------------------------------------------------------------

  arf_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0 | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (entry0_clk)
  );

  arf_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1 | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (entry1_clk)
  );

  // Entry 0 takes the port only on a push, which needs ready_q, and ready_q
  // is 0 whenever entry 1 holds a request. Used as the second select, it
  // lets the input choice map to one AND-OR gate per bit.
  always_ff @(posedge entry0_clk) begin
    entry0 <= (entry1 & {WIDTH{valid1}}) | (in_entry & {WIDTH{ready_q}});
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= in_entry;
  end

  assign {head_bank, head_index, head_mode, stored_mask, head_addend} = entry0;
  assign head_row = head_index[8:2];

  // Index and region of both entries, for the writeback ordering check
  assign second_index = entry1[WIDTH-5 -: 9];
  assign second_mode  = entry1[WIDTH-14];
  assign first_valid  = valid0;
  assign first_key    = {head_mode, head_index};
  assign second_valid = valid1;
  assign second_key   = {second_mode, second_index};

  // --------------------------------------------------------------------------
  // Head bounds check
  // --------------------------------------------------------------------------

  // The head is checked against the bounds in force while it waits. An
  // out-of-bounds request still takes its bank, as an add with no lane set,
  // so the compare drives only the mask and stays off the grant and the
  // addend select.
  arf_bounds_check u_bounds (
    .index      (head_index),
    .region     (head_mode),
    .wide_lower (wide_lower),
    .wide_upper (wide_upper),
    .int_lower  (int_lower),
    .int_upper  (int_upper),
    .in_bounds  (head_in_bounds)
  );

  assign head_mask = stored_mask & {8{head_in_bounds}};
  assign oob_event = head_grant & !head_in_bounds;

endmodule
