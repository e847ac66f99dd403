// MTN lane receiver: captures lane words, flags markers and fills the lane's deskew buffer.
module mtna_mtn_rx
  import mtna_pkg::*;
(
  // LANE SIDE
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,         // synchronized to rx_clk
  input  logic [LINE_W-1:0]    rx_data,

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 clearing,         // the buffer is being emptied on both sides
  output logic [5:0]           write_pointer,    // binary, registered on core_clk
  input  logic                 read,
  input  logic [4:0]           read_address,
  output logic [LINE_W-1:0]    read_word,        // one cycle after read
  output logic                 read_marker,
  output logic                 read_copy
);

  localparam int ENTRY_W = 276;
  localparam int MACROS = 6;

  logic [LINE_W-1:0]   captured;
  logic                marker;
  logic [ENTRY_W-1:0]  write_entry;
  logic [ENTRY_W-1:0]  read_entry;
  logic [5:0]          write_binary;
  logic [5:0]          wr_gray;
  logic [5:0]          gray_at_core;
  logic [5:0]          binary_at_core;
  logic                wr_active;
  logic                rd_active;
  logic                wr_active_at_core;
  logic                rd_active_at_lane;
  logic                lane_clearing;

  // CAPTURE
  always_ff @(posedge rx_clk) begin
    captured <= rx_data;
  end

  assign marker = (captured[1:0] == SYNC_CTRL) && (captured[9:2] == BT_ORDSET) && (captured[17:10] == MARKER_CODE);

  // Entry holds the word, the marker flag, the table copy (octet 2 bit 0) and spare bits
  assign write_entry = {10'b0, captured[18] && marker, marker, captured};

  // RESET CROSSING
  always_ff @(posedge rx_clk) begin
    wr_active <= rx_rst_n;
  end

  always_ff @(posedge core_clk) begin
    rd_active <= core_rst_n;
  end

  mtna_sync u_sync_write_active (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(wr_active),
    .sync_out(wr_active_at_core)
  );

  mtna_sync u_sync_read_active (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .async_in(rd_active),
    .sync_out(rd_active_at_lane)
  );

  assign lane_clearing = !rx_rst_n || !rd_active_at_lane;
  assign clearing = !core_rst_n || !wr_active_at_core;

  // WRITE POINTER
  always_ff @(posedge rx_clk) begin
    if (lane_clearing) begin
      write_binary <= '0;
      wr_gray <= '0;
    end else begin
      write_binary <= write_binary + 1'b1;
      wr_gray <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  mtna_sync #(.WIDTH(6)) u_sync_wr_gray (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(wr_gray),
    .sync_out(gray_at_core)
  );

  for (genvar i = 0; i < 6; i++) begin : g_gray
    assign binary_at_core[i] = ^gray_at_core[5:i];
  end

  always_ff @(posedge core_clk) begin
    if (clearing) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= binary_at_core;
    end
  end

  // DESKEW BUFFER
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mtna_rf_32x46 u_rf (
      .write_clk(rx_clk),
      .write(!lane_clearing),
      .write_address(write_binary[4:0]),
      .write_data(write_entry[46*m +: 46]),
      .read_clk(core_clk),
      .read(read),
      .read_address(read_address),
      .read_data(read_entry[46*m +: 46])
    );
  end

  assign read_word = read_entry[LINE_W-1:0];
  assign read_marker = read_entry[LINE_W];
  assign read_copy = read_entry[LINE_W+1];

endmodule
