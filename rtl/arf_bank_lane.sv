// ============================================================================
// arf_bank_lane.sv : one lane of accumulators with its adder
// ============================================================================

module arf_bank_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [63:0] op_addend,
  input  logic        port_load,
  input  logic        operand_load,
  input  logic        operand_zero,
  input  logic        wide_read,
  input  logic        int_read,
  input  logic [6:0]  read_row,
  input  logic        select_result,
  input  logic        select_copy,
  input  logic        select_wide,
  input  logic        select_int,
  input  logic        result_load,
  input  logic        copy_load,
  input  logic        wide_write,
  input  logic        int_write,
  input  logic [6:0]  write_row,
  input  logic        return_clk,
  input  logic        return_region,
  output logic [63:0] ret_data
);

  logic        port_clk;
  logic        operand_clk;
  logic        result_clk;
  logic        copy_clk;
  logic [63:0] addend_b0;
  logic [63:0] addend_b1;
  logic [63:0] wide_data;
  logic [45:0] int_data;
  logic [63:0] base;
  logic [63:0] sum;
  logic [63:0] result_b2;
  logic [63:0] result_b3;

  // --------------------------------------------------------------------------
  // Addend registers
  // --------------------------------------------------------------------------

  arf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    addend_b0 <= op_addend;
  end

  // A clear loads a zero operand and selects no base, so its sum is zero
  arf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    addend_b1 <= addend_b0 & {64{!operand_zero}};
  end

  // --------------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------------

  arf_regfile_wide u_wide (
    .clk          (clk),
    .read_enable  (wide_read),
    .read_row     (read_row),
    .read_data    (wide_data),
    .write_enable (wide_write),
    .write_row    (write_row),
    .write_data   (result_b2)
  );

  arf_regfile_int u_int (
    .clk          (clk),
    .read_enable  (int_read),
    .read_row     (read_row[4:0]),
    .read_data    (int_data),
    .write_enable (int_write),
    .write_row    (write_row[4:0]),
    .write_data   (result_b2[45:0])
  );

  // --------------------------------------------------------------------------
  // Forward select and add
  // --------------------------------------------------------------------------

  // Integer words enter the adder without sign extension. Only sum bits 45:0
  // are written back, and they do not depend on the upper bits.
  assign base = ({64{select_result}} & result_b2)
              | ({64{select_copy}} & result_b3)
              | ({64{select_wide}} & wide_data)
              | {18'd0, {46{select_int}} & int_data};

  arf_bank_adder u_adder (
    .a   (base),
    .b   (addend_b1),
    .sum (sum)
  );

  // --------------------------------------------------------------------------
  // Result and copy registers
  // --------------------------------------------------------------------------

  arf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_b2 <= sum;
  end

  arf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    result_b3 <= result_b2;
  end

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------

  always_ff @(posedge return_clk) begin
    if (return_region) begin
      ret_data <= {{18{base[45]}}, base[45:0]};
    end else begin
      ret_data <= base;
    end
  end

endmodule
