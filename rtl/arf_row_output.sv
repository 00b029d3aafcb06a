// ============================================================================
// arf_row_output.sv : writeback row output register
// ============================================================================

module arf_row_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Row from the staging queue
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_accept,

  // Row port
  output logic         wbrow_valid,
  input  logic         wbrow_ready,
  output logic         wbrow_last,
  output logic [255:0] wbrow_data
);

  logic load;
  logic data_clk;

  assign in_accept = !wbrow_valid | wbrow_ready;
  assign load      = in_valid & in_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbrow_valid <= 1'b0;
      wbrow_last  <= 1'b0;
    end else begin
      wbrow_valid <= load | (wbrow_valid & !wbrow_ready);
      if (load) begin
        wbrow_last <= in_last;
      end
    end
  end

  arf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wbrow_data <= in_data;
  end

endmodule
