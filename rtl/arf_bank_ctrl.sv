// ============================================================================
// arf_bank_ctrl.sv : bank operation pipeline and forward selects
// ============================================================================

module arf_bank_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       op_valid,
  input  logic [1:0] op_kind,
  input  logic       op_region,
  input  logic [6:0] op_row,
  input  logic [7:0] op_mask,
  output logic [7:0] port_load,
  output logic [7:0] operand_load,
  output logic       operand_zero,
  output logic [7:0] wide_read,
  output logic [7:0] int_read,
  output logic [6:0] read_row,
  output logic [7:0] select_result,
  output logic [7:0] select_copy,
  output logic [7:0] select_wide,
  output logic [7:0] select_int,
  output logic [7:0] result_load,
  output logic [7:0] copy_load,
  output logic [7:0] wide_write,
  output logic [7:0] int_write,
  output logic [6:0] write_row,
  output logic       return_clk,
  output logic       return_region,
  output logic       ret_valid
);

  localparam logic [1:0] KIND_ADD   = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_READ  = 2'd2;

  logic       reset;
  logic       port_clk;
  logic       read_stage_clk;
  logic       write_stage_clk;

  logic       valid_b0;
  logic [1:0] kind_b0;
  logic       region_b0;
  logic [6:0] row_b0;
  logic [7:0] mask_b0;
  logic       add_b0;
  logic       clear_b0;
  logic       read_b0;
  logic [7:0] write_b0;
  logic [7:0] fetch_b0;
  logic       match_b1;
  logic       match_b2;
  logic [7:0] forward_result;
  logic [7:0] forward_copy;
  logic [7:0] forward_none;

  logic [7:0] write_b1;
  logic       read_b1;
  logic       region_b1;
  logic [6:0] row_b1;

  logic [7:0] write_b2;
  logic       region_b2;
  logic [6:0] row_b2;

  // Every gate also opens during reset, so that a register behind it can take
  // a synchronous reset
  assign reset = !rst_n;

  // --------------------------------------------------------------------------
  // Port registers (B0)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_b0 <= 1'b0;
    end else begin
      valid_b0 <= op_valid;
    end
  end

  arf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (op_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    kind_b0   <= op_kind;
    region_b0 <= op_region;
    row_b0    <= op_row;
    mask_b0   <= op_mask;
  end

  // Lane addend enables
  assign port_load = ({8{op_valid && op_kind == KIND_ADD}} & op_mask) | {8{reset}};

  // --------------------------------------------------------------------------
  // Decode and row read
  // --------------------------------------------------------------------------

  assign add_b0   = valid_b0 && kind_b0 == KIND_ADD;
  assign clear_b0 = valid_b0 && kind_b0 == KIND_CLEAR;
  assign read_b0  = valid_b0 && kind_b0 == KIND_READ;

  assign write_b0 = ({8{add_b0}} & mask_b0) | {8{clear_b0}};
  assign fetch_b0 = ({8{add_b0}} & mask_b0) | {8{read_b0}};

  assign wide_read = fetch_b0 & {8{!region_b0}};
  assign int_read  = fetch_b0 & {8{region_b0}};
  assign read_row  = row_b0;

  assign operand_load = write_b0 | {8{reset}};
  assign operand_zero = clear_b0;

  // --------------------------------------------------------------------------
  // Forward compares
  // --------------------------------------------------------------------------

  // The integer region ignores row bits 6:5
  assign match_b1 = region_b1 == region_b0
                 && row_b1[4:0] == row_b0[4:0]
                 && (region_b0 || row_b1[6:5] == row_b0[6:5]);

  assign match_b2 = region_b2 == region_b0
                 && row_b2[4:0] == row_b0[4:0]
                 && (region_b0 || row_b2[6:5] == row_b0[6:5]);

  // The operation one ahead is still in B2 when this one adds, and the one two
  // ahead writes at the same edge as this read, so it comes from B3. A clear
  // selects no source.
  assign forward_result = write_b1 & {8{match_b1 && !clear_b0}};
  assign forward_copy   = write_b2 & {8{match_b2 && !clear_b0}} & ~forward_result;
  assign forward_none   = ~forward_result & ~forward_copy & {8{!clear_b0}};

  // --------------------------------------------------------------------------
  // Read stage (B1)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_b1 <= 8'd0;
      read_b1  <= 1'b0;
    end else begin
      write_b1 <= write_b0;
      read_b1  <= read_b0;
    end
  end

  arf_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (valid_b0 | reset),
    .test_enable (test_mode),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    region_b1     <= region_b0;
    row_b1        <= row_b0;
    select_result <= forward_result;
    select_copy   <= forward_copy;
    select_wide   <= forward_none & {8{!region_b0}};
    select_int    <= forward_none & {8{region_b0}};
  end

  assign result_load   = write_b1 | {8{reset}};
  assign return_region = region_b1;

  // --------------------------------------------------------------------------
  // Write stage (B2)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_b2 <= 8'd0;
    end else begin
      write_b2 <= write_b1;
    end
  end

  arf_clock_gate u_write_stage_gate (
    .clk         (clk),
    .enable      ((|write_b1) | reset),
    .test_enable (test_mode),
    .gated_clk   (write_stage_clk)
  );

  always_ff @(posedge write_stage_clk) begin
    region_b2 <= region_b1;
    row_b2    <= row_b1;
  end

  assign wide_write = write_b2 & {8{!region_b2}};
  assign int_write  = write_b2 & {8{region_b2}};
  assign write_row  = row_b2;
  assign copy_load  = write_b2 | {8{reset}};

  // --------------------------------------------------------------------------
  // Return
  // --------------------------------------------------------------------------

  arf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_b1 | reset),
    .test_enable (test_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= read_b1;
    end
  end

endmodule
