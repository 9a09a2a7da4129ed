BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# TIMING REFERENCE AND CORE CLOCK
LOCATE COMP "ref_clk" SITE "W25";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "ref_clk" 40 MHZ;
LOCATE COMP "timing_mark" SITE "U26";
IOBUF PORT "timing_mark" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
FREQUENCY NET "clk_core" 120 MHZ;
FREQUENCY NET "clk_edge" 240 MHZ;

# INPUT LINKS
LOCATE COMP "link_in_clk[0]" SITE "K5";
IOBUF PORT "link_in_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_in_clk[0]" 240 MHZ;
LOCATE COMP "link_in_data[0]" SITE "M6";
IOBUF PORT "link_in_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[1]" SITE "J6";
IOBUF PORT "link_in_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[2]" SITE "H4";
IOBUF PORT "link_in_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "link_in_clk[1]" SITE "K4";
IOBUF PORT "link_in_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_in_clk[1]" 240 MHZ;
LOCATE COMP "link_in_data[3]" SITE "F5";
IOBUF PORT "link_in_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[4]" SITE "F2";
IOBUF PORT "link_in_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[5]" SITE "E4";
IOBUF PORT "link_in_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "link_in_clk[2]" SITE "N6";
IOBUF PORT "link_in_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_in_clk[2]" 240 MHZ;
LOCATE COMP "link_in_data[6]" SITE "D2";
IOBUF PORT "link_in_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[7]" SITE "E3";
IOBUF PORT "link_in_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[8]" SITE "D4";
IOBUF PORT "link_in_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "link_in_clk[3]" SITE "H3";
IOBUF PORT "link_in_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_in_clk[3]" 240 MHZ;
LOCATE COMP "link_in_data[9]" SITE "K3";
IOBUF PORT "link_in_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[10]" SITE "L2";
IOBUF PORT "link_in_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[11]" SITE "K1";
IOBUF PORT "link_in_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "link_in_clk[4]" SITE "H2";
IOBUF PORT "link_in_clk[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_in_clk[4]" 240 MHZ;
LOCATE COMP "link_in_data[12]" SITE "N3";
IOBUF PORT "link_in_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[13]" SITE "P4";
IOBUF PORT "link_in_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[14]" SITE "P6";
IOBUF PORT "link_in_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "link_in_clk[5]" SITE "K2";
IOBUF PORT "link_in_clk[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_in_clk[5]" 240 MHZ;
LOCATE COMP "link_in_data[15]" SITE "R4";
IOBUF PORT "link_in_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[16]" SITE "R6";
IOBUF PORT "link_in_data[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_in_data[17]" SITE "V4";
IOBUF PORT "link_in_data[17]" IO_TYPE=LVDS DIFFRESISTOR=100;

# OUTPUT LINKS
LOCATE COMP "link_out_clk[0]" SITE "F25";
IOBUF PORT "link_out_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[0]" SITE "C25";
IOBUF PORT "link_out_data[0]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[1]" SITE "D23";
IOBUF PORT "link_out_data[1]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[2]" SITE "D25";
IOBUF PORT "link_out_data[2]" IO_TYPE=LVDS;

LOCATE COMP "link_out_clk[1]" SITE "K23";
IOBUF PORT "link_out_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[3]" SITE "F22";
IOBUF PORT "link_out_data[3]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[4]" SITE "J21";
IOBUF PORT "link_out_data[4]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[5]" SITE "K22";
IOBUF PORT "link_out_data[5]" IO_TYPE=LVDS;

LOCATE COMP "link_out_clk[2]" SITE "N26";
IOBUF PORT "link_out_clk[2]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[6]" SITE "H24";
IOBUF PORT "link_out_data[6]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[7]" SITE "K25";
IOBUF PORT "link_out_data[7]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[8]" SITE "L25";
IOBUF PORT "link_out_data[8]" IO_TYPE=LVDS;

LOCATE COMP "link_out_clk[3]" SITE "W23";
IOBUF PORT "link_out_clk[3]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[9]" SITE "P23";
IOBUF PORT "link_out_data[9]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[10]" SITE "R23";
IOBUF PORT "link_out_data[10]" IO_TYPE=LVDS;
LOCATE COMP "link_out_data[11]" SITE "V23";
IOBUF PORT "link_out_data[11]" IO_TYPE=LVDS;

# SYSTEM OSCILLATOR
LOCATE COMP "osc_clk" SITE "A2";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "osc_clk" 25 MHZ;

# SDRAM
LOCATE COMP "sdram_clk" SITE "C18";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E17";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "A17";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "B17";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "C17";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "D17";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "C16";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "A16";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "E10";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "D10";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "C10";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "B10";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "A10";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "A11";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "C11";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "B11";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "E11";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "D11";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "A12";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "A13";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "B16";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "A5";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "C9";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "D18";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "B21";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "B4";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[1]" SITE "A4";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[2]" SITE "D5";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[3]" SITE "C5";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[4]" SITE "E6";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[5]" SITE "D6";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[6]" SITE "C6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[7]" SITE "B6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[8]" SITE "A6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[9]" SITE "A8";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[10]" SITE "A9";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[11]" SITE "B8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[12]" SITE "C8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[13]" SITE "E8";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[14]" SITE "D8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[15]" SITE "D9";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[16]" SITE "E19";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[17]" SITE "D19";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[18]" SITE "C19";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[19]" SITE "B19";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[20]" SITE "A18";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[21]" SITE "A19";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[22]" SITE "A21";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[23]" SITE "A22";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[24]" SITE "C21";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[25]" SITE "D21";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[26]" SITE "E21";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[27]" SITE "C22";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[28]" SITE "D22";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[29]" SITE "A23";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[30]" SITE "B23";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[31]" SITE "A24";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# RGMII
LOCATE COMP "rgmii_rxc" SITE "D13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "E13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "E14";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "D14";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "C13";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "C14";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rgmii_txc" SITE "B13";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B14";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "A14";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "A15";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D16";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E16";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SLOW CONTROL
LOCATE COMP "phy_mdc" SITE "AA22";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "AA23";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "AB24";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[0]" SITE "AA24";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "AB25";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "AA25";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "AE25";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "board_id[0]" SITE "AD25";
IOBUF PORT "board_id[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "board_id[1]" SITE "AF25";
IOBUF PORT "board_id[1]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "board_id[2]" SITE "AE26";
IOBUF PORT "board_id[2]" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "board_id[3]" SITE "AD26";
IOBUF PORT "board_id[3]" IO_TYPE=LVCMOS33 PULLMODE=UP;
