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

  // PLANTED FAULTS
  // +plant=tap moves one trained tap 12 taps off before a centre check, +plant=crc flips a bit of
  // a frame sent while the link is up, and +plant=stop stops a forwarded clock for 100 us after
  // a retraining starts. Each must fail its own check.
  string plant = "";

  initial void'($value$plusargs("plant=%s", plant));

  // EYE CENTRES
  // Clock and data pairs leave the ODDRX2F on the same edge-clock edges, so a sample taken
  // clock_delay after a clock edge sees the bit launched k bit times earlier while
  // x = clock_delay - skew - 25 tap + k T lies above the jitter and below T. Each eye is clipped to
  // the DELAYF range, and the 4-tap steps inside it are the run that training sees. The longest run
  // wins and the first of equal runs is kept. The margin is the lead of the chosen run over the
  // next one, in steps.
  localparam int TAP_PS = 25;
  localparam int LAST_TAP = 127;
  localparam int STEP = link_pkg::STEP_TAPS;

  function automatic real eye_centre(input int n, input int i, output int margin, output real worst);
    real offset, low, high, best_low, best_high, centre, error, reach;
    int  first, last, best_first, best_last, steps, longest, second, start, stop;
    offset  = real'(clock_delay[n] - lane_skew[n][i]);
    longest = 0;
    second  = 0;
    for (int k = -1; k <= 4; k++) begin
      low   = (offset + (k - 1) * real'(tx_half[n])) / TAP_PS;
      high  = (offset + k * real'(tx_half[n]) - jitter) / TAP_PS;
      steps = 0;
      for (int tap = 0; tap <= LAST_TAP; tap += STEP)
        if (tap > low && tap < high) begin
          if (steps == 0)
            first = tap;
          last = tap;
          steps++;
        end
      if (steps > longest) begin
        second     = longest;
        longest    = steps;
        best_low   = low;
        best_high  = high;
        best_first = first;
        best_last  = last;
      end else if (steps > second)
        second = steps;
    end
    margin = longest - second;
    centre = ((best_low < 0.0 ? 0.0 : best_low) + (best_high > LAST_TAP ? real'(LAST_TAP) : best_high)) / 2.0;

    // A window can also look clean at the step just outside either end of the eye, when that
    // step lies within the jitter of the edge (or on the edge without jitter). The worst error of
    // an ideal training takes every such run and its lower centre step.
    reach = real'(jitter) / TAP_PS;
    worst = 0.0;
    for (int extra = 0; extra < 4; extra++) begin
      start = best_first - (extra % 2) * STEP;
      stop  = best_last + (extra / 2) * STEP;
      if (start < 0 || stop > LAST_TAP || start < best_low - reach || stop > best_high + reach)
        continue;
      error = real'(start + STEP * ((stop - start) / (2 * STEP))) - centre;
      if (error > worst || -error > worst)
        worst = error < 0.0 ? -error : error;
    end
    return centre;
  endfunction

  // The pin and bank plan's centring error. An ideal training of 4-tap steps is within 2 taps of
  // the eye's centre and takes the lower step of an even run, which adds up to 2 taps.
  localparam real CENTRE_BOUND = 4.0;

  // CORE SLOTS
  // In the last phase the testbench plays the core's part. Slots of EVENT_CYCLES start at
  // slot_origin, and the training window is registered from the slot cycle as the core does.
  localparam longint CORE_PERIOD = 2 * CORE_HALF;
  localparam longint SLOT_PS = EVENT_CYCLES * CORE_PERIOD;

  bit     slot_phase = 1'b0;       // entries go to the slot checker instead of the expected queue
  bit     aligned_follow = 1'b0;   // link 0's forced parser port follows its trainer
  longint slot_origin = 0;
  bit     slot_lock = 1'b0;
  logic   train_window = 1'b0;

  function automatic longint slot_time(input longint m);
    return slot_origin + m * SLOT_PS;
  endfunction

  function automatic int slot_cycle();
    return int'(($time - slot_origin) / CORE_PERIOD % EVENT_CYCLES);
  endfunction

  // LINK RESET CASES
  // Each case starts a retraining (none in RUNNING), waits for its point of the training, then
  // for the slot cycle and for the next request toggle where given, and resets the link's own
  // domain for length. With stop set the forwarded clock is held low for stop first, and the
  // reset begins reset_after from the stop, as the clock monitor would assert it.
  typedef enum {SWEEP, CENTRING, ALIGNMENT, RUNNING} reset_point_t;

  typedef struct {
    reset_point_t point;
    int           tap;            // sweep, lane 0 tap reached
    int           cycle;          // slot cycle of the reset, -1 for any
    int           after_request;  // core cycles after the next request toggle, -1 for none
    int           link_cycles;    // centring, link cycles after DIRECTION rises
    longint       length;         // ps
    longint       stop;           // ps, 0 for a running clock
    longint       reset_after;    // ps from the stop to the reset
  } reset_case_t;

  localparam int RESET_CASES = 7;

  reset_case_t reset_cases [NLINKS][RESET_CASES] = '{
    '{'{SWEEP,      4, 760,  2,   0,    12_500,       0,         0},
      '{SWEEP,     60, 300, -1,   0, 2_000_000,       0,         0},
      '{SWEEP,     64, 850,  8,   0,   310_000,       0,         0},
      '{CENTRING,   0,  -1, -1,  24,   166_000,       0,         0},
      '{ALIGNMENT,  0,  -1,  2,   0, 2_000_000,       0,         0},
      '{RUNNING,    0, 100, -1,   0, 1_500_000,       0,         0},
      '{SWEEP,     32, 500, -1,   0, 2_060_000, 310_000, 1_250_000}},
    '{'{SWEEP,      8, 900, -1,   0, 1_000_000,       0,         0},
      '{SWEEP,     48, 730, 10,   0,    33_000,       0,         0},
      '{SWEEP,     56,  10, -1,   0,   600_000,       0,         0},
      '{CENTRING,   0,  -1, -1, 100, 2_000_000,       0,         0},
      '{ALIGNMENT,  0,  -1, 12,   0,    83_000,       0,         0},
      '{RUNNING,    0, 800, -1,   0,    21_000,       0,         0},
      '{SWEEP,     40, 880, -1,   0, 2_000_000, 200_000, 1_250_000}}
  };

  // FRAME BUILDER
  // Bits after the sync word and before the CRC word are stepped in most significant first.
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 31; i >= 0; i--)
      crc = (crc[31] ^ word[i]) ? {crc[30:0], 1'b0} ^ CRC_POLY : {crc[30:0], 1'b0};
    return crc;
  endfunction

  // Pad words, trailer and CRC behind the hit words
  task automatic close_frame(ref logic [31:0] words [$], input int n13, input int n2);
    logic [31:0] crc;
    while (words.size() % 3 != 0)
      words.push_back('0);
    words.push_back(END_FRAME);
    words.push_back({16'(n13), 16'(n2)});
    crc = crc32_pkg::CRC_INIT;
    for (int w = 1; w < words.size(); w++)
      crc = crc_word(crc, words[w]);
    words.push_back(crc);
  endtask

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
  logic [NLINKS-1:0]      run, aligned, lost_alignment, retrain, link_restart;

  link_train #(.NLINKS(NLINKS)) u_train (
    .clk_core(clk_core), .rst_core(rst_core), .retrain(retrain), .link_restart(link_restart),
    .slots_locked(1'b0), .window_open(1'b0),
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
      .link_restart(link_restart[n]),
      .entry_valid(entry_valid), .entry_start(entry_start), .entry_stop(entry_stop), .entry_word(entry_word),
      .frame_start(frame_start), .frame_event(frame_event), .frame_end(frame_end),
      .frame_crc_ok(frame_crc_ok), .link_up(link_up),
      .crc_errors(crc_errors), .format_errors(format_errors), .event_mismatches(event_mismatches),
      .retrains(retrains)
    );

    // Idles dropped at the FIFO, to show that the fast link exercised the absorption. A symbol
    // from the capture that is not a write in the next cycle was dropped.
    int dropped = 0;
    bit offered = 1'b0;
    always @(posedge rx_clock) begin
      if (offered && !u_rx.write_valid)
        dropped++;
      offered <= u_rx.symbol_valid_link;
    end

    // FRAMES
    entry_t expected [$];
    int     frames_good = 0;
    int     entries_wrong = 0;

    // A frame with a header fault is sent whole and passes nothing on
    task automatic send(input int f, input int gap, input header_fault_t fault = NO_FAULT);
      logic [31:0] words [$];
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
      close_frame(words, n13, n2);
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
      if (!rst_core && !slot_phase) begin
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

    // TRAINED TAPS
    function automatic int lane_tap(input int i);
      case (i)
        0:       return g_link[n].u_rx.u_capture.g_lane[0].u_delay.tap;
        1:       return g_link[n].u_rx.u_capture.g_lane[1].u_delay.tap;
        default: return g_link[n].u_rx.u_capture.g_lane[2].u_delay.tap;
      endcase
    endfunction

    task automatic check_centres(input string when);
      int  margin;
      real centre, error, worst;
      for (int i = 0; i < 3; i++) begin
        centre = eye_centre(n, i, margin, worst);
        error  = real'(lane_tap(i)) - centre;
        $display("link %0d lane %0d %s: tap %0d, centre %.2f, error %.2f (ideal training within %.2f)",
                 n, i, when, lane_tap(i), centre, error, worst);
        check(margin >= 2 && worst < CENTRE_BOUND,
              $sformatf("link %0d lane %0d: one eye leads by %0d steps and an ideal training is within %.2f taps",
                        n, i, margin, worst));
        check(error > -CENTRE_BOUND && error < CENTRE_BOUND,
              $sformatf("link %0d lane %0d %s: tap %0d within %.0f taps of the eye centre %.2f",
                        n, i, when, lane_tap(i), CENTRE_BOUND, centre));
      end
    endtask

    // SLOT FRAMES
    // One frame a slot, its first symbol at the pins within the slot's first 32 cycles and its
    // last by cycle 720. A frame is queued on a falling SCLK edge, where no symbol is taken, so the
    // time at which each symbol leaves the queue is known, and the queue is empty between frames.
    // A symbol reaches the pins three SCLK cycles after it leaves the queue (the transmitter's
    // register, the ODDRX2F capture and its serializer) and is whole a cycle later. The longest
    // frame sent is therefore 712 symbols.
    localparam int PIPELINE = 4;

    function automatic longint symbol_ps();
      return 4 * tx_half[n];
    endfunction

    bit     feeding = 1'b0;
    int     next_slot = 0;
    entry_t sent [int][$];        // frame entries by event number
    longint sent_time [int];      // when the frame's first symbol leaves the queue

    function automatic logic [31:0] mix(input int j, input int k);
      logic [31:0] h;
      h = 32'(j * 7919 + k * 104729 + n * 15485863 + 1);
      h ^= h << 13;
      h ^= h >> 17;
      h ^= h << 5;
      h *= 32'h9E3779B9;
      return h ^ (h >> 16);
    endfunction

    // Slot kinds, j % 6: full occupancy; the same with a layer-3 run whose odd bits read 1000 in
    // every nibble; five standard deviations with runs of rotated idle nibbles (0110, then 1100);
    // the same size with a layer-2 section whose even bits read 01 as idle does; the longest
    // frame with both one-edge runs; a light frame.
    function automatic int slot_n13(input int j);
      case (j % 6)
        0, 1:    return 167;
        2, 3:    return 176;
        4:       return 186;
        default: return 30;
      endcase
    endfunction

    function automatic int slot_n2(input int j);
      return j % 6 == 5 ? 12 : 75;
    endfunction

    function automatic int slot_symbols(input int j);
      return 8 * (2 + (slot_n13(j) + slot_n2(j) + 2) / 3);
    endfunction

    function automatic int slot_offset(input int j);
      int offset;
      offset = (7 * j + 11 * n) % 32;
      return offset + slot_symbols(j) > 720 - PIPELINE - 1 ? 720 - PIPELINE - 1 - slot_symbols(j) : offset;
    endfunction

    function automatic logic [31:0] slot_hit(input int j, input int k, input int n13);
      logic [31:0] h, word;
      int kind;
      h    = mix(j, k);
      kind = j % 6;
      word = {h[31] ? 2'd3 : 2'd1, h[29:0]};
      if (k < n13) begin
        if ((kind == 1 && k < 120) || (kind == 4 && k < 150)) begin
          for (int m = 0; m < 8; m++)
            word[4*m +: 4] = {1'b1, h[2*m+1], 1'b0, h[2*m]};
          word[30] = 1'b1;
        end else if (kind == 2 && k < 60)
          word = 32'h66666666;
        else if (kind == 2 && k < 120)
          word = 32'hCCCCCCCC;
      end else if (kind == 3 || kind == 4) begin
        for (int m = 0; m < 8; m++)
          word[4*m +: 4] = {h[2*m+1], 1'b0, h[2*m], 1'b1};
        word[31] = 1'b1;
      end else
        word = {2'd2, h[29:0]};
      return word;
    endfunction

    task automatic queue_frame(input int j, input longint first_pop);
      logic [31:0] words [$];
      entry_t      entries [$];
      logic [95:0] block;
      logic [23:0] number;
      int          n13, n2;
      number = 24'h200000 + 24'(j);
      n13    = slot_n13(j);
      n2     = slot_n2(j);
      words.push_back(SYNC_FRAME);
      words.push_back({number, 4'(n), 4'h0});
      words.push_back({16'(n13), 16'(n2)});
      entries.push_back({2'b10, number, 4'(n), 4'h0});
      entries.push_back({2'b11, 16'(n13), 16'(n2)});
      for (int k = 0; k < n13 + n2; k++) begin
        words.push_back(slot_hit(j, k, n13));
        entries.push_back({2'b00, slot_hit(j, k, n13)});
      end
      close_frame(words, n13, n2);
      entries.push_back({2'b01, 6'h0, 10'(n13 + n2), 15'h0, 1'b1});

      for (int w = 0; w < words.size(); w += 3) begin
        block = {words[w], words[w + 1], words[w + 2]};
        for (int s = 0; s < 8; s++)
          tx_queue.push_back(block[95 - 12 * s -: 12]);
      end
      if (plant == "crc" && j == 0)
        tx_queue[tx_queue.size() / 2] ^= 12'h010;
      sent[int'(number)]      = entries;
      sent_time[int'(number)] = first_pop;
    endtask

    // The frame goes out at the first pop that puts it at the pins at its offset or later
    always @(negedge tx_sclk)
      if (feeding && tx_queue.size() == 0 && $time + 2 * tx_half[n] + (PIPELINE - 1) * symbol_ps()
                                             >= slot_time(next_slot) + slot_offset(next_slot) * CORE_PERIOD) begin
        queue_frame(next_slot, $time + 2 * tx_half[n]);
        next_slot++;
      end

    // RECEIVED FRAMES
    entry_t got [$];
    longint got_time;
    entry_t received [int][$];
    longint received_time [int];

    always @(posedge clk_core)
      if (slot_phase && entry_valid) begin
        if (entry_start && !entry_stop) begin
          got.delete();
          got_time = $time;
        end
        got.push_back({entry_start, entry_stop, entry_word});
        if (entry_stop && !entry_start && got.size() != 0) begin
          received[int'(got[0][31:8])]      = got;
          received_time[int'(got[0][31:8])] = got_time;
          got.delete();
        end
      end

    // Frames that leave the queue after since and are through the receiver by deadline must arrive
    // as sent, and so must every frame whose header arrived after since.
    localparam int FRAME_THROUGH = 800;   // symbols, the longest frame and the receive path

    task automatic check_frames(input longint since, input longint deadline, input string when);
      int exact = 0, missing = 0, wrong = 0;
      int events [$];
      int e;
      bit same;
      if (sent_time.first(e))
        do
          if (sent_time[e] > since && sent_time[e] + FRAME_THROUGH * symbol_ps() <= deadline) begin
            same = received.exists(e) && received[e].size() == sent[e].size();
            for (int k = 0; same && k < sent[e].size(); k++)
              same = received[e][k] == sent[e][k];
            if (!received.exists(e))
              missing++;
            else if (!same)
              wrong++;
            else
              exact++;
            events.push_back(e);
          end
        while (sent_time.next(e));
      if (received_time.first(e))
        do
          if (received_time[e] > since && received_time[e] <= deadline && !sent.exists(e)) begin
            wrong++;
            events.push_back(e);
          end
        while (received_time.next(e));
      $display("link %0d %s: %0d frames exact, %0d missing, %0d wrong", n, when, exact, missing, wrong);
      check(exact != 0 && missing == 0 && wrong == 0,
            $sformatf("link %0d %s: every frame sent while the link was up received as sent", n, when));
      for (int k = 0; k < events.size(); k++) begin
        sent.delete(events[k]);
        sent_time.delete(events[k]);
        received.delete(events[k]);
        received_time.delete(events[k]);
      end
    endtask

    // RETRAINING
    // The retraining is asked for through retrain_request, forced high for two core cycles and
    // then forced back to its tied level, because a released port keeps its forced value.
    // The datapath must resume within 100 us, and a link that comes up just after a frame start
    // delivers only the next slot's frame, so link_up is due a slot (8 us) earlier.
    localparam longint UP_BOUND = 92_000_000;   // ps, from the request to link_up

    longint up_time [$];
    longint since;
    int     round_slot, round_point, round;
    bit     round_go = 1'b0, round_done = 1'b0;

    initial forever begin
      wait (round_go);
      round_go = 1'b0;
      retrain_round();
      round_done = 1'b1;
    end

    task automatic retrain_round();
      longint began;
      #(slot_time(round_slot) + round_point * CORE_PERIOD - $time);
      check_frames(since, $time, $sformatf("before the retraining at cycle %0d", round_point));

      began = $time;
      force g_link[n].u_rx.retrain_request = 1'b1;
      repeat (2) @(posedge clk_core);
      force g_link[n].u_rx.retrain_request = 1'b0;
      if (plant == "stop" && round == 1) begin
        force rx_clock = 1'b0;
        #(100us);
        release rx_clock;
      end
      while (link_up && $time - began < 1us)
        @(posedge clk_core);
      check(!link_up, $sformatf("link %0d: down after the retrain request", n));
      while (!link_up && $time - began < 2 * UP_BOUND)
        @(posedge clk_core);
      up_time.push_back($time - began);
      $display("link %0d: retrained from cycle %0d of slot %0d, up after %.1f us (%.2f slots)", n, round_point,
               round_slot, real'($time - began) / 1e6, real'($time - began) / real'(SLOT_PS));
      check(link_up && $time - began < UP_BOUND,
            $sformatf("link %0d: up within 92 us of the retraining at cycle %0d", n, round_point));
      if (plant == "tap" && round == 0)
        g_link[n].u_rx.u_capture.g_lane[2].u_delay.tap += 12;
      check_centres($sformatf("after cycle %0d", round_point));
      since = $time;
    endtask

    // LINK RESETS
    // The reset request is registered on the link clock as at power-up, so the reset of a clock
    // stop is asserted after the clock is back, as the clock monitor finds it.
    int reset_index;
    bit reset_go = 1'b0, reset_done = 1'b0;

    initial forever begin
      wait (reset_go);
      reset_go = 1'b0;
      reset_round();
      reset_done = 1'b1;
    end

    // Windows and alignment checks that the link side runs in the frame time of a locked slot
    bit watch_windows = 1'b0;
    int stray_cycles = 0, stray_first = 0, stray_last = 0;

    always @(posedge rx_clock)
      if (watch_windows && slot_lock && slot_cycle() < link_pkg::TRAIN_FIRST
          && (g_link[n].u_rx.u_capture.window_open || g_link[n].u_rx.u_capture.snapshot_wait
              || g_link[n].u_rx.u_capture.checking)) begin
        if (stray_cycles == 0)
          stray_first = slot_cycle();
        stray_last = slot_cycle();
        stray_cycles++;
      end

    function automatic bit sweep_at(input int tap);
      return g_link[n].u_rx.u_capture.delay_loadn_q == '1 && !g_link[n].u_rx.u_capture.delay_direction_q
             && lane_tap(0) >= tap;
    endfunction

    function automatic logic request_level(input reset_point_t point);
      return point == ALIGNMENT ? align_request[n] : measure_request[n];
    endfunction

    // Requests on their way through the crossing or the link side, for the log
    function automatic string outstanding();
      if (measure_request[n] != g_link[n].u_rx.u_capture.measure_seen || g_link[n].u_rx.u_capture.measuring
          || g_link[n].u_rx.u_capture.measure_done != measure_done[n])
        return "a window";
      if (align_request[n] != g_link[n].u_rx.u_capture.align_seen || g_link[n].u_rx.u_capture.snapshot_wait
          || g_link[n].u_rx.u_capture.lead_step || g_link[n].u_rx.u_capture.candidate_step
          || g_link[n].u_rx.u_capture.follow_step || g_link[n].u_rx.u_capture.checking
          || g_link[n].u_rx.u_capture.align_done != align_done[n])
        return "an alignment";
      return "nothing";
    endfunction

    task automatic reset_round();
      reset_case_t plan;
      string       label, stopped;
      longint      began, back, up;
      bit          reached;
      logic        level;
      plan         = reset_cases[n][reset_index];
      stray_cycles = 0;
      reached      = 1'b1;
      case (plan.point)
        SWEEP:     label = $sformatf("reset %0d in the sweep", reset_index);
        CENTRING:  label = $sformatf("reset %0d in the centring", reset_index);
        ALIGNMENT: label = $sformatf("reset %0d in the alignment", reset_index);
        default:   label = $sformatf("reset %0d while running", reset_index);
      endcase
      stopped = "";
      if (plan.stop != 0)
        stopped = $sformatf(" after a clock stop of %.2f us", real'(plan.stop) / 1e6);

      // Retraining
      began = $time;
      if (plan.point != RUNNING) begin
        force g_link[n].u_rx.retrain_request = 1'b1;
        repeat (2) @(posedge clk_core);
        force g_link[n].u_rx.retrain_request = 1'b0;
        while (g_link[n].u_rx.u_capture.delay_loadn_q != '0 && $time - began < 5us)
          @(posedge clk_core);
        reached = g_link[n].u_rx.u_capture.delay_loadn_q == '0;
      end

      // Point of the training, slot cycle and request
      began = $time;
      case (plan.point)
        SWEEP:
          while (!sweep_at(plan.tap) && $time - began < UP_BOUND)
            @(posedge clk_core);
        CENTRING, ALIGNMENT:
          while (!g_link[n].u_rx.u_capture.delay_direction_q && $time - began < UP_BOUND)
            @(posedge clk_core);
        default:
          while (!link_up && $time - began < UP_BOUND)
            @(posedge clk_core);
      endcase
      reached &= $time - began < UP_BOUND;

      if (plan.point == CENTRING)
        repeat (plan.link_cycles) @(posedge rx_clock);
      if (plan.cycle >= 0)
        for (int k = 0; k <= EVENT_CYCLES && slot_cycle() != plan.cycle; k++)
          @(posedge clk_core);
      if (plan.after_request >= 0) begin
        level = request_level(plan.point);
        began = $time;
        while (request_level(plan.point) == level && $time - began < UP_BOUND)
          @(posedge clk_core);
        reached &= $time - began < UP_BOUND;
        repeat (plan.after_request) @(posedge clk_core);
      end
      check(reached, $sformatf("link %0d %s: training reached the point of the reset", n, label));
      $display("link %0d %s: %.3f us from slot cycle %0d%s, taps %0d %0d %0d, %s outstanding", n, label,
               real'(plan.length) / 1e6, slot_cycle(), stopped, lane_tap(0), lane_tap(1), lane_tap(2),
               outstanding());

      // Reset
      back = $time;
      if (plan.stop != 0) begin
        force rx_clock = 1'b0;
        #(plan.stop);
        release rx_clock;
        back = $time;
        #(plan.reset_after - plan.stop);
      end
      rst_link_request[n] = 1'b1;
      #(plan.length);
      rst_link_request[n] = 1'b0;
      if (plan.stop == 0)
        back = $time;

      // Recovery
      while (link_up && $time - back < 2us)
        @(posedge clk_core);
      check(!link_up, $sformatf("link %0d %s: down after the reset", n, label));
      while (!link_up && $time - back < 2 * UP_BOUND)
        @(posedge clk_core);
      $display("link %0d %s: up after %.1f us (%.2f slots)", n, label, real'($time - back) / 1e6,
               real'($time - back) / real'(SLOT_PS));
      check(link_up && $time - back < UP_BOUND,
            $sformatf("link %0d %s: up again within 92 us of the link's return", n, label));
      check_centres($sformatf("after %s", label));

      up = $time;
      #(3 * SLOT_PS);
      check_frames(up, $time, $sformatf("after %s", label));
      check(stray_cycles == 0,
            $sformatf("link %0d %s: no window or alignment in the frame time (%0d link cycles, slot cycles %0d to %0d)",
                      n, label, stray_cycles, stray_first, stray_last));
    endtask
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

    // Each lane centred on the eye that the testbench's delays and jitter give
    if (plant == "tap")
      g_link[0].u_rx.u_capture.g_lane[1].u_delay.tap += 12;
    g_link[0].check_centres("at power-up");
    g_link[1].check_centres("at power-up");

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

    // RETRAINING WHILE FRAMES PASS
    // Both links train again, six times each from different cycles of a slot, while the upstream
    // sends one frame a slot, and the testbench opens the training window as the core does once
    // its slots are locked. Rounds 2 and 4 unlock the slots for three slots from the start of the
    // retraining's slot, as a relock does. Both links now run 240 ppm fast, within the interface's
    // 300 ppm, because a 712-symbol frame at the 0.3% of the phases above ends 2 cycles late.
    // Link 0's parser port is forced to follow the trainer again, with a constant at every change.
    // A force to aligned[0] itself, issued here, undid the hold of the phase above in Verilator.
    tx_half        = '{2083, 2083};
    aligned_follow = 1'b1;
    slot_phase     = 1'b1;
    @(posedge clk_core);
    slot_origin = $time;
    slot_lock   = 1'b1;
    g_link[0].since   = $time;
    g_link[1].since   = $time;
    g_link[0].feeding = 1'b1;
    g_link[1].feeding = 1'b1;
    begin
      automatic int retrains_before [NLINKS] = '{g_link[0].retrains, g_link[1].retrains};
      automatic int points [NLINKS][6] = '{'{10, 200, 470, 650, 700, 900}, '{60, 330, 560, 690, 780, 20}};
      automatic longint slot = 2;
      for (int r = 0; r < 6; r++) begin
        g_link[0].round       = r;
        g_link[0].round_slot  = slot;
        g_link[0].round_point = points[0][r];
        g_link[1].round       = r;
        g_link[1].round_slot  = slot;
        g_link[1].round_point = points[1][r];
        g_link[0].round_go    = 1'b1;
        g_link[1].round_go    = 1'b1;
        if (r == 2 || r == 4) begin
          #(slot_time(slot) - $time);
          slot_lock = 1'b0;
          #(3 * SLOT_PS);
          slot_lock = 1'b1;
        end
        wait (g_link[0].round_done && g_link[1].round_done);
        g_link[0].round_done = 1'b0;
        g_link[1].round_done = 1'b0;
        #(2 * SLOT_PS);
        slot = ($time - slot_origin) / SLOT_PS + 1;
      end
      #(2 * SLOT_PS);
      g_link[0].check_frames(g_link[0].since, $time, "after the last retraining");
      g_link[1].check_frames(g_link[1].since, $time, "after the last retraining");
      g_link[0].feeding = 1'b0;
      g_link[1].feeding = 1'b0;
      check(g_link[0].retrains == retrains_before[0] + 6 && g_link[1].retrains == retrains_before[1] + 6,
            "no retraining other than those requested");
    end

    // LINK RESETS WHILE TRAINING
    // Each link's own domain is reset in its sweep, centring, alignment and run, and once after a
    // clock stop, in the slot timing of the phase above. The feeders start again two slots on,
    // because a feeder that restarts behind its slot count sends its late frames back to back.
    begin
      automatic int slot = int'(($time - slot_origin) / SLOT_PS) + 2;
      g_link[0].next_slot     = slot;
      g_link[1].next_slot     = slot;
      g_link[0].feeding       = 1'b1;
      g_link[1].feeding       = 1'b1;
      g_link[0].watch_windows = 1'b1;
      g_link[1].watch_windows = 1'b1;
      #(slot_time(slot) - $time);
      for (int r = 0; r < RESET_CASES; r++) begin
        g_link[0].reset_index = r;
        g_link[1].reset_index = r;
        g_link[0].reset_go    = 1'b1;
        g_link[1].reset_go    = 1'b1;
        wait (g_link[0].reset_done && g_link[1].reset_done);
        g_link[0].reset_done = 1'b0;
        g_link[1].reset_done = 1'b0;
        #(SLOT_PS);
      end
      g_link[0].feeding       = 1'b0;
      g_link[1].feeding       = 1'b0;
      g_link[0].watch_windows = 1'b0;
      g_link[1].watch_windows = 1'b0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "receiver testbench failed");
    $finish;
  end

  always @(posedge clk_core)
    train_window <= slot_lock && ($time - slot_origin) / CORE_PERIOD % EVENT_CYCLES >= link_pkg::TRAIN_FIRST
                              && ($time - slot_origin) / CORE_PERIOD % EVENT_CYCLES <= link_pkg::TRAIN_LAST;

  always @(slot_phase or slot_lock or train_window)
    if (slot_phase) begin
      if (slot_lock)
        force u_train.slots_locked = 1'b1;
      else
        force u_train.slots_locked = 1'b0;
      if (train_window)
        force u_train.window_open = 1'b1;
      else
        force u_train.window_open = 1'b0;
    end

  always @(aligned[0] or aligned_follow)
    if (aligned_follow && aligned[0])
      force g_link[0].u_rx.aligned = 1'b1;
    else if (aligned_follow)
      force g_link[0].u_rx.aligned = 1'b0;

  initial begin
    #(3ms);
    $display("0 passed, 1 failed");
    $fatal(1, "receiver testbench timed out");
  end

endmodule
