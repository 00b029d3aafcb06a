// ============================================================================
// latency_tb.sv : writeback read latency to the staging write
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int ROW_SPACING = 2;
  localparam int WATCHDOG    = 2000;
  localparam int QUEUE_ROWS  = 128;
  localparam int COUNTS [2]  = '{1, 64};

  int limit  = 8;
  bit failed = 1'b0;

  // ==========================================================================
  // Clocks, resets and DUT
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk  = ~clk;
  always #5.0 pclk = ~pclk;

  logic         wbreq_valid  = 1'b0;
  logic         wbreq_ready;
  logic [8:0]   wbreq_base   = 9'd0;
  logic [8:0]   wbreq_stride = 9'd0;
  logic [6:0]   wbreq_count  = 7'd0;
  logic         wbreq_mode   = 1'b0;

  logic         wbrow_valid;
  logic         wbrow_ready  = 1'b0;
  logic [255:0] wbrow_data;
  logic         wbrow_last;

  logic         acc0_ready;
  logic         acc1_ready;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [19:0]  scan_out;

  geoduck_arf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .acc0_valid   (1'b0),
    .acc0_ready   (acc0_ready),
    .acc0_index   (9'd0),
    .acc0_mode    (1'b0),
    .acc0_mask    (8'd0),
    .acc0_addend  (512'd0),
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
    .wbreq_mode   (wbreq_mode),
    .wbrow_valid  (wbrow_valid),
    .wbrow_ready  (wbrow_ready),
    .wbrow_data   (wbrow_data),
    .wbrow_last   (wbrow_last),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'd0),
    .pwdata       (32'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Staging write monitor
  // ==========================================================================

  // Both staging macros, with their pins sampled as the clock rises
  logic [1:0]      ram_write;
  logic [1:0][5:0] ram_address;

  assign ram_write[0]   = dut.u_staging_queue.g_buffer[0].u_ram.u_macro.ce_in
                        & dut.u_staging_queue.g_buffer[0].u_ram.u_macro.we_in;
  assign ram_write[1]   = dut.u_staging_queue.g_buffer[1].u_ram.u_macro.ce_in
                        & dut.u_staging_queue.g_buffer[1].u_ram.u_macro.we_in;
  assign ram_address[0] = dut.u_staging_queue.g_buffer[0].u_ram.u_macro.addr_in;
  assign ram_address[1] = dut.u_staging_queue.g_buffer[1].u_ram.u_macro.addr_in;

  longint edge_number = 0;
  longint handshake_edge = -1;
  int     rows_written = 0;
  int     slot = 0;
  longint write_edges [$];

  always @(posedge clk) begin
    edge_number++;

    if (wbreq_valid && wbreq_ready) begin
      handshake_edge = edge_number;
    end

    if (ram_write == 2'b11) begin
      error($sformatf("both staging buffers written at edge %0d", edge_number));
    end

    if (ram_write != 2'b00) begin
      // Slot s of the queue is buffer s[0], address s[6:1]
      if (ram_write != (2'b01 << slot[0]) || ram_address[slot[0]] != 6'(slot >> 1)) begin
        error($sformatf("row %0d written to buffer %0d address %0d, expected buffer %0d address %0d",
                        rows_written, ram_write[1], ram_address[ram_write[1]], slot[0], slot >> 1));
      end
      write_edges.push_back(edge_number);
      rows_written++;
      slot = (slot + 1) % QUEUE_ROWS;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void error(string message);
    $display("ERROR %s", message);
    failed = 1'b1;
  endfunction

  // Send one request and return the handshake-to-first-write edge count
  task automatic measure(input int bank, input int count, input bit mode, output int latency);
    int     watchdog;
    longint first_write;
    int     spacing_min;
    int     spacing_max;
    string  mode_name;

    mode_name = mode ? "integer" : "wide";
    latency   = -1;

    @(negedge clk);
    watchdog = 0;
    while (!wbreq_ready && watchdog < WATCHDOG) begin
      @(negedge clk);
      watchdog++;
    end
    if (!wbreq_ready) begin
      error($sformatf("wbreq_ready low for %0d cycles before bank %0d", WATCHDOG, bank));
      return;
    end

    write_edges.delete();
    rows_written   = 0;
    handshake_edge = -1;

    // Request
    wbreq_valid  = 1'b1;
    wbreq_base   = 9'(bank);
    wbreq_stride = 9'd4;
    wbreq_count  = 7'(count);
    wbreq_mode   = mode;
    do @(negedge clk); while (handshake_edge < 0);
    wbreq_valid  = 1'b0;

    // Drain
    watchdog = 0;
    while (!(wbrow_valid && wbrow_ready && wbrow_last) && watchdog < WATCHDOG) begin
      @(negedge clk);
      watchdog++;
    end
    repeat (4) @(negedge clk);

    if (write_edges.size() == 0) begin
      error($sformatf("no staging write for bank %0d count %0d mode %s", bank, count, mode_name));
      return;
    end
    if (write_edges.size() != count) begin
      error($sformatf("%0d staging writes for bank %0d count %0d mode %s",
                      write_edges.size(), bank, count, mode_name));
    end

    first_write = write_edges[0];
    latency     = int'(first_write - handshake_edge);
    $display("LATENCY bank=%0d count=%0d mode=%s edges=%0d", bank, count, mode_name, latency);

    // Row spacing
    if (count > 1) begin
      spacing_min = WATCHDOG;
      spacing_max = 0;
      for (int row = 1; row < write_edges.size(); row++) begin
        int spacing = int'(write_edges[row] - write_edges[row - 1]);
        if (spacing < spacing_min) spacing_min = spacing;
        if (spacing > spacing_max) spacing_max = spacing;
      end
      $display("SPACING bank=%0d count=%0d mode=%s rows=%0d min=%0d max=%0d",
               bank, count, mode_name, write_edges.size(), spacing_min, spacing_max);
      if (spacing_min != ROW_SPACING || spacing_max != ROW_SPACING) begin
        error($sformatf("rows of bank %0d count %0d mode %s written %0d to %0d cycles apart, expected %0d",
                        bank, count, mode_name, spacing_min, spacing_max, ROW_SPACING));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    automatic int latency;
    automatic int worst = -1;

    void'($value$plusargs("limit=%d", limit));

    // Reset
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wbrow_ready = 1'b1;

    // Sweep
    for (int mode = 0; mode < 2; mode++) begin
      for (int bank = 0; bank < 4; bank++) begin
        foreach (COUNTS[index]) begin
          measure(bank, COUNTS[index], 1'(mode), latency);
          if (latency > worst) worst = latency;
        end
      end
    end

    // Verdict
    $display("FIGURE writeback_latency_cycles %0d", worst);
    if (worst < 0) error("no latency measured");
    if (worst > limit) error($sformatf("latency %0d above the limit of %0d", worst, limit));
    if (failed) begin
      $display("LATENCY FAIL worst %0d limit %0d", worst, limit);
      $fatal(1, "latency check failed");
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
