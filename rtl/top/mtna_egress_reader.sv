// Egress reader: walks the port chains, sends lines against credits and frees them.
module mtna_egress_reader
  import mtna_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // LINES HANDED OVER BY REASSEMBLY
  input  logic                queue_valid,
  input  logic [PORT_W-1:0]   queue_port,
  input  logic [6:0]          queue_lines,
  input  logic                queue_first,
  input  logic [8:0]          queue_first_line,
  input  logic                queue_skip,
  input  logic                queue_extra,
  input  logic [8:0]          queue_extra_line,

  // CREDITS
  input  logic [PORTS-1:0]    egr_credit,
  input  logic [PORTS-1:0]    quota_full,      // ports at their full quota, one cycle late
  output logic [EGR_BANKS-1:0] quota_wait,     // banks of the next line of a ready port at its full quota

  // BUFFER
  input  logic [EGR_BANKS-1:0] bank_next,      // banks that the writes take in the next cycle
  output logic                read_valid,      // from flops
  output logic [8:0]          read_address,    // from flops
  input  logic [LINE_W-1:0]   read_line,
  input  logic [8:0]          read_next,
  input  logic [COUNT_W-1:0]  read_count,
  input  logic                read_eop,
  input  logic                read_error,
  output logic                free_valid,      // at the read
  output logic [8:0]          free_address,
  output logic                release_valid,   // quota given back at the read
  output logic [PORT_W-1:0]   release_port,

  // EGRESS BUS
  output logic                ebus_valid,
  output logic [LINE_W-1:0]   ebus_line,
  output logic [PORT_W-1:0]   ebus_port,
  output logic                ebus_sop,
  output logic                ebus_eop,
  output logic                ebus_error,
  output logic [COUNT_W-1:0]  ebus_count
);

  // RANKS
  // The select takes the port of highest key: a port at its full quota first, so
  // that the line which makes room for its next packet is read at once, and among
  // those a port whose lines were handed over in the last three cycles, since a
  // stored frame handed over last has had the least time before its port's next
  // slot word. Then free credit, then whether the port lies above the last one
  // served, then the inverted port number, so that ties go round robin and no two
  // keys are equal. The bank of the head line comes last. The fields that the read
  // stage needs travel with the key through the tree.
  localparam int KEY_W = 1 + 1 + 1 + 4 + 1 + PORT_W + 1;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [8:0]       head;
    logic             start;
    logic             skip_mode;
    logic             needs_credit;
    logic [PORTS-1:0] mask;
    logic [PORTS-1:0] upper;       // ports above this one
  } candidate_t;

  function automatic candidate_t highest(input candidate_t candidates [PORTS]);
    candidate_t best [PORTS];
    best = candidates;
    for (int step = 1; step < PORTS; step *= 2) begin
      for (int i = 0; i < PORTS; i += 2 * step) begin
        if (best[i + step].key > best[i].key) begin
          best[i] = best[i + step];
        end
      end
    end
    return best[0];
  endfunction

  // PORT STATE
  logic [8:0]       head [PORTS];      // next line of the chain to read
  logic [6:0]       avail [PORTS];     // lines handed over and not yet read
  logic [3:0]       credit [PORTS];
  logic [PORTS-1:0] has_lines;         // avail is not zero
  logic [PORTS-1:0] has_credit;        // credit is not zero
  logic [PORTS-1:0] busy;              // a read is out and the next line is not yet known
  logic [PORTS-1:0] packet_start;
  logic [PORTS-1:0] skip_mode;         // inside a packet that is freed without being sent
  logic [EGR_LINES-1:0] line_skip;     // per first line of a packet

  // RETURN STAGE FLOPS
  logic             return_valid;
  logic [PORTS-1:0] returning;         // one-hot of return_port
  logic [PORT_W-1:0] return_port;
  logic [8:0]       return_address;
  logic             return_start;
  logic             return_skip_mode;
  logic             return_credit;
  logic             return_line_skip;
  logic             skip;

  assign skip = return_start ? return_line_skip : return_skip_mode;

  // PORTS SEEN BY THE SELECT
  // A port whose line returns in this cycle can be chosen again at once. Its next
  // line sits in the other bank, because chains alternate banks, so its rank needs
  // no read data. Only the address and the flags that go into flops take the read.
  // Lines handed over in this cycle count at once as well.
  logic [PORTS-1:0] lines_ready;
  logic [PORTS-1:0] head_bank;
  logic [PORTS-1:0] credit_ready;
  logic [PORTS-1:0] ready;
  logic [8:0]       next_head [PORTS];
  logic [PORTS-1:0] next_start;
  logic [PORTS-1:0] next_skip_mode;
  logic [PORTS-1:0] needs_credit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lines_ready[p] = has_lines[p] || (queue_port == PORT_W'(p) && ((queue_valid && queue_lines != '0) || queue_extra));
      if (returning[p]) begin
        head_bank[p] = !return_address[8];
        credit_ready[p] = has_credit[p];
        next_head[p] = read_next;
        next_start[p] = read_eop;
        next_skip_mode[p] = skip;
      end else begin
        head_bank[p] = head[p][8];
        credit_ready[p] = has_credit[p] || (!packet_start[p] && skip_mode[p]);
        next_head[p] = head[p];
        next_start[p] = packet_start[p];
        next_skip_mode[p] = skip_mode[p];
      end
      needs_credit[p] = next_start[p] || !next_skip_mode[p];
      ready[p] = lines_ready[p] && (!busy[p] || returning[p]) && credit_ready[p];
    end
  end

  // RECENT HAND-OVERS
  logic [1:0]       handed_age [PORTS];  // cycles left in which a hand-over counts as recent
  logic [PORTS-1:0] handed_recently;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      handed_recently[p] = handed_age[p] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        handed_age[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (queue_valid && queue_port == PORT_W'(p)) begin
          handed_age[p] <= 2'd3;
        end else if (handed_age[p] != '0) begin
          handed_age[p] <= handed_age[p] - 2'd1;
        end
      end
    end
  end

  // A write without a burst waits while a port at its full quota can read a line of
  // that bank, because the port's next slot word may already need the line's quota.
  always_comb begin
    quota_wait = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (ready[p] && quota_full[p]) begin
        quota_wait[head_bank[p]] = 1'b1;
      end
    end
  end

  // SELECT
  // The best port overall and the best port of each bank are ranked from flops
  // alone. The banks that the writes take in the next cycle arrive late and only
  // pick one of the two bank winners: the overall winner if its bank is free, else
  // the other bank's winner if that bank is free.
  logic [PORTS-1:0] upper_mask;        // ports above the last one served
  candidate_t       candidate [PORTS];
  candidate_t       bank_candidate [EGR_BANKS][PORTS];
  candidate_t       best;
  candidate_t       winner [EGR_BANKS];
  logic             use_bank1;
  logic             issue;
  logic [PORTS-1:0] issue_mask;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate[p].key = {ready[p], quota_full[p], quota_full[p] && handed_recently[p], credit[p], upper_mask[p],
                          ~PORT_W'(p), head_bank[p]};
      candidate[p].head = next_head[p];
      candidate[p].start = next_start[p];
      candidate[p].skip_mode = next_skip_mode[p];
      candidate[p].needs_credit = needs_credit[p];
      candidate[p].mask = PORTS'(1) << p;
      candidate[p].upper = ~((PORTS'(2) << p) - PORTS'(1));
      for (int b = 0; b < EGR_BANKS; b++) begin
        bank_candidate[b][p] = candidate[p];
        bank_candidate[b][p].key[KEY_W-1] = ready[p] && head_bank[p] == 1'(b);
      end
    end
    best = highest(candidate);
    for (int b = 0; b < EGR_BANKS; b++) begin
      winner[b] = highest(bank_candidate[b]);
    end
  end

  always_comb begin
    use_bank1 = bank_next[0] || (!bank_next[1] && best.key[0]);
    if (bank_next[0]) begin
      issue = winner[1].key[KEY_W-1] && !bank_next[1];
    end else if (bank_next[1]) begin
      issue = winner[0].key[KEY_W-1];
    end else begin
      issue = best.key[KEY_W-1];
    end
    issue_mask = issue ? (use_bank1 ? winner[1].mask : winner[0].mask) : '0;
  end

  // READ STAGE
  logic [PORT_W-1:0]    read_port;     // from read_mask
  logic [PORTS-1:0]     read_mask;
  logic                 read_start;
  logic                 read_skip_mode;
  logic                 read_credit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_mask <= '0;
    end else begin
      read_valid <= issue;
      read_mask <= issue_mask;
    end
  end

  always_comb begin
    read_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (read_mask[p]) begin
        read_port = PORT_W'(p);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= use_bank1 ? winner[1].head : winner[0].head;
    read_start <= use_bank1 ? winner[1].start : winner[0].start;
    read_skip_mode <= use_bank1 ? winner[1].skip_mode : winner[0].skip_mode;
    read_credit <= use_bank1 ? winner[1].needs_credit : winner[0].needs_credit;
  end

  // RETURN STAGE
  // The skip bit of a first line is looked up during the read, so that the credit
  // refund starts from a flop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
      returning <= '0;
    end else begin
      return_valid <= read_valid;
      returning <= read_mask;
    end
  end

  always_ff @(posedge core_clk) begin
    return_port <= read_port;
    return_address <= read_address;
    return_start <= read_start;
    return_skip_mode <= read_skip_mode;
    return_credit <= read_credit;
    return_line_skip <= line_skip[read_address];
  end

  // FREE AND QUOTA RELEASE
  // A line is freed and goes back to its port's quota in the cycle of its read. The
  // buffer can hand the row out again from the next cycle, and the row is written
  // no sooner than the cycle after that, once the read has taken its data. A one-slot
  // port's next slot word after a table switch thus finds the first line of a stored
  // frame already gone, however few lines are free.
  assign free_valid = read_valid;
  assign free_address = read_address;
  assign release_valid = read_valid;
  assign release_port = read_port;

  // PORT STATE UPDATE
  logic [PORTS-1:0] queue_mask;
  logic [PORTS-1:0] extra_mask;
  logic [PORTS-1:0] refund;            // credit taken for a first line that turned out to be freed

  always_comb begin
    queue_mask = '0;
    queue_mask[queue_port] = queue_valid;
    extra_mask = '0;
    extra_mask[queue_port] = queue_extra;
    refund = returning & {PORTS{return_start && return_credit && skip}};
  end

  // A read takes its line and credit in the read stage, where it comes from flops.
  // The port is busy until its line returns, so the select never sees the counters
  // before they are taken.
  logic [6:0] avail_kept [PORTS];
  logic [6:0] avail_taken [PORTS];
  logic [PORTS-1:0] credit_mask;
  logic [3:0] credit_kept [PORTS];
  logic [3:0] credit_taken [PORTS];

  always_comb begin
    credit_mask = read_credit ? read_mask : '0;
    for (int p = 0; p < PORTS; p++) begin
      avail_kept[p] = avail[p] + (queue_mask[p] ? queue_lines : 7'd0) + {6'd0, extra_mask[p]};
      avail_taken[p] = avail_kept[p] - 7'd1;
      credit_kept[p] = credit[p] + {3'd0, egr_credit[p]} + {3'd0, refund[p]};
      credit_taken[p] = credit_kept[p] - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upper_mask <= '1;
      busy <= '0;
      packet_start <= '1;
      has_lines <= '0;
      has_credit <= '1;
      skip_mode <= '0;
      for (int p = 0; p < PORTS; p++) begin
        head[p] <= 9'(p);
        avail[p] <= '0;
        credit[p] <= 4'(TX_BUFFER_LINES);
      end
    end else begin
      if (issue) begin
        upper_mask <= use_bank1 ? winner[1].upper : winner[0].upper;
      end
      for (int p = 0; p < PORTS; p++) begin
        busy[p] <= issue_mask[p] || (busy[p] && !returning[p]);
        if (returning[p]) begin
          head[p] <= read_next;
          packet_start[p] <= read_eop;
          skip_mode[p] <= skip;
        end
        if (read_mask[p]) begin
          avail[p] <= avail_taken[p];
          has_lines[p] <= avail_kept[p] > 7'd1;
        end else begin
          avail[p] <= avail_kept[p];
          has_lines[p] <= avail_kept[p] != '0;
        end
        if (credit_mask[p]) begin
          credit[p] <= credit_taken[p];
          has_credit[p] <= credit_kept[p] > 4'd1;
        end else begin
          credit[p] <= credit_kept[p];
          has_credit[p] <= credit_kept[p] != '0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_valid && queue_first) begin
      line_skip[queue_first_line] <= queue_skip;
    end
    if (queue_extra) begin
      line_skip[queue_extra_line] <= 1'b0;
    end
  end

  // EGRESS BUS REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ebus_valid <= 1'b0;
    end else begin
      ebus_valid <= return_valid && !skip;
    end
  end

  always_ff @(posedge core_clk) begin
    ebus_line <= read_line;
    ebus_port <= return_port;
    ebus_sop <= return_start;
    ebus_eop <= read_eop;
    ebus_error <= read_error;
    ebus_count <= read_count;
  end

  // CHAIN CHECK
  // The select takes the bank of a returning port's next line from the bank it left.
  // The check waits for the first reset, because the return registers hold their start
  // values until then and the reset synchronizer gives a high reset up to its first edge.
  bit reset_seen = 1'b0;   // check only

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  chain_alternates: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    return_valid |-> read_next[8] != return_address[8]);

endmodule
