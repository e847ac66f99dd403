// Ingress bus stop: one register stage that adds this port's lines in empty cycles.
module mtna_stop_ingress
  import mtna_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PORT_W-1:0]   port_index,

  // BUS FROM THE WEST
  input  logic                in_valid,
  input  logic [LINE_W-1:0]   in_line,
  input  logic [PORT_W-1:0]   in_port,
  input  logic [CLIENT_W-1:0] in_client,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic                in_abort,
  input  logic [COUNT_W-1:0]  in_count,
  input  logic                in_rsp_valid,
  input  logic [31:0]         in_rsp_data,
  input  logic                in_rsp_error,

  // BUS TO THE EAST
  output logic                out_valid,
  output logic [LINE_W-1:0]   out_line,
  output logic [PORT_W-1:0]   out_port,
  output logic [CLIENT_W-1:0] out_client,
  output logic                out_sop,
  output logic                out_eop,
  output logic                out_abort,
  output logic [COUNT_W-1:0]  out_count,
  output logic                out_rsp_valid,
  output logic [31:0]         out_rsp_data,
  output logic                out_rsp_error,

  // LINES OF THIS PORT
  input  logic                line_valid,
  output logic                line_ready,
  input  logic [LINE_W-1:0]   line_data,
  input  logic [CLIENT_W-1:0] line_client,
  input  logic                line_sop,
  input  logic                line_eop,
  input  logic                line_abort,
  input  logic [COUNT_W-1:0]  line_count,
  output logic                own_sent,     // the bus stage holds a line of this port

  // RESPONSE OF THIS PORT
  input  logic                rsp_valid,
  input  logic [31:0]         rsp_data,
  input  logic                rsp_error
);

  localparam int ENTRY_W = LINE_W + CLIENT_W + 3 + COUNT_W;

  logic [ENTRY_W-1:0] stage_entry [2];
  logic [1:0]         stage_used;
  logic               stage_write;
  logic               stage_read;
  logic               stage_write_slot;
  logic               stage_read_slot;
  logic [ENTRY_W-1:0] head;
  logic [LINE_W-1:0]  head_line;
  logic [CLIENT_W-1:0] head_client;
  logic               head_sop;
  logic               head_eop;
  logic               head_abort;
  logic [COUNT_W-1:0] head_count;

  // STAGING FIFO
  assign line_ready = !stage_used[1];
  assign stage_write = line_valid && line_ready;
  assign stage_read = !in_valid && (stage_used != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_used <= 2'd0;
      stage_write_slot <= 1'b0;
      stage_read_slot <= 1'b0;
    end else begin
      stage_used <= stage_used + {1'b0, stage_write} - {1'b0, stage_read};
      if (stage_write) begin
        stage_write_slot <= !stage_write_slot;
      end
      if (stage_read) begin
        stage_read_slot <= !stage_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_entry[stage_write_slot] <= {line_data, line_client, line_sop, line_eop, line_abort, line_count};
    end
  end

  assign head = stage_entry[stage_read_slot];
  assign {head_line, head_client, head_sop, head_eop, head_abort, head_count} = head;

  // LINE SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      own_sent <= 1'b0;
      out_port <= '0;
      out_client <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_abort <= 1'b0;
      out_count <= '0;
    end else begin
      out_valid <= in_valid || stage_read;
      own_sent <= stage_read;
      if (in_valid) begin
        out_port <= in_port;
        out_client <= in_client;
        out_sop <= in_sop;
        out_eop <= in_eop;
        out_abort <= in_abort;
        out_count <= in_count;
      end else begin
        out_port <= port_index;
        out_client <= head_client;
        out_sop <= head_sop;
        out_eop <= head_eop;
        out_abort <= head_abort;
        out_count <= head_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_line <= in_valid ? in_line : head_line;
  end

  // RESPONSE SLOT
  // Responses are not arbitrated because the block keeps at most one request outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rsp_valid <= 1'b0;
      out_rsp_data <= '0;
      out_rsp_error <= 1'b0;
    end else begin
      out_rsp_valid <= in_rsp_valid || rsp_valid;
      out_rsp_data <= rsp_valid ? rsp_data : in_rsp_data;
      out_rsp_error <= rsp_valid ? rsp_error : in_rsp_error;
    end
  end

endmodule
