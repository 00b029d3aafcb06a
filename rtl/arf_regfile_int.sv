// ============================================================================
// arf_regfile_int.sv : integer region register file, 32x46
// ============================================================================

module arf_regfile_int (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_row,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_row,
  input  logic [45:0] write_data
);

  // The bit mask follows the write enable instead of a constant, because the
  // flow would give every tied mask pin its own tie cell.
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wmask_in  ({46{write_enable}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
