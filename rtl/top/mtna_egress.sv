// Egress subsystem: reassembly, egress buffer, reader and their registers.
module mtna_egress
  import mtna_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // BURSTS FROM DESKEW
  input  logic                burst_valid,
  input  logic [LINE_W-1:0]   burst_word,
  input  logic [PORT_W-1:0]   burst_port,
  input  logic                realign,
  input  logic [3*PORTS-1:0]  port_slots,

  // EGRESS BUS
  output logic                ebus_valid,
  output logic [LINE_W-1:0]   ebus_line,
  output logic [PORT_W-1:0]   ebus_port,
  output logic                ebus_sop,
  output logic                ebus_eop,
  output logic                ebus_error,
  output logic [COUNT_W-1:0]  ebus_count,
  input  logic [PORTS-1:0]    egr_credit,

  // CONFIGURATION
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [9:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_rsp_valid,
  output logic                cfg_rsp_hit,
  output logic [31:0]         cfg_rsp_data
);

  // REGISTER ADDRESSES (WORDS)
  localparam logic [9:0] ADDR_CLOSED_PACKETS = 10'h005;
  localparam logic [9:0] ADDR_DROPPED_BLOCKS = 10'h006;
  localparam logic [9:0] ADDR_EGRESS_FREE = 10'h008;

  logic [7:0]           alloc_row0;
  logic [7:0]           alloc_row1;
  logic [EGR_BANKS-1:0] alloc_take;
  logic                 write0_valid;
  logic [8:0]           write0_address;
  logic [LINE_W-1:0]    write0_line;
  logic [8:0]           write0_next;
  logic [COUNT_W-1:0]   write0_count;
  logic                 write0_eop;
  logic                 write0_error;
  logic                 write1_valid;
  logic [8:0]           write1_address;
  logic [LINE_W-1:0]    write1_line;
  logic [8:0]           write1_next;
  logic [COUNT_W-1:0]   write1_count;
  logic                 write1_eop;
  logic                 write1_error;
  logic                 queue_valid;
  logic [PORT_W-1:0]    queue_port;
  logic [6:0]           queue_lines;
  logic                 queue_first;
  logic [8:0]           queue_first_line;
  logic                 queue_skip;
  logic                 queue_extra;
  logic [8:0]           queue_extra_line;
  logic                 release_valid;
  logic [PORT_W-1:0]    release_port;
  logic [PORTS-1:0]     quota_full;
  logic [EGR_BANKS-1:0] quota_wait;
  logic [2:0]           closed_step;
  logic [2:0]           dropped_step;
  logic [EGR_BANKS-1:0] bank_written;
  logic [EGR_BANKS-1:0] bank_next;
  logic                 read_valid;
  logic [8:0]           read_address;
  logic [LINE_W-1:0]    read_line;
  logic [8:0]           read_next;
  logic [COUNT_W-1:0]   read_count;
  logic                 read_eop;
  logic                 read_error;
  logic                 free_valid;
  logic [8:0]           free_address;
  logic [9:0]           free_count;

  mtna_reassembly u_reassembly (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .burst_valid(burst_valid),
    .burst_word(burst_word),
    .burst_port(burst_port),
    .realign(realign),
    .port_slots(port_slots),
    .alloc_row0(alloc_row0),
    .alloc_row1(alloc_row1),
    .alloc_take(alloc_take),
    .write0_valid(write0_valid),
    .write0_address(write0_address),
    .write0_line(write0_line),
    .write0_next(write0_next),
    .write0_count(write0_count),
    .write0_eop(write0_eop),
    .write0_error(write0_error),
    .write1_valid(write1_valid),
    .write1_address(write1_address),
    .write1_line(write1_line),
    .write1_next(write1_next),
    .write1_count(write1_count),
    .write1_eop(write1_eop),
    .write1_error(write1_error),
    .write_banks(bank_written),
    .queue_valid(queue_valid),
    .queue_port(queue_port),
    .queue_lines(queue_lines),
    .queue_first(queue_first),
    .queue_first_line(queue_first_line),
    .queue_skip(queue_skip),
    .queue_extra(queue_extra),
    .queue_extra_line(queue_extra_line),
    .release_valid(release_valid),
    .release_port(release_port),
    .quota_full(quota_full),
    .quota_wait(quota_wait),
    .closed_step(closed_step),
    .dropped_step(dropped_step)
  );

  mtna_egress_buffer u_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .write0_valid(write0_valid),
    .write0_address(write0_address),
    .write0_line(write0_line),
    .write0_next(write0_next),
    .write0_count(write0_count),
    .write0_eop(write0_eop),
    .write0_error(write0_error),
    .write1_valid(write1_valid),
    .write1_address(write1_address),
    .write1_line(write1_line),
    .write1_next(write1_next),
    .write1_count(write1_count),
    .write1_eop(write1_eop),
    .write1_error(write1_error),
    .bank_written(bank_written),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_line(read_line),
    .read_next(read_next),
    .read_count(read_count),
    .read_eop(read_eop),
    .read_error(read_error),
    .free_valid(free_valid),
    .free_address(free_address),
    .alloc_row0(alloc_row0),
    .alloc_row1(alloc_row1),
    .alloc_take(alloc_take),
    .free_count(free_count)
  );

  // Every line written takes its successor from the other bank, so the banks that
  // the writes take in the next cycle are this cycle's allocations crossed over.
  assign bank_next = {alloc_take[0], alloc_take[1]};

  mtna_egress_reader u_reader (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .queue_valid(queue_valid),
    .queue_port(queue_port),
    .queue_lines(queue_lines),
    .queue_first(queue_first),
    .queue_first_line(queue_first_line),
    .queue_skip(queue_skip),
    .queue_extra(queue_extra),
    .queue_extra_line(queue_extra_line),
    .egr_credit(egr_credit),
    .quota_full(quota_full),
    .quota_wait(quota_wait),
    .bank_next(bank_next),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_line(read_line),
    .read_next(read_next),
    .read_count(read_count),
    .read_eop(read_eop),
    .read_error(read_error),
    .free_valid(free_valid),
    .free_address(free_address),
    .release_valid(release_valid),
    .release_port(release_port),
    .ebus_valid(ebus_valid),
    .ebus_line(ebus_line),
    .ebus_port(ebus_port),
    .ebus_sop(ebus_sop),
    .ebus_eop(ebus_eop),
    .ebus_error(ebus_error),
    .ebus_count(ebus_count)
  );

  // COUNTERS
  logic [31:0] closed_packets;
  logic [31:0] dropped_blocks;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      closed_packets <= '0;
      dropped_blocks <= '0;
    end else begin
      closed_packets <= closed_packets + {29'd0, closed_step};
      dropped_blocks <= dropped_blocks + {29'd0, dropped_step};
    end
  end

  // REGISTER READ
  // Writes are not answered, so the configuration master reports them as errors.
  logic        request_valid;
  logic        request_hit;
  logic [31:0] request_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      request_hit <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_hit <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
      request_hit <= cfg_valid && !cfg_write
                  && (cfg_addr == ADDR_CLOSED_PACKETS || cfg_addr == ADDR_DROPPED_BLOCKS
                   || cfg_addr == ADDR_EGRESS_FREE);
      cfg_rsp_valid <= request_valid;
      cfg_rsp_hit <= request_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    case (cfg_addr)
      ADDR_CLOSED_PACKETS: request_data <= closed_packets;
      ADDR_DROPPED_BLOCKS: request_data <= dropped_blocks;
      ADDR_EGRESS_FREE: request_data <= {22'd0, free_count};
      default: request_data <= '0;
    endcase
    cfg_rsp_data <= request_hit ? request_data : '0;
  end

endmodule
