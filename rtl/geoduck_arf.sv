// ============================================================================
// geoduck_arf.sv : accumulator register file top level
// ============================================================================

module geoduck_arf #(
  parameter int WB_CONVERTERS = 4
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Accumulate port 0
  input  logic         acc0_valid,
  output logic         acc0_ready,
  input  logic [8:0]   acc0_index,
  input  logic         acc0_mode,
  input  logic [7:0]   acc0_mask,
  input  logic [511:0] acc0_addend,

  // Accumulate port 1
  input  logic         acc1_valid,
  output logic         acc1_ready,
  input  logic [8:0]   acc1_index,
  input  logic         acc1_mode,
  input  logic [7:0]   acc1_mask,
  input  logic [511:0] acc1_addend,

  // Writeback request
  input  logic         wbreq_valid,
  output logic         wbreq_ready,
  input  logic [8:0]   wbreq_base,
  input  logic [8:0]   wbreq_stride,
  input  logic [6:0]   wbreq_count,
  input  logic         wbreq_mode,

  // Writeback rows
  output logic         wbrow_valid,
  input  logic         wbrow_ready,
  output logic [255:0] wbrow_data,
  output logic         wbrow_last,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Top chains 0 to 3 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int BEATS = (8 + WB_CONVERTERS - 1) / WB_CONVERTERS;

  // Reset and configuration
  logic                        core_rst_n;
  logic                        core_run;
  logic [1:0]                  cfg_round_mode;
  logic [6:0]                  cfg_fp_scale;
  logic [8:0]                  cfg_wide_lower;
  logic [8:0]                  cfg_wide_upper;
  logic [6:0]                  cfg_int_lower;
  logic [6:0]                  cfg_int_upper;
  logic                        clear_request;
  logic                        clear_region;
  logic                        clear_accept;
  logic                        clear_busy;
  logic                        acc_oob_event;
  logic                        wb_oob_event;

  // Accumulate buffers
  logic [1:0][3:0]             head_request;
  logic [1:0][6:0]             head_row;
  logic [1:0]                  head_mode;
  logic [1:0][7:0]             head_mask;
  logic [1:0][511:0]           head_addend;
  logic [1:0]                  head_grant;
  logic [1:0]                  port_oob_event;
  logic [1:0]                  port_push;
  logic [1:0]                  port_pop;
  logic [1:0][1:0]             port_held;
  logic [1:0]                  port_first_valid;
  logic [1:0][9:0]             port_first_key;
  logic [1:0]                  port_second_valid;
  logic [1:0][9:0]             port_second_key;

  // Clear walk
  logic                        accept_stop;
  logic                        accept_one;
  logic                        walk_active;
  logic [3:0]                  walk_bank;
  logic                        walk_region;
  logic [6:0]                  walk_row;

  // Writeback reads
  logic                        read_fire;
  logic [3:0]                  read_bank;
  logic [6:0]                  read_row;
  logic                        read_mode;
  logic                        read_last;
  logic                        read_oob;
  logic                        queue_launch;

  // Bank pins
  logic [3:0][1:0]             bank_grant;
  logic [3:0]                  op_valid;
  logic [3:0][1:0]             op_kind;
  logic [3:0]                  op_region;
  logic [3:0][6:0]             op_row;
  logic [3:0][7:0]             op_mask;
  logic [3:0][511:0]           op_addend;
  logic [3:0]                  ret_valid;
  logic [3:0][511:0]           ret_data;

  // Conversion
  logic                        beat_valid;
  logic [BEATS-1:0]            beat_select;
  logic                        row_mode;
  logic                        row_last;
  logic                        row_zero;
  logic [1:0]                  row_round_mode;
  logic [6:0]                  row_fp_scale;
  logic [WB_CONVERTERS*64-1:0] beat_lanes;
  logic                        row_valid;
  logic                        row_done_last;
  logic [255:0]                row_data;

  // Staging queue to row output
  logic                        queue_valid;
  logic                        queue_last;
  logic [255:0]                queue_data;
  logic                        output_accept;

  // ==========================================================================
  // Reset and APB
  // ==========================================================================

  arf_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .core_run   (core_run)
  );

  arf_apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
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

  // ==========================================================================
  // Accumulate ports
  // ==========================================================================

  arf_skid_buffer u_skid0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (core_run),
    .test_mode    (test_mode),
    .in_valid     (acc0_valid),
    .in_ready     (acc0_ready),
    .in_index     (acc0_index),
    .in_mode      (acc0_mode),
    .in_mask      (acc0_mask),
    .in_addend    (acc0_addend),
    .wide_lower   (cfg_wide_lower),
    .wide_upper   (cfg_wide_upper),
    .int_lower    (cfg_int_lower),
    .int_upper    (cfg_int_upper),
    .head_request (head_request[0]),
    .head_row     (head_row[0]),
    .head_mode    (head_mode[0]),
    .head_mask    (head_mask[0]),
    .head_addend  (head_addend[0]),
    .head_grant   (head_grant[0]),
    .oob_event    (port_oob_event[0]),
    .accept_stop  (accept_stop),
    .accept_one   (accept_one),
    .push         (port_push[0]),
    .pop          (port_pop[0]),
    .held         (port_held[0]),
    .first_valid  (port_first_valid[0]),
    .first_key    (port_first_key[0]),
    .second_valid (port_second_valid[0]),
    .second_key   (port_second_key[0])
  );

  arf_skid_buffer u_skid1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (core_run),
    .test_mode    (test_mode),
    .in_valid     (acc1_valid),
    .in_ready     (acc1_ready),
    .in_index     (acc1_index),
    .in_mode      (acc1_mode),
    .in_mask      (acc1_mask),
    .in_addend    (acc1_addend),
    .wide_lower   (cfg_wide_lower),
    .wide_upper   (cfg_wide_upper),
    .int_lower    (cfg_int_lower),
    .int_upper    (cfg_int_upper),
    .head_request (head_request[1]),
    .head_row     (head_row[1]),
    .head_mode    (head_mode[1]),
    .head_mask    (head_mask[1]),
    .head_addend  (head_addend[1]),
    .head_grant   (head_grant[1]),
    .oob_event    (port_oob_event[1]),
    .accept_stop  (accept_stop),
    .accept_one   (accept_one),
    .push         (port_push[1]),
    .pop          (port_pop[1]),
    .held         (port_held[1]),
    .first_valid  (port_first_valid[1]),
    .first_key    (port_first_key[1]),
    .second_valid (port_second_valid[1]),
    .second_key   (port_second_key[1])
  );

  assign acc_oob_event = |port_oob_event;

  // ==========================================================================
  // Clear walk and writeback sequencer
  // ==========================================================================

  arf_clear_walker u_clear_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .clear_request (clear_request),
    .clear_region  (clear_region),
    .clear_accept  (clear_accept),
    .clear_busy    (clear_busy),
    .accept_stop   (accept_stop),
    .accept_one    (accept_one),
    .wide_lower    (cfg_wide_lower),
    .wide_upper    (cfg_wide_upper),
    .int_lower     (cfg_int_lower),
    .int_upper     (cfg_int_upper),
    .port0_held    (port_held[0]),
    .port1_held    (port_held[1]),
    .port0_push    (port_push[0]),
    .port1_push    (port_push[1]),
    .port0_pop     (port_pop[0]),
    .port1_pop     (port_pop[1]),
    .walk_active   (walk_active),
    .walk_bank     (walk_bank),
    .walk_region   (walk_region),
    .walk_row      (walk_row)
  );

  arf_wb_sequencer #(
    .CONVERTERS (WB_CONVERTERS)
  ) u_wb_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .run                (core_run),
    .test_mode          (test_mode),
    .req_valid          (wbreq_valid),
    .req_ready          (wbreq_ready),
    .req_base           (wbreq_base),
    .req_stride         (wbreq_stride),
    .req_count          (wbreq_count),
    .req_mode           (wbreq_mode),
    .wide_lower         (cfg_wide_lower),
    .wide_upper         (cfg_wide_upper),
    .int_lower          (cfg_int_lower),
    .int_upper          (cfg_int_upper),
    .port0_held         (port_held[0]),
    .port1_held         (port_held[1]),
    .port0_pop          (port_pop[0]),
    .port1_pop          (port_pop[1]),
    .port0_first_valid  (port_first_valid[0]),
    .port0_first_key    (port_first_key[0]),
    .port0_second_valid (port_second_valid[0]),
    .port0_second_key   (port_second_key[0]),
    .port1_first_valid  (port_first_valid[1]),
    .port1_first_key    (port_first_key[1]),
    .port1_second_valid (port_second_valid[1]),
    .port1_second_key   (port_second_key[1]),
    .port_request       (head_request[0] | head_request[1]),
    .walk_active        (walk_active),
    .queue_launch       (queue_launch),
    .read_fire          (read_fire),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_mode          (read_mode),
    .read_last          (read_last),
    .read_oob           (read_oob),
    .oob_event          (wb_oob_event)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    arf_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .walk_active   (walk_active),
      .clear_valid   (walk_active & walk_bank[bank]),
      .clear_region  (walk_region),
      .clear_row     (walk_row),
      .read_valid    (read_bank[bank]),
      .read_region   (read_mode),
      .read_row      (read_row),
      .port0_request (head_request[0][bank]),
      .port0_mode    (head_mode[0]),
      .port0_row     (head_row[0]),
      .port0_mask    (head_mask[0]),
      .port0_addend  (head_addend[0]),
      .port0_grant   (bank_grant[bank][0]),
      .port1_request (head_request[1][bank]),
      .port1_mode    (head_mode[1]),
      .port1_row     (head_row[1]),
      .port1_mask    (head_mask[1]),
      .port1_addend  (head_addend[1]),
      .port1_grant   (bank_grant[bank][1]),
      .op_valid      (op_valid[bank]),
      .op_kind       (op_kind[bank]),
      .op_region     (op_region[bank]),
      .op_row        (op_row[bank]),
      .op_mask       (op_mask[bank]),
      .op_addend     (op_addend[bank])
    );
  end

  assign head_grant[0] = bank_grant[0][0] | bank_grant[1][0] | bank_grant[2][0] | bank_grant[3][0];
  assign head_grant[1] = bank_grant[0][1] | bank_grant[1][1] | bank_grant[2][1] | bank_grant[3][1];

  // Chains 4b+4 to 4b+7 pass through bank b
  arf_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid[0]),
    .op_kind   (op_kind[0]),
    .op_region (op_region[0]),
    .op_row    (op_row[0]),
    .op_mask   (op_mask[0]),
    .op_addend (op_addend[0]),
    .ret_valid (ret_valid[0]),
    .ret_data  (ret_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  arf_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid[1]),
    .op_kind   (op_kind[1]),
    .op_region (op_region[1]),
    .op_row    (op_row[1]),
    .op_mask   (op_mask[1]),
    .op_addend (op_addend[1]),
    .ret_valid (ret_valid[1]),
    .ret_data  (ret_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  arf_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid[2]),
    .op_kind   (op_kind[2]),
    .op_region (op_region[2]),
    .op_row    (op_row[2]),
    .op_mask   (op_mask[2]),
    .op_addend (op_addend[2]),
    .ret_valid (ret_valid[2]),
    .ret_data  (ret_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  arf_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_valid  (op_valid[3]),
    .op_kind   (op_kind[3]),
    .op_region (op_region[3]),
    .op_row    (op_row[3]),
    .op_mask   (op_mask[3]),
    .op_addend (op_addend[3]),
    .ret_valid (ret_valid[3]),
    .ret_data  (ret_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  // Top chains, tied off until stitching
  assign scan_out[3:0] = 4'd0;

  // ==========================================================================
  // Writeback datapath
  // ==========================================================================

  arf_return_mux #(
    .CONVERTERS (WB_CONVERTERS)
  ) u_return_mux (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .read_fire      (read_fire),
    .read_mode      (read_mode),
    .read_last      (read_last),
    .read_oob       (read_oob),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .round_mode     (cfg_round_mode),
    .fp_scale       (cfg_fp_scale),
    .beat_valid     (beat_valid),
    .beat_select    (beat_select),
    .row_mode       (row_mode),
    .row_last       (row_last),
    .row_zero       (row_zero),
    .row_round_mode (row_round_mode),
    .row_fp_scale   (row_fp_scale),
    .beat_lanes     (beat_lanes)
  );

  arf_row_assembly #(
    .CONVERTERS (WB_CONVERTERS)
  ) u_row_assembly (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid),
    .beat_select    (beat_select),
    .row_mode       (row_mode),
    .row_last       (row_last),
    .row_zero       (row_zero),
    .row_round_mode (row_round_mode),
    .row_fp_scale   (row_fp_scale),
    .beat_lanes     (beat_lanes),
    .out_valid      (row_valid),
    .out_last       (row_done_last),
    .out_data       (row_data)
  );

  arf_staging_queue u_staging_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .in_valid   (row_valid),
    .in_last    (row_done_last),
    .in_data    (row_data),
    .out_valid  (queue_valid),
    .out_last   (queue_last),
    .out_data   (queue_data),
    .out_accept (output_accept),
    .launch     (queue_launch)
  );

  arf_row_output u_row_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .in_valid    (queue_valid),
    .in_last     (queue_last),
    .in_data     (queue_data),
    .in_accept   (output_accept),
    .wbrow_valid (wbrow_valid),
    .wbrow_ready (wbrow_ready),
    .wbrow_last  (wbrow_last),
    .wbrow_data  (wbrow_data)
  );

endmodule
