// ============================================================================
// arf_ref_pkg.sv : reference model and scoreboard for geoduck_arf
// ============================================================================

package arf_ref_pkg;

  // ==========================================================================
  // Sizes, register map and reset values
  // ==========================================================================

  localparam int LANES       = 8;
  localparam int WIDE_SIZE   = 512;
  localparam int INT_SIZE    = 128;
  localparam int REGION_WIDE = 0;
  localparam int REGION_INT  = 1;

  localparam int REG_CONFIG      = 0;
  localparam int REG_WIDE_BOUNDS = 1;
  localparam int REG_INT_BOUNDS  = 2;
  localparam int REG_CLEAR       = 3;
  localparam int REG_STATUS      = 4;
  localparam int REG_UNMAPPED    = -1;

  localparam logic [11:0] ADDR_CONFIG      = 12'h000;
  localparam logic [11:0] ADDR_WIDE_BOUNDS = 12'h004;
  localparam logic [11:0] ADDR_INT_BOUNDS  = 12'h008;
  localparam logic [11:0] ADDR_CLEAR       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;

  localparam logic [31:0] CONFIG_RESET      = 32'h0000_6000;
  localparam logic [31:0] WIDE_BOUNDS_RESET = 32'h01FF_0000;
  localparam logic [31:0] INT_BOUNDS_RESET  = 32'h007F_0000;

  localparam logic [31:0] CONFIG_MASK      = 32'h0000_7F03;
  localparam logic [31:0] WIDE_BOUNDS_MASK = 32'h01FF_01FF;
  localparam logic [31:0] INT_BOUNDS_MASK  = 32'h007F_007F;
  localparam logic [31:0] STATUS_MASK      = 32'h0000_0301;

  // ==========================================================================
  // Scoreboard margins, in clk cycles
  // ==========================================================================

  // The ports do not show when an accumulate is checked against its bounds or
  // when a STATUS bit is set, so these bound the hidden delays generously.
  // A clear can hold an accepted accumulate for up to 128 cycles.
  localparam longint FOREVER          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint ACC_CHECK_SLACK  = 300;
  localparam longint ROW_STATUS_SLACK = 32;
  localparam longint BOUNDS_LOOKBACK  = 16;
  localparam longint CLEAR_TAIL       = 24;
  localparam longint RESET_LOOKBACK   = 8;
  localparam longint RESET_ACTS       = 3;
  localparam longint HISTORY          = 1024;
  localparam int     MAX_CANDIDATES   = 16;
  localparam int     FULL_SEARCH      = 1024;
  localparam int     BAND             = 4;

  typedef logic [511:0] lanes_t;
  typedef logic [255:0] row_t;

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  function automatic int register_of(logic [11:0] addr);
    case (addr[11:2])
      10'd0:   return REG_CONFIG;
      10'd1:   return REG_WIDE_BOUNDS;
      10'd2:   return REG_INT_BOUNDS;
      10'd3:   return REG_CLEAR;
      10'd4:   return REG_STATUS;
      default: return REG_UNMAPPED;
    endcase
  endfunction

  function automatic string register_name(int register_index);
    case (register_index)
      REG_CONFIG:      return "CONFIG";
      REG_WIDE_BOUNDS: return "WIDE_BOUNDS";
      REG_INT_BOUNDS:  return "INT_BOUNDS";
      REG_CLEAR:       return "CLEAR";
      REG_STATUS:      return "STATUS";
      default:         return "an unmapped address";
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int register_index);
    case (register_index)
      REG_CONFIG:      return CONFIG_RESET;
      REG_WIDE_BOUNDS: return WIDE_BOUNDS_RESET;
      REG_INT_BOUNDS:  return INT_BOUNDS_RESET;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(int register_index);
    case (register_index)
      REG_CONFIG:      return CONFIG_MASK;
      REG_WIDE_BOUNDS: return WIDE_BOUNDS_MASK;
      REG_INT_BOUNDS:  return INT_BOUNDS_MASK;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic int fp_scale_of(logic [31:0] setting);
    logic signed [6:0] scale;
    scale = setting[14:8];
    return int'(scale);
  endfunction

  function automatic logic [31:0] make_config(int round_mode, int scale);
    logic [6:0] field;
    field = 7'(scale);
    return {17'h0, field, 6'h0, 2'(round_mode)};
  endfunction

  function automatic logic [31:0] make_bounds(int lower, int upper);
    return {7'h0, 9'(upper), 7'h0, 9'(lower)};
  endfunction

  // ==========================================================================
  // Number formats
  // ==========================================================================

  function automatic logic [31:0] fp32_of_fixed(logic [63:0] value, int scale, logic [1:0] round_mode);
    logic        sign;
    logic [63:0] magnitude;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    logic        round_up;
    int          msb;
    int          shift;
    int          exponent;

    if (value == 64'h0) begin
      return 32'h0;
    end

    sign      = value[63];
    magnitude = sign ? (~value + 64'h1) : value;
    msb       = 63;
    while (!magnitude[msb]) begin
      msb--;
    end

    exponent = msb + scale;
    round_up = 1'b0;
    if (msb <= 23) begin
      kept = magnitude << (23 - msb);
    end else begin
      shift = msb - 23;
      kept  = magnitude >> shift;
      rest  = magnitude & ((64'h1 << shift) - 64'h1);
      half  = 64'h1 << (shift - 1);
      case (round_mode)
        2'd0:    round_up = (rest > half) || (rest == half && kept[0]);
        2'd1:    round_up = 1'b0;
        2'd2:    round_up = sign && rest != 64'h0;
        default: round_up = !sign && rest != 64'h0;
      endcase
    end

    kept = kept + 64'(round_up);
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end

    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [31:0] int32_of_word(logic [45:0] word);
    if (!word[45] && word[44:31] != 14'h0) begin
      return 32'h7FFF_FFFF;
    end
    if (word[45] && word[44:31] != 14'h3FFF) begin
      return 32'h8000_0000;
    end
    return word[31:0];
  endfunction

  function automatic logic [31:0] convert_lane(logic [63:0] value, int region, logic [31:0] setting);
    if (region == REGION_INT) begin
      return int32_of_word(value[45:0]);
    end
    return fp32_of_fixed(value, fp_scale_of(setting), setting[1:0]);
  endfunction

  function automatic row_t convert_lanes(lanes_t value, int region, logic [31:0] setting);
    row_t row;
    for (int l = 0; l < LANES; l++) begin
      row[32*l +: 32] = convert_lane(value[64*l +: 64], region, setting);
    end
    return row;
  endfunction

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================

  function automatic lanes_t addend_lanes(logic [511:0] addend, logic [7:0] mask, int region);
    lanes_t lanes;
    lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      if (mask[l]) begin
        lanes[64*l +: 64] = (region == REGION_INT) ? {18'h0, addend[64*l +: 46]} : addend[64*l +: 64];
      end
    end
    return lanes;
  endfunction

  function automatic lanes_t add_lanes(lanes_t a, lanes_t b, int region);
    lanes_t sum;
    for (int l = 0; l < LANES; l++) begin
      sum[64*l +: 64] = a[64*l +: 64] + b[64*l +: 64];
      if (region == REGION_INT) begin
        sum[64*l+46 +: 18] = 18'h0;
      end
    end
    return sum;
  endfunction

  function automatic lanes_t negate_lanes(lanes_t a, int region);
    lanes_t negated;
    for (int l = 0; l < LANES; l++) begin
      negated[64*l +: 64] = -a[64*l +: 64];
      if (region == REGION_INT) begin
        negated[64*l+46 +: 18] = 18'h0;
      end
    end
    return negated;
  endfunction

  // ==========================================================================
  // Bounds
  // ==========================================================================

  function automatic bit in_bounds(int index, int region, logic [31:0] bounds);
    int lower;
    int upper;
    if (region == REGION_INT) begin
      lower = int'(bounds[6:0]);
      upper = int'(bounds[22:16]);
    end else begin
      lower = int'(bounds[8:0]);
      upper = int'(bounds[24:16]);
    end
    return index >= lower && index <= upper;
  endfunction

  function automatic int walk_rows(int region, logic [31:0] bounds);
    int lower;
    int upper;
    if (region == REGION_INT) begin
      lower = int'(bounds[6:2]);
      upper = int'(bounds[22:18]);
    end else begin
      lower = int'(bounds[8:2]);
      upper = int'(bounds[24:18]);
    end
    return (upper >= lower) ? upper - lower + 1 : 0;
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  // A register value may be in force from from_edge to to_edge
  typedef struct {
    logic [31:0] value;
    longint      from_edge;
    longint      to_edge;
  } reg_record_t;

  typedef struct {
    longint seq;
    longint edge_no;
    int     port;
    int     region;
    int     index;
    bit     applied;
    lanes_t addend;
  } acc_entry_t;

  typedef struct {
    int          region;
    longint      start_edge;
    longint      done_edge;
    longint      stop_edge;
    logic [31:0] bounds;
    bit          unsure;
    longint      rows;
  } clear_record_t;

  typedef struct {
    longint earliest;
    longint latest;
    bit     certain;
  } sticky_event_t;

  class row_snapshot;
    int     index;
    bit     beyond;
    bit     unknown;
    lanes_t values[$];
  endclass

  class wb_request;
    longint      edge_no;
    longint      seq;
    int          region;
    int          count;
    int          next_row;
    row_snapshot rows[$];
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class arf_model;

    string  sticky_name [2] = '{"accumulate", "row"};
    longint now;
    string  failure;

    // Each accumulator holds a short list of values it may have. An index is
    // unknown when its value cannot be predicted, until a clear sets it.
    lanes_t values      [2][WIDE_SIZE][$];
    bit     unknown     [2][WIDE_SIZE];
    longint unsure_edge [2][WIDE_SIZE];
    bit     touched     [2][WIDE_SIZE];

    // Sized 4 for three registers: Verilator 5.046 corrupts push_back on a
    // variably indexed element of an array of queues whose size is not a power of two
    reg_record_t   records [4][$];
    bit            write_open [4];
    acc_entry_t    acc_log[$];
    longint        acc_seq;
    clear_record_t clears[$];
    wb_request     requests[$];
    sticky_event_t sticky [2][$];
    longint        sticky_from [2];
    longint        sticky_to [2];
    longint        reset_edges[$];
    logic [1:0]    sticky_at_reset[$];

    int accumulates;
    int rows_compared;
    int rows_zero;
    int rows_skipped;

    function new();
      reg_record_t record;
      now           = 0;
      failure       = "";
      acc_seq       = 0;
      accumulates   = 0;
      rows_compared = 0;
      rows_zero     = 0;
      rows_skipped  = 0;
      for (int g = 0; g < 2; g++) begin
        for (int i = 0; i < WIDE_SIZE; i++) begin
          values[g][i].push_back('0);
          unknown[g][i]     = 1'b1;
          unsure_edge[g][i] = 0;
          touched[g][i]     = 1'b0;
        end
        sticky_from[g] = 0;
        sticky_to[g]   = 0;
      end
      for (int r = 0; r < 3; r++) begin
        record.value     = register_reset(r);
        record.from_edge = 0;
        record.to_edge   = FOREVER;
        records[r].push_back(record);
        write_open[r] = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Accumulator state
    // ------------------------------------------------------------------------

    function void make_unknown(int region, int index);
      unknown[region][index]     = 1'b1;
      unsure_edge[region][index] = now;
      values[region][index].delete();
      values[region][index].push_back('0);
    endfunction

    function void set_zero(int region, int index);
      unknown[region][index] = 1'b0;
      values[region][index].delete();
      values[region][index].push_back('0);
    endfunction

    // An update that may or may not have been applied doubles the list
    function void add_maybe(int region, int index, lanes_t addend, bit subtract);
      lanes_t extra[$];
      lanes_t candidate;
      bit     seen;
      if (unknown[region][index]) begin
        return;
      end
      for (int k = 0; k < values[region][index].size(); k++) begin
        candidate = subtract ? add_lanes(values[region][index][k], negate_lanes(addend, region), region)
                             : add_lanes(values[region][index][k], addend, region);
        seen = 1'b0;
        for (int j = 0; j < values[region][index].size(); j++) begin
          if (values[region][index][j] == candidate) seen = 1'b1;
        end
        foreach (extra[j]) begin
          if (extra[j] == candidate) seen = 1'b1;
        end
        if (!seen) extra.push_back(candidate);
      end
      foreach (extra[j]) begin
        values[region][index].push_back(extra[j]);
      end
      if (values[region][index].size() > MAX_CANDIDATES) begin
        make_unknown(region, index);
      end
    endfunction

    function void in_force(int register_index, longint from_edge, longint to_edge, ref logic [31:0] found[$]);
      bit seen;
      found.delete();
      for (int k = 0; k < records[register_index].size(); k++) begin
        if (records[register_index][k].from_edge <= to_edge && records[register_index][k].to_edge >= from_edge) begin
          seen = 1'b0;
          foreach (found[j]) begin
            if (found[j] == records[register_index][k].value) seen = 1'b1;
          end
          if (!seen) found.push_back(records[register_index][k].value);
        end
      end
    endfunction

    // 0 out of bounds, 1 in bounds, 2 either
    function int bounds_status(int region, int index, logic [31:0] bounds[$]);
      bit any_in;
      bit any_out;
      if (region == REGION_INT && index >= INT_SIZE) begin
        return 0;
      end
      any_in  = 1'b0;
      any_out = 1'b0;
      foreach (bounds[k]) begin
        if (in_bounds(index, region, bounds[k])) any_in = 1'b1;
        else any_out = 1'b1;
      end
      if (any_in && any_out) return 2;
      return any_in ? 1 : 0;
    endfunction

    function void sticky_event(int bit_index, longint earliest, longint latest, bit certain);
      sticky_event_t event_record;
      event_record.earliest = earliest;
      event_record.latest   = latest;
      event_record.certain  = certain;
      sticky[bit_index].push_back(event_record);
    endfunction

    function bit clear_window_covers(int region, int index);
      foreach (clears[c]) begin
        if (clears[c].region == region && clears[c].done_edge == FOREVER && in_bounds(index, region, clears[c].bounds)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Accumulate handshake
    // ------------------------------------------------------------------------

    function void accumulate(longint edge_no, int port, int index, int region, logic [7:0] mask,
                             logic [511:0] addend, bit maybe);
      acc_entry_t  entry;
      logic [31:0] bounds[$];
      int          status;

      in_force(REG_WIDE_BOUNDS + region, edge_no, edge_no, bounds);
      status = bounds_status(region, index, bounds);

      entry.seq     = acc_seq;
      entry.edge_no = edge_no;
      entry.port    = port;
      entry.region  = region;
      entry.index   = index;
      entry.addend  = addend_lanes(addend, mask, region);
      entry.applied = (status == 1) && !maybe;
      acc_seq++;
      accumulates++;

      if (status == 0) begin
        sticky_event(0, edge_no, edge_no + ACC_CHECK_SLACK, !maybe);
      end else if (status == 2) begin
        sticky_event(0, edge_no, edge_no + ACC_CHECK_SLACK, 1'b0);
        make_unknown(region, index);
      end else if (clear_window_covers(region, index)) begin
        touched[region][index] = 1'b1;
        make_unknown(region, index);
      end else if (maybe) begin
        add_maybe(region, index, entry.addend, 1'b0);
      end else if (!unknown[region][index]) begin
        for (int k = 0; k < values[region][index].size(); k++) begin
          values[region][index][k] = add_lanes(values[region][index][k], entry.addend, region);
        end
      end

      acc_log.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Writeback request and rows
    // ------------------------------------------------------------------------

    function void wb_request_taken(longint edge_no, int base, int stride, int count, int mode);
      wb_request   request;
      row_snapshot row;
      int          index;
      request          = new();
      request.edge_no  = edge_no;
      request.seq      = acc_seq;
      request.region   = mode;
      request.count    = (count == 0) ? 128 : count;
      request.next_row = 0;
      for (int k = 0; k < request.count; k++) begin
        index      = (base + k * stride) % WIDE_SIZE;
        row        = new();
        row.index  = index;
        row.beyond = (mode == REGION_INT) && index >= INT_SIZE;
        if (row.beyond) begin
          row.unknown = 1'b1;
        end else begin
          row.unknown = unknown[mode][index];
          row.values  = values[mode][index];
        end
        request.rows.push_back(row);
      end
      requests.push_back(request);
    endfunction

    function bit row_matches(lanes_t value, int region, row_t data, logic [31:0] configs[$]);
      foreach (configs[c]) begin
        if (convert_lane(value[63:0], region, configs[c]) == data[31:0]) begin
          if (convert_lanes(value, region, configs[c]) == data) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Later accumulates may each be in the row as a leading part per port
    function bit prefix_search(lanes_t base, int region, lanes_t list0[$], longint edges0[$], lanes_t list1[$],
                               longint edges1[$], longint first_edge, longint last_edge, row_t data,
                               logic [31:0] configs[$]);
      lanes_t sum0[$];
      lanes_t sum1[$];
      int     low;
      int     high;
      longint cut_low;
      longint cut_high;

      sum0.push_back(base);
      foreach (list0[j]) sum0.push_back(add_lanes(sum0[j], list0[j], region));
      sum1.push_back('0);
      foreach (list1[j]) sum1.push_back(add_lanes(sum1[j], list1[j], region));

      if (sum0.size() * sum1.size() <= FULL_SEARCH) begin
        foreach (sum0[a]) begin
          foreach (sum1[b]) begin
            if (row_matches(add_lanes(sum0[a], sum1[b], region), region, data, configs)) return 1'b1;
          end
        end
        return 1'b0;
      end

      // Long lists: search a band around a common cut time
      foreach (sum0[a]) begin
        cut_low  = (a == 0) ? first_edge : edges0[a-1];
        cut_high = (a == list0.size()) ? last_edge : edges0[a];
        low  = 0;
        high = 0;
        foreach (edges1[j]) begin
          if (edges1[j] < cut_low) low++;
          if (edges1[j] <= cut_high) high++;
        end
        low  = (low - BAND < 0) ? 0 : low - BAND;
        high = (high + BAND > list1.size()) ? list1.size() : high + BAND;
        for (int b = low; b <= high; b++) begin
          if (row_matches(add_lanes(sum0[a], sum1[b], region), region, data, configs)) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit search_row(wb_request request, row_snapshot row, longint edge_no, row_t data,
                            logic [31:0] configs[$], output lanes_t example);
      lanes_t base_values[$];
      longint base_after[$];
      lanes_t list0[$];
      lanes_t list1[$];
      longint edges0[$];
      longint edges1[$];
      int     region;
      int     start;

      region = request.region;
      for (int k = 0; k < row.values.size(); k++) begin
        base_values.push_back(row.values[k]);
        base_after.push_back(-1);
      end

      // A clear written up to pready after the request may land before the read
      foreach (clears[c]) begin
        if (clears[c].region == region && !clears[c].unsure && request.edge_no <= clears[c].done_edge &&
            clears[c].start_edge <= edge_no && in_bounds(row.index, region, clears[c].bounds)) begin
          base_values.push_back('0);
          base_after.push_back(clears[c].done_edge);
        end
      end

      start = 0;
      if (acc_log.size() > 0) begin
        start = int'(request.seq - acc_log[0].seq);
        if (start < 0) start = 0;
      end

      example = base_values[0];
      foreach (base_values[k]) begin
        list0.delete();
        list1.delete();
        edges0.delete();
        edges1.delete();
        for (int j = start; j < acc_log.size(); j++) begin
          if (acc_log[j].edge_no > edge_no) break;
          if (acc_log[j].applied && acc_log[j].region == region && acc_log[j].index == row.index &&
              acc_log[j].edge_no > base_after[k]) begin
            if (acc_log[j].port == 0) begin
              list0.push_back(acc_log[j].addend);
              edges0.push_back(acc_log[j].edge_no);
            end else begin
              list1.push_back(acc_log[j].addend);
              edges1.push_back(acc_log[j].edge_no);
            end
          end
        end
        if (k == 0) begin
          foreach (list0[j]) example = add_lanes(example, list0[j], region);
          foreach (list1[j]) example = add_lanes(example, list1[j], region);
        end
        if (prefix_search(base_values[k], region, list0, edges0, list1, edges1, request.edge_no, edge_no, data, configs)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit check_row(longint edge_no, row_t data, bit last);
      wb_request   request;
      row_snapshot row;
      logic [31:0] bounds[$];
      logic [31:0] configs[$];
      lanes_t      example;
      int          k;
      int          status;
      bit          ok;

      if (requests.size() == 0) begin
        failure = "row on wbrow with no writeback request outstanding";
        return 1'b0;
      end

      request = requests[0];
      k       = request.next_row;
      row     = request.rows[k];
      request.next_row++;
      if (request.next_row == request.count) begin
        void'(requests.pop_front());
      end

      if (last != (k == request.count - 1)) begin
        failure = $sformatf("wbrow_last %0d on row %0d of %0d (request at edge %0d)", last, k, request.count,
                            request.edge_no);
        return 1'b0;
      end

      in_force(REG_WIDE_BOUNDS + request.region, request.edge_no, edge_no, bounds);
      in_force(REG_CONFIG, request.edge_no, edge_no, configs);
      status = bounds_status(request.region, row.index, bounds);

      if (status == 0) begin
        sticky_event(1, request.edge_no, edge_no + ROW_STATUS_SLACK, 1'b1);
        rows_zero++;
        if (data != '0) begin
          failure = $sformatf("row %0d (index %0d, mode %0d) is out of bounds but reads %h", k, row.index,
                              request.region, data);
          return 1'b0;
        end
        return 1'b1;
      end

      ok = 1'b0;
      if (status == 2) begin
        sticky_event(1, request.edge_no, edge_no + ROW_STATUS_SLACK, 1'b0);
        ok = (data == '0);
      end
      if (!ok && (row.unknown || unsure_edge[request.region][row.index] >= request.edge_no)) begin
        rows_skipped++;
        return 1'b1;
      end
      if (!ok) begin
        ok = search_row(request, row, edge_no, data, configs, example);
        rows_compared++;
        if (!ok) begin
          failure = $sformatf("row %0d (index %0d, mode %0d, request at edge %0d) reads %h, expected %h",
                              k, row.index, request.region, request.edge_no, data,
                              convert_lanes(example, request.region, configs[configs.size()-1]));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Clear
    // ------------------------------------------------------------------------

    function void clear_begin(int region, longint start_edge);
      clear_record_t record;
      logic [31:0]   bounds[$];
      in_force(REG_WIDE_BOUNDS + region, start_edge, start_edge, bounds);
      record.region     = region;
      record.start_edge = start_edge;
      record.done_edge  = FOREVER;
      record.stop_edge  = FOREVER;
      record.bounds     = bounds[0];
      record.unsure     = bounds.size() > 1;
      record.rows       = longint'(walk_rows(region, bounds[0]));
      clears.push_back(record);
      for (int i = 0; i < WIDE_SIZE; i++) begin
        touched[region][i] = 1'b0;
      end
    endfunction

    function void clear_done(longint start_edge, longint done_edge);
      int region;
      foreach (clears[c]) begin
        if (clears[c].start_edge == start_edge && clears[c].done_edge == FOREVER) begin
          region = clears[c].region;
          clears[c].done_edge = done_edge;
          if (reset_between(start_edge, done_edge)) begin
            clears[c].unsure = 1'b1;
          end
          for (int i = 0; i < (region == REGION_INT ? INT_SIZE : WIDE_SIZE); i++) begin
            if (clears[c].unsure) begin
              make_unknown(region, i);
            end else if (in_bounds(i, region, clears[c].bounds) && !touched[region][i]) begin
              set_zero(region, i);
            end
            touched[region][i] = 1'b0;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // APB registers
    // ------------------------------------------------------------------------

    function bit reset_between(longint from_edge, longint to_edge);
      foreach (reset_edges[k]) begin
        if (reset_edges[k] + RESET_ACTS + 4 >= from_edge && reset_edges[k] <= to_edge) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Rows of the longest walk that a CLEAR write can still start after the
    // last core reset. A CLEAR begun by check_edge that had not completed when
    // that reset began may be performed after it, with the reset bounds.
    function int clear_rows_after_reset(longint check_edge);
      longint reset_edge;
      int     region;
      int     rows;
      rows = 0;
      if (reset_edges.size() == 0) return 0;
      reset_edge = reset_edges[reset_edges.size()-1];
      foreach (clears[c]) begin
        region = clears[c].region;
        if (clears[c].start_edge <= check_edge && clears[c].done_edge >= reset_edge &&
            walk_rows(region, register_reset(REG_WIDE_BOUNDS + region)) > rows) begin
          rows = walk_rows(region, register_reset(REG_WIDE_BOUNDS + region));
        end
      end
      return rows;
    endfunction

    // Accumulates accepted shortly before a bounds change may be checked after it
    function void bounds_lookback(int region, logic [31:0] new_bounds, longint start_edge);
      logic [31:0] old_bounds[$];
      longint      from_edge;
      bit          old_in;
      from_edge = start_edge - BOUNDS_LOOKBACK;
      foreach (clears[c]) begin
        if (clears[c].start_edge < from_edge && clears[c].stop_edge == FOREVER &&
            (clears[c].done_edge == FOREVER || clears[c].done_edge + clears[c].rows + CLEAR_TAIL >= start_edge)) begin
          from_edge = clears[c].start_edge;
        end
      end
      in_force(REG_WIDE_BOUNDS + region, start_edge, start_edge, old_bounds);
      foreach (acc_log[j]) begin
        if (acc_log[j].edge_no >= from_edge && acc_log[j].region == region &&
            !(region == REGION_INT && acc_log[j].index >= INT_SIZE)) begin
          foreach (old_bounds[b]) begin
            old_in = in_bounds(acc_log[j].index, region, old_bounds[b]);
            if (old_in != in_bounds(acc_log[j].index, region, new_bounds)) begin
              make_unknown(region, acc_log[j].index);
              acc_log[j].applied = 1'b0;
              sticky_event(0, acc_log[j].edge_no, now + ACC_CHECK_SLACK, 1'b0);
            end
          end
        end
      end
    endfunction

    function void apb_write_begin(int register_index, logic [31:0] data, longint start_edge);
      reg_record_t record;
      case (register_index)
        REG_CONFIG, REG_WIDE_BOUNDS, REG_INT_BOUNDS: begin
          if (register_index != REG_CONFIG) begin
            bounds_lookback(register_index - REG_WIDE_BOUNDS, data & register_mask(register_index), start_edge);
          end
          record.value     = data & register_mask(register_index);
          record.from_edge = start_edge;
          record.to_edge   = FOREVER;
          records[register_index].push_back(record);
          write_open[register_index] = 1'b1;
        end
        REG_CLEAR: begin
          clear_begin(int'(data[0]), start_edge);
        end
        REG_STATUS: begin
          for (int b = 0; b < 2; b++) begin
            if (data[8+b]) begin
              sticky_from[b] = start_edge;
              sticky_to[b]   = FOREVER;
              prune_sticky(b);
            end
          end
        end
        default: ;
      endcase
    endfunction

    // An access that never completed may or may not have reached the core
    function void apb_write_abandon(int register_index, logic [31:0] data, longint start_edge);
      case (register_index)
        REG_CONFIG, REG_WIDE_BOUNDS, REG_INT_BOUNDS: begin
          write_open[register_index] = 1'b0;
        end
        REG_CLEAR: begin
          foreach (clears[c]) begin
            if (clears[c].start_edge == start_edge && clears[c].done_edge == FOREVER) clears[c].unsure = 1'b1;
          end
          clear_done(start_edge, now);
        end
        REG_STATUS: begin
          for (int b = 0; b < 2; b++) begin
            if (data[8+b]) sticky_to[b] = now + HISTORY;
          end
        end
        default: ;
      endcase
    endfunction

    function bit apb_write_end(int register_index, logic [31:0] data, bit error, longint start_edge, longint done_edge);
      if (error != (register_index == REG_UNMAPPED)) begin
        failure = $sformatf("pslverr %0d on a write to %s", error, register_name(register_index));
        return 1'b0;
      end

      // Writes wait for a clear that runs
      foreach (clears[c]) begin
        if (clears[c].done_edge < start_edge && clears[c].stop_edge == FOREVER && !clears[c].unsure &&
            done_edge < clears[c].start_edge + clears[c].rows && !reset_between(clears[c].start_edge, done_edge)) begin
          failure = $sformatf("write to %s completed at edge %0d while the clear begun at edge %0d (%0d rows) ran",
                              register_name(register_index), done_edge, clears[c].start_edge, clears[c].rows);
          return 1'b0;
        end
      end

      case (register_index)
        REG_CONFIG, REG_WIDE_BOUNDS, REG_INT_BOUNDS: begin
          write_open[register_index] = 1'b0;
          if (!reset_between(start_edge, done_edge)) begin
            for (int k = 0; k < records[register_index].size(); k++) begin
              if (records[register_index][k].to_edge == FOREVER && records[register_index][k].from_edge != start_edge) begin
                records[register_index][k].to_edge = done_edge;
              end
            end
          end
        end
        REG_CLEAR: begin
          clear_done(start_edge, done_edge);
        end
        REG_STATUS: begin
          for (int b = 0; b < 2; b++) begin
            if (data[8+b]) sticky_to[b] = done_edge;
          end
        end
        default: ;
      endcase
      return 1'b1;
    endfunction

    // A row still queued may already have set WB_OUT_OF_BOUNDS
    function bit pending_row_out_of_bounds(longint done_edge);
      logic [31:0] bounds[$];
      foreach (requests[r]) begin
        if (requests[r].edge_no <= done_edge) begin
          in_force(REG_WIDE_BOUNDS + requests[r].region, requests[r].edge_no, now, bounds);
          for (int k = requests[r].next_row; k < requests[r].count; k++) begin
            if (bounds_status(requests[r].region, requests[r].rows[k].index, bounds) != 1) return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Events since the bit was last cleared
    function bit sticky_may_set(int b, longint done_edge);
      if (b == 1 && pending_row_out_of_bounds(done_edge)) return 1'b1;
      for (int j = 0; j < sticky[b].size(); j++) begin
        if (sticky[b][j].latest > sticky_from[b] && sticky[b][j].earliest <= done_edge) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A STATUS read that the core performed before a core reset acted returns
    // the sticky bits from before the reset (Geoduck-ARF Interface
    // Specification, section 7.2), so each reset keeps the bits that may have
    // been set then.
    function bit sticky_set_before_reset(int b, longint start_edge, longint done_edge);
      foreach (reset_edges[k]) begin
        if (start_edge <= reset_edges[k] + RESET_ACTS && reset_edges[k] <= done_edge && sticky_at_reset[k][b]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit apb_read(int register_index, logic [31:0] data, bit error, longint start_edge, longint done_edge);
      logic [31:0] possible[$];
      bit          found;
      bit          may_set;
      bit          must_set;
      longint      busy_end;

      if (error != (register_index == REG_UNMAPPED)) begin
        failure = $sformatf("pslverr %0d on a read of %s", error, register_name(register_index));
        return 1'b0;
      end

      case (register_index)
        REG_UNMAPPED, REG_CLEAR: begin
          if (data != 32'h0) begin
            failure = $sformatf("read of %s returned %h, expected 0", register_name(register_index), data);
            return 1'b0;
          end
        end

        REG_CONFIG, REG_WIDE_BOUNDS, REG_INT_BOUNDS: begin
          in_force(register_index, start_edge, done_edge, possible);
          found = 1'b0;
          foreach (possible[k]) begin
            if (possible[k] == data) found = 1'b1;
          end
          if (!found) begin
            failure = $sformatf("read of %s returned %h, expected %h", register_name(register_index), data,
                                possible[possible.size()-1]);
            return 1'b0;
          end
          // The read settles a value that was left open by a reset. A read
          // across a core reset settles nothing, because it may return the
          // value from before the reset.
          if (!write_open[register_index] && !reset_between(start_edge, done_edge)) begin
            for (int k = 0; k < records[register_index].size(); k++) begin
              if (records[register_index][k].to_edge == FOREVER && records[register_index][k].value != data) begin
                records[register_index][k].to_edge = done_edge;
              end
            end
          end
        end

        REG_STATUS: begin
          if ((data & ~STATUS_MASK) != 32'h0) begin
            failure = $sformatf("STATUS read %h sets bits outside its fields", data);
            return 1'b0;
          end

          may_set  = 1'b0;
          must_set = 1'b0;
          foreach (clears[c]) begin
            busy_end = (clears[c].done_edge == FOREVER) ? FOREVER : clears[c].done_edge + clears[c].rows + CLEAR_TAIL;
            if (clears[c].stop_edge < busy_end) busy_end = clears[c].stop_edge;
            if (clears[c].start_edge <= done_edge && busy_end >= start_edge) may_set = 1'b1;
            if (clears[c].stop_edge == FOREVER && !clears[c].unsure && clears[c].done_edge <= start_edge &&
                done_edge < clears[c].start_edge + clears[c].rows) must_set = 1'b1;
          end
          if (data[0] && !may_set) begin
            failure = "STATUS.CLEAR_BUSY reads 1 with no clear running";
            return 1'b0;
          end
          if (!data[0] && must_set) begin
            failure = "STATUS.CLEAR_BUSY reads 0 while a clear runs";
            return 1'b0;
          end

          for (int b = 0; b < 2; b++) begin
            may_set  = sticky_may_set(b, done_edge) || sticky_set_before_reset(b, start_edge, done_edge);
            must_set = 1'b0;
            for (int j = 0; j < sticky[b].size(); j++) begin
              if (sticky[b][j].certain && sticky[b][j].earliest > sticky_to[b] && sticky[b][j].latest < start_edge) begin
                must_set = 1'b1;
              end
            end
            if (data[8+b] && !may_set) begin
              failure = $sformatf("STATUS bit %0d reads 1 with no out-of-bounds %s since it was cleared", 8 + b,
                                  sticky_name[b]);
              return 1'b0;
            end
            if (!data[8+b] && must_set) begin
              failure = $sformatf("STATUS bit %0d reads 0 after an out-of-bounds %s", 8 + b, sticky_name[b]);
              return 1'b0;
            end
          end
        end

        default: ;
      endcase
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset_begin(longint first_edge);
      reg_record_t record;
      longint      busy_end;
      logic [1:0]  sticky_before;

      // Sticky bits before the reset
      for (int b = 0; b < 2; b++) begin
        sticky_before[b] = sticky_may_set(b, first_edge + RESET_ACTS);
      end
      reset_edges.push_back(first_edge);
      sticky_at_reset.push_back(sticky_before);

      // Accumulates accepted just before the reset may be lost
      foreach (acc_log[j]) begin
        if (acc_log[j].edge_no >= first_edge - RESET_LOOKBACK && acc_log[j].applied) begin
          add_maybe(acc_log[j].region, acc_log[j].index, acc_log[j].addend, 1'b1);
        end
      end

      // A clear that may still run stops part way. Accumulates accepted before
      // the window above are kept even when they waited behind the walk.
      foreach (clears[c]) begin
        busy_end = (clears[c].done_edge == FOREVER) ? FOREVER : clears[c].done_edge + clears[c].rows + CLEAR_TAIL;
        if (clears[c].stop_edge == FOREVER && clears[c].done_edge != FOREVER && busy_end >= first_edge - RESET_LOOKBACK) begin
          for (int i = 0; i < WIDE_SIZE; i++) begin
            if (in_bounds(i, clears[c].region, clears[c].bounds)) make_unknown(clears[c].region, i);
          end
        end
        if (clears[c].done_edge != FOREVER && clears[c].stop_edge == FOREVER) begin
          clears[c].stop_edge = first_edge + RESET_ACTS;
        end
      end

      // Registers return to reset values, except a write still in flight
      for (int r = 0; r < 3; r++) begin
        for (int k = 0; k < records[r].size(); k++) begin
          if (records[r][k].to_edge == FOREVER && !(write_open[r] && k == records[r].size() - 1)) begin
            records[r][k].to_edge = first_edge + RESET_ACTS;
          end
        end
        record.value     = register_reset(r);
        record.from_edge = first_edge;
        record.to_edge   = FOREVER;
        records[r].push_back(record);
      end

      for (int b = 0; b < 2; b++) begin
        sticky_from[b] = first_edge;
        sticky_to[b]   = first_edge + RESET_ACTS;
        prune_sticky(b);
      end
    endfunction

    function void core_reset_acted();
      requests.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Housekeeping
    // ------------------------------------------------------------------------

    function void prune_sticky(int b);
      sticky_event_t kept[$];
      for (int j = 0; j < sticky[b].size(); j++) begin
        if (sticky[b][j].latest >= sticky_from[b]) kept.push_back(sticky[b][j]);
      end
      sticky[b] = kept;
    endfunction

    function void prune();
      longint        oldest_edge;
      longint        oldest_seq;
      clear_record_t kept_clears[$];

      oldest_edge = now - HISTORY;
      oldest_seq  = acc_seq;
      if (requests.size() > 0) begin
        if (requests[0].edge_no < oldest_edge) oldest_edge = requests[0].edge_no;
        oldest_seq = requests[0].seq;
      end

      while (acc_log.size() > 0 && acc_log[0].edge_no < oldest_edge && acc_log[0].seq < oldest_seq) begin
        void'(acc_log.pop_front());
      end

      foreach (clears[c]) begin
        if (clears[c].done_edge == FOREVER || clears[c].done_edge + clears[c].rows + CLEAR_TAIL >= oldest_edge) begin
          kept_clears.push_back(clears[c]);
        end
      end
      clears = kept_clears;

      for (int r = 0; r < 3; r++) begin
        for (int k = records[r].size() - 1; k >= 0; k--) begin
          if (records[r][k].to_edge < oldest_edge) records[r].delete(k);
        end
      end

      while (reset_edges.size() > 0 && reset_edges[0] < now - 4 * HISTORY) begin
        void'(reset_edges.pop_front());
        void'(sticky_at_reset.pop_front());
      end
    endfunction

  endclass

endpackage
