// ============================================================================
// arf_converter.sv : FP32 round or INT32 saturate, one lane
// ============================================================================

module arf_converter (
  input  logic        stage_clk,

  // Stage 1
  input  logic [63:0] value,
  input  logic        value_int,
  input  logic        value_zero,

  // Stage 2
  input  logic        result_int,
  input  logic [1:0]  round_mode,
  input  logic [6:0]  fp_scale,
  output logic [31:0] result
);

  localparam logic [1:0] ROUND_RNE = 2'd0;
  localparam logic [1:0] ROUND_RTZ = 2'd1;
  localparam logic [1:0] ROUND_RDN = 2'd2;
  localparam logic [1:0] ROUND_RUP = 2'd3;

  // Stage 1
  logic        sign;
  logic [63:0] complement;
  logic [62:0] magnitude;
  logic        power;
  logic        found [7][64];
  logic [5:0]  count [7][64];
  logic        overflow_high;
  logic        overflow_low;
  logic [31:0] saturated;

  // Stage 1 register
  logic [62:0] stage_magnitude;
  logic [5:0]  stage_shift;
  logic        stage_sign;
  logic        stage_zero;
  logic        stage_power;

  // Stage 2
  logic [62:0] shifted [7];
  logic [23:0] normalized;
  logic        guard;
  logic        last_kept;
  logic        sticky;
  logic [7:0]  exponent;
  logic        increment;
  logic [30:0] rounded;

  // --------------------------------------------------------------------------
  // Stage 1: magnitude and leading zeros
  // --------------------------------------------------------------------------

  assign sign       = value[63];
  assign complement = value ^ {64{sign}};

  // The top bit of the magnitude becomes the hidden bit or is zero
  arf_incrementer #(
    .WIDTH (63)
  ) u_negate (
    .value    (complement[62:0]),
    .carry_in (sign),
    .sum      (magnitude)
  );

  // Leading zeros are counted on the one's complement, in parallel with the
  // increment. They differ only when the increment carries into a new top
  // bit, which happens when the complement reads 0..01..1 and the magnitude
  // is a power of two. Such a value is flagged and gets one more exponent
  // step in stage 2, and the shift then pushes its only one out of the field.
  assign power = sign & found[6][0] & !(|(~complement[62:0] & complement[63:1]));

  // Leading-zero count as a tree of pairs, node 0 at the top bit
  always_comb begin
    for (int node = 0; node < 64; node++) begin
      found[0][node] = complement[63-node];
      count[0][node] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int node = 0; node < 64; node++) begin
        if (node < (64 >> level)) begin
          found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
          count[level][node] = found[level-1][2*node] ? count[level-1][2*node] : (count[level-1][2*node+1] | (6'd1 << (level - 1)));
        end else begin
          found[level][node] = 1'b0;
          count[level][node] = 6'd0;
        end
      end
    end
  end

  // INT32 saturation of the full 64-bit value
  assign overflow_high = !value[63] & (|value[62:31]);
  assign overflow_low  = value[63] & !(&value[62:31]);

  assign saturated = overflow_high ? 32'h7fff_ffff : (overflow_low ? 32'h8000_0000 : value[31:0]);

  // The integer result rides in the low half of the magnitude field
  always_ff @(posedge stage_clk) begin
    stage_magnitude <= {magnitude[62:32], value_int ? saturated : magnitude[31:0]};
    stage_shift     <= count[6][0];
    stage_sign      <= sign;
    stage_zero      <= value_zero | (!sign & !found[6][0]);
    stage_power     <= power;
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalize, round and pack
  // --------------------------------------------------------------------------

  // Largest step first, so that each later step needs fewer bits. The
  // leading one leaves at the top and becomes the hidden bit.
  always_comb begin
    shifted[6] = stage_magnitude;
    for (int step = 5; step >= 0; step--) begin
      shifted[step] = stage_shift[step] ? (shifted[step+1] << (1 << step)) : shifted[step+1];
    end
  end

  assign normalized = shifted[0][62:39];
  assign guard      = normalized[0];
  assign last_kept  = normalized[1];

  // Sticky from the unshifted magnitude: bit i lands below the guard when
  // i + shift <= 38, which saves the low half of the shifter
  always_comb begin
    sticky = 1'b0;
    for (int position = 0; position < 39; position++) begin
      if (stage_shift <= 6'(38 - position)) begin
        sticky = sticky | stage_magnitude[position];
      end
    end
  end

  // Bias 127 plus the 63 places of the leading one, plus the weight of
  // bit 0. Every sum lies in 63..253, so the result is always normal.
  assign exponent = 8'd190 - {2'b00, stage_shift} + {fp_scale[6], fp_scale} + {7'd0, stage_power};

  always_comb begin
    case (round_mode)
      ROUND_RNE: increment = guard & (sticky | last_kept);
      ROUND_RTZ: increment = 1'b0;
      ROUND_RDN: increment = stage_sign & (guard | sticky);
      ROUND_RUP: increment = !stage_sign & (guard | sticky);
      default:   increment = 1'b0;
    endcase
  end

  // A carry out of the fraction moves into the exponent
  arf_incrementer #(
    .WIDTH (31)
  ) u_round (
    .value    ({exponent, normalized[23:1]}),
    .carry_in (increment),
    .sum      (rounded)
  );

  assign result = stage_zero ? 32'd0 : (result_int ? stage_magnitude[31:0] : {stage_sign, rounded});

endmodule
