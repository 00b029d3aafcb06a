// ============================================================================
// arf_staging_queue.sv : 128-row writeback staging queue
// ============================================================================

module arf_staging_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Converted rows
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,

  // Rows to the output register
  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_accept,

  // Row read out of the queue
  output logic         launch
);

  logic [7:0]        write_pointer;
  logic [7:0]        read_pointer;
  logic              empty;
  logic              conflict;
  logic              pending;
  logic [1:0]        pending_buffer;
  logic              pending_last;
  logic [127:0]      last_flags;
  logic              flags_clk;
  logic [1:0]        buffer_write;
  logic [1:0]        buffer_read;
  logic [1:0][255:0] buffer_data;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // Row slot s sits in buffer s[0] at address s[6:1]. Bit 7 tells a full
  // queue from an empty one.
  assign empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
    end else begin
      write_pointer <= write_pointer + {7'd0, in_valid};
      read_pointer  <= read_pointer + {7'd0, launch};
    end
  end

  // --------------------------------------------------------------------------
  // Read launch
  // --------------------------------------------------------------------------

  // A write takes its buffer for the cycle, so a read of the same buffer
  // waits. The read data stays on the buffer's output until the output
  // register takes it, and the next read of that buffer is launched no
  // earlier than that edge.
  assign conflict = in_valid & (write_pointer[0] == read_pointer[0]);
  assign launch   = !empty & !conflict & (!pending | out_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= launch | (pending & !out_accept);
    end
  end

  // The buffer holding the pending row, one-hot so that the output select
  // is one AND-OR gate per bit
  always_ff @(posedge clk) begin
    if (launch) begin
      pending_buffer <= {read_pointer[0], !read_pointer[0]};
      pending_last   <= last_flags[read_pointer[6:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign buffer_write[buffer] = in_valid & (write_pointer[0] == 1'(buffer));
    assign buffer_read[buffer]  = launch & (read_pointer[0] == 1'(buffer));

    arf_staging_ram u_ram (
      .clk        (clk),
      .enable     (buffer_write[buffer] | buffer_read[buffer]),
      .write      (buffer_write[buffer]),
      .address    (buffer_write[buffer] ? write_pointer[6:1] : read_pointer[6:1]),
      .write_data (in_data),
      .read_data  (buffer_data[buffer])
    );
  end

  // Last-row flags, one per slot
  arf_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    last_flags[write_pointer[6:0]] <= in_last;
  end

  assign out_valid = pending;
  assign out_last  = pending_last;
  assign out_data  = (buffer_data[0] & {256{pending_buffer[0]}}) | (buffer_data[1] & {256{pending_buffer[1]}});

endmodule
