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

  logic [PORTS-1:0]          nom_valid_near;
  logic [PORTS*CLIENT_W-1:0] nom_client_near;
  logic [PORTS-1:0]          egr_credit_near;
  logic [PORTS-1:0]          grant_valid_near;
  logic [PORTS-1:0]          grant_last_near;
  logic [PORTS-1:0]          ing_credit_near;

  // TOWARDS THE SCHEDULER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nom_valid_near <= '0;
      egr_credit_near <= '0;
      nom_valid <= '0;
      egr_credit <= '0;
    end else begin
      nom_valid_near <= port_nom_valid & {PORTS{enable}};
      egr_credit_near <= port_egr_credit & {PORTS{enable}};
      nom_valid <= nom_valid_near;
      egr_credit <= egr_credit_near;
    end
  end

  always_ff @(posedge core_clk) begin
    nom_client_near <= port_nom_client;
    nom_client <= nom_client_near;
  end

  // TOWARDS THE PORTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid_near <= '0;
      grant_last_near <= '0;
      ing_credit_near <= '0;
      port_grant_valid <= '0;
      port_grant_last <= '0;
      port_ing_credit <= '0;
    end else begin
      grant_valid_near <= grant_valid & {PORTS{enable}};
      grant_last_near <= grant_last & {PORTS{enable}};
      ing_credit_near <= ing_credit & {PORTS{enable}};
      port_grant_valid <= grant_valid_near;
      port_grant_last <= grant_last_near;
      port_ing_credit <= ing_credit_near;
    end
  end

endmodule
