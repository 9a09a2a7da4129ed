// Self-checking testbench of seed_unit against records from the model.
module tb_seed_unit;

  import tsf_pkg::*;

  localparam int MAX_EVENTS = 96;
  localparam int MAX_ITEMS  = 32768;
  localparam int MATCH_BITS = $bits(engine_pkg::search_token_t);

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  event_ctrl_t ev;
  logic        list_valid1, list_valid3;
  list_hit_t   list_hit1, list_hit3;
  logic        match_valid, match_ready;
  engine_pkg::search_token_t match;
  logic        search_done;
  logic        budget_stop;
  logic [7:0]  l2_overflow;
  logic        sector_lost;
  logic [11:0] symbol;

  seed_unit #(.SECTOR(0)) dut (
    .clk, .rst, .ev,
    .list_valid1, .list_hit1, .list_valid3, .list_hit3,
    .match_valid, .match, .match_ready, .search_done, .budget_stop,
    .l2_overflow, .sector_lost, .symbol);

  // VECTORS
  int          event_count;
  int          event_number [MAX_EVENTS];
  logic        no_mark [MAX_EVENTS];
  logic        replay [MAX_EVENTS];
  logic        resync [MAX_EVENTS];
  logic        lost [MAX_EVENTS];
  int          overflow [MAX_EVENTS];
  int          hit1_first [MAX_EVENTS], hit1_count [MAX_EVENTS];
  int          hit3_first [MAX_EVENTS], hit3_count [MAX_EVENTS];
  int          token_first [MAX_EVENTS], token_count [MAX_EVENTS];
  int          symbol_first [MAX_EVENTS], symbol_count [MAX_EVENTS];
  int          event_token_start [MAX_EVENTS];   // earliest first token of the event
  int          cut_listed [MAX_EVENTS];          // layer-2 list length of a record that may be cut, else -1
  int          cut_first [MAX_EVENTS];
  int          cut_counts [MAX_ITEMS];           // the model's seeds built after each hit of the list
  list_hit_t   hits [MAX_ITEMS];
  logic [MATCH_BITS-1:0] tokens [MAX_ITEMS];
  logic [11:0] symbols [MAX_ITEMS];

  task automatic read_vectors(input string path);
    int file, n_hits, n_tokens, n_symbols, n_counts, code;
    logic [58:0] hit_word;
    logic [11:0] value;
    string keyword;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    n_hits = 0;
    n_tokens = 0;
    n_symbols = 0;
    n_counts = 0;
    event_count = 0;
    forever begin
      int e, nm, rp, rs, ls, ov, h1, h3, tk, sy, ft, cl;
      code = $fscanf(file, "%s", keyword);
      if (code != 1) $fatal(1, "vector file ends without its end line");
      if (keyword == "end") break;
      if (keyword != "event") $fatal(1, "unexpected word %s in the vector file", keyword);
      code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d", e, nm, rp, rs, ls, ov, h1, h3, tk, sy, ft, cl);
      if (code != 12) $fatal(1, "bad event line in the vector file");
      event_number[event_count] = e;
      no_mark[event_count] = nm[0];
      replay[event_count] = rp[0];
      resync[event_count] = rs[0];
      lost[event_count] = ls[0];
      overflow[event_count] = ov;
      hit1_first[event_count] = n_hits;
      hit1_count[event_count] = h1;
      for (int i = 0; i < h1; i++) begin
        void'($fscanf(file, "%h", hit_word));
        hits[n_hits++] = hit_word;
      end
      hit3_first[event_count] = n_hits;
      hit3_count[event_count] = h3;
      for (int i = 0; i < h3; i++) begin
        void'($fscanf(file, "%h", hit_word));
        hits[n_hits++] = hit_word;
      end
      token_first[event_count] = n_tokens;
      token_count[event_count] = tk;
      for (int i = 0; i < tk; i++)
        void'($fscanf(file, "%h", tokens[n_tokens++]));
      symbol_first[event_count] = n_symbols;
      symbol_count[event_count] = sy;
      for (int i = 0; i < sy; i++) begin
        void'($fscanf(file, "%h", value));
        symbols[n_symbols++] = value;
      end
      event_token_start[event_count] = ft;
      cut_listed[event_count] = cl;
      cut_first[event_count] = n_counts;
      for (int i = 0; i <= cl; i++)
        if ($fscanf(file, "%d", cut_counts[n_counts++]) != 1) $fatal(1, "bad cut counts in the vector file");
      event_count++;
    end
    $fclose(file);
  endtask

  // SLOT DRIVER
  // Inputs change one time unit after the rising edge. List hits come from
  // cycle 2 with random gaps, in the order of the vector file or reversed,
  // and the search starts four cycles after the last of them, or at
  // +token_start or the event's own first token cycle if that is later. The search sends its first token then and
  // one per cycle while match_ready is high, so the driver idles only while
  // token n can still come by the first token's cycle + idle allowance + n.
  // Like the road search, the driver stops after WORK_BUDGET tokens, at its
  // forced stop cycle or at the unit's budget_stop, and then sends one closing
  // token for the layer-2 hits not yet finished, followed by search_done.
  // After a stop the tokens already in the search pipeline still come, so the
  // closing token comes ENGINE_DRAIN cycles after the stop, and search_done
  // two cycles after the closing token.
  int slot;
  int idle_cycles [MAX_EVENTS];   // token cycles left idle by the driver
  int first_token [MAX_EVENTS];
  int stall_percent;
  int reset_slot;             // core reset in this slot, in the middle of the record before it
  int token_start;            // earliest first token
  int idle_allowance;
  bit reverse;                // list hits in reverse file order
  int current_index;
  int skipped;

  localparam int STOP_CYCLE = engine_pkg::STOP_CYCLE;    // the road search's forced stop
  localparam int LIST_END = STOP_CYCLE - 100;         // list hits must be in by then
  localparam int ENGINE_DRAIN = 6;

  function automatic list_hit_t list_hit(input int first, input int count, input int n);
    return hits[first + (reverse ? count - 1 - n : n)];
  endfunction

  task automatic run_slot(input int index, input bit active);
    int next1, next3, next_token, done_at, hits_total, hits_done, stop_at, end_at, begin_at, last_list;
    bit closing, closed, gap;
    engine_pkg::search_token_t token;
    hits_total = 0;
    hits_done = 0;
    closed = 1'b0;
    if (active)
      for (int i = 0; i < token_count[index]; i++) begin
        token = engine_pkg::search_token_t'(tokens[token_first[index] + i]);
        hits_total += int'(token.last);
      end
    next1 = 0;
    next3 = 0;
    next_token = 0;
    done_at = -1;
    stop_at = -1;
    end_at = -1;
    begin_at = -1;
    last_list = 0;
    for (int cycle = 0; cycle < EVENT_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == 0) current_index = index;
      if (active && index == reset_slot && cycle == 50) begin
        core_reset();
        skipped++;
        slot++;
        return;
      end
      ev.start <= active && cycle == 0;
      ev.cycle <= 11'(cycle);
      ev.event_number <= 24'(active ? event_number[index] : 0);
      ev.epoch <= 2'(slot);
      ev.no_mark <= active && no_mark[index];
      ev.replay <= active && replay[index];
      ev.resync <= active && resync[index];
      ev.active <= active;
      sector_lost <= active && cycle >= SEARCH_START && lost[index];
      l2_overflow <= (active && cycle >= SEARCH_START) ? 8'(overflow[index]) : 8'h00;
      search_done <= 1'b0;
      list_valid1 <= 1'b0;
      list_valid3 <= 1'b0;
      match_valid <= 1'b0;

      // list hits, with gaps only while the rest still fits before LIST_END
      if (active && cycle >= 2 && begin_at < 0) begin
        gap = (hit1_count[index] - next1 + hit3_count[index] - next3 + 8 < LIST_END - cycle)
              && $urandom_range(99) < stall_percent;
        if (next1 < hit1_count[index] && !gap) begin
          list_valid1 <= 1'b1;
          list_hit1 <= list_hit(hit1_first[index], hit1_count[index], next1);
          next1++;
          last_list = cycle;
        end
        if (next3 < hit3_count[index] && !gap) begin
          list_valid3 <= 1'b1;
          list_hit3 <= list_hit(hit3_first[index], hit3_count[index], next3);
          next3++;
          last_list = cycle;
        end
        if (next1 == hit1_count[index] && next3 == hit3_count[index]
            && cycle >= last_list + 4 && cycle >= token_start && cycle >= event_token_start[index]) begin
          begin_at = cycle;
          first_token[index] = cycle;
          if (token_count[index] == 0) end_at = cycle;
        end
      end

      if (active && stop_at < 0 && begin_at >= 0 && (cycle >= STOP_CYCLE || budget_stop)) stop_at = cycle;
      closing = active && !closed && begin_at >= 0 && next_token < token_count[index]
                && (next_token == WORK_BUDGET || (stop_at >= 0 && cycle >= stop_at + ENGINE_DRAIN));
      if (closing) begin
        token = '0;
        token.last = 1'b1;
        token.l2_index = 7'(hits_done);
        token.road = 12'(hits_total - hits_done);
        match_valid <= 1'b1;
        match <= token;
        @(negedge clk);
        if (match_ready) begin
          closed = 1'b1;
          end_at = cycle;
        end
      end else if (active && !closed && begin_at >= 0 && cycle > begin_at && next_token < token_count[index]
          && (cycle >= begin_at + idle_allowance + next_token || $urandom_range(99) >= stall_percent)) begin
        token = engine_pkg::search_token_t'(tokens[token_first[index] + next_token]);
        match_valid <= 1'b1;
        match <= token;
        @(negedge clk);
        if (match_ready) begin
          next_token++;
          hits_done += int'(token.last);
          if (next_token == token_count[index]) end_at = cycle;
        end
      end else if (active && end_at >= 0 && done_at < 0 && cycle >= end_at + 2) begin
        search_done <= 1'b1;
        done_at = cycle;
      end else if (active && !closed && begin_at >= 0 && cycle > begin_at && next_token < token_count[index]) begin
        idle_cycles[index]++;
      end
    end
    if (active && (next1 != hit1_count[index] || next3 != hit3_count[index]))
      $fatal(1, "event %0d: list hits did not fit the slot", index);
    slot++;
  endtask

  // The record of the slot before is cut, and this slot's event is lost.
  // No hit or token comes during the 256-cycle list sweep that follows.
  task automatic core_reset();
    ev <= '0;
    list_valid1 <= 1'b0;
    list_valid3 <= 1'b0;
    match_valid <= 1'b0;
    search_done <= 1'b0;
    sector_lost <= 1'b0;
    l2_overflow <= '0;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst <= 1'b0;
    repeat (300) @(posedge clk);
  endtask

  // FINISH TIME
  // The cycle in which the builder has taken every token and written every
  // seed, against the record start two cycles before LATENCY.
  int finish_cycle [MAX_EVENTS];

  int units_spent [MAX_EVENTS];
  int last_unit_cycle [MAX_EVENTS];

  always @(negedge clk) begin
    if (!rst && ev.active && ev.cycle > 0 && finish_cycle[current_index] < 0 && dut.finished)
      finish_cycle[current_index] = int'(ev.cycle);
    if (!rst && ev.active && dut.builder.e_spend) begin
      units_spent[current_index]++;
      last_unit_cycle[current_index] = int'(ev.cycle);
    end
  end

  // TOKENS AFTER THE BUDGET STOP
  always @(negedge clk)
    if (!rst && ev.active && budget_stop && !match_ready)
      $error("event %0d: match_ready low after the budget stop", current_index);

  // RECORD CHECKER
  // A record is collected whole, with the length that its header gives, and
  // compared with the model's when it ends. An event with cut counts may send
  // a record that the forced stop cut short.
  localparam int HEADER_SYMBOLS = 8;
  localparam int SEED_SYMBOLS   = 10;

  int checked;
  int aborted;
  int failures;
  int records_cut;
  int event_failures [MAX_EVENTS];
  int check_event;
  int record_length;
  int received [$];
  int expected [$];
  logic checking;

  always @(negedge clk) begin
    if (rst) begin
      if (checking) aborted++;
      checking = 1'b0;
    end else if (ev.active && ev.cycle == 11'(LATENCY) && !checking) begin
      checking = 1'b1;
      received.delete();
      record_length = symbol_count[current_index];
      check_event = current_index;
    end
    if (checking) begin
      if (received.size() < record_length) begin
        received.push_back(int'(symbol));
        if (received.size() == 6)
          record_length = 2 * HEADER_SYMBOLS + SEED_SYMBOLS * ((symbol[7:0] > MAX_SEEDS) ? MAX_SEEDS : int'(symbol[7:0]));
      end else begin
        if (symbol !== IDLE_SYMBOL) begin
          failures++;
          event_failures[check_event]++;
          if (failures <= 10)
            $display("event %0d: record runs past %0d symbols", check_event, record_length);
        end
        check_record(check_event);
        checking = 1'b0;
        checked++;
      end
    end else if (!rst && symbol !== IDLE_SYMBOL) begin
      failures++;
      if (failures <= 10)
        $display("symbol %03x outside a record", symbol);
    end
  end

  function automatic void check_record(int index);
    string reason;
    int wrong = 0;
    int length;
    expected.delete();
    for (int k = 0; k < symbol_count[index]; k++)
      expected.push_back(int'(symbols[symbol_first[index] + k]));
    if (received.size() == expected.size()) begin
      bit same = 1'b1;
      foreach (expected[k])
        same &= received[k] == expected[k];
      if (same)
        return;
    end
    if (cut_listed[index] >= 0) begin
      if (cut_of_model(index, reason)) begin
        records_cut++;
        $display("event %0d: cut record accepted: %s", index, reason);
        return;
      end
      $display("event %0d: not a cut of the model's record: %s", index, reason);
    end
    length = (received.size() > expected.size()) ? received.size() : expected.size();
    for (int k = 0; k < length; k++)
      if (k >= received.size() || k >= expected.size() || received[k] != expected[k]) begin
        wrong++;
        if (failures + wrong <= 10)
          $display("event %0d symbol %0d: got %03x, expected %03x", index, k,
                   (k < received.size()) ? received[k] : 0, (k < expected.size()) ? expected[k] : 0);
      end
    if (wrong == 0)
      wrong = 1;
    failures += wrong;
    event_failures[index] += wrong;
  endfunction

  function automatic logic [31:0] record_word(ref int record[$], input int offset);
    logic [31:0] word = '0;
    for (int g = offset; g < offset + 32; g++)
      word = {word[30:0], record[g / 12][11 - g % 12]};
    return word;
  endfunction

  // A record cut by the forced stop is accepted when, against the model's record:
  //  - the header is the same but for the truncated flag, which must be set,
  //  - row_overflow and l2_overflow are equal,
  //  - l2_unsearched is at least the model's and at least 1, and at most the list length,
  //  - the seeds built (sent plus seeds_over) lie between the model's count after the finished
  //    hits and its count after the next hit, which the stop may have cut part-way,
  //  - the sent seeds are the first seeds of the model's record, in order, seeds_over is what
  //    the 64-seed limit leaves of the seeds built, and the CRC covers the record as sent.
  function automatic bit cut_of_model(int index, output string reason);
    int bits = 12 * received.size();
    int listed = cut_listed[index];
    int sent = int'(record_word(received, 64) >> 24);
    int model_seeds = int'(record_word(expected, 64) >> 24);
    logic [31:0] header = record_word(received, 32);
    logic [31:0] model_header = record_word(expected, 32);
    logic [31:0] counters = record_word(received, bits - 64);
    logic [31:0] model_counters = record_word(expected, 12 * expected.size() - 64);
    int unsearched = int'(counters[23:16]);
    int finished, built;
    logic [31:0] crc;

    if (received.size() != 2 * HEADER_SYMBOLS + SEED_SYMBOLS * sent || sent > MAX_SEEDS) begin
      reason = $sformatf("%0d symbols for %0d seeds", received.size(), sent);
      return 0;
    end
    if (record_word(received, 0) != record_word(expected, 0)
        || record_word(received, bits - 96) != record_word(expected, 12 * expected.size() - 96)) begin
      reason = "sync or end word differs";
      return 0;
    end
    if (header != (model_header | (32'd1 << FLAG_TRUNCATED))) begin
      reason = $sformatf("header %08h, the model's with the truncated flag is %08h", header,
                         model_header | (32'd1 << FLAG_TRUNCATED));
      return 0;
    end
    if (counters[15:0] != model_counters[15:0]) begin
      reason = $sformatf("row and layer-2 overflow %04h, the model's %04h", counters[15:0], model_counters[15:0]);
      return 0;
    end
    if (unsearched < int'(model_counters[23:16]) || unsearched < 1 || unsearched > listed) begin
      reason = $sformatf("l2_unsearched %0d with the model's %0d of %0d listed", unsearched,
                         model_counters[23:16], listed);
      return 0;
    end
    finished = listed - unsearched;
    built = sent + int'(counters[31:24]);
    if (built < cut_counts[cut_first[index] + finished] || built > cut_counts[cut_first[index] + finished + 1]) begin
      reason = $sformatf("%0d seeds built after %0d finished hits, the model has %0d to %0d", built, finished,
                         cut_counts[cut_first[index] + finished], cut_counts[cut_first[index] + finished + 1]);
      return 0;
    end
    if (sent != ((built < MAX_SEEDS) ? built : MAX_SEEDS) || sent > model_seeds) begin
      reason = $sformatf("%0d seeds sent of %0d built, the model sends %0d", sent, built, model_seeds);
      return 0;
    end
    for (int k = HEADER_SYMBOLS; k < HEADER_SYMBOLS + SEED_SYMBOLS * sent; k++)
      if (received[k] != expected[k]) begin
        reason = $sformatf("seed %0d differs from the model's", (k - HEADER_SYMBOLS) / SEED_SYMBOLS);
        return 0;
      end

    // CRC from the end of the sync word to the start of the CRC word, bit by bit
    crc = crc32_pkg::CRC_INIT;
    for (int g = 32; g < bits - 32; g++)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ received[g / 12][11 - g % 12]) ? 32'h04C11DB7 : 32'h0);
    if (crc != record_word(received, bits - 32)) begin
      reason = $sformatf("CRC %08h, computed %08h", record_word(received, bits - 32), crc);
      return 0;
    end
    reason = $sformatf("%0d of the model's %0d seeds, %0d of %0d listed hits finished", sent, model_seeds,
                       finished, listed);
    return 1;
  endfunction

  // SEQUENCE
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "cases.vec";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("reset_slot=%d", reset_slot)) reset_slot = -1;
    if (!$value$plusargs("token_start=%d", token_start)) token_start = 0;
    if (!$value$plusargs("idle=%d", idle_allowance)) idle_allowance = 19;
    reverse = $test$plusargs("reverse");
    read_vectors(path);
    ev = '0;
    list_valid1 = 1'b0;
    list_valid3 = 1'b0;
    match_valid = 1'b0;
    search_done = 1'b0;
    sector_lost = 1'b0;
    l2_overflow = '0;
    list_hit1 = '0;
    list_hit3 = '0;
    match = '0;
    slot = 0;
    checked = 0;
    aborted = 0;
    skipped = 0;
    failures = 0;
    records_cut = 0;
    check_event = 0;
    checking = 1'b0;
    for (int index = 0; index < MAX_EVENTS; index++) begin
      event_failures[index] = 0;
      finish_cycle[index] = -1;
      idle_cycles[index] = 0;
      first_token[index] = -1;
      units_spent[index] = 0;
      last_unit_cycle[index] = -1;
    end

    // The row lists need their 256-cycle sweep after reset
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (300) @(posedge clk);

    for (int index = 0; index < event_count; index++)
      run_slot(index, 1'b1);
    run_slot(0, 1'b0);

    if (reset_slot >= 0 && aborted != 1)
      $fatal(1, "FAIL: the reset cut %0d records, expected one", aborted);
    if (checked + aborted + skipped != event_count)
      $fatal(1, "FAIL: %0d of %0d records seen", checked, event_count - aborted - skipped);
    for (int index = 0; index < event_count; index++)
      $display("event %0d: first token at cycle %0d, search finished at %0d, %0d units, last at %0d, %0d idle token cycles",
               event_number[index], first_token[index], finish_cycle[index], units_spent[index],
               last_unit_cycle[index], idle_cycles[index]);
    for (int index = 0; index < event_count; index++)
      if (event_failures[index] != 0)
        $display("event %0d: %0d symbols wrong", event_number[index], event_failures[index]);
    if (failures != 0)
      $fatal(1, "FAIL: %0d symbol mismatches in %0d records", failures, checked);
    $display("PASS: %0d records, %0d cut by a reset, %0d cut by the forced stop, stall %0d%%, first token from cycle %0d%s",
             checked, aborted, records_cut, stall_percent, token_start, reverse ? ", list hits reversed" : "");
    $finish;
  end

endmodule
