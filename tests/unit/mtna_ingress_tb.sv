// Unit bench of the ingress side: ports feed lines and nominations, lanes are read back per port.
module mtna_ingress_tb;

  import mtna_pkg::*;

  localparam int CORE_PERIOD = 833;
  localparam int ROUNDS = 4;
  localparam int MAX_PACKETS = 128;
  localparam int MAX_BLOCKS = 8192;
  localparam int TIMEOUT_CYCLES = 60000;
  // Rates in millionths of a block or lane word a core cycle: a client port moves one
  // block a client word (390.625 MHz against 1.2 GHz), the two lanes 0.651 words.
  localparam int PORT_RATE = 325521;
  localparam int LANE_RATE = 651042;
  localparam int LANE_BUFFER = 6000000;
  localparam logic [BLOCK_W-1:0] IDLE_BLOCK = {56'h0, BT_CTRL, SYNC_CTRL};
  localparam logic [BLOCK_W-1:0] ERROR_BLOCK = {{8{CC_ERROR}}, BT_CTRL, SYNC_CTRL};

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic              ibus_valid = 1'b0;
  logic [LINE_W-1:0] ibus_line = '0;
  logic [2:0]        ibus_port = '0;
  logic [3:0]        ibus_client = '0;
  logic              ibus_sop = 1'b0;
  logic              ibus_eop = 1'b0;
  logic              ibus_abort = 1'b0;
  logic [2:0]        ibus_count = '0;
  logic [7:0]        nom_valid = '0;
  logic [31:0]       nom_client = '0;
  logic [7:0]        grant_valid;
  logic [7:0]        grant_last;
  logic [7:0]        ing_credit;
  logic              lane_valid;
  logic [LINE_W-1:0] lane0_word;
  logic [LINE_W-1:0] lane1_word;
  logic              lane_ready = 1'b0;
  logic              lane_restart = 1'b0;
  logic              cfg_valid = 1'b0;
  logic              cfg_write = 1'b0;
  logic [9:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_rsp_valid;
  logic              cfg_rsp_hit;
  logic [31:0]       cfg_rsp_data;

  mtna_ingress u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ibus_valid(ibus_valid),
    .ibus_line(ibus_line),
    .ibus_port(ibus_port),
    .ibus_client(ibus_client),
    .ibus_sop(ibus_sop),
    .ibus_eop(ibus_eop),
    .ibus_abort(ibus_abort),
    .ibus_count(ibus_count),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .grant_valid(grant_valid),
    .grant_last(grant_last),
    .ing_credit(ing_credit),
    .lane_valid(lane_valid),
    .lane0_word(lane0_word),
    .lane1_word(lane1_word),
    .lane_ready(lane_ready),
    .lane_restart(lane_restart),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_hit(cfg_rsp_hit),
    .cfg_rsp_data(cfg_rsp_data)
  );

  int errors = 0;

  // PACKETS
  // Blocks of every packet are kept in one array, and each packet names its first block.
  logic [BLOCK_W-1:0] block_store [MAX_BLOCKS];
  int packet_port [MAX_PACKETS];
  int packet_client [MAX_PACKETS];
  int packet_first [MAX_PACKETS];
  int packet_blocks [MAX_PACKETS];
  int packet_lines [MAX_PACKETS];
  bit packet_abort [MAX_PACKETS];
  int packet_sent [MAX_PACKETS];          // lines put on the bus
  bit packet_nominated [MAX_PACKETS];
  int packet_count = 0;
  int block_count = 0;
  int port_queue [PORTS][$];              // packets still to be sent, in arrival order
  int waiting_packets [PORTS][$];         // packets not yet nominated, in arrival order

  function automatic logic [BLOCK_W-1:0] data_block(input int packet, input int index);
    return {16'hD000 | 16'(packet), 16'(index), 32'hA5C3_0000 | 32'(index * 7 + packet), SYNC_DATA};
  endfunction

  function automatic void add_packet(input int port, input int client, input int blocks, input bit abort);
    int id;
    id = packet_count;
    packet_count++;
    packet_port[id] = port;
    packet_client[id] = client;
    packet_first[id] = block_count;
    packet_blocks[id] = blocks;
    packet_lines[id] = (blocks + 3) / 4;
    packet_abort[id] = abort;
    packet_sent[id] = 0;
    packet_nominated[id] = 1'b0;
    port_queue[port].push_back(id);
    waiting_packets[port].push_back(id);
    for (int i = 0; i < blocks; i++) begin
      logic [BLOCK_W-1:0] block;
      if (i == 0) begin
        block = {48'(id), 8'(client), BT_START, SYNC_CTRL};
      end else if (i == blocks - 1 && abort) begin
        block = ERROR_BLOCK;
      end else if (i == blocks - 1) begin
        block = {48'(id), 8'(i), BT_TERM0, SYNC_CTRL};
      end else begin
        block = data_block(id, i);
      end
      block_store[block_count] = block;
      block_count++;
    end
  endfunction

  // PORT MODEL: LINES
  int credits [PORTS];
  int lines_sent [PORTS];
  int credits_back [PORTS];
  int send_pointer = 0;
  bit traffic_on = 1'b0;
  bit nominations_on = 1'b0;
  int port_budget [PORTS];                // blocks a port may send, in millionths
  int port_rate [PORTS];

  // Lines reach the buffer BUS_DELAY cycles after the port counts them as sent, as they
  // would through the bus stops of the ports to the east.
  localparam int BUS_DELAY = 6;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [2:0]        port;
    logic [3:0]        client;
    logic              sop;
    logic              eop;
    logic              abort_line;
    logic [2:0]        count;
  } bus_entry_t;

  bus_entry_t bus_pipe [$];
  int         bus_due [$];

  always @(negedge core_clk) begin
    ibus_valid <= 1'b0;
    ibus_sop <= 1'b0;
    ibus_eop <= 1'b0;
    ibus_abort <= 1'b0;
    if (bus_pipe.size() != 0 && bus_due[0] <= cycle) begin
      bus_entry_t entry;
      entry = bus_pipe.pop_front();
      void'(bus_due.pop_front());
      ibus_valid <= 1'b1;
      ibus_line <= entry.line;
      ibus_port <= entry.port;
      ibus_client <= entry.client;
      ibus_sop <= entry.sop;
      ibus_eop <= entry.eop;
      ibus_abort <= entry.abort_line;
      ibus_count <= entry.count;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port_budget[port] < 4 * 1000000) begin
        port_budget[port] += port_rate[port];
      end
    end
    if (traffic_on) begin
      for (int step = 0; step < PORTS; step++) begin
        int port;
        port = (send_pointer + step) % PORTS;
        if (port_queue[port].size() != 0 && credits[port] > 0 && port_budget[port] >= 4 * 1000000) begin
          int id;
          int line;
          int count;
          bus_entry_t entry;
          id = port_queue[port][0];
          line = packet_sent[id];
          count = packet_blocks[id] - 4 * line;
          if (count > 4) begin
            count = 4;
          end
          entry.line = '0;
          for (int k = 0; k < count; k++) begin
            entry.line[BLOCK_W*k +: BLOCK_W] = block_store[packet_first[id] + 4 * line + k];
          end
          entry.port = 3'(port);
          entry.client = 4'(packet_client[id]);
          entry.sop = line == 0;
          entry.eop = line == packet_lines[id] - 1;
          entry.abort_line = packet_abort[id] && line == packet_lines[id] - 1;
          entry.count = 3'(count);
          bus_pipe.push_back(entry);
          bus_due.push_back(cycle + BUS_DELAY);
          packet_sent[id] = line + 1;
          port_budget[port] -= count * 1000000;
          credits[port]--;
          lines_sent[port]++;
          if (packet_sent[id] == packet_lines[id]) begin
            void'(port_queue[port].pop_front());
          end
          send_pointer = (port + 1) % PORTS;
          break;
        end
      end
    end
  end

  // PORT MODEL: NOMINATIONS
  // A client is nominated once per packet, once its head packet has two lines on the bus
  // or is complete. The lines may still be on their way to the buffer.
  int nominated [PORTS];                  // packet held by the scheduler, or -1
  int grants_seen [PORTS];
  int next_nomination [PORTS];            // earliest cycle of the next nomination
  logic [BLOCK_W-1:0] expected [PORTS][$];
  int packets_done = 0;

  always @(negedge core_clk) begin
    nom_valid <= '0;
    for (int port = 0; port < PORTS; port++) begin
      if (nominations_on && nominated[port] < 0 && cycle >= next_nomination[port]) begin
        logic [15:0] clients_passed;
        clients_passed = '0;
        for (int entry = 0; entry < waiting_packets[port].size(); entry++) begin
          int id;
          id = waiting_packets[port][entry];
          if (!clients_passed[packet_client[id]]
              && (packet_sent[id] >= 2 || packet_sent[id] == packet_lines[id])) begin
            nom_valid[port] <= 1'b1;
            nom_client[4*port +: 4] <= 4'(packet_client[id]);
            nominated[port] = id;
            packet_nominated[id] = 1'b1;
            grants_seen[port] = 0;
            for (int i = 0; i < packet_blocks[id]; i++) begin
              expected[port].push_back(block_store[packet_first[id] + i]);
            end
            waiting_packets[port].delete(entry);
            break;
          end
          clients_passed[packet_client[id]] = 1'b1;
        end
      end
    end
  end

  // NOMINATION TO FIRST FETCH DECISION
  // A port that nominates alone has its head line address, and with it a fetch decision,
  // two cycles after its nomination reached the scheduler.
  int nominated_at [PORTS];
  bit nominated_alone [PORTS];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (nom_valid[port]) begin
          nominated_at[port] = cycle;
          nominated_alone[port] = $countones(nom_valid) == 1;
        end
      end
    end
  end

  // Sampled between edges, where the decision cycle is settled.
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (nominated_alone[port] && cycle == nominated_at[port] + 2) begin
          if (u_dut.u_scheduler.waiting[port] !== 1'b0 && u_dut.u_scheduler.active[port]) begin
            $error("port %0d: no fetch decision two cycles after its nomination", port);
            errors++;
          end
          nominated_alone[port] = 1'b0;
        end
      end
    end
  end

  // GRANTS AND CREDITS
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (ing_credit[port]) begin
          credits[port]++;
          credits_back[port]++;
        end
        if (grant_last[port] && !grant_valid[port]) begin
          $error("port %0d: grant_last without grant_valid", port);
          errors++;
        end
        if (grant_valid[port]) begin
          if (nominated[port] < 0) begin
            $error("port %0d: grant with no nomination held", port);
            errors++;
          end else begin
            grants_seen[port]++;
            if (grant_last[port] !== (grants_seen[port] == packet_lines[nominated[port]])) begin
              $error("port %0d: grant_last on grant %0d of %0d", port, grants_seen[port],
                     packet_lines[nominated[port]]);
              errors++;
            end
            if (grant_last[port]) begin
              nominated[port] = -1;
              next_nomination[port] = cycle + 4 + $urandom_range(4);
              packets_done++;
            end
          end
        end
        if (credits[port] > ING_CREDITS) begin
          $error("port %0d: credit above %0d", port, ING_CREDITS);
          errors++;
        end
      end
    end
  end

  // LANE MONITOR
  logic [2:0] table_owner [2][SLOTS];
  bit         table_enable [2][SLOTS];
  int  copy_seen = 0;
  int  position = -1;                     // -1 until the first marker
  int  markers = 0;
  int  blocks_received [PORTS];
  bit  inside_packet [PORTS];             // a start block was seen and no end yet
  int  idle_words = 0;

  function automatic bit is_marker(input logic [LINE_W-1:0] word, input int lane);
    return word[9:0] == {BT_ORDSET, SYNC_CTRL} && word[17:10] == MARKER_CODE && word[33:26] == 8'(lane)
        && word[LINE_W-1:BLOCK_W] == {3{IDLE_BLOCK}};
  endfunction

  task automatic take_word(input logic [LINE_W-1:0] word, input int slot);
    int port;
    port = int'(table_owner[copy_seen][slot]);
    if (!table_enable[copy_seen][slot]) begin
      if (word !== {4{IDLE_BLOCK}}) begin
        $error("disabled slot %0d carries data", slot);
        errors++;
      end
      idle_words++;
      return;
    end
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      logic [BLOCK_W-1:0] block;
      block = word[BLOCK_W*k +: BLOCK_W];
      if (block === IDLE_BLOCK && inside_packet[port]) begin
        $error("port %0d (slot %0d): idle block inside a packet", port, slot);
        errors++;
      end
      if (block[9:0] == {BT_START, SYNC_CTRL}) begin
        inside_packet[port] = 1'b1;
      end
      if (block[9:0] == {BT_TERM0, SYNC_CTRL} || block == ERROR_BLOCK) begin
        inside_packet[port] = 1'b0;
      end
      if (block !== IDLE_BLOCK) begin
        if (expected[port].size() == 0) begin
          $error("port %0d (slot %0d): unexpected block %h", port, slot, block);
          errors++;
        end else begin
          logic [BLOCK_W-1:0] want;
          want = expected[port].pop_front();
          if (block !== want) begin
            $error("port %0d (slot %0d): block %h, expected %h", port, slot, block, want);
            errors++;
          end
        end
        blocks_received[port]++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown({grant_valid, grant_last, ing_credit, lane_valid, cfg_rsp_valid, cfg_rsp_hit})) begin
        $error("control output unknown after reset");
        errors++;
      end
      if (lane_valid && !lane_ready) begin
        $error("lane_valid without lane_ready");
        errors++;
      end
      if (lane_valid && lane_restart) begin
        $error("lane_valid during a lane restart");
        errors++;
      end
      if (lane_valid) begin
        if (is_marker(lane0_word, 0) || is_marker(lane1_word, 1)) begin
          if (!is_marker(lane0_word, 0) || !is_marker(lane1_word, 1)
              || lane0_word[18] != lane1_word[18]) begin
            $error("markers differ between lanes");
            errors++;
          end
          if (position >= 0 && position != ROUNDS * SLOTS_PER_LANE) begin
            $error("marker after %0d positions, expected %0d", position, ROUNDS * SLOTS_PER_LANE);
            errors++;
          end
          copy_seen = int'(lane0_word[18]);
          position = 0;
          markers++;
        end else if (position < 0) begin
          $error("first lane word is not a marker");
          errors++;
        end else begin
          take_word(lane0_word, position % SLOTS_PER_LANE);
          take_word(lane1_word, SLOTS_PER_LANE + position % SLOTS_PER_LANE);
          position++;
        end
      end
    end
  end

  // LANE READY
  // Both lane buffers drain at the lane rate, with a little jitter, and say ready while
  // they have room.
  int lane_fill = 0;

  always @(posedge core_clk) begin
    if (lane_valid) begin
      lane_fill += 2000000;
    end
    lane_fill -= LANE_RATE - 50000 + 100000 * int'($urandom_range(1));
    if (lane_fill < 0) begin
      lane_fill = 0;
    end
  end

  bit lane_hold = 1'b0;

  always @(negedge core_clk) begin
    lane_ready <= !lane_hold && lane_fill < LANE_BUFFER;
  end

  // CONFIGURATION ACCESS
  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output bit hit, output logic [31:0] read_data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    if (cfg_rsp_valid) begin
      $error("response one cycle after the request");
      errors++;
    end
    @(negedge core_clk);
    if (!cfg_rsp_valid) begin
      $error("no response two cycles after the request to %h", address);
      errors++;
    end
    hit = cfg_rsp_hit;
    read_data = cfg_rsp_data;
  endtask

  task automatic cfg_write_word(input logic [9:0] address, input logic [31:0] data);
    bit hit;
    logic [31:0] unused_data;
    cfg_access(1'b1, address, data, hit, unused_data);
    if (!hit) begin
      $error("write to %h not answered", address);
      errors++;
    end
  endtask

  task automatic cfg_read_word(input logic [9:0] address, output logic [31:0] data);
    bit hit;
    cfg_access(1'b0, address, 32'h0, hit, data);
    if (!hit) begin
      $error("read of %h not answered", address);
      errors++;
    end
  endtask

  task automatic expect_switch_state(input logic [2:0] want, input string what);
    logic [31:0] value;
    cfg_read_word(10'h003, value);
    if (value[2:0] !== want) begin
      $error("%s: TABLE_SWITCH reads %b, expected %b", what, value[2:0], want);
      errors++;
    end
  endtask

  task automatic wait_for_grants();
    fork
      wait (packets_done == packet_count);
      begin
        repeat (TIMEOUT_CYCLES) @(posedge core_clk);
        $error("timeout: %0d of %0d packets granted", packets_done, packet_count);
        errors++;
      end
    join_any
    disable fork;
    repeat (400) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    bit hit;
    int seen_markers;

    for (int copy = 0; copy < 2; copy++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        table_owner[copy][slot] = 3'(slot % PORTS);
        table_enable[copy][slot] = 1'b1;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      credits[port] = ING_CREDITS;
      nominated[port] = -1;
      next_nomination[port] = 0;
      port_rate[port] = PORT_RATE;
    end

    // Traffic: several clients a port, 64-octet frames, longer frames, one 9,600-octet
    // frame and one aborted packet.
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        int client;
        int blocks;
        client = (port * 5 + round * 3) % CLIENTS;
        case ((port + round) % 5)
          0: blocks = 10;
          1: blocks = 11;
          2: blocks = 27;
          3: blocks = 10;
          default: blocks = 191;
        endcase
        add_packet(port, client, blocks, 1'b0);
        if (port == 0 && round < 4) begin
          add_packet(port, client, 10, 1'b0);
        end
      end
      if (round == 1) begin
        add_packet(2, CLIENTS - 1, 1202, 1'b0);
        add_packet(5, 4, 22, 1'b1);
      end
    end

    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    cfg_read_word(10'h007, value);
    if (value !== 32'd1024) begin
      $error("INGRESS_FREE after reset is %0d", value);
      errors++;
    end
    cfg_read_word(10'h002, value);
    if (value !== 32'd819) begin
      $error("MARKER_ROUNDS after reset is %0d", value);
      errors++;
    end
    cfg_write_word(10'h002, ROUNDS);
    traffic_on = 1'b1;

    // Nominations start late, so that every port nominates in the same cycle.
    repeat (120) @(posedge core_clk);
    nominations_on = 1'b1;

    // A table that moves port 0 from position 4 to position 3 of lane 1, and port 7 the
    // other way, breaks only the spacing of four, and must be refused.
    repeat (180) @(posedge core_clk);
    cfg_write_word(10'h040 + 10'd23, 32'h100);
    cfg_write_word(10'h040 + 10'd24, 32'h107);
    cfg_write_word(10'h003, 32'h1);
    repeat (20) @(posedge core_clk);
    expect_switch_state(3'b010, "refused table");
    cfg_read_word(10'h0C0 + 10'd23, value);
    if (value !== 32'h107) begin
      $error("TX_ACTIVE[23] changed to %h", value);
      errors++;
    end

    // Port 0 on both lanes at position 0 must be refused as well.
    cfg_write_word(10'h040 + 10'd23, 32'h107);
    cfg_write_word(10'h040 + 10'd24, 32'h100);
    cfg_write_word(10'h040 + 10'd20, 32'h100);
    cfg_write_word(10'h003, 32'h1);
    repeat (20) @(posedge core_clk);
    expect_switch_state(3'b010, "table with a shared position");

    // A good table, with one slot disabled, switches at the next marker.
    for (int slot = 0; slot < SLOTS; slot++) begin
      table_owner[1][slot] = 3'((slot + 3) % PORTS);
      table_enable[1][slot] = slot != 39;
      cfg_write_word(10'h040 + 10'(slot), {23'h0, table_enable[1][slot], 5'h0, table_owner[1][slot]});
    end
    cfg_read_word(10'h040 + 10'd5, value);
    if (value !== 32'h100) begin
      $error("TX_STANDBY[5] reads %h", value);
      errors++;
    end
    cfg_read_word(10'h040 + 10'd39, value);
    if (value !== 32'h002) begin
      $error("TX_STANDBY[39] reads %h", value);
      errors++;
    end
    // The request goes in just after a marker. A second request while pending is ignored,
    // and a standby write while pending is refused and changes nothing.
    seen_markers = markers;
    wait (markers > seen_markers);
    seen_markers = markers;
    cfg_write_word(10'h003, 32'h1);
    cfg_write_word(10'h003, 32'h1);
    expect_switch_state(3'b001, "pending table");
    cfg_access(1'b1, 10'h040 + 10'd5, 32'h000, hit, value);
    if (hit) begin
      $error("standby write while a switch is pending answered");
      errors++;
    end
    cfg_read_word(10'h040 + 10'd5, value);
    if (value !== 32'h100) begin
      $error("TX_STANDBY[5] reads %h after a refused write", value);
      errors++;
    end
    expect_switch_state(3'b001, "pending table after a refused standby write");
    if (markers != seen_markers) begin
      $error("marker during the pending checks");
      errors++;
    end
    wait (markers > seen_markers);
    repeat (4) @(posedge core_clk);
    if (copy_seen != 1) begin
      $error("marker does not name copy 1 after the switch");
      errors++;
    end
    expect_switch_state(3'b100, "switched table");
    cfg_read_word(10'h0C0, value);
    if (value !== 32'h103) begin
      $error("TX_ACTIVE[0] reads %h after the switch", value);
      errors++;
    end
    cfg_access(1'b1, 10'h0C0, 32'h0, hit, value);
    if (hit) begin
      $error("write to TX_ACTIVE answered");
      errors++;
    end
    cfg_read_word(10'h0C0 + 10'd5, value);
    if (value !== 32'h100) begin
      $error("TX_ACTIVE[5] reads %h after the switch", value);
      errors++;
    end

    // A switch request that reaches the calendar in the cycle of a marker takes the next
    // marker. The lanes are held off until the calendar waits with the marker due, and
    // released in the cycle in which the request arrives.
    seen_markers = markers;
    wait (markers > seen_markers);
    do begin
      @(negedge core_clk);
      #1ps;
    end while (!(u_dut.u_calendar.marker_due && !u_dut.u_calendar.phase
                 && u_dut.u_calendar.out_full && !lane_ready));
    lane_hold = 1'b1;
    repeat (6) @(negedge core_clk);
    if (!(u_dut.u_calendar.marker_due && !u_dut.u_calendar.phase && u_dut.u_calendar.out_full)) begin
      $error("calendar not waiting on a marker");
      errors++;
    end
    seen_markers = markers;
    fork
      cfg_write_word(10'h003, 32'h1);
      begin
        repeat (2) @(negedge core_clk);
        #1ps;
        lane_hold = 1'b0;
        lane_ready = 1'b1;
        #1ps;
        if (!(u_dut.u_calendar.send_marker && u_dut.u_calendar.switch_request)) begin
          $error("switch request did not meet the marker");
          errors++;
        end
      end
    join
    expect_switch_state(3'b101, "request in a marker's cycle");
    wait (markers > seen_markers);
    repeat (4) @(posedge core_clk);
    if (copy_seen != 1) begin
      $error("marker in the request's cycle switched the table");
      errors++;
    end
    seen_markers = markers;
    wait (markers > seen_markers);
    repeat (4) @(posedge core_clk);
    if (copy_seen != 0) begin
      $error("marker after the request does not name copy 0");
      errors++;
    end
    expect_switch_state(3'b000, "switched back to copy 0");

    wait_for_grants();

    // Packets on an idle buffer are nominated while their lines are still on the bus, so
    // fetches wait for the lines to be written. Port 6 sends at two thirds of its slot
    // rate, as under bus contention.
    port_rate[6] = PORT_RATE * 2 / 3;
    for (int round = 0; round < 3; round++) begin
      add_packet(3, 1, 50, 1'b0);
      add_packet(3, 2, 10, 1'b0);
      add_packet(6, 0, 10, 1'b0);
      add_packet(6, 3, 10, 1'b0);
    end
    wait_for_grants();

    for (int port = 0; port < PORTS; port++) begin
      if (expected[port].size() != 0) begin
        $error("port %0d: %0d blocks never reached the lanes", port, expected[port].size());
        errors++;
      end
      if (credits[port] != ING_CREDITS) begin
        $error("port %0d: %0d credits after the run", port, credits[port]);
        errors++;
      end
      if (credits_back[port] != lines_sent[port]) begin
        $error("port %0d: %0d credits for %0d lines", port, credits_back[port], lines_sent[port]);
        errors++;
      end
    end
    cfg_read_word(10'h007, value);
    if (value !== 32'd1024) begin
      $error("INGRESS_FREE after the run is %0d", value);
      errors++;
    end
    cfg_access(1'b1, 10'h007, 32'h0, hit, value);
    if (hit) begin
      $error("write to INGRESS_FREE answered");
      errors++;
    end

    // A lane restart starts again with a marker. It is raised while a pair waits on a ready
    // lane, which must not see that pair.
    do begin
      @(negedge core_clk);
      #1ps;
    end while (!(u_dut.u_calendar.out_full && lane_ready));
    lane_restart = 1'b1;
    @(negedge core_clk);
    lane_restart = 1'b0;
    position = -1;
    markers = 0;
    repeat (50) @(posedge core_clk);
    if (markers == 0) begin
      $error("no marker after the lane restart");
      errors++;
    end

    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d blocks, %0d lines", port, blocks_received[port], lines_sent[port]);
    end
    $display("packets %0d, markers after the restart %0d, idle words %0d", packet_count, markers, idle_words);
    if (errors == 0) begin
      $display("PASS mtna_ingress_tb");
    end else begin
      $display("FAIL mtna_ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
