// Lane deskew: aligns both lanes on their markers and hands out slot words in calendar order.
module mtna_deskew
  import mtna_pkg::*;
#(
  parameter int GIVE_UP_FILL = 29   // words held behind a lone marker before it is dropped
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // LANE BUFFERS
  input  logic [LANES-1:0]          clearing,
  input  logic [LANES-1:0][5:0]     write_pointer,
  output logic [LANES-1:0]          read,
  output logic [LANES-1:0][4:0]     read_address,
  input  logic [LANES-1:0][LINE_W-1:0] read_word,
  input  logic [LANES-1:0]          read_marker,
  input  logic                      read_copy,        // lane 0 marker's table copy

  // BURSTS TO REASSEMBLY
  output logic                      burst_valid,
  output logic [LINE_W-1:0]         burst_word,
  output logic [PORT_W-1:0]         burst_port,
  output logic                      realign,
  output logic [PORTS*3-1:0]        port_slots,

  // TABLES AND STATUS
  input  logic [15:0]               marker_rounds,
  input  logic                      table_write,      // to the standby copy
  input  logic [SLOT_W-1:0]         table_write_index,
  input  logic [3:0]                table_write_entry, // enable, owner port
  input  logic [SLOT_W-1:0]         table_read_index,
  output logic [3:0]                table_read_active,
  output logic [3:0]                table_read_standby,
  output logic                      receive_copy,
  output logic [LANES-1:0]          lane_aligned,
  output logic                      deskewed,
  output logic [7:0]                skew
);

  localparam int OVERFLOW_FILL = 30;

  logic [3:0]            slot_table [2][SLOTS];
  logic [LANES-1:0][5:0] head;
  logic [LANES-1:0][5:0] fill;
  logic [LANES-1:0]      locked;
  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      hunt_read;
  logic [LANES-1:0][5:0] hunt_address;
  logic                  aligned;
  logic                  overflow;

  // calendar position of the next pair
  logic [4:0]            position;
  logic [15:0]           round;
  logic                  expect_marker;
  logic                  last_round;

  // pair pipeline
  logic                  pair_go;
  logic                  stage1_valid;
  logic                  stage1_expect;
  logic [3:0]            stage1_entry0;
  logic [3:0]            stage1_entry1;
  logic [5:0]            stage1_pointer0;
  logic                  stage1_bad;
  logic                  stage2_valid;
  logic                  stage2_expect;
  logic                  stage2_bad;
  logic [3:0]            stage2_entry1;
  logic [5:0]            stage2_pointer0;
  logic [5:0]            stage2_pointer1;
  logic                  mismatch;
  logic                  lost;
  logic [3:0]            lookup0;
  logic [3:0]            lookup1;
  logic [3:0]            active_table [SLOTS];
  logic [3:0][3:0]       quarter_count [PORTS];
  logic [3:0][3:0]       quarter_count_reg [PORTS];

  // FILL LEVELS
  // Fill is registered, so the overflow and give-up limits act one cycle late.
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      fill[l] <= write_pointer[l] - head[l];
    end
  end

  assign overflow = (fill[0] >= OVERFLOW_FILL[5:0]) || (fill[1] >= OVERFLOW_FILL[5:0]);

  // PAIR ISSUE
  assign pair_go = aligned && !stage1_valid && (write_pointer[0] != head[0]) && (write_pointer[1] != head[1]) && !(|clearing);
  assign last_round = ({1'b0, round} + 17'd1) >= {1'b0, marker_rounds};

  // Lane 1 is read one cycle after lane 0, so both words pass through the
  // same output register without a holding copy.
  assign stage1_bad = stage1_expect ? !read_marker[0] : read_marker[0];
  assign mismatch = stage2_valid && aligned && (stage2_bad || (stage2_expect ? !read_marker[1] : read_marker[1]));
  assign lost = aligned && (mismatch || overflow || (|clearing));

  // HUNT READS
  // A lane that is still hunting reads one word a cycle ahead of its head. The
  // head moves only once the word under it is known not to be a marker.
  for (genvar l = 0; l < LANES; l++) begin : g_hunt
    assign hunt_address[l] = pending[l] ? head[l] + 6'd1 : head[l];
    assign hunt_read[l] = !aligned && !locked[l] && !clearing[l] && !(pending[l] && read_marker[l])
                          && (write_pointer[l] != hunt_address[l]);
  end

  assign read[0] = pair_go || hunt_read[0];
  assign read[1] = (stage1_valid && aligned) || hunt_read[1];
  assign read_address[0] = aligned ? head[0][4:0] : hunt_address[0][4:0];
  assign read_address[1] = aligned ? head[1][4:0] : hunt_address[1][4:0];

  // LANE STATE
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clearing[l]) begin
        head[l] <= '0;
        locked[l] <= 1'b0;
        pending[l] <= 1'b0;
      end else if (lost) begin
        head[l] <= mismatch ? (l == 0 ? stage2_pointer0 : stage2_pointer1) : head[l];
        locked[l] <= 1'b0;
        pending[l] <= 1'b0;
      end else if (aligned) begin
        if ((l == 0) ? pair_go : stage1_valid) begin
          head[l] <= head[l] + 6'd1;
        end
      end else if (!locked[l]) begin
        if (pending[l] && read_marker[l]) begin
          locked[l] <= 1'b1;
          pending[l] <= 1'b0;
        end else begin
          if (pending[l]) begin
            head[l] <= head[l] + 6'd1;
          end
          pending[l] <= hunt_read[l];
        end
      end else if (!locked[1-l] && (fill[l] >= GIVE_UP_FILL[5:0])) begin
        // the other lane lost this marker, so wait for the next one
        head[l] <= head[l] + 6'd1;
        locked[l] <= 1'b0;
      end
    end
  end

  // ALIGNMENT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aligned <= 1'b0;
      realign <= 1'b0;
      skew <= '0;
    end else begin
      realign <= lost;
      if (lost) begin
        aligned <= 1'b0;
      end else if (!aligned && (&locked) && !(|clearing)) begin
        aligned <= 1'b1;
        skew <= {{2{1'b0}}, fill[0]} - {{2{1'b0}}, fill[1]};
      end
    end
  end

  // CALENDAR POSITION
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !aligned) begin
      expect_marker <= 1'b1;
      position <= '0;
      round <= '0;
    end else if (pair_go) begin
      if (expect_marker) begin
        expect_marker <= 1'b0;
        position <= '0;
        round <= '0;
      end else if (position == 5'(SLOTS_PER_LANE - 1)) begin
        position <= '0;
        if (last_round) begin
          expect_marker <= 1'b1;
        end else begin
          round <= round + 16'd1;
        end
      end else begin
        position <= position + 5'd1;
      end
    end
  end

  // SLOT TABLES
  assign lookup0 = slot_table[receive_copy][{1'b0, position}];
  assign lookup1 = slot_table[receive_copy][{1'b0, position} + 6'd20];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      receive_copy <= 1'b0;
    end else if (stage1_valid && aligned && stage1_expect && read_marker[0]) begin
      receive_copy <= read_copy;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!core_rst_n) begin
        slot_table[0][s] <= {1'b1, 3'(s % PORTS)};
        slot_table[1][s] <= {1'b1, 3'(s % PORTS)};
      end else if (table_write && (table_write_index == SLOT_W'(s))) begin
        slot_table[!receive_copy][s] <= table_write_entry;
      end
    end
  end

  assign table_read_active = slot_table[receive_copy][table_read_index];
  assign table_read_standby = slot_table[!receive_copy][table_read_index];

  // PAIR PIPELINE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= pair_go;
      stage2_valid <= stage1_valid && aligned && !lost;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pair_go) begin
      stage1_expect <= expect_marker;
      stage1_entry0 <= lookup0;
      stage1_entry1 <= lookup1;
      stage1_pointer0 <= head[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage1_valid) begin
      stage2_expect <= stage1_expect;
      stage2_bad <= stage1_bad;
      stage2_entry1 <= stage1_entry1;
      stage2_pointer0 <= stage1_pointer0;
      stage2_pointer1 <= head[1];
    end
  end

  // BURST OUTPUT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      burst_valid <= 1'b0;
    end else if (stage1_valid && aligned && !lost) begin
      burst_valid <= !stage1_expect && !read_marker[0] && stage1_entry0[3];
    end else if (stage2_valid && !lost) begin
      burst_valid <= !stage2_expect && stage2_entry1[3];
    end else begin
      burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage1_valid) begin
      burst_word <= read_word[0];
      burst_port <= stage1_entry0[2:0];
    end else if (stage2_valid) begin
      burst_word <= read_word[1];
      burst_port <= stage2_entry1[2:0];
    end
  end

  // SLOTS PER PORT
  // Counted over three register stages, a quarter of the table at a time.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      active_table[s] <= slot_table[receive_copy][s];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < 4; q++) begin
        quarter_count[p][q] = '0;
        for (int s = 10 * q; s < 10 * q + 10; s++) begin
          quarter_count[p][q] = quarter_count[p][q] + 4'(active_table[s][3] && (active_table[s][2:0] == 3'(p)));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    quarter_count_reg <= quarter_count;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_slots <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [5:0] total;
        total = 6'(quarter_count_reg[p][0]) + 6'(quarter_count_reg[p][1]) + 6'(quarter_count_reg[p][2]) + 6'(quarter_count_reg[p][3]);
        port_slots[3*p +: 3] <= (total > 6'd7) ? 3'd7 : total[2:0];
      end
    end
  end

  // STATUS
  assign deskewed = aligned;
  assign lane_aligned = {aligned || locked[1], aligned || locked[0]};

endmodule
