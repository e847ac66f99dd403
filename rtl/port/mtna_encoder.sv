// 64b/66b encoder that gives one block for each client word of a frame.
module mtna_encoder
  import mtna_pkg::*;
(
  input  logic               clk,
  input  logic               advance,
  input  logic               word_start,
  input  logic               word_term,
  input  logic [63:0]        data,
  input  logic [2:0]         term_octets,
  output logic [BLOCK_W-1:0] block
);

  function automatic logic [7:0] term_type(input logic [2:0] octets);
    case (octets)
      3'd0: return BT_TERM0;
      3'd1: return BT_TERM1;
      3'd2: return BT_TERM2;
      3'd3: return BT_TERM3;
      3'd4: return BT_TERM4;
      3'd5: return BT_TERM5;
      3'd6: return BT_TERM6;
      default: return BT_TERM7;
    endcase
  endfunction

  logic [55:0] term_octets_kept;
  logic [63:0] payload;
  logic [1:0]  sync;

  // Data octets ahead of the terminate stay, and the idle codes after it are zero.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      term_octets_kept[8*i +: 8] = (i < int'(term_octets)) ? data[8*i +: 8] : 8'h00;
    end
  end

  always_comb begin
    if (word_start) begin
      payload = {data[63:8], BT_START};
      sync = SYNC_CTRL;
    end else if (word_term) begin
      payload = {term_octets_kept, term_type(term_octets)};
      sync = SYNC_CTRL;
    end else begin
      payload = data;
      sync = SYNC_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      block <= {payload, sync};
    end
  end

endmodule
