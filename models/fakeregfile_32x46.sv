// ============================================================================
// fakeregfile_32x46.sv : behavioral model, 32x46 1R1W register file
// ============================================================================

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [0:31];

  // Read returns the old word when the same row is written at the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
