module mtna_lane_model (
  input  logic         tx_clk,
  output logic [263:0] lane0_data,
  output logic [263:0] lane1_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // CONTROLS
  bit enable = 1'b0;
  bit scripted = 1'b0;             // streams come only from push_blocks
  int rounds = 16;
  int clients = 3;
  bit corrupt_terminate = 1'b0;    // next terminate block gets an unknown type
  bit copy = 1'b0;                 // table copy named in the markers
  bit switch_pending = 1'b0;       // standby table and the other copy from the next marker
  slot_table_t standby_value;

  // STATE
  blocks_t     stream [PORTS];
  int          next_seq [PORTS][CLIENT_SLOTS];
  int          next_client [PORTS];
  int          word_index = 0;
  int          frames_built = 0;
  slot_table_t table_value;
  int          pushed [PORTS];         // scripted blocks pushed so far
  string       sent_words [PORTS][$];  // block kinds of each scripted slot word, one letter a block

  initial begin
    lane0_data = '0;
    lane1_data = '0;
    table_value = default_table();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      stream[p] = {};
      pushed[p] = 0;
      sent_words[p] = {};
      next_client[p] = 0;
      for (int c = 0; c < CLIENT_SLOTS; c++) begin
        /* verilator unroll_disable */
        next_seq[p][c] = 0;
      end
    end
  end

  function automatic void add_frame(input int port);
    int client;
    int length;
    octets_t frame;
    blocks_t blocks;
    client = next_client[port];
    next_client[port] = (client + 1) % clients;
    length = 64 + 37 * ((frames_built + port) % 13);
    frame = build_frame(port, client, next_seq[port][client], length, vlan_of_client(client), 1'b0);
    next_seq[port][client]++;
    frames_built++;
    blocks = encode_frame(frame, client);
    foreach (blocks[i]) begin
      stream[port].push_back(blocks[i]);
    end
  endfunction

  // A scripted stream is pushed in whole words, so a slot word either takes
  // four blocks or stays idle.
  function automatic void push_blocks(input int port, input blocks_t blocks);
    foreach (blocks[i]) begin
      stream[port].push_back(blocks[i]);
    end
    pushed[port] += blocks.size();
  endfunction

  function automatic int backlog(input int port);
    return stream[port].size();
  endfunction

  function automatic string word_kinds(input logic [263:0] word);
    string letters;
    letters = "";
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      case (block_kind(word[k*BLOCK_W +: BLOCK_W]))
        BK_DATA: letters = {letters, "D"};
        BK_START: letters = {letters, "S"};
        BK_TERM: letters = {letters, "T"};
        BK_IDLE: letters = {letters, "I"};
        BK_ERROR: letters = {letters, "E"};
        default: letters = {letters, "X"};
      endcase
    end
    return letters;
  endfunction

  // Whole frames are queued before a slot takes blocks, so a packet never
  // runs dry on the lane. Every seventh slot of a port waits between packets
  // to put idle words on the lane as well.
  function automatic logic [263:0] slot_word(input int slot);
    logic [263:0] word;
    block_t block;
    int owner;
    owner = int'(table_value[slot].owner);
    if (!table_value[slot].enable || (scripted && stream[owner].size() < BLOCKS_PER_LINE)) begin
      return {BLOCKS_PER_LINE{idle_block()}};
    end
    if (!scripted && stream[owner].size() == 0 && (word_index + slot) % 7 == 0) begin
      return {BLOCKS_PER_LINE{idle_block()}};
    end
    while (stream[owner].size() < BLOCKS_PER_LINE) begin
      add_frame(owner);
    end
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      block = stream[owner].pop_front();
      if (corrupt_terminate && block_kind(block) == BK_TERM) begin
        block[9:2] = 8'h3C;
        corrupt_terminate = 1'b0;
      end
      word[k*BLOCK_W +: BLOCK_W] = block;
    end
    if (scripted) begin
      sent_words[owner].push_back(word_kinds(word));
    end
    return word;
  endfunction

  function automatic logic [263:0] marker_word(input int lane);
    logic [263:0] word;
    block_t head;
    head = '0;
    head[1:0] = SYNC_CTRL;
    head[9:2] = BT_ORDSET;
    head[17:10] = MARKER_CODE;
    head[18] = copy;
    head[33:26] = 8'(lane);
    word = {BLOCKS_PER_LINE{idle_block()}};
    word[BLOCK_W-1:0] = head;
    return word;
  endfunction

  always @(posedge tx_clk) begin
    int position;
    if (!enable) begin
      word_index = 0;
      lane0_data = {BLOCKS_PER_LINE{66'd0}};
      lane1_data = {BLOCKS_PER_LINE{66'd0}};
    end else begin
      if (word_index == 0) begin
        if (switch_pending) begin
          table_value = standby_value;
          copy = !copy;
          switch_pending = 1'b0;
        end
        lane0_data = marker_word(0);
        lane1_data = marker_word(1);
      end else begin
        position = (word_index - 1) % SLOTS_PER_LANE;
        lane0_data = slot_word(position);
        lane1_data = slot_word(SLOTS_PER_LANE + position);
      end
      word_index = (word_index == SLOTS_PER_LANE * rounds) ? 0 : word_index + 1;
    end
  end

endmodule
