// ============================================================================
// arf_gate_rule_probes.sv : bank port and register file probes
// ============================================================================

module arf_macro_probe #(
  parameter int KIND = 0
) (
  input logic                                   clk,
  input arf_macro_pins_pkg::macro_pins_t        pins
);

  import arf_macro_pins_pkg::*;

  int place;

  initial begin
    place = place_of($sformatf("%m"));
    enrol_macro(place, KIND);
  end

  // Mid-cycle, away from the clock edges
  always @(negedge clk) begin
    record_macro(place, KIND, pins);
  end

endmodule

module arf_bank_probe (
  input logic clk,
  input logic rst_n,
  input logic op_valid
);

  import arf_macro_pins_pkg::*;

  int bank;

  initial begin
    bank = bank_of($sformatf("%m"));
    enrol_bank(bank);
  end

  always @(negedge clk) begin
    record_bank(bank, op_valid, !rst_n);
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

// Module names and ports are those of the RTL and of every netlist, since the
// register files are macros and the bank is a hardened partition
bind fakeregfile_128x64 arf_macro_probe #(.KIND(arf_macro_pins_pkg::MACRO_WIDE)) u_gate_rule_probe (
  .clk  (rclk),
  .pins ({ren_in, raddr_in, wen_in, waddr_in, wdata_in})
);

bind fakeregfile_32x46 arf_macro_probe #(.KIND(arf_macro_pins_pkg::MACRO_INT)) u_gate_rule_probe (
  .clk  (rclk),
  .pins ({ren_in, 2'b00, raddr_in, wen_in, 2'b00, waddr_in, 18'd0, wdata_in})
);

bind arf_bank arf_bank_probe u_gate_rule_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .op_valid (op_valid)
);

bind geoduck_arf_tb arf_bank_monitor u_gate_rules (
  .clk (clk)
);
