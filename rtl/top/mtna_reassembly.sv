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
  output logic                queue_extra,       // one more line, a one-line packet of the same port
  output logic [8:0]          queue_extra_line,

  // LINES FREED BY THE READER
  input  logic                release_valid,   // a line read, at the read
  input  logic [PORT_W-1:0]   release_port,
  output logic [PORTS-1:0]    quota_full,
  input  logic [EGR_BANKS-1:0] quota_wait,     // banks that a port at its full quota waits to read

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
  // holds more than 32 lines of a bank. A packet keeps one line back for its close,
  // unless lines of packets handed to the reader are held, whose release makes room.
  localparam int QUOTA_FULL = EGR_QUOTA - 1;
  localparam int QUOTA_LAST = EGR_QUOTA - 2;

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
  // What depends on the burst alone is worked out here, so that the operation stage
  // only joins it with the state of one port. A cycle without a burst decodes as idle
  // blocks.
  logic [2:0]          walk_kind [BLOCKS_PER_LINE];
  logic [2:0]          walk_other;           // first block other than data, 4 if none
  logic [2:0]          walk_starts;
  logic [1:0]          walk_last;
  logic [1:0]          walk_start [2];       // first and second start
  logic [2:0]          walk_closer [BLOCKS_PER_LINE];   // first block other than data after block i
  logic [2:0]          walk_closed;          // starts closed inside the burst
  logic [3:0]          walk_reach;           // a continued packet fills a line, by held blocks
  logic [2:0]          walk_total [4];
  logic [1:0]          walk_lines [4];
  logic [BLOCKS_PER_LINE-1:0] walk_dropped [2][2];   // by open packet and start allowed
  logic                walk_open [2][2][BLOCKS_PER_LINE+1];

  always_comb begin
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      walk_kind[i] = burst_valid ? block_kind(burst_word[i*BLOCK_W +: BLOCK_W]) : KIND_IDLE;
    end
  end

  always_comb begin
    walk_other = 3'd4;
    for (int i = BLOCKS_PER_LINE - 1; i >= 0; i--) begin
      if (walk_kind[i] != KIND_DATA) begin
        walk_other = 3'(i);
      end
    end

    walk_starts = '0;
    walk_last = '0;
    walk_start[0] = '0;
    walk_start[1] = '0;
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      if (walk_kind[i] == KIND_START) begin
        if (walk_starts == 3'd0) begin
          walk_start[0] = 2'(i);
        end
        if (walk_starts == 3'd1) begin
          walk_start[1] = 2'(i);
        end
        walk_starts = walk_starts + 3'd1;
        walk_last = 2'(i);
      end
    end

    for (int s = 0; s < BLOCKS_PER_LINE; s++) begin
      walk_closer[s] = 3'd4;
      for (int i = BLOCKS_PER_LINE - 1; i > s; i--) begin
        if (walk_kind[i] != KIND_DATA) begin
          walk_closer[s] = 3'(i);
        end
      end
    end
    walk_closed = walk_starts - {2'd0, walk_starts != 3'd0 && walk_closer[walk_last][2]};

    for (int h = 0; h < 4; h++) begin
      walk_reach[h] = 4'(h) + {1'b0, walk_other} >= 4'd4;
      walk_total[h] = 3'(h) + walk_other + {2'd0, !walk_other[2]};
      if (!walk_other[2]) begin
        walk_lines[h] = walk_total[h] > 3'd4 ? 2'd2 : 2'd1;
      end else begin
        walk_lines[h] = {1'b0, walk_total[h] >= 3'd4};
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int q = 0; q < 2; q++) begin
        walk_open[f][q][0] = f != 0;
        for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
          walk_dropped[f][q][i] = !walk_open[f][q][i] && walk_kind[i] != KIND_START && walk_kind[i] != KIND_IDLE;
          walk_open[f][q][i+1] = walk_kind[i] == KIND_START ? q != 0 : (walk_kind[i] == KIND_DATA && walk_open[f][q][i]);
        end
      end
    end
  end

  logic                decode_valid;
  logic                decode_realign;
  logic [BLOCK_W-1:0]  decode_block [BLOCKS_PER_LINE];
  logic [CLIENT_W-1:0] decode_client [BLOCKS_PER_LINE];
  logic [2:0]          decode_other;
  logic                decode_other_term;
  logic [2:0]          decode_starts;
  logic [1:0]          decode_last;
  logic                decode_last_closed;
  logic [1:0]          decode_last_length;   // blocks of the last start's packet before its closer
  logic [1:0]          decode_start [2];
  logic [1:0]          decode_length [2];
  logic [2:0]          decode_closed;
  logic [3:0]          decode_reach;
  logic [2:0]          decode_total [4];
  logic [1:0]          decode_lines [4];
  logic [BLOCKS_PER_LINE-1:0] decode_dropped [2][2];
  logic [1:0]          decode_stage_from;    // first block to stage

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
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      decode_block[i] <= burst_word[i*BLOCK_W +: BLOCK_W];
      decode_client[i] <= burst_word[i*BLOCK_W + 10 +: CLIENT_W];
    end
    decode_other <= walk_other;
    decode_other_term <= !walk_other[2] && walk_kind[walk_other[1:0]] == KIND_TERM;
    decode_starts <= walk_starts;
    decode_last <= walk_last;
    decode_last_closed <= walk_starts != 3'd0 && !walk_closer[walk_last][2];
    decode_last_length <= 2'(walk_closer[walk_last] - 3'(walk_last));
    for (int j = 0; j < 2; j++) begin
      decode_start[j] <= walk_start[j];
      decode_length[j] <= 2'(walk_closer[walk_start[j]] - 3'(walk_start[j]));
    end
    decode_closed <= walk_closed;
    decode_reach <= walk_reach;
    decode_total <= walk_total;
    decode_lines <= walk_lines;
    decode_dropped <= walk_dropped;
    decode_stage_from <= walk_other[2] ? 2'd1 : walk_last;
  end

  // PORT STATE
  logic [PORTS-1:0]    port_open;
  logic [PORTS-1:0]    port_fresh;           // started by the last burst, context not yet written
  logic [PORTS-1:0]    port_fresh_written;   // that start filled a whole line
  logic [PORTS-1:0]    close_pending;        // closed by a realignment, not yet processed
  logic [PORTS-1:0]    close_short;          // closed inside its start burst, not yet processed
  logic [PORTS-1:0]    close_full;           // closed with the quota full, close line not yet written
  logic [PORTS-1:0]    port_hold;            // quota full with lines of the open packet written
  logic [PORTS-1:0]    port_slow;            // fewer than five enabled slots
  logic [CLIENT_W-1:0] port_client [PORTS];
  logic [8:0]          port_first [PORTS];   // first line of a fresh packet
  logic [8:0]          port_tail [PORTS];    // empty line at the end of the chain
  logic [6:0]          port_lines [PORTS];   // lines held in the buffer
  logic [1:0]          stage_count [PORTS];
  logic [PORTS-1:0]    stage_right;          // staged blocks are the last of stage_block
  logic [BLOCK_W-1:0]  stage_block [PORTS][3];

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      port_slow[p] <= port_slots[3*p +: 3] < 3'd5;
    end
  end

  // OPERATION SELECT
  // Without a burst, one port that waits for a close is closed instead. The port of
  // each operation is picked a cycle ahead, so that it comes from flops, and a pick for
  // a close is dropped if an operation of the port has meanwhile closed the packet.
  logic                op_valid;
  logic [PORT_W-1:0]   op_port;
  logic [PORTS-1:0]    op_select;            // one-hot op_port
  logic [PORTS-1:0]    op_mask;              // op_select, if the operation goes ahead
  logic                op_burst;
  logic [PORTS-1:0]    pending_open;
  logic [PORT_W-1:0]   pending_port;

  logic [PORTS-1:0]    port_close_waits;     // its close line would take a bank that a full port waits for
  logic [PORTS-1:0]    pending_pick;

  // The wait holds back only the pick, so that it stays off the operation's own path.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_close_waits[p] = quota_wait[port_tail[p][8]];
    end
  end

  assign pending_open = (close_pending | close_short | close_full) & port_open & ~port_hold;
  assign pending_pick = pending_open & ~port_close_waits;

  always_comb begin
    pending_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (pending_pick[p]) begin
        pending_port = PORT_W'(p);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      op_port <= '0;
      op_select <= '0;
    end else begin
      op_port <= burst_valid ? burst_port : pending_port;
      for (int p = 0; p < PORTS; p++) begin
        op_select[p] <= burst_valid ? burst_port == PORT_W'(p) : pending_pick[p] && pending_port == PORT_W'(p);
      end
    end
  end

  assign op_burst = decode_valid;
  assign op_mask = op_select & (decode_valid ? {PORTS{1'b1}} : pending_open);
  assign op_valid = op_mask != '0;

  // QUOTA
  // A start is judged by the lines that this operation writes. Every line that it
  // may take with 62 lines held fills the quota behind lines of packets already
  // handed to the reader, because a slow port's stored frame leaves faster than the
  // lane brings the next frame's lines. With the quota full, a packet with staged
  // blocks alone is dropped, and one with lines written writes nothing and is held
  // for a close once a line is released.
  logic [PORTS-1:0]    port_quota_last;
  logic [PORTS-1:0]    port_full;
  logic [PORTS-1:0]    port_unwritten;       // open with staged blocks alone
  logic [PORTS-1:0]    port_behind;          // a packet's first line behind handed-over lines
  logic [PORTS-1:0]    port_start_ok;
  logic                start_raw;            // the last start opens at block 0 and fills the line

  assign start_raw = !decode_last_closed && decode_last == 2'd0;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_quota_last[p] = port_lines[p] >= 7'(QUOTA_LAST);
      port_full[p] = port_lines[p] >= 7'(QUOTA_FULL);
      port_unwritten[p] = port_fresh[p] && !port_fresh_written[p];
      port_hold[p] = port_full[p] && !port_unwritten[p];
      port_behind[p] = port_unwritten[p] && decode_other[2];
      if (port_lines[p] < 7'(QUOTA_LAST)) begin
        port_start_ok[p] = 1'b1;
      end else if (port_lines[p] == 7'(QUOTA_LAST)) begin
        port_start_ok[p] = !(start_raw && port_open[p]) && !(port_slow[p] && decode_closed != 3'd0);
      end else begin
        port_start_ok[p] = 1'b0;
      end
    end
  end

  // The reader ranks a port at its full quota first.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quota_full <= '0;
    end else begin
      quota_full <= port_full;
    end
  end

  // FIRST PACKET
  // Blocks ahead of the first block other than data continue the open packet. A
  // terminate ends it, and any other block closes it with an error block there. The
  // outcome is formed for every port from its own state, ahead of the port select.
  logic [PORTS-1:0]    port_close_first;
  logic [PORTS-1:0]    port_quota_close;
  logic [PORTS-1:0]    port_first_close;
  logic [1:0]          port_first_lines [PORTS];
  logic [2:0]          port_total [PORTS];
  logic [1:0]          port_error_position [PORTS];

  // With 62 lines held the next line must close the packet, so a packet that fills
  // a line in this burst is closed with its fourth block turned into the error block,
  // unless it is the packet's first line behind handed-over lines and the packet goes
  // on. A packet closed before any of its lines was written is dropped whole, except
  // on a slow port where it is sent unless a realignment or a full quota closed it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_close_first[p] = close_pending[p] || close_short[p] || close_full[p] || port_full[p];
      port_quota_close[p] = !port_close_first[p] && port_quota_last[p] && decode_reach[stage_count[p]] && !port_behind[p];
      port_first_close[p] = !port_hold[p]
                         && (port_close_first[p] || port_quota_close[p] || (!decode_other[2] && !decode_other_term));
      if (port_hold[p]) begin
        port_first_lines[p] = 2'd0;
      end else if (port_first_close[p] && port_unwritten[p] && (!port_slow[p] || close_pending[p] || port_full[p])) begin
        port_first_lines[p] = 2'd0;
      end else if (port_close_first[p] || port_quota_close[p]) begin
        port_first_lines[p] = 2'd1;
      end else begin
        port_first_lines[p] = decode_lines[stage_count[p]];
      end
      if (port_close_first[p]) begin
        port_total[p] = 3'(stage_count[p]) + 3'd1;
        port_error_position[p] = stage_count[p];
      end else if (port_quota_close[p]) begin
        port_total[p] = 3'd4;
        port_error_position[p] = 2'd3;
      end else begin
        port_total[p] = decode_total[stage_count[p]];
        port_error_position[p] = stage_count[p] + decode_other[1:0];
      end
    end
  end

  logic                op_open;
  logic                op_slow;
  logic [1:0]          held;
  logic                start_ok;
  logic                realign_close;
  logic                in_first;
  logic                first_end;
  logic                first_close;
  logic                first_done;
  logic [1:0]          first_lines;
  logic [2:0]          total;
  logic [1:0]          error_position;       // in the line that holds it

  assign op_open = op_valid && port_open[op_port];
  assign op_slow = port_slow[op_port];
  assign held = stage_count[op_port];
  assign start_ok = port_start_ok[op_port];
  assign realign_close = close_pending[op_port];
  assign in_first = op_open && !port_close_first[op_port];
  assign first_end = in_first && !port_quota_close[op_port] && decode_other_term;
  assign first_close = op_open && port_first_close[op_port];
  assign first_done = first_end || first_close;
  assign first_lines = op_open ? port_first_lines[op_port] : 2'd0;
  assign total = port_total[op_port];
  assign error_position = port_error_position[op_port];

  // SHORT PACKETS
  // On a slow port every packet that starts and closes inside the burst is sent as one
  // line. Those lines take the write slots that the first packet leaves free, and the
  // last start's packet that finds no slot is opened with its blocks staged and closed
  // at the port's next operation. The first packet's hand-over leaves one hand-over for
  // these lines, and no packet open leaves two. A closed packet left over after that
  // (it takes four starts in one burst, three behind an open packet, or two behind one
  // that needs both write slots) is dropped. A port with five slots writes none of them.
  // The count of lines and what is left open are formed for every port as well, so
  // that the port's own state registers never wait for the port select.
  logic [1:0]          port_now_lines [PORTS];     // first packet's lines if the port is open
  logic [1:0]          port_written [PORTS];
  logic [PORTS-1:0]    port_next_open;
  logic [PORTS-1:0]    port_deferred;
  logic [PORTS-1:0]    port_next_line;
  logic [PORTS-1:0]    port_keep_first;
  logic [1:0]          port_op_lines [PORTS];
  logic [2:0]          port_closed [PORTS];        // starts closed inside the burst, to be sent
  logic [1:0]          port_capacity [PORTS];
  logic [PORTS-1:0]    port_last_written;
  logic [PORTS-1:0]    port_lines_two;
  logic [PORTS-1:0]    port_lines_any;
  logic [PORTS-1:0]    port_short_a;
  logic [PORTS-1:0]    port_short_b;
  logic [PORTS-1:0]    port_raw_a;
  logic [PORTS-1:0]    port_raw_b;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_now_lines[p] = port_open[p] ? port_first_lines[p] : 2'd0;
      port_closed[p] = port_slow[p] && port_start_ok[p] ? decode_closed : 3'd0;
      port_capacity[p] = !port_open[p] ? 2'd2 : {1'b0, port_first_lines[p] != 2'd2};
      port_last_written[p] = port_closed[p] <= {1'b0, port_capacity[p]};
      port_written[p] = port_last_written[p] ? 2'(port_closed[p]) : port_capacity[p];
      port_next_open[p] = decode_starts != 3'd0 && port_start_ok[p]
                       && (!decode_last_closed || (port_slow[p] && !port_last_written[p]));
      port_deferred[p] = port_next_open[p] && decode_last_closed;
      port_next_line[p] = decode_starts != 3'd0 && port_start_ok[p] && !decode_last_closed && decode_last == 2'd0;
      port_keep_first[p] = port_open[p] && decode_other[2] && !port_close_first[p] && !port_quota_close[p];
      // written lines: the first packet's, at most one short packet's behind an open
      // packet, up to two with none open, or the start of the burst as one line
      if (port_open[p]) begin
        port_lines_two[p] = port_now_lines[p] == 2'd2
                         || (port_now_lines[p] == 2'd1 && (port_closed[p] != 3'd0 || port_next_line[p]));
        port_lines_any[p] = port_now_lines[p] != 2'd0 || port_closed[p] != 3'd0 || port_next_line[p];
      end else begin
        port_lines_two[p] = port_closed[p] >= 3'd2;
        port_lines_any[p] = port_closed[p] != 3'd0 || port_next_line[p];
      end
      port_op_lines[p] = {port_lines_two[p], port_lines_any[p] && !port_lines_two[p]};
      port_short_a[p] = port_written[p] != 2'd0 && port_now_lines[p] == 2'd0;
      port_short_b[p] = (port_written[p] != 2'd0 && port_now_lines[p] == 2'd1) || port_written[p] == 2'd2;
      port_raw_a[p] = port_next_line[p] && port_now_lines[p] == 2'd0;
      port_raw_b[p] = port_next_line[p] && port_now_lines[p] == 2'd1;
    end
  end

  logic [1:0]          written;
  logic                next_open;
  logic [1:0]          lines;
  logic                short_a;              // first short packet in the first write slot
  logic                short_b;              // a short packet in the second write slot
  logic                short_b_index;
  logic                raw_a;                // the burst as it is, a start at block 0
  logic                raw_b;
  logic                hand_main;
  logic                hand_extra;

  assign written = port_written[op_port];
  assign next_open = port_next_open[op_port];
  assign lines = port_op_lines[op_port];

  assign short_a = port_short_a[op_port];
  assign short_b = port_short_b[op_port];
  assign short_b_index = first_lines == 2'd0;
  assign raw_a = port_raw_a[op_port];
  assign raw_b = port_raw_b[op_port];
  assign hand_main = !op_open && written != 2'd0;
  assign hand_extra = op_open ? written != 2'd0 : written == 2'd2;

  // COUNTS
  // Every start opens a packet that is closed inside the burst unless it is the one
  // left open, and a start refused for a full quota counts as closed as well. Blocks
  // after a quota close in its own burst lie outside any packet.
  logic [BLOCKS_PER_LINE-1:0] dropped_block;
  logic [BLOCKS_PER_LINE-1:0] after_close;
  logic                quota_close;

  assign quota_close = op_open && port_quota_close[op_port];

  always_comb begin
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      after_close[i] = 3'(i) + 3'(held) >= 3'd4;
    end
  end

  assign dropped_block = quota_close ? decode_dropped[0][start_ok] & after_close
                                     : decode_dropped[in_first][start_ok];

  // LINE ADDRESSES
  // Lines of a port chain alternate between banks, so the two writes of one burst
  // always go to different banks and a bank never sees more than one allocation a cycle.
  logic [8:0]          tail;
  logic                tail_bank;
  logic [8:0]          other_line;
  logic [8:0]          same_line;
  logic [8:0]          extra_line;

  assign tail = port_tail[op_port];
  assign tail_bank = tail[8];
  assign other_line = {!tail_bank, tail_bank ? alloc_row0 : alloc_row1};
  assign same_line = {tail_bank, tail_bank ? alloc_row1 : alloc_row0};
  assign extra_line = op_open && first_lines == 2'd0 ? tail : other_line;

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
  logic [1:0]          port_stage_next [PORTS];
  logic [8:0]          port_tail_next [PORTS];
  logic [8:0]          port_first_next [PORTS];
  logic [8:0]          port_other_line [PORTS];
  logic [8:0]          port_same_line [PORTS];

  // Staged blocks matter only for a packet left open. With no block other than data the
  // open packet keeps the last blocks of the burst, which are staged from block 1 on
  // and read from the end, so that the select does not wait for the held count.
  // Otherwise the last start is the one left open.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_keep_first[p]) begin
        port_stage_next[p] = stage_count[p];
      end else if (port_deferred[p]) begin
        port_stage_next[p] = decode_last_length;
      end else if (port_next_open[p] && !port_next_line[p]) begin
        port_stage_next[p] = 2'(3'd4 - 3'(decode_last));
      end else begin
        port_stage_next[p] = '0;
      end
      port_other_line[p] = {!port_tail[p][8], port_tail[p][8] ? alloc_row0 : alloc_row1};
      port_same_line[p] = {port_tail[p][8], port_tail[p][8] ? alloc_row1 : alloc_row0};
      if (port_lines_two[p]) begin
        port_tail_next[p] = port_same_line[p];
      end else if (port_lines_any[p]) begin
        port_tail_next[p] = port_other_line[p];
      end else begin
        port_tail_next[p] = port_tail[p];
      end
      port_first_next[p] = port_now_lines[p] == 2'd0 ? port_tail[p] : port_other_line[p];
    end
  end

  // PORT STATE UPDATE
  // The line count of each port is summed for every possible number of lines, so that
  // only a select waits for this burst's lines.
  logic [PORTS-1:0]    release_mask;
  logic [6:0]          lines_kept [PORTS];
  logic [6:0]          lines_one [PORTS];
  logic [6:0]          lines_two [PORTS];

  always_comb begin
    release_mask = '0;
    if (release_valid) begin
      release_mask[release_port] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      lines_kept[p] = port_lines[p] - {6'd0, release_mask[p]};
      lines_one[p] = lines_kept[p] + 7'd1;
      lines_two[p] = lines_kept[p] + 7'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_open <= '0;
      port_fresh <= '0;
      port_fresh_written <= '0;
      close_pending <= '0;
      close_short <= '0;
      close_full <= '0;
      for (int p = 0; p < PORTS; p++) begin
        port_tail[p] <= 9'(p);
        port_lines[p] <= '0;
        stage_count[p] <= '0;
      end
      stage_right <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (op_mask[p]) begin
          port_tail[p] <= port_tail_next[p];
          port_lines[p] <= port_lines_two[p] ? lines_two[p] : (port_lines_any[p] ? lines_one[p] : lines_kept[p]);
          if (port_open[p] && port_hold[p]) begin
            port_fresh[p] <= 1'b0;
            close_pending[p] <= close_pending[p] || decode_realign;
            close_full[p] <= 1'b1;
          end else begin
            port_open[p] <= port_keep_first[p] || port_next_open[p];
            port_fresh[p] <= port_next_open[p];
            port_fresh_written[p] <= port_next_line[p];
            close_pending[p] <= decode_realign && (port_keep_first[p] || port_next_open[p]);
            close_short[p] <= port_deferred[p];
            close_full[p] <= 1'b0;
            stage_count[p] <= port_stage_next[p];
            stage_right[p] <= port_keep_first[p];
          end
        end else begin
          close_pending[p] <= close_pending[p] || (decode_realign && port_open[p]);
          port_lines[p] <= lines_kept[p];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (op_mask[p] && !(port_open[p] && port_hold[p])) begin
        if (port_next_open[p]) begin
          port_client[p] <= decode_client[decode_last];
        end
        port_first[p] <= port_first_next[p];
        for (int i = 0; i < 3; i++) begin
          stage_block[p][i] <= decode_block[2'(decode_stage_from + 2'(i))];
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
  logic                update_extra;
  logic [8:0]          update_extra_line;
  logic [6:0]          lookup_address;

  assign lookup_address = {op_port, port_client[op_port]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_valid <= 1'b0;
      update_short <= 1'b0;
      update_extra <= 1'b0;
    end else begin
      update_valid <= op_open;
      update_short <= op_valid && hand_main;
      update_extra <= op_valid && hand_extra;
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
    update_slow <= op_slow;
    update_realign <= realign_close;
    update_short_line <= tail;
    update_extra_line <= extra_line;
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
    .update_extra(update_extra),
    .update_extra_line(update_extra_line),
    .queue_valid(queue_valid),
    .queue_port(queue_port),
    .queue_lines(queue_lines),
    .queue_first(queue_first),
    .queue_first_line(queue_first_line),
    .queue_skip(queue_skip),
    .queue_extra(queue_extra),
    .queue_extra_line(queue_extra_line)
  );

  // LINE WRITE REGISTERS
  // The burst, the held blocks and the placing of each line are registered, and the
  // lines are put together in the write cycle from flops alone, each block as an and-or
  // of one-hot selects, because the write goes on to the buffer macros in that cycle.
  // The first line takes the held blocks and then the burst (a short packet takes the
  // burst from its start, wrapped), the second takes the burst rotated. Blocks that a
  // continued packet staged from block 1 on are taken from the end.
  logic [BLOCK_W-1:0]  write_burst [BLOCKS_PER_LINE];
  logic [BLOCK_W-1:0]  write_held [3];
  logic [BLOCKS_PER_LINE-1:0] write0_take [BLOCKS_PER_LINE];   // burst block of each line block
  logic [2:0]          write0_take_held [3];
  logic [BLOCKS_PER_LINE-1:0] write0_take_error;
  logic [BLOCKS_PER_LINE-1:0] write1_take [BLOCKS_PER_LINE];
  logic [BLOCKS_PER_LINE-1:0] write1_take_error;
  logic                step_close;
  logic [2:0]          step_starts;
  logic                step_open;
  logic [BLOCKS_PER_LINE-1:0] step_dropped;

  // Each placing is decoded for every case ahead of the late selects.
  logic [BLOCKS_PER_LINE-1:0] take0_first [BLOCKS_PER_LINE];
  logic [BLOCKS_PER_LINE-1:0] take0_short [BLOCKS_PER_LINE];
  logic [2:0]          take0_held [3];
  logic [BLOCKS_PER_LINE-1:0] take1_first [BLOCKS_PER_LINE];
  logic [BLOCKS_PER_LINE-1:0] take1_short [BLOCKS_PER_LINE];
  logic [BLOCKS_PER_LINE-1:0] error0_first;
  logic [BLOCKS_PER_LINE-1:0] error0_short;
  logic [BLOCKS_PER_LINE-1:0] error1_first;
  logic [BLOCKS_PER_LINE-1:0] error1_short;
  logic [1:0]          short1_start;
  logic [1:0]          short1_length;

  assign short1_start = decode_start[short_b_index];
  assign short1_length = decode_length[short_b_index];

  always_comb begin
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      error0_first[k] = first_close && first_lines == 2'd1 && error_position == 2'(k);
      error0_short[k] = decode_length[0] == 2'(k);
      error1_first[k] = first_close && error_position == 2'(k);
      error1_short[k] = short1_length == 2'(k);
      for (int j = 0; j < BLOCKS_PER_LINE; j++) begin
        take0_first[k][j] = !error0_first[k] && 2'(k) >= held && 2'(2'(k) - held) == 2'(j);
        take0_short[k][j] = !error0_short[k] && 2'(2'(k) + decode_start[0]) == 2'(j);
        take1_first[k][j] = !error1_first[k] && 2'(2'(k) - held) == 2'(j);
        take1_short[k][j] = !error1_short[k] && 2'(2'(k) + short1_start) == 2'(j);
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int m = 0; m < 3; m++) begin
        take0_held[k][m] = !error0_first[k] && 2'(k) < held
                        && 2'((stage_right[op_port] ? 2'(3'd3 - 3'(held)) : 2'd0) + 2'(k)) == 2'(m);
      end
    end
  end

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
      write0_valid <= op_valid && lines != 2'd0;
      write1_valid <= op_valid && lines == 2'd2;
      write_banks <= banks_taken;
      step_close <= op_valid && first_close;
      step_starts <= op_burst ? decode_starts : 3'd0;
      step_open <= op_valid && next_open;
      step_dropped <= op_valid ? dropped_block : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    write0_address <= tail;
    write0_next <= other_line;
    write1_address <= other_line;
    write1_next <= same_line;
    write_burst <= decode_block;
    write_held <= stage_block[op_port];
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      write0_take_error[k] <= short_a ? error0_short[k] : !raw_a && error0_first[k];
      write1_take_error[k] <= short_b ? error1_short[k] : !raw_b && error1_first[k];
      for (int j = 0; j < BLOCKS_PER_LINE; j++) begin
        write0_take[k][j] <= short_a ? take0_short[k][j] : (raw_a ? k == j : take0_first[k][j]);
        write1_take[k][j] <= short_b ? take1_short[k][j] : (raw_b ? k == j : take1_first[k][j]);
      end
    end
    for (int k = 0; k < 3; k++) begin
      write0_take_held[k] <= short_a || raw_a ? 3'd0 : take0_held[k];
    end

    if (short_a) begin
      write0_count <= 3'(decode_length[0]) + 3'd1;
      write0_eop <= 1'b1;
      write0_error <= 1'b1;
    end else if (raw_a) begin
      write0_count <= 3'd4;
      write0_eop <= 1'b0;
      write0_error <= 1'b0;
    end else begin
      write0_count <= (first_done && first_lines == 2'd1) ? total : 3'd4;
      write0_eop <= first_done && first_lines == 2'd1;
      write0_error <= first_close && first_lines == 2'd1;
    end

    if (short_b) begin
      write1_count <= 3'(decode_length[short_b_index]) + 3'd1;
      write1_eop <= 1'b1;
      write1_error <= 1'b1;
    end else if (raw_b) begin
      write1_count <= 3'd4;
      write1_eop <= 1'b0;
      write1_error <= 1'b0;
    end else begin
      write1_count <= {1'b0, total[1:0]};
      write1_eop <= 1'b1;
      write1_error <= first_close;
    end
  end

  // LINE ASSEMBLY
  always_comb begin
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      write0_line[k*BLOCK_W +: BLOCK_W] = write0_take_error[k] ? ERROR_BLOCK : '0;
      write1_line[k*BLOCK_W +: BLOCK_W] = write1_take_error[k] ? ERROR_BLOCK : '0;
      for (int j = 0; j < BLOCKS_PER_LINE; j++) begin
        write0_line[k*BLOCK_W +: BLOCK_W] = write0_line[k*BLOCK_W +: BLOCK_W] | ({BLOCK_W{write0_take[k][j]}} & write_burst[j]);
        write1_line[k*BLOCK_W +: BLOCK_W] = write1_line[k*BLOCK_W +: BLOCK_W] | ({BLOCK_W{write1_take[k][j]}} & write_burst[j]);
      end
      if (k < 3) begin
        for (int m = 0; m < 3; m++) begin
          write0_line[k*BLOCK_W +: BLOCK_W] = write0_line[k*BLOCK_W +: BLOCK_W]
                                            | ({BLOCK_W{write0_take_held[k < 3 ? k : 0][m]}} & write_held[m]);
        end
      end
    end
  end

  // COUNTER STEPS
  always_comb begin
    closed_step = {2'd0, step_close} + step_starts - {2'd0, step_open};
    dropped_step = 3'(step_dropped[0]) + 3'(step_dropped[1]) + 3'(step_dropped[2]) + 3'(step_dropped[3]);
  end

endmodule
