// ============================================================================
// arf_apb_port.sv : APB slave interface on pclk
// ============================================================================

module arf_apb_port (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [9:0]  paddr_word,
  input  logic [24:0] pwdata_field,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Handshake to the core
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [24:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic        reset_sync_n;
  logic        apb_rst_n;
  logic        ack_release;
  logic        apb_run;
  logic        ack_sync;
  logic        start;
  logic        finish;
  logic        ready_q;
  logic        command_clk;
  logic        response_load;
  logic        response_clk;
  logic [31:0] rdata_q;
  logic        error_q;

  // ==========================================================================
  // Reset
  // ==========================================================================

  arf_reset_sync u_reset_sync (
    .clk         (pclk),
    .test_mode   (test_mode),
    .rst_n_async (presetn),
    .rst_n_sync  (reset_sync_n)
  );

  // The run flag rises two edges after the registered reset, once the
  // acknowledge synchronizer shows the core's real acknowledge again
  always_ff @(posedge pclk) begin
    if (!reset_sync_n) begin
      apb_rst_n   <= 1'b0;
      ack_release <= 1'b0;
      apb_run     <= 1'b0;
    end else begin
      apb_rst_n   <= 1'b1;
      ack_release <= apb_rst_n;
      apb_run     <= ack_release;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  arf_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  // A new request waits until the core has dropped the previous acknowledge
  assign start  = apb_run & psel & !request & !ready_q & !ack_sync;
  assign finish = request & ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request <= start | (request & !ack_sync);
      ready_q <= finish & psel & penable;
    end
  end

  // ==========================================================================
  // Command capture
  // ==========================================================================

  arf_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  // The command has no reset because the core may still sample it across an
  // APB reset
  always_ff @(posedge command_clk) begin
    request_addr  <= paddr_word;
    request_write <= pwrite;
    request_wdata <= pwdata_field;
  end

  // ==========================================================================
  // Response capture
  // ==========================================================================

  assign response_load = finish | !apb_rst_n;

  arf_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!apb_rst_n) begin
      rdata_q <= '0;
      error_q <= 1'b0;
    end else begin
      rdata_q <= response_rdata;
      error_q <= response_error;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign pready  = ready_q & apb_run;
  assign pslverr = error_q & pready;
  assign prdata  = rdata_q;

endmodule
