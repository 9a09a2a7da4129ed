// Board top level of the seeding image.
module top
  import tsf_pkg::*;
(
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

  // CLOCKS AND RESETS
  logic             clk_edge, clk_core, rst_core;
  logic             clk_sys, clk_sdram, clk_tx90, rst_sys;
  logic [5:0]       rst_link;
  logic             rst_rx;
  logic             core_locked, sys_locked, core_up;
  logic             core_reset_request;
  logic             ref_present, core_present, rx_present;
  logic [5:0]       link_present;
  logic [8:0][15:0] clock_toggles;
  logic [15:0]      core_pll_restarts;

  clocks u_clocks (
    .ref_clk(ref_clk), .osc_clk(osc_clk), .link_clk(link_in_clk), .rx_clk(rgmii_rxc),
    .clk_edge(clk_edge), .clk_core(clk_core), .rst_core(rst_core),
    .clk_sys(clk_sys), .clk_sdram(clk_sdram), .clk_tx90(clk_tx90), .rst_sys(rst_sys),
    .rst_link(rst_link), .rst_rx(rst_rx),
    .core_reset_request(core_reset_request),
    .core_locked(core_locked), .sys_locked(sys_locked), .core_up(core_up),
    .ref_present(ref_present), .core_present(core_present), .link_present(link_present),
    .rx_present(rx_present), .clock_toggles(clock_toggles), .core_pll_restarts(core_pll_restarts)
  );

  // TIMING MARK
  // The mark is the one synchronous input, so it is taken in the input register of its pin. A fixed
  // delay of 46 steps moves its window off the capturing edge, which misses hold by 0.8 ns without it
  // (the capture budget in the pin and bank plan).
  localparam int MARK_DELAY_STEPS = 46;

  logic mark_delayed, mark_sampled;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(MARK_DELAY_STEPS)) u_mark_delay (.A(timing_mark), .Z(mark_delayed));
  IFS1P3DX u_mark_register (.D(mark_delayed), .SP(1'b1), .SCLK(clk_core), .CD(1'b0), .Q(mark_sampled));

  // CORE
  event_ctrl_t               event_ctrl;
  logic                      slot_locked, stores_ready;
  logic [5:0]                link_up;
  logic [3:0]                sector_lost;
  logic                      tbl_we, counter_clear;
  logic [15:0]               tbl_addr, status_addr;
  logic [31:0]               tbl_data, status_data;
  logic [5:0]                link_retrain;
  logic                      replay_mode, replay_slot, empty_slot;
  logic [5:0]                live_valid, live_frame_end, replay_valid;
  link_pkg::frame_entry_t    live_entry [6], replay_entry [6];
  logic [11:0]               record_symbol [4];

  core u_core (
    .clk_core(clk_core), .rst_core(rst_core), .clk_edge(clk_edge),
    .clk_link(link_in_clk), .rst_link(rst_link), .link_lane(link_in_data),
    .out_clock(link_out_clk), .out_lane(link_out_data),
    .mark(mark_sampled), .replay_mode(replay_mode),
    .live_valid(live_valid), .live_entry(live_entry), .live_frame_end(live_frame_end),
    .replay_slot(replay_slot), .replay_valid(replay_valid), .replay_entry(replay_entry),
    .empty_slot(empty_slot), .record_symbol(record_symbol),
    .link_retrain(link_retrain), .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .status_addr(status_addr), .counter_clear(counter_clear), .status_data(status_data),
    .event_ctrl(event_ctrl), .slot_locked(slot_locked), .link_up(link_up), .sector_lost(sector_lost),
    .out_of_slot_marks(), .missing_marks(), .slot_losses(), .stores_ready(stores_ready)
  );

  // HOST PORT AND REGISTER BUS
  logic        phy_mdio_out, phy_mdio_oe;
  logic        host_core_reset;
  logic        spy_frozen, replay_active;
  logic        reg_valid, reg_write, reg_ready, reg_error;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        bulk_cmd_valid, bulk_cmd_ready, bulk_cmd_write;
  logic [22:0] bulk_cmd_address;
  logic [8:0]  bulk_cmd_count;
  logic        bulk_verdict_valid;
  logic [7:0]  bulk_verdict_status;
  logic        bulk_wdata_valid, bulk_wdata_ready, bulk_rdata_valid, bulk_rdata_ready;
  logic [31:0] bulk_wdata, bulk_rdata;

  host_port u_host (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .clk_tx90(clk_tx90),
    .rgmii_rxc(rgmii_rxc), .rst_rx(rst_rx), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .phy_reset_n(phy_reset_n), .phy_mdc(phy_mdc), .phy_mdio_out(phy_mdio_out), .phy_mdio_oe(phy_mdio_oe),
    .phy_mdio_in(phy_mdio),
    .board_id(board_id), .core_locked(core_locked), .core_up(core_up),
    .clock_present({rx_present, link_present, core_present, ref_present}),
    .clock_toggles(clock_toggles), .core_pll_restarts(core_pll_restarts),
    .spy_frozen(spy_frozen), .replay_active(replay_active), .core_reset_request(host_core_reset),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .bulk_cmd_valid(bulk_cmd_valid), .bulk_cmd_ready(bulk_cmd_ready), .bulk_cmd_write(bulk_cmd_write),
    .bulk_cmd_address(bulk_cmd_address), .bulk_cmd_count(bulk_cmd_count),
    .bulk_verdict_valid(bulk_verdict_valid), .bulk_verdict_status(bulk_verdict_status),
    .bulk_wdata_valid(bulk_wdata_valid), .bulk_wdata_ready(bulk_wdata_ready), .bulk_wdata(bulk_wdata),
    .bulk_rdata_valid(bulk_rdata_valid), .bulk_rdata_ready(bulk_rdata_ready), .bulk_rdata(bulk_rdata),
    .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl), .slot_locked(slot_locked),
    .link_up(link_up), .sector_lost(sector_lost), .stores_ready(stores_ready),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .status_addr(status_addr), .status_data(status_data),
    .counter_clear(counter_clear), .link_retrain(link_retrain)
  );

  assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

  assign core_reset_request = host_core_reset;

  // SDRAM, SPY AND REPLAY
  logic                             sdram_cke_q, sdram_cs_n_q, sdram_ras_n_q, sdram_cas_n_q, sdram_we_n_q;
  logic [1:0]                       sdram_ba_q;
  logic [12:0]                      sdram_a_q;
  logic [3:0]                       sdram_dqm_q;
  logic [31:0]                      sdram_dq_out, sdram_dq_in;
  logic                             sdram_dq_oe;
  logic [NLINK-1:0]                 link_valid;
  sdram_pkg::frame_entry_t [NLINK-1:0] live_packed, link_packed;
  logic [NSECTOR-1:0][11:0]         record_packed;

  always_comb
    for (int n = 0; n < NLINK; n++) begin
      live_packed[n]  = live_entry[n];
      replay_entry[n] = link_packed[n];
    end

  always_comb
    for (int s = 0; s < NSECTOR; s++)
      record_packed[s] = record_symbol[s];

  // The link side takes the replayed entries only in replay slots, and in live slots the replay
  // engine passes the parsers' entries back unchanged, so the link side never waits.
  assign replay_valid = link_valid;

  sdram_system u_sdram (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .core_up(core_up),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .bulk_cmd_valid(bulk_cmd_valid), .bulk_cmd_ready(bulk_cmd_ready), .bulk_cmd_write(bulk_cmd_write),
    .bulk_cmd_address(bulk_cmd_address), .bulk_cmd_count(bulk_cmd_count),
    .bulk_verdict_valid(bulk_verdict_valid), .bulk_verdict_status(bulk_verdict_status),
    .bulk_wdata_valid(bulk_wdata_valid), .bulk_wdata_ready(bulk_wdata_ready), .bulk_wdata(bulk_wdata),
    .bulk_rdata_valid(bulk_rdata_valid), .bulk_rdata_ready(bulk_rdata_ready), .bulk_rdata(bulk_rdata),
    .spy_frozen(spy_frozen), .replay_active(replay_active),
    .clk_core(clk_core), .rst_core(rst_core), .ev(event_ctrl),
    .live_valid(live_valid), .live_entry(live_packed), .live_ready(), .live_frame_end(live_frame_end),
    .link_valid(link_valid), .link_entry(link_packed), .link_ready({NLINK{1'b1}}),
    .link_frame_end(),
    .record_symbol(record_packed), .replay_mode(replay_mode), .empty_slot(empty_slot),
    .replay_slot(replay_slot), .spy_overruns(),
    .sdram_cke(sdram_cke_q), .sdram_cs_n(sdram_cs_n_q), .sdram_ras_n(sdram_ras_n_q),
    .sdram_cas_n(sdram_cas_n_q), .sdram_we_n(sdram_we_n_q), .sdram_ba(sdram_ba_q), .sdram_a(sdram_a_q),
    .sdram_dqm(sdram_dqm_q), .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe),
    .sdram_dq_in(sdram_dq_in)
  );

  sdram_pads u_sdram_pads (
    .clk_sys(clk_sys), .clk_sdram(clk_sdram),
    .cke(sdram_cke_q), .cs_n(sdram_cs_n_q), .ras_n(sdram_ras_n_q), .cas_n(sdram_cas_n_q), .we_n(sdram_we_n_q),
    .ba(sdram_ba_q), .a(sdram_a_q), .dqm(sdram_dqm_q), .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe),
    .dq_in(sdram_dq_in),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // STATUS LIGHTS
  logic [6:0] core_flags;

  sync2 #(.WIDTH(7)) u_core_flags (
    .clk(clk_sys), .rst(rst_sys), .d({slot_locked, link_up}), .q(core_flags)
  );

  // The LEDs are cleared asynchronously when sys_locked falls, because with the oscillator stopped
  // no clk_sys edge would take a synchronous reset
  always_ff @(posedge clk_sys or negedge sys_locked)
    if (!sys_locked) led <= '0;
    else             led <= {core_flags[6], &core_flags[5:0], sys_locked, core_locked};

endmodule
