// Engine testbench: links, binners, row-bank stores and road search against the model's tokens.
`timescale 1ns/1ps
module tb_engine;

  import tsf_pkg::*;
  import engine_pkg::*;

  localparam int SECTOR = 1;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic           rst;
  event_ctrl_t    ev;
  logic [5:0]     bin_valid1, bin_ready1, bin_valid3, bin_ready3;
  bin_hit_t       bin_hit1 [6];
  bin_hit_t       bin_hit3 [6];
  logic           l2_valid, l2_ready, section_done, l2_done;
  l2_hit_t        l2_hit;
  logic           list_valid1, list_valid3, match_valid, match_ready, search_done, budget_stop, ready;
  list_hit_t      list_hit1, list_hit3;
  search_token_t  match;
  engine_status_t status;

  engine_core #(.SECTOR(SECTOR)) u_core (
    .clk, .rst, .ev,
    .bin_valid1, .bin_hit1, .bin_ready1, .bin_valid3, .bin_hit3, .bin_ready3,
    .l2_valid, .l2_hit, .l2_ready, .section_done, .l2_done,
    .half_width1(tsf_tables_pkg::W1), .half_width3(tsf_tables_pkg::W3),
    .margin1(tsf_tables_pkg::M1), .margin3(tsf_tables_pkg::M3),
    .road_enable(tsf_tables_pkg::ROAD_ENABLE),
    .list_valid1, .list_hit1, .list_valid3, .list_hit3,
    .match_valid, .match, .match_ready, .search_done, .budget_stop,
    .ready, .status
  );

  // VECTORS
  typedef struct {
    int          layer, link, cycle;
    logic [11:0] key;
    logic [7:0]  row;
    logic [6:0]  bin;
    logic [31:0] word;
  } bin_line_t;

  typedef struct {
    int          cycle;
    logic [31:0] word;
    logic [17:0] rho1, rho3;
  } l2_line_t;

  typedef struct {
    logic        match, last;
    int          index, road, a, b, fired, rows1, rows3, base1, base3, start1, start3;
    logic [31:0] word;
    logic [127:0] rowset1, rowset3;
  } token_line_t;

  // Hits of every link in one queue, each link a contiguous range in link
  // order, layer-1 links 0 to 5 and layer-3 links 6 to 11
  bin_line_t    link_hits [$];
  int           link_next [12];
  int           link_end [12];
  l2_line_t     layer2 [$];
  token_line_t  expected [$];
  int           number, reset_cycle, section_cycle, l2_done_cycle, budget_tokens, stall_percent;
  int           late1, late3, overflow, listed;
  int           vectors;
  int           errors = 0;
  int           corrupt_event = -1;

  function automatic int read_event();
    string line;
    link_hits.delete();
    for (int n = 0; n < 12; n++) begin
      link_next[n] = 0;
      link_end[n]  = 0;
    end
    layer2.delete();
    expected.delete();
    for (int k = 0; k < NBANK1; k++) for (int a = 0; a < 256; a++) page1[k][a] = '0;
    for (int k = 0; k < NBANK3; k++) for (int a = 0; a < 256; a++) page3[k][a] = '0;
    while ($fgets(line, vectors)) begin
      case (line.substr(0, 0))
        "E": void'($sscanf(line, "E %d %d %d %d %d %d", number, reset_cycle, section_cycle, l2_done_cycle,
                           budget_tokens, stall_percent));
        "B": begin
          bin_line_t b;
          void'($sscanf(line, "B %d %d %d %h %h %h %h", b.layer, b.link, b.cycle, b.key, b.row, b.bin, b.word));
          begin
            int n;
            n = (b.layer == 3 ? 6 : 0) + b.link;
            if (link_end[n] == 0) link_next[n] = link_hits.size();
            link_hits.push_back(b);
            link_end[n] = link_hits.size();
          end
          if (b.cycle <= SECTION_DEADLINE && b.row < 8'(NROWS)) expect_hit(b.layer, int'(b.row), int'(b.bin));
        end
        "L": begin
          l2_line_t h;
          void'($sscanf(line, "L %d %h %h %h", h.cycle, h.word, h.rho1, h.rho3));
          layer2.push_back(h);
        end
        "T": begin
          token_line_t t;
          void'($sscanf(line, "T %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", t.match, t.last, t.index, t.word,
                        t.road, t.a, t.b, t.fired, t.rows1, t.rows3, t.rowset1, t.rowset3, t.base1, t.base3,
                        t.start1, t.start3));
          expected.push_back(t);
        end
        "C": begin
          void'($sscanf(line, "C %d %d %d %d", late1, late3, overflow, listed));
          return 1;
        end
        default: ;
      endcase
    end
    return 0;
  endfunction

  // STORE CHECK
  // When the search takes the store, every word of the slot's page must hold
  // exactly the event's accepted hits, and every word of the next page must
  // be zero. This covers the bypass, the pages, the scrub and the reset clear.
  logic        check_store;
  int          store_errors, store_words;
  logic [15:0] page1 [NBANK1][256];
  logic [15:0] page3 [NBANK3][256];

  function automatic void expect_hit(int layer, int row, int bin);
    int nbank, bank, index;
    nbank = layer == 1 ? NBANK1 : NBANK3;
    bank  = row % nbank;
    index = (row / nbank) * 8 + bin / 16;
    if (layer == 1) page1[bank][index][bin % 16] = 1'b1;
    else page3[bank][index][bin % 16] = 1'b1;
  endfunction

  task automatic compare_word(int layer, int bank, int address, logic [17:0] now, logic [17:0] next);
    logic [15:0] want;
    want = layer == 1 ? page1[bank][address] : page3[bank][address];
    store_words++;
    if (now != {2'b00, want} || next != '0) begin
      if (store_errors < 5)
        $error("event %0d: layer-%0d bank %0d word %0d holds %h, next page %h, expected %h", number, layer, bank,
               address, now, next, want);
      store_errors++;
    end
  endtask

  for (genvar k = 0; k < NBANK1; k++) begin : g_check1
    always @(posedge clk)
      if (check_store)
        for (int address = 0; address < 256; address++)
          compare_word(1, k, address, u_core.u_store1.g_bank[k].u_ebr.mem[{u_core.page, 8'(address)}],
                       u_core.u_store1.g_bank[k].u_ebr.mem[{u_core.page + 2'd1, 8'(address)}]);
  end

  for (genvar k = 0; k < NBANK3; k++) begin : g_check3
    always @(posedge clk)
      if (check_store)
        for (int address = 0; address < 256; address++)
          compare_word(3, k, address, u_core.u_store3.g_bank[k].u_ebr.mem[{u_core.page, 8'(address)}],
                       u_core.u_store3.g_bank[k].u_ebr.mem[{u_core.page + 2'd1, 8'(address)}]);
  end

  // Trace of the search of one event, for debugging a token mismatch
  int trace_event = -1;

  always @(posedge clk)
    if (number == trace_event && u_core.searching)
      $display("%0d: phase %b adv %b p0 %b/%0d w %b/%0d v %b/%0d first %b e1 %b k %b/%0d/%b m %b/%0d r %b/%0d/%0d push %b",
               ev.cycle, u_core.u_search.phase, u_core.u_search.adv[0], u_core.u_search.p0_valid, u_core.u_search.p0_index,
               u_core.u_search.w_valid, u_core.u_search.w_info.index, u_core.u_search.v_valid, u_core.u_search.x_info.index,
               u_core.u_search.u_extract.first, u_core.u_search.u_extract.e1_valid,
               u_core.u_search.u_extract.k1.valid, u_core.u_search.u_extract.k1.road, u_core.u_search.u_extract.k1.last,
               u_core.u_search.u_extract.m1.valid, u_core.u_search.u_extract.late_info.index,
               u_core.u_search.u_extract.r1.pick.valid, u_core.u_search.u_extract.r_info.index, u_core.u_search.u_extract.info.index,
               u_core.u_search.u_extract.push);

  always @(posedge clk)
    if (number == trace_event && match_valid)
      $display("%0d: token hit %0d match %b last %b ready %b stopping %b queue %0d", ev.cycle, match.l2_index, match.match,
               match.last, match_ready, u_core.u_search.stopping, u_core.u_search.u_extract.stored);

  // Trace of one word's writes, for debugging a store mismatch
  int trace_row = -1, trace_layer = 1;

  always @(posedge clk)
    if (trace_row >= 0 && u_core.u_binner1.s0.valid && trace_layer == 1)
      $display("%0d cycle %0d: layer-1 binner s0 bank %0d addr %h mask %h, links valid %b ready %b",
               number, ev.cycle, u_core.u_binner1.s0.bank, u_core.u_binner1.s0.addr, u_core.u_binner1.s0.mask,
               bin_valid1, bin_ready1);

  // TOKEN CHECK
  int  tokens_seen, hits_taken, dones_seen, closings_seen, first_token_cycle, done_cycle, stop_cycle_seen;
  int  first_issue_cycle;
  bit  stopped_by_budget, in_reset_event;

  // The seed side stalls only while it spends budget, which ends before the
  // search stops, and it takes a closing token at once.
  logic ready_draw, budget_reached;

  always_ff @(posedge clk)
    ready_draw <= $urandom_range(0, 99) >= stall_percent || ev.cycle >= 11'(STOP_CYCLE - 2);

  assign budget_reached = budget_tokens >= 0 && tokens_seen >= budget_tokens;
  assign match_ready    = (ready_draw && !budget_reached) || (!match.match && match.road != 0);

  function automatic string token_text(search_token_t t);
    return $sformatf("hit %0d road %0d a %0d b %0d fired %h rows %h/%h base %0d/%0d start %0d/%0d last %0d match %0d",
                     t.l2_index, t.road, t.a, t.b, t.fired, t.rows1, t.rows3, t.base1, t.base3, t.start1, t.start3,
                     t.last, t.match);
  endfunction

  task automatic check_token(search_token_t t, int cycle);
    if (!t.match && t.road != 0) begin
      closings_seen++;
      if (t.l2_index != 7'(hits_taken) || t.road != 12'(listed - hits_taken) || !t.last) begin
        $error("event %0d: closing token at hit %0d for %0d hits, after %0d of %0d hits", number, t.l2_index,
               t.road, hits_taken, listed);
        errors++;
      end
      return;
    end
    if (tokens_seen == 0) first_token_cycle = cycle;
    if (tokens_seen >= expected.size()) begin
      $error("event %0d: extra token %s", number, token_text(t));
      errors++;
    end else begin
      token_line_t e;
      e = expected[tokens_seen];
      if (t.match != e.match || t.last != e.last || t.l2_index != 7'(e.index) || t.l2_word != e.word
          || t.road != 12'(e.road) || t.a != 6'(e.a) || t.b != 6'(e.b) || t.fired != NZ0'(e.fired)
          || t.rows1 != NBANK1'(e.rows1) || t.rows3 != NBANK3'(e.rows3)
          || t.rowset1 != (NZ0*NBANK1)'(e.rowset1) || t.rowset3 != (NZ0*NBANK3)'(e.rowset3)
          || t.base1 != 9'(e.base1) || t.base3 != 9'(e.base3) || t.start1 != 8'(e.start1)
          || t.start3 != 8'(e.start3)
          || (number == corrupt_event && tokens_seen == 2)) begin
        $error("event %0d token %0d: %s, expected hit %0d road %0d a %0d b %0d fired %h rows %h/%h base %0d/%0d start %0d/%0d last %0d match %0d",
               number, tokens_seen, token_text(t), e.index, e.road, e.a, e.b, e.fired, e.rows1, e.rows3,
               e.base1, e.base3, e.start1, e.start3, e.last, e.match);
        errors++;
      end
    end
    tokens_seen++;
    if (t.last) hits_taken++;
  endtask

  always @(posedge clk)
    if (!rst && !in_reset_event) begin
      if (match_valid && match_ready) check_token(match, int'(ev.cycle));
      if (search_done) begin
        dones_seen++;
        done_cycle = int'(ev.cycle);
      end
    end

  // BUDGET STOP
  always @(posedge clk)
    if (ev.start) budget_stop <= 1'b0;
    else if (budget_tokens >= 0 && tokens_seen >= budget_tokens) budget_stop <= 1'b1;

  // STIMULUS
  int total_events, total_tokens, total_closings, max_backlog;

  initial begin
    string path;
    int    first_event_errors;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    void'($value$plusargs("corrupt=%d", corrupt_event));
    void'($value$plusargs("trace=%d", trace_row));
    void'($value$plusargs("trace_event=%d", trace_event));
    vectors = $fopen(path, "r");
    if (vectors == 0) $fatal(1, "cannot open %s", path);

    rst          = 1'b1;
    ev           = '0;
    bin_valid1   = '0;
    bin_valid3   = '0;
    l2_valid     = 1'b0;
    section_done = 1'b0;
    l2_done      = 1'b0;
    check_store  = 1'b0;
    budget_tokens = -1;
    stall_percent = 0;
    in_reset_event = 1'b0;
    for (int n = 0; n < 6; n++) begin
      bin_hit1[n] = '0;
      bin_hit3[n] = '0;
    end
    l2_hit = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (ready);
    @(negedge clk);

    total_events = 0;
    total_tokens = 0;
    total_closings = 0;
    max_backlog = 0;
    while (read_event()) begin
      bit searching_seen, was_searching;
      logic [5:0] taken1, taken3;
      logic taken2;
      tokens_seen = 0;
      hits_taken = 0;
      dones_seen = 0;
      closings_seen = 0;
      first_token_cycle = -1;
      first_issue_cycle = -1;
      done_cycle = -1;
      store_errors = 0;
      store_words = 0;
      searching_seen = 1'b0;
      was_searching = 1'b0;
      in_reset_event = 1'b0;
      first_event_errors = errors;

      for (int cycle = 0; cycle < EVENT_CYCLES; cycle++) begin
        // Inputs change at the falling edge and the engine samples them at the next rising edge.
        ev.start        = cycle == 0;
        ev.cycle        = 11'(cycle);
        ev.active       = 1'b1;
        ev.event_number = 24'(number);
        section_done    = cycle >= section_cycle;
        l2_done         = cycle >= l2_done_cycle;
        rst             = reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + 4;
        if (rst) in_reset_event = 1'b1;
        for (int n = 0; n < 6; n++) begin
          bin_valid1[n] = link_next[n] < link_end[n] && link_hits[link_next[n]].cycle <= cycle;
          bin_valid3[n] = link_next[6 + n] < link_end[6 + n] && link_hits[link_next[6 + n]].cycle <= cycle;
          if (bin_valid1[n]) bin_hit1[n] = '{late: link_hits[link_next[n]].cycle > SECTION_DEADLINE,
                                             key: link_hits[link_next[n]].key, row: link_hits[link_next[n]].row,
                                             bin: link_hits[link_next[n]].bin, word: link_hits[link_next[n]].word};
          if (bin_valid3[n]) bin_hit3[n] = '{late: link_hits[link_next[6 + n]].cycle > SECTION_DEADLINE,
                                             key: link_hits[link_next[6 + n]].key, row: link_hits[link_next[6 + n]].row,
                                             bin: link_hits[link_next[6 + n]].bin, word: link_hits[link_next[6 + n]].word};
        end
        l2_valid = layer2.size() != 0 && layer2[0].cycle <= cycle;
        if (l2_valid) l2_hit = '{key: '0, word: layer2[0].word, rho1: layer2[0].rho1, rho3: layer2[0].rho3};

        // The ready outputs are sampled just ahead of the edge that takes the transfer.
        #3;
        taken1  = bin_valid1 & bin_ready1;
        taken3  = bin_valid3 & bin_ready3;
        taken2  = l2_valid && l2_ready;
        // A core reset must close every port at once.
        if (rst && (bin_ready1 != 0 || bin_ready3 != 0 || l2_ready)) begin
          $error("event %0d: a port takes a transfer in reset", number);
          errors++;
        end
        @(posedge clk);
        for (int n = 0; n < 6; n++) begin
          if (taken1[n]) link_next[n]++;
          if (taken3[n]) link_next[6 + n]++;
        end
        if (taken2) void'(layer2.pop_front());
        if (int'(u_core.u_fifo1.count[0]) + int'(u_core.u_fifo1.count[1]) > max_backlog)
          max_backlog = int'(u_core.u_fifo1.count[0]) + int'(u_core.u_fifo1.count[1]);
        check_store = 1'b0;
        if (u_core.searching && !was_searching && !in_reset_event) begin
          check_store = 1'b1;
          searching_seen = 1'b1;
        end
        was_searching = u_core.searching;
        if (first_issue_cycle < 0 && u_core.u_search.p0_valid) first_issue_cycle = cycle;
        @(negedge clk);
      end
      ev.start = 1'b0;

      // EVENT SUMMARY
      if (in_reset_event) begin
        if (dones_seen != 0 || tokens_seen != 0) begin
          $error("event %0d: %0d tokens and %0d search ends after a reset in the slot", number, tokens_seen, dones_seen);
          errors++;
        end
        $display("event %0d: reset at cycle %0d, no search, ready again", number, reset_cycle);
      end else begin
        bit stopped;
        stopped = closings_seen != 0 || (budget_tokens >= 0 && tokens_seen >= budget_tokens);
        if (!searching_seen || store_errors != 0) begin
          $error("event %0d: store check %s, %0d of %0d words wrong", number, searching_seen ? "ran" : "never ran",
                 store_errors, store_words);
          errors++;
        end
        if (dones_seen != 1) begin
          $error("event %0d: search_done %0d times", number, dones_seen);
          errors++;
        end
        if (!stopped && tokens_seen != expected.size()) begin
          $error("event %0d: %0d of %0d tokens", number, tokens_seen, expected.size());
          errors++;
        end
        if (budget_tokens >= 0 && (tokens_seen != budget_tokens || closings_seen != 1)) begin
          $error("event %0d: budget stop after %0d tokens with %0d closing tokens, expected %0d and one", number,
                 tokens_seen, closings_seen, budget_tokens);
          errors++;
        end
        if (int'(status.late1) != late1 || int'(status.late3) != late3 || int'(status.l2_overflow) != overflow) begin
          $error("event %0d: late %0d/%0d overflow %0d, expected %0d/%0d %0d", number, status.late1, status.late3,
                 status.l2_overflow, late1, late3, overflow);
          errors++;
        end
        if (done_cycle > STOP_CYCLE + 4) begin
          $error("event %0d: search_done at cycle %0d, after the forced stop allows", number, done_cycle);
          errors++;
        end
        $display("event %0d: %0d tokens of %0d, %0d closing, first hit issued %0d, first token %0d, done %0d, %s",
                 number, tokens_seen, expected.size(), closings_seen, first_issue_cycle, first_token_cycle, done_cycle,
                 errors == first_event_errors ? "pass" : "FAIL");
        total_tokens += tokens_seen;
        total_closings += closings_seen;
      end
      total_events++;
      if (reset_cycle >= 0) wait (ready);
    end

    $display("%s: %0d events, %0d tokens, %0d closing tokens, layer-1 FIFO backlog up to %0d, %0d errors",
             errors == 0 ? "PASS" : "FAIL", total_events, total_tokens, total_closings, max_backlog, errors);
    if (errors != 0) $fatal(1, "tb_engine failed");
    $finish;
  end

endmodule
