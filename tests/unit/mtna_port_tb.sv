// Unit bench of one port partition, driven from its pins.
module tb;
  import mtna_pkg::*;

  localparam logic [PORT_W-1:0] PORT = 3'd3;
  localparam logic [PORT_W-1:0] OTHER_PORT = 3'd5;
  localparam logic [71:0] IDLE_WORD = {8'hFF, {8{8'h07}}};
  localparam logic [71:0] ERROR_WORD = {8'hFF, {8{8'hFE}}};
  localparam int LOOP_LIMIT = 4;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic port_rx_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic port_rx_rst_n = 1'b0;

  always #416 core_clk = !core_clk;
  always #1280 tx_clk = !tx_clk;
  always #1279 port_rx_clk = !port_rx_clk;

  // DUT PINS
  logic [3:0]          scan_out;
  logic [63:0]         rx_data = {8{8'h07}};
  logic [7:0]          rx_ctrl = 8'hFF;
  logic [63:0]         tx_data;
  logic [7:0]          tx_ctrl;

  logic                ibus_in_valid = 1'b0;
  logic [LINE_W-1:0]   ibus_in_line = '0;
  logic [PORT_W-1:0]   ibus_in_port = '0;
  logic [CLIENT_W-1:0] ibus_in_client = '0;
  logic                ibus_in_sop = 1'b0;
  logic                ibus_in_eop = 1'b0;
  logic                ibus_in_abort = 1'b0;
  logic [COUNT_W-1:0]  ibus_in_count = '0;
  logic                ibus_in_rsp_valid = 1'b0;
  logic [31:0]         ibus_in_rsp_data = '0;
  logic                ibus_in_rsp_error = 1'b0;
  logic                ibus_out_valid;
  logic [LINE_W-1:0]   ibus_out_line;
  logic [PORT_W-1:0]   ibus_out_port;
  logic [CLIENT_W-1:0] ibus_out_client;
  logic                ibus_out_sop;
  logic                ibus_out_eop;
  logic                ibus_out_abort;
  logic [COUNT_W-1:0]  ibus_out_count;
  logic                ibus_out_rsp_valid;
  logic [31:0]         ibus_out_rsp_data;
  logic                ibus_out_rsp_error;

  logic                ebus_in_valid = 1'b0;
  logic [LINE_W-1:0]   ebus_in_line = '0;
  logic [PORT_W-1:0]   ebus_in_port = '0;
  logic                ebus_in_sop = 1'b0;
  logic                ebus_in_eop = 1'b0;
  logic                ebus_in_error = 1'b0;
  logic [COUNT_W-1:0]  ebus_in_count = '0;
  logic                ebus_in_req_valid = 1'b0;
  logic [PORT_W-1:0]   ebus_in_req_port = '0;
  logic                ebus_in_req_write = 1'b0;
  logic [CFG_ADDR_W-1:0] ebus_in_req_addr = '0;
  logic [31:0]         ebus_in_req_data = '0;
  logic                ebus_out_valid;
  logic [LINE_W-1:0]   ebus_out_line;
  logic [PORT_W-1:0]   ebus_out_port;
  logic                ebus_out_sop;
  logic                ebus_out_eop;
  logic                ebus_out_error;
  logic [COUNT_W-1:0]  ebus_out_count;
  logic                ebus_out_req_valid;
  logic [PORT_W-1:0]   ebus_out_req_port;
  logic                ebus_out_req_write;
  logic [CFG_ADDR_W-1:0] ebus_out_req_addr;
  logic [31:0]         ebus_out_req_data;

  logic                nom_valid;
  logic [CLIENT_W-1:0] nom_client;
  logic                grant_valid = 1'b0;
  logic                grant_last = 1'b0;
  logic                ing_credit = 1'b0;
  logic                egr_credit;

  mtna_port dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port_rx_clk),
    .port_rx_rst_n(port_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .port_index(PORT),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .tx_data(tx_data),
    .tx_ctrl(tx_ctrl),
    .ibus_in_valid(ibus_in_valid),
    .ibus_in_line(ibus_in_line),
    .ibus_in_port(ibus_in_port),
    .ibus_in_client(ibus_in_client),
    .ibus_in_sop(ibus_in_sop),
    .ibus_in_eop(ibus_in_eop),
    .ibus_in_abort(ibus_in_abort),
    .ibus_in_count(ibus_in_count),
    .ibus_in_rsp_valid(ibus_in_rsp_valid),
    .ibus_in_rsp_data(ibus_in_rsp_data),
    .ibus_in_rsp_error(ibus_in_rsp_error),
    .ibus_out_valid(ibus_out_valid),
    .ibus_out_line(ibus_out_line),
    .ibus_out_port(ibus_out_port),
    .ibus_out_client(ibus_out_client),
    .ibus_out_sop(ibus_out_sop),
    .ibus_out_eop(ibus_out_eop),
    .ibus_out_abort(ibus_out_abort),
    .ibus_out_count(ibus_out_count),
    .ibus_out_rsp_valid(ibus_out_rsp_valid),
    .ibus_out_rsp_data(ibus_out_rsp_data),
    .ibus_out_rsp_error(ibus_out_rsp_error),
    .ebus_in_valid(ebus_in_valid),
    .ebus_in_line(ebus_in_line),
    .ebus_in_port(ebus_in_port),
    .ebus_in_sop(ebus_in_sop),
    .ebus_in_eop(ebus_in_eop),
    .ebus_in_error(ebus_in_error),
    .ebus_in_count(ebus_in_count),
    .ebus_in_req_valid(ebus_in_req_valid),
    .ebus_in_req_port(ebus_in_req_port),
    .ebus_in_req_write(ebus_in_req_write),
    .ebus_in_req_addr(ebus_in_req_addr),
    .ebus_in_req_data(ebus_in_req_data),
    .ebus_out_valid(ebus_out_valid),
    .ebus_out_line(ebus_out_line),
    .ebus_out_port(ebus_out_port),
    .ebus_out_sop(ebus_out_sop),
    .ebus_out_eop(ebus_out_eop),
    .ebus_out_error(ebus_out_error),
    .ebus_out_count(ebus_out_count),
    .ebus_out_req_valid(ebus_out_req_valid),
    .ebus_out_req_port(ebus_out_req_port),
    .ebus_out_req_write(ebus_out_req_write),
    .ebus_out_req_addr(ebus_out_req_addr),
    .ebus_out_req_data(ebus_out_req_data),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .grant_valid(grant_valid),
    .grant_last(grant_last),
    .ing_credit(ing_credit),
    .egr_credit(egr_credit)
  );

  // BOOKKEEPING
  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // CLIENT FRAMES
  typedef logic [71:0] word_list_t[$];

  function automatic logic [31:0] crc32(input logic [7:0] octets[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (octets[i]) begin
      crc = crc ^ {24'd0, octets[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Octets from the destination address to the check sequence, tagged with VLAN ID = client.
  function automatic void make_frame(input int client, input int length, ref logic [7:0] octets[$]);
    logic [31:0] fcs;
    octets.delete();
    for (int i = 0; i < 6; i++) octets.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++) octets.push_back(8'h20 + 8'(i));
    octets.push_back(8'h81);
    octets.push_back(8'h00);
    octets.push_back(8'h00);
    octets.push_back(8'(client));
    octets.push_back(8'h08);
    octets.push_back(8'h00);
    while (octets.size() < length - 4) octets.push_back(8'($urandom_range(255, 0)));
    fcs = crc32(octets);
    for (int i = 0; i < 4; i++) octets.push_back(fcs[8*i +: 8]);
  endfunction

  // Client words of one frame: start word, frame octets, terminate and idles to the word end.
  function automatic void frame_words(input logic [7:0] octets[$], ref word_list_t words);
    logic [7:0] stream[$];
    logic [7:0] flags[$];
    logic [71:0] word;
    words.delete();
    stream.push_back(8'hFB);
    flags.push_back(8'h01);
    for (int i = 0; i < 6; i++) begin
      stream.push_back(8'h55);
      flags.push_back(8'h00);
    end
    stream.push_back(8'hD5);
    flags.push_back(8'h00);
    foreach (octets[i]) begin
      stream.push_back(octets[i]);
      flags.push_back(8'h00);
    end
    stream.push_back(8'hFD);
    flags.push_back(8'h01);
    while (stream.size() % 8 != 0) begin
      stream.push_back(8'h07);
      flags.push_back(8'h01);
    end
    for (int w = 0; w < stream.size() / 8; w++) begin
      word = '0;
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = stream[8*w + i];
        word[64 + i] = flags[8*w + i][0];
      end
      words.push_back(word);
    end
  endfunction

  function automatic int terminate_position(input logic [71:0] word);
    for (int i = 0; i < 8; i++) begin
      if (word[64 + i] && (word[8*i +: 8] == 8'hFD)) return i;
    end
    return -1;
  endfunction

  // One 66b block of a client word, with the client index in octet 1 of a start block.
  function automatic logic [BLOCK_W-1:0] encode(input logic [71:0] word, input int client, input bit error_block);
    logic [63:0] payload;
    int t;
    if (error_block) begin
      payload = '0;
      payload[7:0] = BT_CTRL;
      for (int i = 0; i < 8; i++) payload[8 + 7*i +: 7] = CC_ERROR;
      return {payload, SYNC_CTRL};
    end
    if (word[71:64] == 8'h00) return {word[63:0], SYNC_DATA};
    if (word[71:64] == 8'h01 && word[7:0] == 8'hFB) begin
      payload = word[63:0];
      payload[7:0] = BT_START;
      payload[15:8] = 8'(client);
      return {payload, SYNC_CTRL};
    end
    t = terminate_position(word);
    payload = '0;
    case (t)
      0: payload[7:0] = BT_TERM0;
      1: payload[7:0] = BT_TERM1;
      2: payload[7:0] = BT_TERM2;
      3: payload[7:0] = BT_TERM3;
      4: payload[7:0] = BT_TERM4;
      5: payload[7:0] = BT_TERM5;
      6: payload[7:0] = BT_TERM6;
      default: payload[7:0] = BT_TERM7;
    endcase
    for (int i = 0; i < t; i++) payload[8*i + 8 +: 8] = word[8*i +: 8];
    return {payload, SYNC_CTRL};
  endfunction

  // EGRESS SOURCE
  typedef struct packed {
    logic [LINE_W-1:0]  line;
    logic               sop;
    logic               eop;
    logic               error;
    logic [COUNT_W-1:0] count;
  } egress_line_t;

  egress_line_t egress_queue[$];
  word_list_t   expected_frames[$];
  int           egress_credits = TX_BUFFER_LINES;
  int           egress_lines_sent = 0;
  int           credits_returned = 0;
  int           lines_in_clear = 0;
  bit           other_traffic = 1'b0;

  task automatic queue_egress_frame(input int client, input int length, input bit with_error);
    logic [7:0]   octets[$];
    word_list_t   words;
    egress_line_t entry;
    int           total;
    make_frame(client, length, octets);
    frame_words(octets, words);
    total = words.size();
    for (int first = 0; first < total; first += 4) begin
      entry = '0;
      entry.sop = (first == 0);
      entry.eop = (first + 4 >= total);
      entry.error = entry.eop && with_error;
      entry.count = COUNT_W'((total - first) > 4 ? 4 : (total - first));
      for (int k = 0; k < int'(entry.count); k++) begin
        entry.line[BLOCK_W*k +: BLOCK_W] = encode(words[first + k], client, with_error && (first + k == total - 1));
      end
      egress_queue.push_back(entry);
    end
    if (with_error) words[total - 1] = ERROR_WORD;
    expected_frames.push_back(words);
  endtask

  always @(negedge core_clk) begin
    ebus_in_valid <= 1'b0;
    if (core_rst_n && egress_queue.size() > 0 && egress_credits > 0 && $urandom_range(3, 0) != 0) begin
      egress_line_t entry;
      entry = egress_queue.pop_front();
      ebus_in_valid <= 1'b1;
      ebus_in_port <= PORT;
      ebus_in_line <= entry.line;
      ebus_in_sop <= entry.sop;
      ebus_in_eop <= entry.eop;
      ebus_in_error <= entry.error;
      ebus_in_count <= entry.count;
      egress_credits--;
      egress_lines_sent++;
      if (!tx_rst_n) lines_in_clear++;
    end else if (other_traffic && $urandom_range(1, 0) == 1) begin
      ebus_in_valid <= 1'b1;
      ebus_in_port <= OTHER_PORT;
      for (int i = 0; i < LINE_W / 32 + 1; i++) ebus_in_line[32*i +: 32] <= $urandom;
      ebus_in_sop <= 1'($urandom_range(1, 0));
      ebus_in_eop <= 1'($urandom_range(1, 0));
      ebus_in_error <= 1'b0;
      ebus_in_count <= 3'd4;
    end
    if (egr_credit) begin
      egress_credits++;
      credits_returned++;
      if (egress_credits > TX_BUFFER_LINES) fail("more egress credit returned than lines sent");
    end
  end

  // EGRESS BUS CHECK
  logic                  ebus_seen_valid;
  logic [LINE_W-1:0]     ebus_seen_line;
  logic [PORT_W-1:0]     ebus_seen_port;
  logic                  ebus_seen_req_valid;
  logic [PORT_W-1:0]     ebus_seen_req_port;
  logic [CFG_ADDR_W-1:0] ebus_seen_req_addr;
  logic [31:0]           ebus_seen_req_data;
  int                    forwarded_lines = 0;
  int                    forwarded_requests = 0;

  always @(posedge core_clk) begin
    ebus_seen_valid <= ebus_in_valid;
    ebus_seen_line <= ebus_in_line;
    ebus_seen_port <= ebus_in_port;
    ebus_seen_req_valid <= ebus_in_req_valid;
    ebus_seen_req_port <= ebus_in_req_port;
    ebus_seen_req_addr <= ebus_in_req_addr;
    ebus_seen_req_data <= ebus_in_req_data;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && cycle > 20) begin
      if (ebus_out_valid !== (ebus_seen_valid && ebus_seen_port != PORT)) begin
        fail("egress bus slot not forwarded or not taken off");
      end else if (ebus_out_valid) begin
        forwarded_lines++;
        if (ebus_out_line !== ebus_seen_line || ebus_out_port !== ebus_seen_port) fail("egress line changed in the stop");
      end
      if (ebus_out_req_valid !== (ebus_seen_req_valid && ebus_seen_req_port != PORT)) begin
        fail("request not forwarded or not taken off");
      end else if (ebus_out_req_valid) begin
        forwarded_requests++;
        if (ebus_out_req_addr !== ebus_seen_req_addr || ebus_out_req_data !== ebus_seen_req_data) fail("request changed in the stop");
      end
    end
  end

  // CLIENT TRANSMIT CHECK
  bit  tx_lenient = 1'b0;
  int  tx_reset_cycles = 0;
  bit  tx_in_frame = 1'b0;
  bit  gap_open = 1'b0;
  int  gap_octets = 0;
  int  gaps[$];
  int  frames_out = 0;
  int  frames_cut = 0;
  int  frames_skipped = 0;
  word_list_t tx_words;

  function automatic bit same_words(input word_list_t a, input word_list_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic tx_frame_done();
    word_list_t expected;
    bit         found;
    frames_out++;
    found = 1'b0;
    while (!found && expected_frames.size() > 0) begin
      expected = expected_frames.pop_front();
      if (same_words(expected, tx_words)) begin
        found = 1'b1;
      end else if (tx_lenient) begin
        frames_skipped++;
      end else begin
        fail($sformatf("client frame %0d differs from the frame sent (%0d words, %0d expected)",
                       frames_out, tx_words.size(), expected.size()));
        found = 1'b1;
      end
    end
    if (!found) fail("client frame that was never sent");
  endtask

  always @(negedge tx_clk) begin
    logic [71:0] word;
    int t;
    word = {tx_ctrl, tx_data};
    tx_reset_cycles = tx_rst_n ? 0 : tx_reset_cycles + 1;
    if (!tx_rst_n) begin
      if (tx_in_frame) frames_cut++;
      tx_in_frame = 1'b0;
      gap_open = 1'b0;
      if (tx_reset_cycles > 2 && word !== IDLE_WORD) fail("client output not idle during tx_rst_n");
    end else if (!tx_in_frame) begin
      if (word[64] && word[7:0] == 8'hFB) begin
        if (gap_open) gaps.push_back(gap_octets);
        gap_open = 1'b0;
        tx_in_frame = 1'b1;
        tx_words.delete();
        tx_words.push_back(word);
      end else if (word === IDLE_WORD) begin
        gap_octets += 8;
      end else if (cycle > 400) begin
        fail($sformatf("client word %h outside a frame", word));
      end
    end else begin
      tx_words.push_back(word);
      t = terminate_position(word);
      if (t >= 0) begin
        tx_in_frame = 1'b0;
        gap_open = 1'b1;
        gap_octets = 8 - t;
        tx_frame_done();
      end else if (word === ERROR_WORD) begin
        tx_in_frame = 1'b0;
        gap_open = 1'b0;
        tx_frame_done();
      end else if (word === IDLE_WORD) begin
        fail("idle word inside a client frame");
        tx_in_frame = 1'b0;
      end
    end
  end

  // CONFIGURATION ACCESS
  logic        rsp_seen = 1'b0;
  logic        rsp_error_seen;
  logic [31:0] rsp_data_seen;
  int          responses = 0;
  logic        ibus_seen_rsp_valid;
  logic [31:0] ibus_seen_rsp_data;
  logic        ibus_seen_rsp_error;

  task automatic access(input bit write, input logic [PORT_W-1:0] port, input logic [7:0] address,
                        input logic [31:0] data, output bit error, output logic [31:0] read_data);
    int waited;
    @(negedge core_clk);
    rsp_seen = 1'b0;
    ebus_in_req_valid = 1'b1;
    ebus_in_req_port = port;
    ebus_in_req_write = write;
    ebus_in_req_addr = address;
    ebus_in_req_data = data;
    @(negedge core_clk);
    ebus_in_req_valid = 1'b0;
    waited = 0;
    while (!rsp_seen && waited < 20) begin
      @(negedge core_clk);
      waited++;
    end
    error = rsp_error_seen;
    read_data = rsp_data_seen;
    if (port == PORT && !rsp_seen) fail($sformatf("no response to the request at %h", address));
    if (port != PORT && rsp_seen) fail("response to a request for another port");
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string name);
    bit          error;
    logic [31:0] data;
    access(1'b0, PORT, address, '0, error, data);
    if (error || data !== value) fail($sformatf("%s read %h error %0d, expected %h", name, data, error, value));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    bit          error;
    logic [31:0] data;
    access(1'b1, PORT, address, value, error, data);
  endtask

  always @(posedge core_clk) begin
    ibus_seen_rsp_valid <= ibus_in_rsp_valid;
    ibus_seen_rsp_data <= ibus_in_rsp_data;
    ibus_seen_rsp_error <= ibus_in_rsp_error;
  end

  always @(negedge core_clk) begin
    if (ibus_out_rsp_valid && !ibus_seen_rsp_valid) begin
      if (rsp_seen) fail("second response to one request");
      rsp_seen = 1'b1;
      rsp_error_seen = ibus_out_rsp_error;
      rsp_data_seen = ibus_out_rsp_data;
      responses++;
    end
    if (ibus_seen_rsp_valid && (!ibus_out_rsp_valid || ibus_out_rsp_data !== ibus_seen_rsp_data
                                || ibus_out_rsp_error !== ibus_seen_rsp_error)) begin
      fail("response from the west not forwarded");
    end
  end

  // INGRESS SOURCE AND BUS CHECK
  bit                  west_traffic = 1'b0;
  logic                ibus_seen_valid;
  logic [LINE_W-1:0]   ibus_seen_line;
  logic [PORT_W-1:0]   ibus_seen_port;
  logic [CLIENT_W-1:0] ibus_seen_client;
  logic                ibus_seen_sop;
  logic                ibus_seen_eop;
  int                  own_lines = 0;
  int                  own_packets = 0;
  int                  west_lines = 0;

  // Packets of this port in ingress order per client, each with its line count.
  int  packet_lines[16][$];
  bit  packet_complete[16][$];
  int  open_client = -1;
  int  last;

  always @(negedge core_clk) begin
    ibus_in_valid <= 1'b0;
    if (west_traffic && $urandom_range(9, 0) < 6) begin
      ibus_in_valid <= 1'b1;
      for (int i = 0; i < LINE_W / 32 + 1; i++) ibus_in_line[32*i +: 32] <= $urandom;
      ibus_in_port <= 3'd1;
      ibus_in_client <= 4'($urandom_range(15, 0));
      ibus_in_sop <= 1'($urandom_range(1, 0));
      ibus_in_eop <= 1'($urandom_range(1, 0));
      ibus_in_abort <= 1'b0;
      ibus_in_count <= 3'($urandom_range(4, 1));
    end
  end

  always @(posedge core_clk) begin
    ibus_seen_valid <= ibus_in_valid;
    ibus_seen_line <= ibus_in_line;
    ibus_seen_port <= ibus_in_port;
    ibus_seen_client <= ibus_in_client;
    ibus_seen_sop <= ibus_in_sop;
    ibus_seen_eop <= ibus_in_eop;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && cycle > 20) begin
      if (ibus_seen_valid) begin
        west_lines++;
        if (!ibus_out_valid || ibus_out_line !== ibus_seen_line || ibus_out_port !== ibus_seen_port
            || ibus_out_client !== ibus_seen_client || ibus_out_sop !== ibus_seen_sop
            || ibus_out_eop !== ibus_seen_eop) begin
          fail("ingress line from the west not forwarded unchanged");
        end
      end else if (ibus_out_valid) begin
        own_lines++;
        if (ibus_out_port !== PORT) fail("own ingress line with a wrong port field");
        if (ibus_out_sop) begin
          if (open_client >= 0) fail("ingress start while a packet is open");
          packet_lines[int'(ibus_out_client)].push_back(0);
          packet_complete[int'(ibus_out_client)].push_back(1'b0);
          open_client = int'(ibus_out_client);
        end
        if (open_client != int'(ibus_out_client)) begin
          fail("ingress line of another client inside a packet");
        end else begin
          last = packet_lines[open_client].size() - 1;
          packet_lines[open_client][last] = packet_lines[open_client][last] + 1;
          if (ibus_out_eop) begin
            packet_complete[open_client][packet_complete[open_client].size() - 1] = 1'b1;
            own_packets++;
            open_client = -1;
          end
        end
      end
    end
  end

  task automatic send_rx_frame(input int client, input int length);
    logic [7:0] octets[$];
    word_list_t words;
    make_frame(client, length, octets);
    frame_words(octets, words);
    foreach (words[i]) begin
      @(negedge port_rx_clk);
      rx_data = words[i][63:0];
      rx_ctrl = words[i][71:64];
    end
    repeat (2) begin
      @(negedge port_rx_clk);
      rx_data = {8{8'h07}};
      rx_ctrl = 8'hFF;
    end
  endtask

  // SCHEDULER MODEL
  // Tags follow the nominator's rule: the active client keeps its own tag, every other
  // client is held at or above the tag of the last nomination.
  bit          grant_hold = 1'b1;
  bit          tag_check = 1'b0;
  bit          outstanding = 1'b0;
  int          nominations = 0;
  int          nominated[16];
  longint      model_tag[16];
  longint      virtual_time = 0;
  int          active_client = 0;
  int          increment[16];
  int          grant_clients[$];
  int          last_grant_cycle = -1;
  int          loop_worst = 0;
  int          loop_count = 0;

  // Packets already nominated stay at the front of their queue until granted.
  int          pending[16];

  function automatic bit model_eligible(input int client);
    int head;
    head = pending[client];
    if (packet_lines[client].size() <= head) return 1'b0;
    return packet_complete[client][head] || packet_lines[client][head] >= 2;
  endfunction

  function automatic longint effective_tag(input int client);
    if (client == active_client) return model_tag[client];
    return (model_tag[client] > virtual_time) ? model_tag[client] : virtual_time;
  endfunction

  always @(negedge core_clk) begin
    if (nom_valid) begin
      int winner;
      winner = int'(nom_client);
      nominations++;
      nominated[winner]++;
      if (outstanding) fail("second nomination outstanding");
      if (!model_eligible(winner)) fail($sformatf("nominated client %0d has no eligible packet", winner));
      if (last_grant_cycle >= 0) begin
        if (cycle - last_grant_cycle > loop_worst) loop_worst = cycle - last_grant_cycle;
        if (cycle - last_grant_cycle > LOOP_LIMIT) fail($sformatf("nomination %0d cycles after grant_last", cycle - last_grant_cycle));
        loop_count++;
        last_grant_cycle = -1;
      end
      if (tag_check) begin
        for (int c = 0; c < CLIENTS; c++) begin
          if (model_eligible(c) && effective_tag(c) < effective_tag(winner)) begin
            fail($sformatf("client %0d nominated with tag %0d while client %0d holds %0d",
                           winner, effective_tag(winner), c, effective_tag(c)));
          end
        end
      end
      virtual_time = effective_tag(winner);
      for (int c = 0; c < CLIENTS; c++) model_tag[c] = effective_tag(c);
      active_client = winner;
      outstanding = 1'b1;
      grant_clients.push_back(winner);
      pending[winner]++;
    end
  end

  initial begin
    int lines;
    int client;
    forever begin
      @(negedge core_clk);
      if (!grant_hold && grant_clients.size() > 0) begin
        client = grant_clients.pop_front();
        lines = packet_lines[client].pop_front();
        if (!packet_complete[client].pop_front()) fail("granting a packet whose end has not been seen");
        pending[client]--;
        core_cycles(3);
        for (int i = 0; i < lines; i++) begin
          grant_valid = 1'b1;
          grant_last = (i == lines - 1);
          model_tag[client] += longint'(increment[client]);
          if (i == lines - 1) begin
            outstanding = 1'b0;
            last_grant_cycle = cycle;
          end
          @(negedge core_clk);
          grant_valid = 1'b0;
          grant_last = 1'b0;
        end
      end
    end
  end

  // UNKNOWN OUTPUTS
  always @(negedge core_clk) begin
    if (core_rst_n && cycle > 20) begin
      if ($isunknown({nom_valid, egr_credit, ibus_out_valid, ebus_out_valid, ibus_out_rsp_valid,
                      ebus_out_req_valid, scan_out})) begin
        fail("unknown control output");
      end
    end
  end

  // SEQUENCE
  initial begin
    bit          error;
    logic [31:0] data;
    int          count;
    int          sum;
    int          limit;

    for (int c = 0; c < 16; c++) increment[c] = 256;

    #200000;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    port_rx_rst_n = 1'b1;
    core_cycles(30);

    // Registers
    expect_read(8'h20, 32'd256, "WFQ_INCREMENT[0]");
    expect_read(8'h08, 32'd16, "TX_FILL_THRESHOLD");
    write_register(8'h08, 32'd40);
    expect_read(8'h08, 32'd40, "TX_FILL_THRESHOLD");
    expect_read(8'h00, 32'd1, "PORT_CONTROL");
    access(1'b0, PORT, 8'hFF, '0, error, data);
    if (!error) fail("unmapped address answered without error");
    access(1'b1, PORT, 8'h06, 32'd5, error, data);
    if (!error) fail("write to TX_FRAMES answered without error");
    access(1'b0, OTHER_PORT, 8'h08, '0, error, data);
    if (forwarded_requests != 1) fail("request for another port not forwarded");
    @(negedge core_clk);
    ibus_in_rsp_valid = 1'b1;
    ibus_in_rsp_data = 32'hA5A5_0001;
    @(negedge core_clk);
    ibus_in_rsp_valid = 1'b0;
    core_cycles(4);

    // Egress frames with the full gap
    other_traffic = 1'b1;
    queue_egress_frame(1, 64, 1'b0);
    queue_egress_frame(1, 65, 1'b0);
    queue_egress_frame(2, 68, 1'b0);
    for (int i = 0; i < 12; i++) queue_egress_frame($urandom_range(15, 0), $urandom_range(300, 64), 1'b0);
    queue_egress_frame(3, 100, 1'b1);
    queue_egress_frame(3, 1518, 1'b0);
    for (int i = 0; i < 6; i++) queue_egress_frame($urandom_range(15, 0), 64, 1'b0);
    wait (egress_queue.size() == 0 && expected_frames.size() == 0);
    core_cycles(100);
    other_traffic = 1'b0;
    count = 0;
    sum = 0;
    foreach (gaps[i]) begin
      if (gaps[i] < 5 || gaps[i] > 19) fail($sformatf("gap of %0d octets", gaps[i]));
      sum += gaps[i];
      count++;
    end
    // The deficit count stays within 0 to 7, and the gap after the error frame is not
    // measured but moves the count by 4, so the sum may miss 12 per gap by 11.
    if (count < 15 || sum > 12 * count + 11 || sum < 12 * count - 11) begin
      fail($sformatf("%0d gaps average %0d/%0d octets", count, sum, count));
    end
    $display("gaps: %0d, average %0.2f octets", count, real'(sum) / count);
    if (egress_credits != TX_BUFFER_LINES) fail("egress credits not all returned");
    expect_read(8'h06, 32'(frames_out), "TX_FRAMES");
    expect_read(8'h07, 32'd1, "TX_ERRORS");

    // Egress frames with the shortened gap
    write_register(8'h08, 32'd12);
    gaps.delete();
    gap_open = 1'b0;
    for (int i = 0; i < 10; i++) queue_egress_frame(5, $urandom_range(200, 64), 1'b0);
    wait (egress_queue.size() == 0 && expected_frames.size() == 0);
    core_cycles(100);
    count = 0;
    foreach (gaps[i]) begin
      if (gaps[i] > 8) count++;
    end
    if (gaps.size() < 8 || count > 1) fail($sformatf("%0d of %0d gaps not shortened", count, gaps.size()));
    write_register(8'h08, 32'd40);

    // tx_rst_n in mid-traffic, with lines arriving during the clear
    tx_lenient = 1'b1;
    for (int i = 0; i < 12; i++) queue_egress_frame(6, $urandom_range(400, 64), 1'b0);
    count = frames_out;
    wait (frames_out >= count + 3);
    #30000;
    tx_rst_n = 1'b0;
    #200000;
    tx_rst_n = 1'b1;
    wait (egress_queue.size() == 0);
    #2000000;
    if (egress_credits != TX_BUFFER_LINES) fail($sformatf("%0d egress credits after tx_rst_n", egress_credits));
    if (credits_returned != egress_lines_sent) fail("credit count differs from lines sent");
    if (frames_skipped + frames_cut == 0) fail("tx_rst_n discarded nothing");
    if (lines_in_clear == 0) fail("no egress line arrived during tx_rst_n");
    expected_frames.delete();
    tx_lenient = 1'b0;
    queue_egress_frame(7, 130, 1'b0);
    queue_egress_frame(8, 64, 1'b0);
    wait (egress_queue.size() == 0 && expected_frames.size() == 0);
    core_cycles(100);

    // Ingress lines and nominations
    write_register(8'h21, 32'd256);
    write_register(8'h22, 32'd512);
    increment[2] = 512;
    for (int c = 0; c < 5; c++) write_register(8'h10 + 8'(c), 32'h80FF_F000 | 32'(c));
    west_traffic = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send_rx_frame(1, $urandom_range(200, 64));
      send_rx_frame(2, $urandom_range(200, 64));
    end
    send_rx_frame(4, 300);
    send_rx_frame(4, 64);
    limit = 0;
    while (own_packets < 14 && limit < 5000) begin
      core_cycles(1);
      limit++;
    end
    if (own_packets != 14) fail($sformatf("%0d of 14 packets reached the ingress bus", own_packets));
    core_cycles(50);
    west_traffic = 1'b0;
    tag_check = 1'b1;
    grant_hold = 1'b0;
    limit = 0;
    while (nominations < 14 && limit < 5000) begin
      core_cycles(1);
      limit++;
    end
    core_cycles(50);
    if (nominations != 14) fail($sformatf("%0d of 14 packets nominated", nominations));
    if (nominated[1] != 6 || nominated[2] != 6 || nominated[4] != 2) fail("nominations per client wrong");
    if (loop_count < 10 || loop_worst > LOOP_LIMIT) fail("grant loop not measured");
    $display("own lines %0d, west lines %0d, egress lines %0d, forwarded %0d",
             own_lines, west_lines, egress_lines_sent, forwarded_lines);
    $display("nominations %0d, grant_last to nom_valid at most %0d cycles", nominations, loop_worst);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $error("mtna_port bench failed");
    end
    $finish;
  end

  initial begin
    #60000000;
    $display("0 passed, 1 failed (timeout)");
    $error("mtna_port bench timed out");
    $finish;
  end

endmodule
