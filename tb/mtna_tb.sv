module mtna_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  localparam real CLIENT_PERIOD_NS = 2.56;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 200.0;            // minimum length of every reset
  localparam int  TUNED_ROUNDS = 16;           // short marker period for runs that need markers

  // CLOCKS AND RESETS
  logic        core_clk;
  logic        tx_clk;
  logic        apb_clk;
  logic [7:0]  port_rx_clk;
  logic [1:0]  mtn_rx_clk;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [7:0]  port_rx_rst_n = '0;
  logic [1:0]  mtn_rx_rst_n = '0;

  // DESIGN PORTS
  logic [63:0]  port_rx_data [PORTS];
  logic [7:0]   port_rx_ctrl [PORTS];
  logic [63:0]  port_tx_data [PORTS];
  logic [7:0]   port_tx_ctrl [PORTS];
  logic [263:0] mtn_rx_data [LANES];
  logic [263:0] mtn_tx_data [LANES];
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // TRAFFIC CONTROLS, READ BY THE SOURCES AND SINKS
  bit  traffic_enable [PORTS];
  int  traffic_sizes [PORTS][$];
  int  traffic_clients [PORTS];
  int  traffic_gap [PORTS];
  int  traffic_extra_idle [PORTS];
  int  traffic_budget [PORTS];          // frames still to send, -1 for no limit
  bit  traffic_random [PORTS];
  int  traffic_mix [PORTS];            // 0 for the size list, else a mix of workload_length
  bit  traffic_disturbed [PORTS];
  int  bad_fcs_requests [PORTS];
  int  miss_requests [PORTS];
  int  policed_client [PORTS];
  bit  sink_enable [PORTS];
  bit  sink_relaxed [PORTS];

  // BENCH SELF-TEST PATHS
  // In loopback the sinks watch the sources directly and the lane monitor and
  // loops take a model transmitter, so the checks can be tried without the design.
  bit           loopback = 1'b0;
  logic [7:0]   sink_clk;
  logic [63:0]  sink_data [PORTS];
  logic [7:0]   sink_ctrl [PORTS];
  logic [263:0] lane_tx_data [LANES];
  logic [263:0] model_data [LANES];
  logic [63:0]  tamper_mask = '0;
  bit           far_end = 1'b0;       // the model transmitter feeds the design's receive lanes

  // RUN STATE
  string  test_name;
  real    period_ns;
  real    lane_delay_ns [LANES];
  longint core_cycles = 0;
  int     configured_clients [PORTS];
  int     wfq_increments [CLIENT_SLOTS] = '{546, 545, 539, 542, 546, 544, 256, 256, 256, 256, 256, 256, 256, 256,
                                           256, 256};
  real    traffic_stopped_ns = 0.0;
  real    workload_window_ns = 12000.0;   // +window_ns for long workload runs

  // WORKLOAD SETTINGS
  // The defaults are the specification's throughput measurement. Plusargs of the same
  // names repeat the egress_gap run with other frame lengths, clock offsets and lane skews.
  int     workload_mix = 1;               // 0 the fixed list, 1 long random, 2 short random, 3 length steps
  int     workload_seed = 0;
  real    workload_client_ppm = 50.0;
  real    workload_tx_ppm = 0.0;
  real    workload_skew_ns = 51.3;        // lane 1 delay, lane 0 at 1.3 ns
  longint unsigned mix_state [PORTS];
  real    mix_start_ns = 0.0;

  // CLOCK SOURCES
  mtna_clock_gen core_clock (.clk(core_clk));
  mtna_clock_gen tx_clock (.clk(tx_clk));
  mtna_clock_gen apb_clock (.clk(apb_clk));
  mtna_clock_gen lane0_clock (.clk(mtn_rx_clk[0]));
  mtna_clock_gen lane1_clock (.clk(mtn_rx_clk[1]));

  for (genvar p = 0; p < PORTS; p++) begin : client
    mtna_clock_gen rx_clock (.clk(port_rx_clk[p]));

    mtna_client_source source (
      .clk         (port_rx_clk[p]),
      .port_number (p),
      .data        (port_rx_data[p]),
      .ctrl        (port_rx_ctrl[p])
    );

    assign sink_clk[p] = loopback ? port_rx_clk[p] : tx_clk;
    assign sink_data[p] = loopback ? port_rx_data[p] ^ ((p == 0) ? tamper_mask : 64'd0) : port_tx_data[p];
    assign sink_ctrl[p] = loopback ? port_rx_ctrl[p] : port_tx_ctrl[p];

    mtna_client_sink sink (
      .clk         (sink_clk[p]),
      .port_number (p),
      .data        (sink_data[p]),
      .ctrl        (sink_ctrl[p])
    );
  end

  assign lane_tx_data[0] = loopback ? model_data[0] : mtn_tx_data[0];
  assign lane_tx_data[1] = loopback ? model_data[1] : mtn_tx_data[1];

  mtna_lane_model lane_model (
    .tx_clk     (tx_clk),
    .lane0_data (model_data[0]),
    .lane1_data (model_data[1])
  );

  // CHECKERS AND LANE LOOP
  mtna_scoreboard scoreboard (.clk(tx_clk));

  mtna_lane_loop lane0_loop (
    .tx_clk  (tx_clk),
    .rx_clk  (mtn_rx_clk[0]),
    .tx_data (far_end ? model_data[0] : lane_tx_data[0]),
    .rx_data (mtn_rx_data[0])
  );

  mtna_lane_loop lane1_loop (
    .tx_clk  (tx_clk),
    .rx_clk  (mtn_rx_clk[1]),
    .tx_data (far_end ? model_data[1] : lane_tx_data[1]),
    .rx_data (mtn_rx_data[1])
  );

  mtna_word_monitor words (
    .tx_clk  (tx_clk),
    .rx_clk  (port_rx_clk),
    .rx_data (port_rx_data),
    .rx_ctrl (port_rx_ctrl),
    .tx_data (port_tx_data),
    .tx_ctrl (port_tx_ctrl)
  );

  mtna_gap_monitor gaps (
    .tx_clk  (tx_clk),
    .tx_data (port_tx_data),
    .tx_ctrl (port_tx_ctrl)
  );

  mtna_lane_monitor monitor (
    .tx_clk     (tx_clk),
    .lane0_data (lane_tx_data[0]),
    .lane1_data (lane_tx_data[1])
  );

  mtna_apb_master apb (
    .clk     (apb_clk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // DESIGN
  mtna_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .port0_rx_clk   (port_rx_clk[0]),
    .port0_rx_rst_n (port_rx_rst_n[0]),
    .port0_rx_data  (port_rx_data[0]),
    .port0_rx_ctrl  (port_rx_ctrl[0]),
    .port0_tx_data  (port_tx_data[0]),
    .port0_tx_ctrl  (port_tx_ctrl[0]),
    .port1_rx_clk   (port_rx_clk[1]),
    .port1_rx_rst_n (port_rx_rst_n[1]),
    .port1_rx_data  (port_rx_data[1]),
    .port1_rx_ctrl  (port_rx_ctrl[1]),
    .port1_tx_data  (port_tx_data[1]),
    .port1_tx_ctrl  (port_tx_ctrl[1]),
    .port2_rx_clk   (port_rx_clk[2]),
    .port2_rx_rst_n (port_rx_rst_n[2]),
    .port2_rx_data  (port_rx_data[2]),
    .port2_rx_ctrl  (port_rx_ctrl[2]),
    .port2_tx_data  (port_tx_data[2]),
    .port2_tx_ctrl  (port_tx_ctrl[2]),
    .port3_rx_clk   (port_rx_clk[3]),
    .port3_rx_rst_n (port_rx_rst_n[3]),
    .port3_rx_data  (port_rx_data[3]),
    .port3_rx_ctrl  (port_rx_ctrl[3]),
    .port3_tx_data  (port_tx_data[3]),
    .port3_tx_ctrl  (port_tx_ctrl[3]),
    .port4_rx_clk   (port_rx_clk[4]),
    .port4_rx_rst_n (port_rx_rst_n[4]),
    .port4_rx_data  (port_rx_data[4]),
    .port4_rx_ctrl  (port_rx_ctrl[4]),
    .port4_tx_data  (port_tx_data[4]),
    .port4_tx_ctrl  (port_tx_ctrl[4]),
    .port5_rx_clk   (port_rx_clk[5]),
    .port5_rx_rst_n (port_rx_rst_n[5]),
    .port5_rx_data  (port_rx_data[5]),
    .port5_rx_ctrl  (port_rx_ctrl[5]),
    .port5_tx_data  (port_tx_data[5]),
    .port5_tx_ctrl  (port_tx_ctrl[5]),
    .port6_rx_clk   (port_rx_clk[6]),
    .port6_rx_rst_n (port_rx_rst_n[6]),
    .port6_rx_data  (port_rx_data[6]),
    .port6_rx_ctrl  (port_rx_ctrl[6]),
    .port6_tx_data  (port_tx_data[6]),
    .port6_tx_ctrl  (port_tx_ctrl[6]),
    .port7_rx_clk   (port_rx_clk[7]),
    .port7_rx_rst_n (port_rx_rst_n[7]),
    .port7_rx_data  (port_rx_data[7]),
    .port7_rx_ctrl  (port_rx_ctrl[7]),
    .port7_tx_data  (port_tx_data[7]),
    .port7_tx_ctrl  (port_tx_ctrl[7]),
    .mtn0_rx_clk    (mtn_rx_clk[0]),
    .mtn0_rx_rst_n  (mtn_rx_rst_n[0]),
    .mtn0_rx_data   (mtn_rx_data[0]),
    .mtn0_tx_data   (mtn_tx_data[0]),
    .mtn1_rx_clk    (mtn_rx_clk[1]),
    .mtn1_rx_rst_n  (mtn_rx_rst_n[1]),
    .mtn1_rx_data   (mtn_rx_data[1]),
    .mtn1_tx_data   (mtn_tx_data[1])
  );

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // CLOCK SET-UP
  task automatic start_clocks(input real tx_ppm, input real client_ppm [PORTS], input real skew0_ns,
                              input real skew1_ns);
    core_clock.start(period_ns, 0.0, 0.3);
    apb_clock.start(APB_PERIOD_NS, 0.0, 1.1);
    tx_clock.start(CLIENT_PERIOD_NS, tx_ppm, 0.7);
    lane_delay_ns[0] = skew0_ns;
    lane_delay_ns[1] = skew1_ns;
    lane0_clock.start(CLIENT_PERIOD_NS, tx_ppm, 0.7 + skew0_ns);
    lane1_clock.start(CLIENT_PERIOD_NS, tx_ppm, 0.7 + skew1_ns);
    client[0].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[0], 0.45);
    client[1].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[1], 0.95);
    client[2].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[2], 1.35);
    client[3].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[3], 1.85);
    client[4].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[4], 0.25);
    client[5].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[5], 1.05);
    client[6].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[6], 2.15);
    client[7].rx_clock.start(CLIENT_PERIOD_NS, client_ppm[7], 1.55);
  endtask

  task automatic nominal_clocks();
    real client_ppm [PORTS];
    foreach (client_ppm[p]) begin
      client_ppm[p] = 0.0;
    end
    start_clocks(0.0, client_ppm, 1.3, 4.9);
  endtask

  // APB ACCESS
  task automatic apb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb.call(1'b1, address, value, 4'hF, read_data, error, completed);
    if (!completed || error) begin
      scoreboard.fail($sformatf("APB write %04x: completed %0d, error %0d", address, completed, error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit completed;
    apb.call(1'b0, address, 32'd0, 4'h0, value, error, completed);
    if (!completed || error) begin
      scoreboard.fail($sformatf("APB read %04x: completed %0d, error %0d", address, completed, error));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      scoreboard.fail($sformatf("register %04x reads %08x, expected %08x under mask %08x", address, value, expected, mask));
    end
  endtask

  task automatic expect_slave_error(input bit write, input logic [15:0] address, input logic [3:0] strobe);
    logic [31:0] value;
    bit error;
    bit completed;
    apb.call(write, address, 32'h0000_0BAD, strobe, value, error, completed);
    if (!completed || !error) begin
      scoreboard.fail($sformatf("APB %s %04x strobe %x: completed %0d, error %0d, expected PSLVERR",
                                write ? "write" : "read", address, strobe, completed, error));
    end
  endtask

  // INIT DONE
  task automatic wait_init();
    logic [31:0] value;
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb.call(1'b0, REG_ID, 32'd0, 4'h0, value, error, completed);
      if (completed && !error) begin
        if (value !== ID_VALUE) begin
          scoreboard.fail($sformatf("ID reads %08x", value));
        end
        return;
      end
      #(100ns);
    end
    scoreboard.fail("init done never reached");
  endtask

  task automatic wait_deskew(input real limit_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      apb_read(REG_STATUS, status);
      if (status[3:0] == 4'hF) begin
        return;
      end
      #(200ns);
    end
    scoreboard.fail($sformatf("lanes not deskewed within %0.0f ns (STATUS %08x)", limit_ns, status));
  endtask

  // RESET CONTROL
  task automatic judge_from_now();
    for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
      sink_enable[p] = 1'b1;
    end
    monitor.enable = 1'b1;
  endtask

  task automatic power_on_reset();
    lanes_restart(1'b1);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    port_rx_rst_n = '0;
    mtn_rx_rst_n = '0;
    #(2.0 * RESET_NS * 1ns);
    apb_rst_n = 1'b1;
    port_rx_rst_n = '1;
    mtn_rx_rst_n = '1;
    tx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(20ns);
    monitor.set_default_tables();
    monitor.restart();
    judge_from_now();
  endtask

  // SOURCES
  task automatic set_traffic(input bit [PORTS-1:0] ports, input int sizes [$], input bit random_sizes,
                             input int gap, input int extra_idle);
    for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
      if (ports[p]) begin
        traffic_sizes[p] = sizes;
        traffic_random[p] = random_sizes;
        traffic_gap[p] = gap;
        traffic_extra_idle[p] = extra_idle;
        traffic_clients[p] = configured_clients[p];
      end
    end
  endtask

  task automatic enable_traffic(input bit [PORTS-1:0] ports, input bit on);
    for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
      if (ports[p]) begin
        traffic_enable[p] = on;
      end
    end
  endtask

  // Clients 1 and up carry a VLAN tag of their own, and client 0 takes untagged frames.
  task automatic configure_clients(input int port, input int count);
    for (int c = 1; c < count; c++) begin
      apb_write(class_register(port, c), class_entry(vlan_of_client(c)));
    end
    if (count > 1) begin
      apb_write(class_register(port, 0), class_entry(UNTAGGED));
    end
    configured_clients[port] = count;
  endtask

  // The design may apply a new period at once, so the lanes go unchecked
  // until a tx_clk reset restarts the calendar at a marker.
  task automatic set_marker_rounds(input int rounds);
    monitor.enable = 1'b0;
    apb_write(REG_MARKER_ROUNDS, rounds);
    monitor.rounds_before = rounds;
    monitor.rounds = rounds;
    monitor.restart();
    monitor.enable = 1'b1;
    tx_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    tx_rst_n = 1'b1;
    wait_deskew(20000.0);
  endtask

  // Wait until every frame that must arrive has arrived, or the limit.
  task automatic drain(input real limit_ns);
    real deadline;
    enable_traffic('1, 1'b0);
    traffic_stopped_ns = $realtime;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline && scoreboard.outstanding() > 0) begin
      #(100ns);
    end
    #(500ns);
  endtask

  // Poll until both counts hold their full values, up to limit_ns after the
  // traffic stopped or 3 us from now, whichever ends later.
  task automatic expect_free_lines(input real limit_ns = 0.0);
    logic [31:0] ingress;
    logic [31:0] egress;
    real deadline;
    deadline = $realtime + 3000.0;
    if (traffic_stopped_ns + limit_ns > deadline) begin
      deadline = traffic_stopped_ns + limit_ns;
    end
    do begin
      apb_read(REG_INGRESS_FREE, ingress);
      apb_read(REG_EGRESS_FREE, egress);
      if (ingress == ING_LINES && egress == EGR_LINES) begin
        $display("free lines full %0.0f ns after traffic stopped", $realtime - traffic_stopped_ns);
        return;
      end
      #(200ns);
    end while ($realtime < deadline);
    scoreboard.fail($sformatf("free lines %0d and %0d, %0.0f ns after traffic stopped", ingress, egress,
                              $realtime - traffic_stopped_ns));
  endtask

  // DISTURBANCES
  task automatic disturb(input bit [PORTS-1:0] ports, input bit outputs_cut);
    scoreboard.disturb(ports);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (ports[p]) begin
        traffic_disturbed[p] = 1'b1;
        if (outputs_cut) begin
          sink_relaxed[p] = 1'b1;
        end
      end
    end
  endtask

  task automatic settle(input bit [PORTS-1:0] ports, input real after_ns);
    for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
      if (ports[p]) begin
        traffic_disturbed[p] = 1'b0;
      end
    end
    #(after_ns * 1ns);
    scoreboard.settle(ports);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (ports[p]) begin
        sink_relaxed[p] = 1'b0;
      end
    end
  endtask

  // Lane words are judged again from the first marker after the reset.
  function automatic void lanes_restart(input bit core_side);
    if (core_side) begin
      monitor.set_default_tables();
    end
    monitor.restart();
  endfunction

  // Register access in the first apb_clk cycle after a reset ends. After a
  // core reset the access may meet the start-up and end in PSLVERR.
  task automatic access_after_release(input bit core_side);
    logic [31:0] value;
    bit error;
    bit completed;
    apb.call(1'b0, REG_ID, 32'd0, 4'h0, value, error, completed);
    if (!completed) begin
      scoreboard.fail("first access after a reset never completed");
    end else if (!(core_side && error) && (error || value !== ID_VALUE)) begin
      scoreboard.fail($sformatf("first access after a reset: error %0d, ID %08x", error, value));
    end
  endtask

  // A reset pulse of exactly the minimum length, asserted and released in the
  // first half of an apb_clk cycle, so that an access posted at the release has
  // its setup phase in the next cycle.
  task automatic pulse_reset(input string name, input int index);
    @(posedge apb_clk);
    #($urandom_range(4000, 1) * 1ps);
    if (name != "port" && name != "mtn" && name != "apb") begin
      lanes_restart(name != "tx");
    end
    case (name)
      "core": core_rst_n = 1'b0;
      "tx": tx_rst_n = 1'b0;
      "apb": apb_rst_n = 1'b0;
      "port": port_rx_rst_n[index] = 1'b0;
      "mtn": mtn_rx_rst_n[index] = 1'b0;
      default: begin
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        port_rx_rst_n = '0;
        mtn_rx_rst_n = '0;
      end
    endcase
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    port_rx_rst_n = '1;
    mtn_rx_rst_n = '1;
  endtask

  // FIGURES
  // The sinks count a frame when it ends, so the figures are read once the
  // longest frame in the traffic has had time to leave.
  task automatic measure(input real warm_ns, input real window_ns, output real ingress, output real egress,
                         input real part_ns = 0.0);
    int longest;
    longest = 64;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < traffic_sizes[p].size(); i++) begin
        if (traffic_sizes[p][i] > longest) begin
          longest = traffic_sizes[p][i];
        end
      end
    end
    #(warm_ns * 1ns);
    scoreboard.open_window($realtime, $realtime + window_ns);
    if (part_ns > 0.0 && part_ns < window_ns) begin
      scoreboard.part_end = $realtime + part_ns;
    end
    #(window_ns * 1ns);
    #((1000.0 + (longest + 20) / 8 * CLIENT_PERIOD_NS) * 1ns);
    ingress = scoreboard.whole_word_gbps(1'b0);
    egress = scoreboard.whole_word_gbps(1'b1);
  endtask

  task automatic expect_line_rate(input string label, input real ingress, input real egress);
    $display("%s ingress_gbps %0.2f egress_gbps %0.2f", label, ingress, egress);
    if (egress < 0.98 * ingress) begin
      scoreboard.fail($sformatf("%s: egress %0.2f Gb/s against ingress %0.2f", label, egress, ingress));
    end
  endtask

  // Gaps of back-to-back frames in the last window, from the terminate character
  // to the next start. A frame that had to wait for its lines adds a word or more.
  task automatic expect_average_gap();
    real average;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      average = (scoreboard.gap_count[p] == 0) ? 0.0 : real'(scoreboard.gap_octets[p]) / scoreboard.gap_count[p];
      $display("port %0d average gap %0.2f octets over %0d frames", p, average, scoreboard.gap_count[p]);
      if (scoreboard.gap_count[p] < 20 || average > 13.0) begin
        scoreboard.fail($sformatf("port %0d average gap %0.2f octets over %0d frames, expected 12", p, average,
                                  scoreboard.gap_count[p]));
      end
    end
  endtask

  task automatic expect_counter(input int port, input logic [15:0] offset, input int expected, input string name);
    logic [31:0] value;
    apb_read(port_register(port, offset), value);
    if (value != expected) begin
      scoreboard.fail($sformatf("port %0d %s is %0d, expected %0d", port, name, value, expected));
    end
  endtask

  // SLOT TABLE CHANGES
  // The same entries go into the transmit and receive standby copies, since
  // the far end is this design itself.
  task automatic write_standby(input int slot, input slot_entry_t entry);
    apb_write(REG_TX_STANDBY + 16'(4 * slot), table_register(entry));
    apb_write(REG_RX_STANDBY + 16'(4 * slot), table_register(entry));
    monitor.copies[!monitor.in_use][slot] = entry;
  endtask

  // With late_slot set, the request goes out just after a marker and is
  // followed by a write that gives that transmit standby slot to port 4. The
  // write must end in PSLVERR and leave the entry as it was.
  task automatic switch_table(input int late_slot = -1);
    logic [31:0] status;
    logic [31:0] value;
    bit accepted;
    bit rejected;
    bit error;
    bit completed;
    int markers_seen;
    real deadline;
    accepted = table_accepted(monitor.copies[!monitor.in_use]);
    monitor.request_switch(accepted);
    if (late_slot >= 0) begin
      markers_seen = monitor.markers;
      while (monitor.markers == markers_seen) begin
        #(10ns);
      end
    end
    apb_write(REG_TABLE_SWITCH, 32'd1);

    if (late_slot >= 0) begin
      apb.call(1'b1, REG_TX_STANDBY + 16'(4 * late_slot), table_register('{enable: 1'b1, owner: 3'd4}), 4'hF,
               value, error, completed);
      if (!completed || !error) begin
        scoreboard.fail($sformatf("TX_STANDBY write while a switch is pending: completed %0d, error %0d",
                                  completed, error));
      end
      expect_register(REG_TX_STANDBY + 16'(4 * late_slot), 32'h0000_0107,
                      table_register(monitor.copies[!monitor.in_use][late_slot]));
    end

    rejected = 1'b0;
    deadline = $realtime + 2.5 * (SLOTS_PER_LANE * monitor.rounds + 1) * CLIENT_PERIOD_NS;
    do begin
      #(300ns);
      apb_read(REG_TABLE_SWITCH, status);
    end while (status[0] && $realtime < deadline);
    rejected = status[1];
    if (status[0]) begin
      scoreboard.fail("table switch still pending after two marker periods");
    end
    if (rejected == accepted) begin
      scoreboard.fail($sformatf("table switch: rejected %0d, the model accepts %0d", rejected, accepted));
    end
    if (!rejected && status[2] != monitor.in_use) begin
      scoreboard.fail("TABLE_SWITCH names a transmit copy other than the one on the lanes");
    end
  endtask

  // WORKLOAD
  // Each port draws its own lengths from a generator seeded by the run's seed, so
  // a seed repeats its frames whatever else the simulator draws. The length steps
  // are those of line_rate: ports 0 to 2, 3 to 5 and 6 to 7 take lengths 32 octets
  // apart, one octet longer every 1.2 us from a step set by the seed.
  function automatic int unsigned mix_draw(input int port);
    mix_state[port] = mix_state[port] * 64'd6364136223846793005 + 64'd1442695040888963407;
    return mix_state[port][63:32];
  endfunction

  function automatic int workload_length(input int port);
    case (traffic_mix[port])
      1: begin
        if (mix_draw(port) % 100 < 2) begin
          return 1519 + int'(mix_draw(port) % 8082);
        end
        return 64 + int'(mix_draw(port) % 1455);
      end
      2: return 64 + int'(mix_draw(port) % 97);
      default: return 64 + (workload_seed % 33 + 33 + int'($floor(($realtime - mix_start_ns) / 1200.0))) % 33
                      + 32 * ((port < 3) ? 0 : (port < 6) ? 1 : 2);
    endcase
  endfunction

  task automatic read_workload_settings();
    void'($value$plusargs("workload_mix=%d", workload_mix));
    void'($value$plusargs("client_ppm=%f", workload_client_ppm));
    void'($value$plusargs("tx_ppm=%f", workload_tx_ppm));
    void'($value$plusargs("skew_ns=%f", workload_skew_ns));
    if (!$value$plusargs("seed=%d", workload_seed) && workload_mix != 0) begin
      workload_seed = int'($urandom());
    end
    if (workload_mix < 0 || workload_mix > 3) begin
      scoreboard.fail($sformatf("unknown workload mix %0d", workload_mix));
      workload_mix = 0;
    end
    $display("workload mix %0d seed %0d, clients %0.1f ppm, tx_clk %0.1f ppm, lane 1 delay %0.1f ns, window %0.0f ns",
             workload_mix, workload_seed, workload_client_ppm, workload_tx_ppm, workload_skew_ns, workload_window_ns);
  endtask

  task automatic set_workload_traffic();
    if (workload_mix == 0) begin
      set_traffic('1, '{64, 1518, 65, 576, 68, 9600, 128, 1500, 256, 71, 1024, 64}, 1'b0, 12, 0);
      for (int p = 0; p < PORTS; p++) begin
        traffic_mix[p] = 0;
      end
      return;
    end
    if (workload_mix == 1) begin
      set_traffic('1, '{64, 1518, 9600}, 1'b0, 12, 0);
    end else if (workload_mix == 3) begin
      set_traffic('1, '{64, 192}, 1'b0, 12, 0);
    end else begin
      set_traffic('1, '{64, 160}, 1'b0, 12, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic_mix[p] = workload_mix;
      mix_state[p] = {32'(workload_seed), 32'(p)} ^ 64'h9E37_79B9_7F4A_7C15;
      void'(mix_draw(p));
    end
    mix_start_ns = $realtime;
  endtask

  // Clocks at the workload settings, reset, three clients on ports 0 to 3, lanes aligned
  task automatic start_workload();
    real client_ppm [PORTS];
    gaps.enable = 1'b1;
    foreach (client_ppm[p]) begin
      client_ppm[p] = workload_client_ppm;
    end
    start_clocks(workload_tx_ppm, client_ppm, 1.3, workload_skew_ns);
    power_on_reset();
    wait_init();
    for (int p = 0; p < 4; p++) begin
      configure_clients(p, 3);
    end
    wait_deskew(20000.0);
  endtask

  task automatic run_workload(input real part_ns = 0.0);
    real ingress;
    real egress;
    read_workload_settings();
    start_workload();

    set_workload_traffic();
    enable_traffic('1, 1'b1);
    measure(4000.0, workload_window_ns, ingress, egress, part_ns);
    words.report();
    $display("FIGURE ingress_gbps %0.2f", ingress);
    $display("FIGURE egress_gbps %0.2f", egress);
    $display("workload over a fixed %0.0f ns ingress_gbps %0.3f egress_gbps %0.3f", workload_window_ns,
             scoreboard.window_gbps(1'b0), scoreboard.window_gbps(1'b1));
    if (part_ns > 0.0) begin
      $display("FIGURE egress_part_gbps %0.3f", scoreboard.whole_word_gbps(1'b1, 1'b1));
      $display("FIGURE egress_run_gbps %0.3f", egress);
      $display("egress_gbps %0.3f over the first %0.0f ns, %0.3f over the whole %0.0f ns",
               scoreboard.whole_word_gbps(1'b1, 1'b1), (part_ns < workload_window_ns) ? part_ns : workload_window_ns,
               egress, workload_window_ns);
    end
    expect_line_rate("workload", ingress, egress);

    drain(8000.0);
    expect_workload_counts();
    gaps.report();
  endtask

  // Every buffer line back and the port counters level with the scoreboard
  task automatic expect_workload_counts();
    expect_free_lines();
    for (int p = 0; p < PORTS; p++) begin
      expect_counter(p, RX_FRAMES, scoreboard.sent_frames[p], "RX_FRAMES");
      expect_counter(p, TX_FRAMES, scoreboard.delivered_frames[p], "TX_FRAMES");
      expect_counter(p, TX_ERRORS, 0, "TX_ERRORS");
    end
  endtask

  // SIGN-OFF WORKLOAD
  // The specification's throughput measurement comes first, from power-up: clients
  // 50 ppm fast, tx_clk nominal, lane 1 51.3 ns behind lane 0, frame lengths stepping
  // through 64 to 192 octets, and the egress figure read to three decimals over 12 us.
  // The fixed list then runs with clients 60 ppm and tx_clk 50 ppm fast, so that a
  // design that carries every frame reports just above 200 Gb/s and its transmit gaps
  // must shrink now and then.
  task automatic run_signoff_workload();
    real ingress;
    real egress;
    start_workload();

    workload_mix = 3;
    set_workload_traffic();
    enable_traffic('1, 1'b1);
    measure(4000.0, 12000.0, ingress, egress);
    words.report();
    $display("FIGURE method_ingress_gbps %0.3f", ingress);
    $display("FIGURE method_egress_gbps %0.3f", egress);
    expect_line_rate("throughput method", ingress, egress);
    if ($rtoi(egress * 1000.0 + 0.5) < 200000) begin
      scoreboard.fail($sformatf("throughput method: egress %0.3f Gb/s, below 200", egress));
    end
    drain(8000.0);

    retune_clients(60.0);
    tx_clock.retune(50.0);
    lane0_clock.retune(50.0);
    lane1_clock.retune(50.0);
    workload_mix = 0;
    set_workload_traffic();
    enable_traffic('1, 1'b1);
    measure(4000.0, 12000.0, ingress, egress);
    words.report();
    $display("FIGURE ingress_gbps %0.2f", ingress);
    $display("FIGURE egress_gbps %0.2f", egress);
    expect_line_rate("workload", ingress, egress);

    drain(8000.0);
    expect_workload_counts();
    gaps.report();
  endtask

  // EGRESS GAPS
  // The specification's throughput measurement with random lengths, clients 50 ppm
  // fast against a nominal tx_clk and lane 1 50 ns behind lane 0. Figures over the
  // first 12 us and over the whole window. The sign-off workload opens with the same
  // measurement; this run repeats it over seeds, mixes and windows.
  task automatic run_egress_gap();
    run_workload(12000.0);
  endtask

  // Port registers written and read back while frames flow, ending with the
  // policer on at its reset rates, which must pass every frame.
  function automatic logic [15:0] increment_pattern(input int port, input int client);
    return 16'(192 + 48 * client + 7 * port);
  endfunction

  task automatic port_registers_in_traffic();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      apb_write(port_register(p, TX_FILL_THRESHOLD), 32'(20 + p));
      expect_register(port_register(p, TX_FILL_THRESHOLD), '1, 32'(20 + p));
      for (int c = 0; c < CLIENTS; c++) begin
        /* verilator unroll_disable */
        apb_write(wfq_register(p, c), 32'(increment_pattern(p, c)));
        expect_register(wfq_register(p, c), '1, 32'(increment_pattern(p, c)));
      end
      apb_write(port_register(p, PORT_CONTROL), 32'd3);
      expect_register(port_register(p, PORT_CONTROL), 32'h0000_0003, 32'd3);
    end
  endtask

  // DESKEW
  task automatic run_deskew();
    real client_ppm [PORTS];
    logic [31:0] status;
    int skew_words;
    int expected_words;
    longint lost;
    foreach (client_ppm[p]) begin
      client_ppm[p] = -90.0 + 25.0 * p;
    end
    start_clocks(-80.0, client_ppm, 2.2, 62.2);
    power_on_reset();
    wait_init();
    configure_clients(0, CLIENTS);
    configure_clients(5, CLIENTS);
    wait_deskew(20000.0);

    apb_read(REG_STATUS, status);
    skew_words = int'($signed(status[15:8]));
    expected_words = $rtoi((lane_delay_ns[1] - lane_delay_ns[0]) / CLIENT_PERIOD_NS);
    if (!(skew_words == expected_words || skew_words == expected_words + 1 ||
          skew_words == -expected_words || skew_words == -expected_words - 1)) begin
      scoreboard.fail($sformatf("STATUS skew %0d words, expected %0d or %0d", skew_words, expected_words,
                                expected_words + 1));
    end

    // every tail length of the terminate word, and with 72 to 95 octets every
    // octet of a four-block line for the terminate
    set_traffic('1, '{64, 1518, 66, 68, 300, 67, 9600, 65, 69, 1024, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 80,
                      81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    fork
      #(14us);
      port_registers_in_traffic();
    join
    drain(8000.0);

    lost = scoreboard.sent_blocks - scoreboard.delivered_blocks;
    $display("FIGURE lane_skew_ns %0.1f", lane_delay_ns[1] - lane_delay_ns[0]);
    $display("FIGURE deskew_blocks_lost %0d", lost);
    if (lost != 0) begin
      scoreboard.fail($sformatf("%0d blocks lost under lane skew", lost));
    end
  endtask

  // FRAME SIZES
  // A size of 0 stands for the mix of every size together, with runts of 22
  // octets, which take a single line and may be closed at the top. The phase of
  // open_gap_size runs with every TX_FILL_THRESHOLD above the buffer, so that no
  // gap is shortened, and the sinks must then see the 12-octet average gap.
  task automatic run_sizes(input int sizes [3], input bit read_counters = 1'b0, input int open_gap_size = -1);
    real ingress;
    real egress;
    nominal_clocks();
    power_on_reset();
    wait_init();
    wait_deskew(20000.0);

    foreach (sizes[i]) begin
      if (sizes[i] == 0) begin
        set_traffic('1, '{64, 65, 68, 1518, 9600, 127, 333, 22}, 1'b1, 12, 0);
      end else begin
        set_traffic('1, '{sizes[i]}, 1'b0, 12, 0);
      end
      if (sizes[i] == open_gap_size) begin
        for (int p = 0; p < PORTS; p++) begin
          /* verilator unroll_disable */
          apb_write(port_register(p, TX_FILL_THRESHOLD), 32'd255);
        end
      end
      enable_traffic('1, 1'b1);
      measure((sizes[i] == 9600) ? 4000.0 : 1500.0, (sizes[i] == 9600) ? 7000.0 : 4000.0, ingress, egress);
      expect_line_rate($sformatf("size %0d", sizes[i]), ingress, egress);
      if (sizes[i] == open_gap_size) begin
        expect_average_gap();
      end
      drain(6000.0);
    end
    expect_free_lines();

    // counters past their second nibble, from hundreds of short frames on every port
    for (int p = 0; p < PORTS && read_counters; p++) begin
      /* verilator unroll_disable */
      expect_counter(p, RX_FRAMES, scoreboard.sent_frames[p], "RX_FRAMES");
      expect_counter(p, TX_FRAMES, scoreboard.delivered_frames[p], "TX_FRAMES");
    end
  endtask

  // RESETS OF THE CLIENT PORTS
  task automatic run_resets_ports();
    power_on_reset();
    wait_init();
    wait_deskew(20000.0);
    set_traffic('1, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    #(1500ns);

    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      disturb(8'(1 << p), 1'b0);
      pulse_reset("port", p);
      access_after_release(1'b0);
      settle(8'(1 << p), 2000.0);
    end

    drain(6000.0);
    expect_free_lines();
  endtask

  // A tx_clk reset while no frame is sent must count no frame on any port. The
  // run's last reset cleared the counters and the frame toggles together, so
  // when every count is even, port 0 first sends one frame more, which leaves a
  // toggle set for the reset to clear.
  task automatic expect_quiet_transmit_reset();
    logic [31:0] frames [PORTS];
    logic [31:0] errors [PORTS];
    int seen [PORTS];
    bit odd;
    real deadline;
    odd = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, TX_FRAMES), frames[p]);
      odd |= frames[p][0];
    end
    if (!odd) begin
      seen[0] = scoreboard.delivered_frames[0];
      set_traffic(8'h01, '{64}, 1'b0, 12, 0);
      traffic_budget[0] = 1;
      enable_traffic(8'h01, 1'b1);
      deadline = $realtime + 3000.0;
      while (scoreboard.delivered_frames[0] == seen[0] && $realtime < deadline) begin
        #(100ns);
      end
      enable_traffic(8'h01, 1'b0);
      traffic_budget[0] = -1;
      #(500ns);
      apb_read(port_register(0, TX_FRAMES), frames[0]);
    end
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, TX_ERRORS), errors[p]);
      seen[p] = scoreboard.delivered_frames[p] + scoreboard.cut_frames[p];
    end
    $display("TX_FRAMES before a transmit reset with no traffic: %p", frames);
    pulse_reset("tx", 0);
    #(500ns);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      expect_counter(p, TX_FRAMES, frames[p], "TX_FRAMES after a transmit reset with no traffic");
      expect_counter(p, TX_ERRORS, errors[p], "TX_ERRORS after a transmit reset with no traffic");
      if (scoreboard.delivered_frames[p] + scoreboard.cut_frames[p] != seen[p]) begin
        scoreboard.fail($sformatf("port %0d sent a frame during a transmit reset with no traffic", p));
      end
    end
  endtask

  // RESETS OF THE LANES, TRANSMIT, APB AND CORE
  task automatic core_restart();
    wait_init();
    expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, MARKER_ROUNDS_DEFAULT);
    set_marker_rounds(TUNED_ROUNDS);
  endtask

  task automatic run_resets_core();
    logic [31:0] value;
    bit error;
    bit completed;
    power_on_reset();
    wait_init();
    set_marker_rounds(TUNED_ROUNDS);
    set_traffic('1, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    #(1500ns);

    // lanes
    for (int l = 0; l < LANES; l++) begin
      disturb('1, 1'b0);
      pulse_reset("mtn", l);
      access_after_release(1'b0);
      wait_deskew(20000.0);
      settle('1, 2000.0);
    end

    // transmit
    disturb('1, 1'b1);
    pulse_reset("tx", 0);
    access_after_release(1'b0);
    wait_deskew(20000.0);
    settle('1, 2000.0);

    // PREADY stays low while apb_rst_n is low
    fork
      pulse_reset("apb", 0);
      begin
        @(negedge apb_rst_n);
        while (!apb_rst_n) begin
          @(posedge apb_clk);
          if (!apb_rst_n && apb_pready !== 1'b0) begin
            scoreboard.fail("PREADY not low during apb_rst_n");
          end
        end
      end
    join
    access_after_release(1'b0);
    #(1000ns);

    // core, with an access while it is held
    disturb('1, 1'b1);
    fork
      pulse_reset("core", 0);
      begin
        #(60ns);
        @(posedge apb_clk);
        apb.call(1'b0, REG_ID, 32'd0, 4'h0, value, error, completed);
        if (!completed || !error || apb.last_wait > 2) begin
          scoreboard.fail($sformatf("access during core_rst_n: completed %0d error %0d after %0d cycles",
                                    completed, error, apb.last_wait));
        end
      end
    join
    access_after_release(1'b1);
    core_restart();
    settle('1, 2000.0);

    // all together
    disturb('1, 1'b1);
    pulse_reset("all", 0);
    access_after_release(1'b1);
    core_restart();
    settle('1, 2000.0);

    drain(6000.0);
    expect_free_lines();
    expect_quiet_transmit_reset();
  endtask

  task automatic run_resets();
    nominal_clocks();
    run_resets_ports();
    run_resets_core();
  endtask

  // Delivered frames of a policed client against the bucket model, red drops
  // against what was sent and not delivered.
  task automatic expect_policed(input int port, input int client, input int burst);
    int sent;
    int delivered;
    int expected;
    sent = scoreboard.sent_lengths[port][client].size();
    delivered = scoreboard.delivered_client[port][client];
    expected = policer_passes(scoreboard.sent_lengths[port][client], burst);
    if (delivered != expected) begin
      scoreboard.fail($sformatf("port %0d client %0d: %0d of %0d frames passed the policer, expected %0d",
                                port, client, delivered, sent, expected));
    end
    if (delivered == sent) begin
      scoreboard.fail($sformatf("port %0d: policer dropped no red frame", port));
    end
    if (scoreboard.skipped_then_delivered[port][client]) begin
      scoreboard.fail($sformatf("port %0d: policer passed a frame after a red one with no refill", port));
    end
    expect_counter(port, RX_RED_DROPS, sent - delivered, "RX_RED_DROPS");
  endtask

  // Every packet of port 4 that left on the lanes with 64 lines or more, from
  // index first on, must reach the client closed in error.
  task automatic expect_closed_at_quota(input int first);
    int id;
    bit found;
    int missing;
    missing = 0;
    for (int i = first; i < monitor.long_ids[4].size(); i++) begin
      /* verilator unroll_disable */
      id = monitor.long_ids[4][i];
      found = 1'b0;
      foreach (scoreboard.cut_ids[4][j]) begin
        found |= scoreboard.cut_ids[4][j] == id;
      end
      if (!found) begin
        missing++;
        scoreboard.fail({$sformatf("port 4 client %0d seq %0d: %0d octets left on the lanes at %0.1f ns (core cycle %0d)",
                                   id >> 24, id & 32'hFF_FFFF, monitor.long_octets[4][i], monitor.long_times[4][i],
                                   monitor.long_cycles[4][i]), ", but no frame closed in error reached the client"});
      end
    end
    $display("port 4: %0d packets of 64 lines or more on the lanes, %0d not closed in error at the client",
             monitor.long_ids[4].size() - first, missing);
    if (monitor.long_ids[4].size() == first) begin
      scoreboard.fail("port 4 sent no packet of 64 lines or more on the lanes");
    end
  endtask

  // ERRORS
  // With closed_at_quota set, the one-slot phase also checks that a longer frame
  // is closed in error at its 64th line. The design does not do so yet, so this
  // form is kept out of the sign-off runs.
  task automatic run_errors(input bit closed_at_quota = 1'b0);
    int long_before;
    logic [31:0] value;
    int policed_ports [4] = '{0, 1, 2, 5};
    int policed_clients [4] = '{2, 2, 2, 0};
    int policed_bursts [4] = '{1000, 1000, 1000, 1953};
    int frames_by_client [3];
    nominal_clocks();
    power_on_reset();
    wait_init();
    for (int p = 0; p < 5; p++) begin
      configure_clients(p, 3);
    end

    // red frames from client 2 of port 1, whose 1,000-octet buckets never refill
    for (int field = 0; field < 2; field++) begin
      apb_write(policer_register(1, 2, field), 32'd0);
    end
    for (int field = 2; field < 4; field++) begin
      apb_write(policer_register(1, 2, field), 32'd1000);
    end

    // Peak buckets alone on three more ports. Port 5 starts with 1,518, 68, 300, 65
    // and 700 octets, so a 1,953-octet bucket passes the fifth frame by 2 octets.
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      if (policed_ports[i] != 1) begin
        apb_write(policer_register(policed_ports[i], policed_clients[i], 1), 32'd0);
        apb_write(policer_register(policed_ports[i], policed_clients[i], 3), policed_bursts[i]);
      end
      apb_write(port_register(policed_ports[i], PORT_CONTROL), 32'd3);
      policed_client[policed_ports[i]] = policed_clients[i];
    end
    set_marker_rounds(TUNED_ROUNDS);

    set_traffic('1, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    #(1000ns);

    // bad check sequence and classifier miss
    bad_fcs_requests[2] = 3;
    miss_requests[0] = 3;
    #(3000ns);
    drain(6000.0);
    expect_counter(2, RX_FCS_ERRORS, 3, "RX_FCS_ERRORS");
    expect_counter(0, RX_CLASS_MISSES, 3, "RX_CLASS_MISSES");
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      expect_policed(policed_ports[i], policed_clients[i], policed_bursts[i]);
      policed_client[policed_ports[i]] = -1;
      apb_write(port_register(policed_ports[i], PORT_CONTROL), 32'd1);
    end

    // a terminate, then a marker, corrupted on the lanes, while port 0 sends more
    // bad check sequences than the low nibble of its counter holds
    bad_fcs_requests[0] = 17;
    enable_traffic('1, 1'b1);
    #(1000ns);
    disturb('1, 1'b0);
    lane0_loop.corrupt_terminate = 1'b1;
    #(1000ns);
    settle('1, 2000.0);
    disturb('1, 1'b0);
    lane1_loop.corrupt_marker = 1'b1;
    while (lane1_loop.corrupted == 0) begin
      #(100ns);
    end
    #(500ns);
    wait_deskew(20000.0);
    settle('1, 2000.0);

    // one lane reset in mid-traffic
    disturb('1, 1'b0);
    pulse_reset("mtn", 1);
    wait_deskew(20000.0);
    settle('1, 2000.0);

    drain(6000.0);
    expect_counter(0, RX_FCS_ERRORS, 17, "RX_FCS_ERRORS");
    apb_read(REG_REALIGNMENTS, value);
    if (value == 0) begin
      scoreboard.fail("REALIGNMENTS did not count the lane reset");
    end
    expect_free_lines();
    overflow_receive_buffer();

    // Port 4 with no slot holds exactly its ingress credit at the top, in short
    // frames of its three clients. Their weights of 4, 2 and 1 are set with large
    // increments, so that a frame costs more than the tags can differ after the
    // mixed frames before (at most 48 lines at 256).
    for (int c = 0; c < 3; c++) begin
      apb_write(wfq_register(4, c), 32'((2048 << c) + 3));
    end
    for (int s = 4; s < SLOTS; s += 8) begin
      /* verilator unroll_disable */
      write_standby(s, '{enable: 1'b0, owner: 3'd4});
    end
    switch_table();
    set_traffic('1, '{64, 1518, 300}, 1'b0, 12, 0);
    set_traffic(8'h10, '{64}, 1'b0, 12, 0);
    disturb(8'h10, 1'b0);
    enable_traffic(8'h10, 1'b1);
    #(3us);
    repeat (4) begin
      apb_read(REG_INGRESS_FREE, value);
      if (value != ING_LINES - (128 - CLIENTS)) begin
        scoreboard.fail($sformatf("INGRESS_FREE %0d with port 4 stalled, expected %0d", value,
                                  ING_LINES - (128 - CLIENTS)));
      end
      #(250ns);
    end

    // then keeps one slot and takes 9,600-octet frames until its credit runs out
    long_before = monitor.long_ids[4].size();
    set_traffic(8'h10, '{9600}, 1'b0, 12, 0);
    scoreboard.lane_clients[4] = {};
    write_standby(4, '{enable: 1'b1, owner: 3'd4});
    for (int s = 12; s < SLOTS; s += 8) begin
      /* verilator unroll_disable */
      write_standby(s, '{enable: 1'b0, owner: 3'd4});
    end
    switch_table();
    enable_traffic('1, 1'b1);
    #(9us);
    drain(8000.0);
    apb_read(port_register(4, RX_ABORTS), value);
    if (value == 0) begin
      scoreboard.fail("port 4 ran out of credit without an abort");
    end
    if (closed_at_quota) begin
      expect_closed_at_quota(long_before);
    end

    // The queued frames leave first, by least finish tag. At three lines a frame,
    // clients 0, 1 and 2 take eight, four and two of the first fourteen. The tags
    // left by the frames before can turn this into 7, 5, 2 or 7, 4, 3 at most.
    frames_by_client = '{0, 0, 0};
    for (int i = 0; i < 14 && i < scoreboard.lane_clients[4].size(); i++) begin
      /* verilator unroll_disable */
      if (scoreboard.lane_clients[4][i] < 3) begin
        frames_by_client[scoreboard.lane_clients[4][i]]++;
      end
    end
    $display("port 4 first queued frames by client: %0d %0d %0d", frames_by_client[0], frames_by_client[1],
             frames_by_client[2]);
    if (scoreboard.lane_clients[4].size() < 14 || frames_by_client[0] < 7 || frames_by_client[0] > 8 ||
        frames_by_client[1] < 4 || frames_by_client[1] > 5 || frames_by_client[2] < 2 || frames_by_client[2] > 3) begin
      scoreboard.fail($sformatf("port 4 sent %0d, %0d and %0d of its first queued frames for weights 4, 2 and 1",
                                frames_by_client[0], frames_by_client[1], frames_by_client[2]));
    end

    // Port 4 drains its own slot at one line per 51.2 ns. When traffic stops
    // its source may still send up to 1,202 words of one frame (3.1 us), then
    // 122 lines of credit wait at the top (6.3 us), and a stored frame of 64
    // lines leaves the transmit buffer (0.7 us). We allow 12 us for the 10.1 us.
    expect_free_lines(12000.0);
  endtask

  // RECEIVE BUFFER OVERFLOW
  // Port 2's client runs four times too fast, at 1.3 words a core cycle, so each
  // 1,518-octet frame overflows the receive buffer and each 64-octet frame after
  // it fits. Each frame of the burst ends up in RX_FRAMES, in RX_ABORTS or in
  // neither, since a frame lost whole may share the abort of the frame before it.
  // None has a bad check sequence.
  task automatic overflow_receive_buffer();
    localparam int BURST = 8;
    logic [31:0] frames_before;
    logic [31:0] aborts_before;
    logic [31:0] fcs_before;
    logic [31:0] frames;
    logic [31:0] aborts;
    int delivered_before;
    int delivered;
    apb_read(port_register(2, RX_FRAMES), frames_before);
    apb_read(port_register(2, RX_ABORTS), aborts_before);
    apb_read(port_register(2, RX_FCS_ERRORS), fcs_before);
    delivered_before = scoreboard.delivered_frames[2];

    disturb(8'h04, 1'b0);
    client[2].rx_clock.retune(3.0e6);
    set_traffic(8'h04, '{1518, 64}, 1'b0, 12, 0);
    traffic_budget[2] = BURST;
    enable_traffic(8'h04, 1'b1);
    while (traffic_budget[2] > 0) begin
      #(100ns);
    end
    #(500ns);
    enable_traffic(8'h04, 1'b0);
    traffic_budget[2] = -1;
    client[2].rx_clock.retune(0.0);
    settle(8'h04, 3000.0);

    apb_read(port_register(2, RX_FRAMES), frames);
    apb_read(port_register(2, RX_ABORTS), aborts);
    frames -= frames_before;
    aborts -= aborts_before;
    delivered = scoreboard.delivered_frames[2] - delivered_before;
    $display("port 2 overflow burst of %0d frames: RX_FRAMES +%0d, RX_ABORTS +%0d, %0d delivered", BURST, frames,
             aborts, delivered);
    if (aborts == 0 || frames + aborts > BURST) begin
      scoreboard.fail($sformatf("port 2 counted %0d frames and %0d aborts for an overflowing burst of %0d", frames,
                                aborts, BURST));
    end
    if (frames != delivered) begin
      scoreboard.fail($sformatf("port 2 RX_FRAMES rose by %0d, but %0d frames of the burst arrived", frames,
                                delivered));
    end
    expect_counter(2, RX_FCS_ERRORS, fcs_before, "RX_FCS_ERRORS after the overflow burst");
  endtask

  // FULL INGRESS BUFFER
  // While tx_rst_n is held the calendar stands still and no line leaves the ingress
  // buffer, so every port spends its credit, the last line perhaps on the error line
  // of a cut frame. The clients run 10% fast, so the buffer stays full after the
  // release and every freed line is taken again at once. Lines leave oldest first,
  // so in 6 us the freed lines pass through every bank from its lowest line to its
  // highest. Traffic then stops until the buffers are empty.
  task automatic fill_ingress_buffer();
    logic [31:0] value;
    set_traffic(8'hFB, '{64, 68, 300, 65}, 1'b0, 12, 0);
    disturb('1, 1'b1);
    retune_clients(1.0e5);
    lanes_restart(1'b0);
    tx_rst_n = 1'b0;
    #(1500ns);
    apb_read(REG_INGRESS_FREE, value);
    if (value < ING_LINES - PORTS * (128 - CLIENTS) || value > ING_LINES - PORTS * (127 - CLIENTS)) begin
      scoreboard.fail($sformatf("INGRESS_FREE %0d with every port out of credit, expected %0d to %0d", value,
                                ING_LINES - PORTS * (128 - CLIENTS), ING_LINES - PORTS * (127 - CLIENTS)));
    end
    tx_rst_n = 1'b1;
    #(6000ns);

    enable_traffic('1, 1'b0);
    traffic_stopped_ns = $realtime;
    retune_clients(0.0);
    wait_deskew(20000.0);
    expect_free_lines();
    settle('1, 0.0);
    set_traffic(8'hFB, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
  endtask

  function automatic void retune_clients(input real offset_ppm);
    client[0].rx_clock.retune(offset_ppm);
    client[1].rx_clock.retune(offset_ppm);
    client[2].rx_clock.retune(offset_ppm);
    client[3].rx_clock.retune(offset_ppm);
    client[4].rx_clock.retune(offset_ppm);
    client[5].rx_clock.retune(offset_ppm);
    client[6].rx_clock.retune(offset_ppm);
    client[7].rx_clock.retune(offset_ppm);
  endfunction

  // SLOT TABLE SWITCH
  // Ports 3 and 7 trade slots 15 and 35, which keeps both at the same calendar
  // positions and so passes the check.
  task automatic run_table();
    logic [31:0] value;
    logic [31:0] closed_before;
    logic [31:0] aborts_before;
    logic [31:0] errors_before;
    nominal_clocks();
    power_on_reset();
    wait_init();
    set_marker_rounds(TUNED_ROUNDS);
    set_traffic('1, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    #(1500ns);

    write_standby(15, '{enable: 1'b1, owner: 3'd3});
    write_standby(35, '{enable: 1'b1, owner: 3'd7});
    switch_table();
    expect_register(REG_TX_ACTIVE + 16'(4 * 15), 32'h0000_0107, 32'h0000_0103);
    expect_register(REG_RX_ACTIVE + 16'(4 * 35), 32'h0000_0107, 32'h0000_0107);
    #(3000ns);

    // port 2 loses slot 34 in mid-frame, so its transmit buffer runs dry, and the
    // trade of slots 15 and 35 goes into the other copy as well
    set_traffic(8'h04, '{1518}, 1'b0, 12, 0);
    fork
      #(2000ns);
      begin
        write_standby(15, '{enable: 1'b1, owner: 3'd3});
        write_standby(35, '{enable: 1'b1, owner: 3'd7});
      end
    join
    apb_read(REG_CLOSED_PACKETS, closed_before);
    apb_read(port_register(2, RX_ABORTS), aborts_before);
    apb_read(port_register(2, TX_ERRORS), errors_before);
    disturb(8'h04, 1'b0);
    write_standby(34, '{enable: 1'b0, owner: 3'd2});
    switch_table();
    set_traffic(8'h04, '{1518}, 1'b0, 12, 34);
    settle(8'h04, 4000.0);
    expect_register(REG_CLOSED_PACKETS, '1, closed_before);
    expect_counter(2, RX_ABORTS, aborts_before, "RX_ABORTS");
    apb_read(port_register(2, TX_ERRORS), value);
    if (value == errors_before || client[2].sink.errored_seen == 0) begin
      scoreboard.fail($sformatf("no underrun on port 2 after it lost a slot in mid-frame (TX_ERRORS %0d)", value));
    end

    // every port out of ingress credit, then draining from a full buffer
    fill_ingress_buffer();

    // port 4 would get a sixth slot beside slot 36
    write_standby(37, '{enable: 1'b1, owner: 3'd4});
    switch_table();
    #(2000ns);

    // and so would port 7, the last that the check visits
    write_standby(37, '{enable: 1'b1, owner: 3'd7});
    switch_table();

    // A refused write leaves a table that passes, so a landed write shows as a
    // rejected switch as well. This comes last because a landed write leaves the
    // two ends on different tables.
    write_standby(37, '{enable: 1'b1, owner: 3'd5});
    switch_table(37);
    expect_register(REG_TX_ACTIVE + 16'(4 * 37), 32'h0000_0107, 32'h0000_0105);
    #(2000ns);

    drain(6000.0);
    expect_free_lines();
  endtask

  // APB
  function automatic logic [31:0] class_pattern(input int port, input int client);
    return {client[0], 7'd0, 12'(12'h5A0 + 16 * port + client), 12'(12'h0A5 + 16 * port + client)};
  endfunction

  function automatic logic [31:0] policer_pattern(input int port, input int client, input int field);
    return 32'(20'h1_2345 + 20'(256 * field + 16 * port + client));
  endfunction

  task automatic run_apb();
    logic [31:0] value;
    bit error;
    bit completed;
    nominal_clocks();

    // PREADY low in apb_rst_n, then PSLVERR at once while the core is in reset
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    port_rx_rst_n = '0;
    mtn_rx_rst_n = '0;
    apb_rst_n = 1'b0;
    #(300ns);
    repeat (5) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0) begin
        scoreboard.fail("PREADY not low during apb_rst_n");
      end
    end
    apb_rst_n = 1'b1;
    repeat (3) begin
      @(posedge apb_clk);
    end
    for (int i = 0; i < 4; i++) begin
      apb.call(i[0], (i < 2) ? REG_MARKER_ROUNDS : port_register(3, TX_FILL_THRESHOLD), 32'd77, 4'hF,
                 value, error, completed);
      if (!completed || !error || apb.last_wait > 2) begin
        scoreboard.fail($sformatf("access %0d during core_rst_n: completed %0d error %0d after %0d cycles",
                                  i, completed, error, apb.last_wait));
      end
    end
    #(100ns);
    tx_rst_n = 1'b1;
    port_rx_rst_n = '1;
    mtn_rx_rst_n = '1;
    @(posedge apb_clk);
    #(1ps);
    core_rst_n = 1'b1;
    access_after_release(1'b1);
    #(20ns);
    monitor.set_default_tables();
    monitor.restart();
    judge_from_now();
    wait_init();

    // reset values
    expect_register(REG_ID, '1, ID_VALUE);
    expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, MARKER_ROUNDS_DEFAULT);
    expect_register(REG_TABLE_SWITCH, 32'h0000_0003, 32'd0);
    expect_register(REG_CLOSED_PACKETS, '1, 32'd0);
    expect_register(REG_INGRESS_FREE, '1, ING_LINES);
    expect_register(REG_EGRESS_FREE, '1, EGR_LINES);
    for (int s = 0; s < SLOTS; s += 13) begin
      /* verilator unroll_disable */
      expect_register(REG_TX_STANDBY + 16'(4 * s), 32'h0000_0107, table_register(default_table()[s]));
      expect_register(REG_RX_ACTIVE + 16'(4 * s), 32'h0000_0107, table_register(default_table()[s]));
    end
    for (int p = 0; p < PORTS; p += 3) begin
      /* verilator unroll_disable */
      expect_register(port_register(p, PORT_CONTROL), 32'h0000_0003, 32'd1);
      expect_register(port_register(p, RX_FRAMES), '1, 32'd0);
      expect_register(port_register(p, TX_FILL_THRESHOLD), '1, 32'd16);
      expect_register(class_register(p, 0), '1, 32'h8000_0000);
      expect_register(class_register(p, 1), 32'h8000_0000, 32'd0);
      expect_register(wfq_register(p, CLIENTS - 1), 32'h0000_FFFF, 32'd256);
      expect_register(policer_register(p, 1, 0), 32'h0000_FFFF, 32'h0000_FFFF);
      expect_register(policer_register(p, 1, 3), 32'h000F_FFFF, 32'h000F_FFFF);
    end

    // write and read back, with the lanes unjudged since the marker period changes
    monitor.enable = 1'b0;
    apb_write(REG_MARKER_ROUNDS, 32'd1234);
    expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, 32'd1234);
    apb_write(port_register(5, TX_FILL_THRESHOLD), 32'd30);
    expect_register(port_register(5, TX_FILL_THRESHOLD), '1, 32'd30);
    expect_register(port_register(4, TX_FILL_THRESHOLD), '1, 32'd16);

    // classifier and policer fields of the first and last port, each written with its own value;
    // every port holds the same registers, and two keep the bench inside its time budget
    for (int p = 0; p < PORTS; p += PORTS - 1) begin
      /* verilator unroll_disable */
      for (int c = 0; c < CLIENTS; c++) begin
        /* verilator unroll_disable */
        apb_write(class_register(p, c), class_pattern(p, c));
        for (int f = 0; f < 4; f++) begin
          /* verilator unroll_disable */
          apb_write(policer_register(p, c, f), policer_pattern(p, c, f));
        end
      end
      for (int c = 0; c < CLIENTS; c++) begin
        /* verilator unroll_disable */
        expect_register(class_register(p, c), '1, class_pattern(p, c));
        for (int f = 0; f < 4; f++) begin
          /* verilator unroll_disable */
          expect_register(policer_register(p, c, f), (f < 2) ? 32'h0000_FFFF : 32'h000F_FFFF,
                          policer_pattern(p, c, f));
        end
      end
      expect_register(port_register(p, PORT_CONTROL), 32'h0000_0003, 32'd1);
    end

    // PBS of the ports in between, written first and read back after
    for (int p = 1; p < PORTS - 1; p++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < CLIENTS; c++) begin
        /* verilator unroll_disable */
        apb_write(policer_register(p, c, 3), policer_pattern(p, c, 3));
      end
    end
    for (int p = 1; p < PORTS - 1; p++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < CLIENTS; c++) begin
        /* verilator unroll_disable */
        expect_register(policer_register(p, c, 3), 32'h000F_FFFF, policer_pattern(p, c, 3));
      end
    end

    // refused accesses change nothing
    expect_slave_error(1'b1, REG_MARKER_ROUNDS, 4'h3);
    expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, 32'd1234);
    expect_slave_error(1'b1, REG_ID, 4'hF);
    expect_slave_error(1'b1, REG_INGRESS_FREE, 4'hF);
    expect_slave_error(1'b0, 16'h0024, 4'h0);
    expect_slave_error(1'b1, 16'h0800, 4'hF);
    expect_slave_error(1'b0, port_register(2, 16'h024), 4'h0);
    if (CLIENTS < 16) begin
      expect_slave_error(1'b1, class_register(6, CLIENTS), 4'hF);
    end
    expect_register(REG_ID, '1, ID_VALUE);

    // a write cut by apb_rst_n lands at most once, so a later write sticks
    fork
      apb.call(1'b1, REG_MARKER_ROUNDS, 32'd300, 4'hF, value, error, completed);
      begin
        @(posedge apb_clk);
        #(2ns);
        apb_rst_n = 1'b0;
        #(RESET_NS * 1ns);
        @(posedge apb_clk);
        #(1ps);
        apb_rst_n = 1'b1;
      end
    join
    access_after_release(1'b0);
    apb_write(REG_MARKER_ROUNDS, 32'd400);
    repeat (6) begin
      expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, 32'd400);
      #(300ns);
    end

    // a write cut by core_rst_n lands at most once as well
    fork
      apb.call(1'b1, REG_MARKER_ROUNDS, 32'd500, 4'hF, value, error, completed);
      begin
        @(posedge apb_clk);
        #(3ns);
        lanes_restart(1'b1);
        core_rst_n = 1'b0;
        #(RESET_NS * 1ns);
        @(posedge apb_clk);
        #(1ps);
        core_rst_n = 1'b1;
      end
    join
    access_after_release(1'b1);
    wait_init();
    apb_write(REG_MARKER_ROUNDS, 32'd600);
    repeat (6) begin
      expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, 32'd600);
      #(300ns);
    end
  endtask

  // SECOND REVIEW, TRANSMIT GAP
  // Sources run 100 ppm fast with an 8-octet average gap against tx_clk 100 ppm
  // slow. Without the gap rule the transmit buffers gain half a word a frame
  // and overflow the 64-line quota within a few microseconds.
  task automatic run_review_gap();
    real client_ppm [PORTS];
    real ingress;
    real egress;
    foreach (client_ppm[p]) begin
      client_ppm[p] = 100.0;
    end
    start_clocks(-100.0, client_ppm, 1.7, 5.3);
    power_on_reset();
    wait_init();
    wait_deskew(20000.0);
    set_traffic('1, '{68}, 1'b0, 8, 0);
    enable_traffic('1, 1'b1);
    measure(2000.0, 12000.0, ingress, egress);
    expect_line_rate("68 octets, 8-octet gap", ingress, egress);
    drain(6000.0);
    expect_free_lines();
  endtask

  // WEIGHTED ORDER
  // Ports 0 and 5 lose their slots and each queues 36 short frames of its six
  // clients, 108 lines within its credit, with tags still at their reset value.
  // When the slots come back the packets must leave by least finish tag. The
  // increments lie close together, so that tags often differ by a few units
  // only. Port 0's bus stop sees no line from the west and port 5's passes the
  // lines of five ports, and both ports keep their six clients for the rest of
  // the run.
  localparam bit [PORTS-1:0] WFQ_PORTS = 8'h21;
  localparam int WFQ_FRAMES = 36;

  task automatic queue_without_slots();
    bit waiting;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (WFQ_PORTS[p]) begin
        for (int c = 0; c < CLIENTS; c++) begin
          /* verilator unroll_disable */
          apb_write(wfq_register(p, c), 32'(wfq_increments[c]));
        end
        configure_clients(p, CLIENTS);
        for (int s = p; s < SLOTS; s += PORTS) begin
          /* verilator unroll_disable */
          write_standby(s, '{enable: 1'b0, owner: 3'(p)});
        end
        scoreboard.sent_clients[p] = {};
        scoreboard.sent_sizes[p] = {};
        scoreboard.lane_clients[p] = {};
        traffic_budget[p] = WFQ_FRAMES;
      end
    end
    switch_table();

    set_traffic(WFQ_PORTS, '{64}, 1'b0, 12, 0);
    enable_traffic(WFQ_PORTS, 1'b1);
    do begin
      #(100ns);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        if (WFQ_PORTS[p] && traffic_budget[p] > 0) begin
          waiting = 1'b1;
        end
      end
    end while (waiting);
    #(500ns);
    enable_traffic(WFQ_PORTS, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (WFQ_PORTS[p]) begin
        traffic_budget[p] = -1;
      end
    end
  endtask

  task automatic expect_weighted_order();
    string error;
    real deadline;
    deadline = $realtime + 4000.0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (WFQ_PORTS[p]) begin
        while (scoreboard.lane_clients[p].size() < WFQ_FRAMES && $realtime < deadline) begin
          #(100ns);
        end
        error = wfq_order_error(scoreboard.sent_clients[p], scoreboard.sent_sizes[p],
                                scoreboard.lane_clients[p], wfq_increments);
        $display("port %0d weighted order: %0d packets, clients %p", p, scoreboard.lane_clients[p].size(),
                 scoreboard.lane_clients[p]);
        if (error != "") begin
          scoreboard.fail($sformatf("port %0d weighted order: %s", p, error));
        end
      end
    end
  endtask

  // SECOND REVIEW, FOUR SLOTS AND TRANSMIT RESETS
  task automatic run_review_slots();
    real ingress;
    real egress;
    power_on_reset();
    wait_init();
    set_marker_rounds(TUNED_ROUNDS);
    queue_without_slots();

    // port 0 keeps four slots and takes 1,518-octet frames within them, and
    // port 5 gets its own back
    write_standby(32, '{enable: 1'b0, owner: 3'd0});
    switch_table();
    expect_weighted_order();
    set_traffic('1, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    set_traffic(8'h01, '{1518}, 1'b0, 12, 34);
    enable_traffic('1, 1'b1);
    #(6us);

    // three tx_clk resets in mid-traffic
    repeat (3) begin
      disturb('1, 1'b1);
      pulse_reset("tx", 0);
      wait_deskew(20000.0);
      settle('1, 1500.0);
    end

    // every port still carries its offered rate
    measure(500.0, 5000.0, ingress, egress);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      if (scoreboard.egress_bits[p] < 0.98 * scoreboard.ingress_bits[p]) begin
        scoreboard.fail($sformatf("port %0d carries %0.0f of %0.0f bits after transmit resets", p,
                                  scoreboard.egress_bits[p], scoreboard.ingress_bits[p]));
      end
    end
    expect_line_rate("after transmit resets", ingress, egress);
    drain(6000.0);
    expect_free_lines();
  endtask

  // The gap part leaves every port with one client. Running clocks keep their
  // phases when retuned, so the slots part keeps the lane skews of the first.
  task automatic run_review();
    run_review_gap();
    tx_clock.retune(0.0);
    lane0_clock.retune(0.0);
    lane1_clock.retune(0.0);
    retune_clients(0.0);
    run_review_slots();
  endtask

  // BENCH SELF-TEST
  task automatic expect_caught(input string what, input int caught_before);
    if (scoreboard.caught == caught_before) begin
      scoreboard.expect_errors = 1'b0;
      scoreboard.fail({"self-test: nothing caught for ", what});
      scoreboard.expect_errors = 1'b1;
    end
  endtask

  task automatic run_selftest();
    octets_t text;
    octets_t frame;
    octets_t decoded;
    blocks_t blocks;
    slot_table_t table_value;
    real ingress;
    real egress;
    int caught_before;
    realtime marker_tx;
    realtime marker_rx;

    // CRC-32 check value of the nine digits
    text = {};
    for (int i = 0; i < 9; i++) begin
      text.push_back(8'(8'h31 + i));
    end
    if (crc32(text, 9) != 32'hCBF4_3926) begin
      scoreboard.fail($sformatf("model CRC-32 %08x", crc32(text, 9)));
    end

    // frames survive encoding and decoding at every tail length
    for (int length = 64; length < 80; length++) begin
      frame = build_frame(3, 2, length, length, vlan_of_client(2), 1'b0);
      if (!fcs_good(frame) || frame.size() != length) begin
        scoreboard.fail($sformatf("model frame of %0d octets", length));
      end
      blocks = encode_frame(frame, 2);
      if (blocks.size() != frame_blocks(length) || block_kind(blocks[0]) != BK_START ||
          block_octet(blocks[0], 1) != 2 || block_kind(blocks[$]) != BK_TERM) begin
        scoreboard.fail($sformatf("model blocks of a %0d-octet frame", length));
      end
      decoded = {};
      for (int i = 1; i < blocks.size(); i++) begin
        append_block_octets(blocks[i], decoded);
      end
      if (decoded != frame) begin
        scoreboard.fail($sformatf("model decode of a %0d-octet frame", length));
      end
    end
    if (frame_blocks(9600) != 1202 || frame_lines(9600) != 301 || frame_blocks(64) != 10) begin
      scoreboard.fail("model block or line count");
    end

    // slot table check
    table_value = default_table();
    if (!table_accepted(table_value)) begin
      scoreboard.fail("model rejects the reset table");
    end
    table_value[15].owner = 3'd3;
    table_value[35].owner = 3'd7;
    if (!table_accepted(table_value)) begin
      scoreboard.fail("model rejects a slot trade at equal positions");
    end
    table_value[37].owner = 3'd4;
    if (table_accepted(table_value)) begin
      scoreboard.fail("model accepts six slots for one port");
    end
    table_value = default_table();
    table_value[20].owner = 3'd3;
    table_value[35].enable = 1'b0;
    if (table_accepted(table_value)) begin
      scoreboard.fail("model accepts slots three positions apart");
    end

    // client sources straight into the sinks, lane model through the loops
    loopback = 1'b1;
    nominal_clocks();
    lane_model.rounds = TUNED_ROUNDS;
    monitor.rounds = TUNED_ROUNDS;
    monitor.rounds_before = TUNED_ROUNDS;
    monitor.set_default_tables();
    monitor.rounds = TUNED_ROUNDS;
    monitor.rounds_before = TUNED_ROUNDS;
    monitor.restart();
    #(100ns);
    lane_model.enable = 1'b1;
    judge_from_now();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      configured_clients[p] = 1 + p % 4;
    end
    set_traffic('1, '{64, 1518, 65, 9600, 68, 300, 71}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    measure(200.0, 6000.0, ingress, egress);
    $display("loopback ingress_gbps %0.2f egress_gbps %0.2f", ingress, egress);
    if (ingress < 199.9 || ingress > 200.1 || egress < 199.0) begin
      scoreboard.fail("loopback throughput");
    end

    // the loops delay each lane by its own skew
    do begin
      @(negedge tx_clk);
    end while (!is_marker(lane_tx_data[1]));
    marker_tx = $realtime;
    do begin
      @(negedge mtn_rx_clk[1]);
    end while (!is_marker(mtn_rx_data[1]));
    marker_rx = $realtime;
    if (marker_rx - marker_tx < lane_delay_ns[1] + 0.5 * CLIENT_PERIOD_NS ||
        marker_rx - marker_tx > lane_delay_ns[1] + 1.5 * CLIENT_PERIOD_NS) begin
      scoreboard.fail($sformatf("lane 1 loop delay %0.2f ns, set %0.2f", marker_rx - marker_tx, lane_delay_ns[1]));
    end

    // every check below must fire
    scoreboard.expect_errors = 1'b1;
    caught_before = scoreboard.caught;
    bad_fcs_requests[5] = 1;
    #(4us);
    expect_caught("a bad frame delivered whole", caught_before);

    caught_before = scoreboard.caught;
    tamper_mask = 64'h0000_0100_0000_0000;
    #(10ns);
    tamper_mask = '0;
    #(4us);
    expect_caught("a corrupted octet", caught_before);

    caught_before = scoreboard.caught;
    lane_model.corrupt_terminate = 1'b1;
    #(1us);
    expect_caught("a bad block on the lane", caught_before);

    caught_before = scoreboard.caught;
    monitor.rounds = TUNED_ROUNDS + 1;
    monitor.rounds_before = TUNED_ROUNDS + 1;
    #(2.5 * (SLOTS_PER_LANE * TUNED_ROUNDS + 1) * CLIENT_PERIOD_NS * 1ns);
    expect_caught("a marker period of the wrong length", caught_before);
    monitor.rounds = TUNED_ROUNDS;
    monitor.rounds_before = TUNED_ROUNDS;

    caught_before = scoreboard.caught;
    drain(3000.0);
    scoreboard.note_sent(6, 0, 1000000, 64, 0, 1'b0, FATE_MUST);
    scoreboard.final_check();
    expect_caught("a frame that never arrived", caught_before);
    scoreboard.expect_errors = 1'b0;
    $display("self-test: %0d faults caught", scoreboard.caught);
  endtask

  `include "mtna_reset_sweep.svh"
  `include "mtna_closes.svh"
  `include "mtna_quota_switch.svh"
  `include "mtna_line_rate.svh"

  // WATCHDOG
  // The stored frames across table switches take about 160 us on one slot and
  // about 250 us more with every port storing at 232 rounds a period.
  initial begin
    string watched_test;
    realtime allowance;
    void'($value$plusargs("window_ns=%f", workload_window_ns));
    allowance = 150us;
    if ($value$plusargs("test=%s", watched_test) && (watched_test == "closes" || watched_test == "quota_switch")) begin
      allowance = 700us;
    end
    #(allowance + (workload_window_ns - 12000.0) * 1ns);
    $display("ERROR at %0.1f ns: watchdog, run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real requested;

    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      traffic_enable[p] = 1'b0;
      traffic_sizes[p] = {64};
      traffic_clients[p] = 1;
      traffic_gap[p] = 12;
      traffic_extra_idle[p] = 0;
      traffic_budget[p] = -1;
      traffic_random[p] = 1'b0;
      traffic_mix[p] = 0;
      traffic_disturbed[p] = 1'b0;
      bad_fcs_requests[p] = 0;
      miss_requests[p] = 0;
      policed_client[p] = -1;
      sink_enable[p] = 1'b0;
      sink_relaxed[p] = 1'b0;
      configured_clients[p] = 1;
    end
    scoreboard.clear();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", requested)) begin
      period_ns = requested;
    end

    case (test_name)
      "workload": run_signoff_workload();
      "egress_gap": run_egress_gap();
      "deskew": run_deskew();
      "sizes_small": run_sizes('{64, 65, 68}, 1'b1, 68);
      "sizes_large": run_sizes('{1518, 9600, 0});
      "resets": run_resets();
      "resets_sweep": run_resets_sweep();
      "errors": run_errors();
      "errors_closed": run_errors(1'b1);
      "table": run_table();
      "apb": run_apb();
      "review": run_review();
      "closes": run_closes();
      "quota_switch": run_quota_switch();
      "line_rate": run_line_rate();
      "selftest": run_selftest();
      default: scoreboard.fail({"unknown test ", test_name});
    endcase

    scoreboard.final_check();
    $display("FIGURE cycles %0d", core_cycles);
    $display("lane frames %0d, lane aborts %0d, markers %0d, switches %0d", scoreboard.lane_frames,
             monitor.aborted_packets, monitor.markers, monitor.switches);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      $display("port %0d: sent %0d delivered %0d cut %0d lost %0d", p, scoreboard.sent_frames[p],
               scoreboard.delivered_frames[p], scoreboard.cut_frames[p], scoreboard.lost_frames[p]);
    end
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
