// Reassembly of lane bursts into packets on per-port chains of egress lines.
module mtna_reassembly
  import mtna_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // BURSTS
  input  logic                burst_valid,
  input  logic [LINE_W-1:0]   burst_word,
  input  logic [PORT_W-1:0]   burst_port,
  input  logic                realign,
  input  logic [3*PORTS-1:0]  port_slots,

  // LINE ALLOCATION
  input  logic [7:0]          alloc_row0,
  input  logic [7:0]          alloc_row1,
  output logic [EGR_BANKS-1:0] alloc_take,

  // LINE WRITES
  output logic                write0_valid,
  output logic [8:0]          write0_address,
  output logic [LINE_W-1:0]   write0_line,
  output logic [8:0]          write0_next,
  output logic [COUNT_W-1:0]  write0_count,
  output logic                write0_eop,
  output logic                write0_error,
  output logic                write1_valid,
  output logic [8:0]          write1_address,
  output logic [LINE_W-1:0]   write1_line,
  output logic [8:0]          write1_next,
  output logic [COUNT_W-1:0]  write1_count,
  output logic                write1_eop,
  output logic                write1_error,
  output logic [EGR_BANKS-1:0] write_banks,     // banks taken by the two writes

  // LINES HANDED TO THE READER
  output logic                queue_valid,
  output logic [PORT_W-1:0]   queue_port,
  output logic [6:0]          queue_lines,
  output logic                queue_first,
  output logic [8:0]          queue_first_line,
  output logic                queue_skip,

  // LINES FREED BY THE READER
  input  logic                release_valid,
  input  logic [PORT_W-1:0]   release_port,

  // COUNTER STEPS
  output logic [2:0]          closed_step,
  output logic [2:0]          dropped_step
);

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_TERM = 3'd2;
  localparam logic [2:0] KIND_IDLE = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  localparam logic [BLOCK_W-1:0] ERROR_BLOCK = {{8{CC_ERROR}}, BT_CTRL, SYNC_CTRL};

  // A port holds at most 63 lines besides its tail line, so that its chain never
  // holds more than 32 lines of a bank. An open packet keeps one line back for its
  // close, and a start needs room for two lines of the burst besides that one.
  localparam int QUOTA_LAST = EGR_QUOTA - 2;
  localparam int QUOTA_START = EGR_QUOTA - 4;

  function automatic logic [2:0] block_kind(input logic [BLOCK_W-1:0] block);
    logic [7:0] block_type;
    block_type = block[9:2];
    if (block[1:0] == SYNC_DATA) begin
      return KIND_DATA;
    end
    if (block[1:0] != SYNC_CTRL) begin
      return KIND_ERROR;
    end
    case (block_type)
      BT_START: begin
        if (block[17:10] < 8'(CLIENTS)) begin
          return KIND_START;
        end
        return KIND_ERROR;
      end
      BT_TERM0, BT_TERM1, BT_TERM2, BT_TERM3, BT_TERM4, BT_TERM5, BT_TERM6, BT_TERM7: begin
        return KIND_TERM;
      end
      BT_CTRL: begin
        if (block[65:10] == '0) begin
          return KIND_IDLE;
        end
        return KIND_ERROR;
      end
      default: begin
        return KIND_ERROR;
      end
    endcase
  endfunction

  // DECODE
  logic                decode_valid;
  logic [PORT_W-1:0]   decode_port;
  logic                decode_realign;
  logic [BLOCK_W-1:0]  decode_block [BLOCKS_PER_LINE];
  logic [2:0]          decode_kind [BLOCKS_PER_LINE];
  logic [CLIENT_W-1:0] decode_client [BLOCKS_PER_LINE];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decode_valid <= 1'b0;
      decode_realign <= 1'b0;
    end else begin
      decode_valid <= burst_valid;
      decode_realign <= realign;
    end
  end

  always_ff @(posedge core_clk) begin
    decode_port <= burst_port;
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      decode_block[i] <= burst_word[i*BLOCK_W +: BLOCK_W];
      decode_kind[i] <= block_kind(burst_word[i*BLOCK_W +: BLOCK_W]);
      decode_client[i] <= burst_word[i*BLOCK_W + 10 +: CLIENT_W];
    end
  end

  // PORT STATE
  logic [PORTS-1:0]    port_open;
  logic [PORTS-1:0]    port_fresh;           // started by the last burst, context not yet written
  logic [PORTS-1:0]    port_fresh_written;   // that start filled a whole line
  logic [PORTS-1:0]    close_pending;        // closed by a realignment, not yet processed
  logic [PORTS-1:0]    close_short;          // closed inside its start burst, not yet processed
  logic [CLIENT_W-1:0] port_client [PORTS];
  logic [8:0]          port_first [PORTS];   // first line of a fresh packet
  logic [8:0]          port_tail [PORTS];    // empty line at the end of the chain
  logic [6:0]          port_lines [PORTS];   // lines held in the buffer
  logic [1:0]          stage_count [PORTS];
  logic [BLOCK_W-1:0]  stage_block [PORTS][3];

  // OPERATION SELECT
  // Without a burst, one port that waits for a realignment close is closed instead.
  logic                op_valid;
  logic [PORT_W-1:0]   op_port;
  logic                op_burst;
  logic [PORTS-1:0]    pending_open;
  logic [PORT_W-1:0]   pending_port;

  assign pending_open = (close_pending | close_short) & port_open;

  always_comb begin
    pending_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (pending_open[p]) begin
        pending_port = PORT_W'(p);
      end
    end
  end

  assign op_burst = decode_valid;
  assign op_valid = decode_valid || pending_open != '0;
  assign op_port = decode_valid ? decode_port : pending_port;

  // BLOCK WALK
  logic                op_open;
  logic                op_slow;
  logic                quota_last;
  logic                start_ok;
  logic                quota_close;
  logic                close_first;
  logic                in_first;
  logic                first_end;
  logic                first_close;
  logic [2:0]          first_blocks;
  logic                next_open;
  logic [1:0]          next_start;
  logic [CLIENT_W-1:0] next_client;
  logic [2:0]          kind [BLOCKS_PER_LINE];

  assign op_open = op_valid && port_open[op_port];
  // Quota tests a port, from the counters alone, ahead of the port select
  logic [PORTS-1:0]    port_quota_last;
  logic [PORTS-1:0]    port_start_ok;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_quota_last[p] = port_lines[p] >= 7'(QUOTA_LAST);
      port_start_ok[p] = port_lines[p] <= 7'(QUOTA_START);
    end
  end

  assign op_slow = port_slots[3*op_port +: 3] < 3'd5;
  assign quota_last = port_quota_last[op_port];
  assign start_ok = port_start_ok[op_port];
  assign close_first = close_pending[op_port] || close_short[op_port];

  always_comb begin
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      kind[i] = op_burst ? decode_kind[i] : KIND_IDLE;
    end
  end

  // Blocks ahead of the first non-data block continue the open packet. The last
  // start of the burst opens a packet if only data follows it.
  logic [2:0]          first_other;
  logic [2:0]          other_kind;
  logic                any_start;
  logic [1:0]          last_start;
  logic [1:0]          first_start;
  logic                data_after_start;
  logic [2:0]          last_closer;          // first non-data block after the last start
  logic [2:0]          first_closer;         // first non-data block after the first start

  always_comb begin
    first_other = 3'd4;
    for (int i = BLOCKS_PER_LINE - 1; i >= 0; i--) begin
      if (kind[i] != KIND_DATA) begin
        first_other = 3'(i);
      end
    end
  end

  always_comb begin
    any_start = 1'b0;
    last_start = '0;
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      if (kind[i] == KIND_START) begin
        any_start = 1'b1;
        last_start = 2'(i);
      end
    end
    first_start = '0;
    for (int i = BLOCKS_PER_LINE - 1; i >= 0; i--) begin
      if (kind[i] == KIND_START) begin
        first_start = 2'(i);
      end
    end
    last_closer = 3'd4;
    first_closer = 3'd4;
    for (int i = BLOCKS_PER_LINE - 1; i >= 1; i--) begin
      if (2'(i) > last_start && kind[i] != KIND_DATA) begin
        last_closer = 3'(i);
      end
      if (2'(i) > first_start && kind[i] != KIND_DATA) begin
        first_closer = 3'(i);
      end
    end
    data_after_start = last_closer[2];
  end

  // With 62 lines held the next line must close the packet, so a packet that fills
  // a line in this burst is closed with its fourth block turned into the error block.
  logic [2:0]          first_reach;

  assign first_reach = 3'(stage_count[op_port]) + first_other;
  assign other_kind = kind[first_other[1:0]];
  assign in_first = op_open && !close_first;
  assign quota_close = in_first && quota_last && first_reach[2];
  assign first_end = in_first && !quota_close && !first_other[2] && other_kind == KIND_TERM;
  assign first_close = op_open && (close_first || quota_close || (!first_other[2] && other_kind != KIND_TERM));
  assign first_blocks = !in_first ? 3'd0
                      : quota_close ? 3'd3 - 3'(stage_count[op_port])
                      : first_other + {2'd0, first_end};

  // The line count of the first packet is formed without the quota close, which
  // only selects one line at the end.
  logic                plain_done;
  logic [2:0]          plain_total;

  assign plain_done = op_open && (close_first || !first_other[2]);
  assign plain_total = 3'(stage_count[op_port]) + (in_first ? first_other : 3'd0) + {2'd0, plain_done};

  // SHORT PACKETS
  // On a slow port a packet closed inside its start burst is still sent. When no packet
  // was open, the first such packet is written at once through the second line of the
  // assembly, shifted back to block 0. Otherwise the last start is opened with its blocks
  // staged and closed at the port's next operation. Any other such packet is dropped.
  logic                short_now;
  logic                defer_close;

  assign short_now = op_burst && !op_open && op_slow && start_ok && any_start && !first_closer[2];
  assign defer_close = op_burst && op_slow && !data_after_start && !(short_now && first_start == last_start);
  assign next_open = any_start && start_ok && (data_after_start || defer_close);
  assign next_start = last_start;
  assign next_client = decode_client[last_start];

  // COUNTS
  // Every start opens a packet that is closed inside the burst unless it is the one
  // left open, and a start refused for a full quota counts as closed as well.
  logic [2:0]          start_count;
  logic [BLOCKS_PER_LINE-1:0] dropped_block;

  logic                open_before [BLOCKS_PER_LINE+1];   // a packet is open ahead of block i

  assign open_before[0] = in_first;

  for (genvar i = 0; i < BLOCKS_PER_LINE; i++) begin : g_walk
    assign dropped_block[i] = !open_before[i] && kind[i] != KIND_START && kind[i] != KIND_IDLE;
    assign open_before[i+1] = kind[i] == KIND_START ? start_ok
                            : (kind[i] == KIND_DATA && open_before[i]);
  end

  always_comb begin
    start_count = '0;
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      start_count = start_count + {2'd0, kind[i] == KIND_START};
    end
  end

  // LINE FORMING
  logic [1:0]          held;
  logic                first_done;
  logic                first_has_lines;
  logic [2:0]          total;
  logic [1:0]          first_lines;
  logic                next_line;
  logic [1:0]          lines;

  assign held = stage_count[op_port];
  assign first_done = first_end || first_close;
  assign first_has_lines = !port_fresh[op_port] || port_fresh_written[op_port];
  assign total = 3'(held) + first_blocks + {2'd0, first_close};

  // A packet closed before any of its lines was written is dropped whole, except on a
  // slow port where it is sent unless a realignment closed it.
  always_comb begin
    if (!op_open || (first_close && !first_has_lines && (!op_slow || close_pending[op_port]))) begin
      first_lines = 2'd0;
    end else if (quota_close) begin
      first_lines = 2'd1;
    end else if (plain_done) begin
      first_lines = plain_total > 3'd4 ? 2'd2 : 2'd1;
    end else begin
      first_lines = {1'b0, plain_total >= 3'd4};
    end
  end

  assign next_line = next_open && data_after_start && next_start == 2'd0;
  assign lines = first_lines + {1'b0, next_line} + {1'b0, short_now};

  // A short packet starting at block s is assembled with a shift of 4 - s, so that it
  // lies in the second line of the sequence (the first when s is 0).
  logic [1:0]          short_shift;
  logic [2:0]          error_position;
  logic                short_second;

  assign short_shift = 2'(3'd4 - 3'(first_start));
  assign short_second = short_now && first_start != 2'd0;
  assign error_position = short_now ? 3'(short_shift) + first_closer : 3'(held) + first_blocks;

  // LINE ADDRESSES
  // Lines of a port chain alternate between banks, so the two writes of one burst
  // always go to different banks and a bank never sees more than one allocation a cycle.
  logic [8:0]          tail;
  logic                tail_bank;
  logic [8:0]          other_line;
  logic [8:0]          same_line;
  logic [8:0]          tail_next;
  logic [8:0]          next_first;

  assign tail = port_tail[op_port];
  assign tail_bank = tail[8];
  assign other_line = {!tail_bank, tail_bank ? alloc_row0 : alloc_row1};
  assign same_line = {tail_bank, tail_bank ? alloc_row1 : alloc_row0};
  assign tail_next = lines == 2'd0 ? tail : (lines == 2'd1 ? other_line : same_line);
  assign next_first = first_lines == 2'd0 ? tail : other_line;

  logic [EGR_BANKS-1:0] banks_taken;

  always_comb begin
    banks_taken = '0;
    if (op_valid && lines != 2'd0) begin
      banks_taken[tail_bank] = 1'b1;
    end
    if (op_valid && lines == 2'd2) begin
      banks_taken[!tail_bank] = 1'b1;
    end
  end

  always_comb begin
    alloc_take = '0;
    if (op_valid && lines != 2'd0) begin
      alloc_take[!tail_bank] = 1'b1;
    end
    if (op_valid && lines == 2'd2) begin
      alloc_take[tail_bank] = 1'b1;
    end
  end

  // STAGING AFTER THE BURST
  logic                keep_first;
  logic [1:0]          stage_from;
  logic [1:0]          stage_next_count;
  logic                open_next;

  assign keep_first = op_open && !first_done;
  assign open_next = keep_first || next_open;
  // Staged blocks matter only for a packet left open. With no block other than data the
  // open packet keeps its tail, and otherwise the last start is the one left open.
  assign stage_from = first_other[2] ? 2'(3'd4 - 3'(held)) : next_start;

  always_comb begin
    if (keep_first) begin
      stage_next_count = held;
    end else if (next_open && !data_after_start) begin
      stage_next_count = 2'(last_closer - 3'(next_start));
    end else if (next_open && !next_line) begin
      stage_next_count = 2'(3'd4 - 3'(next_start));
    end else begin
      stage_next_count = '0;
    end
  end

  // PORT STATE UPDATE
  logic [PORTS-1:0]    release_mask;

  always_comb begin
    release_mask = '0;
    if (release_valid) begin
      release_mask[release_port] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_open <= '0;
      port_fresh <= '0;
      port_fresh_written <= '0;
      close_pending <= '0;
      close_short <= '0;
      for (int p = 0; p < PORTS; p++) begin
        port_tail[p] <= 9'(p);
        port_lines[p] <= '0;
        stage_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (op_valid && op_port == PORT_W'(p)) begin
          port_open[p] <= open_next;
          port_fresh[p] <= next_open;
          port_fresh_written[p] <= next_line;
          close_pending[p] <= decode_realign && open_next;
          close_short[p] <= !keep_first && next_open && !data_after_start;
          port_tail[p] <= tail_next;
          port_lines[p] <= port_lines[p] + {5'd0, lines} - {6'd0, release_mask[p]};
          stage_count[p] <= stage_next_count;
        end else begin
          close_pending[p] <= close_pending[p] || (decode_realign && port_open[p]);
          port_lines[p] <= port_lines[p] - {6'd0, release_mask[p]};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (op_valid && op_port == PORT_W'(p)) begin
        if (next_open) begin
          port_client[p] <= next_client;
        end
        port_first[p] <= next_first;
        for (int i = 0; i < 3; i++) begin
          stage_block[p][i] <= decode_block[2'(stage_from + 2'(i))];
        end
      end
    end
  end

  // CONTEXT LOOKUP AND UPDATE
  logic                update_valid;
  logic [6:0]          update_address;
  logic                update_fresh;
  logic [8:0]          update_first_line;
  logic                update_first_written;
  logic [1:0]          update_lines;
  logic                update_end;
  logic                update_close;
  logic                update_slow;
  logic                update_realign;
  logic                update_short;
  logic [8:0]          update_short_line;
  logic [6:0]          lookup_address;
  logic [2:0]          enabled_slots;

  assign lookup_address = {op_port, port_client[op_port]};
  assign enabled_slots = port_slots[3*op_port +: 3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_valid <= 1'b0;
      update_short <= 1'b0;
    end else begin
      update_valid <= op_open;
      update_short <= short_now;
    end
  end

  always_ff @(posedge core_clk) begin
    update_address <= lookup_address;
    update_fresh <= port_fresh[op_port];
    update_first_line <= port_fresh_written[op_port] ? port_first[op_port] : tail;
    update_first_written <= port_fresh_written[op_port];
    update_lines <= first_lines;
    update_end <= first_end;
    update_close <= first_close;
    update_slow <= enabled_slots < 3'd5;
    update_realign <= close_pending[op_port];
    update_short_line <= tail;
  end

  mtna_reassembly_context u_context (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lookup_valid(op_open),
    .lookup_address(lookup_address),
    .update_valid(update_valid),
    .update_address(update_address),
    .update_fresh(update_fresh),
    .update_first_line(update_first_line),
    .update_first_written(update_first_written),
    .update_lines(update_lines),
    .update_end(update_end),
    .update_close(update_close),
    .update_slow(update_slow),
    .update_realign(update_realign),
    .update_short(update_short),
    .update_short_line(update_short_line),
    .queue_valid(queue_valid),
    .queue_port(queue_port),
    .queue_lines(queue_lines),
    .queue_first(queue_first),
    .queue_first_line(queue_first_line),
    .queue_skip(queue_skip)
  );

  // LINE WRITE REGISTERS
  // The burst, the held blocks and the shift are registered as they are, and the
  // lines are put together in the write cycle, where only flops drive the muxes.
  logic [BLOCK_W-1:0]  write_burst [BLOCKS_PER_LINE];
  logic [BLOCK_W-1:0]  write_held [3];
  logic [1:0]          write_shift;
  logic                write_close;
  logic [2:0]          write_error_position;
  logic                write0_burst;
  logic                write1_burst;
  logic                step_close;
  logic [2:0]          step_starts;
  logic                step_open;
  logic [BLOCKS_PER_LINE-1:0] step_dropped;
  logic [BLOCK_W-1:0]  sequence_block [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
      write_banks <= '0;
      step_close <= 1'b0;
      step_starts <= '0;
      step_open <= 1'b0;
      step_dropped <= '0;
    end else begin
      write0_valid <= op_valid && lines != 2'd0 && !short_second;
      write1_valid <= op_valid && (lines == 2'd2 || short_second);
      write_banks <= banks_taken;
      step_close <= op_valid && first_close;
      step_starts <= op_valid ? start_count : 3'd0;
      step_open <= op_valid && next_open;
      for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
        step_dropped[i] <= op_valid && dropped_block[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    write0_address <= tail;
    write0_next <= other_line;
    write1_address <= short_second ? tail : other_line;
    write1_next <= short_second ? other_line : same_line;
    write_burst <= decode_block;
    write_held <= stage_block[op_port];
    write_shift <= short_now ? short_shift : held;
    write_close <= first_close || short_now;
    write_error_position <= error_position;
    write0_burst <= first_lines == 2'd0 && !short_now;
    write1_burst <= first_lines != 2'd2 && !short_second;
    if (short_now) begin
      write0_count <= 3'(error_position[1:0]) + 3'd1;
      write0_eop <= 1'b1;
      write0_error <= 1'b1;
    end else if (first_lines == 2'd0) begin
      write0_count <= 3'd4;
      write0_eop <= 1'b0;
      write0_error <= 1'b0;
    end else begin
      write0_count <= (first_done && first_lines == 2'd1) ? total : 3'd4;
      write0_eop <= first_done && first_lines == 2'd1;
      write0_error <= first_close && first_lines == 2'd1;
    end
    if (short_second) begin
      write1_count <= 3'(error_position[1:0]) + 3'd1;
      write1_eop <= 1'b1;
      write1_error <= 1'b1;
    end else if (first_lines == 2'd2) begin
      write1_count <= total - 3'd4;
      write1_eop <= 1'b1;
      write1_error <= first_close;
    end else begin
      write1_count <= 3'd4;
      write1_eop <= 1'b0;
      write1_error <= 1'b0;
    end
  end

  // LINE ASSEMBLY
  // Held blocks first, then the burst behind them, and the error block of a close last.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (write_close && write_error_position == 3'(i)) begin
        sequence_block[i] = ERROR_BLOCK;
      end else if (i < 3 && 2'(i) < write_shift) begin
        sequence_block[i] = write_held[i < 3 ? i : 0];
      end else if (3'(i) - 3'(write_shift) < 3'd4) begin
        sequence_block[i] = write_burst[2'(3'(i) - 3'(write_shift))];
      end else begin
        sequence_block[i] = ERROR_BLOCK;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      write0_line[k*BLOCK_W +: BLOCK_W] = write0_burst ? write_burst[k] : sequence_block[k];
      write1_line[k*BLOCK_W +: BLOCK_W] = write1_burst ? write_burst[k] : sequence_block[k + 4];
    end
  end

  // COUNTER STEPS
  always_comb begin
    closed_step = {2'd0, step_close} + step_starts - {2'd0, step_open};
    dropped_step = 3'(step_dropped[0]) + 3'(step_dropped[1]) + 3'(step_dropped[2]) + 3'(step_dropped[3]);
  end

endmodule
