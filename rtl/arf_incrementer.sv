// ============================================================================
// arf_incrementer.sv : parallel-prefix incrementer
// ============================================================================

module arf_incrementer #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] ones [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Sklansky prefix of "all bits up to here are one"
  always_comb begin
    ones[0] = value;
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (((position >> level) & 1) == 1) begin
          ones[level+1][position] = ones[level][position] & ones[level][(position & ~((2 << level) - 1)) | ((1 << level) - 1)];
        end else begin
          ones[level+1][position] = ones[level][position];
        end
      end
    end
  end

  assign carry = {ones[LEVELS][WIDTH-2:0] & {(WIDTH-1){carry_in}}, carry_in};
  assign sum   = value ^ carry;

endmodule
