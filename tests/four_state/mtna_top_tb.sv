// Four-state bench of the top level: idle inputs, resets, then no unknown control output.
`timescale 1ps/10fs
module tb;
  import mtna_pkg::*;

  localparam realtime CORE_PERIOD = 833.0;
  localparam realtime TX_PERIOD = 2560.0;
  localparam realtime RX_PERIOD = 2559.7;    // client and lane receive clocks
  localparam realtime APB_PERIOD = 10_000.0;
  localparam realtime RESET_LENGTH = 200_000.0;
  localparam int SETTLE_CYCLES = 1000;       // core cycles after the last reset ends
  localparam int CHECK_CYCLES = 300;
  localparam int APB_WAIT_LIMIT = 200;       // apb_clk cycles

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [7:0] port_rx_clk = '0;
  logic [LANES-1:0] mtn_rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic port_rx_rst_n = 1'b0;
  logic mtn_rx_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(TX_PERIOD / 2) tx_clk = !tx_clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;
  always #(RX_PERIOD / 2) port_rx_clk = ~port_rx_clk;
  always #(RX_PERIOD / 2) mtn_rx_clk = ~mtn_rx_clk;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    port_rx_rst_n = 1'b1;
    mtn_rx_rst_n = 1'b1;
  end

  // APB MASTER
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // OUTPUTS
  logic [79:0] scan_out;
  logic [63:0] port_tx_data [8];
  logic [7:0] port_tx_ctrl [8];
  logic [LINE_W-1:0] mtn0_tx_data;
  logic [LINE_W-1:0] mtn1_tx_data;

  mtna_top u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(80'd0),
    .scan_out(scan_out),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .port0_rx_clk(port_rx_clk[0]),
    .port0_rx_rst_n(port_rx_rst_n),
    .port0_rx_data({8{8'h07}}),
    .port0_rx_ctrl(8'hFF),
    .port0_tx_data(port_tx_data[0]),
    .port0_tx_ctrl(port_tx_ctrl[0]),
    .port1_rx_clk(port_rx_clk[1]),
    .port1_rx_rst_n(port_rx_rst_n),
    .port1_rx_data({8{8'h07}}),
    .port1_rx_ctrl(8'hFF),
    .port1_tx_data(port_tx_data[1]),
    .port1_tx_ctrl(port_tx_ctrl[1]),
    .port2_rx_clk(port_rx_clk[2]),
    .port2_rx_rst_n(port_rx_rst_n),
    .port2_rx_data({8{8'h07}}),
    .port2_rx_ctrl(8'hFF),
    .port2_tx_data(port_tx_data[2]),
    .port2_tx_ctrl(port_tx_ctrl[2]),
    .port3_rx_clk(port_rx_clk[3]),
    .port3_rx_rst_n(port_rx_rst_n),
    .port3_rx_data({8{8'h07}}),
    .port3_rx_ctrl(8'hFF),
    .port3_tx_data(port_tx_data[3]),
    .port3_tx_ctrl(port_tx_ctrl[3]),
    .port4_rx_clk(port_rx_clk[4]),
    .port4_rx_rst_n(port_rx_rst_n),
    .port4_rx_data({8{8'h07}}),
    .port4_rx_ctrl(8'hFF),
    .port4_tx_data(port_tx_data[4]),
    .port4_tx_ctrl(port_tx_ctrl[4]),
    .port5_rx_clk(port_rx_clk[5]),
    .port5_rx_rst_n(port_rx_rst_n),
    .port5_rx_data({8{8'h07}}),
    .port5_rx_ctrl(8'hFF),
    .port5_tx_data(port_tx_data[5]),
    .port5_tx_ctrl(port_tx_ctrl[5]),
    .port6_rx_clk(port_rx_clk[6]),
    .port6_rx_rst_n(port_rx_rst_n),
    .port6_rx_data({8{8'h07}}),
    .port6_rx_ctrl(8'hFF),
    .port6_tx_data(port_tx_data[6]),
    .port6_tx_ctrl(port_tx_ctrl[6]),
    .port7_rx_clk(port_rx_clk[7]),
    .port7_rx_rst_n(port_rx_rst_n),
    .port7_rx_data({8{8'h07}}),
    .port7_rx_ctrl(8'hFF),
    .port7_tx_data(port_tx_data[7]),
    .port7_tx_ctrl(port_tx_ctrl[7]),
    .mtn0_rx_clk(mtn_rx_clk[0]),
    .mtn0_rx_rst_n(mtn_rx_rst_n),
    .mtn0_rx_data('0),
    .mtn0_tx_data(mtn0_tx_data),
    .mtn1_rx_clk(mtn_rx_clk[1]),
    .mtn1_rx_rst_n(mtn_rx_rst_n),
    .mtn1_rx_data('0),
    .mtn1_tx_data(mtn1_tx_data)
  );

  // CONTROL OUTPUTS
  // Control outputs are port<p>_tx_ctrl, apb_pready and apb_pslverr, which must be known on every
  // cycle, and apb_prdata while apb_pready is high. The client and lane words are data, but the
  // interface defines them after reset (idle words, then invalid headers), so they are checked
  // too. Only scan_out is left out, because outside shift it carries unreset registers.
  localparam int CONTROLS = 21;
  logic [CONTROLS-1:0] unknown;
  string names [CONTROLS] = '{
    "port0_tx_ctrl", "port1_tx_ctrl", "port2_tx_ctrl", "port3_tx_ctrl",
    "port4_tx_ctrl", "port5_tx_ctrl", "port6_tx_ctrl", "port7_tx_ctrl",
    "apb_pready", "apb_pslverr", "apb_prdata while apb_pready",
    "port0_tx_data", "port1_tx_data", "port2_tx_data", "port3_tx_data",
    "port4_tx_data", "port5_tx_data", "port6_tx_data", "port7_tx_data",
    "mtn0_tx_data", "mtn1_tx_data"
  };

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      unknown[port] = $isunknown(port_tx_ctrl[port]);
      unknown[11 + port] = $isunknown(port_tx_data[port]);
    end
    unknown[8] = $isunknown(apb_pready);
    unknown[9] = $isunknown(apb_pslverr);
    unknown[10] = apb_pready === 1'b1 && $isunknown(apb_prdata);
    unknown[19] = $isunknown(mtn0_tx_data);
    unknown[20] = $isunknown(mtn1_tx_data);
  end

  // CHECK
  logic [CONTROLS-1:0] seen = '0;
  logic checking = 1'b0;
  int apb_waits = 0;

  always @(negedge core_clk) if (checking) seen |= unknown;

  initial begin
    #(RESET_LENGTH);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);

    // One read of the identifier register, so that apb_prdata is seen beside apb_pready
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= '0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      apb_waits++;
    end while (apb_pready !== 1'b1 && apb_waits < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) $error("apb_pready not seen within %0d apb_clk cycles", APB_WAIT_LIMIT);
    if ($isunknown(apb_prdata)) seen[10] = 1'b1;
    $display("APB read of ID: prdata %h, pslverr %b, %0d apb_clk cycles", apb_prdata, apb_pslverr, apb_waits);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (4) @(posedge apb_clk);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (seen[index]) $error("unknown control output %s", names[index]);
    end
    if (seen == '0) begin
      $display("PASS mtna_top: %0d control outputs known for %0d core cycles and one APB read",
               CONTROLS, CHECK_CYCLES);
    end else begin
      $display("FAIL mtna_top: %0d of %0d control outputs unknown", $countones(seen), CONTROLS);
    end
    $finish;
  end
endmodule
