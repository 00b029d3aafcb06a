// ============================================================================
// arf_bank_tb.sv : self-checking testbench for the bank partition
// ============================================================================

`timescale 1ns/1ps

module arf_bank_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int     LANES          = 8;
  localparam int     WIDE_ROWS      = 128;
  localparam int     INT_ROWS       = 32;
  localparam int     HOT_ROWS       = 4;
  localparam longint WATCHDOG_EDGES = 20000;

  localparam logic [1:0] KIND_ADD   = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_READ  = 2'd2;
  localparam logic [1:0] KIND_NONE  = 2'd3;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic         region;
    logic [6:0]   row;
    logic [7:0]   mask;
    logic [511:0] addend;
  } op_t;

  real    period_ns  = 1.0;
  string  test_name  = "random";
  int     seed       = 1;
  bit     failed     = 1'b0;
  longint edge_count = 0;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;
  op_t          drive = '0;
  logic         ret_valid;
  logic [511:0] ret_data;
  logic [3:0]   scan_out;

  arf_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (drive.valid),
    .op_kind   (drive.kind),
    .op_region (drive.region),
    .op_row    (drive.row),
    .op_mask   (drive.mask),
    .op_addend (drive.addend),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

  longint watchdog_edges = 0;

  always @(posedge clk) begin
    watchdog_edges++;
    if (watchdog_edges > WATCHDOG_EDGES) fail("watchdog: the run took too long");
  end

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (edge %0d, %0.3f ns)", reason, edge_count, $realtime);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  logic [63:0] wide_model [LANES][WIDE_ROWS];
  logic [45:0] int_model  [LANES][INT_ROWS];

  logic [1:0]   rst_history    = 2'b00;
  bit           pending_valid  = 1'b0;
  op_t          pending_op;
  bit           return_due     = 1'b0;
  logic [511:0] return_value;
  bit           checks_on      = 1'b0;
  bit           ret_known      = 1'b0;
  logic [511:0] ret_expected;
  longint       ops_applied    = 0;
  longint       ops_dropped    = 0;
  longint       reads_compared = 0;

  function automatic logic [511:0] row_value(logic region, logic [6:0] row);
    logic [511:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      if (region) value[64*lane +: 64] = 64'($signed(int_model[lane][row[4:0]]));
      else        value[64*lane +: 64] = wide_model[lane][row];
    end
    return value;
  endfunction

  // Returns 1 for a read, with its result
  function automatic bit apply(op_t op, output logic [511:0] value);
    value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      case (op.kind)
        KIND_ADD: begin
          if (op.mask[lane]) begin
            if (op.region) int_model[lane][op.row[4:0]] += op.addend[64*lane +: 46];
            else           wide_model[lane][op.row]     += op.addend[64*lane +: 64];
          end
        end
        KIND_CLEAR: begin
          if (op.region) int_model[lane][op.row[4:0]] = '0;
          else           wide_model[lane][op.row]     = '0;
        end
        default: ;
      endcase
    end
    if (op.kind == KIND_READ) value = row_value(op.region, op.row);
    return op.kind == KIND_READ;
  endfunction

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  // Called once per cycle after the falling edge, while the inputs still hold
  // what the last rising edge sampled. rst_history[0] is that edge's sample of
  // rst_n and [1] the one before. An operation is taken only if rst_n was high
  // one edge earlier, and completes only if it stays high for two more samples.
  function automatic void edge_done();
    bit           check_return = return_due;
    logic [511:0] check_value  = return_value;

    edge_count++;
    rst_history = {rst_history[0], rst_n};
    return_due  = 1'b0;

    // Outcome of the operation taken one edge ago
    if (pending_valid) begin
      if (rst_history[1] && rst_history[0]) begin
        return_due = apply(pending_op, return_value);
        ops_applied++;
      end else begin
        ops_dropped++;
      end
    end

    // Operation taken at this edge
    pending_valid = drive.valid && rst_history[1];
    pending_op    = drive;

    // Outputs after this edge
    if (!rst_history[1]) begin
      checks_on = 1'b1;
      ret_known = 1'b0;
    end
    if (checks_on) begin
      if (ret_valid !== check_return) begin
        fail($sformatf("ret_valid is %b, expected %b (rst_n samples %b)", ret_valid, check_return, rst_history));
      end else if (check_return) begin
        if (ret_data !== check_value) begin
          fail($sformatf("read result\n  got      %h\n  expected %h", ret_data, check_value));
        end
        reads_compared++;
        ret_known    = 1'b1;
        ret_expected = check_value;
      end else if (ret_known && ret_data !== ret_expected) begin
        fail($sformatf("ret_data changed with no read result due\n  got  %h\n  held %h", ret_data, ret_expected));
      end
    end
  endfunction

  task automatic step();
    @(posedge clk);
    @(negedge clk);
    edge_done();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [6:0] hot_wide [HOT_ROWS];
  logic [6:0] hot_int  [HOT_ROWS];
  logic       last_region    = 1'b0;
  logic [6:0] last_row       = '0;
  int         repeat_percent = 40;
  int         hot_percent    = 30;

  function automatic logic [63:0] random_lane();
    case ($urandom_range(0, 3))
      0:       return 64'($signed(32'($urandom_range(0, 2000)) - 32'sd1000));
      1:       return 64'd1 << $urandom_range(0, 63);
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom_range(0, 7))
      0:       return 8'hFF;
      1:       return 8'h00;
      2:       return 8'h01 << $urandom_range(0, 7);
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic op_t random_op();
    op_t op;
    int  pick = $urandom_range(0, 99);

    op.valid = 1'b1;
    case (1'b1)
      pick < 55: op.kind = KIND_ADD;
      pick < 80: op.kind = KIND_READ;
      pick < 94: op.kind = KIND_CLEAR;
      default:   op.kind = KIND_NONE;
    endcase

    // Row: the last one again, a hot row, a wide row that differs from the
    // last in bits 6:5 only, or any row
    pick = $urandom_range(0, 99);
    if (pick < repeat_percent) begin
      op.region = last_region;
      op.row    = last_row;
    end else if (pick < repeat_percent + hot_percent) begin
      op.region = 1'($urandom);
      op.row    = op.region ? hot_int[$urandom_range(0, HOT_ROWS - 1)] : hot_wide[$urandom_range(0, HOT_ROWS - 1)];
    end else if (pick < repeat_percent + hot_percent + 5) begin
      op.region = 1'b0;
      op.row    = {last_row[6:5] + 2'($urandom_range(1, 3)), last_row[4:0]};
    end else begin
      op.region = 1'($urandom);
      op.row    = 7'($urandom);
    end

    // Bits that the integer region ignores are random
    if (op.region) op.row[6:5] = 2'($urandom);
    last_region = op.region;
    last_row    = op.row;

    op.mask = random_mask();
    for (int lane = 0; lane < LANES; lane++) op.addend[64*lane +: 64] = random_lane();
    return op;
  endfunction

  function automatic op_t idle_op();
    op_t op = random_op();
    op.valid = 1'b0;
    return op;
  endfunction

  function automatic op_t make_op(logic [1:0] kind, logic region, logic [6:0] row);
    op_t op = idle_op();
    op.valid  = 1'b1;
    op.kind   = kind;
    op.region = region;
    op.row    = row;
    if (region) op.row[6:5] = 2'($urandom);
    return op;
  endfunction

  task automatic traffic(int cycles, int valid_percent);
    repeat (cycles) begin
      drive = ($urandom_range(0, 99) < valid_percent) ? random_op() : idle_op();
      step();
    end
  endtask

  task automatic drain();
    drive = idle_op();
    repeat (4) step();
  endtask

  task automatic pick_hot_rows();
    for (int i = 0; i < HOT_ROWS; i++) begin
      hot_wide[i] = 7'($urandom);
      hot_int[i]  = 7'($urandom);
    end
  endtask

  task automatic read_hot_rows();
    for (int i = 0; i < HOT_ROWS; i++) begin
      drive = make_op(KIND_READ, 1'b0, hot_wide[i]);
      step();
      drive = make_op(KIND_READ, 1'b1, hot_int[i]);
      step();
    end
    drain();
  endtask

  task automatic sweep(logic [1:0] kind);
    for (int row = 0; row < WIDE_ROWS; row++) begin
      drive = make_op(kind, 1'b0, 7'(row));
      step();
    end
    for (int row = 0; row < INT_ROWS; row++) begin
      drive = make_op(kind, 1'b1, 7'(row));
      step();
    end
    drain();
  endtask

  // rst_n is low for low_edges samples while operations keep arriving
  task automatic reset_pulse(int low_edges, int valid_percent);
    rst_n = 1'b0;
    traffic(low_edges, valid_percent);
    rst_n = 1'b1;
  endtask

  // Accumulators have no reset, so every row is cleared before it is checked
  task automatic power_on();
    pick_hot_rows();
    reset_pulse(8, 80);
    traffic(4, 90);
    sweep(KIND_CLEAR);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_random();
    traffic(2500, 85);
    sweep(KIND_READ);
  endtask

  // Operations arrive in every cycle around each reset, mostly to the hot rows,
  // and the hot rows are read back after it
  task automatic test_reset();
    repeat_percent = 40;
    hot_percent    = 55;
    repeat (40) begin
      pick_hot_rows();
      traffic($urandom_range(6, 30), 90);
      reset_pulse($urandom_range(1, 10), 95);
      traffic($urandom_range(1, 12), 95);
      read_hot_rows();
    end
    sweep(KIND_READ);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none

    drive = idle_op();
    power_on();

    case (test_name)
      "random": test_random();
      "reset":  test_reset();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d edges, %0d operations applied, %0d dropped by reset, %0d reads compared",
             edge_count, ops_applied, ops_dropped, reads_compared);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
