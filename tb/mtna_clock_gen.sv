module mtna_clock_gen (
  output logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 1.0;
  real ppm = 0.0;              // positive runs faster
  real start_ns = 0.0;         // first rising edge
  bit  running = 1'b0;

  real next_edge;
  real half_period;

  function automatic void start(input real period, input real offset_ppm, input real first_edge);
    period_ns = period;
    ppm = offset_ppm;
    start_ns = first_edge;
    running = 1'b1;
  endfunction

  // The edge already scheduled keeps the old offset.
  function automatic void retune(input real offset_ppm);
    ppm = offset_ppm;
    half_period = period_ns / (2.0 * (1.0 + ppm * 1.0e-6));
  endfunction

  initial begin
    clk = 1'b0;
    wait (running);
    half_period = period_ns / (2.0 * (1.0 + ppm * 1.0e-6));
    next_edge = start_ns;
    if (next_edge < $realtime) begin
      next_edge = $realtime;
    end

    // Edges stay on a real-valued grid and each delay is rounded on its own,
    // so the average frequency is exact at any time precision.
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge += half_period;
    end
  end

endmodule
