  // STORED FRAME ACROSS A TABLE SWITCH
  localparam int SWITCH_PORT = 0;

  // CASE TRACE
  bit     trace_on = 1'b0;
  int     trace_word [PORTS];          // port word that holds the stored frame's terminate, -2 for none
  int     trace_places [PORTS][2];     // lane word of that word and of the next, counted from the marker

  function automatic slot_table_t single_slot_table(input int slot);
    slot_table_t table_value;
    table_value = default_table();
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (int'(table_value[s].owner) == SWITCH_PORT) begin
        table_value[s].enable = 1'b0;
      end
    end
    table_value[slot] = '{enable: 1'b1, owner: 3'(SWITCH_PORT)};
    return table_value;
  endfunction

  // The receive standby copy is written ahead of the switch, so that the switch
  // itself can be requested within one marker period.
  task automatic far_stage(input slot_table_t table_value);
    bit standby;
    standby = !lane_model.copy;
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (rx_copies[standby][s] != table_value[s]) begin
        apb_write(REG_RX_STANDBY + 16'(4 * s), table_register(table_value[s]));
      end
    end
    rx_copies[standby] = table_value;
  endtask

  // Until the far end's next word to send is this one of its marker period
  task automatic far_word_wait(input int word);
    do begin
      @(negedge tx_clk);
    end while (lane_model.word_index != word);
  endtask

  function automatic void trace_clear();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      trace_word[p] = -2;
      trace_places[p] = '{-1, -1};
    end
  endfunction

  task automatic trace_lane_words();
    int seen [PORTS];
    int place;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      seen[p] = lane_model.sent_words[p].size();
    end
    while (trace_on) begin
      @(negedge tx_clk);
      place = (lane_model.word_index == 0) ? SLOTS_PER_LANE * lane_model.rounds : lane_model.word_index - 1;
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        while (seen[p] < lane_model.sent_words[p].size()) begin
          if (seen[p] == trace_word[p]) begin
            trace_places[p][0] = place;
          end else if (seen[p] == trace_word[p] + 1) begin
            trace_places[p][1] = place;
          end
          seen[p]++;
        end
      end
    end
  endtask

  // One case. The stored frame is pushed so that its terminate falls in the
  // port's last word before a marker, and the switch is requested in that
  // marker period. The frame of FOLLOW_LENGTH comes at once and a FILL_LENGTH
  // frame closes the case.
  task automatic switch_case(input int old_slot, input int new_slot, input int lines, input int offset,
                             output string report, output string problem);
    int words;
    int first_round;
    int periods;
    int first;
    int ids [3];
    int last_ids [PORTS];
    int terminate_block;
    string seen;
    string expected_words;
    logic [31:0] closed_before;
    logic [31:0] closed_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    string names [3] = '{"stored frame", "next frame", "frame after them"};

    far_switch(single_slot_table(old_slot));
    far_stage(single_slot_table(new_slot));
    apb_read(REG_CLOSED_PACKETS, closed_before);
    apb_read(REG_DROPPED_BLOCKS, dropped_before);
    first = scoreboard.arrivals[SWITCH_PORT].size();

    // first word of the case in the round that puts the terminate in the last one
    words = lines + ((offset != 0) ? 1 : 0);
    first_round = (lane_model.rounds - words % lane_model.rounds) % lane_model.rounds;
    periods = (words + first_round) / lane_model.rounds - 1;
    far_word_wait(SLOTS_PER_LANE * first_round + 5);

    terminate_block = lane_model.pushed[SWITCH_PORT] + offset + BLOCKS_PER_LINE * lines - 1;
    trace_clear();
    trace_word[SWITCH_PORT] = terminate_block / BLOCKS_PER_LINE;
    trace_on = 1'b1;
    fork
      trace_lane_words();
    join_none

    far_idle(SWITCH_PORT, offset);
    ids[0] = far_frame(SWITCH_PORT, 32 * lines - 9, FATE_MUST);
    ids[1] = far_frame(SWITCH_PORT, FOLLOW_LENGTH, FATE_MAY);
    ids[2] = far_frame(SWITCH_PORT, FILL_LENGTH, FATE_MUST);
    far_pad(SWITCH_PORT);

    repeat (periods) begin
      far_word_wait(1);
    end
    far_switch(single_slot_table(new_slot));
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      last_ids[p] = (p == SWITCH_PORT) ? ids[2] : -1;
    end
    far_wait(last_ids, 4000.0);
    trace_on = 1'b0;
    #(20ns);
    apb_read(REG_CLOSED_PACKETS, closed_after);
    apb_read(REG_DROPPED_BLOCKS, dropped_after);

    // arrivals in order, a lost frame leaving its place to the next
    problem = "";
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      if (first >= scoreboard.arrivals[SWITCH_PORT].size() || scoreboard.arrivals[SWITCH_PORT][first].id != ids[i]) begin
        problem = {problem, pick(problem == "", "", ", "), names[i], " lost"};
      end else begin
        if (scoreboard.arrivals[SWITCH_PORT][first].errored) begin
          problem = {problem, pick(problem == "", "", ", "),
                     $sformatf("%s cut after %0d octets", names[i], scoreboard.arrivals[SWITCH_PORT][first].octets)};
        end
        first++;
      end
    end
    if (closed_after != closed_before || dropped_after != dropped_before) begin
      problem = {problem, pick(problem == "", "", ", "), $sformatf("CLOSED_PACKETS +%0d, DROPPED_BLOCKS +%0d",
                                                                  closed_after - closed_before,
                                                                  dropped_after - dropped_before)};
    end

    // the lane words that the case was aimed at
    seen = seen_words(SWITCH_PORT, terminate_block);
    expected_words = "";
    for (int b = 0; b < 2 * BLOCKS_PER_LINE; b++) begin
      /* verilator unroll_disable */
      if (b == BLOCKS_PER_LINE) begin
        expected_words = {expected_words, "] ["};
      end
      expected_words = {expected_words, pick(b == terminate_block % BLOCKS_PER_LINE, "T",
                                             pick(b == terminate_block % BLOCKS_PER_LINE + 1, "S", "D"))};
    end
    expected_words = {"[", expected_words, "]"};
    if (seen != expected_words || trace_places[SWITCH_PORT][0] != SLOTS_PER_LANE * lane_model.rounds ||
        trace_places[SWITCH_PORT][1] != 1) begin
      problem = {problem, pick(problem == "", "", ", "), "alignment not reached"};
    end

    report = $sformatf("slot %0d then slot %0d, stored frame of %0d lines from block %0d, next start %s, words %s at lane words %0d and %0d of their periods",
                       old_slot, new_slot, lines, offset, pick(offset != 0, "in the terminate's word", "in the next word"),
                       seen, trace_places[SWITCH_PORT][0], trace_places[SWITCH_PORT][1]);
    report = {report, ": ", pick(problem == "", "every frame whole", problem)};
  endtask

  // Port 0 owns one slot at calendar position 19, in lane 1 (slot 39) or lane 0
  // (slot 19), and a table switch at the next marker moves it to slot 0 or slot
  // 20. Its next word then comes within a few core cycles of the word that ends
  // a stored frame. Frames of 63 lines are run from both old slots at every
  // start block. Frames of 61 and 62 lines are run from slot 39, the shortest
  // gap, with the next start opening the next word or in block 1 of the
  // terminate's word. Every frame must arrive whole, and CLOSED_PACKETS and
  // DROPPED_BLOCKS must stay.
  task automatic switch_cases();
    int old_slots [2] = '{39, 19};
    int new_slots [2] = '{0, 20};
    string report;
    string problem;
    int misses;
    int cases;
    misses = 0;
    cases = 0;
    for (int lines = EGR_QUOTA - 3; lines < EGR_QUOTA; lines++) begin
      /* verilator unroll_disable */
      foreach (old_slots[i]) begin
        foreach (new_slots[j]) begin
          for (int offset = 0; offset < BLOCKS_PER_LINE; offset++) begin
            /* verilator unroll_disable */
            if (lines == EGR_QUOTA - 1 || (old_slots[i] == 39 && offset < 2)) begin
              switch_case(old_slots[i], new_slots[j], lines, offset, report, problem);
              $display("%s", report);
              cases++;
              if (problem != "") begin
                misses++;
              end
            end
          end
        end
      end
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of %0d cases of a stored frame of 61 to 63 lines and the frames after it across a table switch lost or cut a frame or counted a close",
                                misses, cases));
    end
  endtask

  // STORED FRAMES OF EVERY PORT ACROSS A TABLE SWITCH
  localparam int CROWDED_ROUNDS = 232;            // least marker period for line rate
  localparam int CROWDED_FOLLOW_LENGTH = 891;     // 113 blocks
  localparam int FOUR_SLOT_ROUNDS = 16;           // rounds that carry 63 slot words on four slots

  // Seven ports keep four slots five positions apart, three on lane 0 from
  // positions 1 to 3 and four on lane 1 from positions 0 to 3, and the
  // remaining port keeps the one slot given.
  function automatic slot_table_t crowded_table(input int single_port, input int single_slot);
    slot_table_t table_value;
    int first;
    int next;
    table_value = default_table();
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      table_value[s].enable = 1'b0;
    end
    next = 0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (p != single_port) begin
        first = (next < 3) ? next + 1 : SLOTS_PER_LANE + next - 3;
        for (int r = 0; r < 4; r++) begin
          /* verilator unroll_disable */
          table_value[first + 5 * r] = '{enable: 1'b1, owner: 3'(p)};
        end
        next++;
      end
    end
    table_value[single_slot] = '{enable: 1'b1, owner: 3'(single_port)};
    return table_value;
  endfunction

  // Calendar positions of a port's first and last slots
  function automatic void slot_span(input slot_table_t table_value, input int port, output int first, output int last);
    int position;
    first = -1;
    last = -1;
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (table_value[s].enable && int'(table_value[s].owner) == port) begin
        position = s % SLOTS_PER_LANE;
        if (first < 0 || position < first) begin
          first = position;
        end
        if (position > last) begin
          last = position;
        end
      end
    end
  endfunction

  // Block kinds of the terminate's slot word and of the next, with the next
  // start right after the terminate
  function automatic string aimed_words(input int terminate_block);
    string words;
    int terminate;
    terminate = terminate_block % BLOCKS_PER_LINE;
    words = "";
    for (int b = 0; b < 2 * BLOCKS_PER_LINE; b++) begin
      /* verilator unroll_disable */
      if (b == BLOCKS_PER_LINE) begin
        words = {words, "] ["};
      end
      words = {words, pick(b == terminate, "T", pick(b == terminate + 1, "S", "D"))};
    end
    return {"[", words, "]"};
  endfunction

  // The far end stretches the period in progress to the new length, and the
  // design takes the register write well within that period.
  task automatic far_marker_rounds(input int rounds);
    far_word_wait(1);
    lane_model.rounds = rounds;
    set_marker_rounds(rounds);
  endtask

  // One case. The one-slot port has slot 19 until the marker and slot 0 from
  // it on. Its stored frame of the given lines, from block offset of a slot
  // word, ends in the period's last word, and a CROWDED_FOLLOW_LENGTH frame and
  // a FILL_LENGTH frame come at once. Every other port ends a stored frame of
  // 249 to 252 blocks in its last slot of the same round, and a
  // CROWDED_FOLLOW_LENGTH frame follows at once. EGRESS_FREE is read from
  // eight rounds before the marker to two rounds after it.
  task automatic crowded_switch_case(input int port, input int lines, input int offset,
                                     output string report, output string problem);
    slot_table_t old_table;
    slot_table_t new_table;
    int rounds;
    int words;
    int blocks;
    int next;
    int old_first;
    int old_last;
    int new_first;
    int new_last;
    int least_free;
    int first [PORTS];
    int ids [PORTS][$];
    int last_ids [PORTS];
    int terminate_block [PORTS];
    bit standby;
    string missed;
    logic [31:0] free;
    logic [31:0] closed_before;
    logic [31:0] closed_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    string names [3] = '{"stored frame", "next frame", "frame after them"};

    old_table = crowded_table(port, SLOTS_PER_LANE - 1);
    new_table = crowded_table(port, 0);
    if (!table_accepted(old_table) || !table_accepted(new_table)) begin
      scoreboard.fail($sformatf("a table of the case of port %0d fails the transmitter's check", port));
    end
    far_switch(old_table);
    far_stage(new_table);
    apb_read(REG_CLOSED_PACKETS, closed_before);
    apb_read(REG_DROPPED_BLOCKS, dropped_before);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      first[p] = scoreboard.arrivals[p].size();
      ids[p] = {};
    end
    rounds = lane_model.rounds;

    // one-slot port
    words = lines + ((offset != 0) ? 1 : 0);
    far_word_wait(SLOTS_PER_LANE * (rounds - words) + 5);
    far_idle(port, offset);
    terminate_block[port] = lane_model.pushed[port] + BLOCKS_PER_LINE * lines - 1;
    ids[port].push_back(far_frame(port, 8 * (BLOCKS_PER_LINE * lines - 2), FATE_MUST));
    ids[port].push_back(far_frame(port, CROWDED_FOLLOW_LENGTH, FATE_MAY));
    ids[port].push_back(far_frame(port, FILL_LENGTH, FATE_MUST));
    far_pad(port);

    // four-slot ports
    far_word_wait(SLOTS_PER_LANE * (rounds - FOUR_SLOT_ROUNDS) + 5);
    next = 0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (p != port) begin
        blocks = BLOCKS_PER_LINE * (EGR_QUOTA - 1) - 3 + next % BLOCKS_PER_LINE;
        terminate_block[p] = lane_model.pushed[p] + blocks - 1;
        ids[p].push_back(far_frame(p, 8 * (blocks - 2), FATE_MUST));
        ids[p].push_back(far_frame(p, CROWDED_FOLLOW_LENGTH, FATE_MAY));
        far_pad(p);
        next++;
      end
    end
    trace_clear();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      trace_word[p] = terminate_block[p] / BLOCKS_PER_LINE;
    end
    trace_on = 1'b1;
    fork
      trace_lane_words();
    join_none

    // switch at the next marker
    far_word_wait(SLOTS_PER_LANE * (rounds - 8) + 1);
    standby = !lane_model.copy;
    lane_model.standby_value = new_table;
    lane_model.switch_pending = 1'b1;
    least_free = EGR_LINES;
    do begin
      apb_read(REG_EGRESS_FREE, free);
      if (int'(free) < least_free) begin
        least_free = int'(free);
      end
    end while (lane_model.switch_pending || lane_model.word_index <= 2 * SLOTS_PER_LANE);
    expect_register(REG_TABLE_SWITCH, 32'h0000_0008, {28'd0, standby, 3'd0});

    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      last_ids[p] = ids[p][$];
    end
    far_wait(last_ids, 4000.0);
    trace_on = 1'b0;
    #(20ns);
    apb_read(REG_CLOSED_PACKETS, closed_after);
    apb_read(REG_DROPPED_BLOCKS, dropped_after);

    // arrivals in order
    problem = "";
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < ids[p].size(); i++) begin
        /* verilator unroll_disable */
        if (first[p] >= scoreboard.arrivals[p].size() || scoreboard.arrivals[p][first[p]].id != ids[p][i]) begin
          problem = {problem, pick(problem == "", "", ", "), $sformatf("port %0d %s lost", p, names[i])};
        end else begin
          if (scoreboard.arrivals[p][first[p]].errored) begin
            problem = {problem, pick(problem == "", "", ", "),
                       $sformatf("port %0d %s cut after %0d octets", p, names[i], scoreboard.arrivals[p][first[p]].octets)};
          end
          first[p]++;
        end
      end
    end
    if (closed_after != closed_before || dropped_after != dropped_before) begin
      problem = {problem, pick(problem == "", "", ", "), $sformatf("CLOSED_PACKETS +%0d, DROPPED_BLOCKS +%0d",
                                                                  closed_after - closed_before,
                                                                  dropped_after - dropped_before)};
    end

    // lane words aimed at
    missed = "";
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      slot_span(old_table, p, old_first, old_last);
      slot_span(new_table, p, new_first, new_last);
      if (seen_words(p, terminate_block[p]) != aimed_words(terminate_block[p]) ||
          trace_places[p][0] != SLOTS_PER_LANE * (rounds - 1) + old_last + 1 || trace_places[p][1] != new_first + 1) begin
        missed = {missed, $sformatf(" %0d", p)};
      end
    end
    if (missed != "") begin
      problem = {problem, pick(problem == "", "", ", "), "alignment not reached at port", missed};
    end

    report = $sformatf("port %0d from slot %0d to slot 0 among seven four-slot ports at 63 lines, stored frame of %0d lines from block %0d, next start %s, words %s at lane words %0d and %0d of their periods, least EGRESS_FREE read %0d",
                       port, SLOTS_PER_LANE - 1, lines, offset, pick(offset != 0, "in the terminate's word", "in the next word"),
                       seen_words(port, terminate_block[port]), trace_places[port][0], trace_places[port][1], least_free);
    report = {report, ": ", pick(problem == "", "every frame whole", problem)};
  endtask

  // Ports 6, 0 and 4 in turn keep one slot, slot 19 until a table switch and
  // slot 0 from its marker on, with MARKER_ROUNDS at 232. The seven other ports
  // end stored frames of 63 lines in the same round as the one-slot port's
  // stored frame, so the egress buffer is nearly full when that frame ends in
  // the period's last word, a few core cycles ahead of its next slot word.
  // Frames of 63 lines are run at every start block on port 6 and from blocks
  // 0 and 1 on ports 0 and 4, and frames of 61 and 62 lines from block 1 on
  // port 6. Every frame of every port must arrive whole, and CLOSED_PACKETS
  // and DROPPED_BLOCKS must stay.
  task automatic crowded_switch_cases();
    int ports [10] = '{6, 6, 6, 6, 6, 6, 0, 0, 4, 4};
    int lines [10] = '{63, 63, 63, 63, 62, 61, 63, 63, 63, 63};
    int offsets [10] = '{1, 0, 2, 3, 1, 1, 1, 0, 1, 0};
    string report;
    string problem;
    int misses;
    misses = 0;
    far_marker_rounds(CROWDED_ROUNDS);
    foreach (ports[k]) begin
      crowded_switch_case(ports[k], lines[k], offsets[k], report, problem);
      $display("%s", report);
      if (problem != "") begin
        misses++;
      end
    end
    if (misses > 0) begin
      scoreboard.fail($sformatf("%0d of %0d cases of a one-slot port's stored frame across a table switch, with seven ports at 63 stored lines, lost or cut a frame or counted a close",
                                misses, $size(ports)));
    end
  endtask

  task automatic run_quota_switch();
    logic [31:0] value;
    nominal_clocks();
    power_on_reset();
    wait_init();
    set_marker_rounds(TUNED_ROUNDS);
    far_end_start();
    scoreboard.settle('1);
    switch_cases();
    crowded_switch_cases();
    traffic_stopped_ns = $realtime;
    expect_free_lines();
    apb_read(REG_CLOSED_PACKETS, value);
    $display("CLOSED_PACKETS %0d", value);
  endtask
