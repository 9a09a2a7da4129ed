// Receiver testbench with drifting link clocks and frames that carry the idle value.
`timescale 1ps/1ps
module tb_link_rx;

  import tsf_pkg::*;

  // CLOCKS
  // Link 0 runs 0.36% fast and link 1 0.31% slow against the core, so the fast link's symbol FIFO
  // sits at its high-water mark within a few thousand symbols. The slow link's FIFO is held at its
  // mark by the testbench instead (write_room forced low), so every idle that the rule allows is
  // dropped there, also while the parser's state still lags behind a frame start.
  localparam int CORE_HALF = 4167;
  localparam int NLINKS = 2;
  localparam int FRAMES = 24;

  int tx_half [NLINKS] = '{2076, 2090};
  int lane_skew [NLINKS][3] = '{'{0, 350, 700}, '{500, 100, 250}};
  int clock_delay [NLINKS] = '{600, 1100};

  // LANE JITTER
  // +jitter=<ps> moves every lane edge by its own uniform draw over that peak to peak, and
  // +equal_skew gives the three lanes of each link the same delay.
  int jitter = 0;

  initial begin
    void'($value$plusargs("jitter=%d", jitter));
    if ($test$plusargs("equal_skew"))
      lane_skew = '{'{350, 350, 350}, '{250, 250, 250}};
  end

  logic clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  logic rst_core = 1'b1;
  logic [NLINKS-1:0] tx_rst = '1;
  logic [NLINKS-1:0] rst_link_request = '1;

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // FRAME BUILDER
  // Bits after the sync word and before the CRC word are stepped in most significant first.
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 31; i >= 0; i--)
      crc = (crc[31] ^ word[i]) ? {crc[30:0], 1'b0} ^ CRC_POLY : {crc[30:0], 1'b0};
    return crc;
  endfunction

  // Hit words of frame f. Every third word is the idle value. Every fourth frame is the longest
  // allowed and the frame after it follows 16 idles and starts with six idle words right behind the
  // header, while the FIFO is still above its high-water mark and the parser's state still lags.
  // Frame 2 holds a run of 18, which is 48 idle symbols inside the frame. The frames after the
  // first FRAMES carry no idle words, except the longest ones.
  function automatic logic [31:0] hit_word(input int f, input int n, input int k);
    if (f >= FRAMES && f % 4 != 0)
      return 32'h9E3779B9 * (f * 1000 + k + 1) ^ 32'(n << 28);
    if (k % 3 == 1 || (f % 4 == 1 && k < 6) || (f == 2 && k >= 30 && k < 48))
      return {IDLE_SYMBOL, IDLE_SYMBOL, IDLE_SYMBOL[11:4]};
    return 32'h9E3779B9 * (f * 1000 + k + 1) ^ 32'(n << 28);
  endfunction

  function automatic int hits13(input int f);
    return f % 4 == 0 ? 185 : 40 + 37 * f % 140;
  endfunction

  // Link 1 numbers its events so that header symbol 3 (event bits 19:8) is the idle value
  function automatic logic [23:0] event_number(input int f, input int n);
    return n == 1 ? 24'h033300 + 24'(f) : 24'(5000 + f);
  endfunction

  function automatic int hits2(input int f);
    return f % 4 == 0 ? 79 : 10 + 23 * f % 70;
  endfunction

  typedef logic [33:0] entry_t;   // {start, stop, word}

  typedef enum {NO_FAULT, SYNC_WORD, LINK_NUMBER, COUNT_SUM, SYNC_SYMBOL} header_fault_t;

  // TRAINER
  logic [NLINKS-1:0][2:0] delay_loadn, delay_step, measure_clean;
  logic [NLINKS-1:0]      delay_direction, measure_frame, measure_quiet, align_quiet;
  logic [NLINKS-1:0][5:0] measure_signature;
  logic [NLINKS-1:0]      measure_request, measure_done, align_request, align_done, align_pass;
  logic [NLINKS-1:0]      run, aligned, lost_alignment, retrain;

  link_train #(.NLINKS(NLINKS)) u_train (
    .clk_core(clk_core), .rst_core(rst_core), .retrain(retrain), .slots_locked(1'b0), .window_open(1'b0),
    .delay_loadn(delay_loadn), .delay_step(delay_step), .delay_direction(delay_direction),
    .measure_request(measure_request), .measure_done(measure_done),
    .measure_clean(measure_clean), .measure_frame(measure_frame), .measure_quiet(measure_quiet),
    .measure_signature(measure_signature),
    .align_request(align_request), .align_done(align_done), .align_pass(align_pass), .align_quiet(align_quiet),
    .run(run), .aligned(aligned), .lost_alignment(lost_alignment)
  );

  for (genvar n = 0; n < NLINKS; n++) begin : g_link

    // TRANSMITTER AND CHANNEL
    logic        tx_eclk = 1'b0, tx_sclk = 1'b0;
    logic [11:0] tx_queue [$];
    logic [11:0] tx_symbol;
    logic [2:0]  tx_lane, rx_lane;
    logic        tx_clock, rx_clock;
    logic        rst_link = 1'b1;

    initial begin
      #(131 * n);
      forever #(tx_half[n]) tx_eclk = ~tx_eclk;
    end
    always @(posedge tx_eclk) tx_sclk <= ~tx_sclk;

    always @(posedge tx_sclk)
      tx_symbol <= tx_queue.size() != 0 ? tx_queue.pop_front() : IDLE_SYMBOL;

    output_link u_tx (
      .clk_core(tx_sclk), .eclk(tx_eclk), .rst_core(tx_rst[n]),
      .symbol(tx_symbol), .lane(tx_lane), .lane_clock(tx_clock)
    );

    task automatic lane_transport(input int i, input logic value);
      #(lane_skew[n][i] + (jitter > 0 ? $urandom_range(jitter) : 0)) rx_lane[i] = value;
    endtask

    task automatic clock_transport(input logic value);
      #(clock_delay[n]) rx_clock = value;
    endtask

    for (genvar i = 0; i < 3; i++) begin : g_lane
      initial forever begin
        @(tx_lane[i]);
        fork
          lane_transport(i, tx_lane[i]);
        join_none
      end
    end

    initial forever begin
      @(tx_clock);
      fork
        clock_transport(tx_clock);
      join_none
    end

    always @(posedge rx_clock) rst_link <= rst_link_request[n];

    // RECEIVER
    logic        entry_valid, entry_start, entry_stop;
    logic [31:0] entry_word;
    logic        frame_start, frame_end, frame_crc_ok, link_up;
    logic [23:0] frame_event;
    logic [15:0] crc_errors, format_errors, event_mismatches, retrains;

    link_rx #(.LINK(n)) u_rx (
      .clk_link(rx_clock), .rst_link(rst_link), .lane(rx_lane),
      .clk_core(clk_core), .rst_core(rst_core),
      .expected_event('0), .expected_valid(1'b0), .retrain_request(1'b0), .counter_clear(1'b0),
      .delay_loadn(delay_loadn[n]), .delay_step(delay_step[n]), .delay_direction(delay_direction[n]),
      .measure_request(measure_request[n]), .measure_done(measure_done[n]),
      .measure_clean(measure_clean[n]), .measure_frame(measure_frame[n]), .measure_quiet(measure_quiet[n]), .measure_signature(measure_signature[n]),
      .align_request(align_request[n]), .align_done(align_done[n]), .align_pass(align_pass[n]), .align_quiet(align_quiet[n]),
      .run(run[n]), .aligned(aligned[n]), .lost_alignment(lost_alignment[n]), .retrain(retrain[n]),
      .entry_valid(entry_valid), .entry_start(entry_start), .entry_stop(entry_stop), .entry_word(entry_word),
      .frame_start(frame_start), .frame_event(frame_event), .frame_end(frame_end),
      .frame_crc_ok(frame_crc_ok), .link_up(link_up),
      .crc_errors(crc_errors), .format_errors(format_errors), .event_mismatches(event_mismatches),
      .retrains(retrains)
    );

    // Idles dropped at the FIFO, to show that the fast link exercised the absorption
    int dropped = 0;
    always @(posedge rx_clock)
      if (u_rx.write_valid && !u_rx.write_enable)
        dropped++;

    // FRAMES
    entry_t expected [$];
    int     frames_good = 0;
    int     entries_wrong = 0;

    // A frame with a header fault is sent whole and passes nothing on
    task automatic send(input int f, input int gap, input header_fault_t fault = NO_FAULT);
      logic [31:0] words [$];
      logic [31:0] crc;
      int          n13, n2;
      logic [95:0] block;
      bit          good;
      n13  = hits13(f);
      n2   = hits2(f);
      good = fault == NO_FAULT;
      words.push_back(fault == SYNC_WORD ? SYNC_FRAME ^ 32'h1 : SYNC_FRAME);
      words.push_back({event_number(f, n), 4'(fault == LINK_NUMBER ? n ^ 1 : n), 4'h0});
      words.push_back(fault == COUNT_SUM ? {16'(MAX_FRAME_HITS + 6 - n2), 16'(n2)} : {16'(n13), 16'(n2)});
      if (good) begin
        expected.push_back({2'b10, event_number(f, n), 4'(n), 4'h0});
        expected.push_back({2'b11, 16'(n13), 16'(n2)});
      end
      for (int k = 0; k < n13 + n2; k++) begin
        words.push_back(hit_word(f, n, k));
        if (good)
          expected.push_back({2'b00, hit_word(f, n, k)});
      end
      while (words.size() % 3 != 0)
        words.push_back('0);
      words.push_back(END_FRAME);
      words.push_back({16'(n13), 16'(n2)});
      crc = crc32_pkg::CRC_INIT;
      for (int w = 1; w < words.size(); w++)
        crc = crc_word(crc, words[w]);
      words.push_back(crc);
      if (good)
        expected.push_back({2'b01, 6'h0, 10'(n13 + n2), 15'h0, 1'b1});

      repeat (gap) tx_queue.push_back(IDLE_SYMBOL);
      for (int w = 0; w < words.size(); w += 3) begin
        block = {words[w], words[w + 1], words[w + 2]};
        for (int s = 0; s < 8; s++)
          tx_queue.push_back(block[95 - 12 * s -: 12]);
      end
      if (fault == SYNC_SYMBOL)
        tx_queue[tx_queue.size() - 8 * words.size() / 3] = SYNC_FRAME[31:20] ^ 12'h1;
    endtask

    // Falls of link_up after the links first came up
    int downs = 0;
    logic up_last = 1'b0;

    always @(posedge clk_core) begin
      up_last <= link_up;
      if (up_last && !link_up)
        downs++;
    end

    always @(posedge clk_core)
      if (!rst_core) begin
        if (entry_valid) begin
          if (expected.size() == 0 || expected[0] != {entry_start, entry_stop, entry_word}) begin
            if (entries_wrong < 4)
              $display("link %0d: entry %b %b %08x, expected %09x", n, entry_start, entry_stop, entry_word,
                       expected.size() != 0 ? expected[0] : '0);
            entries_wrong++;
          end
          if (expected.size() != 0)
            void'(expected.pop_front());
        end
        if (frame_end && frame_crc_ok)
          frames_good++;
      end
  end

  // MAIN SEQUENCE
  initial begin
    #(20ns);
    tx_rst = '0;
    #(200ns);
    rst_link_request = '0;
    repeat (8) @(posedge clk_core);
    rst_core = 1'b0;

    // The reset starts a frame guard of 6.3 us, and two links visited every other cycle then train
    // in about 10.5 us, with or without jitter
    wait (g_link[0].link_up && g_link[1].link_up);
    $display("links up after %0d ns", $time / 1000);
    check($time < 18us, "both links up within 18 us of the release");

    // A step that lost one of its MOVE pulses leaves a tap off the step grid
    begin
      automatic int taps [6] = '{g_link[0].u_rx.u_capture.g_lane[0].u_delay.tap,
                                 g_link[0].u_rx.u_capture.g_lane[1].u_delay.tap,
                                 g_link[0].u_rx.u_capture.g_lane[2].u_delay.tap,
                                 g_link[1].u_rx.u_capture.g_lane[0].u_delay.tap,
                                 g_link[1].u_rx.u_capture.g_lane[1].u_delay.tap,
                                 g_link[1].u_rx.u_capture.g_lane[2].u_delay.tap};
      foreach (taps[k])
        check(taps[k] % link_pkg::STEP_TAPS == 0,
              $sformatf("link %0d lane %0d: tap %0d on the step grid", k / 3, k % 3, taps[k]));
    end
    force g_link[1].u_rx.write_room = 1'b0;

    // Gaps of 40 idles, and the 16 of the formats note behind every longest frame
    for (int f = 0; f < FRAMES; f++) begin
      g_link[0].send(f, f % 4 == 1 ? 16 : 40);
      g_link[1].send(f, f % 4 == 1 ? 16 : 40);
    end
    wait (g_link[0].tx_queue.size() == 0 && g_link[1].tx_queue.size() == 0);

    // Held at its mark, the slow link would drop every idle from here on and go quiet
    release g_link[1].u_rx.write_room;
    repeat (200) @(posedge clk_core);

    for (int n = 0; n < NLINKS; n++) begin
      automatic int good = n == 0 ? g_link[0].frames_good : g_link[1].frames_good;
      automatic int wrong = n == 0 ? g_link[0].entries_wrong : g_link[1].entries_wrong;
      automatic int left = n == 0 ? g_link[0].expected.size() : g_link[1].expected.size();
      automatic int crc = n == 0 ? g_link[0].crc_errors : g_link[1].crc_errors;
      automatic int format = n == 0 ? g_link[0].format_errors : g_link[1].format_errors;
      automatic int dropped = n == 0 ? g_link[0].dropped : g_link[1].dropped;
      $display("link %0d: %0d of %0d frames good, %0d idles dropped", n, good, FRAMES, dropped);
      check(good == FRAMES, $sformatf("link %0d: every frame received with a good CRC", n));
      check(wrong == 0 && left == 0, $sformatf("link %0d: every entry as sent (%0d wrong, %0d missing)",
                                               n, wrong, left));
      check(crc == 0 && format == 0, $sformatf("link %0d: no CRC or format error", n));
    end
    check(g_link[0].dropped > 0, "fast link dropped idles at its high-water mark");
    check(g_link[1].dropped > 0, "slow link held at its mark dropped idles");

    // HEADER FAULTS
    // Each fault costs its own frame and a format error, and the link stays up for the good frame
    // after it. Frames 24 and 28 are the longest and carry idle words, the others carry none.
    for (int f = FRAMES; f < FRAMES + 8; f++) begin
      automatic header_fault_t fault = f % 2 != 0 ? NO_FAULT : header_fault_t'((f - FRAMES) / 2 + 1);
      g_link[0].send(f, 40, fault);
      g_link[1].send(f, 40, fault);
    end
    wait (g_link[0].tx_queue.size() == 0 && g_link[1].tx_queue.size() == 0);
    repeat (200) @(posedge clk_core);

    for (int n = 0; n < NLINKS; n++) begin
      automatic int good = n == 0 ? g_link[0].frames_good : g_link[1].frames_good;
      automatic int wrong = n == 0 ? g_link[0].entries_wrong : g_link[1].entries_wrong;
      automatic int left = n == 0 ? g_link[0].expected.size() : g_link[1].expected.size();
      automatic int format = n == 0 ? g_link[0].format_errors : g_link[1].format_errors;
      automatic int downs = n == 0 ? g_link[0].downs : g_link[1].downs;
      automatic int retrains = n == 0 ? g_link[0].retrains : g_link[1].retrains;
      $display("link %0d after the header faults: %0d frames good, %0d format errors, %0d losses, %0d retrains",
               n, good, format, downs, retrains);
      check(good == FRAMES + 4, $sformatf("link %0d: every good frame after a header fault received", n));
      check(wrong == 0 && left == 0, $sformatf("link %0d: every entry of the good frames as sent (%0d wrong, %0d missing)",
                                               n, wrong, left));
      check(format == 4, $sformatf("link %0d: one format error for each header fault", n));
      check(downs == 0 && retrains == 0, $sformatf("link %0d: link up through the header faults", n));
    end

    // PARSER START INSIDE A FRAME
    // Training can end while a frame passes. Here link 0's parser is held as in training while the
    // header of a frame of 580 symbols without idle words goes by, and started 100 symbols into it. The link must come up
    // after that frame without a retraining and take the next frame whole. The forced port is
    // forced back to its level, because a released port keeps its forced value in Verilator.
    force g_link[0].u_rx.aligned = 1'b0;
    g_link[0].send(FRAMES + 9, 0);
    g_link[0].expected.delete();
    g_link[0].send(FRAMES + 10, 40);
    repeat (100) @(posedge g_link[0].tx_sclk);
    force g_link[0].u_rx.aligned = 1'b1;
    wait (g_link[0].tx_queue.size() == 0);
    repeat (200) @(posedge clk_core);
    $display("link 0 after its parser started inside a frame: %0d frames good, %0d losses, %0d retrains",
             g_link[0].frames_good, g_link[0].downs, g_link[0].retrains);
    check(g_link[0].retrains == 0 && g_link[0].downs == 1, "link 0: no retraining after a start inside a frame");
    check(g_link[0].link_up && g_link[0].frames_good == FRAMES + 5, "link 0: up and the next frame received");
    check(g_link[0].entries_wrong == 0 && g_link[0].expected.size() == 0, "link 0: every entry of that frame as sent");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "receiver testbench failed");
    $finish;
  end

  initial begin
    #(1ms);
    $display("0 passed, 1 failed");
    $fatal(1, "receiver testbench timed out");
  end

endmodule
