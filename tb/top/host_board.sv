// Board around the top level for the host cases: the FPGA, its SDRAM and the host behind an RGMII PHY.
`timescale 1ns / 1ps

module host_board (
  input  logic        ref_clk,
  input  logic        timing_mark,
  input  logic [5:0]  link_in_clk,
  input  logic [17:0] link_in_data,
  output logic [3:0]  link_out_clk,
  output logic [11:0] link_out_data,
  input  logic        osc_clk,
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
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic [3:0]  led,
  input  logic [3:0]  board_id
);

  localparam real SDRAM_OUT_DELAY = 4.5;   // FPGA pad to SDRAM pin
  localparam real SDRAM_IN_DELAY  = 1.7;   // The transmit clock settles only once the system PLL has locked
  initial peer.phy.check_clock = 0;
  always @(posedge u_top.rst_sys or negedge u_top.rst_sys) peer.phy.check_clock = !u_top.rst_sys;

  // The PHY's reset pin is left out of the model. The board holds the PHY in reset for 10 ms after
  // every system reset, and the cases need the first cycles after that reset.

  // SDRAM pin to FPGA pad

  // FPGA
  // A case can gate the reference off at a moment that only the run itself can find
  bit          ref_forced_stop = 0;
  logic        peer_rxc, peer_rx_ctl;
  logic [3:0]  peer_rxd;
  wire  [31:0] pin_dq;

  top u_top (
    .ref_clk(ref_clk && !ref_forced_stop), .timing_mark(timing_mark), .link_in_clk(link_in_clk), .link_in_data(link_in_data),
    .link_out_clk(link_out_clk), .link_out_data(link_out_data), .osc_clk(osc_clk),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(pin_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(peer_rxc), .rgmii_rx_ctl(peer_rx_ctl), .rgmii_rxd(peer_rxd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n), .led(led), .board_id(board_id)
  );

  // HOST
  rgmii_peer #(.NAME("host")) peer (
    .rgmii_rxc(peer_rxc), .rgmii_rx_ctl(peer_rx_ctl), .rgmii_rxd(peer_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // The testbench's receive clock stops in its rxc_loss windows, and the PHY's clock stops with it
  real rxc_edge = 0.0;
  bit  rxc_forced_stop = 0;

  // Level-sensitive lists on this port were not woken in Verilator 5.046, so both edges are named
  always @(posedge rgmii_rxc or negedge rgmii_rxc) rxc_edge = $realtime;

  initial begin : receive_clock_follows
    forever begin
      #(20.0);
      peer.phy.clock_stopped = rxc_forced_stop || ($realtime - rxc_edge > 20.0);
    end
  end

  // SDRAM
  // Transport delays both ways, as in the SDRAM unit testbenches, written with continuous tristate
  // assignments because Verilator takes no procedural ones. The FPGA drives the data pins while the
  // hold register of its pads is low.
  logic        mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  logic [1:0]  mem_ba;
  logic [12:0] mem_a;
  logic [3:0]  mem_dqm;
  logic [31:0] mem_write_data, pin_read_data;
  logic        mem_write_enable = 1'b0, pin_read_enable = 1'b0;
  wire         fpga_drives = !u_top.u_sdram_pads.dq_hold_q[0];
  wire  [31:0] mem_dq;

  // The clock goes through two stages shorter than its half period. Verilator takes the right-hand
  // side of a delayed assignment when the delay ends, so one stage of 4.5 ns inverted the clock.
  logic mem_clk_stage;

  always @(posedge sdram_clk or negedge sdram_clk) mem_clk_stage <= #(SDRAM_OUT_DELAY / 2.0) sdram_clk;
  always @(posedge mem_clk_stage or negedge mem_clk_stage) mem_clk <= #(SDRAM_OUT_DELAY / 2.0) mem_clk_stage;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
    {mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_a, mem_dqm} <= #(SDRAM_OUT_DELAY)
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
  always @(pin_dq) mem_write_data <= #(SDRAM_OUT_DELAY) pin_dq;
  always @(mem_dq) pin_read_data <= #(SDRAM_IN_DELAY) mem_dq;
  always @(posedge u_sdram.model_drives or negedge u_sdram.model_drives)
    pin_read_enable <= #(SDRAM_IN_DELAY) u_sdram.model_drives;

  always @(posedge fpga_drives or negedge fpga_drives) mem_write_enable <= #(SDRAM_OUT_DELAY) fpga_drives;
  assign mem_dq = mem_write_enable ? mem_write_data : 'z;
  assign pin_dq = pin_read_enable ? pin_read_data : 'z;

  sdram_model u_sdram (
    .clk(mem_clk), .cke(mem_cke), .cs_n(mem_cs_n), .ras_n(mem_ras_n), .cas_n(mem_cas_n), .we_n(mem_we_n),
    .ba(mem_ba), .a(mem_a), .dqm(mem_dqm), .dq(mem_dq), .host_drives(mem_write_enable)
  );

  // CASES
  `include "host_cases.svh"

endmodule
