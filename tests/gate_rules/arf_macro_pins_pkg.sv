// ============================================================================
// arf_macro_pins_pkg.sv : bank port and register file pin record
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

  // Register file pins half a cycle after the latest clock edge, and after
  // the edge before
  macro_pins_t pins_now     [BANKS][LANES][2];
  macro_pins_t pins_last    [BANKS][LANES][2];
  int          macros_found [BANKS][LANES][2];

  // Bank ports half a cycle before the next clock edge
  logic        port_valid   [BANKS];
  logic        port_reset   [BANKS];
  int          banks_found  [BANKS];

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

  function automatic int bank_of(string path);
    int bank;
    bank = number_after(path, "u_bank");
    if (bank >= BANKS) begin
      return -1;
    end
    return bank;
  endfunction

  // Bank and lane of a register file from its instance path, as
  // bank * LANES + lane, or -1
  function automatic int place_of(string path);
    int bank;
    int lane;
    bank = bank_of(path);
    lane = number_after(path, "g_lane[");
    if (bank < 0 || lane < 0 || lane >= LANES) begin
      return -1;
    end
    return bank * LANES + lane;
  endfunction

  function automatic void enrol_macro(int place, int kind);
    if (place >= 0) begin
      macros_found[place / LANES][place % LANES][kind]++;
    end
  endfunction

  function automatic void record_macro(int place, int kind, macro_pins_t pins);
    if (place >= 0) begin
      pins_last[place / LANES][place % LANES][kind] = pins_now[place / LANES][place % LANES][kind];
      pins_now[place / LANES][place % LANES][kind]  = pins;
    end
  endfunction

  function automatic void enrol_bank(int bank);
    if (bank >= 0) begin
      banks_found[bank]++;
    end
  endfunction

  function automatic void record_bank(int bank, logic valid, logic reset);
    if (bank >= 0) begin
      port_valid[bank] = valid;
      port_reset[bank] = reset;
    end
  endfunction

endpackage
