module mtna_word_monitor (
  input  logic        tx_clk,
  input  logic [7:0]  rx_clk,
  input  logic [63:0] rx_data [8],
  input  logic [7:0]  rx_ctrl [8],
  input  logic [63:0] tx_data [8],
  input  logic [7:0]  tx_ctrl [8]
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // Every client word of the throughput window is put in one class, on the same
  // rules as the figures: words of a whole frame and up to two idle words after it
  // are carried. Idle words beyond those are a stall, and a stall word right after
  // a frame that left fewer than two idle words still counts as gap, as in the sink.
  typedef enum int {WORD_FRAME, WORD_GAP, WORD_STALL, WORD_ERROR, WORD_OTHER} word_class_t;

  localparam int CLASSES = 5;

  logic [71:0] start_value;
  logic [71:0] idle_value;

  initial begin
    start_value = start_word();
    idle_value = idle_word();
  end

  // WORD STATE
  typedef struct {
    bit     in_frame;
    bit     errored;
    bit     closed;         // the last word ended a frame
    int     gap_left;       // idle words still counted as gap
    int     pending;        // window words of the open frame
    longint carried;        // frame and gap words since the window opened
  } side_t;

  side_t  ingress [PORTS];
  side_t  egress [PORTS];
  longint window_words [PORTS][CLASSES];
  int     stall_spells [PORTS];
  int     longest_stall [PORTS];
  int     stall_length [PORTS];
  real    opened = -1.0;

  // BACKLOG
  // Carried words taken in at the client receive pins less those given out at the
  // transmit pins since the window opened, in intervals of the standard 12 us window.
  // A rate shortfall shows as a rising minimum from interval to interval.
  localparam real INTERVAL_NS = 12000.0;
  localparam int  MAX_INTERVALS = 64;

  longint backlog_low [PORTS][MAX_INTERVALS];
  longint backlog_high [PORTS][MAX_INTERVALS];
  int     intervals = 0;

  function automatic bit in_window(input real now);
    return now >= mtna_tb.scoreboard.window_start && now < mtna_tb.scoreboard.window_end;
  endfunction

  function automatic word_class_t classify(inout side_t side, input logic [71:0] word);
    logic [7:0] octet_value;
    side.closed = 1'b0;
    if (!side.in_frame) begin
      if (word == start_value) begin
        side.in_frame = 1'b1;
        side.errored = 1'b0;
        side.gap_left = 0;
        side.pending = 0;
        return WORD_FRAME;
      end
      if (word == idle_value) begin
        if (side.gap_left > 0) begin
          side.gap_left--;
          return WORD_GAP;
        end
        return WORD_STALL;
      end
      side.gap_left = 0;
      return WORD_OTHER;
    end
    for (int i = 0; i < 8; i++) begin
      octet_value = word[8*i +: 8];
      if (word[64 + i]) begin
        side.in_frame = 1'b0;
        side.closed = 1'b1;
        side.errored = (octet_value != XC_TERM);
        side.gap_left = side.errored ? 0 : 2;
        return side.errored ? WORD_ERROR : WORD_FRAME;
      end
    end
    return WORD_FRAME;
  endfunction

  function automatic int interval_of(input real now);
    return int'($floor((now - mtna_tb.scoreboard.window_start) / INTERVAL_NS));
  endfunction

  function automatic void note_backlog(input int port, input real now);
    longint backlog;
    int index;
    index = interval_of(now);
    if (index >= MAX_INTERVALS) begin
      return;
    end
    backlog = ingress[port].carried - egress[port].carried;
    if (index >= intervals) begin
      for (int k = intervals; k <= index; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          backlog_low[p][k] = longint'(1) << 40;
          backlog_high[p][k] = -(longint'(1) << 40);
        end
      end
      intervals = index + 1;
    end
    if (backlog < backlog_low[port][index]) begin
      backlog_low[port][index] = backlog;
    end
    if (backlog > backlog_high[port][index]) begin
      backlog_high[port][index] = backlog;
    end
  endfunction

  // A new window clears the counts. Frames open at that moment are counted from
  // their next word, like the figures, which take whole frames by word time.
  function automatic void open_if_new();
    if (opened == mtna_tb.scoreboard.window_start) begin
      return;
    end
    opened = mtna_tb.scoreboard.window_start;
    intervals = 0;
    for (int p = 0; p < PORTS; p++) begin
      ingress[p].carried = 0;
      ingress[p].pending = 0;
      egress[p].carried = 0;
      egress[p].pending = 0;
      stall_spells[p] = 0;
      longest_stall[p] = 0;
      stall_length[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        window_words[p][c] = 0;
      end
    end
  endfunction

  // One word of one side, counted if it falls in the window. Words of a frame are
  // carried once the frame closes without an error character.
  function automatic void take_word(input bit transmit, input int port, input logic [71:0] word);
    side_t side;
    word_class_t word_class;
    bit counted;
    side = transmit ? egress[port] : ingress[port];
    counted = 1'b0;
    if ($isunknown(word)) begin
      side.in_frame = 1'b0;
      side.gap_left = 0;
    end else begin
      word_class = classify(side, word);
      counted = in_window($realtime) && opened == mtna_tb.scoreboard.window_start;
      if (counted && (word_class == WORD_FRAME || word_class == WORD_ERROR)) begin
        side.pending++;
      end
      if (side.closed) begin
        if (!side.errored) begin
          side.carried += side.pending;
        end
        if (transmit) begin
          window_words[port][side.errored ? WORD_ERROR : WORD_FRAME] += side.pending;
        end
        side.pending = 0;
      end
      if (counted && word_class == WORD_GAP) begin
        side.carried++;
      end
      if (transmit && counted && word_class != WORD_FRAME && word_class != WORD_ERROR) begin
        window_words[port][word_class]++;
      end
      if (transmit && counted && word_class == WORD_STALL) begin
        stall_length[port]++;
        if (stall_length[port] == 1) begin
          stall_spells[port]++;
        end
        if (stall_length[port] > longest_stall[port]) begin
          longest_stall[port] = stall_length[port];
        end
      end else if (transmit) begin
        stall_length[port] = 0;
      end
    end
    if (transmit) begin
      egress[port] = side;
    end else begin
      ingress[port] = side;
    end
    if (counted) begin
      note_backlog(port, $realtime);
    end
  endfunction

  // TRANSMIT SIDE
  always @(negedge tx_clk) begin
    if (mtna_tb.scoreboard.window_end > 0.0 && in_window($realtime)) begin
      open_if_new();
    end
    for (int p = 0; p < PORTS; p++) begin
      take_word(1'b1, p, {tx_ctrl[p], tx_data[p]});
    end
  end

  // RECEIVE SIDE
  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    always @(negedge rx_clk[p]) begin
      take_word(1'b0, p, {rx_ctrl[p], rx_data[p]});
    end
  end

  // REPORT
  // The carried words must equal the sinks' count, which makes the egress figure.
  task automatic report();
    longint carried;
    longint sink_words;
    real length;
    length = mtna_tb.scoreboard.window_end - mtna_tb.scoreboard.window_start;
    $display("transmit words in the %0.0f ns window from %0.1f ns", length, mtna_tb.scoreboard.window_start);
    $display("port  words  frame   gap  stall  error  other  carried  spells  longest");
    for (int p = 0; p < PORTS; p++) begin
      carried = window_words[p][WORD_FRAME] + window_words[p][WORD_GAP];
      $display("%4d  %5d  %5d  %4d  %5d  %5d  %5d  %7d  %6d  %7d", p,
               window_words[p][WORD_FRAME] + window_words[p][WORD_GAP] + window_words[p][WORD_STALL]
               + window_words[p][WORD_ERROR] + window_words[p][WORD_OTHER],
               window_words[p][WORD_FRAME], window_words[p][WORD_GAP], window_words[p][WORD_STALL],
               window_words[p][WORD_ERROR], window_words[p][WORD_OTHER], carried, stall_spells[p],
               longest_stall[p]);
      sink_words = longint'(mtna_tb.scoreboard.egress_bits[p] / 64.0);
      if (carried != sink_words) begin
        mtna_tb.scoreboard.fail($sformatf("port %0d: %0d carried words in the window, the sink counts %0d", p,
                                          carried, sink_words));
      end
    end
    $display("backlog in words since the window opened, least and most per interval of %0.0f ns", INTERVAL_NS);
    for (int k = 0; k < intervals; k++) begin
      string line;
      line = $sformatf("%8d", k);
      for (int p = 0; p < PORTS; p++) begin
        line = {line, $sformatf("  %5d %5d", backlog_low[p][k], backlog_high[p][k])};
      end
      $display("%s", line);
    end
  endtask

endmodule
