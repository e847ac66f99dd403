// Asynchronous FIFO with Gray pointers in which either side's reset empties both sides.
module mtna_async_fifo #(
  parameter int WIDTH = 72,
  parameter int ADDR_W = 4
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,      // synchronous, already synchronized to wr_clk
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [ADDR_W:0]  wr_count,      // entries in use, as the writer sees them
  output logic             wr_clearing,   // writes are dropped while high

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [ADDR_W:0]  rd_count,
  output logic             rd_clearing    // the reader treats this as a frame abort
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] wr_bin;
  logic [ADDR_W:0] wr_gray;
  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_gray_at_wr;
  logic [ADDR_W:0] wr_gray_at_rd;
  logic [ADDR_W:0] rd_bin_at_wr;
  logic [ADDR_W:0] wr_bin_at_rd;
  logic            wr_active;
  logic            rd_active;
  logic            wr_active_at_rd;
  logic            rd_active_at_wr;

  function automatic logic [ADDR_W:0] gray_to_bin(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] bin;
    bin[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // RESET CROSSING
  always_ff @(posedge wr_clk) begin
    wr_active <= wr_rst_n;
  end

  always_ff @(posedge rd_clk) begin
    rd_active <= rd_rst_n;
  end

  mtna_sync u_sync_wr_active (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .async_in(wr_active),
    .sync_out(wr_active_at_rd)
  );

  mtna_sync u_sync_rd_active (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .async_in(rd_active),
    .sync_out(rd_active_at_wr)
  );

  assign wr_clearing = !wr_rst_n || !rd_active_at_wr;
  assign rd_clearing = !rd_rst_n || !wr_active_at_rd;

  // WRITE POINTER
  assign rd_bin_at_wr = gray_to_bin(rd_gray_at_wr);
  assign wr_count = wr_bin - rd_bin_at_wr;
  assign wr_full = wr_count[ADDR_W];

  always_ff @(posedge wr_clk) begin
    if (wr_clearing) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full && !wr_clearing) begin
      storage[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  mtna_sync #(.WIDTH(ADDR_W + 1)) u_sync_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .async_in(wr_gray),
    .sync_out(wr_gray_at_rd)
  );

  // READ POINTER
  assign wr_bin_at_rd = rd_clearing ? '0 : gray_to_bin(wr_gray_at_rd);
  assign rd_count = wr_bin_at_rd - rd_bin;
  assign rd_empty = (rd_count == '0);
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clearing) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end
  end

  mtna_sync #(.WIDTH(ADDR_W + 1)) u_sync_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .async_in(rd_gray),
    .sync_out(rd_gray_at_wr)
  );

endmodule
