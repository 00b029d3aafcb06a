// ============================================================================
// arf_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module arf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Scan flops have no asynchronous reset, so both edges are synchronized
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
