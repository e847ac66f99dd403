  // LINE RATE
  localparam int LENGTH_STEPS = 33;           // 64 to 160 octets in three families
  localparam int IN_USE_LIMIT = 64;           // ingress lines in use while every port keeps up

  logic [31:0] line_aborts [PORTS];
  bit          abort_seen [PORTS];
  bit          limit_seen;
  int          in_use_limit = ING_LINES;
  int          in_use_most = 0;

  task automatic note_aborts();
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, RX_ABORTS), line_aborts[p]);
      abort_seen[p] = 1'b0;
    end
    in_use_most = 0;
    limit_seen = 1'b0;
  endtask

  // RX_ABORTS and INGRESS_FREE are read round the ports while frames flow, so
  // that a failing run names when each port first lost a frame. The bound is
  // reported once, since a growing backlog would otherwise reach the error
  // limit and stop the run before frames are lost.
  task automatic watch_aborts(input string label, input real span_ns);
    logic [31:0] value;
    logic [31:0] free;
    int in_use;
    real deadline;
    deadline = $realtime + span_ns;
    while ($realtime < deadline) begin
      apb_read(REG_INGRESS_FREE, free);
      in_use = ING_LINES - int'(free);
      if (in_use > in_use_most) begin
        in_use_most = in_use;
      end
      if (in_use > in_use_limit && !limit_seen) begin
        limit_seen = 1'b1;
        scoreboard.fail($sformatf("%s: %0d ingress lines in use at core cycle %0d", label, in_use, core_cycles));
      end
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        apb_read(port_register(p, RX_ABORTS), value);
        if (value != line_aborts[p] && !abort_seen[p]) begin
          abort_seen[p] = 1'b1;
          $display("%s: port %0d RX_ABORTS +%0d at %0.1f ns (core cycle %0d), %0d ingress lines in use", label, p,
                   value - line_aborts[p], $realtime, core_cycles, in_use);
        end
      end
    end
  endtask

  task automatic expect_no_aborts(input string label);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      apb_read(port_register(p, RX_ABORTS), value);
      if (value != line_aborts[p]) begin
        scoreboard.fail($sformatf("%s: port %0d RX_ABORTS +%0d", label, p, value - line_aborts[p]));
      end
    end
  endtask

  // The deficit idle count keeps each port's stream at 10 blocks for 10.5 client
  // words. Clients 50 ppm fast move the frames slowly against the calendar, and
  // port p starts 5p client words (mod 21) after port 0.
  // +idle_ns, +idle_ppm and +idle_random (ports start at random words, and
  // sizes of 64 to 160 octets with a nonzero +idle_mix) lengthen or vary this
  // check for runs by hand.
  task automatic line_rate_idles();
    real span_ns;
    real ppm;
    int randomized;
    int mix;
    int start_word [PORTS];
    int sizes [$];
    span_ns = 5000.0;
    ppm = 50.0;
    randomized = 0;
    mix = 0;
    void'($value$plusargs("idle_ns=%f", span_ns));
    void'($value$plusargs("idle_ppm=%f", ppm));
    void'($value$plusargs("idle_random=%d", randomized));
    void'($value$plusargs("idle_mix=%d", mix));
    for (int p = 0; p < PORTS; p++) begin
      /* verilator unroll_disable */
      start_word[p] = randomized != 0 ? int'($urandom_range(20)) : (5 * p) % 21;
    end
    sizes = '{64};
    if (mix != 0) begin
      for (int length = 65; length <= 160; length++) begin
        /* verilator unroll_disable */
        sizes.push_back(length);
      end
    end
    retune_clients(ppm);
    note_aborts();
    set_traffic('1, sizes, mix != 0, 12, 0);
    #(300ns);
    for (int word = 0; word < 21; word++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        if (start_word[p] == word) begin
          traffic_enable[p] = 1'b1;
        end
      end
      #(CLIENT_PERIOD_NS * 1ns);
    end
    #(span_ns * 1ns);
    drain(6000.0);
    retune_clients(0.0);
    expect_no_aborts("64 octets");
  endtask

  // 88-octet frames take 13 blocks in four lines against 13.5 client words,
  // 0.772 lines a core cycle for the eight ports.
  task automatic line_rate_steady();
    note_aborts();
    set_traffic('1, '{88}, 1'b0, 12, 0);
    enable_traffic('1, 1'b1);
    watch_aborts("88 octets", 30000.0);
    drain(6000.0);
    $display("88 octets: at most %0d ingress lines in use", in_use_most);
    expect_no_aborts("88 octets");
  endtask

  // In step k ports 0 to 2 take 64 + k octets, ports 3 to 5 96 + k and ports 6
  // and 7 128 + k, so lengths 32 octets apart, which end their last line alike,
  // run together. A step is too short for a growing backlog to spend a port's
  // credit, so the lines in use are bounded as well.
  task automatic line_rate_lengths();
    int length;
    note_aborts();
    in_use_limit = IN_USE_LIMIT;
    for (int step = 0; step < LENGTH_STEPS; step++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < PORTS; p++) begin
        /* verilator unroll_disable */
        length = 64 + step + 32 * ((p < 3) ? 0 : (p < 6) ? 1 : 2);
        set_traffic(8'(1 << p), '{length}, 1'b0, 12, 0);
      end
      enable_traffic('1, 1'b1);
      watch_aborts($sformatf("lengths %0d, %0d and %0d", 64 + step, 96 + step, 128 + step), 1000.0);
    end
    in_use_limit = ING_LINES;
    drain(6000.0);
    $display("lengths: at most %0d ingress lines in use", in_use_most);
    expect_no_aborts("lengths");
  endtask

  // PACKETS OPENED TOGETHER
  // Ports other than long_port take 64-octet frames and open their packets
  // in the same client word, while long_port runs longer packets that start
  // long_offset words later and slide against them. Sources start at a fixed
  // calendar position, read from the lane monitor, so that a case does not
  // depend on where in the calendar the run happens to be.
  task automatic line_rate_together(input int long_port, input int long_length, input int long_offset,
                                    input int position, input real span_ns);
    string label;
    label = $sformatf("port %0d at %0d octets, %0d words late, position %0d", long_port, long_length, long_offset,
                      position);
    note_aborts();
    set_traffic('1, '{64}, 1'b0, 12, 0);
    set_traffic(8'(1 << long_port), '{long_length}, 1'b0, 12, 0);
    do begin
      @(negedge tx_clk);
    end while (monitor.words_since_marker % SLOTS_PER_LANE != position);
    enable_traffic(~8'(1 << long_port), 1'b1);
    #(long_offset * CLIENT_PERIOD_NS * 1ns);
    enable_traffic(8'(1 << long_port), 1'b1);
    watch_aborts(label, span_ns);
    drain(6000.0);
    expect_no_aborts(label);
  endtask

  task automatic line_rate_starts();
    int first_port;
    int last_port;
    int long_length;
    int first_offset;
    int last_offset;
    int position_step;
    real span_ns;
    first_port = 0;
    last_port = 0;
    long_length = 104;
    first_offset = 2;
    last_offset = 2;
    position_step = 5;
    span_ns = 1500.0;
    void'($value$plusargs("first_port=%d", first_port));
    void'($value$plusargs("last_port=%d", last_port));
    void'($value$plusargs("long_length=%d", long_length));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("position_step=%d", position_step));
    void'($value$plusargs("span_ns=%f", span_ns));
    for (int p = first_port; p <= last_port; p++) begin
      /* verilator unroll_disable */
      for (int k = first_offset; k <= last_offset; k++) begin
        /* verilator unroll_disable */
        for (int position = 0; position < SLOTS_PER_LANE; position += position_step) begin
          /* verilator unroll_disable */
          line_rate_together(p, long_length, k, position, span_ns);
        end
      end
    end
  endtask

  // ONE PORT AT ANOTHER LENGTH
  // The bound holds for 40 us. A backlog of port 7 that grows by 2 to 3 lines
  // a microsecond crossed it after 22 to 35 us, depending on the alignment of
  // the whole run. The default run then ends near 137 us, inside the 150 us
  // watchdog.
  task automatic line_rate_long_port();
    int position;
    real span_ns;
    position = 0;
    span_ns = 40000.0;
    void'($value$plusargs("long_port_position=%d", position));
    void'($value$plusargs("long_port_ns=%f", span_ns));
    in_use_limit = IN_USE_LIMIT;
    line_rate_together(PORTS - 1, 88, 3, position, span_ns);
    in_use_limit = ING_LINES;
    $display("port %0d at 88 octets: at most %0d ingress lines in use", PORTS - 1, in_use_most);
  endtask

  // Bits 0 to 4 of +line_rate_checks pick the 64-octet, 88-octet, length,
  // opened-together and longer port 7 checks, all five by default. The
  // opened-together cases run first, from the state that the start-up leaves,
  // since what they meet depends on the alignment of the whole run.
  task automatic run_line_rate();
    int checks;
    checks = 31;
    void'($value$plusargs("line_rate_checks=%d", checks));
    nominal_clocks();
    power_on_reset();
    wait_init();
    wait_deskew(20000.0);

    if (checks[3]) begin
      line_rate_starts();
    end
    if (checks[4]) begin
      line_rate_long_port();
    end
    if (checks[0]) begin
      line_rate_idles();
    end
    if (checks[1]) begin
      line_rate_steady();
    end
    if (checks[2]) begin
      line_rate_lengths();
    end
  endtask
