// Port partition: one 25G client, its receive and transmit paths and its bus stops.
module mtna_port
  import mtna_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                tx_clk,
  input  logic                tx_rst_n,
  input  logic                port_rx_clk,
  input  logic                port_rx_rst_n,
  input  logic                test_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  input  logic [PORT_W-1:0]   port_index,

  // CLIENT
  input  logic [63:0]         rx_data,
  input  logic [7:0]          rx_ctrl,
  output logic [63:0]         tx_data,
  output logic [7:0]          tx_ctrl,

  // INGRESS BUS, WEST TO EAST
  input  logic                ibus_in_valid,
  input  logic [LINE_W-1:0]   ibus_in_line,
  input  logic [PORT_W-1:0]   ibus_in_port,
  input  logic [CLIENT_W-1:0] ibus_in_client,
  input  logic                ibus_in_sop,
  input  logic                ibus_in_eop,
  input  logic                ibus_in_abort,
  input  logic [COUNT_W-1:0]  ibus_in_count,
  input  logic                ibus_in_rsp_valid,
  input  logic [31:0]         ibus_in_rsp_data,
  input  logic                ibus_in_rsp_error,
  output logic                ibus_out_valid,
  output logic [LINE_W-1:0]   ibus_out_line,
  output logic [PORT_W-1:0]   ibus_out_port,
  output logic [CLIENT_W-1:0] ibus_out_client,
  output logic                ibus_out_sop,
  output logic                ibus_out_eop,
  output logic                ibus_out_abort,
  output logic [COUNT_W-1:0]  ibus_out_count,
  output logic                ibus_out_rsp_valid,
  output logic [31:0]         ibus_out_rsp_data,
  output logic                ibus_out_rsp_error,

  // EGRESS BUS, EAST TO WEST
  input  logic                ebus_in_valid,
  input  logic [LINE_W-1:0]   ebus_in_line,
  input  logic [PORT_W-1:0]   ebus_in_port,
  input  logic                ebus_in_sop,
  input  logic                ebus_in_eop,
  input  logic                ebus_in_error,
  input  logic [COUNT_W-1:0]  ebus_in_count,
  input  logic                ebus_in_req_valid,
  input  logic [PORT_W-1:0]   ebus_in_req_port,
  input  logic                ebus_in_req_write,
  input  logic [CFG_ADDR_W-1:0] ebus_in_req_addr,
  input  logic [31:0]         ebus_in_req_data,
  output logic                ebus_out_valid,
  output logic [LINE_W-1:0]   ebus_out_line,
  output logic [PORT_W-1:0]   ebus_out_port,
  output logic                ebus_out_sop,
  output logic                ebus_out_eop,
  output logic                ebus_out_error,
  output logic [COUNT_W-1:0]  ebus_out_count,
  output logic                ebus_out_req_valid,
  output logic [PORT_W-1:0]   ebus_out_req_port,
  output logic                ebus_out_req_write,
  output logic [CFG_ADDR_W-1:0] ebus_out_req_addr,
  output logic [31:0]         ebus_out_req_data,

  // CONTROL BAND
  output logic                nom_valid,
  output logic [CLIENT_W-1:0] nom_client,
  input  logic                grant_valid,
  input  logic                grant_last,
  input  logic                ing_credit,
  output logic                egr_credit
);

  logic                  rx_clk;
  logic                  core_reset_n;
  logic                  tx_reset_n;
  logic                  rx_reset_n;

  logic                  rx_line_valid;
  logic                  rx_line_ready;
  logic [LINE_W-1:0]     rx_line_data;
  logic [CLIENT_W-1:0]   rx_line_client;
  logic                  rx_line_sop;
  logic                  rx_line_eop;
  logic                  rx_line_abort;
  logic [COUNT_W-1:0]    rx_line_count;
  logic                  own_sent;

  logic                  cfg_valid;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_rsp_valid;    // the response is timed from the request instead
  logic                  cfg_rsp_hit;
  logic [31:0]           cfg_rsp_data;
  logic                  req_valid;
  logic                  rsp_valid;
  logic [31:0]           rsp_data;
  logic                  rsp_error;

  logic                  egress_valid;
  logic                  word_valid;
  logic                  word_sop;
  logic                  word_eop;
  logic [COUNT_W-1:0]    word_count;
  logic [4*72-1:0]       words;
  logic                  frame_sent;
  logic                  frame_error;
  logic [7:0]            fill_threshold;
  logic [CLIENTS*16-1:0] increment;

  // CLOCK AND RESETS
  mtna_clock_mux u_rx_clock_mux (
    .clk_in(port_rx_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(rx_clk)
  );

  mtna_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  mtna_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_in_n(tx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_n)
  );

  mtna_reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_in_n(port_rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset_n)
  );

  logic ing_credit_q;
  logic [PORT_W-1:0] index_q;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // CREDIT INPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ing_credit_q <= 1'b0;
    end else begin
      ing_credit_q <= ing_credit;
    end
  end

  // PORT INDEX REGISTER
  // The index is tied at the top. It is copied into a register with no reset, so that the
  // bus-stop compares start at a register and not at a pin with a full boundary budget.
  always_ff @(posedge core_clk) begin
    index_q <= port_index;
  end

  // RECEIVE PATH
  mtna_port_rx u_rx (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_reset_n),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .line_valid(rx_line_valid),
    .line_data(rx_line_data),
    .line_client(rx_line_client),
    .line_sop(rx_line_sop),
    .line_eop(rx_line_eop),
    .line_abort(rx_line_abort),
    .line_count(rx_line_count),
    .line_ready(rx_line_ready),
    .ing_credit(ing_credit_q),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_hit(cfg_rsp_hit),
    .cfg_rsp_data(cfg_rsp_data)
  );

  // BUS STOPS
  mtna_stop_ingress u_stop_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_index(index_q),
    .in_valid(ibus_in_valid),
    .in_line(ibus_in_line),
    .in_port(ibus_in_port),
    .in_client(ibus_in_client),
    .in_sop(ibus_in_sop),
    .in_eop(ibus_in_eop),
    .in_abort(ibus_in_abort),
    .in_count(ibus_in_count),
    .in_rsp_valid(ibus_in_rsp_valid),
    .in_rsp_data(ibus_in_rsp_data),
    .in_rsp_error(ibus_in_rsp_error),
    .out_valid(ibus_out_valid),
    .out_line(ibus_out_line),
    .out_port(ibus_out_port),
    .out_client(ibus_out_client),
    .out_sop(ibus_out_sop),
    .out_eop(ibus_out_eop),
    .out_abort(ibus_out_abort),
    .out_count(ibus_out_count),
    .out_rsp_valid(ibus_out_rsp_valid),
    .out_rsp_data(ibus_out_rsp_data),
    .out_rsp_error(ibus_out_rsp_error),
    .line_valid(rx_line_valid),
    .line_ready(rx_line_ready),
    .line_data(rx_line_data),
    .line_client(rx_line_client),
    .line_sop(rx_line_sop),
    .line_eop(rx_line_eop),
    .line_abort(rx_line_abort),
    .line_count(rx_line_count),
    .own_sent(own_sent),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_error(rsp_error)
  );

  mtna_stop_egress u_stop_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_index(index_q),
    .in_valid(ebus_in_valid),
    .in_line(ebus_in_line),
    .in_port(ebus_in_port),
    .in_sop(ebus_in_sop),
    .in_eop(ebus_in_eop),
    .in_error(ebus_in_error),
    .in_count(ebus_in_count),
    .in_req_valid(ebus_in_req_valid),
    .in_req_port(ebus_in_req_port),
    .in_req_write(ebus_in_req_write),
    .in_req_addr(ebus_in_req_addr),
    .in_req_data(ebus_in_req_data),
    .out_valid(ebus_out_valid),
    .out_line(ebus_out_line),
    .out_port(ebus_out_port),
    .out_sop(ebus_out_sop),
    .out_eop(ebus_out_eop),
    .out_error(ebus_out_error),
    .out_count(ebus_out_count),
    .out_req_valid(ebus_out_req_valid),
    .out_req_port(ebus_out_req_port),
    .out_req_write(ebus_out_req_write),
    .out_req_addr(ebus_out_req_addr),
    .out_req_data(ebus_out_req_data),
    .line_valid(egress_valid),
    .req_valid(req_valid)
  );

  // NOMINATOR
  mtna_wfq u_wfq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .line_sent(own_sent),
    .line_client(ibus_out_client),
    .line_sop(ibus_out_sop),
    .line_eop(ibus_out_eop),
    .increment(increment),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .grant_valid(grant_valid),
    .grant_last(grant_last)
  );

  // TRANSMIT PATH
  // The egress stop keeps the taken-off line in its own output flops.
  mtna_tx_decoder u_tx_decoder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .line_valid(egress_valid),
    .line_data(ebus_out_line),
    .line_sop(ebus_out_sop),
    .line_eop(ebus_out_eop),
    .line_count(ebus_out_count),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_count(word_count),
    .words(words)
  );

  mtna_tx_buffer u_tx_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_reset_n),
    .line_valid(word_valid),
    .line_sop(word_sop),
    .line_eop(word_eop),
    .line_count(word_count),
    .line_words(words),
    .fill_threshold(fill_threshold),
    .egr_credit(egr_credit),
    .frame_sent(frame_sent),
    .frame_error(frame_error),
    .tx_data(tx_data),
    .tx_ctrl(tx_ctrl)
  );

  // CONFIGURATION
  mtna_port_config u_config (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .req_valid(req_valid),
    .req_write(ebus_out_req_write),
    .req_addr(ebus_out_req_addr),
    .req_data(ebus_out_req_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_hit(cfg_rsp_hit),
    .cfg_rsp_data(cfg_rsp_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_error(rsp_error),
    .frame_sent(frame_sent),
    .frame_error(frame_error),
    .fill_threshold(fill_threshold),
    .increment(increment)
  );

endmodule
