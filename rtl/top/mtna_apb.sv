// APB4 slave: hands each access to the core side through a request and acknowledge pair.
module mtna_apb
  import mtna_pkg::*;
(
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,        // synchronized, asserted asynchronously

  // APB
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [APB_ADDR_W-1:0] paddr,
  input  logic [31:0]           pwdata,
  input  logic [3:0]            pstrb,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // CORE STATE
  input  logic                  core_rst_n,       // raw pin
  input  logic                  init_done,        // core_clk

  // CROSSING TO THE CONFIGURATION MASTER
  output logic                  request,
  output logic                  request_write,
  output logic [APB_ADDR_W-1:0] request_addr,
  output logic [31:0]           request_wdata,
  input  logic                  acknowledge,
  input  logic [31:0]           response_data,
  input  logic                  response_error
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR_WAIT,
    ACK_WAIT,
    COMPLETE
  } state_t;

  state_t state;
  logic   core_out_of_reset;
  logic   core_started;
  logic   core_up;
  logic   acknowledge_sync;
  logic   settling;
  logic   settled;
  logic   access_start;
  logic   refuse;
  logic   ready_reg;

  // CORE STATE CROSSING
  // These synchronizers take no reset, so that each first stage samples its foreign signal
  // alone. The settling delay below keeps their values out of use until they are fresh.
  mtna_sync u_sync_core_reset (
    .clk(apb_clk),
    .rst_n(1'b1),
    .async_in(core_rst_n),
    .sync_out(core_out_of_reset)
  );

  mtna_sync u_sync_init_done (
    .clk(apb_clk),
    .rst_n(1'b1),
    .async_in(init_done),
    .sync_out(core_started)
  );

  mtna_sync u_sync_acknowledge (
    .clk(apb_clk),
    .rst_n(1'b1),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // SETTLING AFTER RESET
  // No access starts until two cycles after the release, so the synchronizers above have
  // sampled their inputs on at least two edges of a running clock.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      settling <= 1'b0;
      settled <= 1'b0;
    end else begin
      settling <= 1'b1;
      settled <= settling;
    end
  end

  assign core_up = core_out_of_reset && core_started;

  // The pin reset is released up to three cycles ahead of this slave, so a setup phase
  // can be missed. An access is therefore taken up in IDLE whether its setup phase or
  // its access phase is seen, since PREADY is low in both.
  assign access_start = psel && settled;
  assign refuse = !core_up || (pwrite && (pstrb != 4'hF));

  // ACCESS SEQUENCE
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready_reg <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            if (refuse) begin
              ready_reg <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
              state <= COMPLETE;
            end else if (acknowledge_sync) begin
              state <= CLEAR_WAIT;
            end else begin
              request <= 1'b1;
              state <= ACK_WAIT;
            end
          end
        end
        CLEAR_WAIT: begin
          if (!core_up) begin
            ready_reg <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= COMPLETE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= ACK_WAIT;
          end
        end
        ACK_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ready_reg <= 1'b1;
            pslverr <= response_error;
            prdata <= request_write ? '0 : response_data;
            state <= COMPLETE;
          end else if (!core_up) begin
            request <= 1'b0;
            ready_reg <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= COMPLETE;
          end
        end
        COMPLETE: begin
          ready_reg <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (state == IDLE && access_start) begin
      request_write <= pwrite;
      request_addr <= paddr;
      request_wdata <= pwdata;
    end
  end

  assign pready = ready_reg;

endmodule
