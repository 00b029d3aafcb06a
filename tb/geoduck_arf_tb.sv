// ============================================================================
// geoduck_arf_tb.sv : self-checking top-level testbench for geoduck_arf
// ============================================================================

`timescale 1ns/1ps

module geoduck_arf_tb;

  import arf_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam longint WATCHDOG_EDGES = 100000;
  localparam longint STALL_EDGES    = 3000;
  localparam int     APB_WAIT_LIMIT = 1000;
  localparam real    DRIVE_DELAY_NS = 0.05;

  // Longest run of acc0_ready at 0 through a clear of the full wide region,
  // with nothing else running
  localparam int     CLEAR_STALL    = 128;

  // Last rows of a walk, in which each port takes one accumulate
  localparam int     CLEAR_OPEN_ROWS = 4;

  // Stall through that clear with both ports offering to one bank. Up to
  // four accumulates then wait in the two-entry skid buffers (Geoduck-ARF
  // Specification, section 5.1), the bank takes one per cycle, and each drain
  // cycle beyond the third adds one (Geoduck-ARF Interface Specification,
  // section 5).
  localparam int     SKID_ENTRIES      = 2;
  localparam int     FREE_DRAIN_CYCLES = 3;
  localparam int     SHARED_BANK_DRAIN = 2 * SKID_ENTRIES;
  localparam int     SHARED_BANK_STALL = CLEAR_STALL + SHARED_BANK_DRAIN - FREE_DRAIN_CYCLES;

  typedef enum int {
    DRIVE_MANUAL,
    DRIVE_SCRIPT,
    DRIVE_RANDOM
  } drive_mode_t;

  typedef struct {
    int           index;
    int           region;
    logic [7:0]   mask;
    logic [511:0] addend;
    int           gap;
  } acc_item_t;

  typedef struct {
    int base;
    int stride;
    int count;
    int mode;
    int gap;
  } wb_item_t;

  typedef struct {
    longint edge_no;
    int     index;
  } accept_t;

  real   period_ns      = 1.0;
  real   clk_period_ns  = 1.0;
  real   pclk_offset_ns = 3.7;
  string test_name      = "workload";
  string test_list[$];
  int    seed           = 1;
  int    wb_converters  = 4;
  bit    failed         = 1'b0;

  arf_model model;

  // ==========================================================================
  // Clocks, resets and DUT
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  logic         acc_valid  [2] = '{1'b0, 1'b0};
  logic [8:0]   acc_index  [2] = '{9'h0, 9'h0};
  logic         acc_mode   [2] = '{1'b0, 1'b0};
  logic [7:0]   acc_mask   [2] = '{8'h0, 8'h0};
  logic [511:0] acc_addend [2] = '{512'h0, 512'h0};
  logic         acc0_ready;
  logic         acc1_ready;

  logic         wbreq_valid  = 1'b0;
  logic [8:0]   wbreq_base   = 9'h0;
  logic [8:0]   wbreq_stride = 9'h0;
  logic [6:0]   wbreq_count  = 7'h0;
  logic         wbreq_mode   = 1'b0;
  logic         wbreq_ready;

  logic         wbrow_ready = 1'b0;
  logic         wbrow_valid;
  logic [255:0] wbrow_data;
  logic         wbrow_last;

  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [11:0]  paddr   = 12'h0;
  logic [31:0]  pwdata  = 32'h0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic [19:0]  scan_out;

  // Port drive. The bench tasks run in a class, and Verilator 5.046 does not
  // re-evaluate the design's continuous assignments on a write made from a
  // class method until a clock edge that they depend on, so an APB access
  // would start a pclk cycle late. Every input therefore reaches the design
  // through a copy that a module process makes 50 ps after each falling
  // clock edge, at which the bench changes its inputs.
  logic         port_rst_n                = 1'b0;
  logic         port_presetn              = 1'b0;
  logic         port_acc_valid        [2] = '{1'b0, 1'b0};
  logic [8:0]   port_acc_index        [2] = '{9'h0, 9'h0};
  logic         port_acc_mode         [2] = '{1'b0, 1'b0};
  logic [7:0]   port_acc_mask         [2] = '{8'h0, 8'h0};
  logic [511:0] port_acc_addend       [2] = '{512'h0, 512'h0};
  logic         port_wbreq_valid          = 1'b0;
  logic [8:0]   port_wbreq_base           = 9'h0;
  logic [8:0]   port_wbreq_stride         = 9'h0;
  logic [6:0]   port_wbreq_count          = 7'h0;
  logic         port_wbreq_mode           = 1'b0;
  logic         port_wbrow_ready          = 1'b0;
  logic         port_psel                 = 1'b0;
  logic         port_penable              = 1'b0;
  logic         port_pwrite               = 1'b0;
  logic [11:0]  port_paddr                = 12'h0;
  logic [31:0]  port_pwdata               = 32'h0;

  always @(negedge clk or negedge pclk) begin : port_drive
    #(DRIVE_DELAY_NS);
    port_rst_n        = rst_n;
    port_presetn      = presetn;
    port_acc_valid    = acc_valid;
    port_acc_index    = acc_index;
    port_acc_mode     = acc_mode;
    port_acc_mask     = acc_mask;
    port_acc_addend   = acc_addend;
    port_wbreq_valid  = wbreq_valid;
    port_wbreq_base   = wbreq_base;
    port_wbreq_stride = wbreq_stride;
    port_wbreq_count  = wbreq_count;
    port_wbreq_mode   = wbreq_mode;
    port_wbrow_ready  = wbrow_ready;
    port_psel         = psel;
    port_penable      = penable;
    port_pwrite       = pwrite;
    port_paddr        = paddr;
    port_pwdata       = pwdata;
  end

  geoduck_arf dut (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .pclk         (pclk),
    .presetn      (port_presetn),
    .acc0_valid   (port_acc_valid[0]),
    .acc0_ready   (acc0_ready),
    .acc0_index   (port_acc_index[0]),
    .acc0_mode    (port_acc_mode[0]),
    .acc0_mask    (port_acc_mask[0]),
    .acc0_addend  (port_acc_addend[0]),
    .acc1_valid   (port_acc_valid[1]),
    .acc1_ready   (acc1_ready),
    .acc1_index   (port_acc_index[1]),
    .acc1_mode    (port_acc_mode[1]),
    .acc1_mask    (port_acc_mask[1]),
    .acc1_addend  (port_acc_addend[1]),
    .wbreq_valid  (port_wbreq_valid),
    .wbreq_ready  (wbreq_ready),
    .wbreq_base   (port_wbreq_base),
    .wbreq_stride (port_wbreq_stride),
    .wbreq_count  (port_wbreq_count),
    .wbreq_mode   (port_wbreq_mode),
    .wbrow_valid  (wbrow_valid),
    .wbrow_ready  (port_wbrow_ready),
    .wbrow_data   (wbrow_data),
    .wbrow_last   (wbrow_last),
    .psel         (port_psel),
    .penable      (port_penable),
    .pwrite       (port_pwrite),
    .paddr        (port_paddr),
    .pwdata       (port_pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'h0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  longint       edge_count          = 0;
  longint       progress_edge       = 0;
  int           rst_low_edges       = 0;
  int           rst_high_edges      = 0;
  bit           core_checks_on      = 1'b0;
  bit           in_core_reset       = 1'b0;
  bit           in_row_reset        = 1'b0;
  int           release_accepts [3] = '{0, 0, 0};
  longint       ready_deadline [2]  = '{0, 0};
  bit           row_held            = 1'b0;
  logic [255:0] held_data           = '0;
  logic         held_last           = 1'b0;

  bit           acc_taken [2]       = '{1'b0, 1'b0};
  bit           wb_taken            = 1'b0;
  longint       acc_total [2]       = '{0, 0};
  longint       row_total           = 0;
  logic [255:0] last_row_data       = '0;
  longint       wb_total            = 0;
  longint       last_request_edge   = 0;

  bit           trace_on            = 1'b0;
  accept_t      acc_trace [2][$];
  longint       row_trace[$];
  longint       wb_trace[$];

  longint pclk_edge_count   = 0;
  int     preset_low_edges  = 0;
  int     preset_high_edges = 0;
  bit     apb_checks_on     = 1'b0;
  bit     in_apb_reset      = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (clk edge %0d, %0.3f ns)", reason, edge_count, $realtime);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  // Inputs change on the falling edge and everything is sampled here, on the
  // rising edge, before the design's registers update.
  always @(posedge clk) begin : core_monitor
    bit accepted [2];
    bit acc_ready [2];
    bit request_taken;
    bit row_taken;
    int clear_rows;

    edge_count++;
    model.now = edge_count;
    if (edge_count > WATCHDOG_EDGES) fail("watchdog: the run took too long");

    // Core reset phases. The ready outputs are low after the third edge. The
    // reset itself may act at the third edge, so wbrow_valid is low one edge later.
    if (!rst_n) begin
      rst_low_edges++;
      if (rst_low_edges == 1) begin
        rst_high_edges = 0;
        ready_deadline = '{0, 0};
        model.core_reset_begin(edge_count);
      end
      if (rst_low_edges == 5) begin
        model.core_reset_acted();
        core_checks_on = 1'b1;
        row_held       = 1'b0;
      end
    end else if (rst_low_edges > 0) begin
      rst_low_edges   = 0;
      rst_high_edges  = 1;
      release_accepts = '{0, 0, 0};
    end else if (rst_high_edges > 0 && rst_high_edges < 1000) begin
      rst_high_edges++;
    end
    in_core_reset = (rst_low_edges >= 4) || (rst_high_edges >= 1 && rst_high_edges <= 2);
    in_row_reset  = (rst_low_edges >= 5) || (rst_high_edges >= 1 && rst_high_edges <= 2);

    acc_ready[0]  = acc0_ready;
    acc_ready[1]  = acc1_ready;
    accepted[0]   = acc_valid[0] && acc0_ready;
    accepted[1]   = acc_valid[1] && acc1_ready;
    request_taken = wbreq_valid && wbreq_ready;
    row_taken     = wbrow_valid && wbrow_ready;

    if (core_checks_on) begin
      // Outputs held low in reset
      if ((in_core_reset && (acc0_ready || acc1_ready || wbreq_ready)) || (in_row_reset && wbrow_valid)) begin
        fail($sformatf("core in reset (rst_n low %0d edges, high %0d) but acc0_ready %0d acc1_ready %0d wbreq_ready %0d wbrow_valid %0d",
                       rst_low_edges, rst_high_edges, acc0_ready, acc1_ready, wbreq_ready, wbrow_valid));
      end

      // A CLEAR written across the reset may be taken as the core leaves it,
      // and its walk then holds the accumulate ports low (Geoduck-ARF
      // Interface Specification, section 7.2), so they get one more edge per
      // row of that walk to rise.
      if (rst_high_edges == 9) begin
        clear_rows = model.clear_rows_after_reset(edge_count);
        for (int p = 0; p < 2; p++) begin
          if (release_accepts[p] == 0 && !acc_ready[p]) begin
            if (clear_rows == 0) fail($sformatf("acc%0d_ready still low 8 edges after rst_n rose", p));
            ready_deadline[p] = edge_count + clear_rows;
          end
        end
        if (release_accepts[2] == 0 && !wbreq_ready) fail("wbreq_ready still low 8 edges after rst_n rose");
      end
      for (int p = 0; p < 2; p++) begin
        if (acc_ready[p]) ready_deadline[p] = 0;
        if (ready_deadline[p] > 0 && edge_count >= ready_deadline[p]) begin
          fail($sformatf("acc%0d_ready still low %0d edges after rst_n rose, beyond the walk of a CLEAR written across the core reset",
                         p, rst_high_edges - 1));
        end
      end

      // With at most one request held by the sequencer it can take another
      if (rst_low_edges == 0 && rst_high_edges > 8 && edge_count - last_request_edge >= 3 &&
          model.requests.size() <= 1 && !wbreq_ready) begin
        fail("wbreq_ready low with at most one writeback request outstanding");
      end

      // Row port
      if (row_held && rst_low_edges < 3 && (!wbrow_valid || wbrow_data != held_data || wbrow_last != held_last)) begin
        fail("wbrow_valid, wbrow_data or wbrow_last changed before the row was taken");
      end
      if (wbrow_valid && model.requests.size() == 0) begin
        fail("wbrow_valid high with no row expected");
      end
      if (row_taken) begin
        if (!model.check_row(edge_count, wbrow_data, wbrow_last)) fail(model.failure);
        row_total++;
        last_row_data = wbrow_data;
        progress_edge = edge_count;
        if (trace_on) row_trace.push_back(edge_count);
      end
      row_held  = wbrow_valid && !wbrow_ready;
      held_data = wbrow_data;
      held_last = wbrow_last;

      // Requests
      if (request_taken) begin
        model.wb_request_taken(edge_count, int'(wbreq_base), int'(wbreq_stride), int'(wbreq_count), int'(wbreq_mode));
        wb_total++;
        last_request_edge = edge_count;
        progress_edge     = edge_count;
        if (trace_on) wb_trace.push_back(edge_count);
        if (rst_high_edges <= 8) release_accepts[2]++;
      end
      for (int p = 0; p < 2; p++) begin
        if (accepted[p]) begin
          model.accumulate(edge_count, p, int'(acc_index[p]), int'(acc_mode[p]), acc_mask[p], acc_addend[p],
                           rst_low_edges >= 1);
          acc_total[p]++;
          progress_edge = edge_count;
          if (trace_on) acc_trace[p].push_back('{edge_count, int'(acc_index[p])});
          if (rst_high_edges <= 8) release_accepts[p]++;
        end
      end
    end

    acc_taken[0] = acc_taken[0] || accepted[0];
    acc_taken[1] = acc_taken[1] || accepted[1];
    wb_taken     = wb_taken || request_taken;

    if (edge_count % 256 == 0) model.prune();
  end

  // ==========================================================================
  // APB monitor
  // ==========================================================================

  always @(posedge pclk) begin : apb_monitor
    pclk_edge_count++;
    if (!presetn) begin
      preset_low_edges++;
      preset_high_edges = 0;
      if (preset_low_edges == 4) apb_checks_on = 1'b1;
    end else if (preset_low_edges > 0) begin
      preset_low_edges  = 0;
      preset_high_edges = 1;
    end else if (preset_high_edges > 0 && preset_high_edges < 1000) begin
      preset_high_edges++;
    end
    in_apb_reset = (preset_low_edges >= 4) || (preset_high_edges >= 1 && preset_high_edges <= 2);
    if (apb_checks_on && in_apb_reset && pready) fail("pready high while the APB block is in reset");
  end

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  drive_mode_t acc_drive [2]      = '{DRIVE_SCRIPT, DRIVE_SCRIPT};
  acc_item_t   acc_script [2][$];
  bit          acc_presenting [2] = '{1'b0, 1'b0};

  drive_mode_t wb_drive           = DRIVE_SCRIPT;
  wb_item_t    wb_script[$];
  bit          wb_presenting      = 1'b0;

  // Random traffic settings
  int  random_valid_percent [2] = '{100, 100};
  int  random_withdraw_percent  = 0;
  int  random_int_percent       = 20;
  int  random_beyond_percent    = 0;
  int  random_bank [2]          = '{-1, -1};
  int  random_hot_percent       = 0;
  int  random_wb_percent        = 0;
  int  random_wb_long_percent   = 10;
  int  hot_indices[$];
  int  window_indices[$];
  bit  window_pool_on           = 1'b0;
  bit  apb_window_open          = 1'b0;

  // Row ready: 0 high, 1 random, 2 low, 3 bursts, 4 toggling
  int  row_ready_mode           = 0;
  int  row_ready_percent        = 50;
  int  burst_left               = 0;

  function automatic logic [63:0] random_lane(int region);
    logic [63:0] lane;
    int          shift;
    if (region == REGION_INT) begin
      case ($urandom_range(0, 9))
        0:       lane = 64'($signed($urandom));
        1:       lane = {$urandom, $urandom};
        2:       lane = 64'($signed({$urandom_range(0, 16383), $urandom}));
        default: lane = 64'($signed(32'($urandom_range(0, 129032)) - 32'sd64516));
      endcase
    end else begin
      case ($urandom_range(0, 3))
        0: lane = {$urandom, $urandom};
        1: lane = 64'($signed({$urandom_range(0, 255), $urandom}));
        default: begin
          shift = $urandom_range(0, 44);
          lane  = 64'($urandom_range(0, 65535)) << shift;
          if ($urandom_range(0, 1) == 1) lane = -lane;
        end
      endcase
    end
    return lane;
  endfunction

  function automatic logic [511:0] random_addend(int region);
    logic [511:0] addend;
    for (int l = 0; l < LANES; l++) begin
      addend[64*l +: 64] = random_lane(region);
    end
    return addend;
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom_range(0, 9))
      0, 1, 2, 3, 4: return 8'hFF;
      5:             return 8'h01 << $urandom_range(0, 7);
      6:             return 8'h00;
      default:       return 8'($urandom);
    endcase
  endfunction

  function automatic int random_index(int region, int bank);
    int size;
    int index;
    size  = (region == REGION_INT) ? INT_SIZE : WIDE_SIZE;
    index = $urandom_range(0, size - 1);
    if (region == REGION_INT && random_beyond_percent > 0 && $urandom_range(0, 99) < random_beyond_percent) begin
      index = $urandom_range(INT_SIZE, WIDE_SIZE - 1);
    end
    if (bank >= 0) index = (index & ~3) | bank;
    return index;
  endfunction

  function automatic acc_item_t random_acc_item(int port);
    acc_item_t item;
    int        pick;
    item.region = ($urandom_range(0, 99) < random_int_percent) ? REGION_INT : REGION_WIDE;
    item.index  = random_index(item.region, random_bank[port]);
    if (window_pool_on && apb_window_open && window_indices.size() > 0) begin
      pick        = window_indices[$urandom_range(0, window_indices.size() - 1)];
      item.region = pick / 1024;
      item.index  = pick % 1024;
    end else if (hot_indices.size() > 0 && $urandom_range(0, 99) < random_hot_percent) begin
      pick        = hot_indices[$urandom_range(0, hot_indices.size() - 1)];
      item.region = pick / 1024;
      item.index  = pick % 1024;
    end
    item.mask   = random_mask();
    item.addend = random_addend(item.region);
    item.gap    = 0;
    return item;
  endfunction

  function automatic void present_acc(int port, acc_item_t item);
    acc_valid[port]      = 1'b1;
    acc_index[port]      = 9'(item.index);
    acc_mode[port]       = item.region[0];
    acc_mask[port]       = item.mask;
    acc_addend[port]     = item.addend;
    acc_presenting[port] = 1'b1;
  endfunction

  function automatic void acc_step(int port);
    acc_item_t item;
    if (acc_drive[port] == DRIVE_MANUAL) return;
    if (acc_taken[port]) begin
      acc_taken[port]      = 1'b0;
      acc_presenting[port] = 1'b0;
    end
    if (acc_drive[port] == DRIVE_SCRIPT) begin
      if (!acc_presenting[port]) begin
        acc_valid[port] = 1'b0;
        if (acc_script[port].size() > 0) begin
          item = acc_script[port][0];
          if (item.gap > 0) begin
            item.gap--;
            acc_script[port][0] = item;
          end else begin
            void'(acc_script[port].pop_front());
            present_acc(port, item);
          end
        end
      end
    end else begin
      // A request not yet taken may be withdrawn or replaced
      if (acc_presenting[port] && $urandom_range(0, 99) < random_withdraw_percent) begin
        acc_presenting[port] = 1'b0;
        acc_valid[port]      = 1'b0;
        if ($urandom_range(0, 1) == 1) present_acc(port, random_acc_item(port));
      end else if (!acc_presenting[port]) begin
        acc_valid[port] = 1'b0;
        if ($urandom_range(0, 99) < random_valid_percent[port]) present_acc(port, random_acc_item(port));
      end
    end
  endfunction

  function automatic wb_item_t random_wb_item();
    wb_item_t item;
    item.base = $urandom_range(0, 511);
    case ($urandom_range(0, 5))
      0:       item.stride = 0;
      1:       item.stride = 1;
      2:       item.stride = 4;
      default: item.stride = $urandom_range(0, 511);
    endcase
    if ($urandom_range(0, 99) < random_wb_long_percent) item.count = ($urandom_range(0, 1) == 1) ? 0 : $urandom_range(33, 127);
    else item.count = $urandom_range(1, 12);
    item.mode = ($urandom_range(0, 99) < random_int_percent) ? REGION_INT : REGION_WIDE;
    item.gap  = 0;
    return item;
  endfunction

  function automatic void present_wb(wb_item_t item);
    wbreq_valid   = 1'b1;
    wbreq_base    = 9'(item.base);
    wbreq_stride  = 9'(item.stride);
    wbreq_count   = 7'(item.count);
    wbreq_mode    = item.mode[0];
    wb_presenting = 1'b1;
  endfunction

  function automatic void wb_step();
    wb_item_t item;
    if (wb_drive == DRIVE_MANUAL) return;
    if (wb_taken) begin
      wb_taken      = 1'b0;
      wb_presenting = 1'b0;
    end
    if (wb_drive == DRIVE_SCRIPT) begin
      if (!wb_presenting) begin
        wbreq_valid = 1'b0;
        if (wb_script.size() > 0) begin
          item = wb_script[0];
          if (item.gap > 0) begin
            item.gap--;
            wb_script[0] = item;
          end else begin
            void'(wb_script.pop_front());
            present_wb(item);
          end
        end
      end
    end else begin
      if (wb_presenting && $urandom_range(0, 99) < random_withdraw_percent) begin
        wb_presenting = 1'b0;
        wbreq_valid   = 1'b0;
      end else if (!wb_presenting) begin
        wbreq_valid = 1'b0;
        if ($urandom_range(0, 99) < random_wb_percent) present_wb(random_wb_item());
      end
    end
  endfunction

  function automatic void row_ready_step();
    case (row_ready_mode)
      0: wbrow_ready = 1'b1;
      1: wbrow_ready = ($urandom_range(0, 99) < row_ready_percent);
      2: wbrow_ready = 1'b0;
      3: begin
        if (burst_left == 0) begin
          wbrow_ready = !wbrow_ready;
          burst_left  = $urandom_range(1, 40);
        end else begin
          burst_left--;
        end
      end
      default: wbrow_ready = !wbrow_ready;
    endcase
  endfunction

  always @(negedge clk) begin : generators
    acc_step(0);
    acc_step(1);
    wb_step();
    row_ready_step();
  end

  // ==========================================================================
  // Sequences and tests
  // ==========================================================================

  // Kept in a class so that each task is compiled once, not expanded at every call
  class bench_tasks;

    // ==========================================================================
    // Traffic helpers
    // ==========================================================================

    function void push_acc(int port, int index, int region, logic [7:0] mask, logic [511:0] addend, int gap);
      acc_item_t item;
      item.index  = index;
      item.region = region;
      item.mask   = mask;
      item.addend = addend;
      item.gap    = gap;
      acc_script[port].push_back(item);
    endfunction

    function void push_wb(int base, int stride, int count, int mode, int gap);
      wb_item_t item;
      item.base   = base;
      item.stride = stride;
      item.count  = count;
      item.mode   = mode;
      item.gap    = gap;
      wb_script.push_back(item);
    endfunction

    task cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    function bit traffic_pending();
      return acc_script[0].size() > 0 || acc_script[1].size() > 0 || acc_presenting[0] || acc_presenting[1] ||
             wb_script.size() > 0 || wb_presenting || model.requests.size() > 0;
    endfunction

    task wait_quiet();
      progress_edge = edge_count;
      while (traffic_pending()) begin
        @(negedge clk);
        if (edge_count - progress_edge > STALL_EDGES) begin
          fail($sformatf("no progress for %0d cycles (%0d and %0d accumulates, %0d requests, %0d rows waiting)",
                         STALL_EDGES, acc_script[0].size(), acc_script[1].size(), wb_script.size(),
                         model.requests.size()));
        end
      end
      cycles(4);
    endtask

    task stop_traffic();
      acc_drive[0]   = DRIVE_SCRIPT;
      acc_drive[1]   = DRIVE_SCRIPT;
      wb_drive       = DRIVE_SCRIPT;
      row_ready_mode = 0;
      wait_quiet();
    endtask

    task random_traffic(int valid_percent, int int_percent, int withdraw_percent, int wb_percent, int ready_mode, int ready_percent);
      random_valid_percent    = '{valid_percent, valid_percent};
      random_int_percent      = int_percent;
      random_withdraw_percent = withdraw_percent;
      random_wb_percent       = wb_percent;
      row_ready_mode          = ready_mode;
      row_ready_percent       = ready_percent;
      acc_drive[0]            = DRIVE_RANDOM;
      acc_drive[1]            = DRIVE_RANDOM;
      wb_drive                = DRIVE_RANDOM;
    endtask

    task default_random_settings();
      random_valid_percent    = '{100, 100};
      random_withdraw_percent = 0;
      random_int_percent      = 20;
      random_beyond_percent   = 0;
      random_bank             = '{-1, -1};
      random_hot_percent      = 0;
      random_wb_percent       = 0;
      random_wb_long_percent  = 10;
      window_pool_on          = 1'b0;
      hot_indices.delete();
      window_indices.delete();
    endtask

    // ==========================================================================
    // APB master
    // ==========================================================================

    longint apb_access_edges = 0;
    int     apb_access_pclks = 0;
    longint apb_setups       = 0;

    // Starts the setup phase at once, so call it just after a falling pclk edge
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit completed);
      int     register_index;
      longint setup_edge;
      longint start_edge;
      int     pclks;
      bit     ok;
      bit     begun;

      register_index = register_of(addr);
      completed      = 1'b0;
      rdata          = 32'h0;
      begun          = 1'b0;
      if (!presetn) return;

      psel       = 1'b1;
      penable    = 1'b0;
      pwrite     = write;
      paddr      = addr;
      pwdata     = wdata;
      setup_edge = edge_count;
      apb_setups++;
      pclks      = 1;

      @(posedge pclk);
      if (presetn) begin
        start_edge = edge_count;
        begun      = 1'b1;
        if (write) begin
          model.apb_write_begin(register_index, wdata, start_edge);
          apb_window_open = 1'b1;
        end
        forever begin
          @(negedge pclk);
          if (!presetn) break;
          penable = 1'b1;
          @(posedge pclk);
          pclks++;
          if (!presetn) break;
          if (pready) begin
            completed = 1'b1;
            break;
          end
          if (pclks > APB_WAIT_LIMIT) fail($sformatf("APB access to %h never completed", addr));
        end
      end
      apb_window_open = 1'b0;

      if (!completed) begin
        if (begun && write) model.apb_write_abandon(register_index, wdata, start_edge);
        psel    = 1'b0;
        penable = 1'b0;
        return;
      end

      rdata = prdata;
      if (write) ok = model.apb_write_end(register_index, wdata, pslverr, start_edge, edge_count);
      else ok = model.apb_read(register_index, prdata, pslverr, start_edge, edge_count);
      if (!ok) fail(model.failure);
      apb_access_edges = edge_count - setup_edge;
      apb_access_pclks = pclks;
      progress_edge    = edge_count;

      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] unused;
      bit          completed;
      @(negedge pclk);
      apb_access(1'b1, addr, data, unused, completed);
      if (!completed) fail($sformatf("APB write to %h abandoned", addr));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      bit completed;
      @(negedge pclk);
      apb_access(1'b0, addr, 32'h0, data, completed);
      if (!completed) fail($sformatf("APB read of %h abandoned", addr));
    endtask

    int clear_busy_seen = 0;

    task wait_clear_done();
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        if (status[0]) clear_busy_seen++;
        polls++;
        if (polls > 200) fail("STATUS.CLEAR_BUSY never fell");
      end while (status[0]);
    endtask

    task clear_region(int region);
      reg_write(ADDR_CLEAR, 32'(region));
      wait_clear_done();
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected);
      logic [31:0] data;
      reg_read(addr, data);
      if (data != expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
    endtask

    task expect_reset_values();
      logic [31:0] status;
      expect_register(ADDR_CONFIG, CONFIG_RESET);
      expect_register(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      expect_register(ADDR_INT_BOUNDS, INT_BOUNDS_RESET);
      // Traffic goes on after the reset, so the sticky bits are left to the model
      reg_read(ADDR_STATUS, status);
    endtask

    task restore_registers();
      reg_write(ADDR_CONFIG, CONFIG_RESET);
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      reg_write(ADDR_INT_BOUNDS, INT_BOUNDS_RESET);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // At power-up rst_n stays low until presetn has been low for 6 pclk cycles
    task power_on_reset();
      rst_n   = 1'b0;
      presetn = 1'b0;
      repeat (7) @(negedge pclk);
      presetn = 1'b1;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      cycles(12);
      @(negedge pclk);
    endtask

    task core_reset_pulse(int length);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    endtask

    task apb_reset_pulse(int length);
      presetn = 1'b0;
      psel    = 1'b0;
      penable = 1'b0;
      repeat (length) @(negedge pclk);
      presetn = 1'b1;
    endtask

    // ==========================================================================
    // Regions
    // ==========================================================================

    task preload(int region);
      int size;
      size = (region == REGION_INT) ? INT_SIZE : WIDE_SIZE;
      for (int i = 0; i < size; i += 2) begin
        push_acc(0, i, region, 8'hFF, random_addend(region), 0);
        push_acc(1, i + 1, region, 8'hFF, random_addend(region), 0);
      end
      wait_quiet();
    endtask

    task check_range(int region, int base, int stride, int count);
      row_ready_mode = 0;
      push_wb(base, stride, count, region, 0);
      wait_quiet();
    endtask

    task check_region(int region);
      row_ready_mode = 0;
      if (region == REGION_WIDE) begin
        for (int b = 0; b < 4; b++) push_wb(128 * b, 1, 0, region, 0);
      end else begin
        push_wb(0, 1, 0, region, 0);
      end
      wait_quiet();
    endtask

    function int count_between(longint edges[$], longint first, longint last);
      int count;
      count = 0;
      foreach (edges[j]) begin
        if (edges[j] >= first && edges[j] <= last) count++;
      end
      return count;
    endfunction

    function void clear_traces();
      acc_trace[0].delete();
      acc_trace[1].delete();
      row_trace.delete();
      wb_trace.delete();
    endfunction

    // Accept counts and the longest wait of one port over a window
    function void port_share(int port, longint first, longint last, output int count, output int longest);
      longint previous;
      count    = 0;
      longest  = 0;
      previous = first - 1;
      for (int j = 0; j < acc_trace[port].size(); j++) begin
        if (acc_trace[port][j].edge_no >= first && acc_trace[port][j].edge_no <= last) begin
          count++;
          if (acc_trace[port][j].edge_no - previous > longint'(longest)) longest = int'(acc_trace[port][j].edge_no - previous);
          previous = acc_trace[port][j].edge_no;
        end
      end
    endfunction

    task expect_round_robin(longint first, longint last, string where);
      int count;
      int longest;
      int half;
      half = int'(last - first + 1) / 2;
      for (int p = 0; p < 2; p++) begin
        port_share(p, first, last, count, longest);
        if (count < half - 3 || count > half + 3 || longest > 3) begin
          fail($sformatf("%s: port %0d accepted %0d times in %0d cycles, longest wait %0d", where, p, count,
                         last - first + 1, longest));
        end
      end
    endtask

    // ==========================================================================
    // Conversion self-test
    // ==========================================================================

    function void expect_fp(logic [63:0] value, int scale, int round_mode, logic [31:0] expected);
      logic [31:0] result;
      result = fp32_of_fixed(value, scale, 2'(round_mode));
      if (result != expected) begin
        fail($sformatf("model self-test: FP32 of %h scale %0d mode %0d gives %h, expected %h", value, scale,
                       round_mode, result, expected));
      end
    endfunction

    function void expect_int(logic [45:0] word, logic [31:0] expected);
      if (int32_of_word(word) != expected) begin
        fail($sformatf("model self-test: INT32 of %h gives %h, expected %h", word, int32_of_word(word), expected));
      end
    endfunction

    function void self_test();
      lanes_t sum;

      // Weights
      expect_fp(64'h0000_0001_0000_0000, -32, 0, 32'h3F80_0000);
      expect_fp(64'h0000_0001_0000_0000,   0, 0, 32'h4F80_0000);
      expect_fp(64'h0000_0000_0000_0001, -64, 0, 32'h1F80_0000);
      expect_fp(64'h4000_0000_0000_0000,  63, 0, 32'h7E00_0000);
      expect_fp(64'h0,                     5, 3, 32'h0000_0000);
      expect_fp(64'hFFFF_FFFF_FFFF_FFFF,   0, 0, 32'hBF80_0000);
      expect_fp(64'h8000_0000_0000_0000,   0, 2, 32'hDF00_0000);

      // Ties and rounding directions
      expect_fp(64'h0000_0000_0100_0001, 0, 0, 32'h4B80_0000);
      expect_fp(64'h0000_0000_0100_0001, 0, 1, 32'h4B80_0000);
      expect_fp(64'h0000_0000_0100_0001, 0, 2, 32'h4B80_0000);
      expect_fp(64'h0000_0000_0100_0001, 0, 3, 32'h4B80_0001);
      expect_fp(64'h0000_0000_0100_0003, 0, 0, 32'h4B80_0002);
      expect_fp(64'h0000_0000_0100_0003, 0, 1, 32'h4B80_0001);
      expect_fp(64'hFFFF_FFFF_FEFF_FFFF, 0, 0, 32'hCB80_0000);
      expect_fp(64'hFFFF_FFFF_FEFF_FFFF, 0, 1, 32'hCB80_0000);
      expect_fp(64'hFFFF_FFFF_FEFF_FFFF, 0, 2, 32'hCB80_0001);
      expect_fp(64'hFFFF_FFFF_FEFF_FFFF, 0, 3, 32'hCB80_0000);
      expect_fp(64'hFFFF_FFFF_FEFF_FFFD, 0, 0, 32'hCB80_0002);
      expect_fp(64'h7FFF_FFFF_FFFF_FFFF, 0, 0, 32'h5F00_0000);
      expect_fp(64'h7FFF_FFFF_FFFF_FFFF, 0, 1, 32'h5EFF_FFFF);

      // Saturation of the 46-bit word
      expect_int(46'h0000_7FFF_FFFF, 32'h7FFF_FFFF);
      expect_int(46'h0000_8000_0000, 32'h7FFF_FFFF);
      expect_int(46'h0001_0000_0000, 32'h7FFF_FFFF);
      expect_int(46'h1FFF_FFFF_FFFF, 32'h7FFF_FFFF);
      expect_int(46'h3FFF_8000_0000, 32'h8000_0000);
      expect_int(46'h3FFF_7FFF_FFFF, 32'h8000_0000);
      expect_int(46'h2000_0000_0000, 32'h8000_0000);
      expect_int(46'h3FFF_FFFF_FFFB, 32'hFFFF_FFFB);

      // The integer add wraps at 46 bits and ignores the addend's upper bits
      sum = add_lanes(addend_lanes({448'h0, 64'hFFFC_1FFF_FFFF_FFFF}, 8'h01, REGION_INT),
                      addend_lanes({448'h0, 64'h0000_0000_0000_0001}, 8'h01, REGION_INT), REGION_INT);
      if (sum[63:0] != 64'h0000_2000_0000_0000) fail("model self-test: 46-bit wrap");
      if (int32_of_word(sum[45:0]) != 32'h8000_0000) fail("model self-test: saturation after the wrap");
    endfunction

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    task test_workload();
      longint start_edge;
      longint first_row;
      longint window_first;
      longint accepts_all[$];
      longint accepts_chain[$];
      int     phases[9] = '{0, 1, 2, 3, 251, 500, 777, 1000, 1499};
      int     accumulates;
      int     chain_adds;
      int     rows;
      int     rows_min;
      int     gap;
      int     latency;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      preload(REGION_INT);

      // Steady traffic: accumulates on banks 0 and 1, writeback on banks 2 and 3
      clear_traces();
      trace_on = 1'b1;
      for (int r = 0; r < 12; r++) begin
        push_wb(2 + (r % 2), 4, 0, REGION_WIDE, 0);
      end
      for (int c = 0; c < 3000; c++) begin
        push_acc(0, (c < 1300) ? 0 : 4 * $urandom_range(0, 127), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        push_acc(1, 4 * $urandom_range(0, 127) + 1, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      end
      start_edge = edge_count;
      $display("FIGURE steady_start_ns %0d", $rtoi($realtime));
      wait_quiet();
      $display("FIGURE steady_end_ns %0d", $rtoi($realtime));
      trace_on = 1'b0;

      // Accumulate and chain rates over 1,000 cycles
      window_first = start_edge + 101;
      for (int j = 0; j < acc_trace[0].size(); j++) begin
        accepts_all.push_back(acc_trace[0][j].edge_no);
        if (acc_trace[0][j].index == 0) accepts_chain.push_back(acc_trace[0][j].edge_no);
      end
      for (int j = 0; j < acc_trace[1].size(); j++) accepts_all.push_back(acc_trace[1][j].edge_no);
      accumulates = count_between(accepts_all, window_first, window_first + 999);
      chain_adds  = count_between(accepts_chain, window_first, window_first + 999);

      // Row rate over windows at several phases, and an even cadence
      if (row_trace.size() != 12 * 128) fail($sformatf("workload: %0d rows seen, expected %0d", row_trace.size(), 12 * 128));
      first_row = row_trace[0];
      rows_min  = 1000;
      foreach (phases[k]) begin
        rows = count_between(row_trace, first_row + longint'(phases[k]), first_row + longint'(phases[k]) + 999);
        if (rows < rows_min) rows_min = rows;
      end
      gap = int'(row_trace[1] - row_trace[0]);
      for (int j = 1; j < row_trace.size(); j++) begin
        if (row_trace[j] - row_trace[j-1] != longint'(gap)) begin
          fail($sformatf("workload: row %0d left %0d cycles after the one before, the cadence is %0d", j,
                         row_trace[j] - row_trace[j-1], gap));
        end
      end
      latency = int'(first_row - wb_trace[0]);

      $display("FIGURE accumulates_per_kcycle %0d", accumulates);
      $display("FIGURE chain_adds_per_kcycle %0d", chain_adds);
      $display("FIGURE writeback_rows_per_kcycle %0d", rows_min);
      $display("FIGURE writeback_port_latency_cycles %0d", latency);

      if (accumulates < 2000) fail($sformatf("workload: %0d accumulates in 1,000 cycles, expected 2000", accumulates));
      if (chain_adds < 1000) fail($sformatf("workload: %0d chained adds in 1,000 cycles, expected 1000", chain_adds));
      if (rows_min < 500) fail($sformatf("workload: %0d rows in a 1,000-cycle window, expected 500", rows_min));

      check_region(REGION_WIDE);
      check_region(REGION_INT);

      // Idle stretch for the idle power figure
      cycles(10);
      $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
      cycles(1200);
      $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    endtask

    // ==========================================================================
    // Test: chains
    // ==========================================================================

    // Each port cycles over a few rows of its own bank, so one row is hit every
    // period cycles and every forward path of the bank pipeline is used
    task chain_segment(int region, int period, int length);
      int rows_per_bank;
      int banks [2];
      int first_row [2];
      int step;
      int index [2][4];

      rows_per_bank = (region == REGION_INT) ? 32 : 128;
      banks[0]      = $urandom_range(0, 3);
      banks[1]      = (banks[0] + $urandom_range(1, 3)) % 4;
      step          = $urandom_range(1, 3);
      for (int p = 0; p < 2; p++) begin
        first_row[p] = $urandom_range(0, rows_per_bank - 1 - 3 * step);
        for (int j = 0; j < 4; j++) index[p][j] = 4 * (first_row[p] + j * step) + banks[p];
      end

      for (int c = 0; c < length; c++) begin
        for (int p = 0; p < 2; p++) begin
          push_acc(p, index[p][c % period], region, random_mask(), random_addend(region), 0);
        end
      end
      push_wb(index[0][0], 0, 2, region, length / 2);
      wait_quiet();
      for (int p = 0; p < 2; p++) begin
        push_wb(index[p][0], 4 * step, period, region, 0);
      end
      wait_quiet();
    endtask

    task shared_chain_segment(int region, bit same_index, int length);
      int size;
      int index [2];
      size     = (region == REGION_INT) ? INT_SIZE : WIDE_SIZE;
      index[0] = $urandom_range(0, size - 1);
      index[1] = same_index ? index[0] : (index[0] + 4 * $urandom_range(1, 7)) % size;
      for (int c = 0; c < length; c++) begin
        for (int p = 0; p < 2; p++) begin
          push_acc(p, index[p], region, random_mask(), random_addend(region), 0);
        end
      end
      push_wb(index[0], 0, 3, region, length / 3);
      wait_quiet();
      check_range(region, index[0], 0, 1);
      check_range(region, index[1], 0, 1);
    endtask

    task test_chains();
      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      for (int region = 0; region < 2; region++) begin
        for (int period = 1; period <= 4; period++) begin
          chain_segment(region, period, 120);
        end
        shared_chain_segment(region, 1'b1, 160);
        shared_chain_segment(region, 1'b0, 160);
      end
      check_region(REGION_INT);
    endtask

    // ==========================================================================
    // Test: accumulate against writeback
    // ==========================================================================

    // Holds a full skid buffer on port 0 and sends the writeback of the same
    // index at the edge after the last accept
    task skid_race(int index, int region, output bit reached);
      acc_item_t item;
      bit        request_done;
      longint    guard;

      reached      = 1'b0;
      request_done = 1'b0;
      guard        = 0;
      acc_drive[0] = DRIVE_MANUAL;
      wb_drive     = DRIVE_MANUAL;
      item         = random_acc_item(0);
      item.index   = index;
      item.region  = region;
      @(negedge clk);
      acc_taken[0] = 1'b0;
      wb_taken     = 1'b0;
      present_acc(0, item);

      while (!request_done) begin
        @(negedge clk);
        guard++;
        if (acc_taken[0]) begin
          acc_taken[0] = 1'b0;
          if (!reached && !acc0_ready) begin
            reached          = 1'b1;
            acc_valid[0]     = 1'b0;
            wbreq_valid      = 1'b1;
            wbreq_base       = 9'(index);
            wbreq_stride     = 9'h0;
            wbreq_count      = 7'd1;
            wbreq_mode       = region[0];
          end else if (!reached) begin
            item.addend  = random_addend(region);
            item.mask    = random_mask();
            present_acc(0, item);
          end
        end
        if (wb_taken) begin
          wb_taken     = 1'b0;
          wbreq_valid  = 1'b0;
          request_done = 1'b1;
        end
        if (!reached && guard > 400) begin
          acc_valid[0] = 1'b0;
          request_done = 1'b1;
        end
        if (guard > STALL_EDGES) fail("skid race: the writeback request was never taken");
      end
      acc_valid[0]      = 1'b0;
      acc_presenting[0] = 1'b0;
      acc_taken[0]      = 1'b0;
      acc_drive[0]      = DRIVE_SCRIPT;
      wb_presenting     = 1'b0;
      wb_drive          = DRIVE_SCRIPT;
    endtask

    task test_acc_vs_wb();
      int index;
      int region;
      int other;
      int length;
      int count;
      int stride;
      int races;
      bit reached;
      longint accepted_before;
      int longest;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);

      // Writeback of an index that both ports keep adding to
      for (int trial = 0; trial < 40; trial++) begin
        region = ($urandom_range(0, 3) == 0) ? REGION_INT : REGION_WIDE;
        index  = $urandom_range(0, (region == REGION_INT) ? INT_SIZE - 1 : WIDE_SIZE - 1);
        length = $urandom_range(6, 20);
        for (int c = 0; c < length; c++) begin
          push_acc(0, index, region, random_mask(), random_addend(region), $urandom_range(0, 1));
          case ($urandom_range(0, 3))
            0, 1:    other = index;
            2:       other = index ^ (4 * $urandom_range(1, 7));
            default: other = index ^ $urandom_range(1, 3);
          endcase
          push_acc(1, other, region, random_mask(), random_addend(region), $urandom_range(0, 1));
        end
        count  = $urandom_range(1, 4);
        stride = ($urandom_range(0, 1) == 1) ? 0 : 4;
        push_wb(index, stride, count, region, $urandom_range(0, length));
        wait_quiet();
        check_range(region, index, 0, 1);
      end

      // A full skid buffer while an integer clear holds the ports
      races = 0;
      for (int trial = 0; trial < 4; trial++) begin
        index = $urandom_range(0, WIDE_SIZE - 1);
        fork
          clear_region(REGION_INT);
          skid_race(index, REGION_WIDE, reached);
        join
        if (reached) races++;
        wait_quiet();
        check_range(REGION_WIDE, index, 0, 1);
      end
      if (races == 0) fail("accumulate ports never stalled during a clear");

      // A full skid buffer from round robin against the other port
      for (int trial = 0; trial < 8; trial++) begin
        region = trial % 2;
        index  = $urandom_range(0, (region == REGION_INT) ? INT_SIZE - 1 : WIDE_SIZE - 1);
        for (int c = 0; c < 60; c++) begin
          push_acc(1, (trial < 4) ? index : (index ^ 4), region, random_mask(), random_addend(region), 0);
        end
        skid_race(index, region, reached);
        wait_quiet();
        check_range(region, index, 0, 1);
      end

      // Reads and accumulates in one bank in consecutive slots
      clear_traces();
      trace_on = 1'b1;
      index = 4 * $urandom_range(0, 127) + 1;
      for (int c = 0; c < 400; c++) begin
        push_acc(0, (c % 3 == 0) ? index : 4 * $urandom_range(0, 127) + 1, REGION_WIDE, random_mask(),
                 random_addend(REGION_WIDE), 0);
        push_acc(1, 4 * $urandom_range(0, 127) + 2, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      end
      for (int r = 0; r < 3; r++) begin
        push_wb(1 + 4 * $urandom_range(0, 127), 4, 32, REGION_WIDE, 0);
      end
      push_wb(index, 0, 8, REGION_WIDE, 0);
      accepted_before = edge_count;
      wait_quiet();
      trace_on = 1'b0;
      port_share(0, accepted_before + 1, acc_trace[0][acc_trace[0].size()-1].edge_no, count, longest);
      if (longest > 3) fail($sformatf("port 0 waited %0d cycles behind writeback reads of its bank", longest));
      check_region(REGION_WIDE);
    endtask

    // ==========================================================================
    // Test: same bank
    // ==========================================================================

    task test_same_bank();
      longint start_edge;
      int     index;
      int     bank;
      int     count;
      int     longest;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      clear_traces();
      trace_on = 1'b1;

      // Both ports on one bank every cycle
      for (bank = 0; bank < 4; bank++) begin
        for (int c = 0; c < 300; c++) begin
          push_acc(0, 4 * $urandom_range(0, 127) + bank, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
          push_acc(1, 4 * $urandom_range(0, 127) + bank, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        end
        start_edge = edge_count;
        wait_quiet();
        expect_round_robin(start_edge + 20, start_edge + 519, $sformatf("bank %0d shared", bank));
      end

      // One index from both ports, then the two regions of one bank
      for (int region = 0; region < 2; region++) begin
        index = $urandom_range(0, (region == REGION_INT) ? INT_SIZE - 1 : WIDE_SIZE - 1);
        for (int c = 0; c < 200; c++) begin
          push_acc(0, index, region, random_mask(), random_addend(region), 0);
          push_acc(1, index, region, random_mask(), random_addend(region), 0);
        end
        start_edge = edge_count;
        wait_quiet();
        expect_round_robin(start_edge + 20, start_edge + 319, "one index from both ports");
        check_range(region, index, 0, 1);
      end
      for (int c = 0; c < 300; c++) begin
        push_acc(0, 4 * $urandom_range(0, 127) + 3, REGION_WIDE, random_mask(), random_addend(REGION_WIDE), 0);
        push_acc(1, 4 * $urandom_range(0, 31) + 3, REGION_INT, random_mask(), random_addend(REGION_INT), 0);
      end
      start_edge = edge_count;
      wait_quiet();
      expect_round_robin(start_edge + 20, start_edge + 519, "wide and integer in one bank");

      // Different banks run at full rate on both ports
      for (int c = 0; c < 300; c++) begin
        bank = c % 4;
        push_acc(0, 4 * $urandom_range(0, 127) + bank, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        push_acc(1, 4 * $urandom_range(0, 31) + ((bank + 2) % 4), REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
      end
      start_edge = edge_count;
      wait_quiet();
      for (int p = 0; p < 2; p++) begin
        port_share(p, start_edge + 5, start_edge + 294, count, longest);
        if (count != 290) fail($sformatf("port %0d accepted %0d of 290 requests to free banks", p, count));
      end

      // Random banks and regions
      random_traffic(100, 30, 0, 0, 0, 100);
      cycles(500);
      stop_traffic();
      trace_on = 1'b0;

      check_region(REGION_WIDE);
      check_region(REGION_INT);
    endtask

    // ==========================================================================
    // Test: clear
    // ==========================================================================

    task test_clear();
      logic [31:0] status;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      preload(REGION_INT);

      // Clear in mid-traffic, with requests during the write kept to a few indices
      for (int k = 0; k < 4; k++) window_indices.push_back($urandom_range(0, WIDE_SIZE - 1));
      for (int k = 0; k < 8; k++) window_indices.push_back(1024 + $urandom_range(0, INT_SIZE - 1));
      window_pool_on = 1'b1;
      random_traffic(100, 0, 0, 0, 0, 100);
      cycles(100);
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      cycles(250);
      reg_read(ADDR_STATUS, status);
      stop_traffic();
      window_pool_on = 1'b0;
      check_region(REGION_WIDE);
      check_region(REGION_INT);

      // A bounds write waits for the clear in progress, which keeps its own bounds
      preload(REGION_WIDE);
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      reg_read(ADDR_STATUS, status);
      if (status[0]) clear_busy_seen++;
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(60, 200));
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      check_region(REGION_WIDE);
      preload(REGION_INT);
      reg_write(ADDR_CLEAR, 32'(REGION_INT));
      reg_write(ADDR_INT_BOUNDS, make_bounds(10, 20));
      reg_write(ADDR_INT_BOUNDS, INT_BOUNDS_RESET);
      check_region(REGION_INT);

      // A second CLEAR written during the walk
      preload(REGION_WIDE);
      window_pool_on = 1'b1;
      random_traffic(100, 30, 0, 0, 0, 100);
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      reg_read(ADDR_STATUS, status);
      if (status[0]) clear_busy_seen++;
      reg_write(ADDR_CLEAR, 32'(REGION_INT));
      wait_clear_done();
      stop_traffic();
      window_pool_on = 1'b0;
      check_region(REGION_WIDE);
      check_region(REGION_INT);

      // Clears of part of a region, of none of it, and of part of one row
      preload(REGION_WIDE);
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(5, 250));
      clear_region(REGION_WIDE);
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      check_range(REGION_WIDE, 0, 1, 12);
      check_range(REGION_WIDE, 244, 1, 12);
      check_range(REGION_WIDE, 100, 1, 4);
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(300, 100));
      clear_region(REGION_WIDE);
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(6, 5));
      clear_region(REGION_WIDE);
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      check_range(REGION_WIDE, 0, 1, 12);
      check_range(REGION_WIDE, 96, 7, 40);
      preload(REGION_INT);
      reg_write(ADDR_INT_BOUNDS, make_bounds(3, 70));
      clear_region(REGION_INT);
      reg_write(ADDR_INT_BOUNDS, INT_BOUNDS_RESET);
      check_region(REGION_INT);

      // Writebacks accepted before and after the CLEAR write
      preload(REGION_WIDE);
      row_ready_mode = 1;
      row_ready_percent  = 70;
      for (int b = 0; b < 4; b++) push_wb(128 * b, 1, 0, REGION_WIDE, 0);
      cycles(60);
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      push_wb(0, 1, 0, REGION_WIDE, 0);
      push_wb(3, 5, 90, REGION_WIDE, 0);
      wait_clear_done();
      row_ready_mode = 0;
      wait_quiet();

      // An empty clear and an integer CLEAR written straight after it. The core
      // runs slower than pclk, so the second command reaches it a few cycles
      // after the first has completed. Both ports and a writeback share one
      // bank, so accumulates ahead of each command still wait in the ports.
      preload(REGION_INT);
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(6, 5));
      for (int variant = 0; variant < 6; variant++) begin
        window_indices.delete();
        for (int k = 0; k < 2; k++) window_indices.push_back(1024 + 4 * $urandom_range(0, 31) + variant % 4);
        window_pool_on = 1'b1;
        random_traffic(100, 100, 0, 0, 0, 100);
        random_bank = '{variant % 4, variant % 4};
        wb_drive    = DRIVE_SCRIPT;
        push_wb(variant % 4, 4, 0, REGION_WIDE, 0);
        @(negedge clk);
        clk_period_ns = 200.0 - 30.0 * variant;
        cycles(16);
        reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
        reg_write(ADDR_CLEAR, 32'(REGION_INT));
        wait_clear_done();
        stop_traffic();
        @(negedge clk);
        clk_period_ns  = period_ns;
        window_pool_on = 1'b0;
        random_bank    = '{-1, -1};
        check_region(REGION_INT);
      end
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);

      if (clear_busy_seen == 0) fail("STATUS.CLEAR_BUSY never read 1 during a 128-row clear");
    endtask

    // ==========================================================================
    // Test: bounds
    // ==========================================================================

    task test_bounds();
      logic [31:0] status;
      logic [11:0] unmapped[9] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h7F3};

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);

      // Wide region bounds
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(100, 300));
      for (int c = 0; c < 150; c++) begin
        push_acc(0, $urandom_range(0, 511), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        push_acc(1, $urandom_range(0, 511), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      end
      wait_quiet();
      cycles(int'(ACC_CHECK_SLACK) + 20);
      reg_read(ADDR_STATUS, status);
      if (status != 32'h100) fail($sformatf("STATUS reads %h after out-of-bounds accumulates, expected 100", status));
      reg_write(ADDR_STATUS, 32'h100);
      expect_register(ADDR_STATUS, 32'h0);
      check_region(REGION_WIDE);
      cycles(50);
      expect_register(ADDR_STATUS, 32'h200);
      reg_write(ADDR_STATUS, 32'h0);
      expect_register(ADDR_STATUS, 32'h200);
      reg_write(ADDR_STATUS, 32'h200);
      expect_register(ADDR_STATUS, 32'h0);
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      check_region(REGION_WIDE);
      expect_register(ADDR_STATUS, 32'h0);

      // Integer region bounds and indices of 128 or more
      random_beyond_percent = 30;
      reg_write(ADDR_INT_BOUNDS, make_bounds(10, 100));
      for (int c = 0; c < 150; c++) begin
        push_acc(0, random_index(REGION_INT, -1), REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
        push_acc(1, random_index(REGION_INT, -1), REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
      end
      wait_quiet();
      check_region(REGION_INT);
      check_range(REGION_INT, 100, 3, 40);
      cycles(int'(ACC_CHECK_SLACK) + 20);
      expect_register(ADDR_STATUS, 32'h300);
      reg_write(ADDR_STATUS, 32'h300);
      reg_write(ADDR_INT_BOUNDS, INT_BOUNDS_RESET);
      push_acc(0, 200, REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
      push_acc(1, 511, REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
      wait_quiet();
      cycles(int'(ACC_CHECK_SLACK) + 20);
      expect_register(ADDR_STATUS, 32'h100);
      check_range(REGION_INT, 120, 1, 16);
      cycles(50);
      expect_register(ADDR_STATUS, 32'h300);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_register(ADDR_STATUS, 32'h0);
      random_beyond_percent = 0;

      // Lower bound above upper bound
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(300, 200));
      reg_write(ADDR_INT_BOUNDS, make_bounds(50, 40));
      for (int c = 0; c < 40; c++) begin
        push_acc(0, $urandom_range(0, 511), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        push_acc(1, $urandom_range(0, 127), REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
      end
      wait_quiet();
      check_range(REGION_WIDE, 190, 1, 120);
      check_range(REGION_INT, 35, 1, 20);
      restore_registers();
      check_region(REGION_WIDE);
      check_region(REGION_INT);
      reg_write(ADDR_STATUS, 32'h300);

      // Register fields, address decoding and errors
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      expect_register(ADDR_CONFIG, CONFIG_MASK);
      reg_write(ADDR_WIDE_BOUNDS, 32'hFFFF_FFFF);
      expect_register(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_MASK);
      reg_write(ADDR_INT_BOUNDS, 32'hFFFF_FFFF);
      expect_register(ADDR_INT_BOUNDS, INT_BOUNDS_MASK);
      expect_register(ADDR_CLEAR, 32'h0);
      reg_write(ADDR_STATUS, 32'h0000_0001);
      expect_register(ADDR_STATUS, 32'h0);
      restore_registers();
      reg_write(12'h006, make_bounds(7, 77));
      expect_register(12'h007, make_bounds(7, 77));
      expect_register(ADDR_WIDE_BOUNDS, make_bounds(7, 77));
      reg_write(12'h001, make_config(2, -5));
      expect_register(12'h003, make_config(2, -5));
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hFFFF_FFFF);
        expect_register(unmapped[k], 32'h0);
      end
      expect_register(ADDR_CONFIG, make_config(2, -5));
      expect_register(ADDR_WIDE_BOUNDS, make_bounds(7, 77));
      expect_register(ADDR_INT_BOUNDS, INT_BOUNDS_RESET);
      expect_register(ADDR_STATUS, 32'h0);
      restore_registers();
      check_range(REGION_WIDE, 0, 17, 31);
    endtask

    // ==========================================================================
    // Test: back-pressure
    // ==========================================================================

    task test_backpressure();
      wb_item_t request;
      int     modes[4] = '{1, 1, 3, 4};
      int     pcts[4]  = '{30, 80, 50, 50};

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      preload(REGION_INT);

      // Fill the staging queue, then let it drain
      row_ready_mode = 2;
      push_wb(0, 1, 0, REGION_WIDE, 0);
      push_wb(128, 4, 0, REGION_WIDE, 0);
      push_wb(7, 5, 0, REGION_INT, 0);
      push_wb(3, 1, 0, REGION_WIDE, 0);
      random_valid_percent = '{40, 40};
      random_int_percent   = 30;
      acc_drive[0]     = DRIVE_RANDOM;
      acc_drive[1]     = DRIVE_RANDOM;
      cycles(700);
      if (wb_script.size() + int'(wb_presenting) < 1) fail("back-pressure: every request was taken while no row could leave");
      if (wbrow_valid !== 1'b1) fail("back-pressure: no row waiting on wbrow");
      acc_drive[0] = DRIVE_SCRIPT;
      acc_drive[1] = DRIVE_SCRIPT;
      row_ready_mode = 0;
      wait_quiet();

      // Random ready patterns with back-to-back requests
      foreach (modes[k]) begin
        row_ready_mode = modes[k];
        row_ready_percent  = pcts[k];
        for (int r = 0; r < 4; r++) begin
          request = random_wb_item();
          push_wb(request.base, request.stride, $urandom_range(0, 40), request.mode, 0);
        end
        acc_drive[0] = DRIVE_RANDOM;
        acc_drive[1] = DRIVE_RANDOM;
        cycles(250);
        acc_drive[0] = DRIVE_SCRIPT;
        acc_drive[1] = DRIVE_SCRIPT;
        wait_quiet();
      end
      row_ready_mode = 0;

      // Short ready pulses against single-row requests
      row_ready_mode = 1;
      row_ready_percent  = 20;
      for (int r = 0; r < 40; r++) push_wb($urandom_range(0, 511), 1, 1, REGION_WIDE, $urandom_range(0, 3));
      wait_quiet();
      row_ready_mode = 0;

      check_region(REGION_WIDE);
      check_region(REGION_INT);
    endtask

    // ==========================================================================
    // Test: conversion
    // ==========================================================================

    task test_convert();
      logic [63:0]  table_values[$];
      logic [511:0] addend;
      int           scales[8] = '{-32, 0, -64, 63, -1, 17, -45, 30};
      int           rows;
      logic [63:0]  chains[12][3];

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);

      // Hand-picked values: zero, extremes, ties in both directions, carries into the exponent
      table_values = '{
        64'h0, 64'h1, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0001_0000_0000, 64'hFFFF_FFFF_0000_0000,
        64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, 64'h4000_0000_0000_0000,
        64'h0000_0000_0100_0001, 64'h0000_0000_0100_0003, 64'hFFFF_FFFF_FEFF_FFFF, 64'hFFFF_FFFF_FEFF_FFFD,
        64'h0000_0000_0100_0002, 64'h0000_0000_01FF_FFFF, 64'h0000_0000_00FF_FFFF, 64'h0000_0000_0200_0003,
        64'h0000_0000_0200_0002, 64'h0000_0000_0200_0006, 64'hFFFF_FFFF_FDFF_FFFF, 64'h00FF_FFFF_8000_0000,
        64'h0000_0000_0000_0003, 64'hFFFF_FFFF_FFFF_FFFE, 64'h1234_5678_9ABC_DEF0, 64'h8000_0000_0000_0001,
        64'hC000_0000_0000_0000, 64'h00FF_FFFF_FFFF_FFFF, 64'hFF00_0000_0000_0001, 64'h0000_0000_FFFF_FF80,
        64'h0000_0000_FFFF_FF7F, 64'h0000_0000_FFFF_FF81, 64'hFFFF_FFFF_0000_0080, 64'h0000_0000_0000_0080
      };
      for (int k = 0; k < 32; k++) table_values.push_back(random_lane(REGION_WIDE));
      for (int k = 0; k < 32; k++) table_values.push_back({$urandom, $urandom});
      rows = table_values.size() / LANES;
      for (int i = 0; i < rows; i++) begin
        for (int l = 0; l < LANES; l++) addend[64*l +: 64] = table_values[LANES * i + l];
        push_acc(i % 2, i, REGION_WIDE, 8'hFF, addend, 0);
      end
      wait_quiet();

      foreach (scales[s]) begin
        for (int round_mode = 0; round_mode < 4; round_mode++) begin
          reg_write(ADDR_CONFIG, make_config(round_mode, scales[s]));
          check_range(REGION_WIDE, 0, 1, rows);
        end
      end
      reg_write(ADDR_CONFIG, CONFIG_RESET);

      // Integer chains that leave the 33-bit range and saturate, or wrap at 46 bits
      chains = '{
        '{64'h0000_0000_7FFF_FFFF, 64'h0000_0000_7FFF_FFFF, 64'h0000_0000_7FFF_FFFF},
        '{64'hFFFF_FFFF_8000_0000, 64'h0, 64'h0},
        '{64'hFFFF_FFFF_8000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0},
        '{64'h0000_0000_7FFF_FFFF, 64'h0, 64'h0},
        '{64'h0000_0000_7FFF_FFFF, 64'h1, 64'h0},
        '{64'h0000_1FFF_FFFF_FFFF, 64'h1, 64'h0},
        '{64'hFFFF_E000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0},
        '{64'h0000_0000_0000_FC04, 64'h0000_0000_0000_FC04, 64'hFFFF_FFFF_FFFF_03FC},
        '{64'hFFFF_FFFF_0000_0000, 64'h0000_0001_0000_0000, 64'hFFFF_FFFF_FFFF_FFFB},
        '{64'h0000_0002_0000_0000, 64'h0000_0002_0000_0000, 64'h0},
        '{64'h0000_0000_8000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0},
        '{64'hABCD_0000_7FFF_FFFF, 64'h5A5A_0000_0000_0001, 64'h0}
      };
      for (int i = 0; i < 6; i++) begin
        for (int step = 0; step < 3; step++) begin
          for (int l = 0; l < LANES; l++) addend[64*l +: 64] = chains[(LANES * i + l) % 12][step];
          push_acc(step % 2, 4 * i + (i % 4), REGION_INT, 8'hFF, addend, 0);
        end
      end
      wait_quiet();
      check_range(REGION_INT, 0, 1, 24);
    endtask

    // ==========================================================================
    // Test: core reset
    // ==========================================================================

    // Every port has a request up in the first cycle after rst_n rises
    task core_reset_with_access(int length);
      logic [31:0] data;
      bit          completed;

      @(negedge clk);
      rst_n = 1'b0;
      repeat (length - 1) @(negedge clk);
      acc_drive[0] = DRIVE_SCRIPT;
      acc_drive[1] = DRIVE_SCRIPT;
      wb_drive     = DRIVE_SCRIPT;
      push_acc(0, random_index(REGION_WIDE, -1), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      push_acc(1, random_index(REGION_INT, -1), REGION_INT, 8'hFF, random_addend(REGION_INT), 0);
      push_wb($urandom_range(0, 511), $urandom_range(0, 8), $urandom_range(1, 6), REGION_WIDE, 0);
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge pclk);
      apb_access(1'b0, ADDR_CONFIG, 32'h0, data, completed);
      if (!completed) fail("APB read in the first cycle after the core reset was abandoned");
      if (data != CONFIG_RESET) fail($sformatf("CONFIG reads %h after a core reset", data));
    endtask

    // Resets the core after it has performed an INT_BOUNDS read but before
    // pready. The read may then return the bounds from before the reset, while
    // the writeback after it must use the reset bounds.
    task bounds_read_across_reset(int first_delay, int last_delay);
      logic [511:0] addend;
      logic [255:0] expected;
      logic [31:0]  data;
      bit           completed;
      longint       setup_edge;
      longint       low_edge;
      longint       done_edge;
      longint       rows;
      int           stale_reads;

      // Known value at integer index 70
      clear_region(REGION_INT);
      for (int l = 0; l < LANES; l++) addend[64*l +: 64] = 64'(700 + l);
      for (int l = 0; l < LANES; l++) expected[32*l +: 32] = 32'(700 + l);
      push_acc(0, 70, REGION_INT, 8'hFF, addend, 0);
      wait_quiet();

      stale_reads = 0;
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        reg_write(ADDR_INT_BOUNDS, make_bounds(0, 47));

        // Read cut by a core reset
        @(negedge pclk);
        setup_edge = edge_count;
        fork
          apb_access(1'b0, ADDR_INT_BOUNDS, 32'h0, data, completed);
          begin
            while (!penable) @(negedge clk);
            repeat (delay) @(negedge clk);
            rst_n    = 1'b0;
            low_edge = edge_count + 1;
            repeat (8) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        if (!completed) fail("reset_core: INT_BOUNDS read across a core reset was abandoned");
        done_edge = setup_edge + apb_access_edges;
        $display("reset_core: rst_n low from edge %0d, %0d cycles into an INT_BOUNDS read that returned %h at edge %0d",
                 low_edge, delay, data, done_edge);
        if (data == make_bounds(0, 47) && done_edge >= low_edge) stale_reads++;

        // Index 70 is in bounds again
        rows = row_total;
        push_wb(70, 1, 1, REGION_INT, 0);
        wait_quiet();
        if (row_total != rows + 1) fail($sformatf("reset_core: %0d rows for a one-row writeback", row_total - rows));
        if (last_row_data != expected) begin
          fail($sformatf("reset_core: index 70 reads %h after the core reset, expected %h", last_row_data, expected));
        end
      end

      if (stale_reads == 0) fail("reset_core: no INT_BOUNDS read across a core reset returned the bounds from before it");
    endtask

    task test_reset_core();
      int length;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      preload(REGION_INT);

      for (int trial = 0; trial < 6; trial++) begin
        reg_write(ADDR_CONFIG, make_config($urandom_range(0, 3), $urandom_range(0, 40) - 50));
        reg_write(ADDR_WIDE_BOUNDS, make_bounds(1, 510));
        reg_write(ADDR_INT_BOUNDS, make_bounds(2, 125));
        random_traffic(90, 25, 10, 6, (trial == 2) ? 2 : 1, 60);
        cycles($urandom_range(40, 250));
        if (trial == 4) reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
        length = (trial % 2 == 0) ? 8 : $urandom_range(9, 20);
        core_reset_with_access(length);
        stop_traffic();
        expect_reset_values();
        random_traffic(90, 25, 10, 6, 1, 60);
        cycles(30);
        stop_traffic();
        if (trial == 4) begin
          clear_region(REGION_WIDE);
          preload(REGION_WIDE);
        end
        if (trial == 1 || trial == 5) begin
          check_region(REGION_WIDE);
          check_region(REGION_INT);
        end
      end

      bounds_read_across_reset(2, 14);
    endtask

    // ==========================================================================
    // Test: APB reset
    // ==========================================================================

    task test_reset_apb();
      logic [31:0] data;
      logic [31:0] first;
      bit          completed;
      int          length;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      random_traffic(70, 20, 5, 4, 1, 80);

      reg_write(ADDR_CONFIG, make_config(1, -20));
      length = apb_access_pclks;

      // Sweep the reset start over the cycles of one CONFIG write
      for (int d = 0; d <= length + 1; d++) begin
        @(negedge pclk);
        fork
          apb_access(1'b1, ADDR_CONFIG, make_config(d % 4, -10 - d), data, completed);
          begin
            repeat (d) @(negedge pclk);
            apb_reset_pulse(4);
          end
        join
        apb_access(1'b0, ADDR_CONFIG, 32'h0, first, completed);
        if (!completed) fail("APB read in the first cycle after the APB reset was abandoned");
        cycles(30);
        expect_register(ADDR_CONFIG, first);
      end

      // A read cut by the reset, and a reset with the bus idle
      @(negedge pclk);
      fork
        apb_access(1'b0, ADDR_STATUS, 32'h0, data, completed);
        begin
          @(negedge pclk);
          apb_reset_pulse(5);
        end
      join
      @(negedge pclk);
      apb_reset_pulse(4);
      apb_access(1'b0, ADDR_CONFIG, 32'h0, data, completed);
      if (!completed) fail("APB read in the first cycle after the APB reset was abandoned");
      expect_register(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      stop_traffic();

      // Access held across an APB reset, with the core slower than pclk. The
      // core then still holds the acknowledge of the access before the reset
      // when the APB block leaves reset, and the held access must wait for
      // it to fall instead of taking the old response.
      @(negedge clk);
      clk_period_ns = 200.0;
      for (int variant = 0; variant < 2; variant++) begin
        reg_read(ADDR_INT_BOUNDS, data);
        apb_reset_pulse(4);
        if (variant == 0) apb_access(1'b0, ADDR_WIDE_BOUNDS, 32'h0, data, completed);
        else apb_access(1'b1, ADDR_CONFIG, make_config(2, -24), data, completed);
        if (!completed) fail("APB access held across the APB reset was abandoned");
      end
      expect_register(ADDR_CONFIG, make_config(2, -24));
      @(negedge clk);
      clk_period_ns = period_ns;

      check_region(REGION_WIDE);
      check_region(REGION_INT);
    endtask

    // ==========================================================================
    // Test: both resets
    // ==========================================================================

    task both_resets(bit core_first);
      logic [31:0] data;
      bit          completed;

      @(negedge pclk);
      presetn = 1'b0;
      psel    = 1'b0;
      penable = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      fork
        begin
          repeat (core_first ? 7 : 59) @(negedge clk);
          push_acc(0, random_index(REGION_WIDE, -1), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
          push_acc(1, random_index(REGION_WIDE, -1), REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
          push_wb($urandom_range(0, 511), 1, 2, REGION_WIDE, 0);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          apb_access(1'b0, ADDR_CONFIG, 32'h0, data, completed);
          if (!completed || data != CONFIG_RESET) fail("APB read after both resets failed");
        end
      join
      wait_quiet();
      expect_reset_values();
    endtask

    task test_reset_both();
      logic [31:0] data;
      bit          completed;
      longint      setups;
      int          length;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);

      reg_write(ADDR_CONFIG, make_config(3, -7));
      both_resets(1'b1);
      reg_write(ADDR_CONFIG, make_config(2, 9));
      both_resets(1'b0);

      // A core reset in each cycle of a CONFIG write
      random_traffic(30, 20, 5, 3, 1, 80);
      reg_write(ADDR_CONFIG, make_config(1, 1));
      length = int'(apb_access_edges);
      for (int d = 0; d <= length + 2; d++) begin
        reg_write(ADDR_CONFIG, make_config(d % 4, 20 - d));
        setups = apb_setups;
        @(negedge pclk);
        fork
          apb_access(1'b1, ADDR_CONFIG, make_config((d + 1) % 4, -20 - d), data, completed);
          begin
            while (apb_setups == setups) @(negedge clk);
            repeat (d) @(negedge clk);
            rst_n = 1'b0;
            repeat (8) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        if (!completed) fail("CONFIG write across a core reset never completed");
        reg_read(ADDR_CONFIG, data);
        cycles(40);
        expect_register(ADDR_CONFIG, data);
      end
      stop_traffic();
      restore_registers();
      check_region(REGION_WIDE);
      check_region(REGION_INT);
    endtask

    // ==========================================================================
    // Test: random
    // ==========================================================================

    task random_apb_op();
      logic [31:0] data;
      bit          completed;
      int          pick;
      pick = $urandom_range(0, 99);
      @(negedge pclk);
      if (!presetn) return;
      if (pick < 20) begin
        apb_access(1'b1, ADDR_CONFIG, make_config($urandom_range(0, 3), $urandom_range(0, 127) - 64), data, completed);
      end else if (pick < 32) begin
        if ($urandom_range(0, 1) == 1) apb_access(1'b1, ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET, data, completed);
        else apb_access(1'b1, ADDR_WIDE_BOUNDS, make_bounds($urandom_range(0, 200), $urandom_range(150, 511)), data, completed);
      end else if (pick < 40) begin
        if ($urandom_range(0, 1) == 1) apb_access(1'b1, ADDR_INT_BOUNDS, INT_BOUNDS_RESET, data, completed);
        else apb_access(1'b1, ADDR_INT_BOUNDS, make_bounds($urandom_range(0, 60), $urandom_range(40, 127)), data, completed);
      end else if (pick < 46) begin
        apb_access(1'b1, ADDR_CLEAR, 32'($urandom_range(0, 1)), data, completed);
      end else if (pick < 66) begin
        apb_access(1'b0, ADDR_STATUS, 32'h0, data, completed);
      end else if (pick < 74) begin
        apb_access(1'b1, ADDR_STATUS, 32'($urandom_range(0, 3)) << 8, data, completed);
      end else if (pick < 90) begin
        apb_access(1'b0, 12'(4 * $urandom_range(0, 4)), 32'h0, data, completed);
      end else begin
        apb_access(1'($urandom_range(0, 1)), 12'($urandom_range(5, 1023) * 4), {$urandom}, data, completed);
      end
    endtask

    task test_random();
      bit epoch_done;
      int hot_count;
      int bank_pick;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      preload(REGION_WIDE);
      preload(REGION_INT);

      for (int epoch = 0; epoch < 14; epoch++) begin
        hot_indices.delete();
        hot_count = $urandom_range(1, 6);
        for (int k = 0; k < hot_count; k++) begin
          hot_indices.push_back(($urandom_range(0, 4) == 0) ? 1024 + $urandom_range(0, 127) : $urandom_range(0, 511));
        end
        random_hot_percent     = $urandom_range(0, 80);
        random_beyond_percent  = $urandom_range(0, 5);
        random_wb_long_percent = $urandom_range(0, 20);
        bank_pick          = $urandom_range(0, 3);
        random_bank        = '{($urandom_range(0, 2) == 0) ? bank_pick : -1, -1};
        random_traffic($urandom_range(20, 100), $urandom_range(0, 50), $urandom_range(0, 20), $urandom_range(1, 15),
                       $urandom_range(0, 4), $urandom_range(20, 95));
        epoch_done = 1'b0;
        fork
          begin
            cycles(300);
            if (epoch % 5 == 2) core_reset_pulse($urandom_range(8, 12));
            if (epoch % 5 == 4) begin
              @(negedge pclk);
              apb_reset_pulse($urandom_range(4, 6));
            end
            cycles(300);
            epoch_done = 1'b1;
          end
          begin
            while (!epoch_done) begin
              random_apb_op();
              cycles($urandom_range(0, 40));
            end
          end
        join
        if (epoch % 7 == 6) begin
          stop_traffic();
          restore_registers();
          clear_region(REGION_WIDE);
          clear_region(REGION_INT);
        end
      end

      stop_traffic();
      default_random_settings();
      restore_registers();
      check_region(REGION_WIDE);
      check_region(REGION_INT);
    endtask

    // ==========================================================================
    // Tests in one run
    // ==========================================================================

    task next_test();
      stop_traffic();
      default_random_settings();
      restore_registers();
      reg_write(ADDR_STATUS, 32'h300);
    endtask

    // ==========================================================================
    // Test: writeback cadence
    // ==========================================================================

    // Each script queue is kept two deep, so the generators never find one
    // empty and every valid input stays high
    function void feed_bank(int bank, int stride, int count);
      for (int p = 0; p < 2; p++) begin
        while (acc_script[p].size() < 2) begin
          push_acc(p, 4 * $urandom_range(1, 127) + bank, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        end
      end
      while (wb_script.size() < 2) push_wb(bank, stride, count, REGION_WIDE, 0);
    endfunction

    task test_wb_cadence();
      int     period;
      int     fewest;
      int     most;
      int     bank;
      int     rows [4];
      int     guard;
      longint first_rows;
      string  misses;

      period = (8 + wb_converters - 1) / wb_converters;
      fewest = 1000 / period;
      most   = (1000 + period - 1) / period;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);
      row_ready_mode = 0;

      for (int count = 1; count <= 4; count++) begin
        bank = count - 1;

        // Known value at row 0
        push_acc(0, bank, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
        wait_quiet();

        // Traffic until the first row leaves
        first_rows = row_total;
        guard      = 0;
        while (row_total == first_rows) begin
          feed_bank(bank, 4, count);
          @(negedge clk);
          guard++;
          if (guard > 200) fail($sformatf("wb_cadence: no row left within 200 cycles with count %0d", count));
        end
        repeat (20) begin
          feed_bank(bank, 4, count);
          @(negedge clk);
        end

        // Rows over 1,000 steady cycles
        first_rows = row_total;
        repeat (1000) begin
          feed_bank(bank, 4, count);
          @(negedge clk);
        end
        rows[count-1] = int'(row_total - first_rows);
        $display("wb_cadence: count %0d, bank %0d, %0d rows in 1,000 cycles", count, bank, rows[count-1]);
        wait_quiet();
      end

      misses = "";
      for (int count = 1; count <= 4; count++) begin
        if (rows[count-1] < fewest || rows[count-1] > most) begin
          misses = {misses, $sformatf(" count %0d gave %0d rows in 1,000 cycles,", count, rows[count-1])};
        end
      end
      if (misses != "") begin
        fail($sformatf("wb_cadence:%s expected %0d with %0d converters", misses, fewest, wb_converters));
      end

      check_region(REGION_WIDE);
    endtask

    // ==========================================================================
    // Test: core reset during a clear
    // ==========================================================================

    bit watch_on            = 1'b0;
    int ready_low_most [2]  = '{0, 0};
    int ready_low_total [2] = '{0, 0};

    // Longest run and count of falling edges with each port's ready low,
    // while watch_on is 1
    task watch_ready();
      int low_run [2];
      bit ready [2];
      low_run         = '{0, 0};
      ready_low_most  = '{0, 0};
      ready_low_total = '{0, 0};
      while (watch_on) begin
        ready[0] = acc0_ready;
        ready[1] = acc1_ready;
        for (int p = 0; p < 2; p++) begin
          low_run[p] = ready[p] ? 0 : low_run[p] + 1;
          if (!ready[p]) ready_low_total[p]++;
          if (low_run[p] > ready_low_most[p]) ready_low_most[p] = low_run[p];
        end
        @(negedge clk);
      end
    endtask

    // Call at a falling clk edge
    task start_watch();
      watch_on = 1'b1;
      fork
        watch_ready();
      join_none
    endtask

    task test_clear_reset();
      logic [511:0] addend;
      logic [255:0] expected;
      longint       setup_edge;
      longint       offer_edge;
      longint       accept_edge;
      longint       low_edge;
      longint       accepts;
      longint       rows;
      longint       record_end;
      longint       walk_accept_edge;
      longint       reopen_edge;
      int           first_gap;
      int           last_gap;
      int           walk_accepts;
      int           busy_stall;
      int           shared_stall [2];
      int           idle_stall;
      int           bank;

      clear_region(REGION_WIDE);
      clear_region(REGION_INT);

      // Stall with port 0 busy
      random_traffic(100, 100, 0, 0, 0, 100);
      random_valid_percent = '{100, 0};
      random_bank          = '{2, -1};
      acc_drive[1]         = DRIVE_SCRIPT;
      wb_drive             = DRIVE_SCRIPT;
      cycles(20);
      clear_traces();
      trace_on = 1'b1;
      start_watch();
      clear_region(REGION_WIDE);
      cycles(10);
      watch_on   = 1'b0;
      trace_on   = 1'b0;
      record_end = edge_count;
      busy_stall = ready_low_most[0];
      stop_traffic();
      default_random_settings();
      $display("clear_reset: acc0_ready low for %0d cycles in a row through a 128-row clear, port 0 offering every cycle",
               busy_stall);
      if (busy_stall > CLEAR_STALL) begin
        fail($sformatf("clear_reset: a 128-row clear held acc0_ready low for %0d cycles in a row with port 0 offering every cycle, more than %0d",
                       busy_stall, CLEAR_STALL));
      end

      // Accept in the last rows of that walk. Port 0 offers in every cycle,
      // so each gap between its accept edges is a run of acc0_ready low. The
      // first gap opens at the CLEAR command and the last closes with the
      // first accept after the walk, so every accept between the two gaps
      // was taken during the walk.
      first_gap = -1;
      last_gap  = -1;
      for (int j = 0; j + 1 < acc_trace[0].size(); j++) begin
        if (acc_trace[0][j+1].edge_no - acc_trace[0][j].edge_no > 1) begin
          if (first_gap < 0) first_gap = j;
          last_gap = j;
        end
      end
      walk_accepts = last_gap - first_gap;
      if (first_gap < 0 || acc_trace[0][acc_trace[0].size()-1].edge_no != record_end) begin
        fail("clear_reset: port 0 did not stall and then accept in every cycle again through a 128-row clear");
      end else if (walk_accepts == 0) begin
        fail("clear_reset: port 0 accepted no accumulate on its own in the last rows of a 128-row clear");
      end else begin
        walk_accept_edge = acc_trace[0][first_gap+1].edge_no;
        reopen_edge      = acc_trace[0][last_gap+1].edge_no;
        $display("clear_reset: port 0 accepted at edge %0d in the walk and again from edge %0d after it, %0d cycles apart, limit %0d",
                 walk_accept_edge, reopen_edge, reopen_edge - walk_accept_edge, CLEAR_OPEN_ROWS);
        if (walk_accepts > 1) begin
          fail($sformatf("clear_reset: port 0 accepted %0d accumulates during the walk of a 128-row clear, more than one",
                         walk_accepts));
        end
        if (reopen_edge - walk_accept_edge > CLEAR_OPEN_ROWS) begin
          fail($sformatf("clear_reset: port 0 accepted at edge %0d in a 128-row clear, %0d cycles before its first accept after the walk at edge %0d, more than %0d",
                         walk_accept_edge, reopen_edge - walk_accept_edge, reopen_edge, CLEAR_OPEN_ROWS));
        end
      end

      // Stall with both ports on one bank
      bank = $urandom_range(0, 3);
      random_traffic(100, 0, 0, 0, 0, 100);
      random_bank = '{bank, bank};
      wb_drive    = DRIVE_SCRIPT;
      cycles(20);
      start_watch();
      clear_region(REGION_WIDE);
      cycles(10);
      watch_on     = 1'b0;
      shared_stall = ready_low_most;
      stop_traffic();
      default_random_settings();
      $display("clear_reset: acc0_ready low for %0d and acc1_ready for %0d cycles in a row through a 128-row clear, both ports offering every cycle to bank %0d, limit %0d",
               shared_stall[0], shared_stall[1], bank, SHARED_BANK_STALL);
      for (int p = 0; p < 2; p++) begin
        if (shared_stall[p] > SHARED_BANK_STALL) begin
          fail($sformatf("clear_reset: a 128-row clear held acc%0d_ready low for %0d cycles in a row with both ports offering every cycle to bank %0d, more than %0d",
                         p, shared_stall[p], bank, SHARED_BANK_STALL));
        end
      end

      // Accumulate during the walk
      for (int l = 0; l < LANES; l++) addend[64*l +: 64] = 64'd1000;
      accepts = acc_total[0];
      @(negedge clk);
      start_watch();
      @(negedge pclk);
      setup_edge = edge_count;
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      offer_edge = edge_count;
      push_acc(0, 5, REGION_INT, 8'hFF, addend, 0);
      while (acc_total[0] == accepts) begin
        @(negedge clk);
        if (edge_count - offer_edge > 400) fail("clear_reset: port 0 never accepted the accumulate to index 5");
      end
      accept_edge = edge_count;
      cycles(39);
      watch_on   = 1'b0;
      idle_stall = ready_low_most[0];

      $display("clear_reset: CLEAR write from edge %0d to %0d, accumulate offered at edge %0d and accepted at edge %0d",
               setup_edge, offer_edge, offer_edge + 1, accept_edge);
      $display("clear_reset: acc0_ready low for %0d cycles in a row from the CLEAR write to the core reset", idle_stall);
      if (offer_edge >= setup_edge + 128) begin
        $display("clear_reset: note: the CLEAR write took %0d cycles, so the walk may have ended before the offer",
                 offer_edge - setup_edge);
      end

      // Core reset 40 cycles after the accept
      @(negedge clk);
      rst_n    = 1'b0;
      low_edge = edge_count + 1;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;

      // Index 5 reads 1000 in every lane
      rows = row_total;
      push_wb(5, 1, 1, REGION_INT, 0);
      wait_quiet();
      if (row_total != rows + 1) fail($sformatf("clear_reset: %0d rows for a one-row writeback", row_total - rows));
      for (int l = 0; l < LANES; l++) expected[32*l +: 32] = 32'd1000;
      if (last_row_data != expected) begin
        fail($sformatf("clear_reset: index 5 reads %h after the core reset, expected 1000 in every lane (accepted at edge %0d, rst_n low from edge %0d)",
                       last_row_data, accept_edge, low_edge));
      end
      $display("clear_reset: index 5 reads 1000 in every lane after the core reset");

      // Stall limit of the Geoduck-ARF Interface Specification, section 5
      if (idle_stall > CLEAR_STALL) begin
        fail($sformatf("clear_reset: a 128-row clear with nothing to drain held acc0_ready low for %0d cycles in a row, more than %0d",
                       idle_stall, CLEAR_STALL));
      end

      // Accumulate in the last rows of the walk. One request from each port
      // to bank 1 at the same edge first moves the round robin on, so that
      // port 1 can be granted ahead of port 0 after the walk.
      clear_region(REGION_INT);
      push_acc(0, 4 * 70 + 1, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      push_acc(1, 4 * 71 + 1, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      wait_quiet();
      for (int l = 0; l < LANES; l++) addend[64*l +: 64] = 64'd2000;
      accepts = acc_total[0];
      @(negedge pclk);
      setup_edge = edge_count;
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      offer_edge = edge_count;
      push_acc(0, 9, REGION_INT, 8'hFF, addend, 0);

      // Port 1 and a writeback on bank 1 delay the grant to index 9
      for (int c = 0; c < 12; c++) push_acc(1, 4 * (40 + c) + 1, REGION_WIDE, 8'hFF, random_addend(REGION_WIDE), 0);
      push_wb(4 * 60 + 1, 4, 4, REGION_WIDE, 0);
      while (acc_total[0] == accepts) begin
        @(negedge clk);
        if (edge_count - offer_edge > 400) fail("clear_reset: port 0 never accepted the accumulate to index 9");
      end
      accept_edge = edge_count;

      // Core reset sampled at the ninth edge after the accept. The accept is
      // then just outside the 8 cycles before rst_n falls in which an
      // accumulate may be lost (Geoduck-ARF Interface Specification, section 7.2).
      cycles(8);
      rst_n    = 1'b0;
      low_edge = edge_count + 1;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      $display("clear_reset: CLEAR write from edge %0d to %0d, accumulate offered at edge %0d and accepted at edge %0d, rst_n low from edge %0d",
               setup_edge, offer_edge, offer_edge + 1, accept_edge, low_edge);

      // Index 9 reads 2000 in every lane
      wait_quiet();
      rows = row_total;
      push_wb(9, 1, 1, REGION_INT, 0);
      wait_quiet();
      if (row_total != rows + 1) fail($sformatf("clear_reset: %0d rows for a one-row writeback", row_total - rows));
      for (int l = 0; l < LANES; l++) expected[32*l +: 32] = 32'd2000;
      if (last_row_data != expected) begin
        fail($sformatf("clear_reset: index 9 reads %h after the core reset, expected 2000 in every lane (accepted at edge %0d, rst_n low from edge %0d)",
                       last_row_data, accept_edge, low_edge));
      end
      $display("clear_reset: index 9 reads 2000 in every lane after the core reset 9 edges after the accept");

      // A CLEAR that clears nothing stalls the idle ports for one cycle
      reg_write(ADDR_WIDE_BOUNDS, make_bounds(6, 5));
      @(negedge clk);
      start_watch();
      reg_write(ADDR_CLEAR, 32'(REGION_WIDE));
      cycles(40);
      watch_on = 1'b0;
      @(negedge clk);
      reg_write(ADDR_WIDE_BOUNDS, WIDE_BOUNDS_RESET);
      $display("clear_reset: acc0_ready low for %0d cycles in all through a CLEAR that clears nothing", ready_low_total[0]);
      if (ready_low_total[0] > 1) begin
        fail($sformatf("clear_reset: a CLEAR that clears nothing held acc0_ready low for %0d cycles, more than 1",
                       ready_low_total[0]));
      end
    endtask

  endclass

  bench_tasks bench;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    model = new();
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("wb_converters=%d", wb_converters));

    // One run may hold several tests, separated by commas, since sign-off
    // allows twelve runs at most
    begin
      int first;
      first = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name.getc(k) == ",") begin
          test_list.push_back(test_name.substr(first, k - 1));
          first = k + 1;
        end
      end
    end

    // pclk is 100 MHz with a phase that differs from run to run
    case (test_list[0])
      "workload":     pclk_offset_ns = 3.7;
      "chains":       pclk_offset_ns = 2.3;
      "acc_vs_wb":    pclk_offset_ns = 6.1;
      "same_bank":    pclk_offset_ns = 4.9;
      "clear":        pclk_offset_ns = 8.3;
      "bounds":       pclk_offset_ns = 1.7;
      "backpressure": pclk_offset_ns = 7.3;
      "convert":      pclk_offset_ns = 5.9;
      "reset_core":   pclk_offset_ns = 9.1;
      "reset_apb":    pclk_offset_ns = 2.9;
      "reset_both":   pclk_offset_ns = 6.7;
      "wb_cadence":   pclk_offset_ns = 5.3;
      "clear_reset":  pclk_offset_ns = 7.9;
      default:        pclk_offset_ns = 4.3;
    endcase
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns));
    void'($urandom(seed));
    clk_period_ns = period_ns;

    fork
      forever #(clk_period_ns / 2.0) clk = !clk;
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none

    bench.self_test();
    bench.power_on_reset();
    bench.default_random_settings();

    foreach (test_list[t]) begin
      if (t > 0) bench.next_test();
      case (test_list[t])
        "workload":     bench.test_workload();
        "chains":       bench.test_chains();
        "acc_vs_wb":    bench.test_acc_vs_wb();
        "same_bank":    bench.test_same_bank();
        "clear":        bench.test_clear();
        "bounds":       bench.test_bounds();
        "backpressure": bench.test_backpressure();
        "convert":      bench.test_convert();
        "reset_core":   bench.test_reset_core();
        "reset_apb":    bench.test_reset_apb();
        "reset_both":   bench.test_reset_both();
        "random":       bench.test_random();
        "wb_cadence":   bench.test_wb_cadence();
        "clear_reset":  bench.test_clear_reset();
        default:        fail($sformatf("unknown test %s", test_list[t]));
      endcase
    end

    bench.stop_traffic();
    $display("%0d clk cycles, %0d accumulates, %0d rows: %0d compared, %0d zero, %0d not comparable", edge_count,
             model.accumulates, row_total, model.rows_compared, model.rows_zero, model.rows_skipped);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
