// Root clock mux: test_clk in place of the functional clock in test mode.
module mtna_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : clk_in;

endmodule
