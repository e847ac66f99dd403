module mtna_client_sink (
  input  logic        clk,
  input  int          port_number,
  input  logic [63:0] data,
  input  logic [7:0]  ctrl
);

  timeunit 1ns;
  timeprecision 1ps;

  import mtna_pkg::*;
  import mtna_model_pkg::*;

  // STATE
  bit          in_frame = 1'b0;
  octets_t     frame;
  real         word_times [$];
  int          frames_seen = 0;
  int          errored_seen = 0;
  int          gap_words = 0;         // idle words still counted as gap
  bit          stray = 1'b0;          // data outside a frame already reported
  bit          after_error = 1'b0;    // last frame closed in error, no idle seen since
  int          gap_octets = -1;       // since the last terminate, -1 after an error or a stray word
  logic [71:0] start_value;
  logic [71:0] idle_value;
  logic [71:0] error_value;

  initial begin
    start_value = start_word();
    idle_value = idle_word();
    error_value = {8'hFF, {8{XC_ERROR}}};
  end

  function automatic void report(input string message);
    if (!mtna_tb.sink_relaxed[port_number]) begin
      mtna_tb.scoreboard.fail($sformatf("port %0d: %s", port_number, message));
    end
  endfunction

  // The words of a whole frame count as carried, and so do up to two idle
  // words after it, which is the most a 12-octet gap can take.
  function automatic void close_frame(input bit errored);
    frames_seen++;
    gap_words = 2;
    if (errored) begin
      errored_seen++;
      gap_words = 0;
    end else begin
      foreach (word_times[i]) begin
        mtna_tb.scoreboard.count_egress(port_number, word_times[i]);
      end
    end
    mtna_tb.scoreboard.post(port_number, frame, errored);
  endfunction

  // A frame is a start word, data octets and a terminate. Only idles, and
  // error words after a cut frame, may stand between frames.
  always @(negedge clk) begin
    logic [7:0] octet_value;
    bit         close;
    bit         errored;
    bit         restart;

    close = 1'b0;
    errored = 1'b0;
    restart = 1'b0;
    mtna_tb.scoreboard.count_word(1'b1, port_number, $realtime);

    if (!mtna_tb.sink_enable[port_number]) begin
      in_frame = 1'b0;
      after_error = 1'b0;
      gap_octets = -1;
    end else if ($isunknown({data, ctrl})) begin
      report("unknown transmit word");
      close = in_frame;
      errored = 1'b1;
    end else if (!in_frame) begin
      if ({ctrl, data} == start_value) begin
        restart = 1'b1;
        stray = 1'b0;
        if (gap_octets >= 0) begin
          mtna_tb.scoreboard.count_gap(port_number, gap_octets, $realtime);
        end
      end else if ({ctrl, data} == idle_value) begin
        stray = 1'b0;
        after_error = 1'b0;
        if (gap_octets >= 0) begin
          gap_octets += 8;
        end
        if (gap_words > 0) begin
          gap_words--;
          mtna_tb.scoreboard.count_egress(port_number, $realtime);
        end
      end else begin
        gap_octets = -1;
        if (after_error && {ctrl, data} == error_value) begin
          report("second error word after a frame closed in error");
          after_error = 1'b0;
        end
        for (int i = 0; i < 8; i++) begin
          octet_value = data[8*i +: 8];
          if (!(ctrl[i] && (octet_value == XC_IDLE || octet_value == XC_ERROR)) && !stray) begin
            report($sformatf("octet %02x (control %0d) between frames", octet_value, ctrl[i]));
            stray = 1'b1;
          end
        end
      end
    end else if ({ctrl, data} == start_value) begin
      report("start word inside a frame");
      close = 1'b1;
      errored = 1'b1;
      restart = 1'b1;
    end else begin
      word_times.push_back($realtime);
      for (int i = 0; i < 8 && !close; i++) begin
        octet_value = data[8*i +: 8];
        if (!ctrl[i]) begin
          frame.push_back(octet_value);
        end else begin
          close = 1'b1;
          gap_octets = 8 - i;
          if (octet_value != XC_TERM) begin
            errored = 1'b1;
            if (octet_value != XC_ERROR) begin
              report($sformatf("control octet %02x inside a frame", octet_value));
            end else if ({ctrl, data} != error_value) begin
              report("frame closed by a word that is not a whole error word");
            end
          end
        end
      end
    end

    if (close) begin
      in_frame = 1'b0;
      after_error = errored;
      if (errored) begin
        gap_octets = -1;
      end
      close_frame(errored);
    end
    if (restart) begin
      gap_octets = -1;
      in_frame = 1'b1;
      after_error = 1'b0;
      frame = {};
      word_times = {$realtime};
    end
  end

endmodule
