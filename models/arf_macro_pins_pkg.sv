// ============================================================================
// arf_macro_pins_pkg.sv : register file pin record for the testbench
// ============================================================================

package arf_macro_pins_pkg;

  localparam int BANKS = 4;
  localparam int LANES = 8;

  localparam int MACRO_WIDE = 0;
  localparam int MACRO_INT  = 1;

  typedef struct packed {
    logic        read_enable;
    logic [6:0]  read_row;
    logic        write_enable;
    logic [6:0]  write_row;
    logic [63:0] write_data;
  } macro_pins_t;

  // Pins half a cycle after the latest clock edge, and after the edge before
  macro_pins_t pins_now     [BANKS][LANES][2];
  macro_pins_t pins_last    [BANKS][LANES][2];
  int          macros_found [BANKS][LANES][2];

  function automatic int find(string text, string pattern);
    for (int at = 0; at + pattern.len() <= text.len(); at++) begin
      if (text.substr(at, at + pattern.len() - 1) == pattern) begin
        return at;
      end
    end
    return -1;
  endfunction

  // Digit after the first match of a pattern in an instance path, or -1
  function automatic int number_after(string text, string pattern);
    int at;
    int digit;
    at = find(text, pattern);
    if (at < 0 || at + pattern.len() >= text.len()) begin
      return -1;
    end
    digit = int'(text[at + pattern.len()]) - 48;
    if (digit < 0 || digit > 9) begin
      return -1;
    end
    return digit;
  endfunction

  // Bank and lane of a register file from its instance path, as
  // bank * LANES + lane. A model outside the accumulator banks, as in a
  // bench of one bank, gets -1 and records nothing.
  function automatic int place_of(string path);
    int bank;
    int lane;
    bank = number_after(path, "u_bank");
    lane = number_after(path, "g_lane[");
    if (bank < 0 || bank >= BANKS || lane < 0 || lane >= LANES) begin
      return -1;
    end
    return bank * LANES + lane;
  endfunction

  function automatic void enrol(int place, int kind);
    if (place >= 0) begin
      macros_found[place / LANES][place % LANES][kind]++;
    end
  endfunction

  function automatic void record(int place, int kind, macro_pins_t pins);
    if (place >= 0) begin
      pins_last[place / LANES][place % LANES][kind] = pins_now[place / LANES][place % LANES][kind];
      pins_now[place / LANES][place % LANES][kind]  = pins;
    end
  endfunction

endpackage
