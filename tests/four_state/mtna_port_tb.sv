// Four-state bench of one port partition: idle inputs, resets, then no unknown control output.
`timescale 1ps/10fs
module tb;
  import mtna_pkg::*;

  localparam realtime CORE_PERIOD = 833.0;
  localparam realtime TX_PERIOD = 2560.0;
  localparam realtime RX_PERIOD = 2559.7;
  localparam realtime RESET_LENGTH = 200_000.0;
  localparam int SETTLE_CYCLES = 300;       // core cycles after the last reset ends
  localparam int CHECK_CYCLES = 200;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic port_rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic port_rx_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  // The faulty case of this bench leaves tx_clk stopped, so that the transmit outputs stay unknown.
`ifndef TX_CLOCK_STOPPED
  always #(TX_PERIOD / 2) tx_clk = !tx_clk;
`endif
  always #(RX_PERIOD / 2) port_rx_clk = !port_rx_clk;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    port_rx_rst_n = 1'b1;
  end

  // IDLE INPUTS
  logic [63:0] tx_data;
  logic [7:0] tx_ctrl;
  logic [7:0] scan_out;
  logic ibus_out_valid;
  logic [LINE_W-1:0] ibus_out_line;
  logic [PORT_W-1:0] ibus_out_port;
  logic [CLIENT_W-1:0] ibus_out_client;
  logic ibus_out_sop;
  logic ibus_out_eop;
  logic ibus_out_abort;
  logic [COUNT_W-1:0] ibus_out_count;
  logic ibus_out_rsp_valid;
  logic [31:0] ibus_out_rsp_data;
  logic ibus_out_rsp_error;
  logic ebus_out_valid;
  logic [LINE_W-1:0] ebus_out_line;
  logic [PORT_W-1:0] ebus_out_port;
  logic ebus_out_sop;
  logic ebus_out_eop;
  logic ebus_out_error;
  logic [COUNT_W-1:0] ebus_out_count;
  logic ebus_out_req_valid;
  logic [PORT_W-1:0] ebus_out_req_port;
  logic ebus_out_req_write;
  logic [CFG_ADDR_W-1:0] ebus_out_req_addr;
  logic [31:0] ebus_out_req_data;
  logic nom_valid;
  logic [CLIENT_W-1:0] nom_client;
  logic egr_credit;

  mtna_port u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .port_rx_clk(port_rx_clk),
    .port_rx_rst_n(port_rx_rst_n),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .port_index(PORT_W'(3)),
    .rx_data({8{8'h07}}),                   // idle characters
    .rx_ctrl(8'hFF),
    .tx_data(tx_data),
    .tx_ctrl(tx_ctrl),
    .ibus_in_valid(1'b0),
    .ibus_in_line('0),
    .ibus_in_port('0),
    .ibus_in_client('0),
    .ibus_in_sop(1'b0),
    .ibus_in_eop(1'b0),
    .ibus_in_abort(1'b0),
    .ibus_in_count('0),
    .ibus_in_rsp_valid(1'b0),
    .ibus_in_rsp_data('0),
    .ibus_in_rsp_error(1'b0),
    .ibus_out_valid(ibus_out_valid),
    .ibus_out_line(ibus_out_line),
    .ibus_out_port(ibus_out_port),
    .ibus_out_client(ibus_out_client),
    .ibus_out_sop(ibus_out_sop),
    .ibus_out_eop(ibus_out_eop),
    .ibus_out_abort(ibus_out_abort),
    .ibus_out_count(ibus_out_count),
    .ibus_out_rsp_valid(ibus_out_rsp_valid),
    .ibus_out_rsp_data(ibus_out_rsp_data),
    .ibus_out_rsp_error(ibus_out_rsp_error),
    .ebus_in_valid(1'b0),
    .ebus_in_line('0),
    .ebus_in_port('0),
    .ebus_in_sop(1'b0),
    .ebus_in_eop(1'b0),
    .ebus_in_error(1'b0),
    .ebus_in_count('0),
    .ebus_in_req_valid(1'b0),
    .ebus_in_req_port('0),
    .ebus_in_req_write(1'b0),
    .ebus_in_req_addr('0),
    .ebus_in_req_data('0),
    .ebus_out_valid(ebus_out_valid),
    .ebus_out_line(ebus_out_line),
    .ebus_out_port(ebus_out_port),
    .ebus_out_sop(ebus_out_sop),
    .ebus_out_eop(ebus_out_eop),
    .ebus_out_error(ebus_out_error),
    .ebus_out_count(ebus_out_count),
    .ebus_out_req_valid(ebus_out_req_valid),
    .ebus_out_req_port(ebus_out_req_port),
    .ebus_out_req_write(ebus_out_req_write),
    .ebus_out_req_addr(ebus_out_req_addr),
    .ebus_out_req_data(ebus_out_req_data),
    .nom_valid(nom_valid),
    .nom_client(nom_client),
    .grant_valid(1'b0),
    .grant_last(1'b0),
    .ing_credit(1'b0),
    .egr_credit(egr_credit)
  );

  // CONTROL OUTPUTS
  // Strobes, the nominated client, the credit and tx_ctrl must be known on every cycle, and so must
  // tx_data, which shows idle words after reset. Bus fields carry meaning only while their valid
  // is high (interface, bus stops), so they are checked then.
  localparam int CONTROLS = 11;
  logic [CONTROLS-1:0] unknown;
  string names [CONTROLS] = '{
    "nom_valid", "nom_client", "egr_credit", "tx_ctrl",
    "ibus_out_valid", "ibus_out_rsp_valid", "ebus_out_valid", "ebus_out_req_valid",
    "ibus_out fields while ibus_out_valid", "ebus_out fields while ebus_out_valid", "tx_data"
  };

  always_comb begin
    unknown[0] = $isunknown(nom_valid);
    unknown[1] = $isunknown(nom_client);
    unknown[2] = $isunknown(egr_credit);
    unknown[3] = $isunknown(tx_ctrl);
    unknown[4] = $isunknown(ibus_out_valid);
    unknown[5] = $isunknown(ibus_out_rsp_valid)
      || (ibus_out_rsp_valid === 1'b1 && $isunknown({ibus_out_rsp_data, ibus_out_rsp_error}));
    unknown[6] = $isunknown(ebus_out_valid);
    unknown[7] = $isunknown(ebus_out_req_valid) || (ebus_out_req_valid === 1'b1
      && $isunknown({ebus_out_req_port, ebus_out_req_write, ebus_out_req_addr, ebus_out_req_data}));
    unknown[8] = ibus_out_valid === 1'b1 && $isunknown({ibus_out_line, ibus_out_port, ibus_out_client,
      ibus_out_sop, ibus_out_eop, ibus_out_abort, ibus_out_count});
    unknown[9] = ebus_out_valid === 1'b1 && $isunknown({ebus_out_line, ebus_out_port, ebus_out_sop,
      ebus_out_eop, ebus_out_error, ebus_out_count});
    unknown[10] = $isunknown(tx_data);
  end

  // CHECK
  logic [CONTROLS-1:0] seen = '0;

  initial begin
    #(RESET_LENGTH);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      seen |= unknown;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (seen[index]) $error("unknown control output %s", names[index]);
    end
    if (seen == '0) begin
      $display("PASS mtna_port: %0d control outputs known for %0d core cycles", CONTROLS, CHECK_CYCLES);
    end else begin
      $display("FAIL mtna_port: %0d of %0d control outputs unknown", $countones(seen), CONTROLS);
    end
    $finish;
  end
endmodule
