  // CLOSES
  localparam int CLOSE_LENGTH = 200;    // a whole number of data words
  localparam int FILL_LENGTH = 80;      // frame after each far-end case
  localparam int EARLIER_LENGTH = 256;  // frame still being sent when a five-slot case arrives
  localparam int FOLLOW_LENGTH = 944;   // frame at once after a stored frame
  localparam int FAR_SEQ = 32'h1000;

  typedef enum int {
    WANT_WHOLE,
    WANT_CUT,
    WANT_DROPPED_OR_CUT,
    WANT_FREED
  } want_t;

  // FAULT REQUESTS, READ BY THE SOURCES
  int open_frames [PORTS] = '{default: 0};         // frames that end in a data word
  int open_gap [PORTS] = '{default: 0};            // idle words after such a frame
  int start_error_octet [PORTS] = '{default: 0};   // octet of the next start word given an error character
  int fault_ids [PORTS];                           // client and sequence number of the last such frame

  // FAR END STATE
  int          far_seq [PORTS];
  slot_table_t rx_copies [2];
  int          case_ids [PORTS][$];
  int          case_next [PORTS][$];

  // String literals of different lengths in a conditional are padded by the
  // simulator, so labels are chosen through this function.
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic bit arrived(input int port, input int id);
    for (int i = scoreboard.arrivals[port].size() - 1; i >= 0; i--) begin
      /* verilator unroll_disable */
      if (scoreboard.arrivals[port][i].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // One case at a port. The arrivals from index first up to the frame next_id
  // (to the end when next_id is -1) must be the frame id as wanted, and next_id
  // must arrive whole. first moves past them. The result names what went
  // wrong, and is empty when nothing did.
  function automatic string judge_case(input int port, inout int first, input int id, input want_t want,
                                       input int least, input int most, input int next_id);
    int last;
    int count;
    int octets;
    bit errored;
    string problem;
    last = scoreboard.arrivals[port].size();
    if (next_id >= 0) begin
      last = -1;
      for (int i = first; i < scoreboard.arrivals[port].size(); i++) begin
        /* verilator unroll_disable */
        if (scoreboard.arrivals[port][i].id == next_id) begin
          last = i;
          break;
        end
      end
      if (last < 0) begin
        return "the frame after it never arrived";
      end
    end

    count = last - first;
    problem = "";
    if (count > 1) begin
      problem = $sformatf("%0d frames arrived", count);
    end else if (count == 0) begin
      if (want == WANT_WHOLE || want == WANT_CUT) begin
        problem = "not sent";
      end
    end else begin
      octets = scoreboard.arrivals[port][first].octets;
      errored = scoreboard.arrivals[port][first].errored;
      if (scoreboard.arrivals[port][first].id != id) begin
        problem = "another frame arrived";
      end else if (want == WANT_FREED) begin
        problem = $sformatf("sent, %0d octets%s", octets, pick(errored, " and an error word", ""));
      end else if (!errored && want != WANT_WHOLE) begin
        problem = "arrived whole";
      end else if (errored && want == WANT_WHOLE) begin
        problem = $sformatf("cut after %0d octets", octets);
      end else if (errored && (octets < least || octets > most)) begin
        problem = $sformatf("closed after %0d octets, expected %0d to %0d", octets, least, most);
      end
    end
    if (problem == "" && next_id >= 0 && scoreboard.arrivals[port][last].errored) begin
      problem = "the frame after it was cut";
    end
    first = (next_id >= 0) ? last + 1 : last;
    return problem;
  endfunction

  // CLIENT SIDE
  // Each port in the mask sends a frame with its fault request and then a good
  // frame, and the run waits until the good one has reached the far client.
  task automatic send_with_fault(input bit [PORTS-1:0] ports, input real limit_ns);
    real deadline;
    bit waiting;
    set_traffic(ports, '{CLOSE_LENGTH}, 1'b0, 12, 0);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (ports[p]) begin
        traffic_budget[p] = 2;
      end
    end
    enable_traffic(ports, 1'b1);
    deadline = $realtime + limit_ns;
    do begin
      #(100ns);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        if (ports[p] && (traffic_budget[p] > 0 || !arrived(p, fault_ids[p] + 1))) begin
          waiting = 1'b1;
        end
      end
    end while (waiting && $realtime < deadline);
    enable_traffic(ports, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (ports[p]) begin
        traffic_budget[p] = -1;
      end
    end
    #(300ns);
  endtask

  // Port 0's frame ends in a data word followed at once by the next start
  // word, port 1's by one idle word. Both are frames with a bad terminate and
  // no abort.
  task automatic close_unterminated();
    logic [31:0] counts_before [2][3];
    logic [31:0] counts_after [2][3];
    logic [15:0] offsets [3] = '{RX_FCS_ERRORS, RX_ABORTS, RX_FRAMES};
    int first [PORTS];
    int misses;
    string problem;
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        apb_read(port_register(p, offsets[i]), counts_before[p][i]);
      end
      first[p] = scoreboard.arrivals[p].size();
      open_frames[p] = 1;
      open_gap[p] = p;
    end
    send_with_fault(8'h03, 4000.0);

    misses = 0;
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        apb_read(port_register(p, offsets[i]), counts_after[p][i]);
      end
      problem = judge_case(p, first[p], fault_ids[p], WANT_CUT, 0, CLOSE_LENGTH, fault_ids[p] + 1);
      $display("frame ending in data, then %s: %s, RX_FCS_ERRORS +%0d, RX_ABORTS +%0d, RX_FRAMES +%0d",
               pick(p == 0, "a start word", "an idle word"), (problem == "") ? "cut, next frame whole" : problem,
               counts_after[p][0] - counts_before[p][0], counts_after[p][1] - counts_before[p][1], counts_after[p][2] - counts_before[p][2]);
      if (problem != "" || counts_after[p][0] - counts_before[p][0] != 1 || counts_after[p][1] != counts_before[p][1] ||
          counts_after[p][2] - counts_before[p][2] != 1) begin
        misses++;
      end
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of 2 frames ending in data not cut and counted as RX_FCS_ERRORS +1, RX_ABORTS +0",
                                misses));
    end
  endtask

  // Port p - 1 puts an error character in octet p of its start word, in a frame
  // that is otherwise good.
  task automatic close_start_errors();
    logic [31:0] counts_before [PORTS][2];
    logic [31:0] counts_after [PORTS][2];
    int first [PORTS];
    int misses;
    string problem;
    for (int p = 0; p < 7; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, RX_FCS_ERRORS), counts_before[p][0]);
      apb_read(port_register(p, RX_FRAMES), counts_before[p][1]);
      first[p] = scoreboard.arrivals[p].size();
      start_error_octet[p] = p + 1;
    end
    send_with_fault(8'h7F, 4000.0);

    misses = 0;
    for (int p = 0; p < 7; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, RX_FCS_ERRORS), counts_after[p][0]);
      apb_read(port_register(p, RX_FRAMES), counts_after[p][1]);
      problem = judge_case(p, first[p], fault_ids[p], WANT_DROPPED_OR_CUT, 0, CLOSE_LENGTH, fault_ids[p] + 1);
      $display("error character in octet %0d of the start word: %s, RX_FCS_ERRORS +%0d, RX_FRAMES +%0d", p + 1,
               (problem == "") ? "not delivered whole, next frame whole" : problem, counts_after[p][0] - counts_before[p][0],
               counts_after[p][1] - counts_before[p][1]);
      if (problem != "" || counts_after[p][0] - counts_before[p][0] != 1 || counts_after[p][1] - counts_before[p][1] != 1) begin
        misses++;
      end
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of 7 start words with an error character not dropped or cut and counted in RX_FCS_ERRORS",
                                misses));
    end
  endtask

  // FAR END
  // The model transmitter drives the receive lanes with streams that the run
  // writes block by block. Every frame there is of client 0.
  function automatic slot_table_t far_table(input int counts [PORTS]);
    slot_table_t table_value;
    table_value = default_table();
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (s / PORTS >= counts[s % PORTS]) begin
        table_value[s].enable = 1'b0;
      end
    end
    return table_value;
  endfunction

  // A frame, or its first count blocks and a closing block. The result is its
  // client and sequence number.
  function automatic int far_frame(input int port, input int length, input fate_t fate, input int count = 0,
                                   input block_t closer = '0);
    octets_t frame;
    blocks_t blocks;
    blocks_t sent;
    int seq;
    seq = far_seq[port];
    far_seq[port]++;
    frame = build_frame(port, 0, seq, length, UNTAGGED, 1'b0);
    blocks = encode_frame(frame, 0);
    if (count > 0) begin
      sent = {};
      for (int i = 0; i < count; i++) begin
        sent.push_back(blocks[i]);
      end
      sent.push_back(closer);
      blocks = sent;
    end
    lane_model.push_blocks(port, blocks);
    scoreboard.note_sent(port, 0, seq, length, UNTAGGED, 1'b0, fate);
    return seq;
  endfunction

  function automatic void far_idle(input int port, input int count);
    blocks_t blocks;
    blocks = {};
    for (int i = 0; i < count; i++) begin
      blocks.push_back(idle_block());
    end
    lane_model.push_blocks(port, blocks);
  endfunction

  // The stream is pushed and sent in whole slot words, so its length modulo
  // four gives the position of the next block in its slot word.
  function automatic void far_pad(input int port);
    far_idle(port, (BLOCKS_PER_LINE - lane_model.backlog(port) % BLOCKS_PER_LINE) % BLOCKS_PER_LINE);
  endfunction

  // The receive standby copy takes the table, and the far end names that copy
  // from its next marker on.
  task automatic far_switch(input slot_table_t table_value);
    bit standby;
    int changed;
    standby = !lane_model.copy;
    changed = -1;
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (rx_copies[standby][s] != table_value[s]) begin
        apb_write(REG_RX_STANDBY + 16'(4 * s), table_register(table_value[s]));
        changed = s;
      end
    end
    rx_copies[standby] = table_value;
    lane_model.standby_value = table_value;
    lane_model.switch_pending = 1'b1;
    while (lane_model.switch_pending) begin
      #(10ns);
    end
    #(200ns);
    expect_register(REG_TABLE_SWITCH, 32'h0000_0008, {28'd0, standby, 3'd0});
    if (changed >= 0) begin
      expect_register(REG_RX_ACTIVE + 16'(4 * changed), 32'h0000_0107, table_register(table_value[changed]));
    end
  endtask

  // Frames on the far end may be cut or freed, and each case judges its own.
  task automatic far_end_start();
    rx_copies[0] = default_table();
    rx_copies[1] = default_table();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      far_seq[p] = FAR_SEQ;
    end
    scoreboard.disturb('1);
    lane_model.scripted = 1'b1;
    lane_model.rounds = TUNED_ROUNDS;
    lane_model.copy = 1'b0;
    far_end = 1'b1;
    lane_model.enable = 1'b1;
    #(1us);
    wait_deskew(20000.0);
    expect_register(REG_TABLE_SWITCH, 32'h0000_0008, 32'd0);
  endtask

  // Until the far end has sent every block and each port's frame of last_ids
  // has arrived
  task automatic far_wait(input int last_ids [PORTS], input real limit_ns);
    real deadline;
    bit waiting;
    deadline = $realtime + 40000.0;
    do begin
      #(100ns);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        waiting |= lane_model.backlog(p) > 0;
      end
    end while (waiting && $realtime < deadline);
    if (waiting) begin
      scoreboard.fail("far end still holds blocks after 40 us");
    end
    deadline = $realtime + limit_ns;
    do begin
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        if (last_ids[p] >= 0 && !arrived(p, last_ids[p])) begin
          waiting = 1'b1;
        end
      end
      if (waiting) begin
        #(100ns);
      end
    end while (waiting && $realtime < deadline);
    #(300ns);
  endtask

  // STORED FRAMES AT THE QUOTA
  // Ports 0 to 4 keep one slot each and take one frame each, the longest of 60
  // to 64 lines (32 octets a line less 9). A frame of 64 lines is closed in
  // error when its 64th line comes. The quota leaves it 63 lines, the last of
  // which ends in the error block, so the client gets the 1,976 octets of the
  // first 62 lines and at most three data blocks of the 63rd.
  task automatic close_stored_lengths();
    int counts [PORTS] = '{1, 1, 1, 1, 1, 5, 5, 5};
    int ids [PORTS];
    int first [PORTS];
    int lines;
    int misses;
    string problem;
    far_switch(far_table(counts));
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      ids[p] = -1;
      if (p < 5) begin
        lines = 60 + p;
        first[p] = scoreboard.arrivals[p].size();
        ids[p] = far_frame(p, 32 * lines - 9, (lines < EGR_QUOTA) ? FATE_MUST : FATE_NEVER);
        far_pad(p);
      end
    end
    far_wait(ids, 6000.0);

    misses = 0;
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      lines = 60 + p;
      problem = judge_case(p, first[p], ids[p], (lines < EGR_QUOTA) ? WANT_WHOLE : WANT_CUT,
                           24 + 32 * (EGR_QUOTA - 3), 24 + 32 * (EGR_QUOTA - 3) + 24, -1);
      $display("stored frame of %0d lines (%0d octets) on a one-slot port: %s", lines, 32 * lines - 9,
               (problem == "") ? pick(lines < EGR_QUOTA, "whole", "closed in error at its 64th line") : problem);
      if (problem != "") begin
        misses++;
      end
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of 5 frames of 60 to 64 lines on one-slot ports not stored whole or closed at the 64th line",
                                misses));
    end
  endtask

  // FRAMES AFTER A STORED FRAME
  // Each case is a stored frame of 61 to 63 lines (32 octets a line less 9)
  // from block 0 to 3 of a slot word, and at once a FOLLOW_LENGTH frame. From
  // block 0 the next start comes at block 0 of the port's next slot word, and
  // from blocks 1 to 3 in the terminate's own word. The cases go to the ports
  // in turn. Every frame must arrive whole, and CLOSED_PACKETS stays.
  function automatic string seen_words(input int port, input int block_index);
    int word;
    word = block_index / BLOCKS_PER_LINE;
    if (word + 1 >= lane_model.sent_words[port].size()) begin
      return "not sent";
    end
    return {"[", lane_model.sent_words[port][word], "] [", lane_model.sent_words[port][word + 1], "]"};
  endfunction

  function automatic int slot_count(input int port);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (rx_copies[lane_model.copy][s].enable && int'(rx_copies[lane_model.copy][s].owner) == port) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic close_after_stored(input int ports [$], input int offsets [$]);
    int last_ids [PORTS];
    int first [PORTS];
    int case_port [$];
    int case_lines [$];
    int case_offset [$];
    int case_first [$];
    int case_terminate [$];
    int port;
    int lines;
    int offset;
    int id;
    int terminate_block;
    int misses;
    int missed_alignments;
    bit same_word;
    bit aligned;
    logic [31:0] closed_before;
    logic [31:0] closed_after;
    string words;
    string expected_words;
    string problem;
    apb_read(REG_CLOSED_PACKETS, closed_before);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      first[p] = scoreboard.arrivals[p].size();
      last_ids[p] = -1;
    end

    for (int k = 0; k < 3 * offsets.size(); k++) begin
      /* verilator unroll_disable */
      port = ports[k % ports.size()];
      lines = EGR_QUOTA - 3 + k / offsets.size();
      offset = offsets[k % offsets.size()];
      far_idle(port, offset);
      case_terminate.push_back(lane_model.pushed[port] + BLOCKS_PER_LINE * lines - 1);
      id = far_frame(port, 32 * lines - 9, FATE_MUST);
      case_first.push_back(id);
      last_ids[port] = far_frame(port, FOLLOW_LENGTH, FATE_MAY);
      far_pad(port);
      case_port.push_back(port);
      case_lines.push_back(lines);
      case_offset.push_back(offset);
    end
    far_wait(last_ids, 6000.0);
    apb_read(REG_CLOSED_PACKETS, closed_after);

    misses = 0;
    missed_alignments = 0;
    for (int k = 0; k < case_port.size(); k++) begin
      /* verilator unroll_disable */
      port = case_port[k];
      same_word = case_offset[k] != 0;
      words = seen_words(port, case_terminate[k]);
      terminate_block = (case_offset[k] + BLOCKS_PER_LINE - 1) % BLOCKS_PER_LINE;
      expected_words = "";
      for (int b = 0; b < 2 * BLOCKS_PER_LINE; b++) begin
        /* verilator unroll_disable */
        if (b == BLOCKS_PER_LINE) begin
          expected_words = {expected_words, "] ["};
        end
        expected_words = {expected_words, pick(b == terminate_block, "T", pick(b == terminate_block + 1, "S", "D"))};
      end
      expected_words = {"[", expected_words, "]"};
      aligned = words == expected_words;
      problem = "";

      // Arrivals are matched in order, and a lost frame leaves its place to the next case.
      for (int i = 0; i < 2; i++) begin
        /* verilator unroll_disable */
        id = case_first[k] + i;
        if (first[port] >= scoreboard.arrivals[port].size() || scoreboard.arrivals[port][first[port]].id != id) begin
          problem = {problem, pick(problem == "", "", ", "), pick(i == 0, "stored frame lost", "next frame lost")};
        end else begin
          if (scoreboard.arrivals[port][first[port]].errored) begin
            problem = {problem, pick(problem == "", "", ", "),
                       $sformatf("%s cut after %0d octets", pick(i == 0, "stored frame", "next frame"),
                                 scoreboard.arrivals[port][first[port]].octets)};
          end
          first[port]++;
        end
      end
      if (!aligned) begin
        missed_alignments++;
        problem = {problem, pick(problem == "", "", ", "), "alignment not reached, expected ", expected_words};
      end
      if (problem != "") begin
        misses++;
      end
      $display("port %0d, %0d slot%s, stored frame of %0d lines from block %0d, next start %s, terminate word and next %s: %s",
               port, slot_count(port), pick(slot_count(port) == 1, "", "s"), case_lines[k], case_offset[k],
               pick(same_word, "in the same word", "in the next word"), words,
               (problem == "") ? "both whole" : problem);
    end
    $display("CLOSED_PACKETS +%0d over the frames after stored frames", closed_after - closed_before);
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of %0d stored frames of 61 to 63 lines and the frames at once after them not all delivered whole (%0d alignments not reached)",
                                misses, case_port.size(), missed_alignments));
    end
    if (closed_after != closed_before) begin
      scoreboard.fail($sformatf("CLOSED_PACKETS +%0d over stored frames and the frames after them, expected +0",
                                closed_after - closed_before));
    end
  endtask

  // EARLY CLOSES
  // Ports 0 to 4 keep one to four slots and take a start block and n - 1 data
  // blocks, closed by an idle or an error block, then an 80-octet frame. Every
  // such packet must reach the client ending in an error word. Ports 5 and 6
  // keep five slots and take m blocks closed by an error block, port 5 after
  // an idle spell and port 6 right after a frame that it is still sending. The
  // packet is queued in the lane word after its start word, so it must be sent
  // when the error block comes later than that (its start block and m add up to
  // 8 or more) and freed when it comes in that word.
  task automatic close_early();
    int counts [PORTS] = '{1, 2, 3, 4, 1, 5, 5, 5};
    int last_ids [PORTS];
    int first [PORTS];
    int id;
    int next_id;
    int earlier_id;
    int misses;
    int cases;
    bit idle_close;
    string problem;
    string marks;
    far_switch(far_table(counts));
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      first[p] = scoreboard.arrivals[p].size();
      case_ids[p] = {};
      case_next[p] = {};
      last_ids[p] = -1;
    end

    // slow ports
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      for (int n = 1; n <= 8; n++) begin
        /* verilator unroll_disable */
        for (int start = 0; start < BLOCKS_PER_LINE; start++) begin
          /* verilator unroll_disable */
          idle_close = (n + start + ((p == 2 || p == 4) ? 1 : 0)) % 2 == 0;
          far_idle(p, start);
          id = far_frame(p, CLOSE_LENGTH, FATE_NEVER, n, idle_close ? idle_block() : error_block());
          next_id = far_frame(p, FILL_LENGTH, FATE_MUST);
          far_pad(p);
          case_ids[p].push_back((n >= 3) ? id : -1);
          case_next[p].push_back(next_id);
          last_ids[p] = next_id;
        end
      end
    end

    // five-slot ports, idle and busy
    earlier_id = far_frame(6, EARLIER_LENGTH, FATE_MUST);
    far_pad(6);
    for (int m = 4; m <= 12; m++) begin
      /* verilator unroll_disable */
      for (int start = 0; start < BLOCKS_PER_LINE; start++) begin
        /* verilator unroll_disable */
        far_idle(5, 32 + start);
        id = far_frame(5, CLOSE_LENGTH, FATE_NEVER, m, error_block());
        next_id = far_frame(5, FILL_LENGTH, FATE_MUST);
        far_pad(5);
        case_ids[5].push_back(id);
        case_next[5].push_back(next_id);
        last_ids[5] = next_id;

        far_idle(6, start);
        id = far_frame(6, CLOSE_LENGTH, FATE_NEVER, m, error_block());
        next_id = far_frame(6, EARLIER_LENGTH, FATE_MUST);
        far_pad(6);
        case_ids[6].push_back(id);
        case_next[6].push_back(next_id);
        last_ids[6] = next_id;
      end
    end
    far_wait(last_ids, 6000.0);

    misses = 0;
    cases = 0;
    for (int p = 0; p < 5; p++) begin
      /* verilator unroll_disable */
      marks = "";
      for (int k = 0; k < case_ids[p].size(); k++) begin
        /* verilator unroll_disable */
        idle_close = (k / 4 + 1 + k % 4 + ((p == 2 || p == 4) ? 1 : 0)) % 2 == 0;
        problem = judge_case(p, first[p], case_ids[p][k], WANT_CUT, 0, 8 * (k / 4), case_next[p][k]);
        cases++;
        if (problem != "") begin
          misses++;
          $display("port %0d, %0d slot%s, %0d block%s from block %0d of a slot word, %s block: %s", p, counts[p],
                   pick(counts[p] == 1, "", "s"), k / 4 + 1, pick(k < 4, "", "s"), k % 4, pick(idle_close, "idle", "error"),
                   problem);
        end
        if (k % 4 == 0) begin
          marks = {marks, $sformatf(" n=%0d ", k / 4 + 1)};
        end
        marks = {marks, pick(problem == "", pick(idle_close, "i", "e"), pick(idle_close, "I", "E"))};
      end
      $display("port %0d, %0d slot%s, closes at starts 0 to 3 (capital where not sent):%s", p, counts[p],
               pick(counts[p] == 1, "", "s"), marks);
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of %0d packets closed early on ports with one to four slots not sent ending in an error word",
                                misses, cases));
    end

    misses = 0;
    cases = 0;
    problem = judge_case(6, first[6], -2, WANT_FREED, 0, 0, earlier_id);
    if (problem != "") begin
      misses++;
      $display("port 6, five slots, first frame: %s", problem);
    end
    for (int p = 5; p < 7; p++) begin
      /* verilator unroll_disable */
      marks = "";
      for (int k = 0; k < case_ids[p].size(); k++) begin
        /* verilator unroll_disable */
        problem = judge_case(p, first[p], case_ids[p][k], (k / 4 + 4 + k % 4 >= 2 * BLOCKS_PER_LINE) ? WANT_CUT : WANT_FREED,
                             0, 8 * (k / 4 + 3), case_next[p][k]);
        cases++;
        if (problem != "") begin
          misses++;
          $display("port %0d, five slots, %s, %0d blocks from block %0d of a slot word, error block: %s", p,
                   pick(p == 5, "idle", "busy"), k / 4 + 4, k % 4, problem);
        end
        if (k % 4 == 0) begin
          marks = {marks, $sformatf(" m=%0d ", k / 4 + 4)};
        end
        marks = {marks, pick(problem == "", ".", "X")};
      end
      $display("port %0d, five slots, %s, error closes at starts 0 to 3 (X where wrong):%s", p,
               pick(p == 5, "idle", "busy"), marks);
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of %0d packets closed on five-slot ports not sent once queued in the lane word after their start, or not freed when closed by then",
                                misses, cases));
    end
  endtask

  // BLOCKS DROPPED AFTER A QUOTA CLOSE
  // Ports 0 to 3 keep one to four slots and take one frame of 64 to 66 lines
  // each, in turn, so that DROPPED_BLOCKS can be read for each. A stored
  // frame keeps 63 lines, and the error block takes the place of its block
  // 251, so every block from 252 up, terminate included, is dropped outside a
  // packet. The starts at blocks 0, 3, 2 and 1 of a slot word put the close
  // at blocks 3, 2, 1 and 0.
  task automatic close_quota_drops();
    int lengths [BLOCKS_PER_LINE] = '{2035, 2050, 2090, 2031};
    int ids [PORTS];
    int first;
    int offset;
    int kept;
    int expected;
    int close_block;
    int misses;
    int close_index;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    string problem;
    string words;
    string summary;
    int word;
    kept = BLOCKS_PER_LINE * (EGR_QUOTA - 1);
    misses = 0;
    summary = "";
    for (int p = 0; p < BLOCKS_PER_LINE; p++) begin
      /* verilator unroll_disable */
      for (int q = 0; q < PORTS; q++) begin
        /* verilator unroll_disable */
        ids[q] = -1;
      end
      first = scoreboard.arrivals[p].size();
      offset = (BLOCKS_PER_LINE - p) % BLOCKS_PER_LINE;
      expected = frame_blocks(lengths[p]) - kept;
      apb_read(REG_DROPPED_BLOCKS, dropped_before);
      far_idle(p, offset);
      close_index = lane_model.pushed[p] + kept - 1;
      ids[p] = far_frame(p, lengths[p], FATE_NEVER);
      far_pad(p);
      far_wait(ids, 6000.0);
      apb_read(REG_DROPPED_BLOCKS, dropped_after);

      close_block = close_index % BLOCKS_PER_LINE;
      word = close_index / BLOCKS_PER_LINE;
      words = (word < lane_model.sent_words[p].size()) ? lane_model.sent_words[p][word] : "not sent";
      problem = judge_case(p, first, ids[p], WANT_CUT, 24 + 32 * (EGR_QUOTA - 3), 24 + 32 * (EGR_QUOTA - 3) + 24, -1);
      if (problem != "" || dropped_after - dropped_before != expected) begin
        misses++;
      end
      $display("port %0d, %0d slot%s, frame of %0d lines (%0d octets), close at block %0d of lane word [%s]: %s, DROPPED_BLOCKS +%0d, expected +%0d",
               p, p + 1, pick(p == 0, "", "s"), frame_lines(lengths[p]), lengths[p], close_block, words,
               (problem == "") ? "closed in error" : problem, dropped_after - dropped_before, expected);
      summary = {summary, $sformatf(" %0d at block %0d", int'(dropped_after - dropped_before) - expected, close_block)};
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of 4 quota closes not closed in error with every dropped block counted (DROPPED_BLOCKS off by%s)",
                                misses, summary));
    end
  endtask

  task automatic run_closes();
    logic [31:0] value;
    int one_slot_ports [$] = {0, 1, 2, 3, 4};
    int every_offset [$] = {0, 1, 2, 3};
    int four_slot_port [$] = {3};
    int word_start [$] = {0};
    nominal_clocks();
    power_on_reset();
    wait_init();
    set_marker_rounds(TUNED_ROUNDS);
    close_unterminated();
    close_start_errors();

    far_end_start();
    close_stored_lengths();
    close_after_stored(one_slot_ports, every_offset);
    close_early();
    close_after_stored(four_slot_port, word_start);
    close_quota_drops();
    switch_cases();
    crowded_switch_cases();
    scoreboard.settle('1);
    expect_free_lines();
    apb_read(REG_CLOSED_PACKETS, value);
    $display("CLOSED_PACKETS %0d", value);
  endtask
