// ============================================================================
// arf_arbiter.sv : bank arbiter and operation mux
// ============================================================================

module arf_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Clear walk
  input  logic         walk_active,
  input  logic         clear_valid,
  input  logic         clear_region,
  input  logic [6:0]   clear_row,

  // Writeback read
  input  logic         read_valid,
  input  logic         read_region,
  input  logic [6:0]   read_row,

  // Accumulate port 0
  input  logic         port0_request,
  input  logic         port0_mode,
  input  logic [6:0]   port0_row,
  input  logic [7:0]   port0_mask,
  input  logic [511:0] port0_addend,
  output logic         port0_grant,

  // Accumulate port 1
  input  logic         port1_request,
  input  logic         port1_mode,
  input  logic [6:0]   port1_row,
  input  logic [7:0]   port1_mask,
  input  logic [511:0] port1_addend,
  output logic         port1_grant,

  // Bank operation
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic         op_region,
  output logic [6:0]   op_row,
  output logic [7:0]   op_mask,
  output logic [511:0] op_addend
);

  localparam logic [1:0] KIND_ADD   = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_READ  = 2'd2;
  localparam logic [1:0] KIND_NONE  = 2'd3;

  logic port_open;
  logic port1_first;
  logic port0_select;
  logic priority_q;

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  // The sequencer raises read_valid only outside a clear walk, so a read
  // needs no further qualification here
  assign port_open   = !walk_active & !read_valid;
  assign port1_first = port1_request & (!port0_request | priority_q);
  assign port0_grant = port_open & port0_request & !port1_first;
  assign port1_grant = port_open & port1_first;

  // Round robin, flipped only by a grant that both ports contested
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (port_open & port0_request & port1_request) begin
      priority_q <= !priority_q;
    end
  end

  // --------------------------------------------------------------------------
  // Operation mux
  // --------------------------------------------------------------------------

  assign op_valid = clear_valid | read_valid | port0_grant | port1_grant;

  always_comb begin
    if (walk_active) begin
      op_kind   = clear_valid ? KIND_CLEAR : KIND_NONE;
      op_region = clear_region;
      op_row    = clear_row;
    end else if (read_valid) begin
      op_kind   = KIND_READ;
      op_region = read_region;
      op_row    = read_row;
    end else if (port1_first) begin
      op_kind   = KIND_ADD;
      op_region = port1_mode;
      op_row    = port1_row;
    end else begin
      op_kind   = port0_request ? KIND_ADD : KIND_NONE;
      op_region = port0_mode;
      op_row    = port0_row;
    end
  end

  // The addend and mask follow the port choice alone, which keeps the grant
  // logic off the 520-bit select. Two separate selects give one AND-OR gate
  // per bit, and the bus rests at zero while no port requests the bank.
  assign port0_select = port0_request & !port1_first;

  assign op_mask   = (port0_mask & {8{port0_select}}) | (port1_mask & {8{port1_first}});
  assign op_addend = (port0_addend & {512{port0_select}}) | (port1_addend & {512{port1_first}});

endmodule
