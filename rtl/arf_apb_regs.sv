// ============================================================================
// arf_apb_regs.sv : APB register block across pclk and clk
// ============================================================================

module arf_apb_regs (
  // APB on pclk
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // paddr[1:0] and pwdata[31:25] belong to no register field
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side on clk
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [1:0]  cfg_round_mode,
  output logic [6:0]  cfg_fp_scale,
  output logic [8:0]  cfg_wide_lower,
  output logic [8:0]  cfg_wide_upper,
  output logic [6:0]  cfg_int_lower,
  output logic [6:0]  cfg_int_upper,
  output logic        clear_request,
  output logic        clear_region,
  input  logic        clear_accept,
  input  logic        clear_busy,
  input  logic        acc_oob_event,
  input  logic        wb_oob_event
);

  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [24:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  arf_apb_port u_port (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr_word     (paddr[11:2]),
    .pwdata_field   (pwdata[24:0]),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  arf_apb_core u_core (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .cfg_round_mode (cfg_round_mode),
    .cfg_fp_scale   (cfg_fp_scale),
    .cfg_wide_lower (cfg_wide_lower),
    .cfg_wide_upper (cfg_wide_upper),
    .cfg_int_lower  (cfg_int_lower),
    .cfg_int_upper  (cfg_int_upper),
    .clear_request  (clear_request),
    .clear_region   (clear_region),
    .clear_accept   (clear_accept),
    .clear_busy     (clear_busy),
    .acc_oob_event  (acc_oob_event),
    .wb_oob_event   (wb_oob_event)
  );

endmodule
