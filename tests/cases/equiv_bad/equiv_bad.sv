// Two registered gates with scan ports, the RTL side of the equivalence reject case.
module equiv_bad (
  input  logic       clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic [1:0] y
);

  // Scan chains are stitched after synthesis
  assign scan_out = 1'b0;

  always_ff @(posedge clk) begin
    y[0] <= a[0] & b[0];
    y[1] <= a[1] ^ b[1];
  end

endmodule
