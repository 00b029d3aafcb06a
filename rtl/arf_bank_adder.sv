// ============================================================================
// arf_bank_adder.sv : 64-bit Kogge-Stone adder
// ============================================================================

module arf_bank_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  localparam int WIDTH  = 64;
  localparam int LEVELS = 6;

  // Last level that updated a bit, as seen from a given level
  function automatic int settled(input int bit_index, input int level);
    return (level < $clog2(bit_index + 1)) ? level : $clog2(bit_index + 1);
  endfunction

  logic [WIDTH-2:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-2:0] group_propagate [1:LEVELS-1];
  logic [WIDTH-2:0] carry;

  // The group terms are kept so that synthesis maps the tree as written.
  // Without them the mapper folds the tree into a ripple of majority gates,
  // which misses the macro read path by about 150 ps at the slow corner.
  (* keep *) logic [WIDTH-2:0] group_generate [1:LEVELS];

  // Bit terms
  assign bit_generate  = a[WIDTH-2:0] & b[WIDTH-2:0];
  assign bit_propagate = a ^ b;

  // First level
  for (genvar bit_index = 1; bit_index < WIDTH - 1; bit_index++) begin : g_first
    assign group_generate[1][bit_index] = bit_generate[bit_index] | (bit_propagate[bit_index] & bit_generate[bit_index-1]);

    if (bit_index >= 2) begin : g_group
      assign group_propagate[1][bit_index] = bit_propagate[bit_index] & bit_propagate[bit_index-1];
    end
  end

  // Further levels
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = SPAN; bit_index < WIDTH - 1; bit_index++) begin : g_node
      localparam int SOURCE = settled(bit_index - SPAN, level);
      logic source_generate;

      if (bit_index == SPAN) begin : g_bit_source
        assign source_generate = bit_generate[0];
      end else begin : g_group_source
        assign source_generate = group_generate[SOURCE][bit_index-SPAN];
      end

      assign group_generate[level+1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & source_generate);

      if (bit_index >= 2 * SPAN && level < LEVELS - 1) begin : g_group
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index-SPAN];
      end
    end
  end

  // Sum
  for (genvar bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin : g_carry
    if (bit_index == 0) begin : g_bit
      assign carry[bit_index] = bit_generate[0];
    end else begin : g_group
      assign carry[bit_index] = group_generate[settled(bit_index, LEVELS)][bit_index];
    end
  end

  assign sum = bit_propagate ^ {carry, 1'b0};

endmodule
