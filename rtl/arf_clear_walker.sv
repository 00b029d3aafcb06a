// ============================================================================
// arf_clear_walker.sv : region clear row walk
// ============================================================================

module arf_clear_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // Clear command
  input  logic       clear_request,
  input  logic       clear_region,
  output logic       clear_accept,
  output logic       clear_busy,
  output logic       accept_stop,
  output logic       accept_one,

  // Region bounds
  input  logic [8:0] wide_lower,
  input  logic [8:0] wide_upper,
  input  logic [6:0] int_lower,
  input  logic [6:0] int_upper,

  // Accumulate buffers
  input  logic [1:0] port0_held,
  input  logic [1:0] port1_held,
  input  logic       port0_push,
  input  logic       port1_push,
  input  logic       port0_pop,
  input  logic       port1_pop,

  // Clear operations
  output logic       walk_active,
  output logic [3:0] walk_bank,
  output logic       walk_region,
  output logic [6:0] walk_row
);

  logic       armed;
  logic       draining;
  logic       walking;
  logic       accept_q;
  logic [1:0] hold0;
  logic [1:0] hold1;
  logic       start_drain;
  logic       start_walk;
  logic       draining_next;
  logic       walking_next;
  logic       final_row;
  logic       walk_ending;
  logic [8:0] lower;
  logic [8:0] upper;
  logic [3:0] first_mask;
  logic [3:0] last_mask;
  logic [6:0] end_row;
  logic [3:1] end_mask;
  logic [6:0] next_row;
  logic       walk_clk;

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------

  // A request is taken once. It must be seen low after its accept before a
  // new one starts, because it stays high for a cycle after the accept.
  assign start_drain   = clear_request & armed & !draining & !walking;
  assign start_walk    = draining & (hold0 == 2'd0) & (hold1 == 2'd0);
  assign draining_next = start_drain | (draining & !start_walk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b1;
      draining <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      armed    <= !start_drain & (armed | !clear_request);
      draining <= draining_next;
      accept_q <= start_walk;
    end
  end

  assign clear_accept = accept_q;
  assign clear_busy   = walking;

  // --------------------------------------------------------------------------
  // Accumulates ahead of the clear
  // --------------------------------------------------------------------------

  // The ports accept nothing from the edge that starts the drain until the
  // walk's last four rows. An accumulate accepted behind the drain would
  // otherwise wait in its skid buffer through the whole walk, and a core
  // reset in that time would lose it. The accumulate accepted at that edge is
  // drained as well. In the last four rows each port takes one accumulate,
  // which waits out at most three rows and is then granted behind at most two
  // reads and the other port, as it would be in any busy cycle. The ready
  // register is loaded a cycle ahead, so the compare looks one row earlier.
  assign walk_ending = walking & ((end_row - walk_row) <= 7'd4);
  assign accept_stop = draining_next | (walking_next & !walk_ending);
  assign accept_one  = walking_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold0 <= 2'd0;
      hold1 <= 2'd0;
    end else if (start_drain) begin
      hold0 <= port0_held + {1'b0, port0_push};
      hold1 <= port1_held + {1'b0, port1_push};
    end else begin
      hold0 <= hold0 - {1'b0, port0_pop & (hold0 != 2'd0)};
      hold1 <= hold1 - {1'b0, port1_pop & (hold1 != 2'd0)};
    end
  end

  // --------------------------------------------------------------------------
  // Row walk
  // --------------------------------------------------------------------------

  assign lower = clear_region ? {2'b00, int_lower} : wide_lower;
  assign upper = clear_region ? {2'b00, int_upper} : wide_upper;

  // Banks in bounds on the first and on the last row
  assign first_mask = 4'b1111 << lower[1:0];
  assign last_mask  = 4'b1111 >> (2'd3 - upper[1:0]);

  assign final_row = walk_row == end_row;
  assign next_row  = walk_row + 7'd1;

  always_comb begin
    walking_next = walking & !final_row;
    if (start_walk) begin
      walking_next = lower <= upper;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else begin
      walking <= walking_next;
    end
  end

  arf_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start_walk | walking | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (walk_clk)
  );

  // Bank 0 is in bounds on every last row, so end_mask keeps no bit for it
  always_ff @(posedge walk_clk) begin
    if (start_walk) begin
      walk_region <= clear_region;
      walk_row    <= lower[8:2];
      end_row     <= upper[8:2];
      end_mask    <= last_mask[3:1];
      walk_bank   <= (lower[8:2] == upper[8:2]) ? (first_mask & last_mask) : first_mask;
    end else begin
      walk_row    <= next_row;
      walk_bank   <= (next_row == end_row) ? {end_mask, 1'b1} : 4'b1111;
    end
  end

  assign walk_active = walking;

endmodule
