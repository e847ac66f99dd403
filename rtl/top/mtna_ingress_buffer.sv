// Ingress line store: four single-port banks, line allocation and the fetch read port.
module mtna_ingress_buffer
  import mtna_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // INGRESS LINES
  input  logic               ibus_valid,
  input  logic [LINE_W-1:0]  ibus_line,
  input  logic [2:0]         ibus_port,
  input  logic [3:0]         ibus_client,
  input  logic               ibus_eop,
  input  logic               ibus_abort,
  input  logic [2:0]         ibus_count,

  // QUEUE TAILS
  output logic               enqueue_valid,
  output logic [6:0]         enqueue_queue,
  output logic [9:0]         enqueue_next,
  input  logic [9:0]         enqueue_line,
  output logic [6:0]         ahead_queue,
  input  logic [1:0]         ahead_bank,

  // FETCH
  input  logic               read_valid,
  input  logic [9:0]         read_line,
  input  logic [2:0]         read_port,
  output logic               read_accept,
  output logic               write_ahead_valid,   // a line write takes write_ahead_bank next cycle
  output logic [1:0]         write_ahead_bank,
  output logic [7:0]         fetch_issued,        // a port's fetch went to the banks, back in two cycles

  output logic               return_valid,
  output logic [2:0]         return_port,
  output logic [LINE_W-1:0]  return_data,
  output logic [9:0]         return_next,
  output logic [2:0]         return_count,
  output logic               return_eop,

  output logic [10:0]        free_lines
);

  // Link word: next line, sync headers, valid blocks, end of packet, error.
  localparam int LINK_NEXT = 0;
  localparam int LINK_SYNC = 10;
  localparam int LINK_COUNT = 18;
  localparam int LINK_EOP = 21;
  localparam int LINK_ERROR = 22;

  // INPUT REGISTER
  logic              in_valid;
  logic [LINE_W-1:0] in_line;
  logic [6:0]        in_queue;
  logic              in_eop;
  logic              in_abort;
  logic [2:0]        in_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ibus_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_line <= ibus_line;
    in_queue <= {ibus_port, ibus_client};
    in_eop <= ibus_eop;
    in_abort <= ibus_abort;
    in_count <= ibus_count;
  end

  // BANK OF THE NEXT WRITE
  // The tail of the arriving line's queue is looked up as the line enters, so the
  // scheduler knows a cycle ahead which bank the write will take. A tail that the
  // enqueue of this cycle replaces is taken from the enqueue instead.
  assign ahead_queue = {ibus_port, ibus_client};

  always_ff @(posedge clk) begin
    if (enqueue_valid && enqueue_queue == ahead_queue) begin
      write_ahead_bank <= enqueue_next[9:8];
    end else begin
      write_ahead_bank <= ahead_bank;
    end
  end

  assign write_ahead_valid = in_valid;

  // ALLOCATION
  // Free lines pass from the bank candidates through a two-entry ready queue, which is
  // refilled from its own registered count. The line behind an arriving line then comes
  // straight from a register, because it fans out to every queue tail.
  logic [3:0] candidate_valid;
  logic [7:0] candidate_index [4];
  logic [1:0] bank_pointer;
  logic [1:0] chosen_bank;
  logic       any_candidate;
  logic [3:0] take;
  logic [9:0] ready_line [2];
  logic [1:0] ready_count;
  logic       ready_head;
  logic       ready_tail;
  logic       refill;

  always_comb begin
    chosen_bank = bank_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (candidate_valid[2'(bank_pointer + 2'(step))]) begin
        chosen_bank = 2'(bank_pointer + 2'(step));
      end
    end
  end

  assign any_candidate = |candidate_valid;
  assign refill = any_candidate && ready_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
    end else if (refill) begin
      bank_pointer <= chosen_bank + 2'd1;
    end
  end

  // A line that finds no ready line behind it is dropped. Every client holds one empty
  // tail line, so this can only happen when the ports together hold more than
  // 1,024 - 8 * CLIENTS lines.
  assign enqueue_valid = in_valid && ready_count != 2'd0;
  assign enqueue_queue = in_queue;
  assign enqueue_next = ready_line[ready_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      ready_head <= 1'b0;
      ready_tail <= 1'b0;
    end else begin
      ready_count <= ready_count + {1'b0, refill} - {1'b0, enqueue_valid};
      if (refill) begin
        ready_tail <= !ready_tail;
      end
      if (enqueue_valid) begin
        ready_head <= !ready_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      ready_line[ready_tail] <= {chosen_bank, candidate_index[chosen_bank]};
    end
  end

  // WRITE STAGE
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_index;
  logic [255:0] write_payload;
  logic [31:0] write_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= enqueue_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= enqueue_line[9:8];
    write_index <= enqueue_line[7:0];
    write_link <= '0;
    write_link[LINK_NEXT +: 10] <= enqueue_next;
    write_link[LINK_COUNT +: 3] <= in_count;
    write_link[LINK_EOP] <= in_eop;
    write_link[LINK_ERROR] <= in_abort;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      write_payload[64*k +: 64] <= in_line[BLOCK_W*k + 2 +: 64];
      write_link[LINK_SYNC + 2*k +: 2] <= in_line[BLOCK_W*k +: 2];
    end
  end

  // READ ISSUE
  // The write of an arriving line cannot wait, so a fetch to the same bank holds.
  logic       issue;
  logic       issued_valid;
  logic [1:0] issued_bank;
  logic [2:0] issued_port;
  logic [9:0] issued_line;

  assign read_accept = !(write_valid && write_bank == read_line[9:8]);
  assign issue = read_valid && read_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      fetch_issued <= '0;
    end else begin
      issued_valid <= issue;
      for (int p = 0; p < PORTS; p++) begin
        fetch_issued[p] <= issue && read_port == 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= read_line[9:8];
    issued_port <= read_port;
    issued_line <= read_line;
  end

  // BANKS
  logic [9:0]   return_line;              // line read two cycles ago, freed now
  logic [255:0] bank_payload [4];
  logic [31:0]  bank_link [4];

  for (genvar b = 0; b < ING_BANKS; b++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_write = write_valid && write_bank == 2'(b);
    assign bank_enable = bank_write || (issue && read_line[9:8] == 2'(b));
    assign bank_address = bank_write ? write_index : read_line[7:0];

    mtna_ram_256x128 u_payload_low (
      .clk(clk),
      .enable(bank_enable),
      .write(bank_write),
      .address(bank_address),
      .write_data(write_payload[127:0]),
      .read_data(bank_payload[b][127:0])
    );

    mtna_ram_256x128 u_payload_high (
      .clk(clk),
      .enable(bank_enable),
      .write(bank_write),
      .address(bank_address),
      .write_data(write_payload[255:128]),
      .read_data(bank_payload[b][255:128])
    );

    mtna_ram_256x32 u_link (
      .clk(clk),
      .enable(bank_enable),
      .write(bank_write),
      .address(bank_address),
      .write_data(write_link),
      .read_data(bank_link[b])
    );

    mtna_ingress_free_map #(
      .RESERVED(2 * CLIENTS)
    ) u_free_map (
      .clk(clk),
      .rst_n(rst_n),
      .take(take[b]),
      .release_valid(return_valid && return_line[9:8] == 2'(b)),
      .release_index(return_line[7:0]),
      .candidate_valid(candidate_valid[b]),
      .candidate_index(candidate_index[b])
    );

    assign take[b] = refill && chosen_bank == 2'(b);
  end

  // RETURN REGISTER
  logic [255:0] read_payload;
  logic [31:0]  read_link;

  assign read_payload = bank_payload[issued_bank];
  assign read_link = bank_link[issued_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_port <= issued_port;
    return_line <= issued_line;
    return_next <= read_link[LINK_NEXT +: 10];
    return_count <= read_link[LINK_COUNT +: 3];
    return_eop <= read_link[LINK_EOP];
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      return_data[BLOCK_W*k +: BLOCK_W] <= {read_payload[64*k +: 64], read_link[LINK_SYNC + 2*k +: 2]};
    end
  end

  // FREE LINE COUNT
  // The count follows one cycle behind the lines, which keeps allocation off its adder.
  logic counted_write;
  logic counted_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_write <= 1'b0;
      counted_release <= 1'b0;
      free_lines <= 11'(ING_LINES);
    end else begin
      counted_write <= enqueue_valid;
      counted_release <= return_valid;
      if (counted_write && !counted_release) begin
        free_lines <= free_lines - 11'd1;
      end else if (counted_release && !counted_write) begin
        free_lines <= free_lines + 11'd1;
      end
    end
  end

endmodule
