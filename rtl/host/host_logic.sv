// Host port logic: MAC, request protocol, register bus and core bridge, without the I/O cells.
module host_logic
  import tsf_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int READ_LATENCY     = 1
) (
  // SYSTEM CLOCK
  input  logic             clk_sys,
  input  logic             rst_sys,

  // RECEIVE BYTES, clk_rx DOMAIN
  input  logic             clk_rx,
  input  logic             rst_rx,
  input  logic             rx_dv,
  input  logic             rx_er,
  input  logic [7:0]       rx_data,

  // TRANSMIT BYTES
  output logic             tx_en,
  output logic [7:0]       tx_data,

  // PHY MANAGEMENT
  output logic             phy_reset_n,
  output logic             phy_mdc,
  output logic             phy_mdio_out,
  output logic             phy_mdio_oe,
  input  logic             phy_mdio_in,

  // SYSTEM STATUS AND CONTROL
  input  logic [3:0]       board_id,          // straight from the pins
  input  logic             core_locked,
  input  logic             core_up,
  input  logic [8:0]       clock_present,     // ref, core, links 0 to 5, receive
  input  logic [8:0][15:0] clock_toggles,
  input  logic [15:0]      core_pll_restarts,
  input  logic             spy_frozen,
  input  logic             replay_active,
  output logic             core_reset_request,

  // SPY AND REPLAY SLAVE
  output logic             reg_valid,
  output logic             reg_write,
  output logic [15:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ready,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_error,

  // BULK SDRAM WORDS
  output logic             bulk_cmd_valid,
  input  logic             bulk_cmd_ready,
  output logic             bulk_cmd_write,
  output logic [22:0]      bulk_cmd_address,
  output logic [8:0]       bulk_cmd_count,
  input  logic             bulk_verdict_valid,
  input  logic [7:0]       bulk_verdict_status,
  output logic             bulk_wdata_valid,
  input  logic             bulk_wdata_ready,
  output logic [31:0]      bulk_wdata,
  input  logic             bulk_rdata_valid,
  output logic             bulk_rdata_ready,
  input  logic [31:0]      bulk_rdata,

  // CORE DOMAIN
  input  logic             clk_core,
  input  logic             rst_core,
  input  event_ctrl_t      event_ctrl,
  input  logic             slot_locked,
  input  logic [5:0]       link_up,
  input  logic [3:0]       sector_lost,
  input  logic             stores_ready,
  output logic             tbl_we,
  output logic [15:0]      tbl_addr,
  output logic [31:0]      tbl_data,
  output logic [15:0]      status_addr,
  input  logic [31:0]      status_data,
  output logic             counter_clear,
  output logic [5:0]       link_retrain
);

  import host_pkg::*;

  // BOOT NUMBER
  // Only configuration clears it. Every system reset steps it once while the reset is held.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] boot = '0;
  logic        boot_stepped = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      if (!boot_stepped)
        boot <= boot + 1'b1;
      boot_stepped <= 1'b1;
    end else
      boot_stepped <= 1'b0;

  // BOARD ADDRESSES
  logic [3:0]  board_id_sys;
  logic [47:0] board_mac;
  logic [31:0] board_ip;

  sync2 #(.WIDTH(4)) u_board_id (.clk(clk_sys), .rst(rst_sys), .d(board_id), .q(board_id_sys));

  always_ff @(posedge clk_sys) begin
    board_mac <= MAC_BASE | 48'(board_id_sys);
    board_ip  <= IP_BASE + 32'(board_id_sys);
  end

  // CORE STATUS
  logic [11:0] core_flags;

  sync2 #(.WIDTH(12)) u_core_flags (
    .clk(clk_sys), .rst(rst_sys), .d({stores_ready, slot_locked, sector_lost, link_up}), .q(core_flags)
  );

  // RECEIVE MAC AND CROSSING
  logic       rx_fifo_write, rx_fifo_full, rx_entry_valid;
  logic [9:0] rx_fifo_entry, rx_entry;

  mac_rx u_mac_rx (
    .clk_rx(clk_rx), .rst_rx(rst_rx), .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
    .fifo_write(rx_fifo_write), .fifo_entry(rx_fifo_entry), .fifo_full(rx_fifo_full)
  );

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_rx_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_en(rx_fifo_write), .wr_data(rx_fifo_entry),
    .wr_full(rx_fifo_full), .wr_level(), .wr_ready(),
    .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_en(rx_entry_valid), .rd_data(rx_entry), .rd_valid(rx_entry_valid),
    .rd_peer_reset()
  );

  // RECEIVE PARSER
  logic        request_valid, request_taken, engine_idle;
  logic [31:0] request_word [5];
  logic [10:0] request_bytes;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic        request_write;
  logic [7:0]  request_write_address, request_read_address;
  logic [31:0] request_write_data, request_read_data;
  logic        arp_valid, arp_taken;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        count_rx_good, count_rx_fcs, count_rx_length, count_rx_dropped;

  frame_receive u_receive (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .board_mac(board_mac), .board_ip(board_ip),
    .fifo_valid(rx_entry_valid), .fifo_entry(rx_entry),
    .engine_idle(engine_idle), .request_valid(request_valid), .request_taken(request_taken),
    .request_word(request_word), .request_bytes(request_bytes),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .buffer_write(request_write), .buffer_address(request_write_address), .buffer_data(request_write_data),
    .arp_valid(arp_valid), .arp_taken(arp_taken), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .count_good(count_rx_good), .count_fcs_error(count_rx_fcs), .count_length_error(count_rx_length),
    .count_dropped(count_rx_dropped)
  );

  host_buffer u_request_buffer (
    .clk(clk_sys), .write(request_write), .write_address(request_write_address),
    .write_data(request_write_data), .read_address(request_read_address), .read_data(request_read_data)
  );

  // REQUEST ENGINE
  logic        response_write;
  logic [7:0]  response_write_address, response_read_address;
  logic [31:0] response_write_data, response_read_data;
  logic        bus_valid, bus_write, bus_done;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata, bus_rdata;
  logic [7:0]  bus_status;
  logic        send_valid, send_done, send_has_word4;
  logic [31:0] send_word [5];
  logic [8:0]  send_data_words;
  logic        count_reject;

  request_engine u_engine (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .boot(boot),
    .request_valid(request_valid), .request_taken(request_taken), .request_word(request_word),
    .request_bytes(request_bytes), .engine_idle(engine_idle),
    .request_address(request_read_address), .request_data(request_read_data),
    .response_write(response_write), .response_address(response_write_address),
    .response_data(response_write_data),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address), .bus_wdata(bus_wdata),
    .bus_done(bus_done), .bus_status(bus_status), .bus_rdata(bus_rdata),
    .bulk_cmd_valid(bulk_cmd_valid), .bulk_cmd_ready(bulk_cmd_ready), .bulk_cmd_write(bulk_cmd_write),
    .bulk_cmd_address(bulk_cmd_address), .bulk_cmd_count(bulk_cmd_count),
    .bulk_verdict_valid(bulk_verdict_valid), .bulk_verdict_status(bulk_verdict_status),
    .bulk_wdata_valid(bulk_wdata_valid), .bulk_wdata_ready(bulk_wdata_ready), .bulk_wdata(bulk_wdata),
    .bulk_rdata_valid(bulk_rdata_valid), .bulk_rdata_ready(bulk_rdata_ready), .bulk_rdata(bulk_rdata),
    .send_valid(send_valid), .send_done(send_done), .send_word(send_word),
    .send_has_word4(send_has_word4), .send_data_words(send_data_words),
    .rejected(count_reject)
  );

  host_buffer u_response_buffer (
    .clk(clk_sys), .write(response_write), .write_address(response_write_address),
    .write_data(response_write_data), .read_address(response_read_address), .read_data(response_read_data)
  );

  // TRANSMIT
  logic       frame_valid, frame_start, byte_take, byte_last;
  logic [7:0] byte_data;
  logic       count_arp;

  frame_transmit u_transmit (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .board_mac(board_mac), .board_ip(board_ip),
    .arp_valid(arp_valid), .arp_taken(arp_taken), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .send_valid(send_valid), .send_done(send_done), .send_word(send_word),
    .send_has_word4(send_has_word4), .send_data_words(send_data_words),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .response_address(response_read_address), .response_data(response_read_data),
    .frame_valid(frame_valid), .frame_start(frame_start), .byte_take(byte_take),
    .byte_data(byte_data), .byte_last(byte_last), .arp_replied(count_arp)
  );

  mac_tx u_mac_tx (
    .clk_sys(clk_sys), .rst_sys(rst_sys),
    .frame_valid(frame_valid), .frame_start(frame_start), .byte_take(byte_take),
    .byte_data(byte_data), .byte_last(byte_last), .tx_en(tx_en), .tx_data(tx_data)
  );

  // REGISTER BUS
  logic        clear_toggle, phy_hold, phy_in_reset, mdio_start, mdio_busy;
  logic [5:0]  retrain_toggle;
  logic [26:0] mdio_command;
  logic [15:0] mdio_read_data;
  logic        core_valid, core_write, core_done, core_reset;
  logic [15:0] core_address;
  logic [31:0] core_wdata, core_rdata;
  logic        shadow_we;
  logic [15:0] shadow_address;
  logic [31:0] shadow_data;

  register_bus u_registers (
    .clk_sys(clk_sys), .rst_sys(rst_sys),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_address(bus_address), .bus_wdata(bus_wdata),
    .bus_done(bus_done), .bus_status(bus_status), .bus_rdata(bus_rdata),
    .board_id(board_id_sys), .boot(boot), .core_locked(core_locked), .core_up(core_up),
    .clock_present(clock_present), .clock_toggles(clock_toggles), .core_pll_restarts(core_pll_restarts),
    .stores_ready(core_flags[11]), .slot_locked(core_flags[10]), .link_up(core_flags[5:0]),
    .sector_lost(core_flags[9:6]), .spy_frozen(spy_frozen), .replay_active(replay_active),
    .count_reject(count_reject), .count_rx_good(count_rx_good), .count_rx_fcs(count_rx_fcs),
    .count_rx_length(count_rx_length), .count_rx_dropped(count_rx_dropped),
    .count_tx(send_done), .count_arp(count_arp),
    .core_reset_request(core_reset_request), .clear_toggle(clear_toggle), .retrain_toggle(retrain_toggle),
    .phy_hold(phy_hold), .phy_in_reset(phy_in_reset),
    .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .core_valid(core_valid), .core_write(core_write), .core_address(core_address), .core_wdata(core_wdata),
    .core_done(core_done), .core_reset(core_reset), .core_rdata(core_rdata),
    .shadow_we(shadow_we), .shadow_address(shadow_address), .shadow_data(shadow_data)
  );

  mdio_master #(.RESET_CYCLES(PHY_RESET_CYCLES)) u_mdio (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .start(mdio_start), .command(mdio_command),
    .busy(mdio_busy), .read_data(mdio_read_data), .phy_hold(phy_hold), .phy_in_reset(phy_in_reset),
    .phy_reset_n(phy_reset_n), .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_oe(phy_mdio_oe),
    .mdio_in(phy_mdio_in)
  );

  // CORE BRIDGE
  core_bridge #(.READ_LATENCY(READ_LATENCY)) u_bridge (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .core_up(core_up),
    .access_valid(core_valid), .access_write(core_write), .access_address(core_address),
    .access_wdata(core_wdata), .access_done(core_done), .access_reset(core_reset), .access_rdata(core_rdata),
    .clear_toggle(clear_toggle), .retrain_toggle(retrain_toggle),
    .shadow_we(shadow_we), .shadow_address(shadow_address), .shadow_data(shadow_data),
    .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl), .slot_locked(slot_locked),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .status_addr(status_addr), .status_data(status_data),
    .counter_clear(counter_clear), .link_retrain(link_retrain)
  );

endmodule
