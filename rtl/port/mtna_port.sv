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
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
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

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
