module mtna_tx_probe
  import mtna_pkg::*;
(
  input logic       tx_clk,
  input logic       rd_en,
  input logic [3:0] rd_count,
  input logic       in_frame,
  input logic       start,
  input logic [1:0] gap_words,
  input logic       rd_empty,
  input logic       frame_whole_or_two,
  input logic       frame_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    TX_FRAME, TX_GAP, TX_EMPTY_HELD, TX_EMPTY_FLIGHT, TX_EMPTY_UPSTREAM, TX_PARTIAL_HELD, TX_PARTIAL_FLIGHT,
    TX_PARTIAL_UPSTREAM, TX_RESTART
  } tx_class_t;

  localparam int TX_CLASSES = 9;

  int     port = 0;
  longint words [TX_CLASSES];
  longint taken = 0;         // lines read out of the transmit FIFO since the start
  bit     stalled = 1'b0;
  real    opened = -1.0;

  // The instance path names the partition, u_port0 to u_port7.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_port") begin
        port = path.substr(i + 6, i + 6).atoi();
      end
    end
  end

  // WORD CAUSES
  // Each word is judged at the edge that decides it, one edge before it reaches the
  // pins. A missing line is held when the reader has it and has not read it, in
  // flight when it was read but the FIFO's read side does not yet show it, and
  // upstream when reassembly has not yet handed it over.
  always @(posedge tx_clk) begin
    bit held;
    bit flight;
    tx_class_t word_class;
    if (opened != mtna_tb.scoreboard.window_start && $realtime >= mtna_tb.scoreboard.window_start) begin
      opened = mtna_tb.scoreboard.window_start;
      words = '{default: 0};
    end
    held = mtna_tb.dut.u_egress.u_reader.avail[port] != 0;
    flight = mtna_tb.dut.u_egress.u_reader.u_probe.issued_total[port] != taken + longint'(rd_count);
    if (rd_en && !rd_empty) begin
      taken++;
    end
    if (in_frame || start) begin
      word_class = TX_FRAME;
    end else if (gap_words != 2'd0) begin
      word_class = TX_GAP;
    end else if (rd_empty) begin
      word_class = held ? TX_EMPTY_HELD : flight ? TX_EMPTY_FLIGHT : TX_EMPTY_UPSTREAM;
    end else if (!frame_whole_or_two) begin
      word_class = held ? TX_PARTIAL_HELD : flight ? TX_PARTIAL_FLIGHT : TX_PARTIAL_UPSTREAM;
    end else begin
      word_class = TX_RESTART;
    end
    if ($realtime >= mtna_tb.scoreboard.window_start && $realtime < mtna_tb.scoreboard.window_end) begin
      words[word_class]++;
      if (word_class != TX_FRAME && word_class != TX_GAP && !stalled) begin
        $display("probe port %0d stall at %0.1f ns: frame start handed over at %0.1f ns, second line read at %0.1f ns after %0d cycles of bank written, %0d of another port, %0d busy, %0d without credit",
                 port, $realtime, mtna_tb.dut.u_egress.u_reader.u_probe.last_handed[port],
                 mtna_tb.dut.u_egress.u_reader.u_probe.last_read[port],
                 mtna_tb.dut.u_egress.u_reader.u_probe.last_wait[port][0],
                 mtna_tb.dut.u_egress.u_reader.u_probe.last_wait[port][1],
                 mtna_tb.dut.u_egress.u_reader.u_probe.last_wait[port][2],
                 mtna_tb.dut.u_egress.u_reader.u_probe.last_wait[port][3]);
      end
    end
    stalled = word_class != TX_FRAME && word_class != TX_GAP;
  end

  final begin
    $display("probe port %0d: frame %0d gap %0d | empty: held %0d flight %0d upstream %0d | partial: held %0d flight %0d upstream %0d | restart %0d",
             port, words[TX_FRAME], words[TX_GAP], words[TX_EMPTY_HELD], words[TX_EMPTY_FLIGHT],
             words[TX_EMPTY_UPSTREAM], words[TX_PARTIAL_HELD], words[TX_PARTIAL_FLIGHT], words[TX_PARTIAL_UPSTREAM],
             words[TX_RESTART]);
  end

endmodule

module mtna_reader_probe
  import mtna_pkg::*;
(
  input logic                 core_clk,
  input logic [PORTS-1:0]     ready,
  input logic [PORTS-1:0]     issue_mask,
  input logic [PORTS-1:0]     head_bank,
  input logic [EGR_BANKS-1:0] bank_next,
  input logic [PORTS-1:0]     lines_ready,
  input logic [PORTS-1:0]     credit_ready,
  input logic                 queue_valid,
  input logic [PORT_W-1:0]    queue_port,
  input logic                 queue_first
);

  timeunit 1ns;
  timeprecision 1ps;

  // READER CYCLES
  // Core cycles of each port in the window: a line issued, ready but its bank
  // written, ready but another port chosen, lines without credit.
  longint issued [PORTS];
  longint conflict [PORTS];
  longint lost [PORTS];
  longint no_credit [PORTS];
  longint issued_total [PORTS] = '{default: 0};   // since the start, read by the transmit probes
  real    opened = -1.0;

  // FRAME STARTS
  // From the handover of a packet's first lines to the read of its second line, the
  // cycles in which the port waited, by cause. The transmit buffer needs both lines
  // before it starts the frame.
  typedef enum int {WAIT_BANK, WAIT_OTHER, WAIT_BUSY, WAIT_CREDIT} wait_t;

  int     start_lines [PORTS] = '{default: 0};   // lines of the start still to read
  int     start_wait [PORTS][4];
  real    start_handed [PORTS];
  int     last_wait [PORTS][4];                  // the last start whose second line was read
  real    last_handed [PORTS];
  real    last_read [PORTS];

  always @(posedge core_clk) begin
    if (queue_valid && queue_first) begin
      start_lines[queue_port] = 2;
      start_wait[queue_port] = '{default: 0};
      start_handed[queue_port] = $realtime;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (issue_mask[p]) begin
        issued_total[p]++;
      end
      if (start_lines[p] == 0) begin
        continue;
      end
      if (issue_mask[p]) begin
        start_lines[p]--;
        if (start_lines[p] == 0) begin
          last_wait[p] = start_wait[p];
          last_handed[p] = start_handed[p];
          last_read[p] = $realtime;
        end
      end else if (ready[p] && bank_next[head_bank[p]]) begin
        start_wait[p][WAIT_BANK]++;
      end else if (ready[p]) begin
        start_wait[p][WAIT_OTHER]++;
      end else if (lines_ready[p] && !credit_ready[p]) begin
        start_wait[p][WAIT_CREDIT]++;
      end else begin
        start_wait[p][WAIT_BUSY]++;
      end
    end
    if (opened != mtna_tb.scoreboard.window_start && $realtime >= mtna_tb.scoreboard.window_start) begin
      opened = mtna_tb.scoreboard.window_start;
      issued = '{default: 0};
      conflict = '{default: 0};
      lost = '{default: 0};
      no_credit = '{default: 0};
    end
    for (int p = 0; p < PORTS && $realtime >= mtna_tb.scoreboard.window_start
                    && $realtime < mtna_tb.scoreboard.window_end; p++) begin
      if (issue_mask[p]) begin
        issued[p]++;
      end else if (ready[p] && bank_next[head_bank[p]]) begin
        conflict[p]++;
      end else if (ready[p]) begin
        lost[p]++;
      end else if (lines_ready[p] && !credit_ready[p]) begin
        no_credit[p]++;
      end
    end
  end

  final begin
    for (int p = 0; p < PORTS; p++) begin
      $display("probe reader port %0d: issued %0d, bank written %0d, other port %0d, no credit %0d", p, issued[p],
               conflict[p], lost[p], no_credit[p]);
    end
  end

endmodule

bind mtna_tx_buffer mtna_tx_probe u_probe (.*);
bind mtna_egress_reader mtna_reader_probe u_probe (.*);
