// Configuration master: carries one APB access at a time to the top units or to a port.
module mtna_config_master
  import mtna_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     init_done,

  // CROSSING FROM APB
  input  logic                     request,          // level, apb_clk
  input  logic                     request_write,    // held while request is high
  input  logic [APB_ADDR_W-1:2]    request_addr,     // word address
  input  logic [31:0]              request_wdata,
  output logic                     acknowledge,      // level, held until request falls
  output logic [31:0]              response_data,    // held while acknowledge is high
  output logic                     response_error,

  // TOP UNITS
  output logic                     cfg_valid,
  output logic                     cfg_write,
  output logic [9:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [UNITS-1:0]         unit_rsp_valid,
  input  logic [UNITS-1:0]         unit_rsp_hit,
  input  logic [UNITS*32-1:0]      unit_rsp_data,

  // PORTS
  output logic                     req_valid,
  output logic [PORT_W-1:0]        req_port,
  output logic                     req_write,
  output logic [CFG_ADDR_W-1:0]    req_addr,
  output logic [31:0]              req_data,
  input  logic                     rsp_valid,
  input  logic [31:0]              rsp_data,
  input  logic                     rsp_error
);

  typedef enum logic [1:0] {
    IDLE,
    TOP_WAIT,
    PORT_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_previous;
  logic        start;
  logic        to_top;
  logic        to_port;
  logic        any_hit;
  logic [31:0] merged_data;

  // REQUEST CROSSING
  mtna_sync u_sync_request (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // A request still high when core reset ends was begun before the reset and
  // may already have been carried out, so only a fresh rising edge starts one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign start = (state == IDLE) && init_done && request_sync && !request_previous;

  // DECODE
  assign to_top = (request_addr[15:12] == 4'h0);
  assign to_port = (request_addr[15:14] == 2'b00) && (request_addr[13] != request_addr[12]);

  // MERGE
  always_comb begin
    any_hit = 1'b0;
    merged_data = '0;
    for (int u = 0; u < UNITS; u++) begin
      any_hit = any_hit || unit_rsp_hit[u];
      merged_data = merged_data | unit_rsp_data[32*u +: 32];
    end
  end

  // SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      cfg_valid <= 1'b0;
      req_valid <= 1'b0;
      acknowledge <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (to_top) begin
              cfg_valid <= 1'b1;
              state <= TOP_WAIT;
            end else if (to_port) begin
              req_valid <= 1'b1;
              state <= PORT_WAIT;
            end else begin
              response_data <= '0;
              response_error <= 1'b1;
              acknowledge <= 1'b1;
              state <= DONE;
            end
          end
        end
        TOP_WAIT: begin
          if (|unit_rsp_valid) begin
            response_data <= merged_data;
            response_error <= !any_hit;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        PORT_WAIT: begin
          if (rsp_valid) begin
            response_data <= rsp_data;
            response_error <= rsp_error;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge core_clk) begin
    if (start) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr[11:2];
      cfg_wdata <= request_wdata;
      req_port <= {!request_addr[12], request_addr[11:10]};
      req_write <= request_write;
      req_addr <= request_addr[9:2];
      req_data <= request_wdata;
    end
  end

endmodule
