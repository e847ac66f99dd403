// Client queue descriptors: heads in the register file, tails in flops for the per-port checks.
module mtna_queue_descriptors
  import mtna_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ENQUEUE
  input  logic         enqueue_valid,
  input  logic [6:0]   enqueue_queue,      // port * 16 + client
  input  logic [9:0]   enqueue_next,       // line pre-allocated behind the one written
  output logic [9:0]   enqueue_line,       // line that takes the data
  input  logic [6:0]   ahead_queue,        // queue of the line arriving at the buffer
  output logic [1:0]   ahead_bank,         // bank of that queue's tail line

  // TAIL OF EACH PORT'S CLIENT
  input  logic [31:0]  lookup_client,
  output logic [79:0]  lookup_tail,

  // HEAD READ, ONE CYCLE LATENCY
  input  logic         head_read,
  input  logic [6:0]   head_read_queue,
  output logic [9:0]   head_data,

  // HEAD WRITE AT PACKET END
  input  logic         dequeue_valid,
  input  logic [6:0]   dequeue_queue,
  input  logic [9:0]   dequeue_head
);

  // Every tail names a line that is allocated but not yet written, so a queue holds
  // exactly one such line for its whole life. Reset gives queue number n (port * CLIENTS
  // + client) the line n / 4 of bank n mod 4, both as head and as tail.
  function automatic logic [9:0] reset_line(input logic [2:0] port, input logic [3:0] client);
    logic [9:0] number;
    number = 10'(port) * 10'(CLIENTS) + 10'(client);
    return {number[1:0], number[9:2]};
  endfunction

  // TAILS
  // Only a valid bit a queue is reset, and a queue without one still has its reset line.
  // Ports never name a client at or above CLIENTS. Such a client is read as client 0 so
  // that every index stays inside the arrays.
  localparam int CLIENT_BITS = (CLIENTS > 8) ? 4 : (CLIENTS > 4) ? 3 : 2;

  function automatic logic [CLIENT_BITS-1:0] client_index(input logic [3:0] client);
    if (int'(client) < CLIENTS) begin
      return client[CLIENT_BITS-1:0];
    end
    return '0;
  endfunction

  logic [9:0] tail_stored [PORTS][CLIENTS];
  logic       tail_valid [PORTS][CLIENTS];
  logic [9:0] tail [PORTS][CLIENTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        tail[p][c] = tail_valid[p][c] ? tail_stored[p][c] : reset_line(3'(p), 4'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLIENTS; c++) begin
          tail_valid[p][c] <= 1'b0;
        end
      end
    end else if (enqueue_valid) begin
      tail_valid[enqueue_queue[6:4]][client_index(enqueue_queue[3:0])] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_valid) begin
      tail_stored[enqueue_queue[6:4]][client_index(enqueue_queue[3:0])] <= enqueue_next;
    end
  end

  assign enqueue_line = tail[enqueue_queue[6:4]][client_index(enqueue_queue[3:0])];
  assign ahead_bank = tail[ahead_queue[6:4]][client_index(ahead_queue[3:0])][9:8];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lookup_tail[10*p +: 10] = tail[p][client_index(lookup_client[4*p +: 4])];
    end
  end

  // HEADS
  // The register file has no reset, so a queue reads its reset line until its first
  // packet end writes a head. A head is read only at a nomination, which comes after the
  // port has seen the last grant of its packet before, so the write is always done by then.
  logic [127:0] head_written;
  logic [63:0]  read_word;
  logic         read_from_file;
  logic [6:0]   read_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_written <= '0;
    end else if (dequeue_valid) begin
      head_written[dequeue_queue] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      read_queue <= head_read_queue;
      read_from_file <= head_written[head_read_queue];
    end
  end

  mtna_rf_128x64 u_heads (
    .write_clk(clk),
    .write(dequeue_valid),
    .write_address(dequeue_queue),
    .write_data({54'h0, dequeue_head}),
    .read_clk(clk),
    .read(head_read),
    .read_address(head_read_queue),
    .read_data(read_word)
  );

  always_comb begin
    if (read_from_file) begin
      head_data = read_word[9:0];
    end else begin
      head_data = reset_line(read_queue[6:4], read_queue[3:0]);
    end
  end

  logic [53:0] unused_word;
  assign unused_word = read_word[63:10];

endmodule
