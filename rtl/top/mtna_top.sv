// Top level: eight port partitions, the ingress and egress buffers, the slot scheduler and two MTN lanes.
module mtna_top
  import mtna_pkg::*;
(
  // CORE, TRANSMIT AND TEST
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                tx_clk,
  input  logic                tx_rst_n,
  input  logic                test_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [79:0]         scan_in,     // 0 to 15 top, 16 + 8 * port + chain for partitions
  output logic [79:0]         scan_out,

  // APB
  input  logic                apb_clk,
  input  logic                apb_rst_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  input  logic [2:0]          apb_pprot,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // CLIENT PORT 0
  input  logic                port0_rx_clk,
  input  logic                port0_rx_rst_n,
  input  logic [63:0]         port0_rx_data,
  input  logic [7:0]          port0_rx_ctrl,
  output logic [63:0]         port0_tx_data,
  output logic [7:0]          port0_tx_ctrl,

  // CLIENT PORT 1
  input  logic                port1_rx_clk,
  input  logic                port1_rx_rst_n,
  input  logic [63:0]         port1_rx_data,
  input  logic [7:0]          port1_rx_ctrl,
  output logic [63:0]         port1_tx_data,
  output logic [7:0]          port1_tx_ctrl,

  // CLIENT PORT 2
  input  logic                port2_rx_clk,
  input  logic                port2_rx_rst_n,
  input  logic [63:0]         port2_rx_data,
  input  logic [7:0]          port2_rx_ctrl,
  output logic [63:0]         port2_tx_data,
  output logic [7:0]          port2_tx_ctrl,

  // CLIENT PORT 3
  input  logic                port3_rx_clk,
  input  logic                port3_rx_rst_n,
  input  logic [63:0]         port3_rx_data,
  input  logic [7:0]          port3_rx_ctrl,
  output logic [63:0]         port3_tx_data,
  output logic [7:0]          port3_tx_ctrl,

  // CLIENT PORT 4
  input  logic                port4_rx_clk,
  input  logic                port4_rx_rst_n,
  input  logic [63:0]         port4_rx_data,
  input  logic [7:0]          port4_rx_ctrl,
  output logic [63:0]         port4_tx_data,
  output logic [7:0]          port4_tx_ctrl,

  // CLIENT PORT 5
  input  logic                port5_rx_clk,
  input  logic                port5_rx_rst_n,
  input  logic [63:0]         port5_rx_data,
  input  logic [7:0]          port5_rx_ctrl,
  output logic [63:0]         port5_tx_data,
  output logic [7:0]          port5_tx_ctrl,

  // CLIENT PORT 6
  input  logic                port6_rx_clk,
  input  logic                port6_rx_rst_n,
  input  logic [63:0]         port6_rx_data,
  input  logic [7:0]          port6_rx_ctrl,
  output logic [63:0]         port6_tx_data,
  output logic [7:0]          port6_tx_ctrl,

  // CLIENT PORT 7
  input  logic                port7_rx_clk,
  input  logic                port7_rx_rst_n,
  input  logic [63:0]         port7_rx_data,
  input  logic [7:0]          port7_rx_ctrl,
  output logic [63:0]         port7_tx_data,
  output logic [7:0]          port7_tx_ctrl,

  // MTN LANE 0
  input  logic                mtn0_rx_clk,
  input  logic                mtn0_rx_rst_n,
  input  logic [LINE_W-1:0]   mtn0_rx_data,
  output logic [LINE_W-1:0]   mtn0_tx_data,

  // MTN LANE 1
  input  logic                mtn1_rx_clk,
  input  logic                mtn1_rx_rst_n,
  input  logic [LINE_W-1:0]   mtn1_rx_data,
  output logic [LINE_W-1:0]   mtn1_tx_data
);


  // CLOCK ROOTS
  logic core_clock;
  logic tx_clock;
  logic apb_clock;
  logic [LANES-1:0] mtn_rx_clock;

  mtna_clock_mux u_core_clock_mux (
    .clk_in(core_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  mtna_clock_mux u_tx_clock_mux (
    .clk_in(tx_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(tx_clock)
  );

  mtna_clock_mux u_mtn0_rx_clock_mux (
    .clk_in(mtn0_rx_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(mtn_rx_clock[0])
  );

  mtna_clock_mux u_mtn1_rx_clock_mux (
    .clk_in(mtn1_rx_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(mtn_rx_clock[1])
  );

  mtna_clock_mux u_apb_clock_mux (
    .clk_in(apb_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .clk_out(apb_clock)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic tx_reset_n;
  logic apb_reset_n;
  logic [LANES-1:0] mtn_rx_reset_n;

  mtna_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  mtna_reset_sync u_tx_reset_sync (
    .clk(tx_clock),
    .rst_in_n(tx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_n)
  );

  mtna_reset_sync u_mtn0_rx_reset_sync (
    .clk(mtn_rx_clock[0]),
    .rst_in_n(mtn0_rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(mtn_rx_reset_n[0])
  );

  mtna_reset_sync u_mtn1_rx_reset_sync (
    .clk(mtn_rx_clock[1]),
    .rst_in_n(mtn1_rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(mtn_rx_reset_n[1])
  );

  mtna_reset_sync u_apb_reset_sync (
    .clk(apb_clock),
    .rst_in_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n)
  );

  // CORE RESET COPIES
  // Each subsystem takes its own registered copy of the synchronized core reset, so
  // that no reset path crosses the east block in one cycle. Every copy is one stage
  // deep, so all subsystems leave reset in the same cycle.
  logic ingress_reset_n;
  logic egress_reset_n;
  logic lanes_reset_n;
  logic registers_reset_n;
  logic master_reset_n;

  always_ff @(posedge core_clock) begin
    ingress_reset_n <= core_reset_n;
    egress_reset_n <= core_reset_n;
    lanes_reset_n <= core_reset_n;
    registers_reset_n <= core_reset_n;
    master_reset_n <= core_reset_n;
  end

  // START-UP
  logic init_done;

  // SCAN
  // Top chains 0 to 7 are stitched after the floorplan.
  assign scan_out[15:0] = '0;

  // INGRESS BUS, WEST TO EAST
  // Index p is the bus entering port p; index 8 leaves port 7 for the top.
  logic [PORTS:0]              ibus_valid;
  logic [LINE_W-1:0]           ibus_line [PORTS+1];
  logic [PORT_W-1:0]           ibus_port [PORTS+1];
  logic [CLIENT_W-1:0]         ibus_client [PORTS+1];
  logic [PORTS:0]              ibus_sop;
  logic [PORTS:0]              ibus_eop;
  logic [PORTS:0]              ibus_abort;
  logic [COUNT_W-1:0]          ibus_count [PORTS+1];
  logic [PORTS:0]              ibus_rsp_valid;
  logic [31:0]                 ibus_rsp_data [PORTS+1];
  logic [PORTS:0]              ibus_rsp_error;

  assign ibus_valid[0] = 1'b0;
  assign ibus_line[0] = '0;
  assign ibus_port[0] = '0;
  assign ibus_client[0] = '0;
  assign ibus_sop[0] = 1'b0;
  assign ibus_eop[0] = 1'b0;
  assign ibus_abort[0] = 1'b0;
  assign ibus_count[0] = '0;
  assign ibus_rsp_valid[0] = 1'b0;
  assign ibus_rsp_data[0] = '0;
  assign ibus_rsp_error[0] = 1'b0;

  // EGRESS BUS, EAST TO WEST
  // Index p + 1 is the bus entering port p, index 8 comes from the top and
  // index 0 leaves port 0 at the west end unused.
  logic [PORTS:0]              ebus_valid;
  logic [LINE_W-1:0]           ebus_line [PORTS+1];
  logic [PORT_W-1:0]           ebus_port [PORTS+1];
  logic [PORTS:0]              ebus_sop;
  logic [PORTS:0]              ebus_eop;
  logic [PORTS:0]              ebus_error;
  logic [COUNT_W-1:0]          ebus_count [PORTS+1];
  logic [PORTS:0]              ebus_req_valid;
  logic [PORT_W-1:0]           ebus_req_port [PORTS+1];
  logic [PORTS:0]              ebus_req_write;
  logic [CFG_ADDR_W-1:0]       ebus_req_addr [PORTS+1];
  logic [31:0]                 ebus_req_data [PORTS+1];

  // CONTROL BAND, PORT SIDE
  logic [PORTS-1:0]            port_nom_valid;
  logic [PORTS*CLIENT_W-1:0]   port_nom_client;
  logic [PORTS-1:0]            port_egr_credit;
  logic [PORTS-1:0]            port_grant_valid;
  logic [PORTS-1:0]            port_grant_last;
  logic [PORTS-1:0]            port_ing_credit;

  // PORT 0
  mtna_port u_port0 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port0_rx_clk),
    .port_rx_rst_n(port0_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .port_index(3'd0),
    .rx_data(port0_rx_data),
    .rx_ctrl(port0_rx_ctrl),
    .tx_data(port0_tx_data),
    .tx_ctrl(port0_tx_ctrl),
    .ibus_in_valid(ibus_valid[0]),
    .ibus_in_line(ibus_line[0]),
    .ibus_in_port(ibus_port[0]),
    .ibus_in_client(ibus_client[0]),
    .ibus_in_sop(ibus_sop[0]),
    .ibus_in_eop(ibus_eop[0]),
    .ibus_in_abort(ibus_abort[0]),
    .ibus_in_count(ibus_count[0]),
    .ibus_in_rsp_valid(ibus_rsp_valid[0]),
    .ibus_in_rsp_data(ibus_rsp_data[0]),
    .ibus_in_rsp_error(ibus_rsp_error[0]),
    .ibus_out_valid(ibus_valid[1]),
    .ibus_out_line(ibus_line[1]),
    .ibus_out_port(ibus_port[1]),
    .ibus_out_client(ibus_client[1]),
    .ibus_out_sop(ibus_sop[1]),
    .ibus_out_eop(ibus_eop[1]),
    .ibus_out_abort(ibus_abort[1]),
    .ibus_out_count(ibus_count[1]),
    .ibus_out_rsp_valid(ibus_rsp_valid[1]),
    .ibus_out_rsp_data(ibus_rsp_data[1]),
    .ibus_out_rsp_error(ibus_rsp_error[1]),
    .ebus_in_valid(ebus_valid[1]),
    .ebus_in_line(ebus_line[1]),
    .ebus_in_port(ebus_port[1]),
    .ebus_in_sop(ebus_sop[1]),
    .ebus_in_eop(ebus_eop[1]),
    .ebus_in_error(ebus_error[1]),
    .ebus_in_count(ebus_count[1]),
    .ebus_in_req_valid(ebus_req_valid[1]),
    .ebus_in_req_port(ebus_req_port[1]),
    .ebus_in_req_write(ebus_req_write[1]),
    .ebus_in_req_addr(ebus_req_addr[1]),
    .ebus_in_req_data(ebus_req_data[1]),
    .ebus_out_valid(ebus_valid[0]),
    .ebus_out_line(ebus_line[0]),
    .ebus_out_port(ebus_port[0]),
    .ebus_out_sop(ebus_sop[0]),
    .ebus_out_eop(ebus_eop[0]),
    .ebus_out_error(ebus_error[0]),
    .ebus_out_count(ebus_count[0]),
    .ebus_out_req_valid(ebus_req_valid[0]),
    .ebus_out_req_port(ebus_req_port[0]),
    .ebus_out_req_write(ebus_req_write[0]),
    .ebus_out_req_addr(ebus_req_addr[0]),
    .ebus_out_req_data(ebus_req_data[0]),
    .nom_valid(port_nom_valid[0]),
    .nom_client(port_nom_client[3:0]),
    .grant_valid(port_grant_valid[0]),
    .grant_last(port_grant_last[0]),
    .ing_credit(port_ing_credit[0]),
    .egr_credit(port_egr_credit[0])
  );

  // PORT 1
  mtna_port u_port1 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port1_rx_clk),
    .port_rx_rst_n(port1_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .port_index(3'd1),
    .rx_data(port1_rx_data),
    .rx_ctrl(port1_rx_ctrl),
    .tx_data(port1_tx_data),
    .tx_ctrl(port1_tx_ctrl),
    .ibus_in_valid(ibus_valid[1]),
    .ibus_in_line(ibus_line[1]),
    .ibus_in_port(ibus_port[1]),
    .ibus_in_client(ibus_client[1]),
    .ibus_in_sop(ibus_sop[1]),
    .ibus_in_eop(ibus_eop[1]),
    .ibus_in_abort(ibus_abort[1]),
    .ibus_in_count(ibus_count[1]),
    .ibus_in_rsp_valid(ibus_rsp_valid[1]),
    .ibus_in_rsp_data(ibus_rsp_data[1]),
    .ibus_in_rsp_error(ibus_rsp_error[1]),
    .ibus_out_valid(ibus_valid[2]),
    .ibus_out_line(ibus_line[2]),
    .ibus_out_port(ibus_port[2]),
    .ibus_out_client(ibus_client[2]),
    .ibus_out_sop(ibus_sop[2]),
    .ibus_out_eop(ibus_eop[2]),
    .ibus_out_abort(ibus_abort[2]),
    .ibus_out_count(ibus_count[2]),
    .ibus_out_rsp_valid(ibus_rsp_valid[2]),
    .ibus_out_rsp_data(ibus_rsp_data[2]),
    .ibus_out_rsp_error(ibus_rsp_error[2]),
    .ebus_in_valid(ebus_valid[2]),
    .ebus_in_line(ebus_line[2]),
    .ebus_in_port(ebus_port[2]),
    .ebus_in_sop(ebus_sop[2]),
    .ebus_in_eop(ebus_eop[2]),
    .ebus_in_error(ebus_error[2]),
    .ebus_in_count(ebus_count[2]),
    .ebus_in_req_valid(ebus_req_valid[2]),
    .ebus_in_req_port(ebus_req_port[2]),
    .ebus_in_req_write(ebus_req_write[2]),
    .ebus_in_req_addr(ebus_req_addr[2]),
    .ebus_in_req_data(ebus_req_data[2]),
    .ebus_out_valid(ebus_valid[1]),
    .ebus_out_line(ebus_line[1]),
    .ebus_out_port(ebus_port[1]),
    .ebus_out_sop(ebus_sop[1]),
    .ebus_out_eop(ebus_eop[1]),
    .ebus_out_error(ebus_error[1]),
    .ebus_out_count(ebus_count[1]),
    .ebus_out_req_valid(ebus_req_valid[1]),
    .ebus_out_req_port(ebus_req_port[1]),
    .ebus_out_req_write(ebus_req_write[1]),
    .ebus_out_req_addr(ebus_req_addr[1]),
    .ebus_out_req_data(ebus_req_data[1]),
    .nom_valid(port_nom_valid[1]),
    .nom_client(port_nom_client[7:4]),
    .grant_valid(port_grant_valid[1]),
    .grant_last(port_grant_last[1]),
    .ing_credit(port_ing_credit[1]),
    .egr_credit(port_egr_credit[1])
  );

  // PORT 2
  mtna_port u_port2 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port2_rx_clk),
    .port_rx_rst_n(port2_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .port_index(3'd2),
    .rx_data(port2_rx_data),
    .rx_ctrl(port2_rx_ctrl),
    .tx_data(port2_tx_data),
    .tx_ctrl(port2_tx_ctrl),
    .ibus_in_valid(ibus_valid[2]),
    .ibus_in_line(ibus_line[2]),
    .ibus_in_port(ibus_port[2]),
    .ibus_in_client(ibus_client[2]),
    .ibus_in_sop(ibus_sop[2]),
    .ibus_in_eop(ibus_eop[2]),
    .ibus_in_abort(ibus_abort[2]),
    .ibus_in_count(ibus_count[2]),
    .ibus_in_rsp_valid(ibus_rsp_valid[2]),
    .ibus_in_rsp_data(ibus_rsp_data[2]),
    .ibus_in_rsp_error(ibus_rsp_error[2]),
    .ibus_out_valid(ibus_valid[3]),
    .ibus_out_line(ibus_line[3]),
    .ibus_out_port(ibus_port[3]),
    .ibus_out_client(ibus_client[3]),
    .ibus_out_sop(ibus_sop[3]),
    .ibus_out_eop(ibus_eop[3]),
    .ibus_out_abort(ibus_abort[3]),
    .ibus_out_count(ibus_count[3]),
    .ibus_out_rsp_valid(ibus_rsp_valid[3]),
    .ibus_out_rsp_data(ibus_rsp_data[3]),
    .ibus_out_rsp_error(ibus_rsp_error[3]),
    .ebus_in_valid(ebus_valid[3]),
    .ebus_in_line(ebus_line[3]),
    .ebus_in_port(ebus_port[3]),
    .ebus_in_sop(ebus_sop[3]),
    .ebus_in_eop(ebus_eop[3]),
    .ebus_in_error(ebus_error[3]),
    .ebus_in_count(ebus_count[3]),
    .ebus_in_req_valid(ebus_req_valid[3]),
    .ebus_in_req_port(ebus_req_port[3]),
    .ebus_in_req_write(ebus_req_write[3]),
    .ebus_in_req_addr(ebus_req_addr[3]),
    .ebus_in_req_data(ebus_req_data[3]),
    .ebus_out_valid(ebus_valid[2]),
    .ebus_out_line(ebus_line[2]),
    .ebus_out_port(ebus_port[2]),
    .ebus_out_sop(ebus_sop[2]),
    .ebus_out_eop(ebus_eop[2]),
    .ebus_out_error(ebus_error[2]),
    .ebus_out_count(ebus_count[2]),
    .ebus_out_req_valid(ebus_req_valid[2]),
    .ebus_out_req_port(ebus_req_port[2]),
    .ebus_out_req_write(ebus_req_write[2]),
    .ebus_out_req_addr(ebus_req_addr[2]),
    .ebus_out_req_data(ebus_req_data[2]),
    .nom_valid(port_nom_valid[2]),
    .nom_client(port_nom_client[11:8]),
    .grant_valid(port_grant_valid[2]),
    .grant_last(port_grant_last[2]),
    .ing_credit(port_ing_credit[2]),
    .egr_credit(port_egr_credit[2])
  );

  // PORT 3
  mtna_port u_port3 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port3_rx_clk),
    .port_rx_rst_n(port3_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40]),
    .port_index(3'd3),
    .rx_data(port3_rx_data),
    .rx_ctrl(port3_rx_ctrl),
    .tx_data(port3_tx_data),
    .tx_ctrl(port3_tx_ctrl),
    .ibus_in_valid(ibus_valid[3]),
    .ibus_in_line(ibus_line[3]),
    .ibus_in_port(ibus_port[3]),
    .ibus_in_client(ibus_client[3]),
    .ibus_in_sop(ibus_sop[3]),
    .ibus_in_eop(ibus_eop[3]),
    .ibus_in_abort(ibus_abort[3]),
    .ibus_in_count(ibus_count[3]),
    .ibus_in_rsp_valid(ibus_rsp_valid[3]),
    .ibus_in_rsp_data(ibus_rsp_data[3]),
    .ibus_in_rsp_error(ibus_rsp_error[3]),
    .ibus_out_valid(ibus_valid[4]),
    .ibus_out_line(ibus_line[4]),
    .ibus_out_port(ibus_port[4]),
    .ibus_out_client(ibus_client[4]),
    .ibus_out_sop(ibus_sop[4]),
    .ibus_out_eop(ibus_eop[4]),
    .ibus_out_abort(ibus_abort[4]),
    .ibus_out_count(ibus_count[4]),
    .ibus_out_rsp_valid(ibus_rsp_valid[4]),
    .ibus_out_rsp_data(ibus_rsp_data[4]),
    .ibus_out_rsp_error(ibus_rsp_error[4]),
    .ebus_in_valid(ebus_valid[4]),
    .ebus_in_line(ebus_line[4]),
    .ebus_in_port(ebus_port[4]),
    .ebus_in_sop(ebus_sop[4]),
    .ebus_in_eop(ebus_eop[4]),
    .ebus_in_error(ebus_error[4]),
    .ebus_in_count(ebus_count[4]),
    .ebus_in_req_valid(ebus_req_valid[4]),
    .ebus_in_req_port(ebus_req_port[4]),
    .ebus_in_req_write(ebus_req_write[4]),
    .ebus_in_req_addr(ebus_req_addr[4]),
    .ebus_in_req_data(ebus_req_data[4]),
    .ebus_out_valid(ebus_valid[3]),
    .ebus_out_line(ebus_line[3]),
    .ebus_out_port(ebus_port[3]),
    .ebus_out_sop(ebus_sop[3]),
    .ebus_out_eop(ebus_eop[3]),
    .ebus_out_error(ebus_error[3]),
    .ebus_out_count(ebus_count[3]),
    .ebus_out_req_valid(ebus_req_valid[3]),
    .ebus_out_req_port(ebus_req_port[3]),
    .ebus_out_req_write(ebus_req_write[3]),
    .ebus_out_req_addr(ebus_req_addr[3]),
    .ebus_out_req_data(ebus_req_data[3]),
    .nom_valid(port_nom_valid[3]),
    .nom_client(port_nom_client[15:12]),
    .grant_valid(port_grant_valid[3]),
    .grant_last(port_grant_last[3]),
    .ing_credit(port_ing_credit[3]),
    .egr_credit(port_egr_credit[3])
  );

  // PORT 4
  mtna_port u_port4 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port4_rx_clk),
    .port_rx_rst_n(port4_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48]),
    .port_index(3'd4),
    .rx_data(port4_rx_data),
    .rx_ctrl(port4_rx_ctrl),
    .tx_data(port4_tx_data),
    .tx_ctrl(port4_tx_ctrl),
    .ibus_in_valid(ibus_valid[4]),
    .ibus_in_line(ibus_line[4]),
    .ibus_in_port(ibus_port[4]),
    .ibus_in_client(ibus_client[4]),
    .ibus_in_sop(ibus_sop[4]),
    .ibus_in_eop(ibus_eop[4]),
    .ibus_in_abort(ibus_abort[4]),
    .ibus_in_count(ibus_count[4]),
    .ibus_in_rsp_valid(ibus_rsp_valid[4]),
    .ibus_in_rsp_data(ibus_rsp_data[4]),
    .ibus_in_rsp_error(ibus_rsp_error[4]),
    .ibus_out_valid(ibus_valid[5]),
    .ibus_out_line(ibus_line[5]),
    .ibus_out_port(ibus_port[5]),
    .ibus_out_client(ibus_client[5]),
    .ibus_out_sop(ibus_sop[5]),
    .ibus_out_eop(ibus_eop[5]),
    .ibus_out_abort(ibus_abort[5]),
    .ibus_out_count(ibus_count[5]),
    .ibus_out_rsp_valid(ibus_rsp_valid[5]),
    .ibus_out_rsp_data(ibus_rsp_data[5]),
    .ibus_out_rsp_error(ibus_rsp_error[5]),
    .ebus_in_valid(ebus_valid[5]),
    .ebus_in_line(ebus_line[5]),
    .ebus_in_port(ebus_port[5]),
    .ebus_in_sop(ebus_sop[5]),
    .ebus_in_eop(ebus_eop[5]),
    .ebus_in_error(ebus_error[5]),
    .ebus_in_count(ebus_count[5]),
    .ebus_in_req_valid(ebus_req_valid[5]),
    .ebus_in_req_port(ebus_req_port[5]),
    .ebus_in_req_write(ebus_req_write[5]),
    .ebus_in_req_addr(ebus_req_addr[5]),
    .ebus_in_req_data(ebus_req_data[5]),
    .ebus_out_valid(ebus_valid[4]),
    .ebus_out_line(ebus_line[4]),
    .ebus_out_port(ebus_port[4]),
    .ebus_out_sop(ebus_sop[4]),
    .ebus_out_eop(ebus_eop[4]),
    .ebus_out_error(ebus_error[4]),
    .ebus_out_count(ebus_count[4]),
    .ebus_out_req_valid(ebus_req_valid[4]),
    .ebus_out_req_port(ebus_req_port[4]),
    .ebus_out_req_write(ebus_req_write[4]),
    .ebus_out_req_addr(ebus_req_addr[4]),
    .ebus_out_req_data(ebus_req_data[4]),
    .nom_valid(port_nom_valid[4]),
    .nom_client(port_nom_client[19:16]),
    .grant_valid(port_grant_valid[4]),
    .grant_last(port_grant_last[4]),
    .ing_credit(port_ing_credit[4]),
    .egr_credit(port_egr_credit[4])
  );

  // PORT 5
  mtna_port u_port5 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port5_rx_clk),
    .port_rx_rst_n(port5_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56]),
    .port_index(3'd5),
    .rx_data(port5_rx_data),
    .rx_ctrl(port5_rx_ctrl),
    .tx_data(port5_tx_data),
    .tx_ctrl(port5_tx_ctrl),
    .ibus_in_valid(ibus_valid[5]),
    .ibus_in_line(ibus_line[5]),
    .ibus_in_port(ibus_port[5]),
    .ibus_in_client(ibus_client[5]),
    .ibus_in_sop(ibus_sop[5]),
    .ibus_in_eop(ibus_eop[5]),
    .ibus_in_abort(ibus_abort[5]),
    .ibus_in_count(ibus_count[5]),
    .ibus_in_rsp_valid(ibus_rsp_valid[5]),
    .ibus_in_rsp_data(ibus_rsp_data[5]),
    .ibus_in_rsp_error(ibus_rsp_error[5]),
    .ibus_out_valid(ibus_valid[6]),
    .ibus_out_line(ibus_line[6]),
    .ibus_out_port(ibus_port[6]),
    .ibus_out_client(ibus_client[6]),
    .ibus_out_sop(ibus_sop[6]),
    .ibus_out_eop(ibus_eop[6]),
    .ibus_out_abort(ibus_abort[6]),
    .ibus_out_count(ibus_count[6]),
    .ibus_out_rsp_valid(ibus_rsp_valid[6]),
    .ibus_out_rsp_data(ibus_rsp_data[6]),
    .ibus_out_rsp_error(ibus_rsp_error[6]),
    .ebus_in_valid(ebus_valid[6]),
    .ebus_in_line(ebus_line[6]),
    .ebus_in_port(ebus_port[6]),
    .ebus_in_sop(ebus_sop[6]),
    .ebus_in_eop(ebus_eop[6]),
    .ebus_in_error(ebus_error[6]),
    .ebus_in_count(ebus_count[6]),
    .ebus_in_req_valid(ebus_req_valid[6]),
    .ebus_in_req_port(ebus_req_port[6]),
    .ebus_in_req_write(ebus_req_write[6]),
    .ebus_in_req_addr(ebus_req_addr[6]),
    .ebus_in_req_data(ebus_req_data[6]),
    .ebus_out_valid(ebus_valid[5]),
    .ebus_out_line(ebus_line[5]),
    .ebus_out_port(ebus_port[5]),
    .ebus_out_sop(ebus_sop[5]),
    .ebus_out_eop(ebus_eop[5]),
    .ebus_out_error(ebus_error[5]),
    .ebus_out_count(ebus_count[5]),
    .ebus_out_req_valid(ebus_req_valid[5]),
    .ebus_out_req_port(ebus_req_port[5]),
    .ebus_out_req_write(ebus_req_write[5]),
    .ebus_out_req_addr(ebus_req_addr[5]),
    .ebus_out_req_data(ebus_req_data[5]),
    .nom_valid(port_nom_valid[5]),
    .nom_client(port_nom_client[23:20]),
    .grant_valid(port_grant_valid[5]),
    .grant_last(port_grant_last[5]),
    .ing_credit(port_ing_credit[5]),
    .egr_credit(port_egr_credit[5])
  );

  // PORT 6
  mtna_port u_port6 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port6_rx_clk),
    .port_rx_rst_n(port6_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[71:64]),
    .scan_out(scan_out[71:64]),
    .port_index(3'd6),
    .rx_data(port6_rx_data),
    .rx_ctrl(port6_rx_ctrl),
    .tx_data(port6_tx_data),
    .tx_ctrl(port6_tx_ctrl),
    .ibus_in_valid(ibus_valid[6]),
    .ibus_in_line(ibus_line[6]),
    .ibus_in_port(ibus_port[6]),
    .ibus_in_client(ibus_client[6]),
    .ibus_in_sop(ibus_sop[6]),
    .ibus_in_eop(ibus_eop[6]),
    .ibus_in_abort(ibus_abort[6]),
    .ibus_in_count(ibus_count[6]),
    .ibus_in_rsp_valid(ibus_rsp_valid[6]),
    .ibus_in_rsp_data(ibus_rsp_data[6]),
    .ibus_in_rsp_error(ibus_rsp_error[6]),
    .ibus_out_valid(ibus_valid[7]),
    .ibus_out_line(ibus_line[7]),
    .ibus_out_port(ibus_port[7]),
    .ibus_out_client(ibus_client[7]),
    .ibus_out_sop(ibus_sop[7]),
    .ibus_out_eop(ibus_eop[7]),
    .ibus_out_abort(ibus_abort[7]),
    .ibus_out_count(ibus_count[7]),
    .ibus_out_rsp_valid(ibus_rsp_valid[7]),
    .ibus_out_rsp_data(ibus_rsp_data[7]),
    .ibus_out_rsp_error(ibus_rsp_error[7]),
    .ebus_in_valid(ebus_valid[7]),
    .ebus_in_line(ebus_line[7]),
    .ebus_in_port(ebus_port[7]),
    .ebus_in_sop(ebus_sop[7]),
    .ebus_in_eop(ebus_eop[7]),
    .ebus_in_error(ebus_error[7]),
    .ebus_in_count(ebus_count[7]),
    .ebus_in_req_valid(ebus_req_valid[7]),
    .ebus_in_req_port(ebus_req_port[7]),
    .ebus_in_req_write(ebus_req_write[7]),
    .ebus_in_req_addr(ebus_req_addr[7]),
    .ebus_in_req_data(ebus_req_data[7]),
    .ebus_out_valid(ebus_valid[6]),
    .ebus_out_line(ebus_line[6]),
    .ebus_out_port(ebus_port[6]),
    .ebus_out_sop(ebus_sop[6]),
    .ebus_out_eop(ebus_eop[6]),
    .ebus_out_error(ebus_error[6]),
    .ebus_out_count(ebus_count[6]),
    .ebus_out_req_valid(ebus_req_valid[6]),
    .ebus_out_req_port(ebus_req_port[6]),
    .ebus_out_req_write(ebus_req_write[6]),
    .ebus_out_req_addr(ebus_req_addr[6]),
    .ebus_out_req_data(ebus_req_data[6]),
    .nom_valid(port_nom_valid[6]),
    .nom_client(port_nom_client[27:24]),
    .grant_valid(port_grant_valid[6]),
    .grant_last(port_grant_last[6]),
    .ing_credit(port_ing_credit[6]),
    .egr_credit(port_egr_credit[6])
  );

  // PORT 7
  mtna_port u_port7 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port7_rx_clk),
    .port_rx_rst_n(port7_rx_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[79:72]),
    .scan_out(scan_out[79:72]),
    .port_index(3'd7),
    .rx_data(port7_rx_data),
    .rx_ctrl(port7_rx_ctrl),
    .tx_data(port7_tx_data),
    .tx_ctrl(port7_tx_ctrl),
    .ibus_in_valid(ibus_valid[7]),
    .ibus_in_line(ibus_line[7]),
    .ibus_in_port(ibus_port[7]),
    .ibus_in_client(ibus_client[7]),
    .ibus_in_sop(ibus_sop[7]),
    .ibus_in_eop(ibus_eop[7]),
    .ibus_in_abort(ibus_abort[7]),
    .ibus_in_count(ibus_count[7]),
    .ibus_in_rsp_valid(ibus_rsp_valid[7]),
    .ibus_in_rsp_data(ibus_rsp_data[7]),
    .ibus_in_rsp_error(ibus_rsp_error[7]),
    .ibus_out_valid(ibus_valid[8]),
    .ibus_out_line(ibus_line[8]),
    .ibus_out_port(ibus_port[8]),
    .ibus_out_client(ibus_client[8]),
    .ibus_out_sop(ibus_sop[8]),
    .ibus_out_eop(ibus_eop[8]),
    .ibus_out_abort(ibus_abort[8]),
    .ibus_out_count(ibus_count[8]),
    .ibus_out_rsp_valid(ibus_rsp_valid[8]),
    .ibus_out_rsp_data(ibus_rsp_data[8]),
    .ibus_out_rsp_error(ibus_rsp_error[8]),
    .ebus_in_valid(ebus_valid[8]),
    .ebus_in_line(ebus_line[8]),
    .ebus_in_port(ebus_port[8]),
    .ebus_in_sop(ebus_sop[8]),
    .ebus_in_eop(ebus_eop[8]),
    .ebus_in_error(ebus_error[8]),
    .ebus_in_count(ebus_count[8]),
    .ebus_in_req_valid(ebus_req_valid[8]),
    .ebus_in_req_port(ebus_req_port[8]),
    .ebus_in_req_write(ebus_req_write[8]),
    .ebus_in_req_addr(ebus_req_addr[8]),
    .ebus_in_req_data(ebus_req_data[8]),
    .ebus_out_valid(ebus_valid[7]),
    .ebus_out_line(ebus_line[7]),
    .ebus_out_port(ebus_port[7]),
    .ebus_out_sop(ebus_sop[7]),
    .ebus_out_eop(ebus_eop[7]),
    .ebus_out_error(ebus_error[7]),
    .ebus_out_count(ebus_count[7]),
    .ebus_out_req_valid(ebus_req_valid[7]),
    .ebus_out_req_port(ebus_req_port[7]),
    .ebus_out_req_write(ebus_req_write[7]),
    .ebus_out_req_addr(ebus_req_addr[7]),
    .ebus_out_req_data(ebus_req_data[7]),
    .nom_valid(port_nom_valid[7]),
    .nom_client(port_nom_client[31:28]),
    .grant_valid(port_grant_valid[7]),
    .grant_last(port_grant_last[7]),
    .ing_credit(port_ing_credit[7]),
    .egr_credit(port_egr_credit[7])
  );

  // CONTROL BAND
  logic [PORTS-1:0]            nom_valid;
  logic [PORTS*CLIENT_W-1:0]   nom_client;
  logic [PORTS-1:0]            egr_credit;
  logic [PORTS-1:0]            grant_valid;
  logic [PORTS-1:0]            grant_last;
  logic [PORTS-1:0]            ing_credit;

  mtna_control_band u_control_band (
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .enable(init_done),
    .port_nom_valid(port_nom_valid),
    .port_nom_client(port_nom_client),
    .port_egr_credit(port_egr_credit),
    .port_grant_valid(port_grant_valid),
    .port_grant_last(port_grant_last),
    .port_ing_credit(port_ing_credit),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .egr_credit(egr_credit),
    .grant_valid(grant_valid),
    .grant_last(grant_last),
    .ing_credit(ing_credit)
  );

  // CONFIGURATION BUS
  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [2:0]  unit_rsp_valid;     // ingress, egress, top registers
  logic [2:0]  unit_rsp_hit;
  logic [95:0] unit_rsp_data;

  // INGRESS
  logic              lane_valid;
  logic [LINE_W-1:0] lane0_word;
  logic [LINE_W-1:0] lane1_word;
  logic              lane_ready;
  logic              lane_restart;

  mtna_ingress u_ingress (
    .core_clk(core_clock),
    .core_rst_n(ingress_reset_n),
    .ibus_valid(ibus_valid[PORTS] && init_done),
    .ibus_line(ibus_line[PORTS]),
    .ibus_port(ibus_port[PORTS]),
    .ibus_client(ibus_client[PORTS]),
    .ibus_sop(ibus_sop[PORTS]),
    .ibus_eop(ibus_eop[PORTS]),
    .ibus_abort(ibus_abort[PORTS]),
    .ibus_count(ibus_count[PORTS]),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .grant_valid(grant_valid),
    .grant_last(grant_last),
    .ing_credit(ing_credit),
    .lane_valid(lane_valid),
    .lane0_word(lane0_word),
    .lane1_word(lane1_word),
    .lane_ready(lane_ready),
    .lane_restart(lane_restart),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(unit_rsp_valid[0]),
    .cfg_rsp_hit(unit_rsp_hit[0]),
    .cfg_rsp_data(unit_rsp_data[31:0])
  );

  // EGRESS
  logic                  burst_valid;
  logic [LINE_W-1:0]     burst_word;
  logic [PORT_W-1:0]     burst_port;
  logic                  realign;
  logic [PORTS*3-1:0]    port_slots;
  logic                  egress_valid;

  mtna_egress u_egress (
    .core_clk(core_clock),
    .core_rst_n(egress_reset_n),
    .burst_valid(burst_valid),
    .burst_word(burst_word),
    .burst_port(burst_port),
    .realign(realign),
    .port_slots(port_slots),
    .ebus_valid(egress_valid),
    .ebus_line(ebus_line[PORTS]),
    .ebus_port(ebus_port[PORTS]),
    .ebus_sop(ebus_sop[PORTS]),
    .ebus_eop(ebus_eop[PORTS]),
    .ebus_error(ebus_error[PORTS]),
    .ebus_count(ebus_count[PORTS]),
    .egr_credit(egr_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(unit_rsp_valid[1]),
    .cfg_rsp_hit(unit_rsp_hit[1]),
    .cfg_rsp_data(unit_rsp_data[63:32])
  );

  assign ebus_valid[PORTS] = egress_valid && init_done;

  // LANES
  logic [15:0]       marker_rounds;
  logic              table_write;
  logic [SLOT_W-1:0] table_index;
  logic [3:0]        table_write_entry;
  logic [3:0]        table_read_active;
  logic [3:0]        table_read_standby;
  logic              receive_copy;
  logic [LANES-1:0]  lane_aligned;
  logic              deskewed;
  logic [7:0]        skew;

  mtna_lane_pair u_lanes (
    .core_clk(core_clock),
    .core_rst_n(lanes_reset_n),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_reset_n),
    .rx_clk(mtn_rx_clock),
    .rx_rst_n(mtn_rx_reset_n),
    .lane_valid(lane_valid),
    .lane0_word(lane0_word),
    .lane1_word(lane1_word),
    .lane_ready(lane_ready),
    .lane_restart(lane_restart),
    .mtn0_tx_data(mtn0_tx_data),
    .mtn1_tx_data(mtn1_tx_data),
    .mtn0_rx_data(mtn0_rx_data),
    .mtn1_rx_data(mtn1_rx_data),
    .burst_valid(burst_valid),
    .burst_word(burst_word),
    .burst_port(burst_port),
    .realign(realign),
    .port_slots(port_slots),
    .marker_rounds(marker_rounds),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_entry(table_write_entry),
    .table_read_active(table_read_active),
    .table_read_standby(table_read_standby),
    .receive_copy(receive_copy),
    .lane_aligned(lane_aligned),
    .deskewed(deskewed),
    .skew(skew)
  );

  // TOP REGISTERS
  mtna_top_registers u_top_registers (
    .core_clk(core_clock),
    .core_rst_n(registers_reset_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rsp_valid(unit_rsp_valid[2]),
    .cfg_rsp_hit(unit_rsp_hit[2]),
    .cfg_rsp_data(unit_rsp_data[95:64]),
    .init_done(init_done),
    .realign(realign),
    .lane_aligned(lane_aligned),
    .deskewed(deskewed),
    .skew(skew),
    .receive_copy(receive_copy),
    .marker_rounds(marker_rounds),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_entry(table_write_entry),
    .table_read_active(table_read_active),
    .table_read_standby(table_read_standby)
  );

  // APB AND CONFIGURATION MASTER
  logic                  apb_request;
  logic                  apb_request_write;
  logic [APB_ADDR_W-1:0] apb_request_addr;
  logic [31:0]           apb_request_wdata;
  logic                  apb_acknowledge;
  logic [31:0]           apb_response_data;
  logic                  apb_response_error;
  logic                  port_req_valid;

  mtna_apb u_apb (
    .apb_clk(apb_clock),
    .apb_rst_n(apb_reset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .init_done(init_done),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_addr(apb_request_addr),
    .request_wdata(apb_request_wdata),
    .acknowledge(apb_acknowledge),
    .response_data(apb_response_data),
    .response_error(apb_response_error)
  );

  mtna_config_master u_config_master (
    .core_clk(core_clock),
    .core_rst_n(master_reset_n),
    .init_done(init_done),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_addr(apb_request_addr[APB_ADDR_W-1:2]),
    .request_wdata(apb_request_wdata),
    .acknowledge(apb_acknowledge),
    .response_data(apb_response_data),
    .response_error(apb_response_error),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .unit_rsp_valid(unit_rsp_valid),
    .unit_rsp_hit(unit_rsp_hit),
    .unit_rsp_data(unit_rsp_data),
    .req_valid(port_req_valid),
    .req_port(ebus_req_port[PORTS]),
    .req_write(ebus_req_write[PORTS]),
    .req_addr(ebus_req_addr[PORTS]),
    .req_data(ebus_req_data[PORTS]),
    .rsp_valid(ibus_rsp_valid[PORTS] && init_done),
    .rsp_data(ibus_rsp_data[PORTS]),
    .rsp_error(ibus_rsp_error[PORTS])
  );

  assign ebus_req_valid[PORTS] = port_req_valid && init_done;

endmodule
