// Top registers of the receive side: identity, status, realignments and the receive slot tables.
module mtna_top_registers
  import mtna_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,

  // CONFIGURATION
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rsp_valid,
  output logic              cfg_rsp_hit,
  output logic [31:0]       cfg_rsp_data,

  // START-UP
  output logic              init_done,

  // DESKEW
  input  logic              realign,
  input  logic [LANES-1:0]  lane_aligned,
  input  logic              deskewed,
  input  logic [7:0]        skew,
  input  logic              receive_copy,
  output logic [15:0]       marker_rounds,    // copy of the register kept by the transmit calendar
  output logic              table_write,
  output logic [SLOT_W-1:0] table_index,
  output logic [3:0]        table_write_entry,
  input  logic [3:0]        table_read_active,
  input  logic [3:0]        table_read_standby
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_4E41;
  localparam int QUIET_CYCLES = 16;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_MARKER_ROUNDS = 10'h002;
  localparam logic [9:0] ADDR_TABLE_SWITCH = 10'h003;
  localparam logic [9:0] ADDR_REALIGNMENTS = 10'h004;
  localparam logic [3:0] PAGE_RX_STANDBY = 4'h2;   // 0x200 to 0x29C
  localparam logic [3:0] PAGE_RX_ACTIVE = 4'h4;    // 0x400 to 0x49C

  logic [4:0]  quiet_count;
  logic [31:0] realignments;
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [15:0] request_wdata;
  logic        in_table;
  logic        read_hit;
  logic [31:0] read_data;

  // START-UP
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      quiet_count <= quiet_count + 5'd1;
      init_done <= (quiet_count == 5'(QUIET_CYCLES - 1));
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      realignments <= '0;
    end else if (realign) begin
      realignments <= realignments + 32'd1;
    end
  end

  // REQUEST STAGE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata[15:0];
    end
  end

  assign in_table = (request_addr[5:0] < 6'(SLOTS));
  assign table_index = request_addr[5:0];
  assign table_write = request_valid && request_write && (request_addr[9:6] == PAGE_RX_STANDBY) && in_table;
  assign table_write_entry = {request_wdata[8], request_wdata[2:0]};

  // The calendar owns MARKER_ROUNDS and answers for it. This copy follows
  // every write so that the deskew period check agrees with the calendar.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      marker_rounds <= 16'(MARKER_ROUNDS_DEFAULT);
    end else if (request_valid && request_write && (request_addr == ADDR_MARKER_ROUNDS)) begin
      marker_rounds <= request_wdata[15:0];
    end
  end

  // READ DECODE
  always_comb begin
    read_hit = 1'b1;
    read_data = '0;
    if (request_addr == ADDR_ID) begin
      read_data = ID_VALUE;
    end else if (request_addr == ADDR_STATUS) begin
      read_data = {16'b0, skew, 4'b0, deskewed, lane_aligned[1], lane_aligned[0], init_done};
    end else if (request_addr == ADDR_TABLE_SWITCH) begin
      read_data = {28'b0, receive_copy, 3'b0};
    end else if (request_addr == ADDR_REALIGNMENTS) begin
      read_data = realignments;
    end else if ((request_addr[9:6] == PAGE_RX_STANDBY) && in_table) begin
      read_data = {23'b0, table_read_standby[3], 5'b0, table_read_standby[2:0]};
    end else if ((request_addr[9:6] == PAGE_RX_ACTIVE) && in_table) begin
      read_data = {23'b0, table_read_active[3], 5'b0, table_read_active[2:0]};
    end else begin
      read_hit = 1'b0;
    end
  end

  // RESPONSE STAGE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_hit <= 1'b0;
      cfg_rsp_data <= '0;
    end else begin
      cfg_rsp_valid <= request_valid;
      cfg_rsp_hit <= request_valid && (request_write ? table_write : read_hit);
      cfg_rsp_data <= (request_valid && !request_write && read_hit) ? read_data : '0;
    end
  end

endmodule
