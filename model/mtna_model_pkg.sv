package mtna_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;

  // Bench arrays are sized by the client field rather than CLIENTS, because
  // arrays of queues whose size is not a power of two are mixed up by Verilator.
  parameter int CLIENT_SLOTS = 1 << CLIENT_W;

  typedef byte unsigned octets_t [$];
  typedef logic [BLOCK_W-1:0] block_t;
  typedef block_t blocks_t [$];

  typedef enum int {
    BK_DATA,
    BK_START,
    BK_TERM,
    BK_IDLE,
    BK_ERROR,
    BK_ORDSET,
    BK_INVALID
  } block_kind_t;

  typedef enum int {
    FATE_MUST,               // must arrive whole
    FATE_MAY,                // may be lost or cut
    FATE_NEVER               // must not arrive whole
  } fate_t;

  // FRAME IDENTITY
  // Frames carry their port, client and sequence number in the source address,
  // so a sink can name any frame it sees without a table lookup.
  parameter int ETHERTYPE = 32'h88B5;
  parameter int UNTAGGED = 0;

  function automatic int vlan_of_client(input int client);
    return (client == 0) ? UNTAGGED : 32'h100 + client;
  endfunction

  function automatic int header_octets(input int vid);
    return (vid == UNTAGGED) ? 14 : 18;
  endfunction

  // CRC-32
  function automatic logic [31:0] crc32(input octets_t data, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic bit fcs_good(input octets_t frame);
    logic [31:0] crc;
    int length;
    length = frame.size();
    if (length < 18) begin
      return 0;
    end
    crc = crc32(frame, length - 4);
    return frame[length-4] == crc[7:0] && frame[length-3] == crc[15:8] &&
           frame[length-2] == crc[23:16] && frame[length-1] == crc[31:24];
  endfunction

  // FRAME BUILDER
  function automatic byte unsigned pattern_octet(input int port, input int client, input int seq, input int index);
    int unsigned mix;
    mix = (port * 32'h9E37_79B9) ^ (client * 32'h85EB_CA6B) ^ (seq * 32'hC2B2_AE35) ^ (index * 32'h27D4_EB2F);
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  function automatic octets_t build_frame(input int port, input int client, input int seq,
                                          input int length, input int vid, input bit bad_fcs);
    octets_t frame;
    logic [31:0] crc;
    int header;

    header = header_octets(vid);
    frame = {};

    // destination, then source carrying the identity
    frame.push_back(8'h02);
    frame.push_back(8'h4D);
    frame.push_back(8'h54);
    frame.push_back(8'h4E);
    frame.push_back(8'h41);
    frame.push_back(8'h00);
    frame.push_back(8'h02);
    frame.push_back(8'(port));
    frame.push_back(8'(client));
    frame.push_back(8'(seq >> 16));
    frame.push_back(8'(seq >> 8));
    frame.push_back(8'(seq));

    if (vid != UNTAGGED) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(8'(vid >> 8));
      frame.push_back(8'(vid));
    end
    frame.push_back(8'(ETHERTYPE >> 8));
    frame.push_back(8'(ETHERTYPE));

    for (int i = header; i < length - 4; i++) begin
      frame.push_back(pattern_octet(port, client, seq, i));
    end

    crc = crc32(frame, length - 4);
    if (bad_fcs) begin
      crc ^= 32'h0000_0100;
    end
    frame.push_back(crc[7:0]);
    frame.push_back(crc[15:8]);
    frame.push_back(crc[23:16]);
    frame.push_back(crc[31:24]);
    return frame;
  endfunction

  // Identity of a received frame, false when it is too short to carry one
  function automatic bit frame_identity(input octets_t frame, output int port, output int client, output int seq);
    port = 0;
    client = 0;
    seq = 0;
    if (frame.size() < 12 || frame[6] != 8'h02) begin
      return 0;
    end
    port = int'(frame[7]);
    client = int'(frame[8]);
    seq = {8'd0, frame[9], frame[10], frame[11]};
    return 1;
  endfunction

  // SIZES
  function automatic int frame_blocks(input int length);
    return length / 8 + 2;
  endfunction

  function automatic int frame_lines(input int length);
    return (frame_blocks(length) + BLOCKS_PER_LINE - 1) / BLOCKS_PER_LINE;
  endfunction

  // CLIENT WORDS
  // A client word is {ctrl, data} with octet 0 in data[7:0]
  function automatic logic [71:0] client_word(input byte unsigned octet_value [8], input bit [7:0] control);
    logic [71:0] word;
    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = octet_value[i];
    end
    word[71:64] = control;
    return word;
  endfunction

  function automatic logic [71:0] idle_word();
    byte unsigned octet_value [8];
    for (int i = 0; i < 8; i++) begin
      octet_value[i] = XC_IDLE;
    end
    return client_word(octet_value, 8'hFF);
  endfunction

  function automatic logic [71:0] start_word();
    byte unsigned octet_value [8];
    octet_value[0] = XC_START;
    for (int i = 1; i < 7; i++) begin
      octet_value[i] = PREAMBLE;
    end
    octet_value[7] = 8'hD5;
    return client_word(octet_value, 8'h01);
  endfunction

  // Words of one frame from the start word, with idles after the terminate
  function automatic void frame_words(input octets_t frame, ref logic [71:0] words [$]);
    byte unsigned octet_value [8];
    bit [7:0] control;
    int position;
    int total;

    words = {};
    words.push_back(start_word());
    total = frame.size();
    position = 0;
    while (position <= total) begin
      control = '0;
      for (int i = 0; i < 8; i++) begin
        if (position + i < total) begin
          octet_value[i] = frame[position + i];
        end else if (position + i == total) begin
          octet_value[i] = XC_TERM;
          control[i] = 1'b1;
        end else begin
          octet_value[i] = XC_IDLE;
          control[i] = 1'b1;
        end
      end
      words.push_back(client_word(octet_value, control));
      position += 8;
    end
  endfunction

  // BLOCKS
  function automatic byte unsigned block_octet(input block_t block, input int index);
    return block[2 + 8*index +: 8];
  endfunction

  function automatic logic [7:0] terminate_type(input int data_octets);
    case (data_octets)
      0: return BT_TERM0;
      1: return BT_TERM1;
      2: return BT_TERM2;
      3: return BT_TERM3;
      4: return BT_TERM4;
      5: return BT_TERM5;
      6: return BT_TERM6;
      default: return BT_TERM7;
    endcase
  endfunction

  function automatic int terminate_octets(input logic [7:0] block_type);
    case (block_type)
      BT_TERM0: return 0;
      BT_TERM1: return 1;
      BT_TERM2: return 2;
      BT_TERM3: return 3;
      BT_TERM4: return 4;
      BT_TERM5: return 5;
      BT_TERM6: return 6;
      BT_TERM7: return 7;
      default: return -1;
    endcase
  endfunction

  function automatic block_t idle_block();
    block_t block;
    block = '0;
    block[1:0] = SYNC_CTRL;
    block[9:2] = BT_CTRL;
    return block;
  endfunction

  function automatic block_t error_block();
    block_t block;
    block = idle_block();
    for (int i = 0; i < 8; i++) begin
      block[10 + 7*i +: 7] = CC_ERROR;
    end
    return block;
  endfunction

  function automatic block_kind_t block_kind(input block_t block);
    logic [7:0] block_type;
    logic [55:0] codes;
    if (block[1:0] == SYNC_DATA) begin
      return BK_DATA;
    end
    if (block[1:0] != SYNC_CTRL) begin
      return BK_INVALID;
    end
    block_type = block[9:2];
    codes = block[65:10];
    if (block_type == BT_START) begin
      return BK_START;
    end
    if (block_type == BT_ORDSET) begin
      return BK_ORDSET;
    end
    if (terminate_octets(block_type) >= 0) begin
      return BK_TERM;
    end
    if (block_type == BT_CTRL) begin
      if (codes == '0) begin
        return BK_IDLE;
      end
      return BK_ERROR;
    end
    return BK_INVALID;
  endfunction

  // Blocks of one frame as the encoder writes them, client index in octet 1 of the start
  function automatic blocks_t encode_frame(input octets_t frame, input int client);
    blocks_t blocks;
    block_t block;
    int total;
    int position;
    int rest;

    blocks = {};
    total = frame.size();

    block = '0;
    block[1:0] = SYNC_CTRL;
    block[9:2] = BT_START;
    block[17:10] = 8'(client);
    for (int i = 2; i < 7; i++) begin
      block[2 + 8*i +: 8] = PREAMBLE;
    end
    block[65:58] = 8'hD5;
    blocks.push_back(block);

    position = 0;
    while (total - position >= 8) begin
      block = '0;
      block[1:0] = SYNC_DATA;
      for (int i = 0; i < 8; i++) begin
        block[2 + 8*i +: 8] = frame[position + i];
      end
      blocks.push_back(block);
      position += 8;
    end

    rest = total - position;
    block = '0;
    block[1:0] = SYNC_CTRL;
    block[9:2] = terminate_type(rest);
    for (int i = 0; i < rest; i++) begin
      block[10 + 8*i +: 8] = frame[position + i];
    end
    blocks.push_back(block);
    return blocks;
  endfunction

  // Data octets that a block adds to an open frame
  function automatic void append_block_octets(input block_t block, ref octets_t frame);
    int count;
    if (block[1:0] == SYNC_DATA) begin
      for (int i = 0; i < 8; i++) begin
        frame.push_back(block_octet(block, i));
      end
      return;
    end
    count = terminate_octets(block[9:2]);
    for (int i = 0; i < count; i++) begin
      frame.push_back(block_octet(block, i + 1));
    end
  endfunction

  // LANE WORDS
  function automatic block_t lane_block(input logic [LINE_W-1:0] word, input int index);
    return word[index*BLOCK_W +: BLOCK_W];
  endfunction

  function automatic bit is_marker(input logic [LINE_W-1:0] word);
    block_t head;
    head = lane_block(word, 0);
    return head[1:0] == SYNC_CTRL && head[9:2] == BT_ORDSET && block_octet(head, 1) == MARKER_CODE;
  endfunction

  function automatic bit marker_copy(input logic [LINE_W-1:0] word);
    byte unsigned copy_octet;
    copy_octet = block_octet(lane_block(word, 0), 2);
    return copy_octet[0];
  endfunction

  function automatic int marker_lane(input logic [LINE_W-1:0] word);
    return int'(block_octet(lane_block(word, 0), 3));
  endfunction

  function automatic bit marker_well_formed(input logic [LINE_W-1:0] word, input int lane);
    if (!is_marker(word) || marker_lane(word) != lane) begin
      return 0;
    end
    for (int k = 1; k < BLOCKS_PER_LINE; k++) begin
      if (block_kind(lane_block(word, k)) != BK_IDLE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit is_idle_word(input logic [LINE_W-1:0] word);
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      if (block_kind(lane_block(word, k)) != BK_IDLE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit has_invalid_header(input logic [LINE_W-1:0] word);
    logic [1:0] header;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      header = word[k*BLOCK_W +: 2];
      if (header != SYNC_DATA && header != SYNC_CTRL) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // SLOT TABLE
  typedef struct packed {
    logic       enable;
    logic [2:0] owner;
  } slot_entry_t;

  typedef slot_entry_t slot_table_t [SLOTS];

  function automatic slot_table_t default_table();
    slot_table_t table_value;
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      table_value[s].enable = 1'b1;
      table_value[s].owner = 3'(s % PORTS);
    end
    return table_value;
  endfunction

  function automatic int calendar_position(input int slot);
    return slot % SLOTS_PER_LANE;
  endfunction

  function automatic int position_distance(input int first, input int second);
    int distance;
    distance = (first > second) ? first - second : second - first;
    return (distance > SLOTS_PER_LANE - distance) ? SLOTS_PER_LANE - distance : distance;
  endfunction

  function automatic bit table_accepted(input slot_table_t table_value);
    int count [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      count[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator unroll_disable */
      if (table_value[s].enable) begin
        count[table_value[s].owner]++;
        for (int t = s + 1; t < SLOTS; t++) begin
          /* verilator unroll_disable */
          if (table_value[t].enable && table_value[t].owner == table_value[s].owner &&
              position_distance(calendar_position(s), calendar_position(t)) < 4) begin
            return 0;
          end
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (count[p] > 5) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [31:0] table_register(input slot_entry_t entry);
    return {23'd0, entry.enable, 5'd0, entry.owner};
  endfunction

  // REGISTER MAP
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_STATUS = 16'h0004;
  parameter logic [15:0] REG_MARKER_ROUNDS = 16'h0008;
  parameter logic [15:0] REG_TABLE_SWITCH = 16'h000C;
  parameter logic [15:0] REG_REALIGNMENTS = 16'h0010;
  parameter logic [15:0] REG_CLOSED_PACKETS = 16'h0014;
  parameter logic [15:0] REG_DROPPED_BLOCKS = 16'h0018;
  parameter logic [15:0] REG_INGRESS_FREE = 16'h001C;
  parameter logic [15:0] REG_EGRESS_FREE = 16'h0020;
  parameter logic [15:0] REG_TX_STANDBY = 16'h0100;
  parameter logic [15:0] REG_RX_STANDBY = 16'h0200;
  parameter logic [15:0] REG_TX_ACTIVE = 16'h0300;
  parameter logic [15:0] REG_RX_ACTIVE = 16'h0400;
  parameter logic [31:0] ID_VALUE = 32'h4D54_4E41;

  parameter logic [15:0] PORT_CONTROL = 16'h000;
  parameter logic [15:0] RX_FRAMES = 16'h004;
  parameter logic [15:0] RX_FCS_ERRORS = 16'h008;
  parameter logic [15:0] RX_CLASS_MISSES = 16'h00C;
  parameter logic [15:0] RX_RED_DROPS = 16'h010;
  parameter logic [15:0] RX_ABORTS = 16'h014;
  parameter logic [15:0] TX_FRAMES = 16'h018;
  parameter logic [15:0] TX_ERRORS = 16'h01C;
  parameter logic [15:0] TX_FILL_THRESHOLD = 16'h020;

  function automatic logic [15:0] port_register(input int port, input logic [15:0] offset);
    return 16'h1000 + 16'(port) * 16'h0400 + offset;
  endfunction

  function automatic logic [15:0] class_register(input int port, input int client);
    return port_register(port, 16'h040 + 16'(4 * client));
  endfunction

  function automatic logic [15:0] wfq_register(input int port, input int client);
    return port_register(port, 16'h080 + 16'(4 * client));
  endfunction

  function automatic logic [15:0] policer_register(input int port, input int client, input int field);
    return port_register(port, 16'h100 + 16'(16 * client + 4 * field));
  endfunction

  function automatic logic [31:0] class_entry(input int vid);
    return {1'b1, 7'd0, 12'hFFF, 12'(vid)};
  endfunction

  // POLICER
  // Frames of one client against a peak bucket of burst octets that never refills.
  // A frame is red when the bucket is at or below zero at its start, and a frame
  // that passes takes its length from the bucket.
  function automatic int policer_passes(input int lengths [$], input int burst);
    int bucket;
    int passed;
    bucket = burst;
    passed = 0;
    foreach (lengths[i]) begin
      if (bucket > 0) begin
        bucket -= lengths[i];
        passed++;
      end
    end
    return passed;
  endfunction

  // WEIGHTED FAIR QUEUING
  // Frames queued on one port with no slot, given in the order sent, against the
  // order in which the port's packets then left on the lanes. Each packet must
  // belong to a client with the least finish tag among the clients that still
  // have packets queued, and its lines then add the client's increment to its
  // tag. Equal tags may go either way. The first packet was nominated while it
  // was alone. The result is empty when the order is right.
  function automatic string wfq_order_error(input int sent_clients [$], input int sent_sizes [$],
                                            input int lane_clients [$], input int increments [CLIENT_SLOTS]);
    int     queued [CLIENT_SLOTS][$];
    longint tag [CLIENT_SLOTS];
    int     winner;
    int     length;

    if (lane_clients.size() != sent_clients.size()) begin
      return $sformatf("%0d packets left on the lanes for %0d queued", lane_clients.size(), sent_clients.size());
    end
    for (int c = 0; c < CLIENT_SLOTS; c++) begin
      /* verilator unroll_disable */
      tag[c] = 0;
    end
    foreach (sent_clients[i]) begin
      queued[sent_clients[i]].push_back(sent_sizes[i]);
    end

    foreach (lane_clients[k]) begin
      winner = lane_clients[k];
      if (winner < 0 || winner >= CLIENT_SLOTS || queued[winner].size() == 0) begin
        return $sformatf("packet %0d belongs to client %0d, which has none queued", k, winner);
      end
      if (k == 0 && winner != sent_clients[0]) begin
        return $sformatf("first packet belongs to client %0d, but client %0d was queued alone", winner,
                         sent_clients[0]);
      end
      for (int c = 0; c < CLIENT_SLOTS && k > 0; c++) begin
        /* verilator unroll_disable */
        if (queued[c].size() > 0 && tag[c] < tag[winner]) begin
          return $sformatf("packet %0d went to client %0d at tag %0d while client %0d waited at tag %0d", k,
                           winner, tag[winner], c, tag[c]);
        end
      end
      length = queued[winner].pop_front();
      tag[winner] += longint'(increments[winner]) * longint'(frame_lines(length));
    end
    return "";
  endfunction

endpackage
