// ============================================================================
// xprop_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CLK_PERIOD    = 1.0;
  localparam realtime PCLK_PERIOD   = 10.0;
  localparam realtime PCLK_PHASE    = 3.3;
  // At power-up the core reset is held for 6 pclk cycles after presetn falls
  localparam int      RESET_CYCLES  = 60;
  localparam int      MIN_RESET     = 8;
  localparam int      PRESET_CYCLES = 4;
  localparam int      SYNC_EDGES    = 4;
  localparam int      APB_LIMIT     = 50;
  localparam int      ACCEPT_LIMIT  = 200;
  localparam int      ROW_LIMIT     = 200;
  localparam realtime WATCHDOG      = 20000.0;

  localparam logic [8:0] ACC_INDEX = 9'd5;

  // Checks start from the minimum lengths of a reset alone, so the outputs
  // are also checked while the core is still held in reset
  int reset_cycles  = RESET_CYCLES;
  int preset_cycles = PRESET_CYCLES;

  // ==========================================================================
  // Clocks, resets and DUT
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Every pclk edge falls at least 0.2 ns from a clk edge
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    #(reset_cycles * CLK_PERIOD) rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("preset_cycles=%d", preset_cycles));
    #(preset_cycles * PCLK_PERIOD) presetn = 1'b1;
  end

  logic         acc0_valid   = 1'b0;
  logic         acc0_ready;
  logic [8:0]   acc0_index   = 9'd0;
  logic [7:0]   acc0_mask    = 8'd0;
  logic [511:0] acc0_addend  = 512'd0;
  logic         acc1_ready;

  logic         wbreq_valid  = 1'b0;
  logic         wbreq_ready;
  logic [8:0]   wbreq_base   = 9'd0;
  logic [8:0]   wbreq_stride = 9'd0;
  logic [6:0]   wbreq_count  = 7'd0;

  logic         wbrow_valid;
  logic         wbrow_ready  = 1'b1;
  logic [255:0] wbrow_data;
  logic         wbrow_last;

  logic         psel         = 1'b0;
  logic         penable      = 1'b0;
  logic         pwrite       = 1'b0;
  logic [11:0]  paddr        = 12'd0;
  logic [31:0]  pwdata       = 32'd0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic [19:0]  scan_out;

  geoduck_arf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .acc0_valid   (acc0_valid),
    .acc0_ready   (acc0_ready),
    .acc0_index   (acc0_index),
    .acc0_mode    (1'b0),
    .acc0_mask    (acc0_mask),
    .acc0_addend  (acc0_addend),
    .acc1_valid   (1'b0),
    .acc1_ready   (acc1_ready),
    .acc1_index   (9'd0),
    .acc1_mode    (1'b0),
    .acc1_mask    (8'd0),
    .acc1_addend  (512'd0),
    .wbreq_valid  (wbreq_valid),
    .wbreq_ready  (wbreq_ready),
    .wbreq_base   (wbreq_base),
    .wbreq_stride (wbreq_stride),
    .wbreq_count  (wbreq_count),
    .wbreq_mode   (1'b0),
    .wbrow_valid  (wbrow_valid),
    .wbrow_ready  (wbrow_ready),
    .wbrow_data   (wbrow_data),
    .wbrow_last   (wbrow_last),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failure
  // ==========================================================================

  task automatic fail(string name);
    $display("XPROP FAIL %s %t", name, $realtime);
    $fatal(1);
  endtask

  // The monitor names each output once, at the first cycle it is unknown,
  // and the run goes on, so that one unknown output hides no other
  string reported [$];

  function automatic void check_known(string name, logic unknown);
    if (!unknown) return;
    foreach (reported[i]) begin
      if (reported[i] == name) return;
    end
    reported.push_back(name);
    $display("XPROP FAIL %s %t", name, $realtime);
  endfunction

  initial begin
    $timeformat(-9, 1, "ns", 0);
    #(WATCHDOG);
    fail("watchdog");
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Each window opens once its reset has been low for the minimum time and
  // the synchronizer has had SYNC_EDGES more edges. Chain 3 is on pclk.
  int clk_edges   = 0;
  int pclk_edges  = 0;
  bit pready_seen = 1'b0;

  always @(posedge clk)  clk_edges++;
  always @(posedge pclk) pclk_edges++;

  always @(negedge clk) begin
    if (clk_edges >= MIN_RESET + SYNC_EDGES) begin
      check_known("acc0_ready",  $isunknown(acc0_ready));
      check_known("acc1_ready",  $isunknown(acc1_ready));
      check_known("wbreq_ready", $isunknown(wbreq_ready));
      check_known("wbrow_valid", $isunknown(wbrow_valid));
      check_known("wbrow_last",  $isunknown(wbrow_last));
      check_known("wbrow_data",  wbrow_valid === 1'b1 && $isunknown(wbrow_data));
      for (int chain = 0; chain < 20; chain++) begin
        if (chain != 3) check_known($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]));
      end
    end

    if (pclk_edges >= PRESET_CYCLES + SYNC_EDGES) begin
      check_known("pready",      $isunknown(pready));
      check_known("pslverr",     $isunknown(pslverr));
      check_known("scan_out[3]", $isunknown(scan_out[3]));
      if (pready) pready_seen = 1'b1;
      check_known("prdata",      pready_seen && $isunknown(prdata));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // pready and prdata are taken as pclk rises, before the DUT updates them
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;

    @(negedge pclk);
    penable = 1'b1;

    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_LIMIT) fail("pready");
    end while (pready !== 1'b1);

    if (pslverr !== 1'b0) fail("pslverr");
    rdata = prdata;

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = 32'd0;
  endtask

  task automatic read_reset_value(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;

    apb_access(1'b0, address, 32'd0, value);
    if ($isunknown(value) || value !== expected) begin
      $display("ERROR %s at 0x%03h read 0x%08h, reset value 0x%08h", name, address, value, expected);
      fail("prdata");
    end
    $display("READ %-11s 0x%03h 0x%08h", name, address, value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Lane l of the accumulate adds l + 1 at the reset weight of 2^-32
  function automatic logic [511:0] addend_value();
    for (int lane = 0; lane < 8; lane++) begin
      addend_value[64*lane +: 64] = 64'(lane + 1) << 32;
    end
  endfunction

  // FP32 of 1.0 to 8.0
  localparam logic [255:0] ROW_EXPECTED = {
    32'h4100_0000, 32'h40E0_0000, 32'h40C0_0000, 32'h40A0_0000,
    32'h4080_0000, 32'h4040_0000, 32'h4000_0000, 32'h3F80_0000
  };

  logic [31:0] status;
  int          polls;
  int          waits;
  logic [31:0] unused;

  initial begin
    wait (rst_n && presetn);
    repeat (2 * RESET_CYCLES) @(posedge clk);

    // Reset values
    read_reset_value("CONFIG",      12'h000, 32'h0000_6000);
    read_reset_value("WIDE_BOUNDS", 12'h004, 32'h01FF_0000);
    read_reset_value("INT_BOUNDS",  12'h008, 32'h007F_0000);
    read_reset_value("CLEAR",       12'h00C, 32'h0000_0000);
    read_reset_value("STATUS",      12'h010, 32'h0000_0000);

    // Accumulators have no reset, so the wide region is cleared before use
    apb_access(1'b1, 12'h00C, 32'd0, unused);
    polls = 0;
    do begin
      apb_access(1'b0, 12'h010, 32'd0, status);
      polls++;
      if (polls > 20) fail("STATUS");
    end while (status[0] !== 1'b0);

    // One accumulate on port 0
    @(negedge clk);
    acc0_valid  = 1'b1;
    acc0_index  = ACC_INDEX;
    acc0_mask   = 8'hFF;
    acc0_addend = addend_value();
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (waits > ACCEPT_LIMIT) fail("acc0_ready");
    end while (acc0_ready !== 1'b1);
    @(negedge clk);
    acc0_valid  = 1'b0;
    acc0_index  = 9'd0;
    acc0_mask   = 8'd0;
    acc0_addend = 512'd0;

    // One-row writeback of the same index
    repeat (2) @(negedge clk);
    wbreq_valid  = 1'b1;
    wbreq_base   = ACC_INDEX;
    wbreq_stride = 9'd1;
    wbreq_count  = 7'd1;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (waits > ACCEPT_LIMIT) fail("wbreq_ready");
    end while (wbreq_ready !== 1'b1);
    @(negedge clk);
    wbreq_valid  = 1'b0;
    wbreq_base   = 9'd0;
    wbreq_stride = 9'd0;
    wbreq_count  = 7'd0;

    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (waits > ROW_LIMIT) fail("wbrow_valid");
    end while (wbrow_valid !== 1'b1);

    if (wbrow_data !== ROW_EXPECTED || wbrow_last !== 1'b1) begin
      $display("ERROR row 0x%064h last %b, expected 0x%064h last 1", wbrow_data, wbrow_last, ROW_EXPECTED);
      fail("wbrow_data");
    end
    $display("ROW index %0d 0x%064h last %b", ACC_INDEX, wbrow_data, wbrow_last);

    repeat (20) @(posedge clk);
    if (reported.size() > 0) begin
      $display("XPROP FAIL %0d outputs unknown after reset", reported.size());
      $fatal(1);
    end
    $display("XPROP PASS");
    $finish(0);
  end

endmodule
