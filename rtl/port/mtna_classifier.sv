// VLAN classifier in which the first matching entry in client order names the client.
module mtna_classifier
  import mtna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic [11:0]           vid,           // 0 for an untagged frame

  output logic [CLIENT_W-1:0]   client,        // two advances after vid
  output logic                  miss,

  // CONFIGURATION, READ DATA IN THE NEXT CYCLE
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_hit,
  output logic [31:0]           cfg_rdata
);

  localparam logic [3:0] CLASS_PAGE = 4'h1;  // word addresses 0x10 to 0x1F

  logic [CLIENTS-1:0] entry_valid;
  logic [11:0]        entry_vid [CLIENTS];
  logic [11:0]        entry_mask [CLIENTS];
  logic [CLIENTS-1:0] match;
  logic [CLIENTS-1:0] matched;
  logic [CLIENT_W-1:0] first;
  logic [CLIENTS-1:0] pick;
  logic               request_write;
  logic [31:0]        request_wdata;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hit <= 1'b0;
      request_write <= 1'b0;
      pick <= '0;
    end else begin
      cfg_hit <= cfg_valid && (cfg_addr[7:4] == CLASS_PAGE) && (int'(cfg_addr[3:0]) < CLIENTS);
      request_write <= cfg_valid && cfg_write;
      for (int c = 0; c < CLIENTS; c++) begin
        pick[c] <= (cfg_addr[3:0] == CLIENT_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    request_wdata <= cfg_wdata;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!rst_n) begin
        entry_valid[c] <= (c == 0);
        entry_vid[c] <= 12'h0;
        entry_mask[c] <= 12'h0;
      end else if (request_write && cfg_hit && pick[c]) begin
        entry_valid[c] <= request_wdata[31];
        entry_vid[c] <= request_wdata[11:0];
        entry_mask[c] <= request_wdata[23:12];
      end
    end
  end

  always_comb begin
    cfg_rdata = 32'h0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (cfg_hit && pick[c]) begin
        cfg_rdata = cfg_rdata | {entry_valid[c], 7'h0, entry_mask[c], entry_vid[c]};
      end
    end
  end

  // COMPARE
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      match[c] = entry_valid[c] && (((vid ^ entry_vid[c]) & entry_mask[c]) == 12'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched <= '0;
    end else if (advance) begin
      matched <= match;
    end
  end

  // FIRST MATCH
  always_comb begin
    first = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (matched[c]) begin
        first = CLIENT_W'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client <= '0;
      miss <= 1'b0;
    end else if (advance) begin
      client <= first;
      miss <= (matched == '0);
    end
  end

endmodule
