// Seed side of one sector engine: row hit lists, seed builder and output record.
module seed_unit #(
  parameter int SECTOR = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  tsf_pkg::event_ctrl_t  ev,
  input  logic                  list_valid1,
  input  tsf_pkg::list_hit_t    list_hit1,
  input  logic                  list_valid3,
  input  tsf_pkg::list_hit_t    list_hit3,
  input  logic                  match_valid,
  input  tsf_pkg::match_t       match,
  output logic                  match_ready,
  input  logic                  search_done,
  output logic                  budget_stop,
  input  logic [7:0]            l2_overflow,
  input  logic                  sector_lost,
  output logic [11:0]           symbol
);

  // MEMORY MAP
  // Lane RAMs (512 x 4 x 9): rows 0 to 239 hold the four list lanes of a row,
  // each {0, valid, bin}; words 256 to 319 hold part of the stored seeds.
  // Word RAMs (1024 x 36): word row*4 + lane holds the listed hit word, and
  // words 960 to 1023 hold the rest of the stored seeds.
  localparam logic [2:0] STORE_LANE_BASE = 3'b100;
  localparam logic [3:0] STORE_WORD_BASE = 4'b1111;

  logic        event_start;
  assign event_start = ev.start;

  // ROW LISTS
  logic        lane_write1, lane_write3;
  logic [3:0]  lane_enable1, lane_enable3;
  logic [7:0]  lane_row1, lane_row3;
  logic [35:0] lane_data1, lane_data3;
  logic        word_write1, word_write3;
  logic [9:0]  word_write_address1, word_write_address3;
  logic [31:0] word_write_data1, word_write_data3;
  logic [7:0]  row_overflow1, row_overflow3;

  seed_lists lists1 (
    .clk, .rst, .event_start,
    .hit_valid(list_valid1), .hit(list_hit1),
    .lane_write(lane_write1), .lane_enable(lane_enable1), .lane_row(lane_row1), .lane_data(lane_data1),
    .word_write(word_write1), .word_address(word_write_address1), .word_data(word_write_data1),
    .row_overflow(row_overflow1));

  seed_lists lists3 (
    .clk, .rst, .event_start,
    .hit_valid(list_valid3), .hit(list_hit3),
    .lane_write(lane_write3), .lane_enable(lane_enable3), .lane_row(lane_row3), .lane_data(lane_data3),
    .word_write(word_write3), .word_address(word_write_address3), .word_data(word_write_data3),
    .row_overflow(row_overflow3));

  logic [8:0] row_overflow_sum;
  logic [7:0] row_overflow;
  assign row_overflow_sum = row_overflow1 + row_overflow3;
  assign row_overflow     = row_overflow_sum[8] ? 8'hFF : row_overflow_sum[7:0];

  // SEED BUILDER
  logic [7:0]  list_row1, list_row3;
  logic [35:0] lane_q1, lane_q3;
  logic [9:0]  word_read_address1, word_read_address3;
  logic [35:0] word_q1, word_q3;
  logic        store_write;
  logic [5:0]  store_index;
  logic [35:0] store_word1, store_word3, store_list1, store_list3;
  logic [6:0]  seed_count;
  logic [7:0]  seeds_over, l2_unsearched;
  logic        truncated, finished;
  logic        record_freeze, record_owns;
  logic [5:0]  record_index;

  seed_builder builder (
    .clk, .rst, .event_start, .freeze(record_freeze),
    .match_valid, .match, .match_ready, .search_done,
    .list_row1, .list_row3, .list_data1(lane_q1), .list_data3(lane_q3),
    .word_address1(word_read_address1), .word_address3(word_read_address3),
    .word_data1(word_q1[31:0]), .word_data3(word_q3[31:0]),
    .store_write, .store_index, .store_word1, .store_word3, .store_list1, .store_list3,
    .seed_count, .seeds_over, .l2_unsearched, .truncated, .finished, .budget_stop);

  // RECORD
  seed_record #(.SECTOR(SECTOR)) record (
    .clk, .rst, .slot_active(ev.active), .slot_cycle(ev.cycle), .slot_event(ev.event_number),
    .no_mark(ev.no_mark), .replay(ev.replay), .resync(ev.resync), .sector_lost, .l2_overflow, .row_overflow,
    .seed_count, .seeds_over, .l2_unsearched, .truncated, .finished,
    .freeze(record_freeze), .store_read(record_owns), .read_index(record_index),
    .word1(word_q1), .word3(word_q3), .list1(lane_q1[31:0]), .list3(lane_q3[7:0]),
    .symbol);

  // LANE RAMS
  seed_ram #(.DEPTH(512), .LANES(4), .LANE_WIDTH(9)) lane_ram1 (
    .clk,
    .write_enable(lane_write1 || store_write),
    .lane_enable(lane_write1 ? lane_enable1 : 4'b1111),
    .write_address(lane_write1 ? {1'b0, lane_row1} : {STORE_LANE_BASE, store_index}),
    .write_data(lane_write1 ? lane_data1 : store_list1),
    .read_address(record_owns ? {STORE_LANE_BASE, record_index} : {1'b0, list_row1}),
    .read_data(lane_q1));

  seed_ram #(.DEPTH(512), .LANES(4), .LANE_WIDTH(9)) lane_ram3 (
    .clk,
    .write_enable(lane_write3 || store_write),
    .lane_enable(lane_write3 ? lane_enable3 : 4'b1111),
    .write_address(lane_write3 ? {1'b0, lane_row3} : {STORE_LANE_BASE, store_index}),
    .write_data(lane_write3 ? lane_data3 : store_list3),
    .read_address(record_owns ? {STORE_LANE_BASE, record_index} : {1'b0, list_row3}),
    .read_data(lane_q3));

  // WORD RAMS
  seed_ram #(.DEPTH(1024), .LANES(1), .LANE_WIDTH(36)) word_ram1 (
    .clk,
    .write_enable(word_write1 || store_write),
    .lane_enable(1'b1),
    .write_address(word_write1 ? word_write_address1 : {STORE_WORD_BASE, store_index}),
    .write_data(word_write1 ? {4'h0, word_write_data1} : store_word1),
    .read_address(record_owns ? {STORE_WORD_BASE, record_index} : word_read_address1),
    .read_data(word_q1));

  seed_ram #(.DEPTH(1024), .LANES(1), .LANE_WIDTH(36)) word_ram3 (
    .clk,
    .write_enable(word_write3 || store_write),
    .lane_enable(1'b1),
    .write_address(word_write3 ? word_write_address3 : {STORE_WORD_BASE, store_index}),
    .write_data(word_write3 ? {4'h0, word_write_data3} : store_word3),
    .read_address(record_owns ? {STORE_WORD_BASE, record_index} : word_read_address3),
    .read_data(word_q3));

`ifndef SYNTHESIS
  // SHARED PORT CHECKS
  // The seed store sits in the spare words of the list RAMs, so list writes,
  // seed writes and record reads must never meet.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store_write && (lane_write1 || lane_write3 || word_write1 || word_write3)))
        else $error("seed_unit: seed store write meets a list write");
      assert (!(record_owns && (store_write || builder.e_valid || builder.s_valid || builder.q_valid)))
        else $error("seed_unit: record reads while the builder still works");
      assert (!(record_freeze && !finished))
        else $error("seed_unit: search not finished at the record freeze");
    end
  end
`endif

endmodule
