// DEVICE UNDER TEST
`ifdef ECHO_BOARD
  echo_board dut (
    .ref_clk   (ref_clk),
    .mark      (mark),
    .link_clk  (link_clk),
    .link_data (link_data),
    .out_clk   (out_clk),
    .out_data  (out_data)
  );
`else
  logic        rgmii_rxc = 1'b0;
  wire  [31:0] sdram_dq;
  wire         phy_mdio;
  wire  [3:0]  led;

  assign (weak0, weak1) sdram_dq = '0;
  assign (weak0, weak1) phy_mdio = 1'b1;

  initial begin
    #1.7;
    forever begin
      #4.0;
      rgmii_rxc = stopped(rxc_loss_start, rxc_loss_end, $realtime) ? 1'b0 : ~rgmii_rxc;
    end
  end

  `DUT dut (
    .ref_clk       (ref_clk),
    .timing_mark   (mark),
    .link_in_clk   (link_clk),
    .link_in_data  (link_data),
    .link_out_clk  (out_clk),
    .link_out_data (out_data),
    .osc_clk       (osc_clk),
    .sdram_clk     (),
    .sdram_cke     (),
    .sdram_cs_n    (),
    .sdram_ras_n   (),
    .sdram_cas_n   (),
    .sdram_we_n    (),
    .sdram_ba      (),
    .sdram_a       (),
    .sdram_dqm     (),
    .sdram_dq      (sdram_dq),
    .rgmii_txc     (),
    .rgmii_tx_ctl  (),
    .rgmii_txd     (),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (1'b0),
    .rgmii_rxd     (4'h0),
    .phy_mdc       (),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (),
    .led           (led),
    .board_id      (4'h5)
  );
`endif
