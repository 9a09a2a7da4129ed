// Binner and pattern store testbench with the scrub race and reset cases.
`timescale 1ns/1ps
module tb_store;

  import tsf_pkg::*;

  localparam int SECTOR = 1;
  localparam int WINDOW_BIN = 40 + 80 * SECTOR;
  localparam int SLOT = 1300;             // longer than the flywheel slot, to read every word back
  localparam int READ_START = SEARCH_START + 2;
  localparam int EVENTS = 12;
  localparam int RESET_EVENT = 7;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic          rst;
  event_ctrl_t   ev;
  logic          armed, ready;
  logic          hit_valid;
  lane_hit_t     hit;

  // DUT
  logic               a_we, b_even, b_odd, clear_done, busy;
  logic [9:0]         a_addr, b_addr;
  logic [17:0]        a_even, a_odd, b_data;
  logic               list_valid;
  list_hit_t          list_hit;
  logic [7:0]         late_count, overflow_count;
  logic               scrub_overrun;
  logic               search;
  logic [NROW1-1:0]   read_en;
  logic [9:0]         read_addr [NROW1][4];
  logic [17:0]        read_data [NROW1][4];

  binner #(.SECTOR(SECTOR)) u_binner (
    .clk, .rst, .ev, .armed, .hit_valid, .hit,
    .a_we, .a_addr, .a_even, .a_odd, .b_even, .b_odd, .b_addr, .b_data,
    .clear_done, .busy,
    .list_valid, .list_hit, .late_count, .overflow_count, .scrub_overrun
  );

  pattern_store #(.NCOPY(NROW1)) u_store (
    .clk, .search, .read_en, .read_addr, .read_data,
    .a_we, .a_addr, .a_even, .a_odd, .b_even, .b_odd, .b_addr, .b_data
  );

  assign ready = clear_done;

  always_ff @(posedge clk)
    if (rst) armed <= 1'b0;
    else if (ev.start && ready) armed <= 1'b1;

  // EXPECTED PATTERN OF THE CURRENT EVENT
  logic [15:0] expect_word [NROWS][NCHUNK];
  int          errors = 0;
  int          accepted = 0;
  int          corrupt_event = -1;

  // CURRENT-EPOCH WORDS ARE NEVER LOST
  // Every write to copy 0 is compared with the word it replaces: a word that
  // carries the current epoch must keep its tag and every bit it holds.
  for (genvar p = 0; p < 2; p++) begin : g_watch
    always_ff @(posedge clk)
      if (!rst && !a_we && !search && (p == 0 ? b_even : b_odd)) begin
        logic [17:0] previous;
        previous = u_store.g_copy[0].g_half[p].u_ebr.mem[b_addr];
        if (previous[17:16] == ev.epoch
            && (b_data[17:16] != ev.epoch || (b_data[15:0] & previous[15:0]) != previous[15:0])) begin
          $error("word %0d.%0d of epoch %0d zeroed or lost bits: %05h -> %05h",
                 b_addr, p, ev.epoch, previous, b_data);
          errors++;
        end
      end
  end

  // RACE COVERAGE
  // Scrub operations that needed the bypass, and those skipped because a
  // later event had already rewritten the word
  int scrub_bypassed = 0;
  int scrub_skipped = 0;

  always_ff @(posedge clk)
    if (!rst && u_binner.s2.valid && u_binner.s2.scrub) begin
      if ((u_binner.s3.valid && u_binner.s3.addr == u_binner.s2.addr && u_binner.s3.odd == u_binner.s2.odd)
          || (u_binner.written1.valid && u_binner.written1.addr == u_binner.s2.addr
              && u_binner.written1.odd == u_binner.s2.odd)
          || (u_binner.written2.valid && u_binner.written2.addr == u_binner.s2.addr
              && u_binner.written2.odd == u_binner.s2.odd))
        scrub_bypassed++;
      if (!u_binner.next_write.valid) scrub_skipped++;
    end

  // STIMULUS
  task automatic drive(input int row, input int local_bin, input int layer_word_bits = 0);
    hit_valid <= 1'b1;
    hit.word  <= {2'd1, 6'd0, 12'((local_bin + WINDOW_BIN) * 8 + layer_word_bits), 12'd0};
    hit.row   <= 8'(row);
    hit.rho1  <= '0;
    hit.rho3  <= '0;
  endtask

  task automatic idle();
    hit_valid <= 1'b0;
  endtask

  task automatic expect_hit(input int row, input int local_bin);
    if (ev.cycle <= INPUT_DEADLINE && armed && accepted < MAX_LAYER_HITS && local_bin >= 0 && local_bin < 128
        && row < NROWS) begin
      expect_word[row][local_bin / 16] |= 16'(1) << (local_bin % 16);
      accepted++;
    end
  endtask

  // Row and bin of the race word, hit in consecutive events
  localparam int RACE_ROW = 57;
  localparam int RACE_BIN = 37;

  int plan_row [int];
  int plan_bin [int];

  task automatic plan_event(input int number);
    plan_row.delete();
    plan_bin.delete();
    // The race word is written first in every event, so it is the first
    // entry of the log that the scrub of the next event replays
    plan_row[3] = RACE_ROW;
    plan_bin[3] = RACE_BIN;
    for (int c = 4; c < 40; c += 2) begin
      plan_row[c] = RACE_ROW;
      plan_bin[c] = (RACE_BIN + c + number) % 128;
    end
    for (int n = 0; n < 200 + 10 * number; n++) begin
      int c;
      c = 40 + $urandom_range(0, 700);
      plan_row[c] = $urandom_range(0, 250);
      plan_bin[c] = $urandom_range(0, 150) - 10;
    end
    plan_row[INPUT_DEADLINE] = 10;
    plan_bin[INPUT_DEADLINE] = 10;
    plan_row[INPUT_DEADLINE + 1] = 11;
    plan_bin[INPUT_DEADLINE + 1] = 11;
  endtask

  // READ BACK EVERY WORD OF EVERY COPY
  task automatic check_store(input int number);
    int wrong;
    wrong = 0;
    idle();
    search <= 1'b1;
    for (int w = 0; w < 480; w += 2) begin
      for (int i = 0; i < NROW1; i++) begin
        read_addr[i][0] <= 10'(w);
        read_addr[i][1] <= 10'(w + 1);
        read_addr[i][2] <= 10'(w);
        read_addr[i][3] <= 10'(w + 1);
      end
      @(posedge clk);
      @(posedge clk);
      for (int i = 0; i < NROW1; i++)
        for (int n = 0; n < 4; n++) begin
          int word, chunk;
          logic [15:0] seen, wanted;
          word   = w + (n % 2);
          chunk  = 2 * (word % 4) + n / 2;
          seen   = read_data[i][n][17:16] == ev.epoch ? read_data[i][n][15:0] : 16'h0;
          wanted = word / 4 < NROWS ? expect_word[word / 4][chunk] : 16'h0;
          if (number == corrupt_event && i == 0 && word == RACE_ROW * 4 + RACE_BIN / 32) wanted ^= 16'h8000;
          if (seen !== wanted) begin
            if (wrong < 5) $error("event %0d copy %0d row %0d chunk %0d: read %04h, expected %04h",
                                  number, i, word / 4, chunk, seen, wanted);
            wrong++;
          end
        end
    end
    search <= 1'b0;
    errors += wrong;
    $display("event %0d: %0d hits stored, %0d late, %0d over, %0d words wrong", number, accepted,
             late_count, overflow_count, wrong);
  endtask

  initial begin
    int number;
    if (!$value$plusargs("corrupt=%d", corrupt_event)) corrupt_event = -1;
    rst = 1'b1;
    ev = '0;
    hit_valid = 1'b0;
    hit = '0;
    search = 1'b0;
    read_en = '1;     // the road finder's advance, high outside the search
    for (int i = 0; i < NROW1; i++) for (int n = 0; n < 4; n++) read_addr[i][n] = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // An access in the first cycle after reset is ignored
    drive(5, 5);
    @(posedge clk);
    idle();
    wait (ready);
    @(posedge clk);

    for (number = 0; number < EVENTS; number++) begin
      for (int r = 0; r < NROWS; r++) for (int c = 0; c < NCHUNK; c++) expect_word[r][c] = '0;
      accepted = 0;
      plan_event(number);
      for (int cycle = 0; cycle < SLOT; cycle++) begin
        ev.start  <= cycle == 0;
        ev.cycle  <= 11'(cycle);
        ev.active <= 1'b1;
        if (cycle == 0) ev.epoch <= ev.epoch + 2'd1;
        if (plan_row.exists(cycle)) drive(plan_row[cycle], plan_bin[cycle]);
        else idle();
        @(posedge clk);
        if (plan_row.exists(cycle)) expect_hit(plan_row[cycle], plan_bin[cycle]);

        // Reset in the middle of the input phase, then an access at once
        if (number == RESET_EVENT && cycle == 300) begin
          idle();
          rst <= 1'b1;
          @(posedge clk);
          rst <= 1'b0;
          drive(RACE_ROW, RACE_BIN);
          @(posedge clk);
          idle();
          for (int r = 0; r < NROWS; r++) for (int c = 0; c < NCHUNK; c++) expect_word[r][c] = '0;
          accepted = 0;
          if (ready) begin
            $error("ready high right after reset");
            errors++;
          end
        end
        if (cycle == READ_START && number != RESET_EVENT) check_store(number);
        if (cycle == SLOT - 1 && number == RESET_EVENT) begin
          wait (ready);
          check_store(number);
        end
      end
    end

    $display("scrub operations through the bypass %0d, skipped on a newer tag %0d", scrub_bypassed, scrub_skipped);
    if (scrub_bypassed == 0 || scrub_skipped == 0) begin
      $error("the scrub race was not exercised");
      errors++;
    end
    if (scrub_overrun) begin
      $error("scrub overran a slot");
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL tb_store, %0d errors", errors);
    $display("PASS tb_store, %0d events", EVENTS);
    $finish;
  end

  // The road finder never meets a binner operation
  always_ff @(posedge clk)
    if (search && busy) begin
      $error("binner busy while the store is read");
      errors++;
    end

endmodule
