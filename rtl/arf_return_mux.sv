// ============================================================================
// arf_return_mux.sv : bank return select and centre register
// ============================================================================

module arf_return_mux #(
  parameter  int CONVERTERS = 4,
  localparam int BEATS      = (8 + CONVERTERS - 1) / CONVERTERS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Issued read
  input  logic                     read_fire,
  input  logic                     read_mode,
  input  logic                     read_last,
  input  logic                     read_oob,

  // Bank returns
  input  logic [3:0]               ret_valid,
  input  logic [3:0][511:0]        ret_data,

  // Conversion settings
  input  logic [1:0]               round_mode,
  input  logic [6:0]               fp_scale,

  // Beat to the converters
  output logic                     beat_valid,
  output logic [BEATS-1:0]         beat_select,
  output logic                     row_mode,
  output logic                     row_last,
  output logic                     row_zero,
  output logic [1:0]               row_round_mode,
  output logic [6:0]               row_fp_scale,
  output logic [CONVERTERS*64-1:0] beat_lanes
);

  logic [3:1]       tag_valid;
  logic [3:1]       tag_mode;
  logic [3:1]       tag_last;
  logic [3:1]       tag_oob;
  logic [511:0]     return_select;
  logic [511:0]     centre;
  logic             centre_clk;
  logic             centre_load;
  logic             row_clk;
  logic [BEATS-1:0] beat_q;

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Tags follow each read through the bank edges E1 to E3, so they reach
  // the centre register together with the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[2:1], read_fire};
    end
  end

  always_ff @(posedge clk) begin
    tag_mode <= {tag_mode[2:1], read_mode};
    tag_last <= {tag_last[2:1], read_last};
    tag_oob  <= {tag_oob[2:1], read_oob};
  end

  // --------------------------------------------------------------------------
  // Centre return register
  // --------------------------------------------------------------------------

  // One read is issued per cycle, so at most one bank returns in a cycle
  always_comb begin
    return_select = '0;
    for (int bank = 0; bank < 4; bank++) begin
      return_select = return_select | (ret_data[bank] & {512{ret_valid[bank]}});
    end
  end

  assign centre_load = |ret_valid;

  arf_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_load | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (centre_clk)
  );

  // After every beat but the last, the lanes of the next beat move down to
  // lane 0 and up, so the converters read fixed lanes and the beat select
  // stays off the converter path. A return never meets a shift, because a
  // new row arrives only after the last beat of the one before.
  if (BEATS > 1) begin : g_shift
    logic shift;
    logic shift_clk;

    assign shift = |beat_q[BEATS-2:0];

    arf_clock_gate u_shift_gate (
      .clk         (clk),
      .enable      (centre_load | shift | !rst_n),
      .test_enable (test_mode),
      .gated_clk   (shift_clk)
    );

    for (genvar lane = 0; lane < 8 - CONVERTERS; lane++) begin : g_lane
      logic [63:0] lane_value;

      always_ff @(posedge shift_clk) begin
        lane_value <= return_select[64*lane +: 64] | (centre[64*(lane+CONVERTERS) +: 64] & {64{shift}});
      end

      assign centre[64*lane +: 64] = lane_value;
    end
  end

  for (genvar lane = (BEATS > 1) ? 8 - CONVERTERS : 0; lane < 8; lane++) begin : g_load
    logic [63:0] lane_value;

    always_ff @(posedge centre_clk) begin
      lane_value <= return_select[64*lane +: 64];
    end

    assign centre[64*lane +: 64] = lane_value;
  end

  // Converters beyond lane 7 in the last beat of a partial row read lanes
  // whose results are never stored
  assign beat_lanes = centre[CONVERTERS*64-1:0];

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------

  // One-hot beat. The sequencer spaces reads BEATS cycles apart, so a new
  // row never arrives before the last beat of the one before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (tag_valid[3]) begin
      beat_q <= BEATS'(1);
    end else begin
      beat_q <= beat_q << 1;
    end
  end

  assign beat_valid  = |beat_q;
  assign beat_select = beat_q;

  // Row fields, with the settings latched once for the whole row
  arf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (tag_valid[3] | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_mode       <= tag_mode[3];
    row_last       <= tag_last[3];
    row_zero       <= tag_oob[3];
    row_round_mode <= round_mode;
    row_fp_scale   <= fp_scale;
  end

endmodule
