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
  bit      closed [PORTS];        // the port's last block was a terminate
  bit      follows [PORTS];       // the open packet started right after a terminate
  octets_t collected [PORTS];
  int      aborted_packets = 0;
  int      long_ids [PORTS][$];     // packets of 64 lines or more: client and sequence number
  real     long_times [PORTS][$];
  int      long_octets [PORTS][$];
  longint  long_cycles [PORTS][$];

  // LITERAL SYNC HEADERS
  // Bit 0 of a block goes first on the lane (IEEE 802.3 Clause 49), so a data
  // block carries 2'b10 and a control block 2'b01. The values are typed here
  // and not taken from the package, so that a wrong constant there is caught.
  localparam logic [1:0] LITERAL_DATA = 2'b10;
  localparam logic [1:0] LITERAL_CONTROL = 2'b01;

  bit      literal_open [PORTS];
  bit      literal_hunting [PORTS];
  bit      literal_reported = 1'b0;   // the first fault fails the run, the rest are counted
  int      literal_faults = 0;

  // After a restart a port may resume in the middle of a packet whose head was
  // lost with the lane buffers, so each port waits for its next start.
  function automatic void restart();
    aligned = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      in_packet[p] = 1'b0;
      hunting[p] = 1'b1;
      closed[p] = 1'b0;
      literal_open[p] = 1'b0;
      literal_hunting[p] = 1'b1;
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

  function automatic void literal_fault(input string message);
    literal_faults++;
    if (!literal_reported) begin
      literal_reported = 1'b1;
      fail(message);
    end
  endfunction

  function automatic bit literal_control_type(input logic [7:0] block_type);
    case (block_type)
      8'h1E, 8'h78, 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1;
      default: return 0;
    endcase
  endfunction

  // A marker or an idle word: control blocks only, block 0 of first_type and
  // the others of type 0x1E
  function automatic void literal_word(input logic [263:0] word, input logic [7:0] first_type, input string what);
    block_t block;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      block = lane_block(word, k);
      if (block[1:0] != LITERAL_CONTROL || block[9:2] != ((k == 0) ? first_type : 8'h1E)) begin
        literal_fault($sformatf("%s block %0d has sync header %b and type %02x, expected %b and %02x", what, k,
                                block[1:0], block[9:2], LITERAL_CONTROL, (k == 0) ? first_type : 8'h1E));
      end
    end
  endfunction

  // Within a port's stream a data header stands only inside a packet, and a
  // control header only on a block type of Clause 49.
  function automatic void literal_block(input int port, input block_t block);
    logic [7:0] block_type;
    block_type = block[9:2];
    if (block[1:0] == LITERAL_DATA) begin
      if (!literal_open[port] && !literal_hunting[port]) begin
        literal_fault($sformatf("port %0d block with the data header %b outside a packet", port, LITERAL_DATA));
      end
    end else if (block[1:0] != LITERAL_CONTROL) begin
      literal_fault($sformatf("port %0d block with sync header %b", port, block[1:0]));
    end else if (!literal_control_type(block_type)) begin
      literal_fault($sformatf("port %0d block with the control header %b and type %02x", port, LITERAL_CONTROL,
                              block_type));
    end else if (block_type == BT_START) begin
      literal_open[port] = 1'b1;
      literal_hunting[port] = 1'b0;
    end else begin
      literal_open[port] = 1'b0;
    end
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
    follows[port] = (kind == BK_START) ? closed[port] : follows[port];
    closed[port] = (kind == BK_TERM) && in_packet[port] && !hunting[port];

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
        mtna_tb.gaps.lane_frame(port, collected[port], follows[port]);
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
      literal_word(word, 8'h1E, $sformatf("disabled slot %0d", slot));
      if (!is_idle_word(word)) begin
        fail($sformatf("disabled slot %0d carries a word that is not idle", slot));
      end
      return;
    end
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      literal_block(int'(entry.owner), lane_block(word, k));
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
        literal_word(lane0_data, BT_ORDSET, "lane 0 marker");
        literal_word(lane1_data, BT_ORDSET, "lane 1 marker");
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
