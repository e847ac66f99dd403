// Slot scheduler: holds one nomination a port and fetches its lines by the slot each line serves.
module mtna_slot_scheduler
  import mtna_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // NOMINATIONS
  input  logic [7:0]  nom_valid,
  input  logic [31:0] nom_client,

  // QUEUES
  output logic        head_read,
  output logic [6:0]  head_read_queue,
  input  logic [9:0]  head_data,
  output logic [31:0] lookup_client,
  input  logic [79:0] lookup_tail,

  // SLOT ORDER AND REPACKER ROOM
  input  logic [47:0] slot_distance,      // calendar positions to each port's next slot
  input  logic [7:0]  line_done,          // a repacker has emptied one line
  input  logic [15:0] covered,            // upcoming slot words that each repacker can fill

  // FETCH
  output logic        read_valid,
  output logic [9:0]  read_line,
  output logic [2:0]  read_port,
  input  logic        read_accept,
  input  logic        write_ahead_valid,
  input  logic [1:0]  write_ahead_bank,

  input  logic        return_valid,
  input  logic [2:0]  return_port,
  input  logic [9:0]  return_next,
  input  logic        return_eop,

  // HEAD UPDATE
  output logic        dequeue_valid,
  output logic [6:0]  dequeue_queue,
  output logic [9:0]  dequeue_head,

  // CONTROL BAND
  output logic [7:0]  grant_valid,
  output logic [7:0]  grant_last,
  output logic [7:0]  ing_credit
);

  localparam logic [1:0] REPACK_LINES = 2'd3;
  localparam int OPEN_BIAS = 7;            // places, one slot spacing

  logic [7:0]  active;
  logic [7:0]  waiting;                   // head read or line fetch under way
  logic [7:0]  written;                   // the line at fetch_line holds data
  logic [31:0] client;
  logic [9:0]  fetch_line [PORTS];
  logic [1:0]  outstanding [PORTS];       // lines fetched and not yet emptied by the repacker
  logic [1:0]  packet_lines [PORTS];      // lines of the held packet fetched, at most 2

  // HEAD READS
  // Ports that nominate in one cycle take turns at the register file, and a new
  // nomination goes ahead of those still waiting. A nomination that follows a last-line
  // grant arrives a fixed time after it, and those grants are at least a cycle apart, so
  // such nominations never wait.
  logic [7:0]  pending;
  logic [7:0]  arriving;
  logic [7:0]  asking;
  logic [7:0]  first_asking;
  logic [2:0]  read_turn;
  logic        head_back;
  logic [2:0]  head_port;

  assign arriving = nom_valid & ~active;
  assign asking = arriving | pending;
  assign first_asking = (arriving != '0) ? arriving : pending;

  always_comb begin
    read_turn = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (first_asking[p]) begin
        read_turn = 3'(p);
      end
    end
  end

  assign head_read = |asking;
  assign head_read_queue = {read_turn, pending[read_turn] ? client[4*read_turn +: 4]
                                                          : nom_client[4*read_turn +: 4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      head_back <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p] <= asking[p] && !(head_read && read_turn == 3'(p));
      end
      head_back <= head_read;
    end
  end

  always_ff @(posedge clk) begin
    head_port <= read_turn;
  end

  // NEXT STATE OF EACH PORT
  logic [31:0] client_next;
  logic [9:0]  fetch_line_next [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      client_next[4*p +: 4] = (nom_valid[p] && !active[p]) ? nom_client[4*p +: 4] : client[4*p +: 4];
      if (head_back && head_port == 3'(p)) begin
        fetch_line_next[p] = head_data;
      end else if (return_valid && return_port == 3'(p)) begin
        fetch_line_next[p] = return_next;
      end else begin
        fetch_line_next[p] = fetch_line[p];
      end
    end
  end

  assign lookup_client = client_next;

  // ELIGIBLE PORTS
  // A port whose line lies in the bank that a line write takes next cycle waits a
  // cycle, so that the fetch port goes to a line that the banks can read.
  logic [7:0] eligible;
  logic       request_free;

  assign request_free = !read_valid || read_accept;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = active[p] && !waiting[p] && written[p] && outstanding[p] < REPACK_LINES && request_free
                 && !(write_ahead_valid && fetch_line[p][9:8] == write_ahead_bank);
    end
  end

  // DEADLINE OF EACH PORT
  // A fetched line serves the first slot word that the repacker cannot fill from the
  // blocks it holds. Two slots of a port lie at least 7 places apart in calendar order,
  // so each covered word adds 7 to the distance to the next slot, and the deadline is
  // never later than the slot that the line serves. It is registered, so it lags the
  // calendar by a cycle.
  // A line that opens a packet (the packet's first or second) ranks one slot spacing
  // later than its deadline. Late, it leaves idle blocks between packets, while a late
  // line that continues a packet puts them inside it, which the far end closes in error.
  logic [6:0] deadline [PORTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [6:0] sum;
      sum = 7'(slot_distance[6*p +: 6]) + 7'(7 * int'(covered[2*p +: 2]));
      sum = (sum > 7'd63) ? 7'd63 : sum;
      deadline[p] <= (packet_lines[p] != 2'd2) ? sum + 7'(OPEN_BIAS) : sum;
    end
  end

  // EARLIEST DEADLINE
  // At equal rank a continuing line goes first.
  logic [7:0]  opening;
  logic [11:0] key_level1 [4];            // {ineligible, deadline, opening, port}
  logic [11:0] key_level2 [2];
  logic        pick_valid;
  logic [2:0]  pick_port;

  function automatic logic [11:0] earlier(input logic [11:0] first, input logic [11:0] second);
    if (second[11:3] < first[11:3]) begin
      return second;
    end
    return first;
  endfunction

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      opening[p] = packet_lines[p] != 2'd2;
    end
    for (int i = 0; i < 4; i++) begin
      key_level1[i] = earlier({!eligible[2*i], deadline[2*i], opening[2*i], 3'(2*i)},
                              {!eligible[2*i+1], deadline[2*i + 1], opening[2*i + 1], 3'(2*i + 1)});
    end
    for (int i = 0; i < 2; i++) begin
      key_level2[i] = earlier(key_level1[2*i], key_level1[2*i + 1]);
    end
  end

  assign pick_valid = |eligible;
  assign pick_port = key_level2[1][11:3] < key_level2[0][11:3] ? key_level2[1][2:0] : key_level2[0][2:0];

  // FETCH REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (request_free) begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      read_port <= pick_port;
      read_line <= fetch_line[pick_port];
    end
  end

  // PORT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      waiting <= '0;
      written <= '0;
      client <= '0;
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p] <= '0;
        packet_lines[p] <= '0;
        fetch_line[p] <= '0;
      end
    end else begin
      client <= client_next;
      for (int p = 0; p < PORTS; p++) begin
        logic fetched;
        logic returned;
        logic headed;
        fetched = pick_valid && pick_port == 3'(p);
        returned = return_valid && return_port == 3'(p);
        headed = head_back && head_port == 3'(p);

        fetch_line[p] <= fetch_line_next[p];
        written[p] <= fetch_line_next[p] != lookup_tail[10*p +: 10];

        if (nom_valid[p] && !active[p]) begin
          active[p] <= 1'b1;
        end else if (returned && return_eop) begin
          active[p] <= 1'b0;
        end

        if ((nom_valid[p] && !active[p]) || fetched) begin
          waiting[p] <= 1'b1;
        end else if (headed || returned) begin
          waiting[p] <= 1'b0;
        end

        outstanding[p] <= outstanding[p] + 2'(fetched) - 2'(line_done[p]);

        if (nom_valid[p] && !active[p]) begin
          packet_lines[p] <= '0;
        end else if (fetched && packet_lines[p] != 2'd2) begin
          packet_lines[p] <= packet_lines[p] + 2'd1;
        end
      end
    end
  end

  // HEAD UPDATE AT PACKET END
  assign dequeue_valid = return_valid && return_eop;
  assign dequeue_queue = {return_port, client[4*return_port +: 4]};
  assign dequeue_head = return_next;

  // GRANTS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_last <= '0;
      ing_credit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        grant_valid[p] <= return_valid && return_port == 3'(p);
        grant_last[p] <= return_valid && return_port == 3'(p) && return_eop;
        ing_credit[p] <= return_valid && return_port == 3'(p);
      end
    end
  end

endmodule
