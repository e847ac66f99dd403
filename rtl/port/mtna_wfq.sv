// Weighted fair queuing finish tags and the nominator of the port's next packet.
module mtna_wfq
  import mtna_pkg::*;
#(
  parameter int TAG_W = 27          // half the range covers a 9,600-octet packet at the largest weight
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // LINES PUT ON THE INGRESS BUS
  input  logic                    line_sent,
  input  logic [CLIENT_W-1:0]     line_client,
  input  logic                    line_sop,
  input  logic                    line_eop,

  // WEIGHTS
  input  logic [CLIENTS*16-1:0]   increment,

  // CONTROL BAND
  output logic                    nom_valid,
  output logic [CLIENT_W-1:0]     nom_client,
  input  logic                    grant_valid,
  input  logic                    grant_last
);

  localparam int SLOTS_IN = 16;
  localparam int PACKET_W = 8;           // ingress credit allows at most 128 queued packets
  localparam int LOW_W = 14;

  typedef struct packed {
    logic                valid;
    logic [TAG_W-1:0]    tag;
    logic [CLIENT_W-1:0] client;
  } candidate_t;

  // Wrapping compare, the sign of a - b. The low bits are compared as a tree of
  // nibbles so that synthesis does not build a borrow chain.
  function automatic logic tag_less(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [31:0] a_low;
    logic [31:0] b_low;
    logic [7:0]  less;
    logic [7:0]  equal;

    a_low = 32'(a[TAG_W-2:0]);
    b_low = 32'(b[TAG_W-2:0]);
    for (int n = 0; n < 8; n++) begin
      less[n] = (a_low[4*n +: 4] < b_low[4*n +: 4]);
      equal[n] = (a_low[4*n +: 4] == b_low[4*n +: 4]);
    end
    for (int step = 1; step < 8; step = step * 2) begin
      for (int n = 0; n < 8; n += 2 * step) begin
        less[n] = less[n + step] || (equal[n + step] && less[n]);
        equal[n] = equal[n + step] && equal[n];
      end
    end
    return a[TAG_W-1] ^ b[TAG_W-1] ^ less[0];
  endfunction

  // Equal tags keep the first candidate, which has the lower client number.
  function automatic candidate_t pick(input candidate_t first, input candidate_t second);
    if (first.valid && (!second.valid || !tag_less(second.tag, first.tag))) begin
      return first;
    end
    return second;
  endfunction

  // Least of four with the six compares side by side, so one compare deep
  function automatic candidate_t pick_four(input candidate_t a, input candidate_t b,
                                           input candidate_t c, input candidate_t d);
    candidate_t entry [4];
    logic [3:0] wins;
    candidate_t result;

    entry[0] = a;
    entry[1] = b;
    entry[2] = c;
    entry[3] = d;
    for (int i = 0; i < 4; i++) begin
      wins[i] = entry[i].valid;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && (!entry[j].valid || tag_less(entry[i].tag, entry[j].tag));
        end else if (j > i) begin
          wins[i] = wins[i] && (!entry[j].valid || !tag_less(entry[j].tag, entry[i].tag));
        end
      end
    end

    result = '0;
    for (int i = 0; i < 4; i++) begin
      if (wins[i]) begin
        result = result | entry[i];
      end
    end
    return result;
  endfunction

  logic                    grant_valid_q;
  logic                    grant_last_q;
  logic                    outstanding;

  logic [PACKET_W-1:0]     packets [CLIENTS];
  logic [CLIENTS-1:0]      has_packet;
  logic                    open_valid;
  logic [CLIENTS-1:0]      open_is;          // client of the open packet, one-hot
  logic [CLIENTS-1:0]      nominated_is;     // nom_client, one-hot
  logic                    open_two;
  logic                    open_nominated;
  logic [CLIENTS-1:0]      eligible;

  logic [TAG_W-1:0]        tag [CLIENTS];
  logic [TAG_W-1:0]        virtual_time;
  logic [CLIENT_W-1:0]     active_client;
  logic [TAG_W-1:0]        active_tag;
  logic [15:0]             active_increment;

  logic [CLIENTS-1:0]      behind;
  logic                    clamp_hold;
  logic                    retired_valid;    // the active client lost the last nomination
  logic [CLIENT_W-1:0]     retired_client;
  logic [TAG_W-1:0]        retired_tag;

  candidate_t              candidates [SLOTS_IN];
  candidate_t              pairs [8];
  candidate_t              stage1 [8];
  candidate_t              quads [2];
  candidate_t              stage2 [2];
  candidate_t              stage3;
  candidate_t              other;

  logic                    active_ready;
  logic                    active_wins;
  logic                    nominate;
  logic [CLIENT_W-1:0]     winner;
  logic                    nominated_has_packet;
  logic                    take_open;
  logic                    close_open;
  logic                    count_close;

  // GRANT INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_last_q <= 1'b0;
    end else begin
      grant_valid_q <= grant_valid;
      grant_last_q <= grant_valid && grant_last;
    end
  end

  // CHARGE
  // The charge is added in two halves on successive cycles, the upper half with the
  // carry of the lower one. A nomination waits for the upper half, which costs the
  // fourth cycle of the grant loop.
  logic [LOW_W:0]            low_sum;
  logic                      high_pending;
  logic [TAG_W-LOW_W-1:0]    high_increment;

  assign low_sum = {1'b0, active_tag[LOW_W-1:0]} + {1'b0, active_increment[LOW_W-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_increment <= '0;
    end else begin
      high_pending <= outstanding && grant_valid_q;
      high_increment <= (TAG_W-LOW_W)'(active_increment[15:LOW_W]) + (TAG_W-LOW_W)'(low_sum[LOW_W]);
    end
  end

  // OPEN PACKET OF THE PORT
  // The queue counts follow a nomination one cycle later, in the cycle in which
  // nom_valid is out. A packet that closed in between, or closes in that cycle, is
  // then taken as a whole packet. Reads by nom_client and active_client are decoded
  // over the clients only and give zero for any other number.
  always_comb begin
    nominated_has_packet = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (nom_client == CLIENT_W'(c)) begin
        nominated_has_packet = has_packet[c];
      end
    end
  end

  assign take_open = nom_valid && !nominated_has_packet;
  assign close_open = line_sent && !line_sop && line_eop;
  assign count_close = close_open && !open_nominated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_is <= '0;
      open_two <= 1'b0;
      open_nominated <= 1'b0;
    end else if (line_sent && line_sop) begin
      open_valid <= !line_eop;
      open_is <= CLIENTS'(1) << line_client;
      open_two <= 1'b0;
      open_nominated <= 1'b0;
    end else begin
      if (line_sent) begin
        open_two <= 1'b1;
      end
      if (close_open) begin
        open_valid <= 1'b0;
      end
      if (take_open) begin
        open_nominated <= 1'b1;
      end
    end
  end

  // QUEUED PACKETS AND TAGS PER CLIENT
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic add;
    logic closing;
    logic remove;
    logic add_q;
    logic remove_q;

    // Adds and removes are applied a cycle late, and has_packet looks through the
    // pending ones. A client is never nominated twice within that cycle.
    always_comb begin
      if (add_q && !remove_q) begin
        has_packet[c] = 1'b1;
      end else if (remove_q && !add_q) begin
        has_packet[c] = (packets[c][PACKET_W-1:1] != '0);
      end else begin
        has_packet[c] = (packets[c] != '0);
      end
    end

    assign closing = count_close && open_is[c];
    assign add = (line_sent && line_sop && line_eop && (line_client == c)) || closing;
    assign remove = nom_valid && nominated_is[c] && (has_packet[c] || closing);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        add_q <= 1'b0;
        remove_q <= 1'b0;
        packets[c] <= '0;
      end else begin
        add_q <= add;
        remove_q <= remove;
        if (add_q && !remove_q) begin
          packets[c] <= packets[c] + 1'b1;
        end else if (remove_q && !add_q) begin
          packets[c] <= packets[c] - 1'b1;
        end
      end
    end

    // Eligibility lags a removal by a cycle. The pipeline never offers the active
    // client, and the active client is next tested long after that cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible[c] <= 1'b0;
      end else begin
        eligible[c] <= has_packet[c]
                    || (open_valid && open_two && !open_nominated && !take_open && open_is[c]);
      end
    end

    // A client other than the active one never falls behind the virtual time, so a
    // client that was idle restarts at the least tag instead of catching up. The
    // compare is a cycle old and is ignored for two cycles after a nomination, which
    // moves the virtual time and writes a tag back.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind[c] <= 1'b0;
      end else begin
        behind[c] <= tag_less(tag[c], virtual_time);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag[c] <= '0;
      end else if (retired_valid && (retired_client == c)) begin
        tag[c] <= retired_tag;
      end else if ((active_client != c) && behind[c] && !nom_valid && !clamp_hold) begin
        tag[c] <= virtual_time;
      end
    end
  end

  // LEAST TAG, FIRST STAGE
  for (genvar s = 0; s < SLOTS_IN; s++) begin : g_candidate
    if (s < CLIENTS) begin : g_used
      assign candidates[s].valid = eligible[s] && (active_client != s);
      assign candidates[s].tag = tag[s];
      assign candidates[s].client = CLIENT_W'(s);
    end else begin : g_unused
      assign candidates[s] = '0;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_pair
    assign pairs[s] = pick(candidates[2*s], candidates[2*s+1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        stage1[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        stage1[s] <= pairs[s];
      end
    end
  end

  // LEAST TAG, SECOND STAGE
  assign quads[0] = pick_four(stage1[0], stage1[1], stage1[2], stage1[3]);
  assign quads[1] = pick_four(stage1[4], stage1[5], stage1[6], stage1[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2[0] <= '0;
      stage2[1] <= '0;
    end else begin
      stage2[0] <= quads[0];
      stage2[1] <= quads[1];
    end
  end

  // LEAST TAG, THIRD STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3 <= '0;
    end else begin
      stage3 <= pick(stage2[0], stage2[1]);
    end
  end

  // NOMINATION
  // A pipeline result naming the active client predates its last nomination and is
  // dropped. The active client competes with its own up-to-date tag instead.
  assign other.valid = stage3.valid && (stage3.client != active_client);
  assign other.tag = stage3.tag;
  assign other.client = stage3.client;

  always_comb begin
    active_ready = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (active_client == CLIENT_W'(c)) begin
        active_ready = eligible[c];
      end
    end
  end

  assign active_wins = active_ready && (!other.valid || tag_less(active_tag, other.tag));
  assign nominate = !outstanding && !high_pending && (active_wins || other.valid);
  assign winner = active_wins ? active_client : other.client;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nom_valid <= 1'b0;
      nom_client <= '0;
      nominated_is <= '0;
      outstanding <= 1'b0;
      active_client <= '0;
      active_tag <= '0;
      virtual_time <= '0;
    end else begin
      nom_valid <= nominate;
      if (nominate) begin
        nom_client <= winner;
        nominated_is <= CLIENTS'(1) << winner;
        outstanding <= 1'b1;
        if (active_wins) begin
          virtual_time <= active_tag;
        end else begin
          active_client <= other.client;
          active_tag <= other.tag;
          virtual_time <= other.tag;
        end
      end

      // A nomination waits for both of these, so they never meet it
      if (high_pending) begin
        active_tag[TAG_W-1:LOW_W] <= active_tag[TAG_W-1:LOW_W] + high_increment;
      end
      if (outstanding && grant_valid_q) begin
        active_tag[LOW_W-1:0] <= low_sum[LOW_W-1:0];
      end
      if (outstanding && grant_last_q) begin
        outstanding <= 1'b0;
      end
    end
  end

  // The tag of a client that stops being active goes back to its own register a
  // cycle later, while the clamp is held off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_hold <= 1'b0;
      retired_valid <= 1'b0;
      retired_client <= '0;
      retired_tag <= '0;
    end else begin
      clamp_hold <= nom_valid;
      retired_valid <= nominate && !active_wins;
      retired_client <= active_client;
      retired_tag <= active_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_increment <= '0;
    end else begin
      active_increment <= '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (active_client == CLIENT_W'(c)) begin
          active_increment <= increment[c*16 +: 16];
        end
      end
    end
  end

endmodule
