// Transmit block decoder: the 66b blocks of an egress line back to client words.
module mtna_tx_decoder
  import mtna_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // EGRESS LINE
  input  logic                line_valid,
  input  logic [LINE_W-1:0]   line_data,
  input  logic                line_sop,
  input  logic                line_eop,
  input  logic [COUNT_W-1:0]  line_count,

  // DECODED LINE
  output logic                word_valid,
  output logic                word_sop,
  output logic                word_eop,
  output logic [COUNT_W-1:0]  word_count,
  output logic [4*72-1:0]     words          // word k: ctrl in [72k+71:72k+64], data below
);

  // Source of each client octet, chosen in the first stage
  typedef enum logic [2:0] {
    OCTET_SAME,       // payload octet i, data
    OCTET_NEXT,       // payload octet i + 1, data of a terminate block
    OCTET_START,
    OCTET_PREAMBLE,   // octet 1 of a start block, where the client index stood
    OCTET_TERM,
    OCTET_IDLE,
    OCTET_ERROR
  } octet_source_t;

  // Block features, taken in the first stage so that the octet sources need no wide compare
  typedef struct packed {
    logic       data;
    logic       start;
    logic       all_control;
    logic [3:0] terminate;     // octets before the terminate, 8 for none
    logic [7:0] idle_code;     // the 7-bit code at octet i is idle
  } features_t;

  function automatic features_t features(input logic [BLOCK_W-1:0] block);
    logic [63:0] payload;
    logic        control;
    features_t   result;

    payload = block[BLOCK_W-1:2];
    control = (block[1:0] == SYNC_CTRL);
    result.data = (block[1:0] == SYNC_DATA);
    result.start = control && (payload[7:0] == BT_START);
    result.all_control = control && (payload[7:0] == BT_CTRL);

    case (payload[7:0])
      BT_TERM0: result.terminate = 4'd0;
      BT_TERM1: result.terminate = 4'd1;
      BT_TERM2: result.terminate = 4'd2;
      BT_TERM3: result.terminate = 4'd3;
      BT_TERM4: result.terminate = 4'd4;
      BT_TERM5: result.terminate = 4'd5;
      BT_TERM6: result.terminate = 4'd6;
      BT_TERM7: result.terminate = 4'd7;
      default:  result.terminate = 4'd8;
    endcase
    if (!control) begin
      result.terminate = 4'd8;
    end

    // The 7-bit code of octet i lies at payload bit 8 + 7i in an all-control block and
    // in every terminate block, so one test serves both.
    for (int i = 0; i < 8; i++) begin
      result.idle_code[i] = (payload[8 + 7*i +: 7] == CC_IDLE);
    end
    return result;
  endfunction

  function automatic logic [3*8-1:0] classify(input features_t block);
    logic [3*8-1:0] sources;
    octet_source_t  source;

    for (int i = 0; i < 8; i++) begin
      source = OCTET_ERROR;
      if (block.data) begin
        source = OCTET_SAME;
      end else if (block.start) begin
        source = (i == 0) ? OCTET_START : (i == 1) ? OCTET_PREAMBLE : OCTET_SAME;
      end else if (block.all_control) begin
        if (block.idle_code[i]) begin
          source = OCTET_IDLE;
        end
      end else if (block.terminate < 4'd8) begin
        if (4'(i) < block.terminate) begin
          source = OCTET_NEXT;
        end else if (4'(i) == block.terminate) begin
          source = OCTET_TERM;
        end else if (block.idle_code[i]) begin
          source = OCTET_IDLE;
        end
      end
      sources[3*i +: 3] = source;
    end
    return sources;
  endfunction

  function automatic logic [71:0] decode(input logic [3*8-1:0] sources, input logic [63:0] payload);
    logic [71:0] shifted;
    logic [63:0] data;
    logic [7:0]  ctrl;

    shifted = {8'h00, payload};
    for (int i = 0; i < 8; i++) begin
      ctrl[i] = 1'b1;
      case (octet_source_t'(sources[3*i +: 3]))
        OCTET_SAME: begin
          data[8*i +: 8] = payload[8*i +: 8];
          ctrl[i] = 1'b0;
        end
        OCTET_NEXT: begin
          data[8*i +: 8] = shifted[8*i + 8 +: 8];
          ctrl[i] = 1'b0;
        end
        OCTET_PREAMBLE: begin
          data[8*i +: 8] = PREAMBLE;
          ctrl[i] = 1'b0;
        end
        OCTET_START: data[8*i +: 8] = XC_START;
        OCTET_TERM:  data[8*i +: 8] = XC_TERM;
        OCTET_IDLE:  data[8*i +: 8] = XC_IDLE;
        default:     data[8*i +: 8] = XC_ERROR;
      endcase
    end
    return {ctrl, data};
  endfunction

  logic                valid_first;
  logic                sop_first;
  logic                eop_first;
  logic [COUNT_W-1:0]  count_first;
  features_t           features_first [BLOCKS_PER_LINE];
  logic [63:0]         payload_first [BLOCKS_PER_LINE];
  logic                valid_second;
  logic                sop_second;
  logic                eop_second;
  logic [COUNT_W-1:0]  count_second;
  logic [3*8-1:0]      sources_second [BLOCKS_PER_LINE];
  logic [63:0]         payload_second [BLOCKS_PER_LINE];

  // LINE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      sop_first <= 1'b0;
      eop_first <= 1'b0;
      count_first <= '0;
      valid_second <= 1'b0;
      sop_second <= 1'b0;
      eop_second <= 1'b0;
      count_second <= '0;
      word_valid <= 1'b0;
      word_sop <= 1'b0;
      word_eop <= 1'b0;
      word_count <= '0;
    end else begin
      valid_first <= line_valid;
      sop_first <= line_sop;
      eop_first <= line_eop;
      count_first <= line_count;
      valid_second <= valid_first;
      sop_second <= sop_first;
      eop_second <= eop_first;
      count_second <= count_first;
      word_valid <= valid_second;
      word_sop <= sop_second;
      word_eop <= eop_second;
      word_count <= count_second;
    end
  end

  // FEATURES, SOURCES, THEN WORDS
  for (genvar k = 0; k < BLOCKS_PER_LINE; k++) begin : g_block
    always_ff @(posedge clk) begin
      features_first[k] <= features(line_data[BLOCK_W*k +: BLOCK_W]);
      payload_first[k] <= line_data[BLOCK_W*k + 2 +: 64];
      sources_second[k] <= classify(features_first[k]);
      payload_second[k] <= payload_first[k];
      words[72*k +: 72] <= decode(sources_second[k], payload_second[k]);
    end
  end

endmodule
