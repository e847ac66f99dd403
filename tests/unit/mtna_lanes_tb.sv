module mtna_lanes_tb;

  import mtna_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 833.333;
  localparam real LANE_PERIOD = 2560.0;
  localparam real APB_PERIOD = 10000.0;
  localparam int LANE0_DELAY = 4000;
  localparam int LANE_SKEW = 60000;
  localparam int LANE1_DELAY = LANE0_DELAY + LANE_SKEW;
  localparam int ROUNDS = 3;
  localparam int PORT_LATENCY = 12;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [1:0] rx_clk = 2'b00;
  real  lane_ppm = 100.0;

  initial begin
    real edge_time;
    edge_time = CORE_PERIOD / 2.0;
    forever begin
      #(edge_time - $realtime);
      core_clk = !core_clk;
      edge_time += CORE_PERIOD / 2.0;
    end
  end

  initial begin
    if ($value$plusargs("ppm=%f", lane_ppm)) begin
      $display("lane clocks at %0.1f ppm", lane_ppm);
    end
  end

  // The receive clocks are the transmit clock seen through each lane's delay,
  // so all three run on one grid of edges shifted by whole picoseconds.
  task automatic lane_clock(input int delay, input int lane);
    real edge_time;
    edge_time = 1000.0 + delay;
    forever begin
      #(edge_time - $realtime);
      if (lane < 0) begin
        tx_clk = !tx_clk;
      end else begin
        rx_clk[lane] = !rx_clk[lane];
      end
      edge_time += LANE_PERIOD / (2.0 * (1.0 + lane_ppm * 1.0e-6));
    end
  endtask

  initial lane_clock(0, -1);
  initial lane_clock(LANE0_DELAY, 0);
  initial lane_clock(LANE1_DELAY, 1);

  initial begin
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = !apb_clk;
    end
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [1:0] rx_rst_n = 2'b00;
  logic core_reset_n;
  logic tx_reset_n;
  logic apb_reset_n;
  logic [1:0] rx_reset_n;

  mtna_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_reset_n));
  mtna_reset_sync u_tx_reset (.clk(tx_clk), .rst_in_n(tx_rst_n), .test_mode(1'b0), .rst_out_n(tx_reset_n));
  mtna_reset_sync u_apb_reset (.clk(apb_clk), .rst_in_n(apb_rst_n), .test_mode(1'b0), .rst_out_n(apb_reset_n));
  mtna_reset_sync u_rx0_reset (.clk(rx_clk[0]), .rst_in_n(rx_rst_n[0]), .test_mode(1'b0), .rst_out_n(rx_reset_n[0]));
  mtna_reset_sync u_rx1_reset (.clk(rx_clk[1]), .rst_in_n(rx_rst_n[1]), .test_mode(1'b0), .rst_out_n(rx_reset_n[1]));

  // DUT
  logic              lane_valid = 1'b0;
  logic [LINE_W-1:0] lane0_word = '0;
  logic [LINE_W-1:0] lane1_word = '0;
  logic              lane_ready;
  logic              lane_restart;
  logic [LINE_W-1:0] mtn0_tx_data;
  logic [LINE_W-1:0] mtn1_tx_data;
  logic [LINE_W-1:0] mtn0_rx_data = '0;
  logic [LINE_W-1:0] mtn1_rx_data = '0;
  logic              burst_valid;
  logic [LINE_W-1:0] burst_word;
  logic [PORT_W-1:0] burst_port;
  logic              realign;
  logic [23:0]       port_slots;
  logic [15:0]       marker_rounds;
  logic              table_write;
  logic [5:0]        table_index;
  logic [3:0]        table_write_entry;
  logic [3:0]        table_read_active;
  logic [3:0]        table_read_standby;
  logic              receive_copy;
  logic [1:0]        lane_aligned;
  logic              deskewed;
  logic [7:0]        skew;
  logic              init_done;

  mtna_lane_pair dut (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_reset_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_reset_n),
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

  // CONFIGURATION PATH
  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [2:0]  unit_rsp_valid;
  logic [2:0]  unit_rsp_hit;
  logic [95:0] unit_rsp_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = 4'hF;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        req_valid;
  logic [2:0]  req_port;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_data;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_data = '0;
  logic        rsp_error = 1'b0;

  mtna_top_registers u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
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

  mtna_apb u_apb (
    .apb_clk(apb_clk),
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
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  mtna_config_master u_master (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .init_done(init_done),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr[15:2]),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .unit_rsp_valid(unit_rsp_valid),
    .unit_rsp_hit(unit_rsp_hit),
    .unit_rsp_data(unit_rsp_data),
    .req_valid(req_valid),
    .req_port(req_port),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_error(rsp_error)
  );

  // CALENDAR OWNER MODEL
  // Stands in for the transmit calendar, which answers for MARKER_ROUNDS and
  // TABLE_SWITCH bits 0 to 2 only.
  logic [15:0] model_rounds = 16'(MARKER_ROUNDS_DEFAULT);
  logic [1:0]  ingress_valid = '0;
  logic [1:0]  ingress_hit = '0;
  logic [31:0] ingress_data [2];

  always @(posedge core_clk) begin
    ingress_valid <= {ingress_valid[0], cfg_valid};
    ingress_hit[1] <= ingress_hit[0];
    ingress_data[1] <= ingress_data[0];
    ingress_hit[0] <= cfg_valid && ((cfg_addr == 10'h002) || (cfg_addr == 10'h003 && !cfg_write));
    ingress_data[0] <= (cfg_valid && !cfg_write && cfg_addr == 10'h002) ? {16'b0, model_rounds} : 32'b0;
    if (cfg_valid && cfg_write && cfg_addr == 10'h002) begin
      model_rounds <= cfg_wdata[15:0];
    end
  end

  assign unit_rsp_valid[1:0] = {ingress_valid[1], ingress_valid[1]};
  assign unit_rsp_hit[1:0] = {1'b0, ingress_hit[1]};
  assign unit_rsp_data[63:0] = {32'b0, ingress_data[1]};

  // PORT MODEL
  // Answers a request after a fixed delay, as the partition chain would.
  always @(posedge core_clk) begin
    if (req_valid) begin
      repeat (PORT_LATENCY) @(posedge core_clk);
      rsp_valid <= 1'b1;
      rsp_data <= req_write ? 32'b0 : {8'hC0, 5'b0, req_port, 8'b0, req_addr};
      rsp_error <= (req_addr >= 8'h80);
      @(posedge core_clk);
      rsp_valid <= 1'b0;
    end
  end

  // WORDS
  function automatic logic [BLOCK_W-1:0] control_block(input logic [63:0] payload);
    return {payload, SYNC_CTRL};
  endfunction

  function automatic logic [LINE_W-1:0] marker_word(input int lane, input bit copy);
    logic [63:0] octets;
    octets = {32'b0, 8'(lane), 7'b0, copy, MARKER_CODE, BT_ORDSET};
    return {control_block({56'b0, BT_CTRL}), control_block({56'b0, BT_CTRL}), control_block({56'b0, BT_CTRL}),
            control_block(octets)};
  endfunction

  function automatic logic [LINE_W-1:0] data_word(input int lane, input int position, input int word_number);
    logic [LINE_W-1:0] word;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      word[k*BLOCK_W +: BLOCK_W] = {32'(word_number), 8'(lane), 8'(position), 8'(k), 8'hD5, SYNC_DATA};
    end
    return word;
  endfunction

  // CALENDAR
  logic [3:0]        transmit_table [2][SLOTS];
  bit                transmit_copy = 1'b0;
  bit                switch_pending = 1'b0;
  bit                calendar_on = 1'b0;
  bit                restart_pending = 1'b1;
  int                position = 0;
  int                round = 0;
  int                word_number = 0;
  int                expected_count = 0;
  logic [LINE_W-1:0] expected_word [$];
  logic [2:0]        expected_port [$];

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      transmit_table[0][s] = {1'b1, 3'(s % PORTS)};
      transmit_table[1][s] = {1'b1, 3'(s % PORTS)};
    end
  end

  always @(posedge core_clk) begin
    lane_valid <= 1'b0;
    if (lane_restart) begin
      restart_pending = 1'b1;
    end
    if (core_reset_n && calendar_on && lane_ready && !lane_restart) begin
      lane_valid <= 1'b1;
      if (restart_pending || (round == int'(model_rounds))) begin
        if (switch_pending) begin
          transmit_copy = !transmit_copy;
          switch_pending = 1'b0;
        end
        lane0_word <= marker_word(0, transmit_copy);
        lane1_word <= marker_word(1, transmit_copy);
        restart_pending = 1'b0;
        position = 0;
        round = 0;
      end else begin
        lane0_word <= data_word(0, position, word_number);
        lane1_word <= data_word(1, position, word_number);
        if (transmit_table[transmit_copy][position][3]) begin
          expected_word.push_back(data_word(0, position, word_number));
          expected_port.push_back(transmit_table[transmit_copy][position][2:0]);
        end
        if (transmit_table[transmit_copy][position + 20][3]) begin
          expected_word.push_back(data_word(1, position, word_number));
          expected_port.push_back(transmit_table[transmit_copy][position + 20][2:0]);
        end
        word_number++;
        position++;
        if (position == SLOTS_PER_LANE) begin
          position = 0;
          round++;
        end
      end
    end
  end

  // LANE DELAY LINES
  // Words are taken at the falling transmit edge and given out at the
  // matching falling receive edge, clear of the design's rising edges.
  bit                corrupt_marker = 1'b0;
  logic [LINE_W-1:0] lane0_flight [$];
  logic [LINE_W-1:0] lane1_flight [$];

  always @(negedge tx_clk) begin
    lane0_flight.push_back(mtn0_tx_data);
    lane1_flight.push_back(mtn1_tx_data);
  end

  always @(negedge rx_clk[0]) begin
    if (lane0_flight.size() > 0) begin
      mtn0_rx_data <= lane0_flight.pop_front();
    end
  end

  always @(negedge rx_clk[1]) begin
    logic [LINE_W-1:0] word;
    if (lane1_flight.size() > 0) begin
      word = lane1_flight.pop_front();
      if (corrupt_marker && word[17:10] == MARKER_CODE && word[9:2] == BT_ORDSET) begin
        word[17:10] = MARKER_CODE ^ 8'h10;
        corrupt_marker = 1'b0;
      end
      mtn1_rx_data <= word;
    end
  end

  // BURST CHECK
  int  errors = 0;
  int  checked = 0;
  int  skipped = 0;
  int  realign_pulses = 0;
  bit  in_step = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_step = 1'b0;
    end
    if (realign) begin
      realign_pulses++;
      in_step = 1'b0;
    end
    if (burst_valid && core_reset_n) begin
      if (!in_step) begin
        while (expected_word.size() > 0 && expected_word[0] != burst_word) begin
          void'(expected_word.pop_front());
          void'(expected_port.pop_front());
          skipped++;
        end
        in_step = 1'b1;
      end
      if (expected_word.size() == 0) begin
        errors++;
        $display("%0t: ERROR unexpected burst %h", $realtime, burst_word[65:0]);
      end else begin
        if (expected_word[0] != burst_word || expected_port[0] != burst_port) begin
          errors++;
          $display("%0t: ERROR burst %h port %0d, expected %h port %0d", $realtime, burst_word[65:0], burst_port,
                   expected_word[0][65:0], expected_port[0]);
        end
        void'(expected_word.pop_front());
        void'(expected_port.pop_front());
        checked++;
      end
    end
  end

  // APB MASTER
  logic [31:0] read_data;
  bit          read_error;
  int          access_cycles;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= strobe;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    access_cycles = 0;
    do begin
      @(posedge apb_clk);
      access_cycles++;
    end while (!apb_pready && access_cycles < 1000);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (access_cycles >= 1000) begin
      errors++;
      $display("%0t: ERROR APB access to %h never completed", $realtime, address);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input bit error_expected = 1'b0);
    apb_access(1'b0, address, 32'b0);
    if (read_error != error_expected || ((read_data & mask) != value)) begin
      errors++;
      $display("%0t: ERROR read %h gave %h error %0d, expected %h error %0d", $realtime, address, read_data,
               read_error, value, error_expected);
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input bit error_expected,
                              input logic [3:0] strobe = 4'hF);
    apb_access(1'b1, address, data, strobe);
    if (read_error != error_expected) begin
      errors++;
      $display("%0t: ERROR write %h gave error %0d", $realtime, address, read_error);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_deskewed(input int limit);
    int waited;
    waited = 0;
    while (!deskewed && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!deskewed) begin
      errors++;
      $display("%0t: ERROR lanes did not align", $realtime);
    end
  endtask

  // SEQUENCE
  localparam int PERIOD_CYCLES = (1 + ROUNDS * SLOTS_PER_LANE) * 31 / 10;

  initial begin
    int checked_before;

    #300000;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    rx_rst_n = 2'b11;
    wait (init_done);
    repeat (4) @(posedge apb_clk);

    // registers and a short marker period
    expect_read(16'h0000, 32'hFFFF_FFFF, 32'h4D54_4E41);
    expect_write(16'h0008, ROUNDS, 1'b0);
    if (marker_rounds != 16'(ROUNDS)) begin
      errors++;
      $display("%0t: ERROR marker period copy is %0d", $realtime, marker_rounds);
    end
    expect_write(16'h0000, 32'h1, 1'b1);
    expect_write(16'h0204, 32'h105, 1'b1, 4'h3);
    expect_read(16'h3000, 32'h0, 32'h0, 1'b1);
    expect_read(16'h1000 + 16'h400 * 3 + 16'h020, 32'hFFFF_FFFF, {8'hC0, 5'b0, 3'd3, 8'b0, 8'h08});
    expect_read(16'h2C00 + 16'h3FC, 32'h0, 32'h0, 1'b1);
    calendar_on = 1'b1;

    // alignment under full skew
    wait_deskewed(40 * PERIOD_CYCLES);
    expect_read(16'h0004, 32'h0000_000F, 32'h0000_000F);
    $display("skew %0d lane words at %0d ns", $signed(read_data[15:8]), LANE_SKEW / 1000);
    if ($signed(read_data[15:8]) < 21 || $signed(read_data[15:8]) > 26) begin
      errors++;
      $display("%0t: ERROR skew reading out of range", $realtime);
    end
    wait_core(30 * PERIOD_CYCLES);
    if (checked < 20 * ROUNDS * SLOTS) begin
      errors++;
      $display("%0t: ERROR only %0d bursts checked", $realtime, checked);
    end
    if (skipped != 0) begin
      errors++;
      $display("%0t: ERROR %0d lane words lost at the first alignment", $realtime, skipped);
    end

    // one corrupted marker
    $display("%0t: corrupted marker", $realtime);
    expect_read(16'h0010, 32'hFFFF_FFFF, 32'h0);
    corrupt_marker = 1'b1;
    wait (!deskewed);
    wait_deskewed(4 * PERIOD_CYCLES);
    wait_core(4 * PERIOD_CYCLES);
    expect_read(16'h0010, 32'hFFFF_FFFF, 32'h1);
    if (skipped != ROUNDS * SLOTS) begin
      errors++;
      $display("%0t: ERROR %0d lane words lost for one bad marker, expected one period", $realtime, skipped);
    end

    // table switch with slot 5 disabled at both ends
    $display("%0t: table switch", $realtime);
    expect_write(16'h0200 + 16'h4 * 5, 32'h005, 1'b0);
    expect_read(16'h0200 + 16'h4 * 5, 32'hFFFF_FFFF, 32'h005);
    expect_read(16'h0400 + 16'h4 * 5, 32'hFFFF_FFFF, 32'h105);
    transmit_table[1][5] = 4'h5;
    switch_pending = 1'b1;
    wait (receive_copy);
    wait_core(4 * PERIOD_CYCLES);
    expect_read(16'h0400 + 16'h4 * 5, 32'hFFFF_FFFF, 32'h005);
    expect_read(16'h000C, 32'h0000_0008, 32'h8);
    if (port_slots[17:15] != 3'd4) begin
      errors++;
      $display("%0t: ERROR port 5 has %0d slots", $realtime, port_slots[17:15]);
    end

    // access during core reset, then the lanes restart
    $display("%0t: core reset", $realtime);
    checked_before = checked;
    calendar_on = 1'b0;
    core_rst_n = 1'b0;
    expected_word.delete();
    expected_port.delete();
    skipped = 0;
    model_rounds = 16'(MARKER_ROUNDS_DEFAULT);
    for (int s = 0; s < SLOTS; s++) begin
      transmit_table[0][s] = {1'b1, 3'(s % PORTS)};
      transmit_table[1][s] = {1'b1, 3'(s % PORTS)};
    end
    transmit_copy = 1'b0;
    repeat (4) @(posedge apb_clk);
    expect_read(16'h0000, 32'h0, 32'h0, 1'b1);
    if (access_cycles != 1) begin
      errors++;
      $display("%0t: ERROR access during core reset took %0d cycles", $realtime, access_cycles);
    end
    #300000;
    core_rst_n = 1'b1;
    expect_read(16'h0000, 32'h0, 32'h0, 1'b1);
    wait (init_done);
    repeat (4) @(posedge apb_clk);
    expect_read(16'h0000, 32'hFFFF_FFFF, 32'h4D54_4E41);
    expect_read(16'h0010, 32'hFFFF_FFFF, 32'h0);
    expect_write(16'h0008, ROUNDS, 1'b0);
    calendar_on = 1'b1;
    wait_deskewed(40 * PERIOD_CYCLES);
    wait_core(10 * PERIOD_CYCLES);
    if (checked - checked_before < 5 * ROUNDS * SLOTS || skipped != 0) begin
      errors++;
      $display("%0t: ERROR traffic after core reset: %0d checked, %0d lost", $realtime, checked - checked_before,
               skipped);
    end

    // PREADY during APB reset
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= 16'h0000;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    repeat (20) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0) begin
        errors++;
        $display("%0t: ERROR PREADY high during APB reset", $realtime);
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    expect_read(16'h0000, 32'hFFFF_FFFF, 32'h4D54_4E41);

    if (realign_pulses != 1) begin
      errors++;
      $display("%0t: ERROR %0d realignments seen", $realtime, realign_pulses);
    end
    $display("%0d bursts checked, %0d realignments, %0d words skipped while out of step", checked, realign_pulses,
             skipped);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("0 passed, 1 failed");
    $error("time limit");
    $finish;
  end

endmodule
