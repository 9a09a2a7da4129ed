// Sector engine: binners, pattern stores, road search and the seed side.
module sector_engine #(parameter int SECTOR = 0) (
  input  logic                  clk,          // core clock, 120 MHz
  input  logic                  rst,          // core reset, synchronous, active high
  input  tsf_pkg::event_ctrl_t  ev,
  input  logic [2:0]            lane_valid,   // lane m carries layer m+1
  input  tsf_pkg::lane_hit_t    lane_hit [3],
  input  logic                  sector_lost,  // valid from cycle SEARCH_START of the slot to its record start
  input  logic                  tbl_we,       // table writes, word addresses of the formats note
  input  logic [15:0]           tbl_addr,
  input  logic [31:0]           tbl_data,
  output logic                  ready,        // store clear after reset done
  output logic [11:0]           symbol        // record symbols, IDLE_SYMBOL between records
);

  import tsf_pkg::*;

  localparam int NROAD = tsf_tables_pkg::NROAD;

  // TABLE REGISTERS
  // The tables start from the generated defaults at configuration and keep
  // the host's values through a core reset.
  logic [7:0]       half_width1, half_width3, margin1, margin3;
  logic [NROAD-1:0] road_enable;

  initial begin
    half_width1 = tsf_tables_pkg::W1;
    half_width3 = tsf_tables_pkg::W3;
    margin1     = tsf_tables_pkg::M1;
    margin3     = tsf_tables_pkg::M3;
    road_enable = tsf_tables_pkg::ROAD_ENABLE;
  end

  always_ff @(posedge clk)
    if (tbl_we) begin
      case (tbl_addr)
        16'h1100: half_width1 <= tbl_data[7:0];
        16'h1101: half_width3 <= tbl_data[7:0];
        16'h1102: margin1     <= tbl_data[7:0];
        16'h1103: margin3     <= tbl_data[7:0];
        default: ;
      endcase
      for (int n = 0; n < (NROAD + 31) / 32; n++)
        if (tbl_addr == 16'(16'h2000 + n))
          for (int j = 0; j < 32; j++)
            if (32 * n + j < NROAD) road_enable[32 * n + j] <= tbl_data[j];
    end

  // EVENT ACCEPTANCE
  logic clear_done1, clear_done3, armed;

  assign ready = clear_done1 && clear_done3;

  always_ff @(posedge clk)
    if (rst) armed <= 1'b0;
    else if (ev.start && ready) armed <= 1'b1;

  // BINNERS
  logic               searching;
  logic               list_valid1, list_valid3;
  list_hit_t          list_hit1, list_hit3;

  logic               a_we1, b_even1, b_odd1, busy1;
  logic [9:0]         a_addr1, b_addr1;
  logic [17:0]        a_even1, a_odd1, b_data1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         late1, overflow1;       // no status register takes these yet
  logic               scrub_overrun1;
  /* verilator lint_on UNUSEDSIGNAL */

  binner #(.SECTOR(SECTOR)) u_binner1 (
    .clk, .rst, .ev, .armed,
    .hit_valid(lane_valid[0]), .hit(lane_hit[0]),
    .a_we(a_we1), .a_addr(a_addr1), .a_even(a_even1), .a_odd(a_odd1),
    .b_even(b_even1), .b_odd(b_odd1), .b_addr(b_addr1), .b_data(b_data1),
    .clear_done(clear_done1), .busy(busy1),
    .list_valid(list_valid1), .list_hit(list_hit1),
    .late_count(late1), .overflow_count(overflow1), .scrub_overrun(scrub_overrun1)
  );

  logic               a_we3, b_even3, b_odd3, busy3;
  logic [9:0]         a_addr3, b_addr3;
  logic [17:0]        a_even3, a_odd3, b_data3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         late3, overflow3;
  logic               scrub_overrun3;
  /* verilator lint_on UNUSEDSIGNAL */

  binner #(.SECTOR(SECTOR)) u_binner3 (
    .clk, .rst, .ev, .armed,
    .hit_valid(lane_valid[2]), .hit(lane_hit[2]),
    .a_we(a_we3), .a_addr(a_addr3), .a_even(a_even3), .a_odd(a_odd3),
    .b_even(b_even3), .b_odd(b_odd3), .b_addr(b_addr3), .b_data(b_data3),
    .clear_done(clear_done3), .busy(busy3),
    .list_valid(list_valid3), .list_hit(list_hit3),
    .late_count(late3), .overflow_count(overflow3), .scrub_overrun(scrub_overrun3)
  );

  // STORES, LAYER-2 LIST, ROAD FINDER
  logic       match_valid, match_ready, search_done, budget_stop;
  match_t     match;
  logic [7:0] l2_overflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] l2_late, clip_count;
  /* verilator lint_on UNUSEDSIGNAL */

  search_core #(.SECTOR(SECTOR)) u_search (
    .clk, .rst, .ev, .armed, .budget_stop,
    .l2_valid(lane_valid[1]), .l2_hit(lane_hit[1]),
    .half_width1, .half_width3, .margin1, .margin3, .road_enable,
    .a_we1, .a_addr1, .a_even1, .a_odd1, .b_even1, .b_odd1, .b_addr1, .b_data1,
    .a_we3, .a_addr3, .a_even3, .a_odd3, .b_even3, .b_odd3, .b_addr3, .b_data3,
    .searching, .match_valid, .match, .match_ready, .search_done,
    .l2_overflow, .l2_late, .clip_count
  );

  // SEED SIDE
  seed_unit #(.SECTOR(SECTOR)) u_seed (
    .clk, .rst, .ev,
    .list_valid1, .list_hit1,
    .list_valid3, .list_hit3,
    .match_valid, .match, .match_ready,
    .search_done,
    .budget_stop,
    .l2_overflow,
    .sector_lost,
    .symbol
  );

`ifndef SYNTHESIS
  // STORE OWNERSHIP
  always_ff @(posedge clk)
    if (!rst && searching && (busy1 || busy3))
      $error("sector %0d: binner operation while the road finder owns the store", SECTOR);
`endif

endmodule
