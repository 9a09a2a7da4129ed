// System-domain registers and the decoder for the spy and replay slave and the core domain.
module register_bus (
  input  logic         clk_sys,
  input  logic         rst_sys,

  // REQUEST ENGINE
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [7:0]   bus_status,
  output logic [31:0]  bus_rdata,

  // SYSTEM STATUS
  input  logic [3:0]   board_id,
  input  logic [31:0]  boot,
  input  logic         core_locked,
  input  logic         core_up,
  input  logic [8:0]   clock_present,       // ref, core, links 0 to 5, receive
  input  logic [8:0][15:0] clock_toggles,
  input  logic [15:0]  core_pll_restarts,
  input  logic         stores_ready,        // synchronized core status
  input  logic         slot_locked,
  input  logic [5:0]   link_up,
  input  logic [3:0]   sector_lost,
  input  logic         spy_frozen,
  input  logic         replay_active,

  // EVENT COUNTS, ONE CYCLE EACH
  input  logic         count_reject,
  input  logic         count_rx_good,
  input  logic         count_rx_fcs,
  input  logic         count_rx_length,
  input  logic         count_rx_dropped,
  input  logic         count_tx,
  input  logic         count_arp,

  // CONTROL
  output logic         core_reset_request,
  output logic         clear_toggle,
  output logic [5:0]   retrain_toggle,
  output logic         phy_hold,
  input  logic         phy_in_reset,
  output logic         mdio_start,
  output logic [26:0]  mdio_command,        // {write, phy[4:0], register[4:0], data[15:0]}
  input  logic         mdio_busy,
  input  logic [15:0]  mdio_read_data,

  // SPY AND REPLAY SLAVE
  output logic         reg_valid,
  output logic         reg_write,
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ready,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_error,

  // CORE DOMAIN BRIDGE
  output logic         core_valid,
  output logic         core_write,
  output logic [15:0]  core_address,
  output logic [31:0]  core_wdata,
  input  logic         core_done,
  input  logic         core_reset,          // the access was refused or cut by a core reset
  input  logic [31:0]  core_rdata,
  input  logic         shadow_we,           // a table write that the core applied
  // Only the bits that tell the tables apart are used, because the bus sends table addresses alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  shadow_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  shadow_data
);

  import host_pkg::*;

  localparam int SLAVE_TIMEOUT = 255;
  localparam logic [15:0] ROAD_WORDS = 16'((tsf_tables_pkg::NROAD + 31) / 32);

  // ADDRESS MAP
  // Written as bit patterns, because magnitude compares each cost a carry chain
  function automatic logic core_readable(input logic [15:0] a);
    return (a[15:3] == 13'h0020 && a[2:0] != 3'd7)                     // 0x0100 to 0x0106
        || (a[15:7] == 9'h004 && a[6:4] < 3'd6 && a[3:2] != 2'b11)      // 0x0200 + 16n + 0..11
        || (a[15:6] == 10'h00A && a[5:4] != 2'd3)                        // 0x0280 to 0x02AF, zero
        || (a[15:7] == 9'h006 && a[4] == 1'b0);                         // 0x0300 + 32s + 0..15
  endfunction

  function automatic logic table_address(input logic [15:0] a);
    return a[15:8] == 8'h10                                             // module tables
        || a[15:2] == 14'h0440                                          // W and M
        || (a[15:3] == 13'h0222 && a[2:0] < 3'd6)                       // link-to-sector map
        || (a[15:7] == 9'h040 && a[6:0] < 7'(ROAD_WORDS));              // road enables
  endfunction

  // SYSTEM REGISTERS
  logic        core_hold, phy_hold_request;
  logic [31:0] core_unlocks, core_resets, host_rejects;
  logic [31:0] rx_frames, rx_fcs_errors, rx_length_errors, rx_dropped, tx_frames, arp_replies;
  logic        core_locked_last, core_up_last;
  logic [31:0] status_word;

  // Cleared only by configuration, so that the host can see that the defaults are back
  /* verilator lint_off PROCASSINIT */
  logic tables_default = 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign status_word = {12'h000, sector_lost, 2'b00, link_up, 1'b0, replay_active, spy_frozen,
                        tables_default, slot_locked, stores_ready, core_up, core_locked};

  assign core_reset_request = core_hold;
  assign phy_hold           = phy_hold_request;

  // DECODE STAGE
  // The access is taken into registers and decoded in the next cycle, so no address compare
  // sits in front of the state machine.
  logic [15:0] address;
  logic [31:0] wdata;
  logic        write;

  // Every system register lies below 0x0040. The mux is split by address bits 5:4 into four
  // groups, registered in DECODE, and the group is picked in ACT.
  logic [31:0] group_data [4];
  logic [3:0]  group_ok;

  always_comb begin
    group_ok      = 4'b1111;
    group_data[0] = '0;
    group_data[1] = {16'h0000, clock_toggles[address[3:0]]};
    group_data[2] = '0;
    group_data[3] = '0;

    case (address[3:0])
      4'h0:    group_data[0] = {24'h545346, 4'h1, board_id};
      4'h1:    group_data[0] = boot;
      4'h2:    group_data[0] = status_word;
      4'h3:    group_data[0] = {31'h00000000, core_hold};
      4'h4:    group_data[0] = {23'h000000, clock_present};
      4'h5:    group_data[0] = {30'h00000000, phy_in_reset, phy_hold_request};
      4'h6:    group_data[0] = {mdio_busy, 4'h0, mdio_command};
      4'h7:    group_data[0] = {mdio_busy, 15'h0000, mdio_read_data};
      default: group_ok[0] = 1'b0;
    endcase

    if (address[3:0] > 4'h8)
      group_ok[1] = 1'b0;

    case (address[3:0])
      4'h0:    group_data[2] = core_unlocks;
      4'h1:    group_data[2] = core_resets;
      4'h2:    group_data[2] = host_rejects;
      4'h3:    group_data[2] = {16'h0000, core_pll_restarts};
      default: group_ok[2] = 1'b0;
    endcase

    case (address[3:0])
      4'h0:    group_data[3] = rx_frames;
      4'h1:    group_data[3] = rx_fcs_errors;
      4'h2:    group_data[3] = rx_length_errors;
      4'h3:    group_data[3] = rx_dropped;
      4'h4:    group_data[3] = tx_frames;
      4'h5:    group_data[3] = arp_replies;
      default: group_ok[3] = 1'b0;
    endcase
  end


  // TABLE SHADOW
  // Table reads are answered from a copy in one block RAM, written with every table write that
  // the core applies and loaded with the generated defaults at configuration. It has no reset,
  // like the tables in the core. Index: module tables 0x000 to 0x0FF, windows and margins 0x100,
  // link-to-sector map 0x110, road enables 0x120.
  function automatic logic [8:0] shadow_index(input logic road, input logic [8:0] a);
    return road ? {5'b10010, a[3:0]} : a;
  endfunction

  // Road enable bits at or above NROAD are not applied, so they read as zero
  function automatic logic [31:0] road_mask(input logic [3:0] word);
    for (int j = 0; j < 32; j++)
      road_mask[j] = 32 * int'(word) + j < tsf_tables_pkg::NROAD;
  endfunction

  (* no_rw_check *) logic [31:0] shadow [512];
  logic [31:0] shadow_read, shadow_word;

  initial begin
    for (int i = 0; i < 512; i++)
      shadow[i] = '0;
    for (int m = 0; m < 64; m++) begin
      shadow[m]       = 32'(tsf_tables_pkg::SIGMA1[m]);
      shadow[64 + m]  = 32'(tsf_tables_pkg::RHO1[m]);
      shadow[128 + m] = 32'(tsf_tables_pkg::SIGMA3[m]);
      shadow[192 + m] = 32'(tsf_tables_pkg::RHO3[m]);
    end
    shadow[9'h100] = 32'(tsf_tables_pkg::W1);
    shadow[9'h101] = 32'(tsf_tables_pkg::W3);
    shadow[9'h102] = 32'(tsf_tables_pkg::M1);
    shadow[9'h103] = 32'(tsf_tables_pkg::M3);
    for (int n = 0; n < 6; n++)
      shadow[272 + n] = 32'(tsf_tables_pkg::LINK_SECTORS[n]);
    for (int n = 0; n < (tsf_tables_pkg::NROAD + 31) / 32; n++)
      shadow[288 + n] = 32'(tsf_tables_pkg::ROAD_ENABLE >> (32 * n)) & road_mask(4'(n));
  end

  always_ff @(posedge clk_sys) begin
    if (shadow_we)
      shadow[shadow_index(shadow_address[13], shadow_address[8:0])] <= shadow_address[13] ? shadow_data & road_mask(shadow_address[3:0])
                                                                  : shadow_data;
    shadow_read <= shadow[shadow_index(address[13], address[8:0])];
  end

  // The block RAM output has no register of its own and is slow, so it gets one here. The address
  // is held for the whole core access, which takes far longer than the two cycles of the read.
  always_ff @(posedge clk_sys)
    shadow_word <= shadow_read;

  // COUNTERS
  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      core_unlocks     <= '0;
      core_resets      <= '0;
      host_rejects     <= '0;
      rx_frames        <= '0;
      rx_fcs_errors    <= '0;
      rx_length_errors <= '0;
      rx_dropped       <= '0;
      tx_frames        <= '0;
      arp_replies      <= '0;
      core_locked_last <= 1'b0;
      core_up_last     <= 1'b0;
    end else begin
      core_locked_last <= core_locked;
      core_up_last     <= core_up;
      core_unlocks     <= core_unlocks + 32'(core_locked_last && !core_locked);
      core_resets      <= core_resets + 32'(core_up_last && !core_up);
      host_rejects     <= host_rejects + 32'(count_reject);
      rx_frames        <= rx_frames + 32'(count_rx_good);
      rx_fcs_errors    <= rx_fcs_errors + 32'(count_rx_fcs);
      rx_length_errors <= rx_length_errors + 32'(count_rx_length);
      rx_dropped       <= rx_dropped + 32'(count_rx_dropped);
      tx_frames        <= tx_frames + 32'(count_tx);
      arp_replies      <= arp_replies + 32'(count_arp);
    end

  // CORE REQUEST TOGGLES
  // The core takes every change of a toggle as a request and runs on through a system reset, so
  // the toggles are left out of the system reset.
  /* verilator lint_off PROCASSINIT */
  logic       clear_parity = 1'b0;
  logic [5:0] retrain_parity = '0;
  /* verilator lint_on PROCASSINIT */

  assign clear_toggle   = clear_parity;
  assign retrain_toggle = retrain_parity;

  // ACCESS
  typedef enum logic [2:0] { IDLE, DECODE, ACT, SLAVE, CORE } state_t;

  state_t      state;
  logic [7:0]  timer;
  logic        is_slave, is_core, is_table, value_ok, known;
  logic        is_control, is_phy_control, is_mdio;   // the only writable system registers
  logic [1:0]  group;
  logic [31:0] group_q [4];

  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      state            <= IDLE;
      bus_done         <= 1'b0;
      reg_valid        <= 1'b0;
      core_valid       <= 1'b0;
      core_hold        <= 1'b0;
      phy_hold_request <= 1'b0;
      mdio_start       <= 1'b0;
      mdio_command     <= '0;
    end else begin
      bus_done   <= 1'b0;
      mdio_start <= 1'b0;
      core_valid <= 1'b0;

      case (state)
        IDLE:
          if (bus_valid) begin
            address <= bus_address;
            wdata   <= bus_wdata;
            write   <= bus_write;
            state   <= DECODE;
          end

        DECODE: begin
          is_slave <= address[15:8] == 8'h04;
          is_core  <= core_readable(address) || table_address(address);
          is_table <= table_address(address);
          // A value with bits beyond its field, or a ratio the projection cannot follow, is refused
          if (address[13])         value_ok <= 1'b1;
          else if (!address[8])    value_ok <= wdata[31:18] == '0 && !(address[6] && wdata[17:16] == RATIO_LIMIT[17:16]);
          else if (!address[4])    value_ok <= wdata[31:8] == '0;
          else                     value_ok <= wdata[31:4] == '0;
          known          <= address[15:6] == '0 && group_ok[address[5:4]];
          is_control     <= address == 16'h0003;
          is_phy_control <= address == 16'h0005;
          is_mdio        <= address == 16'h0006;
          group          <= address[5:4];
          for (int g = 0; g < 4; g++)
            group_q[g] <= group_data[g];
          state          <= ACT;
        end

        ACT: begin
          bus_rdata  <= group_q[group];
          bus_status <= ST_OK;
          state      <= IDLE;

          if (is_slave) begin
            reg_valid <= 1'b1;
            reg_write <= write;
            reg_addr  <= address;
            reg_wdata <= wdata;
            timer     <= '0;
            state     <= SLAVE;

          end else if (is_core) begin
            if (write && !is_table) begin
              bus_status <= ST_BAD_ADDRESS;
              bus_done   <= 1'b1;
            end else if (write && !value_ok) begin
              bus_status <= ST_BAD_VALUE;
              bus_done   <= 1'b1;
            end else begin
              core_valid   <= 1'b1;
              core_write   <= write;
              core_address <= address;
              core_wdata   <= wdata;
              state        <= CORE;
            end

          end else if (!known || (write && !is_control && !is_phy_control && !is_mdio)) begin
            bus_status <= ST_BAD_ADDRESS;
            bus_done   <= 1'b1;

          end else begin
            bus_done <= 1'b1;
            if (write && is_control) begin
              core_hold <= wdata[0];
              if (wdata[1])
                clear_parity <= !clear_parity;
              retrain_parity <= retrain_parity ^ wdata[13:8];
            end
            if (write && is_phy_control)
              phy_hold_request <= wdata[0];
            if (write && is_mdio) begin
              if (mdio_busy)
                bus_status <= ST_BUSY;
              else begin
                mdio_start   <= 1'b1;
                mdio_command <= wdata[26:0];
              end
            end
          end
        end

        SLAVE: begin
          timer <= timer + 1'b1;
          if (reg_ready || timer == 8'(SLAVE_TIMEOUT)) begin
            reg_valid  <= 1'b0;
            bus_done   <= 1'b1;
            bus_rdata  <= reg_rdata;
            bus_status <= reg_error || !reg_ready ? ST_BAD_ADDRESS : ST_OK;
            state      <= IDLE;
          end
        end

        default:
          if (core_done) begin
            bus_done   <= 1'b1;
            bus_rdata  <= is_table ? shadow_word : core_rdata;
            bus_status <= core_reset ? ST_CORE_RESET : ST_OK;
            state <= IDLE;
          end
      endcase
    end

  always_ff @(posedge clk_sys)
    if (shadow_we)
      tables_default <= 1'b0;

endmodule
