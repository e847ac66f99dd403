// Per-client packet context: registered read, forwarding, update and write back in one cycle.
module mtna_reassembly_context
  import mtna_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // LOOKUP, ONE CYCLE AHEAD OF THE UPDATE
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_address,      // port * 16 + client

  // UPDATE
  input  logic        update_valid,
  input  logic [6:0]  update_address,
  input  logic        update_fresh,        // first burst after the start: stored packet fields are stale
  input  logic [8:0]  update_first_line,   // first line of a fresh packet
  input  logic        update_first_written,
  input  logic [1:0]  update_lines,        // lines written by this burst
  input  logic        update_end,
  input  logic        update_close,
  input  logic        update_slow,         // port with fewer than five enabled slots
  input  logic        update_realign,      // the close comes from a realignment
  input  logic        update_short,        // a whole one-line packet of the port, no context
  input  logic [8:0]  update_short_line,
  input  logic        update_extra,        // a one-line packet behind the update's lines
  input  logic [8:0]  update_extra_line,

  // LINES HANDED TO THE READER
  output logic        queue_valid,
  output logic [PORT_W-1:0] queue_port,
  output logic [6:0]  queue_lines,
  output logic        queue_first,         // the first lines of a packet: mark its first line
  output logic [8:0]  queue_first_line,
  output logic        queue_skip,          // free the packet's lines, do not send them
  output logic        queue_extra,         // one more line, a whole packet to send
  output logic [8:0]  queue_extra_line
);

  // CONTEXT WORD
  localparam int FIRST_LSB = 0;
  localparam int COUNT_LSB = 9;
  localparam int STARTED_BIT = 16;

  logic [63:0] read_data;
  logic [63:0] write_data;
  logic        last_valid;
  logic [6:0]  last_address;
  logic [63:0] last_data;
  logic [63:0] current;
  logic        forward;

  logic [8:0]  old_first;
  logic [6:0]  old_count;
  logic        old_started;
  logic [6:0]  new_count;
  logic        queue_ready;
  logic        any_lines;
  logic        start_now;
  logic        close_now;
  logic        skip_now;
  logic        hand_valid;
  logic [6:0]  hand_lines;

  mtna_rf_128x64 u_contexts (
    .write_clk(core_clk),
    .write(update_valid),
    .write_address(update_address),
    .write_data(write_data),
    .read_clk(core_clk),
    .read(lookup_valid),
    .read_address(lookup_address),
    .read_data(read_data)
  );

  // FORWARDING
  // The register file returns the old word when the previous cycle wrote the same
  // address, so the last write is kept in flops and replaces the read.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= update_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (update_valid) begin
      last_address <= update_address;
      last_data <= write_data;
    end
  end

  assign forward = last_valid && last_address == update_address;
  assign current = forward ? last_data : read_data;

  // UPDATE
  always_comb begin
    if (update_fresh) begin
      old_first = update_first_line;
      old_count = {6'd0, update_first_written};
      old_started = 1'b0;
    end else begin
      old_first = current[FIRST_LSB +: 9];
      old_count = current[COUNT_LSB +: 7];
      old_started = current[STARTED_BIT];
    end
  end

  // The count is summed from each of its three sources and only then selected, so
  // that the adder starts as soon as the register file answers.
  logic [6:0]  count_read;
  logic [6:0]  count_last;
  logic [6:0]  count_fresh;

  assign count_read = read_data[COUNT_LSB +: 7] + {5'd0, update_lines};
  assign count_last = last_data[COUNT_LSB +: 7] + {5'd0, update_lines};
  assign count_fresh = {6'd0, update_first_written} + {5'd0, update_lines};
  assign new_count = update_fresh ? count_fresh : (forward ? count_last : count_read);

  // The start and skip tests look at the old count and the line increment directly,
  // so that they do not wait for the adder.
  assign any_lines = old_count != '0 || update_lines != '0;
  assign queue_ready = !update_close && any_lines;
  assign start_now = !old_started && (update_end || (!update_slow && queue_ready));

  // A slow port starts a packet only at its end, so a packet closed there before it
  // started is handed over whole and leaves closed in error. A fast port starts a
  // packet at its first update, in the lane word after its start, so that a frame
  // which follows another on the lane keeps its place in the port's transmit stream.
  // A fast packet closed by that update is freed, as is every unstarted packet that a
  // realignment closes.
  assign close_now = !old_started && update_close && any_lines;
  assign skip_now = close_now && !start_now && (!update_slow || update_realign);

  assign write_data = {47'd0, old_started || start_now, new_count, old_first};

  assign hand_valid = update_valid && (old_started ? update_lines != '0 : (start_now || close_now));
  assign hand_lines = old_started ? {5'd0, update_lines} : new_count;

  // HAND-OVER REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_valid <= 1'b0;
      queue_extra <= 1'b0;
    end else begin
      queue_valid <= hand_valid || update_short;
      queue_extra <= update_extra;
    end
  end

  // A short packet is handed over in a cycle without an update, since it opens no context.
  always_ff @(posedge core_clk) begin
    queue_port <= update_address[6:4];
    queue_extra_line <= update_extra_line;
    if (update_valid) begin
      queue_lines <= hand_lines;
      queue_first <= !old_started;
      queue_first_line <= old_first;
      queue_skip <= skip_now;
    end else begin
      queue_lines <= 7'd1;
      queue_first <= 1'b1;
      queue_first_line <= update_short_line;
      queue_skip <= 1'b0;
    end
  end

endmodule
