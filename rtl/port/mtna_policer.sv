// Two-rate three-color meter for every client of the port.
module mtna_policer
  import mtna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  enable,          // PORT_CONTROL policer enable
  input  logic [CLIENT_W-1:0]   client,

  output logic                  red,             // one advance after client
  output logic                  green,
  output logic                  metered,

  // CHARGE AT FRAME END
  input  logic                  charge_valid,
  input  logic [CLIENT_W-1:0]   charge_client,
  input  logic [15:0]           charge_length,
  input  logic                  charge_green,

  // CONFIGURATION, READ DATA IN THE NEXT CYCLE
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_hit,
  output logic [31:0]           cfg_rdata
);

  localparam int BUCKET_W = 22;             // signed, the charge may overdraw a bucket
  localparam logic [1:0] RATE_PAGE = 2'b01; // word addresses 0x40 to 0x7F

  logic [15:0]          cir [CLIENTS];
  logic [15:0]          pir [CLIENTS];
  logic [19:0]          cbs [CLIENTS];
  logic [19:0]          pbs [CLIENTS];
  logic [BUCKET_W-1:0]  committed [CLIENTS];
  logic [BUCKET_W-1:0]  peak [CLIENTS];
  logic [2**CLIENT_W-1:0] committed_left;  // zero at and above CLIENTS
  logic [2**CLIENT_W-1:0] peak_left;

  logic [CLIENTS-1:0]   pick;
  logic [1:0]           field;
  logic                 request_write;
  logic [31:0]          request_wdata;

  logic [9:0]           period;
  logic                 refill_pending;
  logic [CLIENT_W-1:0]  refill_client;

  logic                 held_valid;
  logic [CLIENT_W-1:0]  held_client;
  logic [BUCKET_W-1:0]  held_length_inverse;  // ~length, so that adding it and one subtracts
  logic                 held_green;

  logic                 take_charge;
  logic                 take_refill;
  logic [CLIENT_W-1:0]  op_client;
  logic [BUCKET_W-1:0]  op_committed;
  logic [BUCKET_W-1:0]  op_peak;
  logic [19:0]          op_cbs;
  logic [19:0]          op_pbs;
  logic [15:0]          op_cir;
  logic [15:0]          op_pir;

  logic                 update_valid;
  logic                 update_refill;
  logic [CLIENT_W-1:0]  update_client;
  logic [BUCKET_W-1:0]  update_committed;
  logic [BUCKET_W-1:0]  update_peak;
  logic [BUCKET_W-1:0]  update_committed_add;
  logic [BUCKET_W-1:0]  update_peak_add;
  logic                 update_committed_carry;
  logic                 update_peak_carry;
  logic [19:0]          update_cbs;
  logic [19:0]          update_pbs;

  logic [BUCKET_W-1:0]  committed_sum;
  logic [BUCKET_W-1:0]  peak_sum;
  logic [BUCKET_W:0]    committed_excess;
  logic [BUCKET_W:0]    peak_excess;
  logic [BUCKET_W-1:0]  committed_next;
  logic [BUCKET_W-1:0]  peak_next;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hit <= 1'b0;
      request_write <= 1'b0;
      pick <= '0;
      field <= 2'd0;
    end else begin
      cfg_hit <= cfg_valid && (cfg_addr[7:6] == RATE_PAGE) && (int'(cfg_addr[5:2]) < CLIENTS);
      request_write <= cfg_valid && cfg_write;
      field <= cfg_addr[1:0];
      for (int c = 0; c < CLIENTS; c++) begin
        pick[c] <= (cfg_addr[5:2] == CLIENT_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    request_wdata <= cfg_wdata;
  end

  // RATE REGISTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!rst_n) begin
        cir[c] <= 16'hFFFF;
        pir[c] <= 16'hFFFF;
        cbs[c] <= 20'hFFFFF;
        pbs[c] <= 20'hFFFFF;
      end else if (request_write && cfg_hit && pick[c]) begin
        case (field)
          2'd0: cir[c] <= request_wdata[15:0];
          2'd1: pir[c] <= request_wdata[15:0];
          2'd2: cbs[c] <= request_wdata[19:0];
          default: pbs[c] <= request_wdata[19:0];
        endcase
      end
    end
  end

  always_comb begin
    cfg_rdata = 32'h0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (cfg_hit && pick[c]) begin
        case (field)
          2'd0: cfg_rdata = cfg_rdata | {16'h0, cir[c]};
          2'd1: cfg_rdata = cfg_rdata | {16'h0, pir[c]};
          2'd2: cfg_rdata = cfg_rdata | {12'h0, cbs[c]};
          default: cfg_rdata = cfg_rdata | {12'h0, pbs[c]};
        endcase
      end
    end
  end

  // COLOR AT FRAME START
  // A client number at or above CLIENTS finds both buckets empty and would be red.
  // The classifier never gives one.
  always_comb begin
    committed_left = '0;
    peak_left = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      committed_left[c] = !committed[c][BUCKET_W-1] && (committed[c] != '0);
      peak_left[c] = !peak[c][BUCKET_W-1] && (peak[c] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red <= 1'b0;
      green <= 1'b1;
      metered <= 1'b0;
    end else if (advance) begin
      red <= enable && !peak_left[client];
      green <= !enable || committed_left[client];
      metered <= enable;
    end
  end

  // REFILL SCHEDULE
  // Every client is refilled once each 1,024 cycles, in client order, in cycles
  // that carry no charge, well inside the period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= 10'h0;
    end else begin
      period <= period + 10'h1;
    end
  end

  // OPERATION SELECT
  // No bucket is read in the cycle after a read, because the write of that update
  // lands at the end of the cycle. Comparing clients there would sit in front of the
  // read mux, and a charge comes at most once a frame.
  assign take_charge = held_valid && !update_valid;
  assign take_refill = !take_charge && refill_pending && !update_valid;
  assign op_client = take_charge ? held_client : refill_client;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (charge_valid) begin
      held_valid <= 1'b1;
    end else if (take_charge) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      held_client <= charge_client;
      held_length_inverse <= ~BUCKET_W'(charge_length);
      held_green <= charge_green;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pending <= 1'b0;
      refill_client <= '0;
    end else if (period == 10'h0) begin
      refill_pending <= 1'b1;
      refill_client <= '0;
    end else if (take_refill) begin
      refill_pending <= (int'(refill_client) != CLIENTS - 1);
      refill_client <= refill_client + 1'b1;
    end
  end

  // READ
  // The refill counter rests at CLIENTS between rounds, so the bucket read is
  // decoded over the clients only and gives zeros for any other number.
  always_comb begin
    op_committed = '0;
    op_peak = '0;
    op_cbs = '0;
    op_pbs = '0;
    op_cir = '0;
    op_pir = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (op_client == CLIENT_W'(c)) begin
        op_committed = committed[c];
        op_peak = peak[c];
        op_cbs = cbs[c];
        op_pbs = pbs[c];
        op_cir = cir[c];
        op_pir = pir[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= take_charge || take_refill;
    end
  end

  // The addend of each bucket is chosen here, so the update is a plain sum
  always_ff @(posedge clk) begin
    update_refill <= !take_charge;
    update_client <= op_client;
    update_committed <= op_committed;
    update_peak <= op_peak;
    update_cbs <= op_cbs;
    update_pbs <= op_pbs;
    if (take_charge) begin
      update_committed_add <= held_green ? held_length_inverse : '0;
      update_committed_carry <= held_green;
      update_peak_add <= held_length_inverse;
      update_peak_carry <= 1'b1;
    end else begin
      update_committed_add <= BUCKET_W'(op_cir);
      update_committed_carry <= 1'b0;
      update_peak_add <= BUCKET_W'(op_pir);
      update_peak_carry <= 1'b0;
    end
  end

  // UPDATE
  // A refill is capped at the burst size. The sum and its excess over the cap
  // (sum + ~cap, whose sign clears when sum > cap) are formed side by side.
  assign committed_sum = update_committed + update_committed_add + BUCKET_W'(update_committed_carry);
  assign peak_sum = update_peak + update_peak_add + BUCKET_W'(update_peak_carry);
  assign committed_excess = {update_committed[BUCKET_W-1], update_committed} + {update_committed_add[BUCKET_W-1], update_committed_add} + {3'b111, ~update_cbs};
  assign peak_excess = {update_peak[BUCKET_W-1], update_peak} + {update_peak_add[BUCKET_W-1], update_peak_add} + {3'b111, ~update_pbs};
  assign committed_next = (update_refill && !committed_excess[BUCKET_W]) ? BUCKET_W'(update_cbs) : committed_sum;
  assign peak_next = (update_refill && !peak_excess[BUCKET_W]) ? BUCKET_W'(update_pbs) : peak_sum;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!rst_n) begin
        committed[c] <= BUCKET_W'(20'hFFFFF);
        peak[c] <= BUCKET_W'(20'hFFFFF);
      end else if (update_valid && (update_client == CLIENT_W'(c))) begin
        committed[c] <= committed_next;
        peak[c] <= peak_next;
      end
    end
  end

endmodule
