// MTN lane transmitter: lane words from core_clk to tx_clk through an async FIFO.
module mtna_mtn_tx
  import mtna_pkg::*;
#(
  parameter int FIFO_ADDR_W = 3,
  parameter int READY_LIMIT = 4,   // highest writer count that still gives ready
  parameter int START_FILL = 3     // words held before the first marker leaves
) (
  // CORE SIDE
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              write,          // common to both lanes
  input  logic [LINE_W-1:0] word,
  output logic              ready,          // registered
  output logic              core_clearing,

  // TRANSMIT SIDE
  input  logic              tx_clk,
  input  logic              tx_rst_n,
  input  logic              read,           // common to both lanes
  output logic              can_read,
  output logic [LINE_W-1:0] tx_data         // registered
);

  logic [FIFO_ADDR_W:0] write_count;
  logic                 full;
  logic [LINE_W-1:0]    head;
  logic                 empty;
  logic [FIFO_ADDR_W:0] read_count;
  logic                 tx_clearing;
  logic                 head_marker;
  logic                 restarting;
  logic                 was_clearing;

  mtna_async_fifo #(
    .WIDTH(LINE_W),
    .ADDR_W(FIFO_ADDR_W)
  ) u_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en(write),
    .wr_data(word),
    .wr_full(full),
    .wr_count(write_count),
    .wr_clearing(core_clearing),
    .rd_clk(tx_clk),
    .rd_rst_n(tx_rst_n),
    .rd_en(read),
    .rd_data(head),
    .rd_empty(empty),
    .rd_count(read_count),
    .rd_clearing(tx_clearing)
  );

  // WRITE SIDE
  // Ready stays low for one more cycle after clearing ends. That is the cycle of the
  // calendar's restart, which must not see a word taken, or the word that it held
  // through the clearing (a marker after a core reset) goes out ahead of the new marker.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      was_clearing <= 1'b1;
      ready <= 1'b0;
    end else begin
      was_clearing <= core_clearing;
      ready <= !core_clearing && !was_clearing && !full && (write_count <= READY_LIMIT[FIFO_ADDR_W:0]);
    end
  end

  // READ SIDE
  assign head_marker = (head[1:0] == SYNC_CTRL) && (head[9:2] == BT_ORDSET) && (head[17:10] == MARKER_CODE);
  assign can_read = !empty && !tx_clearing && (!restarting || !head_marker || (read_count >= START_FILL[FIFO_ADDR_W:0]));

  // While restarting, words ahead of the first marker are dropped and the lane
  // carries the invalid sync header 00 so that the far end cannot lock early.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || tx_clearing) begin
      restarting <= 1'b1;
    end else if (read && head_marker) begin
      restarting <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || tx_clearing) begin
      tx_data <= '0;
    end else if (read && (!restarting || head_marker)) begin
      tx_data <= head;
    end else begin
      tx_data <= '0;
    end
  end

endmodule
