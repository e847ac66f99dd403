module mtna_client_source (
  input  logic        clk,
  input  int          port_number,
  output logic [63:0] data,
  output logic [7:0]  ctrl
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // STATE
  int  next_seq [CLIENT_SLOTS];
  int  size_index = 0;
  int  client_index = 0;
  int  gap_carry = 0;
  int  idle_carry = 0;

  logic [71:0] words [$];

  function automatic void reset_state();
    for (int c = 0; c < CLIENT_SLOTS; c++) begin
      next_seq[c] = 0;
    end
    size_index = 0;
    client_index = 0;
    gap_carry = 0;
    idle_carry = 0;
  endfunction

  function automatic int choose_length();
    int count;
    count = mtna_tb.traffic_sizes[port_number].size();
    if (mtna_tb.traffic_mix[port_number] != 0) begin
      return mtna_tb.workload_length(port_number);
    end
    if (mtna_tb.traffic_random[port_number]) begin
      return mtna_tb.traffic_sizes[port_number][$urandom_range(count - 1)];
    end
    size_index = (size_index + 1) % count;
    return mtna_tb.traffic_sizes[port_number][size_index];
  endfunction

  function automatic int choose_client();
    client_index = (client_index + 1) % mtna_tb.traffic_clients[port_number];
    return client_index;
  endfunction

  // Idle words after the terminate word. The deficit carried from frame to
  // frame keeps the average gap, terminate included, at the requested octets.
  function automatic int gap_words(input int length);
    int tail;
    int wanted;
    int gap;
    int count;
    tail = 8 - (length % 8);
    wanted = mtna_tb.traffic_gap[port_number] + gap_carry;
    gap = tail;
    count = 0;
    while (gap < wanted - 3) begin
      gap += 8;
      count++;
    end
    gap_carry = wanted - gap;
    return count;
  endfunction

  // Words change on the falling edge, half a cycle clear of the capture edge.
  task automatic drive(input logic [71:0] word);
    @(negedge clk);
    mtna_tb.scoreboard.count_word(1'b0, port_number, $realtime);
    data = word[63:0];
    ctrl = word[71:64];
  endtask

  // TRAFFIC
  initial begin
    logic [71:0] idle;
    int length;
    int client;
    int seq;
    int vid;
    bit bad;
    bit open;
    bit marred;
    int marred_octet;
    logic [71:0] marred_word;
    int gap;
    int load_words;
    fate_t fate;
    octets_t frame;

    idle = idle_word();
    data = idle[63:0];
    ctrl = idle[71:64];
    reset_state();

    forever begin
      if (!mtna_tb.traffic_enable[port_number] || mtna_tb.traffic_sizes[port_number].size() == 0 ||
          mtna_tb.traffic_budget[port_number] == 0) begin
        drive(idle);
        continue;
      end
      if (mtna_tb.traffic_budget[port_number] > 0) begin
        mtna_tb.traffic_budget[port_number]--;
      end

      length = choose_length();
      client = choose_client();
      seq = next_seq[client];
      next_seq[client]++;
      vid = vlan_of_client(client);
      bad = 1'b0;
      fate = FATE_MUST;
      if (mtna_tb.bad_fcs_requests[port_number] > 0) begin
        mtna_tb.bad_fcs_requests[port_number]--;
        bad = 1'b1;
        fate = FATE_NEVER;
      end else if (mtna_tb.miss_requests[port_number] > 0) begin
        mtna_tb.miss_requests[port_number]--;
        vid = 32'hABC;
        fate = FATE_NEVER;
      end else if (client == mtna_tb.policed_client[port_number] || mtna_tb.traffic_disturbed[port_number] ||
                   length < 64) begin
        fate = FATE_MAY;
      end

      frame = build_frame(port_number, client, seq, length, vid, bad);
      frame_words(frame, words);

      // a frame that ends in data, or an error character in the start word
      open = mtna_tb.open_frames[port_number] > 0;
      marred = mtna_tb.start_error_octet[port_number] > 0;
      if (open) begin
        mtna_tb.open_frames[port_number]--;
        while (words[words.size() - 1][71:64] != 8'h00) begin
          void'(words.pop_back());
        end
      end
      if (marred) begin
        marred_octet = mtna_tb.start_error_octet[port_number];
        marred_word = words[0];
        marred_word[8*marred_octet +: 8] = XC_ERROR;
        marred_word[64 + marred_octet] = 1'b1;
        words[0] = marred_word;
        mtna_tb.start_error_octet[port_number] = 0;
      end
      if (open || marred) begin
        fate = FATE_NEVER;
        mtna_tb.fault_ids[port_number] = (client << 24) | seq;
      end
      mtna_tb.scoreboard.note_sent(port_number, client, seq, length, vid, bad, fate);

      gap = open ? mtna_tb.open_gap[port_number] : gap_words(length);
      foreach (words[i]) begin
        drive(words[i]);
        mtna_tb.scoreboard.count_ingress(port_number);
      end
      repeat (gap) begin
        drive(idle);
        mtna_tb.scoreboard.count_ingress(port_number);
      end

      idle_carry += (words.size() + gap) * mtna_tb.traffic_extra_idle[port_number];
      load_words = idle_carry / 100;
      idle_carry -= load_words * 100;
      repeat (load_words) begin
        drive(idle);
      end
    end
  end

endmodule
