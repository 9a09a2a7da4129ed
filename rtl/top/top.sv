// Board top level of the seeding image.
module top (
  // TIMING REFERENCE
  input  logic        ref_clk,
  input  logic        timing_mark,

  // INPUT LINKS
  input  logic [5:0]  link_in_clk,
  input  logic [17:0] link_in_data,    // pair i of link n at bit 3*n+i

  // OUTPUT LINKS
  output logic [3:0]  link_out_clk,
  output logic [11:0] link_out_data,   // pair i of sector s at bit 3*s+i

  // SYSTEM OSCILLATOR
  input  logic        osc_clk,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // RGMII
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  // SLOW CONTROL
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic [3:0]  led,
  input  logic [3:0]  board_id
);
endmodule
