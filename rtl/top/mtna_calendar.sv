// Transmit calendar: slot tables, markers and the lane word pair of each calendar position.
module mtna_calendar
  import mtna_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // REPACKERS
  input  logic [8*LINE_W-1:0] slot_words,
  input  logic [23:0]         slot_fills,
  output logic [7:0]          take,

  // LANES
  output logic                lane_valid,
  output logic [LINE_W-1:0]   lane0_word,
  output logic [LINE_W-1:0]   lane1_word,
  input  logic                lane_ready,
  input  logic                lane_restart,

  // SLOT ORDER
  output logic [47:0]         slot_distance,

  // CONFIGURATION
  input  logic [15:0]         marker_rounds,
  input  logic                standby_write,
  input  logic [5:0]          standby_slot,
  input  logic [2:0]          standby_owner,
  input  logic                standby_enable,
  input  logic                switch_request,
  output logic [119:0]        active_owner,
  output logic [39:0]         active_enable,
  output logic [119:0]        standby_owner_table,
  output logic [39:0]         standby_enable_table,
  output logic                switch_pending,
  output logic                switch_rejected,
  output logic                copy_in_use
);

  localparam logic [BLOCK_W-1:0] IDLE_BLOCK = {56'h0, BT_CTRL, SYNC_CTRL};
  localparam logic [LINE_W-1:0] IDLE_WORD = {4{IDLE_BLOCK}};

  // SLOT TABLES
  logic       table_write;
  logic [2:0] table_owner [2][SLOTS];
  logic       table_enable [2][SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          table_owner[copy][slot] <= 3'(slot % PORTS);
          table_enable[copy][slot] <= 1'b1;
        end
      end
    end else if (table_write) begin
      table_owner[!copy_in_use][standby_slot] <= standby_owner;
      table_enable[!copy_in_use][standby_slot] <= standby_enable;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      active_owner[3*slot +: 3] = table_owner[copy_in_use][slot];
      active_enable[slot] = table_enable[copy_in_use][slot];
      standby_owner_table[3*slot +: 3] = table_owner[!copy_in_use][slot];
      standby_enable_table[slot] = table_enable[!copy_in_use][slot];
    end
  end

  // STANDBY CHECK
  // A standby write while a switch is pending is refused, so the copy checked is the copy
  // that goes live at the marker.
  logic check_restart;
  logic check_done;
  logic check_pass;

  assign table_write = standby_write && !switch_pending;
  assign check_restart = table_write || (switch_request && !switch_pending);

  mtna_table_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .restart(check_restart),
    .table_owner(standby_owner_table),
    .table_enable(standby_enable_table),
    .done(check_done),
    .pass(check_pass)
  );

  // SEQUENCE STATE
  logic [4:0]  position;
  logic        phase;                    // 0: lane 0 word next, 1: lane 1 word next
  logic [15:0] rounds_done;
  logic        marker_due;
  logic        out_full;
  logic        space;
  logic        send_marker;
  logic        build_lane0;
  logic        build_lane1;
  logic        switch_due;
  logic        switch_now;

  assign lane_valid = out_full && lane_ready && !lane_restart;
  assign space = !out_full || lane_ready;
  assign send_marker = marker_due && !phase && space;
  assign build_lane0 = !marker_due && !phase && space;
  assign build_lane1 = phase && space;

  // A switch request in a marker's own cycle is not pending yet, so it takes the next marker.
  assign switch_due = marker_due && !phase && switch_pending && check_done && check_pass;
  assign switch_now = switch_due && space;

  // OWNER OF THE NEXT SLOT
  // The owner is looked up one cycle ahead, because it selects a whole slot word from
  // eight repackers and would otherwise start that wide select late. The lookup assumes
  // that the calendar moves on, and the late lane ready only enables the register. When the
  // calendar holds, the register already names the slot waiting to be built. After a lane
  // restart its value is unused, because a marker comes first and reloads it.
  logic [5:0] slot_after;
  logic       copy_after;
  logic [2:0] owner;
  logic       owner_enabled;

  always_comb begin
    if (marker_due && !phase) begin
      slot_after = '0;
    end else if (!phase) begin
      slot_after = 6'(SLOTS_PER_LANE) + 6'(position);
    end else if (position == 5'(SLOTS_PER_LANE - 1)) begin
      slot_after = '0;
    end else begin
      slot_after = 6'(position) + 6'd1;
    end
    if (slot_after >= 6'(SLOTS)) begin
      slot_after = '0;
    end
  end

  assign copy_after = copy_in_use ^ switch_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      owner_enabled <= 1'b1;
    end else if (space) begin
      owner <= table_owner[copy_after][slot_after];
      owner_enabled <= table_enable[copy_after][slot_after];
    end
  end

  // SLOT WORD OF ONE LANE
  logic [LINE_W-1:0] staged;
  logic [2:0]        staged_fill;
  logic [LINE_W-1:0] slot_word;

  assign staged = slot_words[LINE_W*owner +: LINE_W];
  assign staged_fill = slot_fills[3*owner +: 3];

  always_comb begin
    slot_word = IDLE_WORD;
    if (owner_enabled) begin
      for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
        if (3'(i) < staged_fill) begin
          slot_word[BLOCK_W*i +: BLOCK_W] = staged[BLOCK_W*i +: BLOCK_W];
        end
      end
    end
  end

  always_comb begin
    take = '0;
    if ((build_lane0 || build_lane1) && owner_enabled && !lane_restart) begin
      take[owner] = 1'b1;
    end
  end

  // MARKER WORDS
  function automatic logic [LINE_W-1:0] marker_word(input logic [7:0] lane, input logic copy);
    logic [BLOCK_W-1:0] block0;
    block0 = {32'h0, lane, 7'h0, copy, MARKER_CODE, BT_ORDSET, SYNC_CTRL};
    return {IDLE_BLOCK, IDLE_BLOCK, IDLE_BLOCK, block0};
  endfunction

  // SEQUENCE
  // The lane 0 word goes straight into its output register once the pair before has
  // left, and the pair becomes valid with the lane 1 word a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n || lane_restart) begin
      position <= '0;
      phase <= 1'b0;
      rounds_done <= '0;
      marker_due <= 1'b1;
      out_full <= 1'b0;
    end else begin
      if (lane_valid) begin
        out_full <= 1'b0;
      end

      if (send_marker) begin
        out_full <= 1'b1;
        marker_due <= marker_rounds == '0;
        position <= '0;
        rounds_done <= '0;
      end else if (build_lane0) begin
        phase <= 1'b1;
      end else if (build_lane1) begin
        out_full <= 1'b1;
        phase <= 1'b0;
        if (position == 5'(SLOTS_PER_LANE - 1)) begin
          position <= '0;
          rounds_done <= rounds_done + 16'd1;
          marker_due <= rounds_done + 16'd1 >= marker_rounds;
        end else begin
          position <= position + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_marker) begin
      lane0_word <= marker_word(8'd0, copy_in_use ^ switch_now);
      lane1_word <= marker_word(8'd1, copy_in_use ^ switch_now);
    end else if (build_lane0) begin
      lane0_word <= slot_word;
    end else if (build_lane1) begin
      lane1_word <= slot_word;
    end
  end

  // TABLE SWITCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_in_use <= 1'b0;
      switch_pending <= 1'b0;
      switch_rejected <= 1'b0;
    end else begin
      if (switch_request && !switch_pending) begin
        switch_pending <= 1'b1;
        switch_rejected <= 1'b0;
      end else if (switch_now) begin
        copy_in_use <= !copy_in_use;
        switch_pending <= 1'b0;
      end else if (switch_pending && check_done && !check_pass) begin
        switch_pending <= 1'b0;
        switch_rejected <= 1'b1;
      end
    end
  end

  // NEXT SLOT OF EACH PORT
  // Calendar order index of slot s is 2 * (s mod 20) + lane. Every distance counts down
  // as the calendar moves on, and one port a cycle is searched again: the owner of the
  // slot sent in the cycle before, or else each port in turn. Distances only order the
  // fetches, so a stale one after a table switch or restart costs nothing but order.
  logic [5:0]  now_index;
  logic        advance;
  logic [5:0]  moved_index;
  logic        sent_valid;
  logic [2:0]  sent_owner;
  logic [2:0]  refresh_port;
  logic [2:0]  search_port;
  logic [39:0] owned;
  logic [5:0]  found_held;
  logic [5:0]  found_moved;
  logic [5:0]  found;

  function automatic logic [5:0] lowest_set(input logic [39:0] bits);
    logic [5:0] index;
    index = 6'd63;
    for (int k = 39; k >= 0; k--) begin
      if (bits[k]) begin
        index = 6'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] distance_from(input logic [39:0] owned_slots, input logic [5:0] index);
    logic [39:0] upcoming;
    upcoming = owned_slots & ({40{1'b1}} << index);
    if (upcoming != '0) begin
      return lowest_set(upcoming) - index;
    end
    if (owned_slots != '0) begin
      return lowest_set(owned_slots) + 6'd40 - index;
    end
    return 6'd63;
  endfunction

  assign now_index = {position, phase};
  assign advance = (build_lane0 || build_lane1) && !lane_restart;
  assign moved_index = (now_index == 6'd39) ? 6'd0 : now_index + 6'd1;
  assign search_port = sent_valid ? sent_owner : refresh_port;

  always_comb begin
    for (int position_index = 0; position_index < SLOTS_PER_LANE; position_index++) begin
      owned[2*position_index] = active_enable[position_index]
                             && active_owner[3*position_index +: 3] == search_port;
      owned[2*position_index + 1] = active_enable[SLOTS_PER_LANE + position_index]
                                 && active_owner[3*(SLOTS_PER_LANE + position_index) +: 3] == search_port;
    end
  end

  // Both distances are searched, and the late advance only picks one of them.
  assign found_held = distance_from(owned, now_index);
  assign found_moved = distance_from(owned, moved_index);
  assign found = advance ? found_moved : found_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      refresh_port <= '0;
      for (int p = 0; p < PORTS; p++) begin
        slot_distance[6*p +: 6] <= 6'd63;
      end
    end else begin
      sent_valid <= advance && owner_enabled;
      if (!sent_valid) begin
        refresh_port <= refresh_port + 3'd1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (search_port == 3'(p)) begin
          slot_distance[6*p +: 6] <= found;
        end else if (advance && slot_distance[6*p +: 6] != '0 && slot_distance[6*p +: 6] != 6'd63) begin
          slot_distance[6*p +: 6] <= slot_distance[6*p +: 6] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_owner <= owner;
  end

endmodule
