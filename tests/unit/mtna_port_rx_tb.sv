// Unit testbench of the receive path, with its own model of the expected lines.

module tb;

  import mtna_pkg::*;

  typedef struct packed {
    logic [LINE_W-1:0]   data;
    logic [CLIENT_W-1:0] client;
    logic                sop;
    logic                eop;
    logic                aborted;
    logic [COUNT_W-1:0]  count;
  } line_t;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  always begin
    #417 core_clk = 1'b1;
    #416 core_clk = 1'b0;
  end

  always begin
    #1280 rx_clk = ~rx_clk;
  end

  // DUT
  logic [63:0]         rx_data;
  logic [7:0]          rx_ctrl;
  logic                line_valid;
  logic [LINE_W-1:0]   line_data;
  logic [CLIENT_W-1:0] line_client;
  logic                line_sop;
  logic                line_eop;
  logic                line_abort;
  logic [COUNT_W-1:0]  line_count;
  logic                line_ready;
  logic                ing_credit;
  logic                cfg_valid;
  logic                cfg_write;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic                cfg_rsp_valid;
  logic                cfg_rsp_hit;
  logic [31:0]         cfg_rsp_data;

  mtna_port_rx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_client(line_client),
    .line_sop(line_sop),
    .line_eop(line_eop),
    .line_abort(line_abort),
    .line_count(line_count),
    .line_ready(line_ready),
    .ing_credit(ing_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_hit(cfg_rsp_hit),
    .cfg_rsp_data(cfg_rsp_data)
  );

  // MODEL STATE
  line_t       expected [$];
  int          errors = 0;
  int          lines_seen = 0;
  int          model_credit = ING_CREDITS;
  int          owed_credit = 0;
  bit          return_credit = 1'b1;
  int          ready_percent = 70;
  logic [11:0] class_vid [CLIENTS];
  logic [11:0] class_mask [CLIENTS];
  bit          class_valid [CLIENTS];
  bit          red_client [CLIENTS];
  int          want_frames = 0;
  int          want_fcs_errors = 0;
  int          want_misses = 0;
  int          want_red = 0;
  int          want_aborts = 0;

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, SYNC_CTRL};

  function automatic logic [31:0] crc32(input byte octets [$]);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    foreach (octets[i]) begin
      for (int b = 0; b < 8; b++) begin
        state = (state[0] ^ octets[i][b]) ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
      end
    end
    return ~state;
  endfunction

  // Destination, source, optional tag, type, payload, then the check sequence
  function automatic void build_frame(output byte octets [$], input int length, input bit with_tag, input logic [11:0] vid,
                                      input bit bad_fcs);
    logic [31:0] fcs;
    octets = {};
    for (int i = 0; i < length - 4; i++) begin
      octets.push_back(byte'($urandom));
    end
    if (with_tag) begin
      octets[12] = 8'h81;
      octets[13] = 8'h00;
      octets[14] = {4'h0, vid[11:8]};
      octets[15] = vid[7:0];
    end else begin
      octets[12] = 8'h08;
      octets[13] = 8'h00;
    end
    fcs = crc32(octets);
    if (bad_fcs) begin
      fcs = fcs ^ 32'h0000_0100;
    end
    for (int i = 0; i < 4; i++) begin
      octets.push_back(byte'(fcs[8*i +: 8]));
    end
  endfunction

  function automatic int classify(input logic [11:0] vid);
    for (int c = 0; c < CLIENTS; c++) begin
      if (class_valid[c] && (((vid ^ class_vid[c]) & class_mask[c]) == 12'h0)) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Expected lines of one frame, under the same credit rule as the port
  function automatic void expect_frame(input byte octets [$], input int client, input bit bad_fcs);
    logic [65:0] blocks [$];
    logic [63:0] payload;
    int          full_words;
    int          rest;
    int          line_total;
    line_t       line;
    line_t       lines [$];

    payload = {8'hD5, {5{8'h55}}, 8'(client), 8'h78};
    blocks.push_back({payload, SYNC_CTRL});
    full_words = octets.size() / 8;
    rest = octets.size() % 8;
    for (int w = 0; w < full_words; w++) begin
      for (int i = 0; i < 8; i++) begin
        payload[8*i +: 8] = octets[8*w + i];
      end
      blocks.push_back({payload, SYNC_DATA});
    end
    payload = '0;
    payload[7:0] = (rest == 0) ? 8'h87 : (rest == 1) ? 8'h99 : (rest == 2) ? 8'hAA : (rest == 3) ? 8'hB4 :
                   (rest == 4) ? 8'hCC : (rest == 5) ? 8'hD2 : (rest == 6) ? 8'hE1 : 8'hFF;
    for (int i = 0; i < rest; i++) begin
      payload[8 + 8*i +: 8] = octets[8*full_words + i];
    end
    blocks.push_back(bad_fcs ? ERROR_BLOCK : {payload, SYNC_CTRL});

    line_total = (blocks.size() + 3) / 4;
    for (int l = 0; l < line_total; l++) begin
      line = '0;
      line.client = CLIENT_W'(client);
      line.sop = (l == 0);
      line.eop = (l == line_total - 1);
      line.count = 3'd0;
      for (int k = 0; k < 4; k++) begin
        if (4*l + k < blocks.size()) begin
          line.data[66*k +: 66] = blocks[4*l + k];
          line.count = line.count + 3'd1;
        end
      end
      line.aborted = line.eop && bad_fcs;
      lines.push_back(line);
    end

    if (bad_fcs) begin
      want_fcs_errors++;
      if (line_total == 1) begin
        return;
      end
    end

    foreach (lines[l]) begin
      if (!lines[l].eop || lines[l].sop) begin
        if (model_credit < 2) begin
          want_aborts++;
          if (l > 0) begin
            lines[l].data[66*3 +: 66] = ERROR_BLOCK;
            lines[l].eop = 1'b1;
            lines[l].aborted = 1'b1;
            expected.push_back(lines[l]);
            model_credit--;
          end
          return;
        end
      end
      expected.push_back(lines[l]);
      model_credit--;
    end
    if (!bad_fcs) begin
      want_frames++;
    end
  endfunction

  // CLIENT SIDE
  // Inputs change on the falling edge, away from the edge that samples them
  task automatic send_word(input logic [63:0] data, input logic [7:0] ctrl);
    @(negedge rx_clk);
    rx_data = data;
    rx_ctrl = ctrl;
  endtask

  task automatic send_idle(input int words);
    for (int i = 0; i < words; i++) begin
      send_word({8{8'h07}}, 8'hFF);
    end
  endtask

  task automatic send_octets(input byte octets [$]);
    logic [63:0] data;
    logic [7:0]  ctrl;
    int          position;
    send_word({8'hD5, {6{8'h55}}, 8'hFB}, 8'h01);
    position = 0;
    while (1) begin
      for (int i = 0; i < 8; i++) begin
        if (position + i < octets.size()) begin
          data[8*i +: 8] = octets[position + i];
          ctrl[i] = 1'b0;
        end else if (position + i == octets.size()) begin
          data[8*i +: 8] = 8'hFD;
          ctrl[i] = 1'b1;
        end else begin
          data[8*i +: 8] = 8'h07;
          ctrl[i] = 1'b1;
        end
      end
      send_word(data, ctrl);
      if (ctrl != 8'h00) begin
        break;
      end
      position += 8;
    end
  endtask

  task automatic frame(input int length, input bit with_tag, input logic [11:0] vid, input bit bad_fcs, input int gap = 1);
    byte octets [$];
    int  client;
    build_frame(octets, length, with_tag, vid, bad_fcs);
    client = classify(with_tag ? vid : 12'h0);
    if (client < 0) begin
      want_misses++;
    end else if (red_client[client]) begin
      want_red++;
    end else begin
      expect_frame(octets, client, bad_fcs);
    end
    send_octets(octets);
    send_idle(gap);
  endtask

  // CONFIGURATION
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit hit,
                        input logic [31:0] rdata);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    if (cfg_rsp_valid) begin
      $display("ERROR: response one cycle after the request");
      errors++;
    end
    @(negedge core_clk);
    if (!cfg_rsp_valid || (cfg_rsp_hit !== hit) || (hit && (cfg_rsp_data !== rdata))) begin
      $display("ERROR: access %h write %0d: valid %b hit %b data %h, want hit %b data %h", addr, write,
               cfg_rsp_valid, cfg_rsp_hit, cfg_rsp_data, hit, rdata);
      errors++;
    end
  endtask

  task automatic write_class(input int client, input bit valid, input logic [11:0] vid, input logic [11:0] mask);
    access(1'b1, 8'h10 + 8'(client), {valid, 7'h0, mask, vid}, 1'b1, 32'h0);
    class_valid[client] = valid;
    class_vid[client] = vid;
    class_mask[client] = mask;
  endtask

  // LINE SIDE
  // Ready is chosen on the falling edge, so a line taken at the next rising edge
  // is known here.
  always @(negedge core_clk) begin
    line_t got;
    line_t want;
    logic [LINE_W-1:0] valid_mask;
    line_ready = ($urandom_range(99) < ready_percent);
    if (line_valid && line_ready && core_rst_n) begin
      got = {line_data, line_client, line_sop, line_eop, line_abort, line_count};
      lines_seen++;
      owed_credit++;
      if (expected.size() == 0) begin
        $display("ERROR: line with no line expected: client %0d sop %b eop %b", line_client, line_sop, line_eop);
        errors++;
      end else begin
        want = expected.pop_front();
        valid_mask = '0;
        for (int k = 0; k < 4; k++) begin
          if (k < int'(want.count)) begin
            valid_mask[66*k +: 66] = '1;
          end
        end
        if (((got.data & valid_mask) !== want.data) || (got.client !== want.client) || (got.sop !== want.sop) ||
            (got.eop !== want.eop) || (got.aborted !== want.aborted) || (got.count !== want.count)) begin
          $display("ERROR: line %0d: client %0d sop %b eop %b abort %b count %0d, want client %0d sop %b eop %b abort %b count %0d",
                   lines_seen, got.client, got.sop, got.eop, got.aborted, got.count, want.client, want.sop, want.eop,
                   want.aborted, want.count);
          for (int k = 0; k < 4; k++) begin
            $display("  block %0d: %h want %h", k, got.data[66*k +: 66], want.data[66*k +: 66]);
          end
          errors++;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    ing_credit = 1'b0;
    if (return_credit && (owed_credit > 0) && ($urandom_range(3) == 0)) begin
      ing_credit = 1'b1;
      owed_credit--;
      model_credit++;
    end
  end

  task automatic drain();
    int guard;
    guard = 0;
    while (((expected.size() != 0) || (return_credit && (owed_credit != 0))) && (guard < 20000)) begin
      @(posedge core_clk);
      guard++;
    end
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d lines never came", expected.size());
      errors++;
      expected = {};
    end
  endtask

  task automatic check_counters();
    access(1'b0, 8'h01, 32'h0, 1'b1, 32'(want_frames));
    access(1'b0, 8'h02, 32'h0, 1'b1, 32'(want_fcs_errors));
    access(1'b0, 8'h03, 32'h0, 1'b1, 32'(want_misses));
    access(1'b0, 8'h04, 32'h0, 1'b1, 32'(want_red));
    access(1'b0, 8'h05, 32'h0, 1'b1, 32'(want_aborts));

    // Counters are read-only, so a write must not hit and must change nothing
    access(1'b1, 8'h01, 32'h1234_5678, 1'b0, 32'h0);
    access(1'b0, 8'h01, 32'h0, 1'b1, 32'(want_frames));
  endtask

  // SEQUENCE
  initial begin
    rx_data = {8{8'h07}};
    rx_ctrl = 8'hFF;
    line_ready = 1'b0;
    ing_credit = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    for (int c = 0; c < CLIENTS; c++) begin
      class_valid[c] = (c == 0);
      class_vid[c] = 12'h0;
      class_mask[c] = 12'h0;
      red_client[c] = 1'b0;
    end

    repeat (10) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // Reset values and decode
    access(1'b0, 8'h00, 32'h0, 1'b1, 32'h1);
    access(1'b0, 8'h10, 32'h0, 1'b1, 32'h8000_0000);
    access(1'b0, 8'h11, 32'h0, 1'b1, 32'h0);
    access(1'b0, 8'h40 + 8'd4 * 8'd3 + 8'd2, 32'h0, 1'b1, 32'h000F_FFFF);
    access(1'b0, 8'h06, 32'h0, 1'b0, 32'h0);
    access(1'b0, 8'h20, 32'h0, 1'b0, 32'h0);

    // Untagged frames to client 0, back to back at line rate
    @(posedge rx_clk);
    for (int i = 0; i < 12; i++) begin
      frame(64 + i, 1'b0, 12'h0, 1'b0);
    end
    frame(1518, 1'b0, 12'h0, 1'b0);
    frame(64, 1'b0, 12'h0, 1'b0, 3);
    drain();

    // Classifier entries, with_tag frames and a miss
    write_class(0, 1'b1, 12'h000, 12'hFFF);
    write_class(3, 1'b1, 12'h064, 12'hFFF);
    write_class(5, 1'b1, 12'h200, 12'hF00);
    write_class(4, 1'b1, 12'h000, 12'h000);
    write_class(4, 1'b0, 12'h000, 12'h000);
    access(1'b0, 8'h13, 32'h0, 1'b1, 32'h80FF_F064);
    @(posedge rx_clk);
    frame(64, 1'b1, 12'h064, 1'b0);
    frame(80, 1'b1, 12'h2AB, 1'b0);
    frame(72, 1'b1, 12'h777, 1'b0);
    frame(64, 1'b0, 12'h0, 1'b0);
    frame(300, 1'b1, 12'h200, 1'b0);
    frame(64, 1'b1, 12'h065, 1'b0);
    drain();

    // Bad check sequences: a long frame ends in error, a one-line frame is dropped
    @(posedge rx_clk);
    frame(64, 1'b1, 12'h064, 1'b1);
    frame(19, 1'b0, 12'h0, 1'b1);
    frame(130, 1'b1, 12'h2FF, 1'b1);
    frame(67, 1'b1, 12'h064, 1'b0);
    frame(19, 1'b0, 12'h0, 1'b0);
    drain();

    // Policing: client 3 runs out of peak tokens and goes red
    access(1'b1, 8'h40 + 8'd4 * 8'd3 + 8'd1, 32'h0, 1'b1, 32'h0);
    access(1'b1, 8'h40 + 8'd4 * 8'd3 + 8'd3, 32'h0, 1'b1, 32'h0);
    access(1'b1, 8'h00, 32'h3, 1'b1, 32'h0);
    repeat (1100) @(posedge core_clk);
    red_client[3] = 1'b1;
    @(posedge rx_clk);
    frame(64, 1'b1, 12'h064, 1'b0);
    frame(64, 1'b1, 12'h201, 1'b0);
    frame(200, 1'b1, 12'h064, 1'b0);
    frame(100, 1'b0, 12'h0, 1'b0);
    drain();
    check_counters();

    // Credit shortage: no credit comes back while three long frames arrive
    ready_percent = 100;
    return_credit = 1'b0;
    @(posedge rx_clk);
    frame(1518, 1'b0, 12'h0, 1'b0, 2);
    frame(1518, 1'b0, 12'h0, 1'b0, 2);
    frame(1518, 1'b0, 12'h0, 1'b0, 2);
    frame(64, 1'b0, 12'h0, 1'b0);
    drain();
    return_credit = 1'b1;
    ready_percent = 70;
    drain();
    @(posedge rx_clk);
    frame(64, 1'b0, 12'h0, 1'b0);
    frame(64, 1'b1, 12'h201, 1'b0);
    drain();
    check_counters();

    if ((errors == 0) && (lines_seen > 0)) begin
      $display("PASS: %0d lines, %0d frames, %0d check errors, %0d misses, %0d red, %0d aborts", lines_seen,
               want_frames, want_fcs_errors, want_misses, want_red, want_aborts);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: time out");
    $finish;
  end

endmodule
