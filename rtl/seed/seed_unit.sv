// Seed side of one sector engine: row lists, seed builder and output record.
module seed_unit #(
  parameter int  SECTOR  = 0,
  parameter type match_t = engine_pkg::search_token_t
) (
  input  logic                  clk,
  input  logic                  rst,
  input  tsf_pkg::event_ctrl_t  ev,
  input  logic                  list_valid1,
  input  tsf_pkg::list_hit_t    list_hit1,
  input  logic                  list_valid3,
  input  tsf_pkg::list_hit_t    list_hit3,
  input  logic                  match_valid,
  input  match_t                match,
  output logic                  match_ready,
  input  logic                  search_done,
  output logic                  budget_stop,
  input  logic [7:0]            l2_overflow,
  input  logic                  sector_lost,
  output logic [11:0]           symbol
);

  import tsf_pkg::*;

  logic event_start;
  assign event_start = ev.start;

  // LIST STAMP AND REFRESH
  // The stamp of the row lists steps at every slot start. The lists are idle
  // from two cycles after the record freeze, when the last seed fetch has been
  // read, to the end of the slot, and between slots. The refresh rewrites the
  // meta lanes of one row a cycle with the current stamp in those cycles. That
  // is 22 cycles a slot, so every row is rewritten within 11 slots, before a
  // 4-bit stamp can come round again. After reset the first pass writes every
  // row before any hit is taken.
  logic [seed_pkg::STAMP_BITS-1:0] stamp;
  logic [7:0] refresh_row;
  logic       sweep;
  logic       refresh;

  assign refresh = (sweep || !ev.active || ev.cycle >= 11'(LATENCY + 2)) && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp       <= '0;
      refresh_row <= '0;
      sweep       <= 1'b1;
    end else begin
      if (event_start)
        stamp <= stamp + 1'b1;
      if (refresh) begin
        refresh_row <= (refresh_row == 8'(NROWS - 1)) ? 8'd0 : refresh_row + 8'd1;
        if (refresh_row == 8'(NROWS - 1))
          sweep <= 1'b0;
      end
    end
  end

  // ROW LISTS
  logic [7:0]              order_row1, order_row3;
  logic [35:0]             order_data1, order_data3;
  logic [7:0]              fetch_row1, fetch_row3;
  logic [1:0]              fetch_slot1, fetch_slot3;
  seed_pkg::list_fields_t  fetch_data1, fetch_data3;
  logic                    overflow1, overflow3;

  seed_lists lists1 (
    .clk, .rst, .event_start, .stamp, .refresh, .refresh_row,
    .hit_valid(list_valid1), .hit(list_hit1),
    .order_row(order_row1), .order_data(order_data1),
    .fetch_row(fetch_row1), .fetch_slot(fetch_slot1), .fetch_data(fetch_data1),
    .overflow(overflow1));

  seed_lists lists3 (
    .clk, .rst, .event_start, .stamp, .refresh, .refresh_row,
    .hit_valid(list_valid3), .hit(list_hit3),
    .order_row(order_row3), .order_data(order_data3),
    .fetch_row(fetch_row3), .fetch_slot(fetch_slot3), .fetch_data(fetch_data3),
    .overflow(overflow3));

  // ROW OVERFLOW COUNT
  logic [7:0] row_overflow;
  logic [8:0] row_overflow_next;
  logic       overflow1_q, overflow3_q;

  assign row_overflow_next = row_overflow + 8'(overflow1_q) + 8'(overflow3_q);

  always_ff @(posedge clk)
    if (rst || event_start) begin
      overflow1_q  <= 1'b0;
      overflow3_q  <= 1'b0;
      row_overflow <= '0;
    end else begin
      overflow1_q <= overflow1;
      overflow3_q <= overflow3;
      if (overflow1_q || overflow3_q)
        row_overflow <= row_overflow_next[8] ? 8'hFF : row_overflow_next[7:0];
    end

  // SEED BUILDER
  logic                    store_write;
  logic [5:0]              store_index;
  seed_pkg::stored_seed_t  store_seed;
  logic [6:0]              seed_count;
  logic [7:0]              seeds_over, l2_unsearched;
  logic                    truncated, finished;
  logic                    record_freeze;
  logic [5:0]              record_index;

  seed_builder #(.match_t(match_t), .SECTOR(SECTOR)) builder (
    .clk, .rst, .event_start, .freeze(record_freeze),
    .match_valid, .match, .match_ready, .search_done,
    .order_row1, .order_row3, .order_data1, .order_data3,
    .fetch_row1, .fetch_row3, .fetch_slot1, .fetch_slot3, .fetch_data1, .fetch_data3,
    .store_write, .store_index, .store_seed,
    .seed_count, .seeds_over, .l2_unsearched, .truncated, .finished, .budget_stop);

  // SEED STORE
  // Two halves by slot parity, so the next event writes its seeds while the
  // record of this one is still being sent. The record reads its own port.
  logic                    half;
  logic                    record_half;
  seed_pkg::stored_seed_t  record_seed;

  always_ff @(posedge clk) begin
    if (rst)
      half <= 1'b0;
    else if (event_start)
      half <= !half;
    if (ev.active && ev.cycle == 11'(LATENCY - 2))
      record_half <= half;
  end

  seed_ram #(.DEPTH(512), .LANES(1), .LANE_WIDTH($bits(seed_pkg::stored_seed_t))) store (
    .clk, .write_enable(store_write), .lane_enable(1'b1),
    .write_address({2'b00, half, store_index}), .write_data(store_seed),
    .read_address({2'b00, record_half, record_index}), .read_word(record_seed), .read_data());

  // RECORD
  seed_record #(.SECTOR(SECTOR)) record (
    .clk, .rst, .slot_active(ev.active), .slot_cycle(ev.cycle), .slot_event(ev.event_number),
    .no_mark(ev.no_mark), .empty_slot(ev.empty), .replay(ev.replay), .resync(ev.resync), .sector_lost, .l2_overflow, .row_overflow,
    .seed_count, .seeds_over, .l2_unsearched, .truncated, .finished,
    .freeze(record_freeze), .read_index(record_index), .seed(record_seed),
    .symbol);

`ifndef SYNTHESIS
  // PORT RULES
  // List hits and fetches share the list RAM read ports, so every list hit of
  // an event must come before its first token.
  logic tokens_seen;
  logic search_closed;

  // The record counts a token two cycles after it is taken, so the search
  // must have ended by the cycle before the freeze. After a closing token the
  // builder may still hold tokens taken before it, which the freeze cuts and
  // counts as unsearched.
  always_ff @(posedge clk) begin
    if (rst || event_start) begin
      tokens_seen   <= 1'b0;
      search_closed <= 1'b0;
    end else begin
      if (match_valid)
        tokens_seen <= 1'b1;
      if (match_valid && match_ready && !match.match && match.road != '0)
        search_closed <= 1'b1;
    end
    if (!rst) begin
      assert (!(tokens_seen && (list_valid1 || list_valid3)))
        else $error("seed_unit: list hit after the first token of the event");
      assert (!(record_freeze && !finished && !search_closed))
        else $error("seed_unit: search not finished at the record freeze");
    end
  end
`endif

endmodule
