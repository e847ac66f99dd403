// Receive path of a port, from client words to classified and policed lines of 66b blocks.
module mtna_port_rx
  import mtna_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,

  // CLIENT
  input  logic [63:0]           rx_data,
  input  logic [7:0]            rx_ctrl,

  // LINES
  output logic                  line_valid,
  output logic [LINE_W-1:0]     line_data,
  output logic [CLIENT_W-1:0]   line_client,
  output logic                  line_sop,
  output logic                  line_eop,
  output logic                  line_abort,
  output logic [COUNT_W-1:0]    line_count,
  input  logic                  line_ready,
  input  logic                  ing_credit,

  // CONFIGURATION
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rsp_valid,
  output logic                  cfg_rsp_hit,
  output logic [31:0]           cfg_rsp_data
);

  // REGISTER ADDRESSES
  localparam logic [CFG_ADDR_W-1:0] ADDR_PORT_CONTROL = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] ADDR_RX_FRAMES = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] ADDR_RX_FCS_ERRORS = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] ADDR_RX_CLASS_MISSES = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] ADDR_RX_RED_DROPS = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] ADDR_RX_ABORTS = 8'h05;

  logic                advance;

  // BUFFER OUTPUT
  logic [63:0]         fifo_data;
  logic [7:0]          fifo_ctrl;
  logic                fifo_cut;
  logic                fifo_empty;
  logic                fifo_clearing;
  logic                fifo_read;
  logic                clear_marked;
  logic                inject_cut;

  // WORD STAGE
  logic                word_valid;
  logic [63:0]         word_data;
  logic [7:0]          word_ctrl;
  logic                word_cut;
  logic                word_overflow;

  // PARSE
  logic                in_frame;
  logic [1:0]          position;
  logic                is_start;
  logic                is_data;
  logic                is_term;
  logic [2:0]          term_octets;
  logic                term_ok;
  logic                start_ok;
  logic                trigger;
  logic [11:0]         vid;

  // PARSED STAGE
  logic                parsed_valid;
  logic                parsed_start;
  logic                parsed_data;
  logic                parsed_term;
  logic                parsed_control_ok;
  logic                parsed_cut;
  logic                parsed_overflow;
  logic                parsed_trigger;
  logic                parsed_enabled;
  logic [63:0]         parsed_word;
  logic [2:0]          parsed_octets;
  logic [11:0]         parsed_vid;

  // LATER STAGES
  logic [4:0]          stage_valid;
  logic [4:0]          stage_start;
  logic [4:0]          stage_data;
  logic [4:0]          stage_term;
  logic [4:0]          stage_control_ok;
  logic [4:0]          stage_cut;
  logic [4:0]          stage_overflow;
  logic [4:0]          stage_trigger;
  logic [4:0]          stage_enabled;
  logic [BLOCK_W-1:0]  stage_block [4];   // the encoder output is already one stage on

  logic [BLOCK_W-1:0]  encoded_block;
  logic [CLIENT_W-1:0] classified_client;
  logic                classified_miss;
  logic [CLIENT_W-1:0] policed_client;
  logic                policed_miss;
  logic [CLIENT_W-1:0] decided_client;
  logic                decided_miss;
  logic                color_red;
  logic                color_green;
  logic                color_metered;
  logic                decided_red;
  logic                decided_green;
  logic                decided_metered;
  logic [CLIENT_W-1:0] aligned_client;   // the frame check takes one stage more than the decision
  logic                aligned_miss;
  logic                aligned_red;
  logic                aligned_green;
  logic                aligned_metered;
  logic                fcs_ok;
  logic [15:0]         frame_length;

  // EVENTS
  logic                count_frame;
  logic                count_fcs_error;
  logic                count_class_miss;
  logic                count_red_drop;
  logic                count_abort;
  logic                charge_valid;
  logic [CLIENT_W-1:0] charge_client;
  logic [15:0]         charge_length;
  logic                charge_green;

  // REGISTERS
  logic                request_valid;
  logic                request_write;
  logic [31:0]         request_wdata;
  logic [1:0]          port_control;     // 0 receive enable, 1 policer enable
  logic [4:0]          counter_event;
  logic [31:0]         counter_value [5];
  logic [31:0]         counter_read;
  logic [4:0]          counter_pick;     // one-hot, in the order of counter_event
  logic                control_pick;
  logic                local_hit;
  logic [31:0]         local_rdata;
  logic                class_hit;
  logic [31:0]         class_rdata;
  logic                rate_hit;
  logic [31:0]         rate_rdata;

  // ELASTIC BUFFER
  mtna_rx_buffer u_buffer (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .read(fifo_read),
    .read_data(fifo_data),
    .read_ctrl(fifo_ctrl),
    .read_cut(fifo_cut),
    .empty(fifo_empty),
    .clearing(fifo_clearing)
  );

  // A receive reset empties the buffer under an open frame, so one cut marker is
  // put in its place to close that frame.
  assign inject_cut = fifo_clearing && !clear_marked;
  assign fifo_read = advance && !fifo_empty && !fifo_clearing;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_marked <= 1'b0;
    end else if (!fifo_clearing) begin
      clear_marked <= 1'b0;
    end else if (advance) begin
      clear_marked <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_cut <= 1'b0;
      word_overflow <= 1'b0;
    end else if (advance) begin
      word_valid <= fifo_read || inject_cut;
      word_cut <= inject_cut || fifo_cut;
      word_overflow <= !inject_cut;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      word_data <= fifo_data;
      word_ctrl <= fifo_ctrl;
    end
  end

  // PARSE
  always_comb begin
    term_octets = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (word_ctrl[i]) begin
        term_octets = 3'(i);
      end
    end
  end

  assign term_ok = (word_data[8*term_octets +: 8] == XC_TERM);

  // A start word still opens a frame when octets 1 to 7 are not the preamble as
  // data, and the packer drops that frame as errored.
  assign start_ok = (word_ctrl[7:1] == 7'h00) && (word_data[63:8] == {8'hD5, {6{8'h55}}});
  assign is_start = !word_cut && word_ctrl[0] && (word_data[7:0] == XC_START);
  assign is_data = !word_cut && !is_start && in_frame && (word_ctrl == 8'h00);
  assign is_term = !word_cut && !is_start && in_frame && (word_ctrl != 8'h00);
  assign trigger = (is_data && (position == 2'd2)) || (is_term && (position != 2'd3));

  // Frame octets 12 and 13 hold the TPID, and 14 and 15 the tag control field
  assign vid = (is_data && (word_data[47:32] == 16'h0081)) ? {word_data[51:48], word_data[63:56]} : 12'h0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_frame <= 1'b0;
      position <= 2'd0;
    end else if (advance && word_valid) begin
      if (word_cut || is_term) begin
        in_frame <= 1'b0;
      end else if (is_start) begin
        in_frame <= 1'b1;
      end

      if (is_start) begin
        position <= 2'd1;
      end else if (is_data && (position != 2'd3)) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parsed_valid <= 1'b0;
      parsed_start <= 1'b0;
      parsed_data <= 1'b0;
      parsed_term <= 1'b0;
      parsed_cut <= 1'b0;
      parsed_trigger <= 1'b0;
    end else if (advance) begin
      parsed_valid <= word_valid && (word_cut || is_start || is_data || is_term);
      parsed_start <= word_valid && is_start;
      parsed_data <= word_valid && is_data;
      parsed_term <= word_valid && is_term;
      parsed_cut <= word_valid && word_cut;
      parsed_trigger <= word_valid && trigger;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      parsed_control_ok <= is_start ? start_ok : term_ok;
      parsed_overflow <= word_overflow;
      parsed_enabled <= port_control[0];
      parsed_word <= word_data;
      parsed_octets <= term_octets;
      parsed_vid <= vid;
    end
  end

  // ENCODE, CHECK, CLASSIFY, POLICE
  mtna_encoder u_encoder (
    .clk(core_clk),
    .advance(advance),
    .word_start(parsed_start),
    .word_term(parsed_term),
    .data(parsed_word),
    .term_octets(parsed_octets),
    .block(encoded_block)
  );

  mtna_fcs u_fcs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .early_data(word_data),
    .word_start(parsed_start),
    .word_data(parsed_data),
    .word_term(parsed_term),
    .data(parsed_word),
    .term_octets(parsed_octets),
    .fcs_ok(fcs_ok),
    .length(frame_length)
  );

  mtna_classifier u_classifier (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .vid(parsed_vid),
    .client(classified_client),
    .miss(classified_miss),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_hit(class_hit),
    .cfg_rdata(class_rdata)
  );

  mtna_policer u_policer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .enable(port_control[1]),
    .client(classified_client),
    .red(color_red),
    .green(color_green),
    .metered(color_metered),
    .charge_valid(charge_valid),
    .charge_client(charge_client),
    .charge_length(charge_length),
    .charge_green(charge_green),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_hit(rate_hit),
    .cfg_rdata(rate_rdata)
  );

  // STAGE CARRY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_data <= '0;
      stage_term <= '0;
      stage_cut <= '0;
      stage_trigger <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:0], parsed_valid};
      stage_start <= {stage_start[3:0], parsed_start};
      stage_data <= {stage_data[3:0], parsed_data};
      stage_term <= {stage_term[3:0], parsed_term};
      stage_cut <= {stage_cut[3:0], parsed_cut};
      stage_trigger <= {stage_trigger[3:0], parsed_trigger};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      stage_control_ok <= {stage_control_ok[3:0], parsed_control_ok};
      stage_overflow <= {stage_overflow[3:0], parsed_overflow};
      stage_enabled <= {stage_enabled[3:0], parsed_enabled};
      stage_block[0] <= encoded_block;
      stage_block[1] <= stage_block[0];
      stage_block[2] <= stage_block[1];
      stage_block[3] <= stage_block[2];
      policed_client <= classified_client;
      policed_miss <= classified_miss;
      decided_client <= policed_client;
      decided_miss <= policed_miss;
      decided_red <= color_red;
      decided_green <= color_green;
      decided_metered <= color_metered;
      aligned_client <= decided_client;
      aligned_miss <= decided_miss;
      aligned_red <= decided_red;
      aligned_green <= decided_green;
      aligned_metered <= decided_metered;
    end
  end

  // LINES
  mtna_rx_packer u_packer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .in_valid(stage_valid[4]),
    .in_start(stage_start[4]),
    .in_data(stage_data[4]),
    .in_term(stage_term[4]),
    .in_control_ok(stage_control_ok[4]),
    .in_cut(stage_cut[4]),
    .in_overflow(stage_overflow[4]),
    .in_trigger(stage_trigger[4]),
    .in_enabled(stage_enabled[4]),
    .in_block(stage_block[3]),
    .in_client(aligned_client),
    .in_miss(aligned_miss),
    .in_red(aligned_red),
    .in_green(aligned_green),
    .in_metered(aligned_metered),
    .in_fcs_ok(fcs_ok),
    .in_length(frame_length),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_client(line_client),
    .line_sop(line_sop),
    .line_eop(line_eop),
    .line_abort(line_abort),
    .line_count(line_count),
    .line_ready(line_ready),
    .ing_credit(ing_credit),
    .count_frame(count_frame),
    .count_fcs_error(count_fcs_error),
    .count_class_miss(count_class_miss),
    .count_red_drop(count_red_drop),
    .count_abort(count_abort),
    .charge_valid(charge_valid),
    .charge_client(charge_client),
    .charge_length(charge_length),
    .charge_green(charge_green)
  );

  // REQUEST STAGE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_wdata <= cfg_wdata;
    end
  end

  // CONTROL AND COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_control <= 2'b01;
    end else if (request_valid && request_write && control_pick) begin
      port_control <= request_wdata[1:0];
    end
  end

  assign counter_event = {count_abort, count_red_drop, count_class_miss, count_fcs_error, count_frame};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    mtna_rx_counter u_counter (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .event_pulse(counter_event[i]),
      .value(counter_value[i])
    );
  end

  // READ SELECT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_pick <= '0;
      control_pick <= 1'b0;
    end else begin
      counter_pick[0] <= (cfg_addr == ADDR_RX_FRAMES) && !cfg_write;
      counter_pick[1] <= (cfg_addr == ADDR_RX_FCS_ERRORS) && !cfg_write;
      counter_pick[2] <= (cfg_addr == ADDR_RX_CLASS_MISSES) && !cfg_write;
      counter_pick[3] <= (cfg_addr == ADDR_RX_RED_DROPS) && !cfg_write;
      counter_pick[4] <= (cfg_addr == ADDR_RX_ABORTS) && !cfg_write;
      control_pick <= (cfg_addr == ADDR_PORT_CONTROL);
    end
  end

  always_comb begin
    counter_read = 32'h0;
    for (int i = 0; i < 5; i++) begin
      if (counter_pick[i]) begin
        counter_read = counter_read | counter_value[i];
      end
    end
  end

  assign local_hit = control_pick || (counter_pick != 5'h0);
  assign local_rdata = control_pick ? {30'h0, port_control} : counter_read;

  // RESPONSE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_hit <= 1'b0;
      cfg_rsp_data <= 32'h0;
    end else begin
      cfg_rsp_valid <= request_valid;
      cfg_rsp_hit <= request_valid && (local_hit || class_hit || rate_hit);
      if (!request_valid || request_write) begin
        cfg_rsp_data <= 32'h0;
      end else begin
        cfg_rsp_data <= local_rdata | class_rdata | rate_rdata;
      end
    end
  end

endmodule
