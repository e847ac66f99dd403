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
  logic        second_valid;
  logic        second_hit;
  logic [31:0] second_data;

  // RECEIVE PATH SHARES THE REQUEST
  assign cfg_valid = req_valid;
  assign cfg_write = req_write;
  assign cfg_addr = req_addr;
  assign cfg_wdata = req_data;

  // DECODE
  // The request is decoded into flags in its first cycle, and registers are written
  // in the second. The counters are read-only, so a write to them is left undecoded
  // and answered with an error.
  logic       first_write;
  logic [31:0] first_wdata;
  logic       first_frames;
  logic       first_errors;
  logic       first_threshold;
  logic       first_increment;
  logic [3:0] first_client;

  assign client = req_addr[3:0];
  assign is_increment = (req_addr[CFG_ADDR_W-1:4] == ADDR_WFQ_INCREMENT[CFG_ADDR_W-1:4])
                     && (int'(client) < CLIENTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_write <= 1'b0;
      first_frames <= 1'b0;
      first_errors <= 1'b0;
      first_threshold <= 1'b0;
      first_increment <= 1'b0;
    end else begin
      first_write <= req_valid && req_write;
      first_frames <= (req_addr == ADDR_TX_FRAMES) && !req_write;
      first_errors <= (req_addr == ADDR_TX_ERRORS) && !req_write;
      first_threshold <= (req_addr == ADDR_TX_FILL_THRESHOLD);
      first_increment <= is_increment;
    end
  end

  always_ff @(posedge clk) begin
    first_client <= client;
    first_wdata <= req_data;
  end

  always_comb begin
    own_hit = first_frames || first_errors || first_threshold || first_increment;
    own_data = '0;
    if (first_frames) begin
      own_data = tx_frames;
    end else if (first_errors) begin
      own_data = tx_errors;
    end else if (first_threshold) begin
      own_data = {24'd0, fill_threshold};
    end else if (first_increment) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (first_client == 4'(c)) begin
          own_data = {16'd0, increment[c*16 +: 16]};
        end
      end
    end
    if (first_write) begin
      own_data = '0;
    end
  end

  assign own_write = first_write && own_hit;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_threshold <= 8'd16;
    end else if (own_write && first_threshold) begin
      fill_threshold <= first_wdata[7:0];
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_increment
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment[c*16 +: 16] <= 16'd256;
      end else if (own_write && first_increment && (first_client == c)) begin
        increment[c*16 +: 16] <= first_wdata[15:0];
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
  // The receive path answers exactly two cycles after the request. The own answer is
  // formed from the decoded flags one cycle after it and held one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      second_hit <= 1'b0;
      second_data <= '0;
    end else begin
      first_valid <= req_valid;
      second_valid <= first_valid;
      second_hit <= first_valid && own_hit;
      second_data <= own_data;
    end
  end

  assign rsp_valid = second_valid;
  assign rsp_error = !(second_hit || cfg_rsp_hit);
  assign rsp_data = cfg_rsp_hit ? cfg_rsp_data : second_data;

endmodule
