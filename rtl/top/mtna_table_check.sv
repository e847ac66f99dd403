// Slot table check, one port a cycle: every two slots of a port at least four positions apart.
module mtna_table_check
  import mtna_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,          // the table changed or a switch was asked for
  input  logic [119:0] table_owner,      // 3 bits a slot
  input  logic [39:0]  table_enable,
  output logic         done,
  output logic         pass
);

  logic [2:0] port;
  logic       running;
  logic       failed;

  // ONE PORT
  // Slots four positions apart round 20 positions leave room for at most five, so the
  // spacing rule also enforces the limit of five slots a port.
  logic [19:0] lane0_owned;
  logic [19:0] lane1_owned;
  logic [19:0] occupied;
  logic        port_bad;

  always_comb begin
    for (int position = 0; position < SLOTS_PER_LANE; position++) begin
      lane0_owned[position] = table_enable[position]
                           && table_owner[3*position +: 3] == port;
      lane1_owned[position] = table_enable[SLOTS_PER_LANE + position]
                           && table_owner[3*(SLOTS_PER_LANE + position) +: 3] == port;
    end
    occupied = lane0_owned | lane1_owned;
    port_bad = |(lane0_owned & lane1_owned);
    for (int position = 0; position < SLOTS_PER_LANE; position++) begin
      for (int gap = 1; gap < 4; gap++) begin
        if (occupied[position] && occupied[(position + gap) % SLOTS_PER_LANE]) begin
          port_bad = 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port <= '0;
      running <= 1'b0;
      failed <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (restart) begin
      port <= '0;
      running <= 1'b1;
      failed <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (running) begin
      port <= port + 3'd1;
      failed <= failed || port_bad;
      if (port == 3'(PORTS - 1)) begin
        running <= 1'b0;
        done <= 1'b1;
        pass <= !(failed || port_bad);
      end
    end
  end

endmodule
