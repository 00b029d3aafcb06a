// ============================================================================
// arf_bank.sv : accumulator bank partition, eight lanes
// ============================================================================

module arf_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_region,
  input  logic [6:0]   op_row,
  input  logic [7:0]   op_mask,
  input  logic [511:0] op_addend,
  output logic         ret_valid,
  output logic [511:0] ret_data,
  // Chains are stitched after synthesis, so scan_en and scan_in stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic       bank_rst_n;
  logic [7:0] port_load;
  logic [7:0] operand_load;
  logic       operand_zero;
  logic [7:0] wide_read;
  logic [7:0] int_read;
  logic [6:0] read_row;
  logic [7:0] select_result;
  logic [7:0] select_copy;
  logic [7:0] select_wide;
  logic [7:0] select_int;
  logic [7:0] result_load;
  logic [7:0] copy_load;
  logic [7:0] wide_write;
  logic [7:0] int_write;
  logic [6:0] write_row;
  logic       return_clk;
  logic       return_region;

  // Port reset register
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  arf_bank_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .test_mode     (test_mode),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_region     (op_region),
    .op_row        (op_row),
    .op_mask       (op_mask),
    .port_load     (port_load),
    .operand_load  (operand_load),
    .operand_zero  (operand_zero),
    .wide_read     (wide_read),
    .int_read      (int_read),
    .read_row      (read_row),
    .select_result (select_result),
    .select_copy   (select_copy),
    .select_wide   (select_wide),
    .select_int    (select_int),
    .result_load   (result_load),
    .copy_load     (copy_load),
    .wide_write    (wide_write),
    .int_write     (int_write),
    .write_row     (write_row),
    .return_clk    (return_clk),
    .return_region (return_region),
    .ret_valid     (ret_valid)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    arf_bank_lane u_lane (
      .clk           (clk),
      .test_mode     (test_mode),
      .op_addend     (op_addend[64*lane +: 64]),
      .port_load     (port_load[lane]),
      .operand_load  (operand_load[lane]),
      .operand_zero  (operand_zero),
      .wide_read     (wide_read[lane]),
      .int_read      (int_read[lane]),
      .read_row      (read_row),
      .select_result (select_result[lane]),
      .select_copy   (select_copy[lane]),
      .select_wide   (select_wide[lane]),
      .select_int    (select_int[lane]),
      .result_load   (result_load[lane]),
      .copy_load     (copy_load[lane]),
      .wide_write    (wide_write[lane]),
      .int_write     (int_write[lane]),
      .write_row     (write_row),
      .return_clk    (return_clk),
      .return_region (return_region),
      .ret_data      (ret_data[64*lane +: 64])
    );
  end

  // Scan outputs
  assign scan_out = 4'd0;

endmodule
