// Both MTN lanes: transmit buffers in lock step, receive capture and deskew.
module mtna_lane_pair
  import mtna_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  tx_clk,
  input  logic                  tx_rst_n,
  input  logic [LANES-1:0]      rx_clk,
  input  logic [LANES-1:0]      rx_rst_n,

  // CALENDAR
  input  logic                  lane_valid,
  input  logic [LINE_W-1:0]     lane0_word,
  input  logic [LINE_W-1:0]     lane1_word,
  output logic                  lane_ready,
  output logic                  lane_restart,

  // LANE PINS
  output logic [LINE_W-1:0]     mtn0_tx_data,
  output logic [LINE_W-1:0]     mtn1_tx_data,
  input  logic [LINE_W-1:0]     mtn0_rx_data,
  input  logic [LINE_W-1:0]     mtn1_rx_data,

  // REASSEMBLY
  output logic                  burst_valid,
  output logic [LINE_W-1:0]     burst_word,
  output logic [PORT_W-1:0]     burst_port,
  output logic                  realign,
  output logic [PORTS*3-1:0]    port_slots,

  // REGISTERS
  input  logic [15:0]           marker_rounds,
  input  logic                  table_write,
  input  logic [SLOT_W-1:0]     table_index,
  input  logic [3:0]            table_write_entry,
  output logic [3:0]            table_read_active,
  output logic [3:0]            table_read_standby,
  output logic                  receive_copy,
  output logic [LANES-1:0]      lane_aligned,
  output logic                  deskewed,
  output logic [7:0]            skew
);

  // LANE TRANSMIT
  logic [LANES-1:0] tx_ready;
  logic [LANES-1:0] tx_core_clearing;
  logic [LANES-1:0] tx_can_read;
  logic             tx_write;
  logic             tx_read;
  logic             tx_clearing;
  logic             tx_was_clearing;

  // Both buffers take and give words only together, so the lanes stay in
  // lock step even when their pointer synchronizers resolve a cycle apart.
  assign tx_clearing = |tx_core_clearing;
  assign tx_write = lane_valid && !tx_clearing;
  assign tx_read = &tx_can_read;
  assign lane_ready = &tx_ready;

  mtna_mtn_tx u_mtn0_tx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write(tx_write),
    .word(lane0_word),
    .ready(tx_ready[0]),
    .core_clearing(tx_core_clearing[0]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .read(tx_read),
    .can_read(tx_can_read[0]),
    .tx_data(mtn0_tx_data)
  );

  mtna_mtn_tx u_mtn1_tx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write(tx_write),
    .word(lane1_word),
    .ready(tx_ready[1]),
    .core_clearing(tx_core_clearing[1]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .read(tx_read),
    .can_read(tx_can_read[1]),
    .tx_data(mtn1_tx_data)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_was_clearing <= 1'b1;
      lane_restart <= 1'b0;
    end else begin
      tx_was_clearing <= tx_clearing;
      lane_restart <= tx_was_clearing && !tx_clearing;
    end
  end

  // LANE RECEIVE
  logic [LANES-1:0]             rx_clearing;
  logic [LANES-1:0][5:0]        rx_write_pointer;
  logic [LANES-1:0]             rx_read;
  logic [LANES-1:0][4:0]        rx_read_address;
  logic [LANES-1:0][LINE_W-1:0] rx_read_word;
  logic [LANES-1:0]             rx_read_marker;
  logic                         rx_read_copy;

  mtna_mtn_rx u_mtn0_rx (
    .rx_clk(rx_clk[0]),
    .rx_rst_n(rx_rst_n[0]),
    .rx_data(mtn0_rx_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clearing(rx_clearing[0]),
    .write_pointer(rx_write_pointer[0]),
    .read(rx_read[0]),
    .read_address(rx_read_address[0]),
    .read_word(rx_read_word[0]),
    .read_marker(rx_read_marker[0]),
    .read_copy(rx_read_copy)
  );

  // Lane 1's table copy flag is not used because the receiver follows lane 0's marker.
  mtna_mtn_rx u_mtn1_rx (
    .rx_clk(rx_clk[1]),
    .rx_rst_n(rx_rst_n[1]),
    .rx_data(mtn1_rx_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clearing(rx_clearing[1]),
    .write_pointer(rx_write_pointer[1]),
    .read(rx_read[1]),
    .read_address(rx_read_address[1]),
    .read_word(rx_read_word[1]),
    .read_marker(rx_read_marker[1]),
    .read_copy()
  );

  // DESKEW
  mtna_deskew u_deskew (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clearing(rx_clearing),
    .write_pointer(rx_write_pointer),
    .read(rx_read),
    .read_address(rx_read_address),
    .read_word(rx_read_word),
    .read_marker(rx_read_marker),
    .read_copy(rx_read_copy),
    .burst_valid(burst_valid),
    .burst_word(burst_word),
    .burst_port(burst_port),
    .realign(realign),
    .port_slots(port_slots),
    .marker_rounds(marker_rounds),
    .table_write(table_write),
    .table_write_index(table_index),
    .table_write_entry(table_write_entry),
    .table_read_index(table_index),
    .table_read_active(table_read_active),
    .table_read_standby(table_read_standby),
    .receive_copy(receive_copy),
    .lane_aligned(lane_aligned),
    .deskewed(deskewed),
    .skew(skew)
  );

endmodule
