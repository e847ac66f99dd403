  // STORED FRAME ACROSS A TABLE SWITCH
  localparam int SWITCH_PORT = 0;

  // CASE TRACE
  bit     trace_on = 1'b0;
  int     trace_word;              // port word that holds the stored frame's terminate
  int     trace_places [2];        // lane word of that word and of the next, counted from the marker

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

  task automatic trace_lane_words();
    int seen;
    int place;
    seen = lane_model.sent_words[SWITCH_PORT].size();
    while (trace_on) begin
      @(negedge tx_clk);
      while (seen < lane_model.sent_words[SWITCH_PORT].size()) begin
        place = (lane_model.word_index == 0) ? SLOTS_PER_LANE * lane_model.rounds : lane_model.word_index - 1;
        if (seen == trace_word) begin
          trace_places[0] = place;
        end else if (seen == trace_word + 1) begin
          trace_places[1] = place;
        end
        seen++;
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
    trace_word = terminate_block / BLOCKS_PER_LINE;
    trace_places = '{-1, -1};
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
    if (seen != expected_words || trace_places[0] != SLOTS_PER_LANE * lane_model.rounds || trace_places[1] != 1) begin
      problem = {problem, pick(problem == "", "", ", "), "alignment not reached"};
    end

    report = $sformatf("slot %0d then slot %0d, stored frame of %0d lines from block %0d, next start %s, words %s at lane words %0d and %0d of their periods",
                       old_slot, new_slot, lines, offset, pick(offset != 0, "in the terminate's word", "in the next word"),
                       seen, trace_places[0], trace_places[1]);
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

  task automatic run_quota_switch();
    logic [31:0] value;
    nominal_clocks();
    power_on_reset();
    wait_init();
    set_marker_rounds(TUNED_ROUNDS);
    far_end_start();
    scoreboard.settle('1);
    switch_cases();
    traffic_stopped_ns = $realtime;
    expect_free_lines();
    apb_read(REG_CLOSED_PACKETS, value);
    $display("CLOSED_PACKETS %0d", value);
  endtask
