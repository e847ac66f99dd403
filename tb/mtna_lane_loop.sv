module mtna_lane_loop (
  input  logic         tx_clk,
  input  logic         rx_clk,     // tx_clk delayed by the lane skew
  input  logic [263:0] tx_data,
  output logic [263:0] rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // FAULT REQUESTS
  bit corrupt_marker = 1'b0;       // next marker word
  bit corrupt_terminate = 1'b0;    // next word holding a terminate block
  int corrupted = 0;

  logic [263:0] in_flight [$];

  // The rx clock is the tx clock shifted by the skew, so rx edge k carries the
  // word that tx edge k launched. Both sides sample and drive at the falling
  // edge to stay clear of the design's own edges.
  always @(negedge tx_clk) begin
    in_flight.push_back(tx_data);
  end

  always @(negedge rx_clk) begin
    logic [263:0] word;
    block_t       block;
    if (in_flight.size() == 0) begin
      rx_data <= '0;
    end else begin
      word = in_flight.pop_front();
      if (corrupt_marker && is_marker(word)) begin
        word[2 + 8 +: 8] = MARKER_CODE ^ 8'h10;
        corrupt_marker = 1'b0;
        corrupted++;
      end
      if (corrupt_terminate) begin
        for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
          block = lane_block(word, k);
          if (corrupt_terminate && block_kind(block) == BK_TERM) begin
            word[k*BLOCK_W + 2 +: 8] = 8'h3C;
            corrupt_terminate = 1'b0;
            corrupted++;
          end
        end
      end
      rx_data <= word;
    end
  end

endmodule
