// ============================================================================
// arf_row_assembly.sv : converter array and 256-bit row register
// ============================================================================

module arf_row_assembly #(
  parameter  int CONVERTERS = 4,
  localparam int BEATS      = (8 + CONVERTERS - 1) / CONVERTERS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Beat from the centre register
  input  logic                     beat_valid,
  input  logic [BEATS-1:0]         beat_select,
  input  logic                     row_mode,
  input  logic                     row_last,
  input  logic                     row_zero,
  input  logic [1:0]               row_round_mode,
  input  logic [6:0]               row_fp_scale,
  input  logic [CONVERTERS*64-1:0] beat_lanes,

  // Converted row
  output logic                     out_valid,
  output logic                     out_last,
  output logic [255:0]             out_data
);

  logic                        stage_clk;
  logic [BEATS-1:0]            stage_beat;
  logic                        stage_mode;
  logic                        stage_last;
  logic [1:0]                  stage_round_mode;
  logic [6:0]                  stage_fp_scale;
  logic [CONVERTERS*32-1:0]    results;
  logic [BEATS-1:0]            segment_clk;

  // --------------------------------------------------------------------------
  // Converter stage 1
  // --------------------------------------------------------------------------

  arf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_beat <= '0;
    end else begin
      stage_beat <= beat_select;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_mode       <= row_mode;
    stage_last       <= row_last;
    stage_round_mode <= row_round_mode;
    stage_fp_scale   <= row_fp_scale;
  end

  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : g_converter
    arf_converter u_converter (
      .stage_clk  (stage_clk),
      .value      (beat_lanes[64*converter +: 64]),
      .value_int  (row_mode),
      .value_zero (row_zero),
      .result_int (stage_mode),
      .round_mode (stage_round_mode),
      .fp_scale   (stage_fp_scale),
      .result     (results[32*converter +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Converter stage 2: row segments
  // --------------------------------------------------------------------------

  // Segment k holds the lanes of beat k. The last segment completes the row,
  // and the staging queue writes it at the next edge.
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_segment
    arf_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (stage_beat[beat] | !rst_n),
      .test_enable (test_mode),
      .gated_clk   (segment_clk[beat])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [31:0] lane_result;

    always_ff @(posedge segment_clk[lane / CONVERTERS]) begin
      lane_result <= results[32*(lane % CONVERTERS) +: 32];
    end

    assign out_data[32*lane +: 32] = lane_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= stage_beat[BEATS-1];
      out_last  <= stage_last;
    end
  end

endmodule
