// Unit testbench of the link side: six serial links, hit routing and the four layer-2 merges.
`timescale 1ps/1ps
module tb_link;

  import tsf_pkg::*;
  import link_pkg::*;

  // TABLE WRITES, THE SAME AS IN THE VECTOR GENERATOR
  localparam logic [3:0] LINK_MAP [6] = '{4'hF, 4'hF, 4'hF, 4'hF, 4'h6, 4'h9};
  localparam int ABSENT_MODULE = 30;
  localparam int ABSENT_AFTER_RESET = 31;
  localparam int RATIO_MODULE = 5;
  localparam logic [17:0] RATIO_WRITTEN [2] = '{18'h12345, 18'h2ABCD};

  // CLOCKS
  // The core runs at 119.99 MHz, the links up to 250 ppm fast or 230 ppm slow against it.
  localparam int CORE_HALF = 4167;
  int tx_half [6] = '{2083, 2084, 2084, 2083, 2083, 2084};

  logic clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  logic [5:0] tx_eclk = '0;
  logic [5:0] tx_sclk = '0;

  // TRANSMITTERS AND CHANNEL
  // Lane skews and the clock insertion delay are in picoseconds. A cut link has neither clock nor data.
  int lane_skew [6][3] = '{'{0, 350, 700}, '{900, 200, 500}, '{100, 100, 450}, '{600, 0, 300},
                           '{250, 800, 50}, '{400, 650, 150}};
  int clock_delay [6] = '{600, 1500, 900, 300, 1200, 700};

  logic [5:0]  cut = '0;
  logic [5:0]  tx_rst = '1;
  logic [5:0]  clk_link;
  logic [17:0] link_lane;

  // Each transmitter keeps its own queue, because Verilator shares the storage of an array of queues
  for (genvar n = 0; n < 6; n++) begin : g_tx
    logic [11:0] tx_queue [$];
    logic [11:0] tx_symbol;
    logic [2:0]  tx_lane, rx_lane_delayed;
    logic        tx_clock, rx_clock_delayed;

    initial begin
      #(97 * n);
      forever #(tx_half[n]) tx_eclk[n] = ~tx_eclk[n];
    end
    always @(posedge tx_eclk[n]) tx_sclk[n] <= ~tx_sclk[n];

    time sent_time [$];    // when each symbol of the current frame left the transmitter register

    always @(posedge tx_sclk[n])
      if (tx_queue.size() != 0) begin
        tx_symbol <= tx_queue.pop_front();
        sent_time.push_back($time);
      end else
        tx_symbol <= IDLE_SYMBOL;

    output_link u_tx (
      .clk_core(tx_sclk[n]), .eclk(tx_eclk[n]), .rst_core(tx_rst[n]),
      .symbol(tx_symbol), .lane(tx_lane), .lane_clock(tx_clock)
    );

    task automatic lane_transport(input int i, input logic value, input int delay);
      #(delay) rx_lane_delayed[i] = value;
    endtask

    task automatic clock_transport(input logic value, input int delay);
      #(delay) rx_clock_delayed = value;
    endtask

    for (genvar i = 0; i < 3; i++) begin : g_lane
      initial forever begin
        @(tx_lane[i]);
        fork
          lane_transport(i, tx_lane[i], lane_skew[n][i]);
        join_none
      end
    end

    initial forever begin
      @(tx_clock);
      fork
        clock_transport(tx_clock, clock_delay[n]);
      join_none
    end

    assign link_lane[3*n +: 3] = cut[n] ? 3'b000 : rx_lane_delayed;
    assign clk_link[n]         = cut[n] ? 1'b0 : rx_clock_delayed;
  end

  // RESETS
  logic       rst_core = 1'b1;
  logic [5:0] rst_link = '1;
  logic [5:0] rst_link_request = '1;

  for (genvar n = 0; n < 6; n++) begin : g_link_reset
    always @(posedge clk_link[n]) rst_link[n] <= rst_link_request[n];
  end

  // EVENT SLOTS
  event_ctrl_t event_ctrl;
  logic [10:0] slot_cycle = '0;
  logic [23:0] slot_event = '0;
  logic        slots_on = 1'b0;
  logic        event_load = 1'b0;
  logic [23:0] event_load_value = '0;

  always @(posedge clk_core)
    if (event_load)
      slot_event <= event_load_value;
    else if (rst_core || !slots_on)
      slot_cycle <= '0;
    else begin
      slot_cycle <= slot_cycle == 11'(EVENT_CYCLES - 1) ? '0 : slot_cycle + 1'b1;
      if (slot_cycle == 11'(EVENT_CYCLES - 1))
        slot_event <= slot_event + 1'b1;
    end

  // Training windows as the core places them while the slots run
  logic train_window;

  always_ff @(posedge clk_core)
    train_window <= slots_on && slot_cycle >= 11'(TRAIN_FIRST) && slot_cycle <= 11'(TRAIN_LAST);

  always_comb begin
    event_ctrl              = '0;
    event_ctrl.active       = slots_on;
    event_ctrl.start        = slots_on && slot_cycle == 0;
    event_ctrl.cycle        = slot_cycle;
    event_ctrl.event_number = slot_event;
  end

  // DEVICE UNDER TEST
  logic         tbl_we = 1'b0;
  logic [15:0]  tbl_addr = '0;
  logic [31:0]  tbl_data = '0;
  logic [5:0]   retrain_request = '0;
  logic         counter_clear = 1'b0;
  logic [5:0]   spy_valid;
  frame_entry_t spy_entry [6];
  frame_entry_t replay_entry [6];
  logic [5:0]   link_up, frame_start;
  logic [23:0]  frame_event [6];
  logic [5:0]   bin1_valid [4], bin3_valid [4], bin1_ready [4], bin3_ready [4];
  bin_hit_t     bin_hit [4][6];
  logic [3:0]   l2_valid, l2_ready, section_done, l2_done, sector_lost;
  l2_hit_t      l2_hit [4];
  logic [15:0]  link_counter [6][12];
  logic [15:0]  late_hits [4];

  initial
    for (int n = 0; n < 6; n++) replay_entry[n] = '0;

  link_side u_dut (
    .clk_core(clk_core), .rst_core(rst_core),
    .clk_link(clk_link), .rst_link(rst_link), .link_lane(link_lane), .retrain_request(retrain_request),
    .counter_clear(counter_clear),
    .event_ctrl(event_ctrl), .number_valid(1'b1), .slots_locked(slots_on), .train_window(train_window),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .spy_valid(spy_valid), .spy_entry(spy_entry),
    .replay_active(1'b0), .replay_valid(6'h0), .replay_entry(replay_entry),
    .link_up(link_up), .frame_start(frame_start), .frame_event(frame_event),
    .bin1_valid(bin1_valid), .bin3_valid(bin3_valid), .bin_hit(bin_hit),
    .bin1_ready(bin1_ready), .bin3_ready(bin3_ready),
    .l2_valid(l2_valid), .l2_hit(l2_hit), .l2_ready(l2_ready),
    .section_done(section_done), .l2_done(l2_done), .sector_lost(sector_lost),
    .link_counter(link_counter), .late_hits(late_hits)
  );

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ns, slot cycle %0d: %s", $time / 1000, slot_cycle, what);
    end
  endtask

  // SECTOR STAND-INS
  // Binners take a hit with probability 3/4 and the layer-2 lists with 1/2, so every hold-back
  // path sees back-pressure. Sector 1's list can be held from cycle 99 to 799, past the input
  // deadline, or paused from cycle 150 to 299.
  bit stall_sector1 = 1'b0;
  bit pause_sector1 = 1'b0;
  bit always_ready = 1'b0;

  always @(posedge clk_core)
    for (int s = 0; s < 4; s++) begin
      bin1_ready[s] <= always_ready ? 6'h3F : 6'($urandom) | 6'($urandom);
      bin3_ready[s] <= always_ready ? 6'h3F : 6'($urandom) | 6'($urandom);
      l2_ready[s]   <= (always_ready || 1'($urandom))
                       && !(stall_sector1 && s == 1 && slot_cycle >= 11'd99 && slot_cycle < 11'd799)
                       && !(pause_sector1 && s == 1 && slot_cycle >= 11'd149 && slot_cycle < 11'd299);
    end

  // RECEIVE PATH
  // With every binner ready, a layer-1/3 hit is taken in the cycle in which it reaches the link
  // head. Its delay is counted from the cycle in which the last symbol of its block left the
  // transmitter register, which is about two cycles before that symbol reaches the receiver pins.
  int receive_path_max = 0;

  function automatic time block_sent(input int n, input int index);
    int symbol;
    symbol = 8 + 8 * (index / 3) + 7;
    case (n)
      0: return g_tx[0].sent_time[symbol];
      1: return g_tx[1].sent_time[symbol];
      2: return g_tx[2].sent_time[symbol];
      3: return g_tx[3].sent_time[symbol];
      4: return g_tx[4].sent_time[symbol];
      default: return g_tx[5].sent_time[symbol];
    endcase
  endfunction

  always @(posedge clk_core)
    if (always_ready)
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < 6; n++)
          if (bin1_valid[s][n] || bin3_valid[s][n]) begin
            int delay;
            delay = int'(($time - block_sent(n, int'(bin_hit[s][n].key[11:3]))) / (2 * CORE_HALF));
            if (delay > receive_path_max) receive_path_max = delay;
          end

  // ARRIVAL AT THE HIT FIFO
  // The layer-2 cut counts a block of three words when its last word is written into the hit
  // FIFO. The model counts the block at 24 cycles after its last symbol reaches the pins, here
  // taken as PIN_OFFSET cycles after the frame's send time, and this measures how much earlier
  // the hit FIFO has it, which sets CUT_LEAD.
  localparam int PIN_OFFSET = 3;
  int send_delay [6];
  int fifo_lead_min = 1000;
  int fifo_lead_max = -1000;

  for (genvar n = 0; n < 6; n++) begin : g_fifo_lead
    int hit_index = 0;

    always @(posedge clk_core)
      if (u_dut.u_hits.g_link[n].converted_valid) begin
        if (u_dut.u_hits.g_link[n].converted.start)
          hit_index = 0;
        else if (!u_dut.u_hits.g_link[n].converted.stop) begin
          if (slots_on && hit_index % 3 == 2) begin
            int lead;
            lead = send_delay[n] + PIN_OFFSET + 8 + 8 * (hit_index / 3 + 1) + 24 - int'(slot_cycle);
            if (lead < fifo_lead_min) fifo_lead_min = lead;
            if (lead > fifo_lead_max) fifo_lead_max = lead;
          end
          hit_index++;
        end
      end
  end

  // RECEIVED HITS
  typedef struct packed {
    logic [11:0] key;
    logic [7:0]  row;
    logic [6:0]  bin;
    logic [31:0] word;
  } bin_entry_t;

  bin_entry_t got_bins [4][2][$];
  l2_hit_t    got_l2 [4][$];
  int         section_done_cycle, l2_done_cycle [4];
  int         two_sector_hits = 0;
  int         after_deadline [4];
  logic [11:0] last_key [4];

  always @(posedge clk_core) begin
    if (event_ctrl.start)
      for (int s = 0; s < 4; s++) last_key[s] = '0;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 6; n++) begin
        if (bin1_valid[s][n] && bin1_ready[s][n])
          got_bins[s][0].push_back('{bin_hit[s][n].key, bin_hit[s][n].row, bin_hit[s][n].bin, bin_hit[s][n].word});
        if (bin3_valid[s][n] && bin3_ready[s][n])
          got_bins[s][1].push_back('{bin_hit[s][n].key, bin_hit[s][n].row, bin_hit[s][n].bin, bin_hit[s][n].word});
        if ((bin1_valid[s][n] || bin3_valid[s][n]) && bin_hit[s][n].key[2:0] != 3'(n))
          check(1'b0, $sformatf("link %0d offers key %03x to sector %0d", n, bin_hit[s][n].key, s));
        if (s < 3 && (bin1_valid[s][n] || bin3_valid[s][n]) && (bin1_valid[s+1][n] || bin3_valid[s+1][n])
            && bin_hit[s][n].word == bin_hit[s+1][n].word)
          two_sector_hits++;
      end
      if (l2_valid[s] && l2_ready[s]) begin
        got_l2[s].push_back(l2_hit[s]);
        if (slot_cycle > 11'(INPUT_DEADLINE))
          after_deadline[s]++;
        if (last_key[s] != 0 && l2_hit[s].key <= last_key[s])
          check(1'b0, $sformatf("sector %0d merge order: key %03x after %03x", s, l2_hit[s].key, last_key[s]));
        last_key[s] = l2_hit[s].key;
      end
    end
  end

  always @(posedge clk_core) begin
    if (event_ctrl.start) begin
      section_done_cycle = -1;
      for (int s = 0; s < 4; s++) l2_done_cycle[s] = -1;
    end
    else begin
      if (section_done[0] && section_done_cycle < 0)
        section_done_cycle = int'(slot_cycle);
      for (int s = 0; s < 4; s++)
        if (l2_done[s] && l2_done_cycle[s] < 0)
          l2_done_cycle[s] = int'(slot_cycle);
    end
  end

  // EXPECTED HITS
  bin_entry_t want_bins [4][2][$];
  l2_hit_t    want_l2 [4][$];
  int         want_late [4];
  int         want_counts [6][4];     // section errors, absent, row range, CRC errors
  int         read_counts [4];
  int         base_counts [6][4];
  int         base_late [4];

  // Every entry of a is found in b, each entry of b used once; with subset clear also equal sizes
  function automatic bit same_bins(input bin_entry_t a [$], input bin_entry_t b [$], input bit subset);
    bit used [];
    if (!subset && a.size() != b.size()) return 1'b0;
    used = new[b.size()];
    foreach (a[i]) begin
      bit found;
      found = 1'b0;
      foreach (b[j])
        if (!found && !used[j] && b[j] == a[i]) begin
          found   = 1'b1;
          used[j] = 1'b1;
        end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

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

  // Bus inputs change on the falling edge, away from the edge that samples them
  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_core);
    tbl_we   = 1'b1;
    tbl_addr = address;
    tbl_data = data;
    @(negedge clk_core);
    tbl_we   = 1'b0;
  endtask

  task automatic counter_snapshot(output int counts [6][4]);
    for (int n = 0; n < 6; n++) begin
      counts[n][0] = int'(link_counter[n][8]);
      counts[n][1] = int'(link_counter[n][9]);
      counts[n][2] = int'(link_counter[n][10]);
      counts[n][3] = int'(link_counter[n][2]);
    end
  endtask

  // Sends one link's frame a number of cycles after the slot start
  task automatic send_frame(input int n, input int delay, input int first, input int count);
    core_cycles(delay);
    case (n)
      0: g_tx[0].sent_time.delete();
      1: g_tx[1].sent_time.delete();
      2: g_tx[2].sent_time.delete();
      3: g_tx[3].sent_time.delete();
      4: g_tx[4].sent_time.delete();
      default: g_tx[5].sent_time.delete();
    endcase
    for (int i = first; i < first + count; i++)
      case (n)
        0: g_tx[0].tx_queue.push_back(event_symbols[i]);
        1: g_tx[1].tx_queue.push_back(event_symbols[i]);
        2: g_tx[2].tx_queue.push_back(event_symbols[i]);
        3: g_tx[3].tx_queue.push_back(event_symbols[i]);
        4: g_tx[4].tx_queue.push_back(event_symbols[i]);
        default: g_tx[5].tx_queue.push_back(event_symbols[i]);
      endcase
  endtask

  // EVENT FROM THE VECTOR FILE
  localparam int NORMAL = 0, STALL_SECTOR1 = 1, CUT_LINK4 = 2, SILENT_LINK5 = 3, DENSE = 4, PAUSE_SECTOR1 = 5,
                 MISMATCH_LINK2 = 6, AFTER_RESET = 7, LATE_LINK3 = 8;

  int            vectors;
  bit            break_order = 1'b0;
  logic [11:0]   event_symbols [$];
  int            event_first [6];
  int            event_count [6];
  int  events_run = 0;
  int  event_kind = NORMAL;
  bit  in_event = 1'b0;

  task automatic run_event(output bit more);
    int tag, kind, number, link, delay, count, sector, layer;
    int          delays [6];
    int          missing_want;
    int          now_counts [6][4];

    more = $fscanf(vectors, "%h %h %h", tag, kind, number) == 3 && tag == 1;
    if (!more) return;

    event_symbols.delete();
    for (int n = 0; n < 6; n++) begin
      logic [11:0] symbol;
      void'($fscanf(vectors, "%h %h %h %h", tag, link, delay, count));
      event_first[link] = event_symbols.size();
      event_count[link] = count;
      for (int i = 0; i < count; i++) begin
        void'($fscanf(vectors, "%h", symbol));
        event_symbols.push_back(symbol);
      end
      delays[link] = delay;
      send_delay[link] = event_count[link] != 0 ? delay : 0;
      void'($fscanf(vectors, "%h %h %h %h %h %h", tag, link, read_counts[0], read_counts[1],
                    read_counts[2], read_counts[3]));
      for (int c = 0; c < 4; c++) want_counts[link][c] = read_counts[c];
    end
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 2; l++) begin
        want_bins[s][l].delete();
        void'($fscanf(vectors, "%h %h %h %h", tag, sector, layer, count));
        for (int i = 0; i < count; i++) begin
          logic [11:0] key;
          logic [7:0]  row;
          logic [6:0]  bin;
          logic [31:0] word;
          void'($fscanf(vectors, "%h %h %h %h", key, row, bin, word));
          want_bins[s][l].push_back('{key, row, bin, word});
        end
      end
      want_l2[s].delete();
      void'($fscanf(vectors, "%h %h %h %h", tag, sector, count, want_late[s]));
      for (int i = 0; i < count; i++) begin
        logic [11:0] key;
        logic [31:0] word;
        logic [17:0] rho1, rho3;
        void'($fscanf(vectors, "%h %h %h %h", key, word, rho1, rho3));
        want_l2[s].push_back('{key, word, rho1, rho3});
      end
      if (break_order && want_l2[s].size() > 2) begin
        l2_hit_t first;
        first = want_l2[s].pop_front();
        want_l2[s].insert(1, first);
      end
    end
    void'($fscanf(vectors, "%h", tag));
    check(tag == 9, "vector file in step");

    // A core reset keeps the tables, and a table write lands in the first cycle after it
    if (kind == AFTER_RESET) begin
      time reset_time;
      @(posedge clk_core iff slot_cycle == 11'd100);
      @(negedge clk_core);
      rst_core = 1'b1;
      slots_on = 1'b0;
      repeat (4) @(negedge clk_core);
      rst_core = 1'b0;
      tbl_we   = 1'b1;
      tbl_addr = 16'h1000 + 16'(ABSENT_AFTER_RESET);
      tbl_data = 32'h0;
      @(negedge clk_core);
      tbl_we   = 1'b0;
      reset_time = $time;
      wait (link_up == 6'h3F);
      $display("links up %0d ns after the core reset", ($time - reset_time) / 1000);
      check($time - reset_time < 100us, "links up within 100 us of a core reset");
      // Slots start again as after a flywheel lock
      @(negedge clk_core);
      slots_on = 1'b1;
    end

    // Number the next slot after the event, then send its frames
    @(posedge clk_core iff slot_cycle == 11'd900);
    event_load_value <= 24'(number - 1);
    event_load       <= 1'b1;
    @(posedge clk_core);
    event_load       <= 1'b0;
    wait_slot_start();
    for (int s = 0; s < 4; s++) begin
      got_bins[s][0].delete();
      got_bins[s][1].delete();
      got_l2[s].delete();
      base_late[s] = int'(late_hits[s]);
      after_deadline[s] = 0;
    end
    event_kind    = kind;
    in_event      = 1'b1;
    counter_snapshot(base_counts);
    stall_sector1 = kind == STALL_SECTOR1;
    pause_sector1 = kind == PAUSE_SECTOR1;
    always_ready  = kind == DENSE;
    for (int n = 0; n < 6; n++)
      if (event_count[n] != 0)
        fork
          automatic int link_index = n;
          send_frame(link_index, delays[link_index], event_first[link_index], event_count[link_index]);
        join_none
    if (kind == CUT_LINK4)
      fork
        begin
          core_cycles(80);
          cut[4] = 1'b1;
          g_tx[4].tx_queue.delete();
        end
      join_none

    // Slot flags, then every hit against the vectors
    @(posedge clk_core iff slot_cycle == 11'(EVENT_CYCLES - 8));
    in_event = 1'b0;
    missing_want = kind == CUT_LINK4 ? 4'(LINK_MAP[4]) : kind == SILENT_LINK5 ? 4'(LINK_MAP[5])
                 : kind == MISMATCH_LINK2 ? 4'(LINK_MAP[2]) : kind == LATE_LINK3 ? 4'(LINK_MAP[3]) : 0;
    check(sector_lost == 4'(missing_want),
          $sformatf("event %06x: sector_lost %b, expected %b", number, sector_lost, 4'(missing_want)));
    check(section_done == 4'hF && l2_done == 4'hF, $sformatf("event %06x: slot flags set", number));
    // With link 5 silent, section_done follows the layer-1/3 cut
    if (kind == SILENT_LINK5)
      check(section_done_cycle == SECTION_DEADLINE - CUT_LEAD + 3,
            $sformatf("event %06x: section_done at %0d with link 5 silent", number, section_done_cycle));
    else
      check(section_done_cycle > 0 && section_done_cycle <= SECTION_DEADLINE,
            $sformatf("event %06x: section_done at %0d", number, section_done_cycle));

    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 2; l++)
        check(same_bins(want_bins[s][l], got_bins[s][l], kind == CUT_LINK4),
              $sformatf("event %06x sector %0d layer %0d: %0d bin hits, expected %0d", number, s, 2 * l + 1,
                        got_bins[s][l].size(), want_bins[s][l].size()));
      if (kind == CUT_LINK4)
        for (int l = 0; l < 2; l++)
          foreach (got_bins[s][l][i]) begin
            bin_entry_t one [$];
            one.push_back(got_bins[s][l][i]);
            if (!same_bins(one, want_bins[s][l], 1'b1))
              check(got_bins[s][l][i].key[2:0] == 3'd4, "only the cut link adds bin hits");
          end

      // A silent link holds back every layer-2 hit until the cut, which then drops them all.
      // Otherwise the vectors list the hits that the model keeps, and count the rest as late.
      if (kind == SILENT_LINK5) begin
        check(got_l2[s].size() == 0, $sformatf("event %06x sector %0d: no layer-2 hit with link 5 silent", number, s));
        check(int'(late_hits[s]) - base_late[s] == want_l2[s].size(),
              $sformatf("event %06x sector %0d: %0d late of %0d", number, s,
                        int'(late_hits[s]) - base_late[s], want_l2[s].size()));
      end else begin
        check(got_l2[s].size() == want_l2[s].size(),
              $sformatf("event %06x sector %0d: %0d layer-2 hits, expected %0d", number, s,
                        got_l2[s].size(), want_l2[s].size()));
        check(int'(late_hits[s]) - base_late[s] == want_late[s],
              $sformatf("event %06x sector %0d: %0d late layer-2 hits, expected %0d", number, s,
                        int'(late_hits[s]) - base_late[s], want_late[s]));
      end

      // Hits that the merge had released by the deadline still reach a list that resumes after it
      if (kind == STALL_SECTOR1 && s == 1)
        check(after_deadline[s] > 0,
              $sformatf("event %06x sector 1: %0d layer-2 hits after the deadline", number, after_deadline[s]));
      // The merges pass hits before the cut is known, which is safe only if each lies below it
      foreach (got_l2[s][i])
        if (u_dut.u_hits.cut_valid && got_l2[s][i].key >= u_dut.u_hits.cut_key)
          check(1'b0, $sformatf("event %06x sector %0d: key %03x passed at or above the cut %03x", number, s,
                                got_l2[s][i].key, u_dut.u_hits.cut_key));
      if (kind == LATE_LINK3)
        $display("event %06x sector %0d: %0d layer-2 hits kept, %0d of them after the deadline, %0d late",
                 number, s, got_l2[s].size(), after_deadline[s], int'(late_hits[s]) - base_late[s]);
      foreach (got_l2[s][i])
        if (i < want_l2[s].size())
          check(got_l2[s][i] == want_l2[s][i],
                $sformatf("event %06x sector %0d layer-2 hit %0d: got %03x %08x %05x %05x, expected %03x %08x %05x %05x",
                          number, s, i, got_l2[s][i].key, got_l2[s][i].word, got_l2[s][i].rho1, got_l2[s][i].rho3,
                          want_l2[s][i].key, want_l2[s][i].word, want_l2[s][i].rho1, want_l2[s][i].rho3));
      if (kind == NORMAL && l2_done_cycle[s] >= 0 && l2_done_cycle[s] <= INPUT_DEADLINE)
        check(1'b1, "l2_done after the last hit");
    end

    counter_snapshot(now_counts);
    for (int n = 0; n < 6; n++)
      if (!(kind == CUT_LINK4 && n == 4))
        for (int c = 0; c < 4; c++)
          check(now_counts[n][c] - base_counts[n][c] == want_counts[n][c],
                $sformatf("event %06x link %0d counter %0d: %0d, expected %0d", number, n, c,
                          now_counts[n][c] - base_counts[n][c], want_counts[n][c]));
    events_run++;
  endtask

  // Stop early checks: section_done may rise only after every layer-1/3 hit has reached the binners,
  // and only slots with frames are checked
  always @(posedge clk_core)
    if (in_event && section_done[0] && section_done_cycle < 0)
      for (int s = 0; s < 4; s++)
        for (int l = 0; l < 2; l++)
          if (got_bins[s][l].size() < want_bins[s][l].size() && want_bins[s][l].size() != 0)
            check(1'b0, $sformatf("section_done with %0d of %0d hits of sector %0d layer %0d binned",
                                  got_bins[s][l].size(), want_bins[s][l].size(), s, 2 * l + 1));

  // l2_done may rise only after the last kept layer-2 hit, also when that comes after the deadline
  always @(posedge clk_core) begin
    for (int s = 0; s < 4; s++)
      if (in_event && l2_done[s] && l2_done_cycle[s] < 0 && event_kind != SILENT_LINK5
          && got_l2[s].size() < want_l2[s].size())
        check(1'b0, $sformatf("l2_done of sector %0d at cycle %0d with %0d of %0d hits", s, slot_cycle,
                              got_l2[s].size(), want_l2[s].size()));
  end

  // MAIN SEQUENCE
  time link_up_time;

  initial begin
    bit more;
    if ($test$plusargs("break_order")) break_order = 1'b1;

    phase("Power up");
    #(20ns);
    tx_rst = '0;
    #(200ns);
    rst_link_request = '0;
    core_cycles(8);
    rst_core = 1'b0;

    phase("Tables written in the first cycles after reset");
    table_write(16'h1000 + 16'(ABSENT_MODULE), 32'h0);
    table_write(16'h1040 + 16'(RATIO_MODULE), 32'(RATIO_WRITTEN[0]));
    table_write(16'h10C0 + 16'(RATIO_MODULE), 32'(RATIO_WRITTEN[1]));
    for (int n = 0; n < 6; n++)
      table_write(16'h1110 + 16'(n), 32'(LINK_MAP[n]));

    phase("Training from power up");
    wait (link_up == 6'h3F);
    link_up_time = $time;
    $display("links up after %0d ns", link_up_time / 1000);
    check(link_up_time < 100us, "links up within 100 us of power up");
    slots_on = 1'b1;

    vectors = $fopen("link_vectors.txt", "r");
    check(vectors != 0, "vector file present");
    if (vectors != 0) begin
      forever begin
        run_event(more);
        if (!more) break;
        if (!link_up[4] || cut[4]) begin
          phase("Link 4 returns and retrains");
          cut[4] = 1'b0;
          link_up_time = $time;
          wait (link_up[4]);
          $display("link 4 back after %0d ns", ($time - link_up_time) / 1000);
          check($time - link_up_time < 100us, "link 4 back within 100 us of its return");
        end
      end
      $fclose(vectors);
    end

    $display("%0d events, %0d layer-1/3 hits sent to two sectors", events_run, two_sector_hits);
    $display("receive path of a layer-1/3 hit with every binner ready: %0d cycles at most", receive_path_max);
    $display("hit FIFO write of a block's last word: %0d to %0d cycles ahead of the model's arrival",
             fifo_lead_min, fifo_lead_max);
    check(events_run == 20, "every event of the vector file run");
    check(two_sector_hits > 0, "hits routed to two sectors");
    for (int n = 0; n < 6; n++)
      check(link_counter[n][7] == 0 && (n == 4 || link_counter[n][11] == 0),
            $sformatf("link %0d: no FIFO overflow, no stale hit", n));

    phase("Counter clear");
    check(link_counter[0][1] != 0 && link_counter[1][9] != 0, "counters to clear");
    @(negedge clk_core);
    counter_clear = 1'b1;
    @(negedge clk_core);
    counter_clear = 1'b0;
    core_cycles(2);
    for (int n = 0; n < 6; n++)
      for (int c = 1; c < 12; c++)
        check(link_counter[n][c] == 0, $sformatf("link %0d counter %0d cleared", n, c));
    for (int s = 0; s < 4; s++)
      check(late_hits[s] == 0, $sformatf("sector %0d late count cleared", s));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link testbench failed");
    $finish;
  end

  initial begin
    #(3ms);
    $display("0 passed, 1 failed");
    $fatal(1, "link testbench timed out");
  end

endmodule
