// ============================================================================
// arf_regfile_wide.sv : wide region register file, 128x64
// ============================================================================

module arf_regfile_wide (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  // The bit mask follows the write enable instead of a constant, because the
  // flow would give every tied mask pin its own tie cell.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wmask_in  ({64{write_enable}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
