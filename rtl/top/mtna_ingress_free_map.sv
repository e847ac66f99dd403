// Free lines of one ingress bank, with up to two lines to hand out kept ready in registers.
module mtna_ingress_free_map #(
  parameter int RESERVED = 32          // lines 0 to RESERVED-1 start as queue tails
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,             // the candidate is handed out this cycle
  input  logic       release_valid,
  input  logic [7:0] release_index,
  output logic       candidate_valid,
  output logic [7:0] candidate_index
);

  logic [255:0] free_map;
  logic [255:0] remaining;
  logic [255:0] released;

  // LOWEST FREE LINE
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    logic [7:0] half8;
    logic [3:0] half4;
    logic [1:0] half2;
    index[3] = ~|bits[7:0];
    half8 = index[3] ? bits[15:8] : bits[7:0];
    index[2] = ~|half8[3:0];
    half4 = index[2] ? half8[7:4] : half8[3:0];
    index[1] = ~|half4[1:0];
    half2 = index[1] ? half4[3:2] : half4[1:0];
    index[0] = !half2[0] && half2[1];
    return index;
  endfunction

  function automatic logic [7:0] lowest_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_low[g] = lowest16(bits[16*g +: 16]);
    end
    group = lowest16(group_any);
    return {group, group_low[group]};
  endfunction

  // CANDIDATE QUEUE
  // Up to two candidates are held outside the map, and the map gives up a line whenever
  // the registered count has room. The search and the map update then see no late take.
  logic       found_valid;
  logic [7:0] found_index;
  logic       fill;
  logic [7:0] candidate [2];
  logic [1:0] candidate_count;
  logic       candidate_head;
  logic       candidate_tail;

  assign found_valid = |free_map;
  assign found_index = lowest_set(free_map);
  assign fill = found_valid && candidate_count != 2'd2;
  assign candidate_valid = candidate_count != 2'd0;
  assign candidate_index = candidate[candidate_head];

  always_comb begin
    remaining = free_map;
    if (fill) begin
      remaining[found_index] = 1'b0;
    end
    released = '0;
    if (release_valid) begin
      released[release_index] = 1'b1;
    end
  end

  // MAP AND CANDIDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        free_map[i] <= (i > RESERVED);
      end
      candidate_count <= 2'd1;
      candidate_head <= 1'b0;
      candidate_tail <= 1'b1;
    end else begin
      free_map <= remaining | released;
      candidate_count <= candidate_count + {1'b0, fill} - {1'b0, take};
      if (fill) begin
        candidate_tail <= !candidate_tail;
      end
      if (take) begin
        candidate_head <= !candidate_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate[0] <= 8'(RESERVED);
    end else if (fill && !candidate_tail) begin
      candidate[0] <= found_index;
    end
  end

  always_ff @(posedge clk) begin
    if (fill && candidate_tail) begin
      candidate[1] <= found_index;
    end
  end

endmodule
