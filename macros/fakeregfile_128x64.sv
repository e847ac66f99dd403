// Simulation model of the kit's 128x64 register file, one write and one read port on separate clocks.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [6:0] waddr_in,
  input  logic wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wclk
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // RANDOM START
  initial begin
    if ($test$plusargs("random_memories")) begin
      foreach (memory[address]) begin
        memory[address] = {$urandom(), $urandom()};
      end
    end
  end

endmodule
