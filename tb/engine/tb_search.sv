// Search testbench: binners, stores and road search against the model's matches.
`timescale 1ns/1ps
module tb_search;

  import tsf_pkg::*;

  localparam int SECTOR = 1;
  localparam int NROAD = tsf_tables_pkg::NROAD;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic          rst;
  event_ctrl_t   ev;
  logic          armed, ready;
  logic [2:0]    lane_valid;
  lane_hit_t     lane_hit [3];

  // DUT
  logic        a_we1, b_even1, b_odd1, clear_done1;
  logic [9:0]  a_addr1, b_addr1;
  logic [17:0] a_even1, a_odd1, b_data1;
  logic        a_we3, b_even3, b_odd3, clear_done3;
  logic [9:0]  a_addr3, b_addr3;
  logic [17:0] a_even3, a_odd3, b_data3;
  logic        busy1, busy3, list_valid1, list_valid3, overrun1, overrun3;
  list_hit_t   list_hit1, list_hit3;
  logic [7:0]  late1, late3, over1, over3;

  binner #(.SECTOR(SECTOR)) u_binner1 (
    .clk, .rst, .ev, .armed, .hit_valid(lane_valid[0]), .hit(lane_hit[0]),
    .a_we(a_we1), .a_addr(a_addr1), .a_even(a_even1), .a_odd(a_odd1),
    .b_even(b_even1), .b_odd(b_odd1), .b_addr(b_addr1), .b_data(b_data1),
    .clear_done(clear_done1), .busy(busy1),
    .list_valid(list_valid1), .list_hit(list_hit1),
    .late_count(late1), .overflow_count(over1), .scrub_overrun(overrun1)
  );

  binner #(.SECTOR(SECTOR)) u_binner3 (
    .clk, .rst, .ev, .armed, .hit_valid(lane_valid[2]), .hit(lane_hit[2]),
    .a_we(a_we3), .a_addr(a_addr3), .a_even(a_even3), .a_odd(a_odd3),
    .b_even(b_even3), .b_odd(b_odd3), .b_addr(b_addr3), .b_data(b_data3),
    .clear_done(clear_done3), .busy(busy3),
    .list_valid(list_valid3), .list_hit(list_hit3),
    .late_count(late3), .overflow_count(over3), .scrub_overrun(overrun3)
  );

  logic        searching, match_valid, match_ready, search_done;
  match_t      match;
  logic [7:0]  l2_overflow, l2_late, clip_count;

  search_core #(.SECTOR(SECTOR)) u_search (
    .clk, .rst, .ev, .armed, .budget_stop(1'b0),
    .l2_valid(lane_valid[1]), .l2_hit(lane_hit[1]),
    .half_width1(tsf_tables_pkg::W1), .half_width3(tsf_tables_pkg::W3),
    .margin1(tsf_tables_pkg::M1), .margin3(tsf_tables_pkg::M3),
    .road_enable(tsf_tables_pkg::ROAD_ENABLE),
    .a_we1, .a_addr1, .a_even1, .a_odd1, .b_even1, .b_odd1, .b_addr1, .b_data1,
    .a_we3, .a_addr3, .a_even3, .a_odd3, .b_even3, .b_odd3, .b_addr3, .b_data3,
    .searching, .match_valid, .match, .match_ready, .search_done,
    .l2_overflow, .l2_late, .clip_count
  );

  assign ready = clear_done1 && clear_done3;

  always_ff @(posedge clk)
    if (rst) armed <= 1'b0;
    else if (ev.start && ready) armed <= 1'b1;

  // EXPECTED TOKENS
  typedef struct {
    int          index, road, a, b, fired, rows1, rows3, base1, base3, start1, start3;
    logic [127:0] rowset1, rowset3;
    int unsigned word;
  } expect_t;

  typedef struct {
    int lane, cycle;
    int unsigned word;
    int row, rho1, rho3;
  } hit_t;

  hit_t    hits [$];
  expect_t expected [$];
  int      listed, stopped, match_count;
  int      errors = 0;
  int      stall_percent = 0;
  int      vectors;

  // Read one event; returns 0 at the end of the file
  function automatic int read_event(output int number);
    string line;
    hits.delete();
    expected.delete();
    number = -1;
    while ($fgets(line, vectors)) begin
      if (line.substr(0, 0) == "E") void'($sscanf(line, "E %d", number));
      else if (line.substr(0, 0) == "H") begin
        hit_t h;
        void'($sscanf(line, "H %d %h %h %h %h %h", h.lane, h.cycle, h.word, h.row, h.rho1, h.rho3));
        hits.push_back(h);
      end else if (line.substr(0, 0) == "M") begin
        expect_t m;
        void'($sscanf(line, "M %h %h %h %h %h %h %h %h %h %h %h %h %h %h", m.index, m.road, m.a, m.b, m.fired,
                      m.rows1, m.rows3, m.base1, m.base3, m.start1, m.start3, m.rowset1, m.rowset3, m.word));
        expected.push_back(m);
      end else if (line.substr(0, 0) == "N") begin
        void'($sscanf(line, "N %h %d %h", listed, stopped, match_count));
        return 1;
      end
    end
    return 0;
  endfunction

  // TOKEN CHECK
  int matches_seen, lasts_seen, tokens_seen, dones_seen, closing_seen, first_cycle, done_cycle;

  // The seed side stalls only while it spends budget, which ends before
  // the search is stopped, so the stalls stop there.
  always_ff @(posedge clk)
    match_ready <= $urandom_range(0, 99) >= stall_percent || ev.cycle >= 11'(u_search.u_road_search.STOP_CYCLE);

  task automatic check_token(input match_t t, input int number);
    tokens_seen++;
    if (t.last && !t.match && t.road != 0) begin
      if (!stopped || t.l2_index != 7'(lasts_seen) || t.road != 12'(listed - lasts_seen)) begin
        $error("event %0d: closing token at hit %0d for %0d hits after %0d finished hits of %0d",
               number, t.l2_index, t.road, lasts_seen, listed);
        errors++;
      end
      lasts_seen += int'(t.road);
      closing_seen++;
      return;
    end
    if (t.last) begin
      if (!stopped && t.l2_index != 7'(lasts_seen)) begin
        $error("event %0d: last token for hit %0d, expected hit %0d", number, t.l2_index, lasts_seen);
        errors++;
      end
      lasts_seen++;
    end
    if (!t.match) return;
    if (matches_seen >= expected.size()) begin
      if (!stopped) begin
        $error("event %0d: extra match road %0d of hit %0d", number, t.road, t.l2_index);
        errors++;
      end
      matches_seen++;
      return;
    end
    begin
      expect_t m;
      m = expected[matches_seen];
      if (t.l2_index != 7'(m.index) || t.road != 12'(m.road) || t.a != 6'(m.a) || t.b != 6'(m.b)
          || t.fired != NZ0'(m.fired) || t.rows1 != NROW1'(m.rows1) || t.rows3 != NROW3'(m.rows3)
          || t.base1 != 9'(m.base1) || t.base3 != 9'(m.base3) || t.start1 != 8'(m.start1)
          || t.start3 != 8'(m.start3) || t.rowset1 != (NZ0*NROW1)'(m.rowset1)
          || t.rowset3 != (NZ0*NROW3)'(m.rowset3) || t.l2_word != m.word) begin
        $error("event %0d match %0d: hit %0d road %0d a %0d b %0d fired %h rows %h/%h base %0d/%0d start %0d/%0d, expected hit %0d road %0d a %0d b %0d fired %h rows %h/%h base %0d/%0d start %0d/%0d",
               number, matches_seen, t.l2_index, t.road, t.a, t.b, t.fired, t.rows1, t.rows3, t.base1, t.base3,
               t.start1, t.start3, m.index, m.road, m.a, m.b, m.fired, m.rows1, m.rows3, m.base1, m.base3,
               m.start1, m.start3);
        errors++;
      end
    end
    matches_seen++;
  endtask

  initial begin
    string path;
    int number, total_events;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    void'($value$plusargs("stall=%d", stall_percent));
    vectors = $fopen(path, "r");
    if (vectors == 0) $fatal(1, "cannot open %s", path);

    rst = 1'b1;
    ev = '0;
    lane_valid = '0;
    for (int m = 0; m < 3; m++) lane_hit[m] = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (ready);
    @(posedge clk);

    total_events = 0;
    while (read_event(number)) begin
      matches_seen = 0;
      lasts_seen = 0;
      tokens_seen = 0;
      dones_seen = 0;
      closing_seen = 0;
      for (int cycle = 0; cycle < EVENT_CYCLES; cycle++) begin
        ev.start  <= cycle == 0;
        ev.cycle  <= 11'(cycle);
        ev.active <= 1'b1;
        ev.event_number <= 24'(number);
        if (cycle == 0) ev.epoch <= ev.epoch + 2'd1;
        lane_valid <= '0;
        foreach (hits[n])
          if (hits[n].cycle == cycle) begin
            lane_valid[hits[n].lane] <= 1'b1;
            lane_hit[hits[n].lane]   <= '{word: hits[n].word, row: 8'(hits[n].row),
                                         rho1: 18'(hits[n].rho1), rho3: 18'(hits[n].rho3)};
          end
        @(posedge clk);
        if (match_valid && match_ready) begin
          if (tokens_seen == 0) first_cycle = cycle;
          check_token(match, number);
        end
        if (search_done) begin
          dones_seen++;
          done_cycle = cycle;
        end
      end

      if (dones_seen != 1) begin
        $error("event %0d: %0d search_done pulses", number, dones_seen);
        errors++;
      end
      // Random stalls are slower than the budget assumes, so only then may the
      // search stop at the record start before the model does.
      if (lasts_seen != listed) begin
        $error("event %0d: %0d layer-2 hits accounted for, expected %0d", number, lasts_seen, listed);
        errors++;
      end
      if (closing_seen == 0 && matches_seen != expected.size()) begin
        $error("event %0d: %0d matches, expected %0d", number, matches_seen, expected.size());
        errors++;
      end
      if (closing_seen != 0 && stall_percent == 0 && matches_seen < expected.size()) begin
        $error("event %0d: stopped after %0d matches, expected at least %0d", number, matches_seen,
               expected.size());
        errors++;
      end
      if (closing_seen != 0 && !stopped && stall_percent == 0) begin
        $error("event %0d: stopped without a budget stop in the model", number);
        errors++;
      end
      $display("event %0d: %0d layer-2 hits, %0d tokens from cycle %0d, done at %0d, %0d matches (model %0d)%s%s",
               number, listed, tokens_seen, first_cycle, done_cycle, matches_seen, expected.size(),
               stopped ? ", budget stop" : "", closing_seen != 0 ? ", closing token" : "");
      total_events++;
    end

    if (errors != 0) $fatal(1, "FAIL tb_search, %0d errors", errors);
    $display("PASS tb_search, %0d events", total_events);
    $finish;
  end

endmodule
