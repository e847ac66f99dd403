// Ingress side of the top: line buffer, queues, slot scheduler, repackers and transmit calendar.
module mtna_ingress
  import mtna_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,

  // INGRESS BUS
  input  logic              ibus_valid,
  input  logic [LINE_W-1:0] ibus_line,
  input  logic [2:0]        ibus_port,
  input  logic [3:0]        ibus_client,
  input  logic              ibus_sop,
  input  logic              ibus_eop,
  input  logic              ibus_abort,
  input  logic [2:0]        ibus_count,

  // CONTROL BAND
  input  logic [7:0]        nom_valid,
  input  logic [31:0]       nom_client,
  output logic [7:0]        grant_valid,
  output logic [7:0]        grant_last,
  output logic [7:0]        ing_credit,

  // LANES
  output logic              lane_valid,
  output logic [LINE_W-1:0] lane0_word,
  output logic [LINE_W-1:0] lane1_word,
  input  logic              lane_ready,
  input  logic              lane_restart,

  // CONFIGURATION
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rsp_valid,
  output logic              cfg_rsp_hit,
  output logic [31:0]       cfg_rsp_data
);

  // Word addresses of the registers answered here
  localparam logic [9:0] ADDR_MARKER_ROUNDS = 10'h002;
  localparam logic [9:0] ADDR_TABLE_SWITCH = 10'h003;
  localparam logic [9:0] ADDR_INGRESS_FREE = 10'h007;
  localparam logic [9:0] ADDR_TX_STANDBY = 10'h040;
  localparam logic [9:0] ADDR_TX_ACTIVE = 10'h0C0;

  // The start flag is not needed, because lines are linked per client and a packet
  // ends at its eop line.
  logic unused_sop;
  assign unused_sop = ibus_sop;

  // LINE BUFFER
  logic              enqueue_valid;
  logic [6:0]        enqueue_queue;
  logic [9:0]        enqueue_next;
  logic [9:0]        enqueue_line;
  logic              read_valid;
  logic [9:0]        read_line;
  logic [2:0]        read_port;
  logic              read_accept;
  logic              write_ahead_valid;
  logic [1:0]        write_ahead_bank;
  logic [7:0]        fetch_issued;
  logic [6:0]        ahead_queue;
  logic [1:0]        ahead_bank;
  logic              return_valid;
  logic [2:0]        return_port;
  logic [LINE_W-1:0] return_data;
  logic [9:0]        return_next;
  logic [2:0]        return_count;
  logic              return_eop;
  logic [10:0]       free_lines;

  mtna_ingress_buffer u_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ibus_valid(ibus_valid),
    .ibus_line(ibus_line),
    .ibus_port(ibus_port),
    .ibus_client(ibus_client),
    .ibus_eop(ibus_eop),
    .ibus_abort(ibus_abort),
    .ibus_count(ibus_count),
    .enqueue_valid(enqueue_valid),
    .enqueue_queue(enqueue_queue),
    .enqueue_next(enqueue_next),
    .enqueue_line(enqueue_line),
    .ahead_queue(ahead_queue),
    .ahead_bank(ahead_bank),
    .read_valid(read_valid),
    .read_line(read_line),
    .read_port(read_port),
    .read_accept(read_accept),
    .write_ahead_valid(write_ahead_valid),
    .write_ahead_bank(write_ahead_bank),
    .fetch_issued(fetch_issued),
    .return_valid(return_valid),
    .return_port(return_port),
    .return_data(return_data),
    .return_next(return_next),
    .return_count(return_count),
    .return_eop(return_eop),
    .free_lines(free_lines)
  );

  // QUEUES
  logic        dequeue_valid;
  logic [6:0]  dequeue_queue;
  logic [9:0]  dequeue_head;
  logic        head_read;
  logic [6:0]  head_read_queue;
  logic [9:0]  head_data;
  logic [31:0] lookup_client;
  logic [79:0] lookup_tail;

  mtna_queue_descriptors u_queues (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .enqueue_valid(enqueue_valid),
    .enqueue_queue(enqueue_queue),
    .enqueue_next(enqueue_next),
    .enqueue_line(enqueue_line),
    .ahead_queue(ahead_queue),
    .ahead_bank(ahead_bank),
    .lookup_client(lookup_client),
    .lookup_tail(lookup_tail),
    .head_read(head_read),
    .head_read_queue(head_read_queue),
    .head_data(head_data),
    .dequeue_valid(dequeue_valid),
    .dequeue_queue(dequeue_queue),
    .dequeue_head(dequeue_head)
  );

  // SCHEDULER
  logic [47:0] slot_distance;
  logic [7:0]  line_done;
  logic [15:0] covered;

  mtna_slot_scheduler u_scheduler (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .head_read(head_read),
    .head_read_queue(head_read_queue),
    .head_data(head_data),
    .lookup_client(lookup_client),
    .lookup_tail(lookup_tail),
    .slot_distance(slot_distance),
    .line_done(line_done),
    .covered(covered),
    .read_valid(read_valid),
    .read_line(read_line),
    .read_port(read_port),
    .read_accept(read_accept),
    .write_ahead_valid(write_ahead_valid),
    .write_ahead_bank(write_ahead_bank),
    .return_valid(return_valid),
    .return_port(return_port),
    .return_next(return_next),
    .return_eop(return_eop),
    .dequeue_valid(dequeue_valid),
    .dequeue_queue(dequeue_queue),
    .dequeue_head(dequeue_head),
    .grant_valid(grant_valid),
    .grant_last(grant_last),
    .ing_credit(ing_credit)
  );

  // REPACKERS
  logic [8*LINE_W-1:0] slot_words;
  logic [23:0]         slot_fills;
  logic [7:0]          take;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mtna_repacker u_repacker (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .line_valid(return_valid && return_port == 3'(p)),
      .line_data(return_data),
      .line_count(return_count),
      .line_eop(return_eop),
      .line_coming(fetch_issued[p]),
      .line_done(line_done[p]),
      .covered(covered[2*p +: 2]),
      .take(take[p]),
      .slot_word(slot_words[LINE_W*p +: LINE_W]),
      .slot_fill(slot_fills[3*p +: 3])
    );
  end

  // CONFIGURATION REQUEST
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [15:0] request_data;
  logic [15:0] unused_wdata;

  assign unused_wdata = cfg_wdata[31:16];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata[15:0];
  end

  logic       at_marker_rounds;
  logic       at_table_switch;
  logic       at_ingress_free;
  logic       at_standby;
  logic       at_active;
  logic [5:0] table_slot;

  assign at_marker_rounds = request_addr == ADDR_MARKER_ROUNDS;
  assign at_table_switch = request_addr == ADDR_TABLE_SWITCH;
  assign at_ingress_free = request_addr == ADDR_INGRESS_FREE;
  assign at_standby = request_addr[9:6] == ADDR_TX_STANDBY[9:6] && request_addr[5:0] < 6'(SLOTS);
  assign at_active = request_addr[9:6] == ADDR_TX_ACTIVE[9:6] && request_addr[5:0] < 6'(SLOTS);
  assign table_slot = (request_addr[5:0] < 6'(SLOTS)) ? request_addr[5:0] : '0;

  // MARKER_ROUNDS
  logic [15:0] marker_rounds;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      marker_rounds <= 16'(MARKER_ROUNDS_DEFAULT);
    end else if (request_valid && request_write && at_marker_rounds) begin
      marker_rounds <= request_data[15:0];
    end
  end

  // CALENDAR
  logic [119:0] active_owner;
  logic [39:0]  active_enable;
  logic [119:0] standby_owner;
  logic [39:0]  standby_enable;
  logic         switch_pending;
  logic         switch_rejected;
  logic         copy_in_use;

  mtna_calendar u_calendar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .slot_words(slot_words),
    .slot_fills(slot_fills),
    .take(take),
    .lane_valid(lane_valid),
    .lane0_word(lane0_word),
    .lane1_word(lane1_word),
    .lane_ready(lane_ready),
    .lane_restart(lane_restart),
    .slot_distance(slot_distance),
    .marker_rounds(marker_rounds),
    .standby_write(request_valid && request_write && at_standby),
    .standby_slot(table_slot),
    .standby_owner(request_data[2:0]),
    .standby_enable(request_data[8]),
    .switch_request(request_valid && request_write && at_table_switch && request_data[0]),
    .active_owner(active_owner),
    .active_enable(active_enable),
    .standby_owner_table(standby_owner),
    .standby_enable_table(standby_enable),
    .switch_pending(switch_pending),
    .switch_rejected(switch_rejected),
    .copy_in_use(copy_in_use)
  );

  // CONFIGURATION RESPONSE
  // Read-only registers answer reads only, so a write to them finds no unit and fails.
  // The calendar drops a standby write while a switch is pending, and it fails here too.
  logic        response_hit;
  logic [31:0] response_data;

  always_comb begin
    response_hit = 1'b0;
    response_data = '0;
    if (at_marker_rounds) begin
      response_hit = 1'b1;
      response_data[15:0] = marker_rounds;
    end
    if (at_table_switch) begin
      response_hit = 1'b1;
      response_data[2:0] = {copy_in_use, switch_rejected, switch_pending};
    end
    if (at_ingress_free) begin
      response_hit = !request_write;
      response_data[10:0] = free_lines;
    end
    if (at_standby) begin
      response_hit = !(request_write && switch_pending);
      response_data[2:0] = standby_owner[3*table_slot +: 3];
      response_data[8] = standby_enable[table_slot];
    end
    if (at_active) begin
      response_hit = !request_write;
      response_data[2:0] = active_owner[3*table_slot +: 3];
      response_data[8] = active_enable[table_slot];
    end
    if (request_write) begin
      response_data = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_hit <= 1'b0;
      cfg_rsp_data <= '0;
    end else begin
      cfg_rsp_valid <= request_valid;
      cfg_rsp_hit <= request_valid && response_hit;
      cfg_rsp_data <= request_valid ? response_data : '0;
    end
  end

endmodule
