// Pattern stores, layer-2 list and road finder of one sector.
module search_core #(
  parameter int SECTOR = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  tsf_pkg::event_ctrl_t              ev,
  input  logic                              armed,
  input  logic                              budget_stop,

  // LAYER-2 LANE
  input  logic                              l2_valid,
  input  tsf_pkg::lane_hit_t                l2_hit,

  // TABLES
  input  logic [7:0]                        half_width1,
  input  logic [7:0]                        half_width3,
  input  logic [7:0]                        margin1,
  input  logic [7:0]                        margin3,
  input  logic [tsf_tables_pkg::NROAD-1:0]  road_enable,

  // LAYER-1 STORE ACCESS FROM THE BINNER
  input  logic                              a_we1,
  input  logic [9:0]                        a_addr1,
  output logic [17:0]                       a_even1,
  output logic [17:0]                       a_odd1,
  input  logic                              b_even1,
  input  logic                              b_odd1,
  input  logic [9:0]                        b_addr1,
  input  logic [17:0]                       b_data1,

  // LAYER-3 STORE ACCESS FROM THE BINNER
  input  logic                              a_we3,
  input  logic [9:0]                        a_addr3,
  output logic [17:0]                       a_even3,
  output logic [17:0]                       a_odd3,
  input  logic                              b_even3,
  input  logic                              b_odd3,
  input  logic [9:0]                        b_addr3,
  input  logic [17:0]                       b_data3,

  // SEARCH RESULTS
  output logic                              searching,
  output logic                              match_valid,
  output tsf_pkg::match_t                   match,
  input  logic                              match_ready,
  output logic                              search_done,
  output logic [7:0]                        l2_overflow,
  output logic [7:0]                        l2_late,
  output logic [7:0]                        clip_count
);

  import tsf_pkg::*;

  // STORES
  logic [NROW1-1:0] read_en1;
  logic [9:0]       read_addr1 [NROW1][4];
  logic [17:0]      read_data1 [NROW1][4];
  logic [NROW3-1:0] read_en3;
  logic [9:0]       read_addr3 [NROW3][4];
  logic [17:0]      read_data3 [NROW3][4];

  pattern_store #(.NCOPY(NROW1)) u_store1 (
    .clk, .search(searching),
    .read_en(read_en1), .read_addr(read_addr1), .read_data(read_data1),
    .a_we(a_we1), .a_addr(a_addr1), .a_even(a_even1), .a_odd(a_odd1),
    .b_even(b_even1), .b_odd(b_odd1), .b_addr(b_addr1), .b_data(b_data1)
  );

  pattern_store #(.NCOPY(NROW3)) u_store3 (
    .clk, .search(searching),
    .read_en(read_en3), .read_addr(read_addr3), .read_data(read_data3),
    .a_we(a_we3), .a_addr(a_addr3), .a_even(a_even3), .a_odd(a_odd3),
    .b_even(b_even3), .b_odd(b_odd3), .b_addr(b_addr3), .b_data(b_data3)
  );

  // LAYER-2 LIST
  logic                  list_read;
  logic [6:0]            list_index;
  engine_pkg::l2_entry_t list_data;
  logic [7:0]            l2_count;

  layer2_list #(.SECTOR(SECTOR)) u_layer2 (
    .clk, .rst, .ev, .armed,
    .hit_valid(l2_valid), .hit(l2_hit),
    .read_en(list_read), .read_index(list_index), .read_data(list_data),
    .count(l2_count), .overflow(l2_overflow), .late_count(l2_late)
  );

  // ROAD FINDER
  road_search #(.SECTOR(SECTOR)) u_road_search (
    .clk, .rst, .ev, .armed, .budget_stop,
    .l2_count, .list_read, .list_index, .list_data,
    .half_width1, .half_width3, .margin1, .margin3, .road_enable,
    .searching,
    .read_en1, .read_addr1, .read_data1,
    .read_en3, .read_addr3, .read_data3,
    .match_valid, .match, .match_ready, .search_done, .clip_count
  );

endmodule
