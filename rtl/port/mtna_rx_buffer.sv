// Receive elastic buffer that carries frame words into core_clk and leaves idle words out.
module mtna_rx_buffer #(
  parameter int ADDR_W = 5
) (
  // CLIENT SIDE
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read,
  output logic [63:0] read_data,
  output logic [7:0]  read_ctrl,
  output logic        read_cut,       // marks that the writer lost words of a frame
  output logic        empty,
  output logic        clearing
);

  import mtna_pkg::*;

  localparam int WIDTH = 73;

  logic [63:0]      in_data;
  logic [7:0]       in_ctrl;
  logic             in_frame;
  logic             dropping;
  logic             cut_pending;
  logic             is_start;
  logic             is_end;
  logic             frame_word;
  logic             write_cut;
  logic             write_word;
  logic             lost;
  logic             write_enable;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] fifo_read_data;
  logic             wr_full;
  logic             wr_clearing;

  // INPUT REGISTER
  always_ff @(posedge rx_clk) begin
    in_data <= rx_data;
    in_ctrl <= rx_ctrl;
  end

  // FRAME TRACKING
  assign is_start = in_ctrl[0] && (in_data[7:0] == XC_START);
  assign is_end = in_frame && !is_start && (in_ctrl != 8'h00);
  assign frame_word = is_start || (in_frame && !dropping);

  // A cut marker goes in ahead of any later word, so a frame that meets a pending
  // cut is lost whole and shares that marker.
  assign write_cut = cut_pending && !wr_full;
  assign write_word = frame_word && !wr_full && !cut_pending;
  assign lost = frame_word && !write_word;
  assign write_enable = write_cut || write_word;
  assign write_data = write_cut ? {1'b1, 72'h0} : {1'b0, in_ctrl, in_data};

  always_ff @(posedge rx_clk) begin
    if (wr_clearing) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (is_start) begin
        in_frame <= 1'b1;
      end else if (is_end) begin
        in_frame <= 1'b0;
      end

      if (is_start) begin
        dropping <= lost;
      end else if (is_end) begin
        dropping <= 1'b0;
      end else if (lost) begin
        dropping <= 1'b1;
      end

      if (lost) begin
        cut_pending <= 1'b1;
      end else if (write_cut) begin
        cut_pending <= 1'b0;
      end
    end
  end

  // CROSSING
  mtna_async_fifo #(
    .WIDTH(WIDTH),
    .ADDR_W(ADDR_W)
  ) u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_en(write_enable),
    .wr_data(write_data),
    .wr_full(wr_full),
    .wr_count(),
    .wr_clearing(wr_clearing),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en(read),
    .rd_data(fifo_read_data),
    .rd_empty(empty),
    .rd_count(),
    .rd_clearing(clearing)
  );

  assign read_cut = fifo_read_data[72];
  assign read_ctrl = fifo_read_data[71:64];
  assign read_data = fifo_read_data[63:0];

endmodule
