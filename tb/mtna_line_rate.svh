  // LINE RATE
  localparam int LENGTH_FIRST = 64;
  localparam int LENGTH_COUNT = 97;           // 64 to 160 octets

  logic [31:0] line_aborts [PORTS];
  bit          abort_seen [PORTS];

  task automatic note_aborts();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, RX_ABORTS), line_aborts[p]);
      abort_seen[p] = 1'b0;
    end
  endtask

  // RX_ABORTS is read round the ports while frames flow, so that a failing run
  // names when each port first lost a frame and how full the ingress buffer was.
  task automatic watch_aborts(input string label, input real span_ns);
    logic [31:0] value;
    logic [31:0] free;
    real deadline;
    deadline = $realtime + span_ns;
    while ($realtime < deadline) begin
      apb_read(REG_INGRESS_FREE, free);
      $display("%s: INGRESS_FREE %0d at %0.1f ns (core cycle %0d)", label, free, $realtime, core_cycles);
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        apb_read(port_register(p, RX_ABORTS), value);
        if (value != line_aborts[p] && !abort_seen[p]) begin
          abort_seen[p] = 1'b1;
          $display("%s: port %0d RX_ABORTS +%0d at %0.1f ns (core cycle %0d)", label, p, value - line_aborts[p],
                   $realtime, core_cycles);
        end
      end
    end
  endtask

  task automatic expect_no_aborts(input string label);
    logic [31:0] value;
    int sent;
    int delivered;
    sent = 0;
    delivered = 0;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      sent += scoreboard.sent_frames[p];
      delivered += scoreboard.delivered_frames[p];
      apb_read(port_register(p, RX_ABORTS), value);
      if (value != line_aborts[p]) begin
        scoreboard.fail($sformatf("%s: port %0d RX_ABORTS +%0d", label, p, value - line_aborts[p]));
      end
    end
    $display("%s: %0d frames sent and %0d delivered since the run began", label, sent, delivered);
  endtask

  // 88-octet frames take 13 blocks in four lines against 13.5 client words,
  // 0.772 lines a core cycle for the eight ports.
  task automatic line_rate_steady();
    note_aborts();
    set_traffic('1, '{88}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    watch_aborts("88 octets", 30000.0);
    drain(6000.0);
    expect_no_aborts("88 octets");
  endtask

  // In phase k port p takes the length 64 + (8k + p) mod 97, so that every length
  // runs on one port while the other seven carry lengths next to it.
  task automatic line_rate_lengths(input real phase_ns);
    int length;
    note_aborts();
    for (int phase = 0; phase * PORTS < LENGTH_COUNT; phase++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        length = LENGTH_FIRST + (PORTS * phase + p) % LENGTH_COUNT;
        set_traffic(8'(1 << p), '{length}, 1'b0, 12, 0);
      end
      enable_traffic('1, 1'b1);
      watch_aborts($sformatf("lengths from %0d", LENGTH_FIRST + PORTS * phase), phase_ns);
    end
    drain(6000.0);
    expect_no_aborts("lengths");
  endtask

  // Every restart takes the ports up again one by one, so each round puts the
  // packets of the ports at other distances from each other.
  task automatic line_rate_idles(input real ppm, input int rounds, input real round_ns, input int stride);
    int offset;
    retune_clients(ppm);
    note_aborts();
    set_traffic('1, '{64}, 1'b0, 12, 0);
    for (int round = 0; round < rounds; round++) begin
      /* verilator unroll_disable */
      enable_traffic('1, 1'b0);
      #(300ns);
      for (int word = 0; word < 21; word++) begin
        /* verilator unroll_disable */
        for (int p = 0; p < PORTS; p++) begin
          /* verilator unroll_disable */
          offset = (p * (stride + 2 * round)) % 21;
          if (offset == word) begin
            traffic_enable[p] = 1'b1;
          end
        end
        #(CLIENT_PERIOD_NS * 1ns);
      end
      $display("64 octets, round %0d from %0.1f ns (core cycle %0d)", round, $realtime, core_cycles);
      #(round_ns * 1ns);
    end
    drain(6000.0);
    expect_no_aborts("64 octets");
  endtask

  task automatic line_rate_mix(input real ppm, input real span_ns);
    int sizes [$];
    retune_clients(ppm);
    note_aborts();
    for (int length = LENGTH_FIRST; length < LENGTH_FIRST + LENGTH_COUNT; length++) begin
      sizes.push_back(length);
    end
    set_traffic('1, sizes, 1'b1, 12, 0);
    enable_traffic('1, 1'b1);
    #(span_ns * 1ns);
    drain(6000.0);
    expect_no_aborts("64 to 160 octets");
  endtask

  task automatic run_line_rate();
    int checks;
    real phase_ns;
    real idle_ppm;
    int idle_rounds;
    real idle_ns;
    int stride;
    real mix_ns;
    checks = 7;
    phase_ns = 3000.0;
    idle_ppm = 50.0;
    idle_rounds = 4;
    idle_ns = 3000.0;
    stride = 5;
    mix_ns = 0.0;
    void'($value$plusargs("line_rate_checks=%d", checks));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("idle_ppm=%f", idle_ppm));
    void'($value$plusargs("idle_rounds=%d", idle_rounds));
    void'($value$plusargs("idle_ns=%f", idle_ns));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("mix_ns=%f", mix_ns));

    nominal_clocks();
    power_on_reset();
    wait_init();
    wait_deskew(20000.0);
    $display("line rate traffic from %0.1f ns (core cycle %0d)", $realtime, core_cycles);

    if (checks[0]) begin
      line_rate_steady();
    end
    if (checks[1]) begin
      line_rate_lengths(phase_ns);
    end
    if (checks[2]) begin
      line_rate_idles(idle_ppm, idle_rounds, idle_ns, stride);
    end
    if (checks[3]) begin
      line_rate_mix(idle_ppm, mix_ns);
    end
  endtask
