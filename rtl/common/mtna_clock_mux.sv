// Root clock mux: test_clk in place of the functional clock in test mode.
module mtna_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // Kit cells, because a mapped mux keeps a consensus term that no case analysis can cut
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(clk_in),
    .A2(functional_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
