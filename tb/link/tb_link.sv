// Unit testbench of the input links, lane merge, hit conversion and output link.
`timescale 1ps/1ps
module tb_link;

  import tsf_pkg::*;
  import tsf_tables_pkg::*;

  // CLOCKS
  // The core runs at 119.99 MHz. Link 0 is 250 ppm fast and link 1 is 230 ppm slow against it.
  localparam int CORE_HALF = 4167;
  int tx_half [2] = '{2083, 2084};

  logic clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  logic [1:0] tx_eclk = '0;
  logic [1:0] tx_sclk = '0;

  initial forever #(tx_half[0]) tx_eclk[0] = ~tx_eclk[0];
  initial forever #(tx_half[1]) tx_eclk[1] = ~tx_eclk[1];
  always @(posedge tx_eclk[0]) tx_sclk[0] <= ~tx_sclk[0];
  always @(posedge tx_eclk[1]) tx_sclk[1] <= ~tx_sclk[1];

  // TRANSMITTERS
  logic [11:0] tx_symbol [2];
  logic [2:0]  tx_lane [2];
  logic [1:0]  tx_clock;
  logic [1:0]  tx_rst = '1;
  logic [11:0] tx_queue_0 [$];
  logic [11:0] tx_queue_1 [$];

  always @(posedge tx_sclk[0]) tx_symbol[0] <= tx_queue_0.size() != 0 ? tx_queue_0.pop_front() : IDLE_SYMBOL;
  always @(posedge tx_sclk[1]) tx_symbol[1] <= tx_queue_1.size() != 0 ? tx_queue_1.pop_front() : IDLE_SYMBOL;

  for (genvar n = 0; n < 2; n++) begin : g_tx
    output_link u_tx (
      .clk_core(tx_sclk[n]), .eclk(tx_eclk[n]), .rst_core(tx_rst[n]),
      .symbol(tx_symbol[n]), .lane(tx_lane[n]), .lane_clock(tx_clock[n])
    );
  end

  // CHANNEL
  // Lane skews and the clock insertion delay are in picoseconds. A cut link has neither clock nor data.
  logic [1:0] cut = '0;
  logic [2:0] rx_lane_delayed [2];
  logic [1:0] rx_clock_delayed;
  logic [2:0] rx_lane [2];
  logic [1:0] clk_link;

  // Each lane edge gets its skew plus a uniform jitter of up to jitter_ps either way (+jitter_ps=N)
  int lane_skew [2][3] = '{'{0, 350, 700}, '{900, 200, 500}};
  int jitter_ps = 0;

  task automatic lane_transport(input int n, input int i, input logic value, input int delay);
    #(delay) rx_lane_delayed[n][i] = value;
  endtask

  for (genvar n = 0; n < 2; n++) begin : g_wire
    for (genvar i = 0; i < 3; i++) begin : g_lane
      initial forever begin
        @(tx_lane[n][i]);
        fork
          lane_transport(n, i, tx_lane[n][i],
                         lane_skew[n][i] + jitter_ps + int'($urandom_range(0, 2 * jitter_ps)) - jitter_ps);
        join_none
      end
    end
  end

  assign #(600) rx_clock_delayed[0]   = tx_clock[0];
  assign #(1500) rx_clock_delayed[1]  = tx_clock[1];

  for (genvar n = 0; n < 2; n++) begin : g_channel
    assign rx_lane[n]  = cut[n] ? 3'b000 : rx_lane_delayed[n];
    assign clk_link[n] = cut[n] ? 1'b0 : rx_clock_delayed[n];
  end

  // RESETS
  logic       rst_core = 1'b1;
  logic [1:0] rst_link = '1;
  logic [1:0] rst_link_request = '1;

  for (genvar n = 0; n < 2; n++) begin : g_link_reset
    always @(posedge clk_link[n]) rst_link[n] <= rst_link_request[n];
  end

  // EVENT SLOTS
  event_ctrl_t event_ctrl;
  logic [10:0] slot_cycle = '0;
  logic [23:0] slot_event = 24'h000100;
  logic        slots_on = 1'b0;

  logic        event_load = 1'b0;
  logic [23:0] event_load_value = '0;

  // Like the flywheel after a lock without a number, the first header of link 0 sets the number
  // while adopt_number is high, and the receivers compare no header until then.
  logic compare_on = 1'b1;
  logic adopt_number = 1'b0;
  logic number_taken = 1'b0;
  logic expected_valid;

  assign expected_valid = compare_on && (!adopt_number || number_taken);

  always @(posedge clk_core)
    if (event_load)
      slot_event <= event_load_value;
    else if (rst_core || !slots_on) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle == 11'(EVENT_CYCLES - 1) ? '0 : slot_cycle + 1'b1;
      if (slot_cycle == 11'(EVENT_CYCLES - 1))
        slot_event <= slot_event + 1'b1;
      else if (adopt_number && !number_taken && frame_start[0])
        slot_event <= frame_event[0];
    end

  always @(posedge clk_core)
    number_taken <= adopt_number && (number_taken || frame_start[0]);

  always_comb begin
    event_ctrl              = '0;
    event_ctrl.active       = slots_on;
    event_ctrl.start        = slots_on && slot_cycle == 0;
    event_ctrl.cycle        = slot_cycle;
    event_ctrl.event_number = slot_event;
  end

  // RECEIVERS
  logic [1:0]  retrain_request = '0;
  logic [1:0]  hit_valid, hit_start, hit_end, hit_ready;
  logic [31:0] hit_word [2];
  logic [1:0]  frame_start, frame_end, frame_crc_ok, link_up;
  logic [23:0] frame_event [2];
  logic [15:0] crc_errors [2], format_errors [2], event_mismatches [2], retrains [2], overflows [2];

  for (genvar n = 0; n < 2; n++) begin : g_rx
    link_rx #(.LINK(n)) u_rx (
      .clk_link(clk_link[n]), .rst_link(rst_link[n]), .lane(rx_lane[n]),
      .clk_core(clk_core), .rst_core(rst_core),
      .expected_event(event_ctrl.event_number), .expected_valid(expected_valid),
      .retrain_request(retrain_request[n]),
      .hit_valid(hit_valid[n]), .hit_word(hit_word[n]), .hit_start(hit_start[n]), .hit_end(hit_end[n]),
      .hit_ready(hit_ready[n]),
      .frame_start(frame_start[n]), .frame_event(frame_event[n]), .frame_end(frame_end[n]),
      .frame_crc_ok(frame_crc_ok[n]), .link_up(link_up[n]),
      .crc_errors(crc_errors[n]), .format_errors(format_errors[n]), .event_mismatches(event_mismatches[n]),
      .retrains(retrains[n]), .overflows(overflows[n])
    );
  end

  // MERGE AND CONVERSION
  logic        lane_valid;
  logic [31:0] lane_word;
  logic [1:0]  slot_ended, slot_missing, slot_crc_error;
  logic [15:0] layer_errors, stale_hits;

  lane_merge #(.LAYER(1)) u_merge (
    .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl),
    .link_up(link_up), .hit_valid(hit_valid), .hit_word(hit_word), .hit_start(hit_start),
    .hit_end(hit_end), .hit_ready(hit_ready), .frame_end(frame_end),
    .lane_valid(lane_valid), .lane_word(lane_word),
    .slot_ended(slot_ended), .slot_missing(slot_missing), .slot_crc_error(slot_crc_error),
    .layer_errors(layer_errors), .stale_hits(stale_hits)
  );

  logic        tbl_we = 1'b0;
  logic [15:0] tbl_addr = '0;
  logic [31:0] tbl_data = '0;
  logic        converted_valid;
  lane_hit_t   converted;
  logic [15:0] z_range_errors, absent_errors;

  hit_convert #(.LAYER(1)) u_convert (
    .clk_core(clk_core), .rst_core(rst_core), .in_valid(lane_valid), .in_word(lane_word),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .lane_valid(converted_valid), .lane_hit(converted),
    .z_range_errors(z_range_errors), .absent_errors(absent_errors)
  );

  logic        layer2_in_valid = 1'b0;
  logic [31:0] layer2_in_word = '0;
  logic        layer2_valid;
  lane_hit_t   layer2_hit;
  logic [15:0] layer2_range_errors, layer2_absent_errors;

  hit_convert #(.LAYER(2)) u_convert_layer2 (
    .clk_core(clk_core), .rst_core(rst_core), .in_valid(layer2_in_valid), .in_word(layer2_in_word),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .lane_valid(layer2_valid), .lane_hit(layer2_hit),
    .z_range_errors(layer2_range_errors), .absent_errors(layer2_absent_errors)
  );

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;
  bit break_order = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // REFERENCE ARITHMETIC
  function automatic longint floor_div(input longint a, input longint b);
    return a >= 0 ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic longint reference_row(input logic [11:0] z, input logic [17:0] sigma);
    return floor_div(floor_div((longint'(z) - 1920) * longint'(sigma), 65536) + 1920, 16);
  endfunction

  logic [17:0] sigma_table [64];

  // Word-wise CRC, kept apart from the symbol-wise step of the RTL.
  function automatic logic [31:0] reference_crc(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--)
      c = (c[31] ^ word[i]) ? ({c[30:0], 1'b0} ^ 32'h04C11DB7) : {c[30:0], 1'b0};
    return c;
  endfunction

  // FRAMES
  typedef logic [31:0] word_queue_t [$];

  function automatic word_queue_t frame_words(input logic [23:0] event_number, input int link,
                                              input word_queue_t hits, input int flip_word);
    word_queue_t words;
    logic [31:0] crc;
    int          padded;
    words.push_back(SYNC_FRAME);
    words.push_back({event_number, 4'(link), 4'h0});
    words.push_back({16'(hits.size()), 16'h0});
    foreach (hits[i]) words.push_back(hits[i]);
    padded = (hits.size() + 2) / 3 * 3;
    for (int i = hits.size(); i < padded; i++) words.push_back(32'h0);
    words.push_back(END_FRAME);
    words.push_back({16'(hits.size()), 16'h0});
    crc = crc32_pkg::CRC_INIT;
    for (int i = 1; i < words.size(); i++) crc = reference_crc(crc, words[i]);
    words.push_back(crc);
    if (flip_word >= 0) words[3 + flip_word] ^= 32'h00000400;
    return words;
  endfunction

  task automatic send_frame(input int link, input word_queue_t words);
    logic [95:0] block;
    for (int b = 0; b < words.size() / 3; b++) begin
      block = {words[3*b], words[3*b+1], words[3*b+2]};
      for (int s = 7; s >= 0; s--)
        if (link == 0) tx_queue_0.push_back(block[12*s +: 12]);
        else           tx_queue_1.push_back(block[12*s +: 12]);
    end
  endtask

  function automatic word_queue_t random_hits(input int count, input int wrong_layer_at);
    word_queue_t hits;
    logic [11:0] z;
    logic [5:0]  module_index;
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 9))
        0:       z = 12'($urandom_range(0, 8));
        1:       z = 12'($urandom_range(3830, 3839));
        default: z = 12'($urandom_range(0, 3839));
      endcase
      // Mostly modules that the table holds, one in eight drawn from all 64
      do module_index = 6'($urandom_range(0, 63));
      while (sigma_table[module_index] == 0 && $urandom_range(0, 7) != 0);
      hits.push_back({i == wrong_layer_at ? 2'd2 : 2'd1, module_index, 12'($urandom_range(512, 3071)), z});
    end
    return hits;
  endfunction

  // EXPECTED LANE
  logic [31:0] expected_merge [$];
  logic [31:0] expected_convert [$];
  int          expected_row [$];
  int          merge_seen, convert_seen;
  bit          checking = 1'b1;

  function automatic void expect_event(input word_queue_t hits0, input word_queue_t hits1,
                                       input bit use0, input bit use1);
    int n;
    n = hits0.size() > hits1.size() ? hits0.size() : hits1.size();
    for (int i = 0; i < n; i++)
      for (int link = 0; link < 2; link++) begin
        logic [31:0] word;
        if (link == 0 && (!use0 || i >= hits0.size())) continue;
        if (link == 1 && (!use1 || i >= hits1.size())) continue;
        word = link == 0 ? hits0[i] : hits1[i];
        if (word[31:30] != 2'd1) continue;
        expected_merge.push_back(word);
        if (sigma_table[word[29:24]] != 0 &&
            reference_row(word[11:0], sigma_table[word[29:24]]) >= 0 &&
            reference_row(word[11:0], sigma_table[word[29:24]]) < 240)
        begin
          expected_convert.push_back(word);
          expected_row.push_back(int'(reference_row(word[11:0], sigma_table[word[29:24]])));
        end
      end
  endfunction

  always @(posedge clk_core) begin
    if (lane_valid && checking) begin
      merge_seen++;
      if (expected_merge.size() == 0)
        check(1'b0, $sformatf("merge gave %08x with nothing expected", lane_word));
      else begin
        logic [31:0] want;
        want = expected_merge.pop_front();
        check(lane_word == want, $sformatf("merge order: got %08x, expected %08x", lane_word, want));
      end
    end
    if (converted_valid && checking) begin
      convert_seen++;
      if (expected_convert.size() == 0)
        check(1'b0, $sformatf("converter gave %08x with nothing expected", converted.word));
      else begin
        logic [31:0] want;
        int want_row;
        want     = expected_convert.pop_front();
        want_row = expected_row.pop_front();
        check(converted.word == want, $sformatf("converter word: got %08x, expected %08x", converted.word, want));
        check(int'(converted.row) == want_row,
              $sformatf("row of %08x: got %0d, expected %0d", want, converted.row, want_row));
      end
    end
  end

  // TRACE
  bit trace = 1'b0;
  always @(posedge clk_core)
    if (trace)
      for (int n = 0; n < 2; n++) begin
        if (hit_ready[n]) $display("%0t link %0d pop %08x start %0d end %0d state %0d up %0d", $time, n, hit_word[n], hit_start[n], hit_end[n], u_merge.state[n], link_up[n]);
        if (frame_start[n]) $display("%0t link %0d frame start event %06x", $time, n, frame_event[n]);
        if (frame_end[n])   $display("%0t link %0d frame end crc_ok %0d format errors %0d", $time, n, frame_crc_ok[n], format_errors[n]);
      end

  always @(cut or link_up) if (trace) $display("%0t cut %b link_up %b", $time, cut, link_up);
  always @(posedge clk_core)
    if (trace && g_rx[0].u_rx.u_train.state == 4'd8)
      $display("%0t link 0 eyes %0d %0d %0d at %0d %0d %0d, frame waits %0d", $time,
               g_rx[0].u_rx.u_train.best_length[0], g_rx[0].u_rx.u_train.best_length[1], g_rx[0].u_rx.u_train.best_length[2],
               g_rx[0].u_rx.u_train.best_start[0], g_rx[0].u_rx.u_train.best_start[1], g_rx[0].u_rx.u_train.best_start[2],
               g_rx[0].u_rx.u_train.frame_waits);

  // STIMULUS HELPERS
  task automatic phase(input string name);
    $display("%0t ns: %s", $time / 1000, name);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_slot_start();
    @(posedge clk_core iff event_ctrl.start);
  endtask

  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_core);
    tbl_we   <= 1'b1;
    tbl_addr <= address;
    tbl_data <= data;
    @(posedge clk_core);
    tbl_we   <= 1'b0;
  endtask

  // Sends one event on both links, with link 1 starting late so link 0 runs ahead.
  task automatic run_event(input int count0, input int count1, input int lag1,
                           input int flip1, input int event_offset0, input int wrong_layer0,
                           input bit use0, input bit use1);
    word_queue_t hits0, hits1, words0, words1;
    logic [23:0] event_number;
    wait_slot_start();
    event_number = event_ctrl.event_number;
    hits0  = random_hits(count0, wrong_layer0);
    hits1  = random_hits(count1, -1);
    words0 = frame_words(event_number + 24'(event_offset0), 0, hits0, -1);
    words1 = frame_words(event_number, 1, hits1, flip1);
    if (flip1 >= 0) hits1[flip1] ^= 32'h00000400;
    expect_event(hits0, hits1, use0 && event_offset0 == 0, use1);
    if (break_order && expected_merge.size() > 2) begin
      logic [31:0] first;
      first = expected_merge.pop_front();
      expected_merge.insert(1, first);
    end
    core_cycles(8);
    send_frame(0, words0);
    core_cycles(lag1);
    send_frame(1, words1);
  endtask

  task automatic near_slot_end();
    @(posedge clk_core iff slot_cycle == 11'(EVENT_CYCLES - 4));
  endtask

  task automatic drain_event();
    wait_slot_start();
    core_cycles(2);
    if (checking) begin
      check(expected_merge.size() == 0, $sformatf("%0d merged hits missing", expected_merge.size()));
      check(expected_convert.size() == 0, $sformatf("%0d converted hits missing", expected_convert.size()));
    end
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
  endtask

  // MAIN SEQUENCE
  time link_up_time;
  int  crc_before, mismatch_before, format_before, layer_before, retrain_before, stale_before;
  int  model_file, model_event, model_count0, model_count1, model_lanes, model_events;

  initial begin
    if ($test$plusargs("break_order")) break_order = 1'b1;
    if ($test$plusargs("trace")) trace = 1'b1;
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    if ($test$plusargs("equal_skew"))
      lane_skew = '{'{300, 300, 300}, '{300, 300, 300}};
    for (int m = 0; m < 64; m++) sigma_table[m] = SIGMA1[m];

    phase("Power up");
    #(20ns);
    tx_rst = '0;
    #(200ns);
    rst_link_request = '0;
    core_cycles(8);
    rst_core = 1'b0;

    phase("Training from power up");
    fork
      wait (link_up[0]);
      wait (link_up[1]);
    join
    link_up_time = $time;
    if (trace)
      for (int i = 0; i < 3; i++)
        $display("link 0 lane %0d target %0d eye %0d offset %0d, link 1 lane %0d target %0d eye %0d offset %0d", i,
                 g_rx[0].u_rx.u_train.target[i], g_rx[0].u_rx.u_train.best_length[i], g_rx[0].u_rx.u_capture.offset[i],
                 i, g_rx[1].u_rx.u_train.target[i], g_rx[1].u_rx.u_train.best_length[i], g_rx[1].u_rx.u_capture.offset[i]);
    $display("links up after %0d ns, retrains %0d %0d", link_up_time / 1000, retrains[0], retrains[1]);
    check(link_up_time < 100us, "links up within 100 us of power up");

    phase("Module 62 is made absent through the table bus in the first cycle after reset");
    table_write(16'h1000 + 16'd62, 32'h0);
    sigma_table[62] = 18'h0;

    slots_on = 1'b1;

    phase("Normal events with link 0 ahead");
    run_event(24, 17, 90, -1, 0, -1, 1, 1);
    for (int e = 0; e < 5; e++) begin
      drain_event();
      run_event($urandom_range(3, 40), $urandom_range(3, 40), $urandom_range(0, 200), -1, 0, -1, 1, 1);
    end
    near_slot_end();
    check(slot_missing == 2'b00, "no link flagged on clean frames");
    check(slot_crc_error == 2'b00, "no slot CRC error on clean frames");
    drain_event();
    check(crc_errors[0] == 0 && crc_errors[1] == 0, "no CRC errors on clean frames");
    check(format_errors[0] == 0 && format_errors[1] == 0, "no format errors on clean frames");
    check(z_range_errors != 0, "z-range errors seen at the barrel ends");

    phase("Flipped bit in a hit word of link 1");
    crc_before = crc_errors[1];
    run_event(12, 12, 20, 4, 0, -1, 1, 1);
    @(posedge clk_core iff frame_end[1]);
    check(!frame_crc_ok[1], "flipped bit gives frame_crc_ok low");
    near_slot_end();
    check(slot_crc_error == 2'b10, "flipped bit flags the slot CRC error of its link alone");
    drain_event();
    check(crc_errors[1] == 16'(crc_before + 1), "flipped bit counted as a CRC error");

    phase("Wrong event number on link 0, its hits dropped");
    mismatch_before = event_mismatches[0];
    stale_before    = stale_hits;
    run_event(10, 15, 0, -1, 5, -1, 1, 1);
    near_slot_end();
    check(slot_missing == 2'b01, "wrong event number flags its link alone");
    drain_event();
    check(event_mismatches[0] == 16'(mismatch_before + 1), "event mismatch counted");
    check(stale_hits == stale_before, "mismatched hits dropped by the parser");

    phase("Wrong event number on link 0 before the number is known");
    mismatch_before = event_mismatches[0];
    stale_before    = stale_hits;
    wait_slot_start();
    compare_on <= 1'b0;
    run_event(10, 15, 0, -1, 5, -1, 1, 1);
    near_slot_end();
    check(slot_missing == 2'b01, "lane merge flags the wrong event number on its own");
    drain_event();
    check(event_mismatches[0] == mismatch_before, "no mismatch counted without a number");
    check(stale_hits == 16'(stale_before + 10), "hits passed on and dropped by the lane merge");
    compare_on <= 1'b1;

    phase("First slot after a lock, its number set by the first header");
    wait_slot_start();
    adopt_number <= 1'b1;
    begin
      word_queue_t hits0, hits1;
      logic [23:0] event_number;
      event_number = event_ctrl.event_number + 24'd7;
      hits0 = random_hits(21, -1);
      hits1 = random_hits(19, -1);
      expect_event(hits0, hits1, 1, 1);
      core_cycles(8);
      send_frame(0, frame_words(event_number, 0, hits0, -1));
      core_cycles(40);
      send_frame(1, frame_words(event_number, 1, hits1, -1));
      near_slot_end();
      check(event_ctrl.event_number == event_number, "first header sets the slot number");
      check(slot_missing == 2'b00, "no link flagged in the first slot");
    end
    drain_event();
    adopt_number <= 1'b0;

    phase("Link 1 trailer after the input deadline");
    checking = 1'b0;
    wait_slot_start();
    begin
      word_queue_t hits0, hits1;
      hits0 = random_hits(12, -1);
      hits1 = random_hits(30, -1);
      core_cycles(8);
      send_frame(0, frame_words(event_ctrl.event_number, 0, hits0, -1));
      @(posedge clk_core iff slot_cycle == 11'(INPUT_DEADLINE - 60));
      send_frame(1, frame_words(event_ctrl.event_number, 1, hits1, -1));
      near_slot_end();
      check(slot_missing == 2'b10, "frame open at the deadline flags its link alone");
      check(link_up == 2'b11, "late link stays up");
    end
    wait_slot_start();
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
    checking = 1'b1;
    run_event(15, 15, 20, -1, 0, -1, 1, 1);
    near_slot_end();
    check(slot_missing == 2'b00, "no link flagged after the late frame");
    drain_event();

    phase("Wrong layer in link 0");
    layer_before = layer_errors;
    run_event(9, 9, 30, -1, 0, 3, 1, 1);
    drain_event();
    check(layer_errors == 16'(layer_before + 1), "wrong-layer hit dropped and counted");

    phase("Link 0 lost in mid-frame, link 1 still merged");
    checking = 1'b0;
    wait_slot_start();
    core_cycles(1);
    begin
      word_queue_t hits1, words1, hits0, words0;
      hits0  = random_hits(60, -1);
      hits1  = random_hits(20, -1);
      words0 = frame_words(event_ctrl.event_number, 0, hits0, -1);
      words1 = frame_words(event_ctrl.event_number, 1, hits1, -1);
      send_frame(0, words0);
      send_frame(1, words1);
      core_cycles(60);
      cut[0] = 1'b1;
      tx_queue_0.delete();
    end
    core_cycles(400);
    check(!link_up[0], "link_up low within 3.3 us of the cut");
    wait_slot_start();
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
    checking = 1'b1;
    run_event(0, 14, 0, -1, 0, -1, 0, 1);
    core_cycles(EVENT_CYCLES - 20);
    check(slot_missing[0] && !slot_missing[1], "lost link flagged missing, the other not");
    drain_event();

    phase("Link 0 returns and retrains under traffic");
    cut[0] = 1'b0;
    link_up_time = $time;
    checking = 1'b0;
    while (!link_up[0]) begin
      run_event(250, 10, 0, -1, 0, -1, 0, 1);
      drain_event();
    end
    $display("link 0 back after %0d ns, retrains %0d", ($time - link_up_time) / 1000, retrains[0]);
    check($time - link_up_time < 100us, "link 0 back within 100 us of its return");
    wait_slot_start();
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
    checking = 1'b1;

    for (int e = 0; e < 3; e++) begin
      run_event($urandom_range(3, 40), $urandom_range(3, 40), $urandom_range(0, 200), -1, 0, -1, 1, 1);
      drain_event();
    end

    phase("Link 1 reset alone in mid-frame");
    run_event(30, 30, 0, -1, 0, -1, 1, 1);
    core_cycles(80);
    checking = 1'b0;
    rst_link_request[1] = 1'b1;
    core_cycles(4);
    rst_link_request[1] = 1'b0;
    wait (!link_up[1]);
    wait (link_up[1]);
    wait_slot_start();
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
    checking = 1'b1;
    for (int e = 0; e < 2; e++) begin
      run_event($urandom_range(3, 40), $urandom_range(3, 40), $urandom_range(0, 200), -1, 0, -1, 1, 1);
      drain_event();
    end

    phase("Host retrain of link 1");
    retrain_before = retrains[1];
    checking = 1'b0;
    @(posedge clk_core);
    retrain_request[1] <= 1'b1;
    @(posedge clk_core);
    retrain_request[1] <= 1'b0;
    core_cycles(4);
    check(!link_up[1], "link_up falls on a host retrain");
    link_up_time = $time;
    wait (link_up[1]);
    $display("link 1 back after %0d ns", ($time - link_up_time) / 1000);
    check($time - link_up_time < 100us, "link 1 back within 100 us of a host retrain");
    check(retrains[1] == 16'(retrain_before + 1), "host retrain counted");
    wait_slot_start();
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
    checking = 1'b1;
    run_event(20, 20, 50, -1, 0, -1, 1, 1);
    drain_event();

    phase("Layer-2 tables: defaults, host writes kept through a core reset, a write in the first cycle after it");
    @(posedge clk_core);
    layer2_in_valid <= 1'b1;
    layer2_in_word  <= {2'd2, 6'd5, 12'd1000, 12'd2000};
    @(posedge clk_core);
    layer2_in_valid <= 1'b0;
    @(posedge clk_core iff layer2_valid);
    check(layer2_hit.rho1 == RHO1[5] && layer2_hit.rho3 == RHO3[5], "layer-2 default ratios");
    table_write(16'h1040 + 16'd5, 32'd77777);
    table_write(16'h10C0 + 16'd5, 32'd88888);
    @(posedge clk_core);
    layer2_in_valid <= 1'b1;
    @(posedge clk_core);
    layer2_in_valid <= 1'b0;
    @(posedge clk_core iff layer2_valid);
    check(layer2_hit.rho1 == 18'd77777 && layer2_hit.rho3 == 18'd88888, "layer-2 written ratios");
    check(layer2_hit.word == {2'd2, 6'd5, 12'd1000, 12'd2000}, "layer-2 word passed");
    layer2_in_word <= {2'd2, 6'd63, 12'd1000, 12'd2000};
    @(posedge clk_core);
    layer2_in_valid <= 1'b1;
    @(posedge clk_core);
    layer2_in_valid <= 1'b0;
    core_cycles(8);
    check(layer2_absent_errors == 1, "layer-2 absent module counted");

    $display("merged %0d, converted %0d, z-range errors %0d, absent %0d, stale %0d, layer errors %0d",
             merge_seen, convert_seen, z_range_errors, absent_errors, stale_hits, layer_errors);
    $display("retrains %0d %0d, CRC errors %0d %0d, mismatches %0d %0d, format errors %0d %0d",
             retrains[0], retrains[1], crc_errors[0], crc_errors[1], event_mismatches[0], event_mismatches[1],
             format_errors[0], format_errors[1]);
    // The core reset lands in the middle of a frame on both links
    run_event(40, 40, 0, -1, 0, -1, 1, 1);
    core_cycles(60);
    checking = 1'b0;
    rst_core <= 1'b1;
    core_cycles(4);
    rst_core <= 1'b0;
    tbl_we   <= 1'b1;
    tbl_addr <= 16'h10C0 + 16'd6;
    tbl_data <= 32'd99999;
    @(posedge clk_core);
    tbl_we          <= 1'b0;
    layer2_in_valid <= 1'b1;
    layer2_in_word  <= {2'd2, 6'd5, 12'd1000, 12'd2000};
    @(posedge clk_core);
    layer2_in_word  <= {2'd2, 6'd6, 12'd1000, 12'd2000};
    @(posedge clk_core);
    layer2_in_valid <= 1'b0;
    @(posedge clk_core iff layer2_valid);
    check(layer2_hit.rho1 == 18'd77777 && layer2_hit.rho3 == 18'd88888, "core reset keeps the written ratios");
    @(posedge clk_core);
    check(layer2_valid && layer2_hit.rho3 == 18'd99999, "write in the first cycle after reset lands");

    // Module 62 stays absent through the core reset until the host writes it back
    table_write(16'h1000 + 16'd62, 32'(SIGMA1[62]));
    sigma_table[62] = SIGMA1[62];

    phase("Traffic after the core reset");
    link_up_time = $time;
    wait (link_up[0] && link_up[1]);
    $display("links back after %0d ns from the core reset", ($time - link_up_time) / 1000);
    check($time - link_up_time < 100us, "links back within 100 us of a core reset");
    wait_slot_start();
    expected_merge.delete();
    expected_convert.delete();
    expected_row.delete();
    checking = 1'b1;
    for (int e = 0; e < 2; e++) begin
      run_event($urandom_range(3, 40), $urandom_range(3, 40), $urandom_range(0, 200), -1, 0, -1, 1, 1);
      drain_event();
    end

    phase("Model frames of the ci case, layer-1 links");
    model_file = $fopen("model_vectors.txt", "r");
    check(model_file != 0, "model vectors present");
    if (model_file != 0) begin
      checking = 1'b0;
      void'($fscanf(model_file, "%d %d %d %d", model_event, model_count0, model_count1, model_lanes));
      @(posedge clk_core iff slot_cycle == 11'd100);
      event_load_value <= 24'(model_event - 1);
      event_load       <= 1'b1;
      @(posedge clk_core);
      event_load       <= 1'b0;
      wait_slot_start();
      check(event_ctrl.event_number == 24'(model_event), "slot numbering follows the case");
      expected_merge.delete();
      expected_convert.delete();
      expected_row.delete();
      checking = 1'b1;
      model_events = 0;
      while (model_count0 + model_count1 > 0) begin
        logic [11:0] symbols0 [$];
        logic [11:0] symbols1 [$];
        logic [11:0] symbol;
        logic [31:0] word;
        int          row, kept;
        symbols0.delete();
        symbols1.delete();
        for (int i = 0; i < model_count0 + model_count1; i++) begin
          void'($fscanf(model_file, "%h", symbol));
          if (i < model_count0) symbols0.push_back(symbol);
          else                  symbols1.push_back(symbol);
        end
        for (int i = 0; i < model_lanes; i++) begin
          void'($fscanf(model_file, "%h %d %d", word, row, kept));
          expected_merge.push_back(word);
          if (kept != 0) begin
            expected_convert.push_back(word);
            expected_row.push_back(row);
          end
        end
        core_cycles(8);
        foreach (symbols0[i]) tx_queue_0.push_back(symbols0[i]);
        core_cycles(20);
        foreach (symbols1[i]) tx_queue_1.push_back(symbols1[i]);
        drain_event();
        model_events++;
        model_count0 = 0;
        model_count1 = 0;
        void'($fscanf(model_file, "%d %d %d %d", model_event, model_count0, model_count1, model_lanes));
      end
      $fclose(model_file);
      $display("%0d model events sent", model_events);
      check(model_events == 6, "all six events of the case sent");
    end

    phase("Wrong link number is a format error");
    wait (link_up[0]);
    format_before = format_errors[0];
    begin
      word_queue_t hits0;
      hits0 = random_hits(4, -1);
      send_frame(0, frame_words(24'h0, 3, hits0, -1));
    end
    core_cycles(200);
    check(format_errors[0] == 16'(format_before + 1), "wrong link number counted as a format error");
    check(overflows[0] == 0 && overflows[1] == 0, "no hit FIFO overflow");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link testbench failed");
    $finish;
  end

  initial begin
    #(2ms);
    $display("0 passed, 1 failed");
    $fatal(1, "link testbench timed out");
  end

endmodule
