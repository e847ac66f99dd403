// Reset synchronizer: asserts at once, releases on the third clock edge.
module mtna_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,    // shift mode: the reset follows its input directly
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic functional_select;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Kit cells, so that case analysis on test_mode cuts the bypass in functional mode
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(stage3),
    .A2(functional_select),
    .B1(rst_in_n),
    .B2(test_mode),
    .Y(rst_out_n)
  );

endmodule
