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

  // CREDITS
  input  logic [PORTS-1:0]    egr_credit,

  // BUFFER
  input  logic [EGR_BANKS-1:0] bank_written,
  output logic                read_valid,
  output logic [8:0]          read_address,
  input  logic [LINE_W-1:0]   read_line,
  input  logic [8:0]          read_next,
  input  logic [COUNT_W-1:0]  read_count,
  input  logic                read_eop,
  input  logic                read_error,
  output logic                free_valid,
  output logic [8:0]          free_address,
  output logic                release_valid,   // two cycles after the free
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

  // PORT STATE
  logic [8:0]       head [PORTS];      // next line of the chain to read
  logic [6:0]       avail [PORTS];     // lines handed over and not yet read
  logic [3:0]       credit [PORTS];
  logic [PORTS-1:0] busy;              // a read is out and the next line is not yet known
  logic [PORTS-1:0] packet_start;
  logic [PORTS-1:0] skip_mode;         // inside a packet that is freed without being sent
  logic [EGR_LINES-1:0] line_skip;     // per first line of a packet

  // SELECT
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] needs_credit;
  logic             issue;
  logic [PORT_W-1:0] issue_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      needs_credit[p] = packet_start[p] || !skip_mode[p];
      eligible[p] = avail[p] != '0 && !busy[p] && (!needs_credit[p] || credit[p] != '0)
                 && !bank_written[head[p][8]];
    end
  end

  // Round robin: the lowest eligible port above the last one served, else the lowest.
  logic [PORTS-1:0] upper_mask;       // ports above the last one served
  logic [PORTS-1:0] upper;
  logic [PORT_W-1:0] upper_port;
  logic [PORT_W-1:0] lower_port;

  assign upper = eligible & upper_mask;

  always_comb begin
    upper_port = '0;
    lower_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (upper[p]) begin
        upper_port = PORT_W'(p);
      end
      if (eligible[p]) begin
        lower_port = PORT_W'(p);
      end
    end
    issue = eligible != '0;
    issue_port = upper != '0 ? upper_port : lower_port;
  end

  assign read_valid = issue;
  assign read_address = head[issue_port];

  // RETURN STAGE
  logic             return_valid;
  logic [PORT_W-1:0] return_port;
  logic [8:0]       return_address;
  logic             return_start;
  logic             return_skip_mode;
  logic             return_credit;
  logic             skip;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    return_port <= issue_port;
    return_address <= head[issue_port];
    return_start <= packet_start[issue_port];
    return_skip_mode <= skip_mode[issue_port];
    return_credit <= needs_credit[issue_port];
  end

  assign skip = return_start ? line_skip[return_address] : return_skip_mode;
  assign free_valid = return_valid;
  assign free_address = return_address;

  // PORT STATE UPDATE
  logic [PORTS-1:0] issue_mask;
  logic [PORTS-1:0] return_mask;
  logic [PORTS-1:0] queue_mask;
  logic [PORTS-1:0] refund;            // credit taken for a first line that turned out to be freed

  always_comb begin
    issue_mask = '0;
    return_mask = '0;
    queue_mask = '0;
    issue_mask[issue_port] = issue;
    return_mask[return_port] = return_valid;
    queue_mask[queue_port] = queue_valid;
    refund = return_mask & {PORTS{return_start && return_credit && skip}};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upper_mask <= '1;
      busy <= '0;
      packet_start <= '1;
      skip_mode <= '0;
      for (int p = 0; p < PORTS; p++) begin
        head[p] <= 9'(p);
        avail[p] <= '0;
        credit[p] <= 4'(TX_BUFFER_LINES);
      end
    end else begin
      if (issue) begin
        upper_mask <= ~((PORTS'(2) << issue_port) - PORTS'(1));
      end
      for (int p = 0; p < PORTS; p++) begin
        busy[p] <= issue_mask[p] || (busy[p] && !return_mask[p]);
        if (return_mask[p]) begin
          head[p] <= read_next;
          packet_start[p] <= read_eop;
          skip_mode[p] <= skip;
        end
        avail[p] <= avail[p] + (queue_mask[p] ? queue_lines : 7'd0) - {6'd0, issue_mask[p]};
        credit[p] <= credit[p] + {3'd0, egr_credit[p]} + {3'd0, refund[p]}
                   - {3'd0, issue_mask[p] && needs_credit[p]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_valid && queue_first) begin
      line_skip[queue_first_line] <= queue_skip;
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

  // RELEASE DELAY
  // The port quota is given back two cycles after the free, once the buffer can
  // already hand the row out again.
  logic             release_delay_valid;
  logic [PORT_W-1:0] release_delay_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_delay_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_delay_valid <= return_valid;
      release_valid <= release_delay_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    release_delay_port <= return_port;
    release_port <= release_delay_port;
  end

endmodule
