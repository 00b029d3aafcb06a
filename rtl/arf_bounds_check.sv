// ============================================================================
// arf_bounds_check.sv : region bounds test of one index
// ============================================================================

module arf_bounds_check (
  input  logic [8:0] index,
  input  logic       region,
  input  logic [8:0] wide_lower,
  input  logic [8:0] wide_upper,
  input  logic [6:0] int_lower,
  input  logic [6:0] int_upper,
  output logic       in_bounds
);

  logic [8:0] lower;
  logic [8:0] upper;

  // Integer bounds are zero-extended, so every integer index of 128 or more
  // fails the upper compare
  assign lower = region ? {2'b00, int_lower} : wide_lower;
  assign upper = region ? {2'b00, int_upper} : wide_upper;

  assign in_bounds = (index >= lower) && (index <= upper);

endmodule
