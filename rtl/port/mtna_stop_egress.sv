// Egress bus stop: one register stage that takes off this port's lines and requests.
module mtna_stop_egress
  import mtna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORT_W-1:0]     port_index,

  // BUS FROM THE EAST
  input  logic                  in_valid,
  input  logic [LINE_W-1:0]     in_line,
  input  logic [PORT_W-1:0]     in_port,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic                  in_error,
  input  logic [COUNT_W-1:0]    in_count,
  input  logic                  in_req_valid,
  input  logic [PORT_W-1:0]     in_req_port,
  input  logic                  in_req_write,
  input  logic [CFG_ADDR_W-1:0] in_req_addr,
  input  logic [31:0]           in_req_data,

  // BUS TO THE WEST
  output logic                  out_valid,
  output logic [LINE_W-1:0]     out_line,
  output logic [PORT_W-1:0]     out_port,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic                  out_error,
  output logic [COUNT_W-1:0]    out_count,
  output logic                  out_req_valid,
  output logic [PORT_W-1:0]     out_req_port,
  output logic                  out_req_write,
  output logic [CFG_ADDR_W-1:0] out_req_addr,
  output logic [31:0]           out_req_data,

  // TAKEN OFF FOR THIS PORT
  output logic                  line_valid,
  output logic                  req_valid
);

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      line_valid <= 1'b0;
      out_req_valid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && (in_port != port_index);
      line_valid <= in_valid && (in_port == port_index);
      out_req_valid <= in_req_valid && (in_req_port != port_index);
      req_valid <= in_req_valid && (in_req_port == port_index);
    end
  end

  // SLOT FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_port <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_error <= 1'b0;
      out_count <= '0;
      out_req_port <= '0;
      out_req_write <= 1'b0;
      out_req_addr <= '0;
    end else begin
      out_port <= in_port;
      out_sop <= in_sop;
      out_eop <= in_eop;
      out_error <= in_error;
      out_count <= in_count;
      out_req_port <= in_req_port;
      out_req_write <= in_req_write;
      out_req_addr <= in_req_addr;
    end
  end

  // The wide fields carry no reset. The same flops hold the forwarded slot and the
  // line or request taken off, and only the valid flags say which one it is.
  always_ff @(posedge clk) begin
    out_line <= in_line;
    out_req_data <= in_req_data;
  end

endmodule
