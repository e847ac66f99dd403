// Egress line buffer: two single-port banks, free maps in flops and line allocation.
module mtna_egress_buffer
  import mtna_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // WRITES FROM REASSEMBLY
  input  logic                write0_valid,
  input  logic [8:0]          write0_address,
  input  logic [LINE_W-1:0]   write0_line,
  input  logic [8:0]          write0_next,
  input  logic [COUNT_W-1:0]  write0_count,
  input  logic                write0_eop,
  input  logic                write0_error,
  input  logic                write1_valid,
  input  logic [8:0]          write1_address,
  input  logic [LINE_W-1:0]   write1_line,
  input  logic [8:0]          write1_next,
  input  logic [COUNT_W-1:0]  write1_count,
  input  logic                write1_eop,
  input  logic                write1_error,
  input  logic [EGR_BANKS-1:0] bank_written,   // banks taken by the writes, from flops

  // READ FOR THE READER, DATA ONE CYCLE LATER
  input  logic                read_valid,
  input  logic [8:0]          read_address,
  output logic [LINE_W-1:0]   read_line,
  output logic [8:0]          read_next,
  output logic [COUNT_W-1:0]  read_count,
  output logic                read_eop,
  output logic                read_error,

  // FREE LINES
  input  logic                free_valid,
  input  logic [8:0]          free_address,
  output logic [7:0]          alloc_row0,
  output logic [7:0]          alloc_row1,
  input  logic [EGR_BANKS-1:0] alloc_take,
  output logic [9:0]          free_count
);

  // LINK WORD
  localparam int NEXT_LSB = 0;
  localparam int SYNC_LSB = 9;
  localparam int COUNT_LSB = 17;
  localparam int EOP_BIT = 20;
  localparam int ERROR_BIT = 21;

  function automatic logic [255:0] line_payload(input logic [LINE_W-1:0] line);
    logic [255:0] payload;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      payload[64*k +: 64] = line[BLOCK_W*k + 2 +: 64];
    end
    return payload;
  endfunction

  function automatic logic [7:0] line_sync(input logic [LINE_W-1:0] line);
    logic [7:0] sync;
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      sync[2*k +: 2] = line[BLOCK_W*k +: 2];
    end
    return sync;
  endfunction

  // 16-bit priority encoder, lowest index first
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // BANK PORTS
  logic [EGR_BANKS-1:0] bank_enable;
  logic [EGR_BANKS-1:0] bank_write;
  logic [7:0]           bank_address [EGR_BANKS];
  logic [255:0]         bank_payload [EGR_BANKS];
  logic [31:0]          bank_link [EGR_BANKS];
  logic [255:0]         bank_read_payload [EGR_BANKS];
  logic [31:0]          bank_read_link [EGR_BANKS];
  logic                 read_bank;

  always_comb begin
    for (int b = 0; b < EGR_BANKS; b++) begin
      bank_enable[b] = bank_written[b] || (read_valid && read_address[8] == 1'(b));
      bank_write[b] = bank_written[b];
      if (write0_valid && write0_address[8] == 1'(b)) begin
        bank_address[b] = write0_address[7:0];
        bank_payload[b] = line_payload(write0_line);
        bank_link[b] = {10'd0, write0_error, write0_eop, write0_count, line_sync(write0_line), write0_next};
      end else if (write1_valid && write1_address[8] == 1'(b)) begin
        bank_address[b] = write1_address[7:0];
        bank_payload[b] = line_payload(write1_line);
        bank_link[b] = {10'd0, write1_error, write1_eop, write1_count, line_sync(write1_line), write1_next};
      end else begin
        bank_address[b] = read_address[7:0];
        bank_payload[b] = line_payload(write0_line);
        bank_link[b] = '0;
      end
    end
  end

  for (genvar b = 0; b < EGR_BANKS; b++) begin : g_bank
    for (genvar k = 0; k < BLOCKS_PER_LINE; k++) begin : g_payload
      mtna_ram_256x64 u_payload (
        .clk(core_clk),
        .enable(bank_enable[b]),
        .write(bank_write[b]),
        .address(bank_address[b]),
        .write_data(bank_payload[b][64*k +: 64]),
        .read_data(bank_read_payload[b][64*k +: 64])
      );
    end

    mtna_ram_256x32 u_link (
      .clk(core_clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_link[b]),
      .read_data(bank_read_link[b])
    );
  end

  // READ RETURN
  logic [255:0] return_payload;
  logic [31:0]  return_link;

  always_ff @(posedge core_clk) begin
    read_bank <= read_address[8];
  end

  assign return_payload = bank_read_payload[read_bank];
  assign return_link = bank_read_link[read_bank];

  always_comb begin
    for (int k = 0; k < BLOCKS_PER_LINE; k++) begin
      read_line[BLOCK_W*k +: BLOCK_W] = {return_payload[64*k +: 64], return_link[SYNC_LSB + 2*k +: 2]};
    end
  end

  assign read_next = return_link[NEXT_LSB +: 9];
  assign read_count = return_link[COUNT_LSB +: COUNT_W];
  assign read_eop = return_link[EOP_BIT];
  assign read_error = return_link[ERROR_BIT];

  // FREE MAPS AND PREFETCH
  // Each bank keeps up to two free rows taken out of its map ahead of need, so that
  // one allocation a cycle per bank never waits for the search.
  logic [255:0] free_map [EGR_BANKS];
  logic [7:0]   ready_row [EGR_BANKS][2];
  logic [1:0]   ready_valid [EGR_BANKS];
  logic [EGR_BANKS-1:0] map_any;
  logic [7:0]   map_lowest [EGR_BANKS];

  logic [15:0]  group_any [EGR_BANKS];      // groups of 16 rows with a free row
  logic [3:0]   group [EGR_BANKS];
  logic [15:0]  group_bits [EGR_BANKS];
  logic [15:0]  group_left [EGR_BANKS];     // group_bits less the row that the refill takes
  logic [1:0]   valid_after [EGR_BANKS];
  logic [EGR_BANKS-1:0] refill;
  logic [EGR_BANKS-1:0] freed;              // a row of this bank is freed in this cycle
  logic [EGR_BANKS-1:0] bypass;             // the freed row goes straight to the prefetch
  logic [EGR_BANKS-1:0] fill;
  logic [7:0]   fill_row [EGR_BANKS];

  // The search starts from a registered summary of the groups to keep the wide OR
  // out of the path. The searched group is summarized after its refill, because a
  // group emptied by the refill but still marked makes the next refill miss, and near
  // full that halves the refill rate until the prefetched rows run out.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < EGR_BANKS; b++) begin
        group_any[b] <= '1;
      end
    end else begin
      for (int b = 0; b < EGR_BANKS; b++) begin
        for (int g = 0; g < 16; g++) begin
          if (refill[b] && group[b] == 4'(g)) begin
            group_any[b][g] <= group_left[b] != '0;
          end else begin
            group_any[b][g] <= free_map[b][16*g +: 16] != '0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < EGR_BANKS; b++) begin
      group[b] = lowest16(group_any[b]);
      group_bits[b] = free_map[b][16*group[b] +: 16];
      map_any[b] = group_bits[b] != '0;
      map_lowest[b] = {group[b], lowest16(group_bits[b])};
      group_left[b] = group_bits[b] & (group_bits[b] - 16'd1);
      valid_after[b] = alloc_take[b] ? {1'b0, ready_valid[b][1]} : ready_valid[b];
      // A freed row takes the prefetch place ahead of the map, whose summary
      // would hold it back for two cycles while its port may already count it.
      // It also takes the place that this cycle's allocation leaves. It goes to
      // the map only when two rows are prefetched and none is taken, and those
      // two rows cover the summary's two cycles.
      freed[b] = free_valid && free_address[8] == 1'(b);
      bypass[b] = freed[b] && (ready_valid[b] != 2'b11 || alloc_take[b]);
      refill[b] = ready_valid[b] != 2'b11 && map_any[b] && !freed[b];
      fill[b] = refill[b] || bypass[b];
      fill_row[b] = freed[b] ? free_address[7:0] : map_lowest[b];
    end
  end

  logic [EGR_BANKS-1:0] alloc_ready;

  assign alloc_ready = {ready_valid[1][0], ready_valid[0][0]};
  assign alloc_row0 = ready_row[0][0];
  assign alloc_row1 = ready_row[1][0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < EGR_BANKS; b++) begin
        ready_valid[b] <= '0;
        free_map[b] <= '1;
      end
      // rows 0 to 7 of bank 0 start as the empty tail lines of the eight ports
      free_map[0][PORTS-1:0] <= '0;
    end else begin
      for (int b = 0; b < EGR_BANKS; b++) begin
        if (refill[b]) begin
          free_map[b][map_lowest[b]] <= 1'b0;
        end
        if (freed[b] && !bypass[b]) begin
          free_map[b][free_address[7:0]] <= 1'b1;
        end
        ready_valid[b] <= fill[b] ? {valid_after[b][0], 1'b1} : valid_after[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < EGR_BANKS; b++) begin
      if (alloc_take[b]) begin
        ready_row[b][0] <= ready_valid[b][1] ? ready_row[b][1] : fill_row[b];
        ready_row[b][1] <= fill_row[b];
      end else if (!ready_valid[b][0]) begin
        ready_row[b][0] <= fill_row[b];
      end else if (!ready_valid[b][1]) begin
        ready_row[b][1] <= fill_row[b];
      end
    end
  end

  // BANK CHECKS
  // No lane block may wait for a bank cycle: the two writes of a burst never share a
  // bank, the reader never takes a written bank, and an allocation always finds a row.
  // The checks wait for the first reset. Before it the write and read registers hold
  // their start values, and the reset synchronizer gives a high reset until its first
  // clock edge, so a start of all ones shows two writes to bank 1 at time 0.
  bit reset_seen = 1'b0;   // checks only

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  writes_apart: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    !(write0_valid && write1_valid && write0_address[8] == write1_address[8]));
  read_apart: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    !(read_valid && ((write0_valid && write0_address[8] == read_address[8])
                  || (write1_valid && write1_address[8] == read_address[8]))));
  allocation_ready: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    (alloc_take & ~alloc_ready) == '0);

  // FREE COUNT
  // Lines that hold no data: the free maps, the prefetched rows and the eight tail lines.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_count <= 10'(EGR_LINES);
    end else begin
      free_count <= free_count + {9'd0, free_valid} - {9'd0, write0_valid} - {9'd0, write1_valid};
    end
  end

endmodule
