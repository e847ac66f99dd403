// Register file of 46 bits with one write port and one registered read port on separate clocks.
module mtna_rf_32x46 (
  input  logic        write_clk,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({46{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
