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
  input  logic [39:0]         scan_in,     // 0 to 7 top, 8 + 4 * port + chain for partitions
  output logic [39:0]         scan_out,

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

endmodule
