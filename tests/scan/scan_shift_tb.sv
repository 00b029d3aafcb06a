// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  `include "scan_shift_setup.svh"

  localparam realtime PERIOD     = 10.0;
  localparam int      MIN_WINDOW = 32;
  localparam int      RUN_MAX    = 48;
  localparam int      CYCLES     = CLK_CYCLES > PCLK_CYCLES ? CLK_CYCLES : PCLK_CYCLES;

  int seed = 1;

  // ==========================================================================
  // Chains and DUT
  // ==========================================================================

  logic              clk     = 1'b0;
  logic              pclk    = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit traced   [CHAINS];
  int length   [CHAINS];
  bit inverted [CHAINS];
  bit on_pclk  [CHAINS];
  int window   [CHAINS];
  int run_left [CHAINS];

  bit   shifted_in  [CHAINS][CYCLES];
  logic shifted_out [CHAINS][CYCLES];

  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The input holds each value for a random run of 1 to RUN_MAX cycles.
  // Random bits every cycle would only cost run time, because in shift
  // mode every register that toggles drives its whole functional cone.
  function automatic bit next_bit(input int c);
    if (run_left[c] == 0) begin
      run_left[c] = 1 + ($unsigned($random(seed)) % RUN_MAX);
      scan_in[c]  = ~scan_in[c];
    end
    run_left[c]--;
    return scan_in[c];
  endfunction

  // Inputs change and outputs are sampled half a period after the active
  // edge. A chain's input holds still once its window is recorded.
  task automatic shift(input bit pclk_domain, input int cycles);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_pclk[c] == pclk_domain && t < window[c]) begin
          shifted_out[c][t] = scan_out[c];
          shifted_in[c][t]  = next_bit(c);
        end
      end
      #(PERIOD / 2);
      if (pclk_domain) pclk = 1'b1;
      else             clk  = 1'b1;
      #(PERIOD / 2);
      pclk = 1'b0;
      clk  = 1'b0;
    end
  endtask

  // ==========================================================================
  // Match
  // ==========================================================================

  // Smallest lag and polarity at which the output repeats the input to the end
  task automatic find_lag(input int c, input int cycles, output int lag, output bit flipped);
    lag     = -1;
    flipped = 1'b0;
    for (int d = 0; d + MIN_WINDOW <= cycles && lag < 0; d++) begin
      for (int flip = 0; flip < 2 && lag < 0; flip++) begin
        bit ok = 1'b1;
        for (int t = d; t < cycles && ok; t++) begin
          if (shifted_out[c][t] !== (shifted_in[c][t - d] ^ flip[0])) ok = 1'b0;
        end
        if (ok) begin
          lag     = d;
          flipped = flip[0];
        end
      end
    end
  endtask

  function automatic string polarity(input bit flipped);
    if (flipped) return "inverting";
    return "non-inverting";
  endfunction

  function automatic int first_mismatch(input int c, input int cycles);
    for (int t = length[c]; t < cycles; t++) begin
      if (shifted_out[c][t] !== (shifted_in[c][t - length[c]] ^ inverted[c])) return t;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int    passed;
    int    failed;
    int    cycles;
    string clock;
    int    lag;
    bit    flipped;
    int    t;

    passed = 0;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    load_chains();
    for (int c = 0; c < CHAINS; c++) begin
      window[c]   = 2 * length[c] + MIN_WINDOW;
      run_left[c] = 1 + ($unsigned($random(seed)) % RUN_MAX);
      scan_in[c]  = $random(seed);
    end
    $display("SHIFT %s %0d chains, %0d clk and %0d pclk cycles", LEVEL, CHAINS, CLK_CYCLES, PCLK_CYCLES);

    // One clock at a time, so a register on the other clock stops its chain
    if (CLK_CYCLES > 0) shift(1'b0, CLK_CYCLES);
    if (PCLK_CYCLES > 0) shift(1'b1, PCLK_CYCLES);

    for (int c = 0; c < CHAINS; c++) begin
      cycles = window[c];
      clock  = on_pclk[c] ? "pclk" : "clk";

      if (!traced[c]) begin
        $display("SCAN FAIL %s chain %0d not simulated, its trace failed", LEVEL, c);
        failed++;
        continue;
      end

      find_lag(c, cycles, lag, flipped);
      if (lag == length[c] && flipped == inverted[c] && cycles - lag > length[c]) begin
        $display("SCAN PASS %s chain %0d length %0d %s %s", LEVEL, c, lag, clock, polarity(flipped));
        passed++;
      end else begin
        t = first_mismatch(c, cycles);
        if (lag < 0)
          $display("SCAN FAIL %s chain %0d traced length %0d %s, no lag matches in %0d %s cycles, first mismatch at cycle %0d",
                   LEVEL, c, length[c], polarity(inverted[c]), cycles, clock, t);
        else
          $display("SCAN FAIL %s chain %0d traced length %0d %s, seen length %0d %s",
                   LEVEL, c, length[c], polarity(inverted[c]), lag, polarity(flipped));
        failed++;
      end
    end

    $display("SCAN %s %0d passed, %0d failed", LEVEL, passed, failed);
    $finish;
  end

endmodule
