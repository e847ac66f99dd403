module mtna_lane_monitor (
  input  logic         tx_clk,
  input  logic [263:0] lane0_data,
  input  logic [263:0] lane1_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // CONTROLS
  bit          enable = 1'b0;
  int          rounds = MARKER_ROUNDS_DEFAULT;
  int          rounds_before = MARKER_ROUNDS_DEFAULT;   // accepted for one period after a change
  slot_table_t copies [2];
  bit          switch_pending = 1'b0;
  bit          switch_expected = 1'b0;

  // STATE
  bit      aligned = 1'b0;
  bit      fresh_tables = 1'b1;
  bit      in_use = 1'b0;
  int      words_since_marker = 0;
  int      markers = 0;
  int      switches = 0;
  int      markers_since_request = 0;
  bit      in_packet [PORTS];
  bit      hunting [PORTS];       // after a reported fault, wait for the next start
  int      start_client [PORTS];
  octets_t collected [PORTS];
  int      aborted_packets = 0;
  int      long_ids [PORTS][$];     // packets of 64 lines or more: client and sequence number
  real     long_times [PORTS][$];
  int      long_octets [PORTS][$];
  longint  long_cycles [PORTS][$];

  // After a restart a port may resume in the middle of a packet whose head was
  // lost with the lane buffers, so each port waits for its next start.
  function automatic void restart();
    aligned = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      in_packet[p] = 1'b0;
      hunting[p] = 1'b1;
    end
  endfunction

  function automatic void set_default_tables();
    copies[0] = default_table();
    copies[1] = default_table();
    fresh_tables = 1'b1;
    switch_pending = 1'b0;
    rounds = MARKER_ROUNDS_DEFAULT;
    rounds_before = MARKER_ROUNDS_DEFAULT;
  endfunction

  function automatic void fail(input string message);
    mtna_tb.scoreboard.fail({"lane: ", message});
  endfunction

  function automatic void begin_period(input logic [263:0] word0, input logic [263:0] word1);
    bit copy;

    if (!marker_well_formed(word0, 0) || !marker_well_formed(word1, 1)) begin
      fail("malformed marker word");
    end
    copy = marker_copy(word0);
    if (marker_copy(word1) != copy) begin
      fail("the lanes name different table copies");
    end

    if (!fresh_tables && copy != in_use) begin
      if (!switch_pending || !switch_expected) begin
        fail("table copy changed without an accepted request");
      end
      switch_pending = 1'b0;
      switches++;
    end else if (switch_pending) begin
      markers_since_request++;
      if (markers_since_request > 2 && switch_expected) begin
        fail("accepted table switch not taken within two markers");
        switch_pending = 1'b0;
      end
    end
    // After a core reset both copies hold the reset table, so the first marker
    // may name either.
    fresh_tables = 1'b0;
    in_use = copy;
    aligned = 1'b1;
    markers++;
    words_since_marker = 0;
  endfunction

  function automatic void request_switch(input bit accepted);
    switch_pending = 1'b1;
    switch_expected = accepted;
    markers_since_request = 0;
  endfunction

  // A packet of more lines than an egress quota holds, whole or cut on the lanes
  function automatic void note_length(input int port);
    int frame_port;
    int client;
    int seq;
    if (frame_blocks(collected[port].size()) > BLOCKS_PER_LINE * (EGR_QUOTA - 1) &&
        frame_identity(collected[port], frame_port, client, seq)) begin
      long_ids[port].push_back((client << 24) | seq);
      long_times[port].push_back($realtime);
      long_octets[port].push_back(collected[port].size());
      long_cycles[port].push_back(mtna_tb.core_cycles);
    end
  endfunction

  function automatic void port_block(input int port, input int slot, input block_t block);
    block_kind_t kind;
    kind = block_kind(block);

    if (hunting[port]) begin
      if (kind != BK_START) begin
        return;
      end
      hunting[port] = 1'b0;
    end

    if (!in_packet[port]) begin
      case (kind)
        BK_IDLE: ;
        BK_START: begin
          in_packet[port] = 1'b1;
          start_client[port] = int'(block_octet(block, 1));
          collected[port] = {};
          if (block_octet(block, 7) != 8'hD5) begin
            fail($sformatf("port %0d start block without the frame delimiter", port));
          end
        end
        default: begin
          fail($sformatf("port %0d block of kind %s outside a packet", port, kind.name()));
          hunting[port] = 1'b1;
        end
      endcase
      return;
    end

    case (kind)
      BK_DATA: append_block_octets(block, collected[port]);
      BK_TERM: begin
        append_block_octets(block, collected[port]);
        note_length(port);
        in_packet[port] = 1'b0;
        mtna_tb.scoreboard.lane_frame(port, start_client[port], collected[port]);
      end
      BK_ERROR: begin
        note_length(port);
        in_packet[port] = 1'b0;
        aborted_packets++;
      end
      default: begin
        fail($sformatf("port %0d block of kind %s inside a packet, slot %0d, core cycle %0d", port, kind.name(), slot,
                       mtna_tb.core_cycles));
        in_packet[port] = 1'b0;
        hunting[port] = 1'b1;
      end
    endcase
  endfunction

  function automatic void slot_word(input int slot, input logic [263:0] word);
    slot_entry_t entry;
    entry = copies[in_use][slot];
    if (!entry.enable) begin
      if (!is_idle_word(word)) begin
        fail($sformatf("disabled slot %0d carries a word that is not idle", slot));
      end
      return;
    end
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      port_block(int'(entry.owner), slot, lane_block(word, k));
    end
  endfunction

  // Calendar order is position by position, lane 0 before lane 1.
  always @(negedge tx_clk) begin
    bit marker0;
    bit marker1;
    int position;

    if (enable) begin
      marker0 = is_marker(lane0_data);
      marker1 = is_marker(lane1_data);
      if (marker0 != marker1) begin
        if (aligned) begin
          fail("marker on one lane only");
        end
      end else if (marker0) begin
        if (aligned && words_since_marker != SLOTS_PER_LANE * rounds &&
            words_since_marker != SLOTS_PER_LANE * rounds_before) begin
          fail($sformatf("%0d words between markers, expected %0d rounds", words_since_marker, rounds));
        end
        if (aligned) begin
          rounds_before = rounds;
        end
        begin_period(lane0_data, lane1_data);
      end else if (aligned) begin
        words_since_marker++;
        if (words_since_marker > SLOTS_PER_LANE * ((rounds > rounds_before) ? rounds : rounds_before)) begin
          fail("marker missing at the end of its period");
          restart();
        end else if (has_invalid_header(lane0_data) || has_invalid_header(lane1_data)) begin
          fail($sformatf("invalid sync header %0d words after a marker", words_since_marker));
          restart();
        end else begin
          position = (words_since_marker - 1) % SLOTS_PER_LANE;
          slot_word(position, lane0_data);
          slot_word(SLOTS_PER_LANE + position, lane1_data);
        end
      end
    end
  end

endmodule
