// Control band repeaters: two register stages each way between the scheduler and every port.
module mtna_control_band
  import mtna_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       enable,            // low in the quiet cycles after reset

  // PORT SIDE
  input  logic [PORTS-1:0]           port_nom_valid,
  input  logic [PORTS*CLIENT_W-1:0]  port_nom_client,
  input  logic [PORTS-1:0]           port_egr_credit,
  output logic [PORTS-1:0]           port_grant_valid,
  output logic [PORTS-1:0]           port_grant_last,
  output logic [PORTS-1:0]           port_ing_credit,

  // SCHEDULER SIDE
  output logic [PORTS-1:0]           nom_valid,
  output logic [PORTS*CLIENT_W-1:0]  nom_client,
  output logic [PORTS-1:0]           egr_credit,
  input  logic [PORTS-1:0]           grant_valid,
  input  logic [PORTS-1:0]           grant_last,
  input  logic [PORTS-1:0]           ing_credit
);

  // PER-PORT RESET AND ENABLE
  // Each port's repeaters take their own registered copies of the reset and the enable,
  // so that neither runs the length of the band in one cycle. The top feeds this module
  // the synchronized reset itself, so the band still leaves reset with the other units.
  logic [PORTS-1:0] port_reset_n;
  logic [PORTS-1:0] port_enable;

  always_ff @(posedge core_clk) begin
    port_reset_n <= {PORTS{core_rst_n}};
    port_enable <= {PORTS{enable}};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                nom_valid_near;
    logic [CLIENT_W-1:0] nom_client_near;
    logic                egr_credit_near;
    logic                grant_valid_near;
    logic                grant_last_near;
    logic                ing_credit_near;

    // TOWARDS THE SCHEDULER
    always_ff @(posedge core_clk) begin
      if (!port_reset_n[p]) begin
        nom_valid_near <= 1'b0;
        egr_credit_near <= 1'b0;
        nom_valid[p] <= 1'b0;
        egr_credit[p] <= 1'b0;
      end else begin
        nom_valid_near <= port_nom_valid[p] && port_enable[p];
        egr_credit_near <= port_egr_credit[p] && port_enable[p];
        nom_valid[p] <= nom_valid_near;
        egr_credit[p] <= egr_credit_near;
      end
    end

    always_ff @(posedge core_clk) begin
      nom_client_near <= port_nom_client[p*CLIENT_W +: CLIENT_W];
      nom_client[p*CLIENT_W +: CLIENT_W] <= nom_client_near;
    end

    // TOWARDS THE PORT
    always_ff @(posedge core_clk) begin
      if (!port_reset_n[p]) begin
        grant_valid_near <= 1'b0;
        grant_last_near <= 1'b0;
        ing_credit_near <= 1'b0;
        port_grant_valid[p] <= 1'b0;
        port_grant_last[p] <= 1'b0;
        port_ing_credit[p] <= 1'b0;
      end else begin
        grant_valid_near <= grant_valid[p] && port_enable[p];
        grant_last_near <= grant_last[p] && port_enable[p];
        ing_credit_near <= ing_credit[p] && port_enable[p];
        port_grant_valid[p] <= grant_valid_near;
        port_grant_last[p] <= grant_last_near;
        port_ing_credit[p] <= ing_credit_near;
      end
    end
  end

endmodule
