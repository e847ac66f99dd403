// Unit testbench of the egress subsystem: lane bursts in, egress lines out, checked frame by frame.
module mtna_egress_tb;
  import mtna_pkg::*;

  localparam int FATE_WHOLE = 0;    // must leave whole
  localparam int FATE_CLOSED = 1;   // must be closed: absent, or cut short with the error flag
  localparam int FATE_CUT = 2;      // closed after it started: cut short with the error flag
  localparam int FATE_FREED = 3;    // closed before it started: never seen

  localparam logic [BLOCK_W-1:0] IDLE_BLOCK = {56'd0, BT_CTRL, SYNC_CTRL};
  localparam logic [BLOCK_W-1:0] ERROR_BLOCK = {{8{CC_ERROR}}, BT_CTRL, SYNC_CTRL};
  localparam logic [BLOCK_W-1:0] BAD_HEADER_BLOCK = {64'h0123456789ABCDEF, 2'b00};

  class Frame;
    int port;
    int sequence_number;
    int client;
    int length;
    int fate;
    logic [BLOCK_W-1:0] blocks [$];
  endclass

  // DUT
  logic                core_clk;
  logic                core_rst_n;
  logic                burst_valid;
  logic [LINE_W-1:0]   burst_word;
  logic [PORT_W-1:0]   burst_port;
  logic                realign;
  logic [3*PORTS-1:0]  port_slots;
  logic                ebus_valid;
  logic [LINE_W-1:0]   ebus_line;
  logic [PORT_W-1:0]   ebus_port;
  logic                ebus_sop;
  logic                ebus_eop;
  logic                ebus_error;
  logic [COUNT_W-1:0]  ebus_count;
  logic [PORTS-1:0]    egr_credit;
  logic                cfg_valid;
  logic                cfg_write;
  logic [9:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic                cfg_rsp_valid;
  logic                cfg_rsp_hit;
  logic [31:0]         cfg_rsp_data;

  mtna_egress dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .burst_valid(burst_valid),
    .burst_word(burst_word),
    .burst_port(burst_port),
    .realign(realign),
    .port_slots(port_slots),
    .ebus_valid(ebus_valid),
    .ebus_line(ebus_line),
    .ebus_port(ebus_port),
    .ebus_sop(ebus_sop),
    .ebus_eop(ebus_eop),
    .ebus_error(ebus_error),
    .ebus_count(ebus_count),
    .egr_credit(egr_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_hit(cfg_rsp_hit),
    .cfg_rsp_data(cfg_rsp_data)
  );

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  // BENCH STATE
  int errors;
  int cycle;
  Frame expected [PORTS][$];
  logic [BLOCK_W-1:0] stream [PORTS][$];
  Frame stream_frame [PORTS][$];
  bit stream_last [PORTS][$];
  Frame in_progress [PORTS];
  int sequence_next [PORTS];
  int outstanding [PORTS];
  int credit_percent;
  bit [PORTS-1:0] credit_hold;
  int burst_percent;
  int run_length;
  bit pair_mode;
  int calendar_position;
  bit [39:0] slot_enabled;
  logic [BLOCK_W-1:0] received [PORTS][$];
  bit receiving [PORTS];
  int frames_whole;
  int frames_cut;
  int frames_absent;
  int lines_seen;
  bit sender_on;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // FRAME BUILDING
  function automatic logic [7:0] frame_octet(input int port, input int sequence_number, input int client,
                                             input int length, input int index);
    case (index)
      0: return 8'(port);
      1: return 8'(client);
      2: return 8'(sequence_number);
      3: return 8'(sequence_number >> 8);
      4: return 8'(length);
      5: return 8'(length >> 8);
      default: return 8'((index * 37) ^ (sequence_number * 11) ^ (port * 101) ^ (index >> 3));
    endcase
  endfunction

  function automatic logic [7:0] terminate_type(input int remainder);
    case (remainder)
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

  function automatic Frame make_frame(input int port, input int client, input int length);
    Frame frame;
    logic [63:0] payload;
    int whole;
    frame = new();
    frame.port = port;
    frame.client = client;
    frame.length = length;
    frame.sequence_number = sequence_next[port];
    frame.fate = FATE_WHOLE;
    sequence_next[port]++;
    payload = {8'hD5, {5{PREAMBLE}}, 8'(client), BT_START};
    frame.blocks.push_back({payload, SYNC_CTRL});
    whole = length / 8;
    for (int w = 0; w < whole; w++) begin
      for (int i = 0; i < 8; i++) begin
        payload[8*i +: 8] = frame_octet(port, frame.sequence_number, client, length, 8 * w + i);
      end
      frame.blocks.push_back({payload, SYNC_DATA});
    end
    payload = '0;
    payload[7:0] = terminate_type(length % 8);
    for (int i = 0; i < length % 8; i++) begin
      payload[8*(i+1) +: 8] = frame_octet(port, frame.sequence_number, client, length, 8 * whole + i);
    end
    frame.blocks.push_back({payload, SYNC_CTRL});
    return frame;
  endfunction

  // Queue a frame for sending; cut keeps only its first blocks, the next start closes it.
  task automatic send_frame(input Frame frame, input int cut);
    int count;
    count = cut > 0 ? cut : frame.blocks.size();
    for (int i = 0; i < count; i++) begin
      stream[frame.port].push_back(frame.blocks[i]);
      stream_frame[frame.port].push_back(frame);
      stream_last[frame.port].push_back(i == count - 1);
    end
    expected[frame.port].push_back(frame);
  endtask

  task automatic send_random(input int port, input int length);
    send_frame(make_frame(port, $urandom_range(CLIENTS - 1), length), 0);
  endtask

  function automatic int random_length();
    case ($urandom_range(5))
      0: return 64;
      1: return 65 + $urandom_range(6);
      2: return 64 + $urandom_range(200);
      3: return 300 + $urandom_range(1218);
      default: return 64 + $urandom_range(600);
    endcase
  endfunction

  // SENDER
  // Bursts follow the reset table (slot s to port s mod 8), lane 0 before lane 1 at
  // each position, and an empty slot carries an idle word.
  function automatic int slot_port(input int position, input int lane);
    return (20 * lane + position) % PORTS;
  endfunction

  function automatic bit streams_empty();
    for (int p = 0; p < PORTS; p++) begin
      if (stream[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic build_burst(input int port);
    logic [BLOCK_W-1:0] block;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      if (stream[port].size() != 0) begin
        Frame frame;
        bit last;
        block = stream[port].pop_front();
        frame = stream_frame[port].pop_front();
        last = stream_last[port].pop_front();
        in_progress[port] = last ? null : frame;
      end else begin
        block = IDLE_BLOCK;
      end
      burst_word[k*BLOCK_W +: BLOCK_W] = block;
    end
    burst_port = PORT_W'(port);
  endtask

  int pair_port [2];
  int pair_index;
  int pair_count;

  always @(negedge core_clk) begin
    burst_valid = 1'b0;
    if (sender_on && core_rst_n && $urandom_range(99) < burst_percent) begin
      if (pair_mode) begin
        // runs of back-to-back bursts of one port, to load the context forwarding
        if (pair_count == 0) begin
          pair_index = 1 - pair_index;
          pair_count = 1 + $urandom_range(run_length - 1);
        end
        pair_count--;
        burst_valid = 1'b1;
        build_burst(pair_port[pair_index]);
      end else begin
        int slot;
        slot = (calendar_position % 2) * 20 + calendar_position / 2;
        calendar_position = (calendar_position + 1) % 40;
        if (slot_enabled[slot]) begin
          burst_valid = 1'b1;
          build_burst(slot_port(slot % 20, slot / 20));
        end
      end
    end
  end

  // RECEIVER
  function automatic bit blocks_equal(input logic [BLOCK_W-1:0] left, input logic [BLOCK_W-1:0] right);
    return left === right;
  endfunction

  task automatic match_packet(input int port, input bit error);
    Frame frame;
    int sequence_number;
    int size;
    size = received[port].size();
    if (size < 2) begin
      fail($sformatf("port %0d: packet of %0d blocks", port, size));
      return;
    end
    sequence_number = int'({received[port][1][33:26], received[port][1][25:18]});
    while (expected[port].size() != 0 && expected[port][0].sequence_number != sequence_number) begin
      frame = expected[port].pop_front();
      if (frame.fate != FATE_CLOSED && frame.fate != FATE_FREED) begin
        fail($sformatf("port %0d: frame %0d missing", port, frame.sequence_number));
      end else begin
        frames_absent++;
      end
    end
    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d: packet %0d not expected", port, sequence_number));
      return;
    end
    frame = expected[port].pop_front();
    if (error) begin
      if (frame.fate != FATE_CLOSED && frame.fate != FATE_CUT) begin
        fail($sformatf("port %0d: frame %0d ends in error", port, sequence_number));
      end
      if (received[port][size-1] !== ERROR_BLOCK) begin
        fail($sformatf("port %0d: frame %0d error line without an error block", port, sequence_number));
      end
      if (size - 1 > frame.blocks.size()) begin
        fail($sformatf("port %0d: frame %0d too long", port, sequence_number));
      end
      for (int i = 0; i < size - 1 && i < frame.blocks.size(); i++) begin
        if (!blocks_equal(received[port][i], frame.blocks[i])) begin
          fail($sformatf("port %0d: frame %0d block %0d differs", port, sequence_number, i));
          break;
        end
      end
      frames_cut++;
    end else begin
      if (frame.fate != FATE_WHOLE) begin
        fail($sformatf("port %0d: closed frame %0d left whole", port, sequence_number));
      end
      if (size != frame.blocks.size()) begin
        fail($sformatf("port %0d: frame %0d has %0d blocks, sent %0d", port, sequence_number, size,
                       frame.blocks.size()));
      end else begin
        for (int i = 0; i < size; i++) begin
          if (!blocks_equal(received[port][i], frame.blocks[i])) begin
            fail($sformatf("port %0d: frame %0d block %0d differs", port, sequence_number, i));
            break;
          end
        end
      end
      frames_whole++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown(ebus_valid) || $isunknown(cfg_rsp_valid)) begin
        fail("unknown valid after reset");
      end
      if (ebus_valid) begin
        int port;
        port = int'(ebus_port);
        lines_seen++;
        outstanding[port]++;
        if (outstanding[port] > TX_BUFFER_LINES) begin
          fail($sformatf("port %0d: line without credit", port));
        end
        if (ebus_count == 0 || ebus_count > 4 || (ebus_count != 4 && !ebus_eop)) begin
          fail($sformatf("port %0d: bad block count %0d", port, ebus_count));
        end
        if (ebus_error && !ebus_eop) begin
          fail($sformatf("port %0d: error flag before the end", port));
        end
        if (ebus_sop) begin
          if (receiving[port]) begin
            fail($sformatf("port %0d: start inside a packet", port));
          end
          receiving[port] = 1'b1;
          received[port].delete();
        end else if (!receiving[port]) begin
          fail($sformatf("port %0d: line outside a packet", port));
        end
        for (int k = 0; k < int'(ebus_count); k++) begin
          received[port].push_back(ebus_line[k*BLOCK_W +: BLOCK_W]);
        end
        if (ebus_eop && receiving[port]) begin
          receiving[port] = 1'b0;
          match_packet(port, ebus_error);
        end
      end
    end
  end

  // CREDIT RETURN
  always @(negedge core_clk) begin
    egr_credit = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (outstanding[p] > 0 && !credit_hold[p] && $urandom_range(99) < credit_percent) begin
        egr_credit[p] = 1'b1;
        outstanding[p]--;
      end
    end
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // REGISTER ACCESS
  task automatic register_access(input bit write, input logic [9:0] address, output bit hit,
                                 output logic [31:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = 32'hFFFF_FFFF;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    if (cfg_rsp_valid) begin
      fail("response after one cycle");
    end
    @(negedge core_clk);
    if (!cfg_rsp_valid) begin
      fail("no response after two cycles");
    end
    hit = cfg_rsp_hit;
    data = cfg_rsp_data;
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    bit hit;
    register_access(1'b0, address, hit, data);
    if (!hit) begin
      fail($sformatf("register %h not answered", address));
    end
  endtask

  // PHASES
  task automatic run_until_drained(input int limit);
    int quiet;
    int start;
    start = cycle;
    quiet = 0;
    while (quiet < 300 && cycle - start < limit) begin
      @(negedge core_clk);
      if (streams_empty() && !ebus_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (cycle - start >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic check_counters(input string phase, input int closed_delta, input int dropped_low,
                                input int dropped_high, inout logic [31:0] closed_before,
                                inout logic [31:0] dropped_before);
    logic [31:0] closed_now;
    logic [31:0] dropped_now;
    read_register(10'h005, closed_now);
    read_register(10'h006, dropped_now);
    if (closed_now - closed_before != 32'(closed_delta)) begin
      fail($sformatf("%s: CLOSED_PACKETS rose by %0d, expected %0d", phase, closed_now - closed_before,
                     closed_delta));
    end
    if (dropped_now - dropped_before < 32'(dropped_low) || dropped_now - dropped_before > 32'(dropped_high)) begin
      fail($sformatf("%s: DROPPED_BLOCKS rose by %0d, expected %0d to %0d", phase,
                     dropped_now - dropped_before, dropped_low, dropped_high));
    end
    $display("%s: closed +%0d, dropped +%0d", phase, closed_now - closed_before, dropped_now - dropped_before);
    closed_before = closed_now;
    dropped_before = dropped_now;
  endtask

  task automatic check_free(input string phase);
    logic [31:0] free;
    read_register(10'h008, free);
    if (free != 32'(EGR_LINES)) begin
      fail($sformatf("%s: EGRESS_FREE is %0d", phase, free));
    end
  endtask

  initial begin
    logic [31:0] closed_before;
    logic [31:0] dropped_before;
    logic [31:0] data;
    bit hit;
    int realign_closed;
    int realign_dropped;
    Frame frame;

    errors = 0;
    cycle = 0;
    core_rst_n = 1'b0;
    burst_valid = 1'b0;
    burst_word = '0;
    burst_port = '0;
    realign = 1'b0;
    port_slots = {PORTS{3'd5}};
    egr_credit = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    credit_percent = 40;
    credit_hold = '0;
    burst_percent = 65;
    pair_mode = 1'b0;
    run_length = 8;
    calendar_position = 0;
    slot_enabled = '1;
    sender_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      sequence_next[p] = 0;
      outstanding[p] = 0;
      receiving[p] = 1'b0;
      in_progress[p] = null;
    end
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);

    // Registers after reset
    read_register(10'h005, closed_before);
    read_register(10'h006, dropped_before);
    check_free("reset");
    if (closed_before != 0 || dropped_before != 0) begin
      fail("counters not zero after reset");
    end
    register_access(1'b1, 10'h005, hit, data);
    if (hit) begin
      fail("write to CLOSED_PACKETS answered");
    end
    register_access(1'b0, 10'h007, hit, data);
    if (hit || data != 0) begin
      fail("unmapped address answered");
    end

    // Mixed traffic with a start while open, unstarted closes and a corrupted terminate
    sender_on = 1'b1;
    for (int n = 0; n < 24; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p == 1 && n == 5) begin
          send_random(p, 9600);
        end else if (p == 2 && n == 10) begin
          frame = make_frame(p, 3, 1000);
          frame.fate = FATE_CUT;
          send_frame(frame, 40);
        end else if (p == 4 && n == 3) begin
          frame = make_frame(p, 1, 500);
          frame.fate = FATE_FREED;
          send_frame(frame, 3);
        end else if (p == 4 && n == 8) begin
          frame = make_frame(p, 2, 500);
          frame.fate = FATE_FREED;
          send_frame(frame, 6);
        end else if (p == 6 && n == 7) begin
          frame = make_frame(p, CLIENTS - 1, 64 + 8 * $urandom_range(40));
          frame.blocks[frame.blocks.size() - 1] = BAD_HEADER_BLOCK;
          frame.fate = FATE_CUT;
          send_frame(frame, 0);
        end else if (p == 5 && n == 20) begin
          send_random(p, 9600);
        end else begin
          send_random(p, random_length());
        end
      end
    end
    run_until_drained(400000);
    check_counters("mixed", 4, 0, 0, closed_before, dropped_before);
    check_free("mixed");

    // Back-to-back bursts of two ports, one client each
    pair_mode = 1'b1;
    pair_port[0] = 0;
    pair_port[1] = 7;
    pair_index = 0;
    pair_count = 0;
    credit_percent = 100;
    for (int n = 0; n < 40; n++) begin
      send_frame(make_frame(0, 5, 64 + $urandom_range(400)), 0);
      send_frame(make_frame(7, 5, 64 + $urandom_range(400)), 0);
    end
    run_until_drained(200000);
    check_counters("back-to-back", 0, 0, 0, closed_before, dropped_before);
    pair_mode = 1'b0;
    burst_percent = 65;
    credit_percent = 40;

    // Realignment in mid-packet on every port
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        send_random(p, 300 + $urandom_range(1200));
      end
    end
    repeat (600) @(negedge core_clk);
    sender_on = 1'b0;
    @(negedge core_clk);
    realign_closed = 0;
    realign_dropped = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (in_progress[p] != null) begin
        in_progress[p].fate = FATE_CLOSED;
        realign_closed++;
        for (int i = 0; i < stream[p].size() && stream_frame[p][i] == in_progress[p]; i++) begin
          realign_dropped++;
        end
      end
    end
    realign = 1'b1;
    @(negedge core_clk);
    realign = 1'b0;
    repeat (20) @(negedge core_clk);
    sender_on = 1'b1;
    run_until_drained(400000);
    check_counters("realign", realign_closed, realign_dropped, realign_dropped, closed_before, dropped_before);
    check_free("realign");

    // Data blocks outside any packet
    for (int i = 0; i < 6; i++) begin
      stream[3].push_back({64'(i), SYNC_DATA});
      stream_frame[3].push_back(null);
      stream_last[3].push_back(1'b1);
    end
    send_random(3, 200);
    run_until_drained(100000);
    check_counters("stray", 0, 6, 6, closed_before, dropped_before);

    // Full quota on a port whose credits are held: the started frame ends in error
    credit_hold[6] = 1'b1;
    frame = make_frame(6, 4, 3000);
    frame.fate = FATE_CUT;
    send_frame(frame, 0);
    while (!streams_empty()) begin
      @(negedge core_clk);
    end
    repeat (200) @(negedge core_clk);
    credit_hold[6] = 1'b0;
    run_until_drained(100000);
    send_random(6, 200);
    run_until_drained(100000);
    check_counters("quota", 1, 0, frame.blocks.size(), closed_before, dropped_before);
    check_free("quota");

    // Port with four slots: whole frames only, an oversize frame leaves closed in error at its 64th line
    port_slots[3*3 +: 3] = 3'd4;
    slot_enabled[35] = 1'b0;
    send_random(3, 1518);
    send_random(3, 800);
    frame = make_frame(3, 2, 9600);
    frame.fate = FATE_CUT;
    send_frame(frame, 0);
    send_random(3, 1518);
    send_random(3, 64);
    run_until_drained(400000);
    check_counters("four slots", 1, 0, frame.blocks.size(), closed_before, dropped_before);
    check_free("end");

    // Every frame accounted for
    for (int p = 0; p < PORTS; p++) begin
      while (expected[p].size() != 0) begin
        frame = expected[p].pop_front();
        if (frame.fate != FATE_CLOSED && frame.fate != FATE_FREED) begin
          fail($sformatf("port %0d: frame %0d never left", p, frame.sequence_number));
        end else begin
          frames_absent++;
        end
      end
    end

    $display("frames whole %0d, cut with error %0d, closed and freed %0d, lines %0d, cycles %0d",
             frames_whole, frames_cut, frames_absent, lines_seen, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
