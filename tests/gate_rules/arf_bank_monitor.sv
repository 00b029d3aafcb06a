// ============================================================================
// arf_bank_monitor.sv : bank clock gate rules at ports and pins
// ============================================================================

module arf_bank_monitor (
  input logic clk
);

  import arf_macro_pins_pkg::*;

  localparam int HISTORY     = 8;
  localparam int MISSES_SHOWN = 10;

  longint     edge_number = 0;
  logic       valid_at [BANKS][HISTORY];
  logic       reset_at [BANKS][HISTORY];
  bit         armed [BANKS];
  logic [6:0] read_rows [BANKS][3];
  longint     edges_checked [BANKS];
  longint     reset_checks [BANKS];
  int         misses = 0;

  function automatic void miss(string reason);
    misses++;
    if (misses <= MISSES_SHOWN) begin
      $display("GATE RULES FAIL %s (clk edge %0d, %0.3f ns)", reason, edge_number, $realtime);
    end
  endfunction

  function automatic string kind_name(int kind);
    if (kind == MACRO_WIDE) return "wide";
    return "integer";
  endfunction

  // The bank's port reset register delays rst_n by one edge
  function automatic bit in_reset(int bank, longint edge_at);
    if (edge_at < 1) return 1'b0;
    return reset_at[bank][(edge_at - 1) % HISTORY] === 1'b1;
  endfunction

  function automatic bit port_op(int bank, longint edge_at);
    return valid_at[bank][edge_at % HISTORY] === 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Rules of one bank at one edge
  // --------------------------------------------------------------------------

  task automatic check_bank(int bank, longint judged);
    macro_pins_t now;
    macro_pins_t last;
    logic [6:0]  read_row;
    logic [6:0]  write_row;
    logic [7:0]  wide_write;
    logic [7:0]  int_write;

    // Shared address pins
    read_row  = pins_now[bank][0][MACRO_WIDE].read_row;
    write_row = pins_now[bank][0][MACRO_WIDE].write_row;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [6:0] row_mask;
        now = pins_now[bank][lane][kind];
        row_mask = kind == MACRO_WIDE ? 7'h7f : 7'h1f;
        if ((now.read_row & row_mask) !== (read_row & row_mask) ||
            (now.write_row & row_mask) !== (write_row & row_mask)) begin
          miss($sformatf("bank %0d lane %0d: row pins differ from lane 0", bank, lane));
        end
      end
      wide_write[lane] = pins_now[bank][lane][MACRO_WIDE].write_enable;
      int_write[lane]  = pins_now[bank][lane][MACRO_INT].write_enable;
      if (wide_write[lane] && int_write[lane]) begin
        miss($sformatf("bank %0d lane %0d: both regions written at once", bank, lane));
      end
    end

    // Port gate: the read row moves only at an edge with op_valid
    last = pins_last[bank][0][MACRO_WIDE];
    if (read_row !== last.read_row && !port_op(bank, judged)) begin
      miss($sformatf("bank %0d: read row moved from %0d to %0d with no operation at the port", bank,
                     last.read_row, read_row));
    end

    // Write stage gate: the write row moves only with a write
    if (write_row !== last.write_row && wide_write == 8'd0 && int_write == 8'd0) begin
      miss($sformatf("bank %0d: write row moved from %0d to %0d with no write", bank, last.write_row,
                     write_row));
    end

    // Result gates: a lane's write data changes only with its write
    for (int lane = 0; lane < LANES; lane++) begin
      now  = pins_now[bank][lane][MACRO_WIDE];
      last = pins_last[bank][lane][MACRO_WIDE];
      if (now.write_data !== last.write_data && !wide_write[lane] && !int_write[lane]) begin
        miss($sformatf("bank %0d lane %0d: write data changed with no write", bank, lane));
      end
    end
    edges_checked[bank]++;
  endtask

  // Every gate is open while the bank is in reset, so the port row moves
  // through the read and write stages: after each reset edge with two more
  // before it, the write row equals the read row of two edges earlier.
  task automatic check_reset(int bank);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        macro_pins_t now;
        logic [6:0]  row_mask;
        now = pins_now[bank][lane][kind];
        row_mask = kind == MACRO_WIDE ? 7'h7f : 7'h1f;
        if (now.write_row !== (read_rows[bank][2] & row_mask)) begin
          miss($sformatf("bank %0d lane %0d: in reset the %s write row is %0d, not %0d, the read row two edges before",
                         bank, lane, kind_name(kind), now.write_row, read_rows[bank][2] & row_mask));
        end
        if (now.read_enable !== 1'b0 || now.write_enable !== 1'b0) begin
          miss($sformatf("bank %0d lane %0d: enable asserted in reset", bank, lane));
        end
      end
    end
    reset_checks[bank]++;
  endtask

  // --------------------------------------------------------------------------
  // Edge loop
  // --------------------------------------------------------------------------

  // Ports were sampled at the falling edge before this rising edge, so they
  // hold what the bank takes now. Pins were sampled at the same time, so they
  // show the edge before this one, which is the edge judged. The rules of
  // normal operation start at the bank's first reset edge, since the
  // pipeline holds random state until then, and rest while it is in reset.
  always @(posedge clk) begin
    longint judged;
    judged = edge_number - 1;

    for (int bank = 0; bank < BANKS; bank++) begin
      valid_at[bank][edge_number % HISTORY] = port_valid[bank];
      reset_at[bank][edge_number % HISTORY] = port_reset[bank];
      read_rows[bank][2] = read_rows[bank][1];
      read_rows[bank][1] = read_rows[bank][0];
      read_rows[bank][0] = pins_now[bank][0][MACRO_WIDE].read_row;

      if (judged >= 0 && in_reset(bank, judged)) begin
        armed[bank] = 1'b1;
        if (in_reset(bank, judged - 1) && in_reset(bank, judged - 2)) begin
          check_reset(bank);
        end
      end else if (armed[bank]) begin
        check_bank(bank, judged);
      end
    end

    edge_number++;
  end

  // --------------------------------------------------------------------------
  // Census
  // --------------------------------------------------------------------------

  // Every bank and register file found once, and every bank checked in and
  // out of reset
  final begin
    int macros;
    macros = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (banks_found[bank] != 1) begin
        miss($sformatf("bank %0d found %0d times", bank, banks_found[bank]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind < 2; kind++) begin
          if (macros_found[bank][lane][kind] == 1) begin
            macros++;
          end else begin
            miss($sformatf("bank %0d lane %0d: %s register file found %0d times", bank, lane, kind_name(kind),
                           macros_found[bank][lane][kind]));
          end
        end
      end
      if (edges_checked[bank] == 0 || reset_checks[bank] == 0) begin
        miss($sformatf("bank %0d: %0d edges and %0d reset edges checked", bank, edges_checked[bank],
                       reset_checks[bank]));
      end
    end
    if (misses == 0) begin
      $display("GATE RULES PASS banks %0d register files %0d edges %0d reset edges %0d", BANKS, macros,
               edges_checked[0] + edges_checked[1] + edges_checked[2] + edges_checked[3],
               reset_checks[0] + reset_checks[1] + reset_checks[2] + reset_checks[3]);
    end else begin
      $display("GATE RULES FAIL %0d misses", misses);
    end
  end

endmodule
