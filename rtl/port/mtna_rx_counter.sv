// Event counter of 32 bits that wraps, built from nibbles with registered carry look-ahead.
module mtna_rx_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] value
);

  logic       low_full;     // lowest nibble holds all ones
  logic [7:1] run;          // nibbles 1 up to below this one hold all ones
  logic [7:0] step;

  // The upper nibbles change only when the lowest one wraps, at most once in 16
  // events, so their carry flags may be a cycle old and are registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
    end else begin
      for (int i = 1; i < 8; i++) begin
        run[i] <= &(value[31:4] | ~((28'h1 << (4 * (i - 1))) - 28'h1));
      end
    end
  end

  always_comb begin
    step[0] = event_pulse;
    for (int i = 1; i < 8; i++) begin
      step[i] = event_pulse && low_full && run[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'h0;
      low_full <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (step[i]) begin
          value[4*i +: 4] <= value[4*i +: 4] + 4'h1;
        end
      end
      if (event_pulse) begin
        low_full <= (value[3:0] == 4'hE);
      end
    end
  end

endmodule
