// ============================================================================
// arf_reset_ctrl.sv : core reset release and run flag
// ============================================================================

module arf_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_run
);

  logic reset_sync_n;
  logic bank_release;

  // Synchronizer
  arf_reset_sync u_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_n_async (rst_n),
    .rst_n_sync  (reset_sync_n)
  );

  // Release sequence
  // The banks register core_rst_n once more at their ports, and the run flag
  // rises two edges after core_rst_n. It falls at the same edge as core_rst_n
  // to keep every ready output low in the cycle that the top registers are
  // reset.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      core_rst_n   <= 1'b0;
      bank_release <= 1'b0;
      core_run     <= 1'b0;
    end else begin
      core_rst_n   <= 1'b1;
      bank_release <= core_rst_n;
      core_run     <= bank_release;
    end
  end

endmodule
