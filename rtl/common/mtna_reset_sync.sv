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

  assign rst_out_n = test_mode ? rst_in_n : stage3;

endmodule
