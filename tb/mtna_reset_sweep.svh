  // RESET SWEEPS
  localparam real LAST_CLOCK_START_NS = 2.15;   // first edge of port 6's clock
  localparam real APB_FIRST_EDGE_NS = 1.1;
  localparam int  LANE_POINTS = 5;
  localparam int  CROSSING_POINTS = 6;
  localparam int  TUNED_MARKER_WORDS = SLOTS_PER_LANE * TUNED_ROUNDS + 1;

  function automatic real apb_phase(input real time_ns);
    real since_edge;
    since_edge = time_ns - APB_FIRST_EDGE_NS;
    return since_edge - APB_PERIOD_NS * $floor(since_edge / APB_PERIOD_NS);
  endfunction

  // The simulator cannot wait on an edge of a clock picked by a variable index,
  // so these wait on the whole clock vector.
  task automatic port_clock_rise(input int port);
    logic previous;
    do begin
      previous = port_rx_clk[port];
      @(port_rx_clk);
    end while (previous || !port_rx_clk[port]);
  endtask

  task automatic lane_clock_rise(input int lane);
    logic previous;
    do begin
      previous = mtn_rx_clk[lane];
      @(mtn_rx_clk);
    end while (previous || !mtn_rx_clk[lane]);
  endtask

  // Every reset is low from time zero. All are released together once the
  // slowest clock to start has run for the minimum length.
  task automatic random_start_reset();
    #((LAST_CLOCK_START_NS + RESET_NS) * 1ns);
    apb_rst_n = 1'b1;
    port_rx_rst_n = '1;
    mtn_rx_rst_n = '1;
    tx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    access_after_release(1'b1);
    #(20ns);
    monitor.set_default_tables();
    monitor.restart();
    judge_from_now();
  endtask

  task automatic expect_start_values();
    expect_register(REG_ID, '1, ID_VALUE);
    expect_register(REG_MARKER_ROUNDS, 32'h0000_FFFF, MARKER_ROUNDS_DEFAULT);
    expect_register(REG_TABLE_SWITCH, 32'h0000_0003, 32'd0);
    expect_register(REG_REALIGNMENTS, '1, 32'd0);
    expect_register(REG_CLOSED_PACKETS, '1, 32'd0);
    expect_register(REG_INGRESS_FREE, '1, ING_LINES);
    expect_register(REG_EGRESS_FREE, '1, EGR_LINES);
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      expect_register(port_register(p, RX_FRAMES), '1, 32'd0);
      expect_register(port_register(p, TX_FRAMES), '1, 32'd0);
      expect_register(port_register(p, TX_FILL_THRESHOLD), '1, 32'd16);
      expect_register(class_register(p, 0), '1, 32'h8000_0000);
    end
  endtask

  // APB WRITE HANDSHAKE
  // Point k asserts the reset in the k-th apb_clk cycle of a write, counted from
  // the cycle whose edge samples the setup phase, and one core cycle later in
  // that cycle than the point before. The reset stays inside the first half of
  // the cycle, so the access after it has its setup phase in the next cycle.
  task automatic sweep_apb_write(input bit core_side);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit completed;
    int points;
    real offset_ns;
    real finished_ns;
    real released_ns;

    address = port_register(6, TX_FILL_THRESHOLD);
    apb_write(address, 32'd20);
    points = apb.last_wait + 4;
    $display("%s reset swept over %0d apb_clk cycles of a write", core_side ? "core" : "apb", points);

    for (int k = 0; k < points; k++) begin
      /* verilator unroll_disable */
      written = 32'(17 + k % 12);
      offset_ns = 0.05 + k * period_ns;
      offset_ns = k * APB_PERIOD_NS + offset_ns - 4.8 * $floor(offset_ns / 4.8);
      @(posedge apb_clk);
      fork
        begin
          #(1ps);
          apb.call(1'b1, address, written, 4'hF, value, error, completed);
          finished_ns = $realtime;
        end
        begin
          #(offset_ns * 1ns);
          if (core_side) begin
            lanes_restart(1'b1);
            core_rst_n = 1'b0;
          end else begin
            apb_rst_n = 1'b0;
          end
          #(RESET_NS * 1ns);
          released_ns = $realtime;
          core_rst_n = 1'b1;
          apb_rst_n = 1'b1;
        end
      join

      if (!completed || (error && !core_side)) begin
        scoreboard.fail($sformatf("write cut by the %s reset at point %0d: completed %0d, error %0d",
                                  core_side ? "core" : "apb", k, completed, error));
      end
      if (finished_ns < released_ns) begin
        access_after_release(core_side);
      end

      // a cut write lands at most once, so neither it nor its request comes back later
      if (core_side) begin
        wait_init();
        expect_register(address, '1, 32'd16);
        #(200ns);
        expect_register(address, '1, 32'd16);
      end else begin
        expect_register(address, '1, written);
        apb_write(address, written - 32'd16);
        #(200ns);
        expect_register(address, '1, written - 32'd16);
      end
    end
  endtask

  // CLIENT WORDS AFTER A PORT RESET
  // The source is enabled between the two falling edges before the release, so
  // its start word is captured on the first rising edge after it. That frame
  // may be dropped, and every later one must arrive.
  task automatic client_frame_after_release(input int port);
    real release_ns;
    port_clock_rise(port);
    release_ns = $realtime + 79.0 * CLIENT_PERIOD_NS + 0.05;
    #((release_ns - RESET_NS - $realtime) * 1ns);
    port_rx_rst_n[port] = 1'b0;
    #((RESET_NS - CLIENT_PERIOD_NS) * 1ns);
    traffic_disturbed[port] = 1'b1;
    traffic_enable[port] = 1'b1;
    #(CLIENT_PERIOD_NS * 1ns);
    port_rx_rst_n[port] = 1'b1;
    traffic_disturbed[port] = 1'b0;
    port_clock_rise(port);
    if ({port_rx_ctrl[port], port_rx_data[port]} !== start_word()) begin
      scoreboard.fail($sformatf("port %0d: no start word in the first cycle after its reset", port));
    end
  endtask

  int ports_in_reset;

  task automatic client_frames_after_release();
    enable_traffic('1, 1'b0);
    #(800ns);
    ports_in_reset = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      fork
        automatic int port = p;
        begin
          client_frame_after_release(port);
          ports_in_reset--;
        end
      join_none
    end
    wait (ports_in_reset == 0);
  endtask

  // DESKEW BUFFER POINTER
  // Point j asserts the lane reset j core cycles after a rising edge of the
  // lane clock, where the write pointer moves. The release falls in the lane
  // cycle before a marker, so the first word taken after it is that marker.
  task automatic sweep_lane_point(input int lane, input int point);
    logic [31:0] count_before;
    logic [31:0] count_after;
    real marker_ns;
    real assert_ns;
    real step_ns;
    int  cycles;

    apb_read(REG_REALIGNMENTS, count_before);
    do begin
      lane_clock_rise(lane);
    end while (!is_marker(mtn_rx_data[lane]));
    marker_ns = $realtime + TUNED_MARKER_WORDS * CLIENT_PERIOD_NS;
    step_ns = point * period_ns + 0.05;
    cycles = $rtoi($floor((RESET_NS + step_ns) / CLIENT_PERIOD_NS)) + 1;
    assert_ns = marker_ns - cycles * CLIENT_PERIOD_NS + step_ns;

    #((assert_ns - $realtime) * 1ns);
    disturb('1, 1'b0);
    mtn_rx_rst_n[lane] = 1'b0;
    #(RESET_NS * 1ns);
    mtn_rx_rst_n[lane] = 1'b1;
    lane_clock_rise(lane);
    if (!is_marker(mtn_rx_data[lane])) begin
      scoreboard.fail($sformatf("lane %0d: no marker in the first cycle after its reset", lane));
    end

    wait_deskew(20000.0);
    apb_read(REG_REALIGNMENTS, count_after);
    if (count_after == count_before) begin
      scoreboard.fail($sformatf("lane %0d reset at point %0d: REALIGNMENTS stays at %0d", lane, point, count_after));
    end
    settle('1, 1000.0);
  endtask

  // TRANSMIT BUFFER POINTERS
  // Point j asserts tx_rst_n or core_rst_n j core cycles after a rising edge of
  // tx_clk. The edge is chosen so that the release falls in the first half of
  // an apb_clk cycle, for the register access after it.
  task automatic sweep_pointer_point(input bit core_side, input int point);
    real step_ns;
    step_ns = point * period_ns + 0.05;
    do begin
      @(posedge tx_clk);
    end while (apb_phase($realtime + step_ns + RESET_NS) < 0.05 || apb_phase($realtime + step_ns + RESET_NS) > 4.5);

    #(step_ns * 1ns);
    disturb('1, 1'b1);
    lanes_restart(core_side);
    if (core_side) begin
      core_rst_n = 1'b0;
    end else begin
      tx_rst_n = 1'b0;
    end
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    access_after_release(core_side);

    if (core_side) begin
      core_restart();
    end else begin
      wait_deskew(20000.0);
    end
    settle('1, 1000.0);
  endtask

  task automatic run_resets_sweep();
    nominal_clocks();
    random_start_reset();
    wait_init();
    expect_start_values();

    sweep_apb_write(1'b0);
    sweep_apb_write(1'b1);
    core_restart();

    set_traffic('1, '{64, 1518, 68, 300, 65, 700}, 1'b0, 12, 0);
    $display("%0.0f ns: port resets", $realtime);
    client_frames_after_release();
    #(1000ns);

    $display("%0.0f ns: lane reset sweep", $realtime);
    for (int j = 0; j < LANE_POINTS; j++) begin
      /* verilator unroll_disable */
      sweep_lane_point(j % LANES, j);
    end
    $display("%0.0f ns: tx_rst_n sweep", $realtime);
    for (int j = 0; j < CROSSING_POINTS; j++) begin
      /* verilator unroll_disable */
      sweep_pointer_point(1'b0, j);
    end
    $display("%0.0f ns: core_rst_n sweep", $realtime);
    for (int j = 0; j < CROSSING_POINTS; j++) begin
      /* verilator unroll_disable */
      sweep_pointer_point(1'b1, j);
    end

    drain(6000.0);
    expect_free_lines();
  endtask
