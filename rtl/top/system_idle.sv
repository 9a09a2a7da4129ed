// Safe idle levels for the SDRAM, PHY and register-side pins until their units are built.
module system_idle (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             clk_sdram,
  input  logic             clk_tx90,

  // SDRAM
  output logic             sdram_clk,
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic             sdram_dq_oe,

  // RGMII AND MANAGEMENT
  output logic             rgmii_txc,
  output logic             rgmii_tx_ctl,
  output logic [3:0]       rgmii_txd,
  output logic             phy_mdc,
  output logic             phy_mdio_oe,
  output logic             phy_reset_n,

  // STATUS TO LEDS, CORE FLAGS NOT YET SYNCHRONIZED
  input  logic             core_locked,
  input  logic             sys_locked,
  input  logic [5:0]       link_up_core,
  input  logic             slot_locked_core,
  output logic [3:0]       led,

  // INPUTS AND STATUS FOR THE REGISTER BUS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      sdram_dq_in,
  input  logic             rgmii_rxc,
  input  logic             rgmii_rx_ctl,
  input  logic [3:0]       rgmii_rxd,
  input  logic             phy_mdio_in,
  input  logic [3:0]       board_id,
  input  logic             rst_rx,
  input  logic             core_up,
  input  logic             ref_present,
  input  logic             core_present,
  input  logic [5:0]       link_present,
  input  logic             rx_present,
  input  logic [8:0][15:0] clock_toggles,
  input  logic [15:0]      core_pll_restarts
  /* verilator lint_on UNUSEDSIGNAL */
);

  // SDRAM
  // CKE low and CS# high hold the device deselected. The clock runs so that the controller can
  // take over without a power-up change of the pin.
  assign sdram_clk   = clk_sdram;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '1;
  assign sdram_dq_oe = 1'b0;

  // PHY
  assign rgmii_txc    = clk_tx90;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = '0;
  assign phy_mdc      = 1'b0;
  assign phy_mdio_oe  = 1'b0;
  assign phy_reset_n  = 1'b0;

  // LEDS
  logic [6:0] core_flags;

  sync2 #(.WIDTH(7)) u_core_flags (
    .clk(clk_sys), .rst(rst_sys), .d({slot_locked_core, link_up_core}), .q(core_flags)
  );

  always_ff @(posedge clk_sys)
    if (rst_sys) led <= '0;
    else         led <= {core_flags[6], &core_flags[5:0], sys_locked, core_locked};

endmodule
