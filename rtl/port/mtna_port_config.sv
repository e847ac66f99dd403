// Port register access: requests from the egress bus, answered once each on the ingress bus.
module mtna_port_config
  import mtna_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUEST TAKEN OFF THE EGRESS BUS
  input  logic                    req_valid,
  input  logic                    req_write,
  input  logic [CFG_ADDR_W-1:0]   req_addr,
  input  logic [31:0]             req_data,

  // RECEIVE PATH REGISTERS
  output logic                    cfg_valid,
  output logic                    cfg_write,
  output logic [CFG_ADDR_W-1:0]   cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic                    cfg_rsp_hit,
  input  logic [31:0]             cfg_rsp_data,

  // RESPONSE TO THE INGRESS BUS
  output logic                    rsp_valid,
  output logic [31:0]             rsp_data,
  output logic                    rsp_error,

  // TRANSMIT AND SCHEDULING REGISTERS
  input  logic                    frame_sent,
  input  logic                    frame_error,
  output logic [7:0]              fill_threshold,
  output logic [CLIENTS*16-1:0]   increment
);

  // WORD ADDRESSES
  localparam logic [CFG_ADDR_W-1:0] ADDR_TX_FRAMES = 8'h06;
  localparam logic [CFG_ADDR_W-1:0] ADDR_TX_ERRORS = 8'h07;
  localparam logic [CFG_ADDR_W-1:0] ADDR_TX_FILL_THRESHOLD = 8'h08;
  localparam logic [CFG_ADDR_W-1:0] ADDR_WFQ_INCREMENT = 8'h20;

  logic [31:0] tx_frames;
  logic [31:0] tx_errors;
  logic        is_increment;
  logic [3:0]  client;
  logic        own_hit;
  logic        own_write;
  logic [31:0] own_data;
  logic        first_valid;
  logic        first_hit;
  logic [31:0] first_data;
  logic        second_valid;
  logic        second_hit;
  logic [31:0] second_data;

  // RECEIVE PATH SHARES THE REQUEST
  assign cfg_valid = req_valid;
  assign cfg_write = req_write;
  assign cfg_addr = req_addr;
  assign cfg_wdata = req_data;

  // DECODE
  // The counters are read-only, so a write to them is left undecoded and answered with an error.
  assign client = req_addr[3:0];
  assign is_increment = (req_addr[CFG_ADDR_W-1:4] == ADDR_WFQ_INCREMENT[CFG_ADDR_W-1:4])
                     && (int'(client) < CLIENTS);

  always_comb begin
    own_hit = 1'b0;
    own_data = '0;
    if (req_addr == ADDR_TX_FRAMES) begin
      own_hit = !req_write;
      own_data = tx_frames;
    end else if (req_addr == ADDR_TX_ERRORS) begin
      own_hit = !req_write;
      own_data = tx_errors;
    end else if (req_addr == ADDR_TX_FILL_THRESHOLD) begin
      own_hit = 1'b1;
      own_data = {24'd0, fill_threshold};
    end else if (is_increment) begin
      own_hit = 1'b1;
      own_data = {16'd0, increment[client*16 +: 16]};
    end
    if (req_write) begin
      own_data = '0;
    end
  end

  assign own_write = req_valid && req_write && own_hit;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_threshold <= 8'd24;
    end else if (own_write && (req_addr == ADDR_TX_FILL_THRESHOLD)) begin
      fill_threshold <= req_data[7:0];
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_increment
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment[c*16 +: 16] <= 16'd256;
      end else if (own_write && is_increment && (client == c)) begin
        increment[c*16 +: 16] <= req_data[15:0];
      end
    end
  end

  // COUNTERS
  // Frames end at least nine tx_clk cycles apart, so the next value is formed ahead,
  // a byte at a time, and a count only loads the bytes whose lower bytes are all ones.
  logic [8:0] frames_next [4];
  logic [8:0] errors_next [4];
  logic [3:0] frames_full;
  logic [3:0] errors_full;

  for (genvar b = 0; b < 4; b++) begin : g_count_byte
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_frames[8*b +: 8] <= '0;
        tx_errors[8*b +: 8] <= '0;
        frames_full[b] <= 1'b0;
        errors_full[b] <= 1'b0;
        frames_next[b] <= {b == 0, 8'd1};
        errors_next[b] <= {b == 0, 8'd1};
      end else begin
        if (frame_sent && frames_next[b][8]) begin
          tx_frames[8*b +: 8] <= frames_next[b][7:0];
        end
        if (frame_error && errors_next[b][8]) begin
          tx_errors[8*b +: 8] <= errors_next[b][7:0];
        end
        frames_full[b] <= (tx_frames[8*b +: 8] == 8'hFF);
        errors_full[b] <= (tx_errors[8*b +: 8] == 8'hFF);
        frames_next[b] <= {&(frames_full | ~((4'b0001 << b) - 4'b0001)), tx_frames[8*b +: 8] + 1'b1};
        errors_next[b] <= {&(errors_full | ~((4'b0001 << b) - 4'b0001)), tx_errors[8*b +: 8] + 1'b1};
      end
    end
  end

  // RESPONSE
  // The receive path answers exactly two cycles after the request, so the own answer
  // is held for two cycles and the two are merged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_hit <= 1'b0;
      first_data <= '0;
      second_valid <= 1'b0;
      second_hit <= 1'b0;
      second_data <= '0;
    end else begin
      first_valid <= req_valid;
      first_hit <= own_hit;
      first_data <= own_data;
      second_valid <= first_valid;
      second_hit <= first_hit;
      second_data <= first_data;
    end
  end

  assign rsp_valid = second_valid;
  assign rsp_error = !(second_hit || cfg_rsp_hit);
  assign rsp_data = cfg_rsp_hit ? cfg_rsp_data : second_data;

endmodule
