module mtna_scoreboard (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  typedef struct {
    int    seq;
    int    length;
    int    vid;
    bit    bad_fcs;
    fate_t fate;
  } record_t;

  // STATE
  record_t pending [PORTS][CLIENT_SLOTS][$];
  int      errors = 0;
  bit      expect_errors = 1'b0;    // counted, not failed, in the self-test
  int      caught = 0;
  int      sent_frames [PORTS];
  int      delivered_frames [PORTS];
  int      cut_frames [PORTS];
  int      lost_frames [PORTS];
  int      delivered_client [PORTS][CLIENT_SLOTS];
  int      sent_lengths [PORTS][CLIENT_SLOTS][$];   // frames that reach the policer
  bit      skipped [PORTS][CLIENT_SLOTS];
  bit      skipped_then_delivered [PORTS][CLIENT_SLOTS];
  longint  sent_blocks = 0;
  longint  delivered_blocks = 0;
  bit      allow_cut [PORTS];
  int      lane_last_seq [PORTS][CLIENT_SLOTS];
  int      lane_frames = 0;
  int      lane_clients [PORTS][$];   // client of each frame on the lanes, in lane order
  int      sent_clients [PORTS][$];   // client and length of each frame that may arrive, in sent order
  int      sent_sizes [PORTS][$];
  int      cut_ids [PORTS][$];        // client and sequence number of frames closed in error

  // Every frame at a sink in order of arrival, with its client and sequence
  // number, or -1 for a frame too short to carry them
  typedef struct {
    int id;
    int octets;
    bit errored;
  } arrival_note_t;

  arrival_note_t arrivals [PORTS][$];

  // Sinks post finished frames here and one process checks them, so the
  // checking code is built once rather than once for every sink.
  typedef struct {
    int      port;
    octets_t frame;
    bit      errored;
  } arrival_t;

  arrival_t inbox [$];

  function automatic void post(input int port, input octets_t frame, input bit errored);
    arrival_t arrival;
    arrival.port = port;
    arrival.frame = frame;
    arrival.errored = errored;
    inbox.push_back(arrival);
  endfunction

  always @(posedge clk) begin
    arrival_t arrival;
    while (inbox.size() > 0) begin
      arrival = inbox.pop_front();
      receive(arrival.port, arrival.frame, arrival.errored);
    end
  end

  // THROUGHPUT WINDOW
  real     window_start = 0.0;
  real     window_end = 0.0;
  real     ingress_bits [PORTS];
  real     egress_bits [PORTS];
  longint  gap_octets [PORTS];
  int      gap_count [PORTS];
  int      window_samples [2][PORTS];   // words seen in the window, at the sources and at the sinks
  real     first_sample [2][PORTS];
  real     last_sample [2][PORTS];

  // The first part of a long window has figures of its own, so that a long run
  // also reads the standard 12 us figure. By default the part is the window.
  real     part_end = 0.0;
  real     part_bits [2][PORTS];
  int      part_samples [2][PORTS];
  real     part_last [2][PORTS];

  function automatic void clear();
    errors = 0;
    sent_blocks = 0;
    delivered_blocks = 0;
    lane_frames = 0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      sent_frames[p] = 0;
      delivered_frames[p] = 0;
      cut_frames[p] = 0;
      lost_frames[p] = 0;
      lane_clients[p] = {};
      sent_clients[p] = {};
      sent_sizes[p] = {};
      cut_ids[p] = {};
      arrivals[p] = {};
      allow_cut[p] = 1'b0;
      for (int c = 0; c < CLIENT_SLOTS; c++) begin
        /* verilator unroll_disable */
        pending[p][c] = {};
        delivered_client[p][c] = 0;
        sent_lengths[p][c] = {};
        skipped[p][c] = 1'b0;
        skipped_then_delivered[p][c] = 1'b0;
        lane_last_seq[p][c] = -1;
      end
    end
  endfunction

  // The run stops at the error limit, so a broken design fails in seconds.
  function automatic void fail(input string message);
    if (expect_errors) begin
      caught++;
      $display("caught at %0.1f ns: %s", $realtime, message);
      return;
    end
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors == 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void open_window(input real start, input real finish);
    window_start = start;
    window_end = finish;
    part_end = finish;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      ingress_bits[p] = 0.0;
      egress_bits[p] = 0.0;
      gap_octets[p] = 0;
      gap_count[p] = 0;
      window_samples[0][p] = 0;
      window_samples[1][p] = 0;
      part_bits[0][p] = 0.0;
      part_bits[1][p] = 0.0;
      part_samples[0][p] = 0;
      part_samples[1][p] = 0;
    end
  endfunction

  // Both ends count whole client words that carry a frame or its gap, so the
  // figures are the client line rate carried.
  function automatic void count_ingress(input int port);
    if ($realtime >= window_start && $realtime < window_end) begin
      ingress_bits[port] += 64.0;
    end
    if ($realtime >= window_start && $realtime < part_end) begin
      part_bits[0][port] += 64.0;
    end
  endfunction

  function automatic void count_egress(input int port, input real word_time);
    if (word_time >= window_start && word_time < window_end) begin
      egress_bits[port] += 64.0;
    end
    if (word_time >= window_start && word_time < part_end) begin
      part_bits[1][port] += 64.0;
    end
  endfunction

  // Gaps of up to 32 octets count, as longer ones are idle spells.
  function automatic void count_gap(input int port, input int octets, input real start_time);
    if (start_time >= window_start && start_time < window_end && octets <= 32) begin
      gap_octets[port] += octets;
      gap_count[port]++;
    end
  endfunction

  // Every word that a source drives or a sink samples in the window.
  function automatic void count_word(input bit egress, input int port, input real word_time);
    if (word_time >= window_start && word_time < window_end) begin
      if (window_samples[egress][port] == 0) begin
        first_sample[egress][port] = word_time;
      end
      last_sample[egress][port] = word_time;
      window_samples[egress][port]++;
    end
    if (word_time >= window_start && word_time < part_end) begin
      part_last[egress][port] = word_time;
      part_samples[egress][port]++;
    end
  endfunction

  // The figures divide each port's carried bits by the whole words that the window
  // holds at that port, so that a window edge never cuts a word of one port's clock.
  function automatic real whole_word_gbps(input bit egress, input bit part = 1'b0);
    real total;
    real period;
    real bits;
    real last;
    int  count;
    total = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      count = part ? part_samples[egress][p] : window_samples[egress][p];
      last = part ? part_last[egress][p] : last_sample[egress][p];
      bits = part ? part_bits[egress][p] : (egress ? egress_bits[p] : ingress_bits[p]);
      if (count < 2) begin
        fail($sformatf("port %0d: %0d words in the throughput window", p, count));
        continue;
      end
      period = (last - first_sample[egress][p]) / (count - 1);
      total += bits / (count * period);
    end
    return total;
  endfunction

  function automatic real window_gbps(input bit egress);
    real total;
    total = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      total += egress ? egress_bits[p] : ingress_bits[p];
    end
    return total / (window_end - window_start);
  endfunction

  // SENT FRAMES
  function automatic void note_sent(input int port, input int client, input int seq, input int length,
                                    input int vid, input bit bad_fcs, input fate_t fate);
    record_t record;
    record.seq = seq;
    record.length = length;
    record.vid = vid;
    record.bad_fcs = bad_fcs;
    record.fate = fate;
    pending[port][client].push_back(record);
    sent_frames[port]++;
    if (fate != FATE_NEVER) begin
      sent_blocks += longint'(frame_blocks(length));
      sent_lengths[port][client].push_back(length);
      sent_clients[port].push_back(client);
      sent_sizes[port].push_back(length);
    end
  endfunction

  // Frames still inside the design on these ports may now be lost or cut.
  function automatic void disturb(input bit [PORTS-1:0] ports);
    for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
      if (ports[p]) begin
        allow_cut[p] = 1'b1;
        for (int c = 0; c < CLIENT_SLOTS; c++) begin
          /* verilator unroll_disable */
          for (int i = 0; i < pending[p][c].size(); i++) begin
            /* verilator unroll_disable */
            if (pending[p][c][i].fate == FATE_MUST) begin
              pending[p][c][i].fate = FATE_MAY;
            end
          end
        end
      end
    end
  endfunction

  function automatic void settle(input bit [PORTS-1:0] ports);
    for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
      if (ports[p]) begin
        allow_cut[p] = 1'b0;
      end
    end
  endfunction

  function automatic bit may_lose(input int port);
    for (int c = 0; c < CLIENT_SLOTS; c++) begin
        /* verilator unroll_disable */
      for (int i = 0; i < pending[port][c].size(); i++) begin
        /* verilator unroll_disable */
        if (pending[port][c][i].fate != FATE_MUST) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // RECEIVED FRAMES
  // A frame is matched by the identity in its source address, then checked for
  // content and for order within its client. Skipped frames must have been
  // allowed to drop.
  function automatic void receive(input int port, input octets_t frame, input bit errored);
    int frame_port;
    int client;
    int seq;
    int index;
    record_t record;
    octets_t expected;
    int compare_length;
    arrival_note_t note;

    note.id = frame_identity(frame, frame_port, client, seq) ? ((client << 24) | seq) : -1;
    note.octets = frame.size();
    note.errored = errored;
    arrivals[port].push_back(note);

    if (!frame_identity(frame, frame_port, client, seq)) begin
      if (errored && (allow_cut[port] || may_lose(port))) begin
        cut_frames[port]++;
      end else begin
        fail($sformatf("port %0d: frame of %0d octets without identity (errored %0d)", port, frame.size(), errored));
      end
      return;
    end

    if (frame_port != port) begin
      fail($sformatf("port %0d: frame of port %0d client %0d seq %0d", port, frame_port, client, seq));
      return;
    end
    if (client >= CLIENTS) begin
      fail($sformatf("port %0d: frame names client %0d", port, client));
      return;
    end

    index = -1;
    for (int i = 0; i < pending[port][client].size(); i++) begin
      /* verilator unroll_disable */
      if (pending[port][client][i].seq == seq) begin
        index = i;
        break;
      end
      if (pending[port][client][i].seq > seq) begin
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("port %0d client %0d: seq %0d duplicated or out of order", port, client, seq));
      return;
    end

    for (int i = 0; i < index; i++) begin
      record = pending[port][client].pop_front();
      lost_frames[port]++;
      if (record.fate != FATE_NEVER) begin
        skipped[port][client] = 1'b1;
      end
      if (record.fate == FATE_MUST) begin
        fail($sformatf("port %0d client %0d: seq %0d lost (next seen %0d)", port, client, record.seq, seq));
      end
    end
    record = pending[port][client].pop_front();

    expected = build_frame(port, client, seq, record.length, record.vid, record.bad_fcs);
    compare_length = (frame.size() < expected.size()) ? frame.size() : expected.size();
    for (int i = 0; i < compare_length; i++) begin
      if (frame[i] != expected[i]) begin
        fail($sformatf("port %0d client %0d seq %0d: octet %0d is %02x, expected %02x",
                       port, client, seq, i, frame[i], expected[i]));
        return;
      end
    end

    if (errored) begin
      cut_frames[port]++;
      cut_ids[port].push_back((client << 24) | seq);
      if (record.fate == FATE_MUST && !allow_cut[port]) begin
        fail($sformatf("port %0d client %0d seq %0d: cut after %0d octets", port, client, seq, frame.size()));
      end
      return;
    end

    if (frame.size() != expected.size()) begin
      fail($sformatf("port %0d client %0d seq %0d: %0d octets, expected %0d",
                     port, client, seq, frame.size(), expected.size()));
      return;
    end
    if (record.fate == FATE_NEVER) begin
      fail($sformatf("port %0d client %0d seq %0d: delivered although it must be dropped", port, client, seq));
      return;
    end
    delivered_frames[port]++;
    delivered_client[port][client]++;
    if (skipped[port][client]) begin
      skipped_then_delivered[port][client] = 1'b1;
    end
    delivered_blocks += longint'(frame_blocks(record.length));
  endfunction

  // LANE FRAMES
  function automatic void lane_frame(input int owner, input int start_client, input octets_t frame);
    int frame_port;
    int client;
    int seq;

    lane_frames++;
    if (!fcs_good(frame)) begin
      fail($sformatf("lane: frame of port %0d ends in a terminate with a bad check sequence", owner));
      return;
    end
    if (!frame_identity(frame, frame_port, client, seq)) begin
      fail($sformatf("lane: frame of port %0d without identity", owner));
      return;
    end
    if (frame_port != owner) begin
      fail($sformatf("lane: frame of port %0d in a slot of port %0d", frame_port, owner));
      return;
    end
    if (client != start_client) begin
      fail($sformatf("lane: port %0d frame of client %0d carries index %0d", owner, client, start_client));
      return;
    end
    if (client >= CLIENTS || seq <= lane_last_seq[owner][client]) begin
      fail($sformatf("lane: port %0d client %0d seq %0d after %0d", owner, client, seq, lane_last_seq[owner][client]));
      return;
    end
    lane_last_seq[owner][client] = seq;
    lane_clients[owner].push_back(client);
  endfunction

  // END OF RUN
  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < CLIENT_SLOTS; c++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < pending[p][c].size(); i++) begin
          /* verilator unroll_disable */
          if (pending[p][c][i].fate == FATE_MUST) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic void final_check();
    record_t record;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < CLIENT_SLOTS; c++) begin
        /* verilator unroll_disable */
        while (pending[p][c].size() > 0) begin
          record = pending[p][c].pop_front();
          lost_frames[p]++;
          if (record.fate == FATE_MUST) begin
            fail($sformatf("port %0d client %0d: seq %0d never arrived", p, c, record.seq));
          end
        end
      end
    end
  endfunction

endmodule
