// Transmit elastic buffer: decoded lines cross to tx_clk and leave as client words with a regenerated gap.
module mtna_tx_buffer
  import mtna_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               tx_clk,
  input  logic               tx_rst_n,

  // DECODED LINES, CORE_CLK
  input  logic               line_valid,
  input  logic               line_sop,
  input  logic               line_eop,
  input  logic [COUNT_W-1:0] line_count,
  input  logic [4*72-1:0]    line_words,
  input  logic [7:0]         fill_threshold,
  output logic               egr_credit,
  output logic               frame_sent,      // pulse per frame that left on the client side
  output logic               frame_error,     // pulse per frame that carried an error character

  // CLIENT SIDE, TX_CLK
  output logic [63:0]        tx_data,
  output logic [7:0]         tx_ctrl
);

  localparam int DEPTH = TX_BUFFER_LINES;
  localparam int ADDR_W = $clog2(TX_BUFFER_LINES);
  localparam int ENTRY_W = 2 + COUNT_W + 4 * 72;

  // The egress reader can deliver a line up to 17 ns behind its slot pace. A frame
  // that follows the previous one keeps the lead of the stream. It starts once it
  // holds two lines, or the whole frame, or once its first line has been in for four
  // words, the time of a line, since its second line comes a slot word behind the
  // first. It may wait for that until two idle words have gone out after the last
  // frame, the longest gap that a 12-octet gap takes. After an idle spell the stream
  // takes two lines more of lead, counted in lines of any frame or, for a short frame
  // that is whole, in words.
  localparam int STREAM_LINES = 2;
  localparam int FOLLOW_WORDS = 4;
  localparam int RESTART_LINES = STREAM_LINES + 2;
  localparam int RESTART_WORDS = 4 * 2;
  localparam logic [71:0] IDLE_WORD = {8'hFF, {8{XC_IDLE}}};
  localparam logic [71:0] ERROR_WORD = {8'hFF, {8{XC_ERROR}}};

  logic               wr_full;
  logic [ADDR_W:0]    wr_count;
  logic               wr_clearing;
  logic               rd_en;
  logic [ENTRY_W-1:0] rd_data;
  logic               rd_empty;
  logic [ADDR_W:0]    rd_count;
  logic               rd_clearing;

  // CROSSING
  mtna_async_fifo #(
    .WIDTH(ENTRY_W),
    .ADDR_W(ADDR_W)
  ) u_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en(line_valid),
    .wr_data({line_sop, line_eop, line_count, line_words}),
    .wr_full(wr_full),
    .wr_count(wr_count),
    .wr_clearing(wr_clearing),
    .rd_clk(tx_clk),
    .rd_rst_n(tx_rst_n),
    .rd_en(rd_en),
    .rd_data(rd_data),
    .rd_empty(rd_empty),
    .rd_count(rd_count),
    .rd_clearing(rd_clearing)
  );

  // EGRESS CREDITS
  // Every line that arrives is held until the writer sees it gone from the FIFO. Lines
  // dropped while the FIFO clears never enter it, so their credit goes back at once.
  // Arrivals and occupancy are both counted one cycle late to keep the compare short.
  // The writer never sees more lines in the FIFO than it holds, so inequality means
  // that lines have left.
  logic [ADDR_W+1:0] held;
  logic [ADDR_W:0]   occupancy;
  logic              arrived;
  logic              credit_due;

  assign credit_due = (held != {1'b0, occupancy});

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= '0;
      occupancy <= '0;
      arrived <= 1'b0;
      egr_credit <= 1'b0;
    end else begin
      occupancy <= wr_clearing ? '0 : wr_count;
      arrived <= line_valid;
      if (arrived && !credit_due) begin
        held <= held + 1'b1;
      end else if (credit_due && !arrived) begin
        held <= held - 1'b1;
      end
      egr_credit <= credit_due;
    end
  end

  // HEAD ENTRY
  logic               head_sop;
  logic               head_eop;
  logic [COUNT_W-1:0] head_count;
  logic [4*72-1:0]    head_words;
  logic [1:0]         word_index;
  logic [71:0]        head_word;
  logic               head_last;

  assign {head_sop, head_eop, head_count, head_words} = rd_data;
  assign head_word = head_words[72*word_index +: 72];
  assign head_last = (word_index == 2'd3) || ({1'b0, word_index} + 1'b1 == head_count);

  // FRAME ENDS IN THE BUFFER
  // The end-of-packet flags are kept beside the FIFO, with indexes that follow its
  // pointers, so that the reader can tell whether a whole frame is in. An entry is
  // read only while the read count covers it, as with the FIFO storage.
  logic [DEPTH-1:0]  eop_map;
  logic [ADDR_W-1:0] eop_write_index;
  logic [ADDR_W-1:0] eop_read_index;
  logic              eop_ahead;

  always_ff @(posedge core_clk) begin
    if (wr_clearing) begin
      eop_write_index <= '0;
    end else if (line_valid && !wr_full) begin
      eop_write_index <= eop_write_index + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_valid && !wr_full && !wr_clearing) begin
      eop_map[eop_write_index] <= line_eop;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (rd_clearing) begin
      eop_read_index <= '0;
    end else if (rd_en && !rd_empty) begin
      eop_read_index <= eop_read_index + 1'b1;
    end
  end

  always_comb begin
    eop_ahead = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if ((k < rd_count) && eop_map[ADDR_W'(eop_read_index + ADDR_W'(k))]) begin
        eop_ahead = 1'b1;
      end
    end
  end

  // TERMINATE POSITION AND ERROR CHARACTERS
  logic [2:0] terminate_at;
  logic       has_error;

  always_comb begin
    terminate_at = 3'd0;
    has_error = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (head_word[64 + i] && (head_word[8*i +: 8] == XC_TERM)) begin
        terminate_at = 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (head_word[64 + i] && (head_word[8*i +: 8] == XC_ERROR)) begin
        has_error = 1'b1;
      end
    end
  end

  // GAP
  // A frame ending in an error block has no terminate and takes the gap of a terminate in octet 0.
  logic [7:0]  threshold_tx;
  logic [7:0]  fill_words;
  logic [2:0]  shortfall;
  logic [3:0]  deficit_sum;
  logic [2:0]  deficit;
  logic [1:0]  gap_words;
  logic [1:0]  gap_next;

  mtna_sync #(
    .WIDTH(8),
    .RESET_VALUE(8'd24)
  ) u_sync_threshold (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .async_in(fill_threshold),
    .sync_out(threshold_tx)
  );

  // The gap rounded down to whole words misses 12 octets by the shortfall. The deficit
  // takes it up, and a carry out of the deficit adds an idle word instead.
  assign fill_words = 8'({rd_count - 1'b1, 2'b00});
  assign shortfall = terminate_at + 3'd4;
  assign deficit_sum = {1'b0, deficit} + {1'b0, shortfall};
  assign gap_next = {1'b0, terminate_at[2]} + {1'b0, deficit_sum[3]};

  // CLIENT WORDS
  logic        in_frame;
  logic        streaming;       // the last frame ended and its gap has not yet run out
  logic        frame_bad;
  logic        frame_whole_or_two;
  logic        frame_ready;
  logic [3:0]  restart_wait;
  logic [1:0]  idle_sent;       // idle words since the last frame, up to two
  logic        next_in;         // the line after the current frame's last is on the read side
  logic [2:0]  follow_age;      // words that it has been there, up to FOLLOW_WORDS
  logic        start;
  logic        discard;
  logic        frame_end;
  logic        frame_cut;
  logic [71:0] out_word;
  logic        frame_toggle;
  logic        error_toggle;
  logic        tx_active;

  assign frame_whole_or_two = head_sop && (eop_ahead || (rd_count >= (ADDR_W + 1)'(STREAM_LINES)));
  assign frame_ready = (streaming && (frame_whole_or_two || (head_sop && (follow_age == 3'(FOLLOW_WORDS)))))
                    || (frame_whole_or_two && ((rd_count >= (ADDR_W + 1)'(RESTART_LINES)) || (restart_wait == 4'(RESTART_WORDS))));
  assign start = !in_frame && !rd_clearing && (gap_words == 2'd0) && !rd_empty && frame_ready;
  assign discard = !in_frame && !rd_clearing && (gap_words == 2'd0) && !rd_empty && !head_sop;
  assign frame_end = (in_frame || start) && !rd_clearing && !rd_empty && head_last && head_eop;

  // A frame that runs dry is closed with an error word, and the rest of its lines
  // are discarded as they arrive.
  assign frame_cut = in_frame && (rd_clearing || rd_empty);
  assign rd_en = discard || ((in_frame || start) && !rd_clearing && head_last);

  always_comb begin
    out_word = IDLE_WORD;
    if (frame_cut) begin
      out_word = ERROR_WORD;
    end else if (in_frame || start) begin
      out_word = head_word;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      in_frame <= 1'b0;
      frame_bad <= 1'b0;
      word_index <= '0;
      gap_words <= '0;
      deficit <= '0;
      tx_data <= {8{XC_IDLE}};
      tx_ctrl <= 8'hFF;
    end else begin
      tx_data <= out_word[63:0];
      tx_ctrl <= out_word[71:64];

      if (frame_cut || rd_clearing) begin
        in_frame <= 1'b0;
        word_index <= '0;
        gap_words <= '0;
      end else if (in_frame || start) begin
        word_index <= head_last ? 2'd0 : word_index + 1'b1;
        frame_bad <= (frame_bad && !start) || has_error;
        in_frame <= !frame_end;
        if (frame_end) begin
          if (fill_words > threshold_tx) begin
            gap_words <= '0;
          end else begin
            gap_words <= gap_next;
            deficit <= deficit_sum[2:0];
          end
        end
      end else if (gap_words != 2'd0) begin
        gap_words <= gap_words - 1'b1;
      end
    end
  end

  // RESTART LEAD
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || in_frame || rd_clearing || (gap_words != 2'd0) || start || !frame_whole_or_two) begin
      restart_wait <= '0;
    end else if (restart_wait != 4'(RESTART_WORDS)) begin
      restart_wait <= restart_wait + 1'b1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      streaming <= 1'b0;
    end else if (rd_clearing || frame_cut) begin
      streaming <= 1'b0;
    end else if (frame_end) begin
      streaming <= 1'b1;
    end else if (!in_frame && (gap_words == 2'd0) && !start && (idle_sent == 2'd2)) begin
      streaming <= 1'b0;
    end
  end

  // FOLLOWING FRAME
  assign next_in = in_frame ? (head_eop && (rd_count >= (ADDR_W + 1)'(2))) : (!rd_empty && head_sop);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || rd_clearing || !next_in || start) begin
      follow_age <= '0;
    end else if (follow_age != 3'(FOLLOW_WORDS)) begin
      follow_age <= follow_age + 1'b1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || in_frame || start) begin
      idle_sent <= '0;
    end else if (idle_sent != 2'd2) begin
      idle_sent <= idle_sent + 1'b1;
    end
  end

  // FRAME COUNTS
  // The toggles clear one cycle after tx_active falls, so the core side always sees the
  // domain leave before the toggles move and never counts the clear as a frame.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_active <= 1'b0;
    end else begin
      tx_active <= 1'b1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_active) begin
      frame_toggle <= 1'b0;
      error_toggle <= 1'b0;
    end else if (frame_end || frame_cut) begin
      frame_toggle <= !frame_toggle;
      if (frame_cut || (frame_bad && !start) || has_error) begin
        error_toggle <= !error_toggle;
      end
    end
  end

  logic [2:0] counts_at_core;
  logic [2:0] counts_seen;

  mtna_sync #(
    .WIDTH(3)
  ) u_sync_counts (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in({tx_active, frame_toggle, error_toggle}),
    .sync_out(counts_at_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counts_seen <= '0;
      frame_sent <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      counts_seen <= counts_at_core;
      frame_sent <= counts_at_core[2] && counts_seen[2] && (counts_at_core[1] != counts_seen[1]);
      frame_error <= counts_at_core[2] && counts_seen[2] && (counts_at_core[0] != counts_seen[0]);
    end
  end

endmodule
