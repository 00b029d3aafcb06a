// ============================================================================
// arf_bank_monitor.sv : bank clock gate rules at the register file pins
// ============================================================================

module arf_bank_monitor (
  input logic clk,
  input logic rst_n
);

  import arf_macro_pins_pkg::*;

  // Edges from a low sample of rst_n to the bank's reset edge
  localparam int BANK_RESET_DELAY = 4;

  typedef struct {
    int     bank;
    int     row;
    longint edge_number;
  } row_change_t;

  longint      edge_number = 0;
  bit          low_samples [8];
  bit          armed = 1'b0;
  logic [6:0]  read_rows [BANKS][3];
  longint      edges_checked [BANKS];
  longint      reset_checks [BANKS];
  row_change_t row_changes [BANKS][$];
  row_change_t unexplained[$];

  function automatic void miss(string reason);
    $display("BENCH FAIL bank pins: %s (clk edge %0d, %0.3f ns)", reason, edge_number, $realtime);
    $finish;
  endfunction

  function automatic string kind_name(int kind);
    if (kind == MACRO_WIDE) return "wide";
    return "integer";
  endfunction

  // Read row moves with no read and no clear after them. The testbench
  // matches each with an accepted request that reached the bank empty.
  function automatic bit unexplained_move(output int bank, output int row);
    row_change_t change;
    if (unexplained.size() == 0) return 1'b0;
    change = unexplained.pop_front();
    bank = change.bank;
    row  = change.row;
    return 1'b1;
  endfunction

  // Every register file found once, and every bank checked, in and out of reset
  function automatic string census();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind < 2; kind++) begin
          if (macros_found[bank][lane][kind] != 1) begin
            return $sformatf("bank %0d lane %0d: %s register file found %0d times", bank, lane,
                             kind_name(kind), macros_found[bank][lane][kind]);
          end
        end
      end
      if (edges_checked[bank] == 0 || reset_checks[bank] == 0) begin
        return $sformatf("bank %0d: %0d edges and %0d resets checked", bank, edges_checked[bank],
                         reset_checks[bank]);
      end
    end
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Rules of one bank at one edge
  // --------------------------------------------------------------------------

  task automatic check_bank(int bank);
    macro_pins_t now;
    macro_pins_t last;
    logic [6:0]  read_row;
    logic [6:0]  write_row;
    logic [7:0]  any_read;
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
        if ((now.read_row & row_mask) != (read_row & row_mask) ||
            (now.write_row & row_mask) != (write_row & row_mask)) begin
          miss($sformatf("bank %0d lane %0d: row pins differ from lane 0", bank, lane));
        end
      end
      any_read[lane]   = pins_now[bank][lane][MACRO_WIDE].read_enable ||
                         pins_now[bank][lane][MACRO_INT].read_enable;
      wide_write[lane] = pins_now[bank][lane][MACRO_WIDE].write_enable;
      int_write[lane]  = pins_now[bank][lane][MACRO_INT].write_enable;
      if (wide_write[lane] && int_write[lane]) begin
        miss($sformatf("bank %0d lane %0d: both regions written at once", bank, lane));
      end
    end

    // Port gate: the read row moves only for an operation. A clear reads
    // nothing and writes every lane of its region two edges later.
    last = pins_last[bank][0][MACRO_WIDE];
    if (read_row != last.read_row && any_read == 8'd0) begin
      row_changes[bank].push_back('{bank, int'(read_row), edge_number});
    end
    while (row_changes[bank].size() > 0 && row_changes[bank][0].edge_number <= edge_number - 2) begin
      row_change_t change;
      change = row_changes[bank].pop_front();
      if (change.edge_number == edge_number - 2 && (wide_write == 8'hff || int_write == 8'hff) &&
          write_row == change.row[6:0]) begin
        continue;
      end
      unexplained.push_back(change);
    end

    // Write stage gate: the write row moves only with a write
    if (write_row != last.write_row && wide_write == 8'd0 && int_write == 8'd0) begin
      miss($sformatf("bank %0d: write row moved from %0d to %0d with no write", bank, last.write_row,
                     write_row));
    end

    // Result gates: a lane's write data changes only with its write
    for (int lane = 0; lane < LANES; lane++) begin
      now  = pins_now[bank][lane][MACRO_WIDE];
      last = pins_last[bank][lane][MACRO_WIDE];
      if (now.write_data != last.write_data && !wide_write[lane] && !int_write[lane]) begin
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
        if (now.write_row != (read_rows[bank][2] & row_mask)) begin
          miss($sformatf("bank %0d lane %0d: in reset the %s write row is %0d, not %0d, the read row two edges before",
                         bank, lane, kind_name(kind), now.write_row, read_rows[bank][2] & row_mask));
        end
        if (now.read_enable || now.write_enable) begin
          miss($sformatf("bank %0d lane %0d: enable asserted in reset", bank, lane));
        end
      end
    end
    reset_checks[bank]++;
  endtask

  // --------------------------------------------------------------------------
  // Edge loop
  // --------------------------------------------------------------------------

  // The bank's reset register follows the top's reset synchronizer and reset
  // register, so the bank is in reset at each edge that comes four edges after
  // a low sample of rst_n.
  function automatic bit bank_in_reset(longint edge_at);
    if (edge_at - BANK_RESET_DELAY < 0) return 1'b0;
    return low_samples[(edge_at - BANK_RESET_DELAY) % 8];
  endfunction

  // Pins were sampled at the falling edge before this rising edge, so each
  // check judges the edge before this one. The rules of normal operation
  // start at the bank's first reset edge, since the pipeline holds random
  // state until then, and rest while the bank is in reset.
  always @(posedge clk) begin
    longint judged;
    judged = edge_number - 1;

    for (int bank = 0; bank < BANKS; bank++) begin
      read_rows[bank][2] = read_rows[bank][1];
      read_rows[bank][1] = read_rows[bank][0];
      read_rows[bank][0] = pins_now[bank][0][MACRO_WIDE].read_row;
    end

    if (judged >= 0 && bank_in_reset(judged)) begin
      armed = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        row_changes[bank].delete();
        if (bank_in_reset(judged - 1) && bank_in_reset(judged - 2)) begin
          check_reset(bank);
        end
      end
    end else if (armed) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        check_bank(bank);
      end
    end

    low_samples[edge_number % 8] = !rst_n;
    edge_number++;
  end

endmodule
