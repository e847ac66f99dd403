module mtna_gap_monitor (
  input  logic        tx_clk,
  input  logic [63:0] tx_data [8],
  input  logic [7:0]  tx_ctrl [8]
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // A frame whose start block follows the previous terminate directly in its
  // port's lane stream comes in at lane pace, so its first lines are in the
  // transmit buffer before the previous frame has left. The client transmit then
  // needs no more idle words between the two than a 12-octet gap takes.
  localparam int IDLE_LIMIT = 2;

  logic [71:0] start_value;
  logic [71:0] idle_value;

  initial begin
    start_value = start_word();
    idle_value = idle_word();
  end

  // CONTROLS
  bit enable = 1'b0;

  // LANE ORDER
  typedef struct {
    int id;
    int previous;     // the frame before it on the lane, -1 if unknown
    bit follows;      // start block right after the previous terminate
  } lane_note_t;

  lane_note_t lane_notes [PORTS][$];
  int         lane_last [PORTS] = '{default: -1};

  // TRANSMIT STATE
  bit      in_frame [PORTS];
  octets_t frame [PORTS];
  int      idle_run [PORTS] = '{default: -1};      // idle words since a clean terminate, -1 if none
  int      idle_before [PORTS] = '{default: -1};   // idle words ahead of the open frame
  real     start_time [PORTS];
  int      last_id [PORTS] = '{default: -1};
  int      last_octets [PORTS];

  // RESULTS
  int pairs [PORTS];
  int lapses [PORTS];
  int part_lapses [PORTS];     // in the first part of the throughput window
  int worst_idle [PORTS];      // among the pairs judged
  int lane_misses = 0;

  function automatic int identity_of(input octets_t octets);
    int frame_port;
    int client;
    int seq;
    return frame_identity(octets, frame_port, client, seq) ? ((client << 24) | seq) : -1;
  endfunction

  // Called by the lane monitor at every clean terminate
  function automatic void lane_frame(input int port, input octets_t octets, input bit follows);
    lane_note_t note;
    if (!enable) begin
      return;
    end
    note.id = identity_of(octets);
    note.previous = follows ? lane_last[port] : -1;
    note.follows = follows;
    lane_notes[port].push_back(note);
    lane_last[port] = note.id;
  endfunction

  // The lane note of a transmitted frame. Notes of frames that never reached the
  // transmit side are dropped on the way.
  function automatic bit find_note(input int port, input int id, output lane_note_t note);
    int index;
    index = -1;
    foreach (lane_notes[port][i]) begin
      if (lane_notes[port][i].id == id) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      lane_misses++;
      return 0;
    end
    repeat (index + 1) begin
      note = lane_notes[port].pop_front();
    end
    return 1;
  endfunction

  function automatic void judge(input int port, input int octets);
    lane_note_t note;
    int id;
    id = identity_of(frame[port]);
    if (id >= 0 && find_note(port, id, note) && note.follows && note.previous >= 0 &&
        note.previous == last_id[port] && idle_before[port] >= 0) begin
      pairs[port]++;
      if (idle_before[port] > worst_idle[port]) begin
        worst_idle[port] = idle_before[port];
      end
      if (idle_before[port] > IDLE_LIMIT) begin
        lapses[port]++;
        if (start_time[port] >= mtna_tb.scoreboard.window_start && start_time[port] < mtna_tb.scoreboard.part_end) begin
          part_lapses[port]++;
        end
        $display("lapse at %0.1f ns: port %0d leaves %0d idle words between frames of %0d and %0d octets",
                 start_time[port], port, idle_before[port], last_octets[port], octets);
      end
    end
    last_id[port] = id;
    last_octets[port] = octets;
  endfunction

  // TRANSMIT SIDE
  always @(negedge tx_clk) begin
    logic [71:0] word;
    bit          close;
    bit          clean;

    if (enable) begin
      for (int p = 0; p < PORTS; p++) begin
        word = {tx_ctrl[p], tx_data[p]};
        close = 1'b0;
        clean = 1'b0;
        if ($isunknown(word)) begin
          in_frame[p] = 1'b0;
          idle_run[p] = -1;
          last_id[p] = -1;
        end else if (word == start_value) begin
          idle_before[p] = in_frame[p] ? -1 : idle_run[p];
          if (in_frame[p]) begin
            last_id[p] = -1;
          end
          in_frame[p] = 1'b1;
          idle_run[p] = -1;
          frame[p] = {};
          start_time[p] = $realtime;
        end else if (!in_frame[p]) begin
          idle_run[p] = (word == idle_value && idle_run[p] >= 0) ? idle_run[p] + 1 : -1;
        end else begin
          for (int i = 0; i < 8 && !close; i++) begin
            if (!word[64 + i]) begin
              frame[p].push_back(word[8*i +: 8]);
            end else begin
              close = 1'b1;
              clean = (word[8*i +: 8] == XC_TERM);
            end
          end
        end

        if (close) begin
          in_frame[p] = 1'b0;
          idle_run[p] = clean ? 0 : -1;
          if (clean) begin
            judge(p, frame[p].size());
          end else begin
            last_id[p] = -1;
          end
        end
      end
    end
  end

  // REPORT
  task automatic report();
    int total_pairs;
    int total_lapses;
    int total_part;
    int worst;
    total_pairs = 0;
    total_lapses = 0;
    total_part = 0;
    worst = 0;
    $display("frames that followed directly on the lane, idle words between them at the client transmit");
    $display("port  pairs  lapses  in part  worst");
    for (int p = 0; p < PORTS; p++) begin
      $display("%4d  %5d  %6d  %7d  %5d", p, pairs[p], lapses[p], part_lapses[p], worst_idle[p]);
      total_pairs += pairs[p];
      total_lapses += lapses[p];
      total_part += part_lapses[p];
      if (worst_idle[p] > worst) begin
        worst = worst_idle[p];
      end
    end
    $display("FIGURE gap_pairs %0d", total_pairs);
    $display("FIGURE gap_lapses %0d", total_lapses);
    $display("FIGURE gap_lapses_part %0d", total_part);
    $display("FIGURE gap_worst_idle %0d", worst);
    if (lane_misses > 0) begin
      mtna_tb.scoreboard.fail($sformatf("gaps: %0d transmitted frames not seen on the lanes", lane_misses));
    end
    if (total_pairs == 0) begin
      mtna_tb.scoreboard.fail("gaps: no frames that followed directly on the lane");
    end
    if (total_lapses > 0) begin
      mtna_tb.scoreboard.fail($sformatf("gaps: %0d of %0d frames that followed directly on the lane came %s, the longest %0d",
                                        total_lapses, total_pairs,
                                        $sformatf("more than %0d idle words after the frame before", IDLE_LIMIT), worst));
    end
  endtask

endmodule
