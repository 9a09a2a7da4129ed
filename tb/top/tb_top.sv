// Board-level testbench that drives the pins of the top and checks every output record.
`timescale 1ns / 1ps

`ifndef DUT
`define DUT top
`endif

module tb_top;

  import tsf_pkg::*;

  localparam real REF_PERIOD  = 25.0;
  localparam real CORE_PERIOD = 25.0 / 3.0;
  localparam real OSC_PERIOD  = 40.0;
  localparam real BIT_PERIOD  = 1000.0 / 480.0;
  localparam real MARK_DELAY  = 1.0;        // launch delay after the reference edge
  localparam real SAMPLE_DELAY = BIT_PERIOD / 4.0;
  localparam real CLOCK_GAP   = 6.0;        // longer than this between forwarded clock edges is a stop
  localparam int  HEADER_SYMBOLS = 8;
  localparam int  SEED_SYMBOLS = 10;
  localparam real JITTER_LEAD = 0.5;       // lane bits are set this early when their edges are moved
  localparam real JITTER_LIMIT = 0.8;
  localparam int  JITTER_BINS = 10;

  // PINS
  logic             ref_clk = 1'b0;
  logic             osc_clk = 1'b0;
  logic             mark = 1'b0;
  logic [5:0]       link_clk = '0;
  logic [5:0][2:0]  link_data = '0;
  wire  [3:0]       out_clk;
  wire  [3:0][2:0]  out_data;

  `include "tb_top_dut.svh"

  // SCHEDULE
  string      schedule_path;
  string      case_name = "case";
  string      case_dir;

  real        segment_start[$], segment_end[$], segment_phase[$];
  real        mark_time[$];
  int         event_number[$];
  real        slot_time[$];
  typedef real link_times_t[6];
  link_times_t frame_at[$];        // first symbol of each link's frame at the pins
  real        ppm_base[6], ppm_swing[6], ppm_cycle[6];
  real        lane_skew[6][3];
  // Queues of records rather than arrays of queues, because Verilator 5.046 loses earlier elements when
  // a task pushes onto an element of an array of queues
  typedef struct { int link; real start; real stop; } link_loss_t;
  typedef struct { int link; int number; } crc_flip_t;
  link_loss_t link_losses[$];
  crc_flip_t  crc_flips[$];
  real        relaxed_start[$], relaxed_end[$];
  real        disturbance_end[$];  // what a relaxed window recovers from ends here, or -1
  real        jitter_span = 0.0;   // data edges against the forwarded clock, peak to peak
  int         jitter_seed = 1;
  real        eye_check_time[$];   // lane taps compared with the eye centres
  typedef struct { int link; real since; real at; } sweep_check_t;
  sweep_check_t sweep_checks[$];   // a link that must be in a delay sweep begun since a time
  real        osc_loss_start[$], osc_loss_end[$];
  real        rxc_loss_start[$], rxc_loss_end[$];
  int         flagged_sector[$], flagged_event[$], flagged_mask[$];
  real        end_time = 200000.0;
  real        latency_min = LATENCY * CORE_PERIOD;         // record start after the mark's launch
  real        latency_max = (LATENCY + 8) * CORE_PERIOD;
  real        latency_limit = 8000.0;    // the specification's limit from the mark to the first seed
  real        latency_tolerance = 0.5;
  int         max_errors = 20;

  string      frame_text[6][int];
  string      record_text[4][int];
  bit         record_due[4][int];    // a record is expected, also after its text has been used
  string      cut_text[4][int];      // layer-2 list length and the model's seed count after each hit
  real        slot_of_event[int];
  real        alternative_slot[int];   // slot kept by the flywheel after the marks moved

  // RESULTS
  int         errors = 0;
  int         records_exact = 0;
  int         records_tolerated = 0;
  int         records_lead_in = 0;
  int         records_trailing = 0;
  int         records_broken = 0;
  int         realigns = 0;
  real        latency = -1.0;         // record start after the mark's launch
  real        seed_latency = -1.0;    // first seed symbol after the mark's launch
  int         records_cut = 0;
  int         records_flagged = 0;
  int         records_truncated = 0;
  int         frames_sent[6] = '{0, 0, 0, 0, 0, 0};
  int         last_event[4] = '{-1, -1, -1, -1};
  int         clock_edges[4] = '{0, 0, 0, 0};
  int         idle_symbols[4] = '{0, 0, 0, 0};
  bit         seen[4][int];
  bit         exact[4][int];

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (errors >= max_errors) begin
      summary();
      $fatal(1, "tb_top: stopped after %0d errors", errors);
    end
  endfunction

  function automatic void parse_symbols(string text, ref int symbols[$]);
    int value = 0;
    bit in_number = 0;
    symbols.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte c = (i < text.len()) ? text[i] : " ";
      if (c >= "0" && c <= "9") begin
        value = value * 16 + (int'(c) - "0"); in_number = 1;
      end else if (c >= "a" && c <= "f") begin
        value = value * 16 + (int'(c) - "a" + 10); in_number = 1;
      end else if (c >= "A" && c <= "F") begin
        value = value * 16 + (int'(c) - "A" + 10); in_number = 1;
      end else begin
        if (in_number) symbols.push_back(value);
        value = 0; in_number = 0;
      end
    end
  endfunction

  // One line a event: "<event> <symbols>" or "<event> -"
  task automatic read_vector_file(string path, int unit_index, bit is_record);
    int fd;
    string line;
    int number;
    int split;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2) continue;
      if ($sscanf(line, "%d", number) != 1) begin
        fail($sformatf("%s: unparsed line: %s", path, line));
        continue;
      end
      split = 0;
      while (split < line.len() && line[split] != " ") split++;
      line = line.substr(split + 1, line.len() - 1);
      if (is_record) begin
        record_text[unit_index][number] = line;
        record_due[unit_index][number] = (line[0] != "-");
      end else begin
        frame_text[unit_index][number] = line;
      end
    end
    $fclose(fd);
  endtask

  // "event <number> <slot> <slot before a mark shift> <frame start of links 0 to 5>"
  function automatic void read_event(string line);
    string keyword;
    int    n;
    real   slot, alternative, start[6];
    if ($sscanf(line, "%s %d %f %f %f %f %f %f %f %f", keyword, n, slot, alternative,
                start[0], start[1], start[2], start[3], start[4], start[5]) != 10) begin
      fail($sformatf("schedule: unparsed event line: %s", line));
      return;
    end
    event_number.push_back(n);
    slot_time.push_back(slot);
    frame_at.push_back(start);
    slot_of_event[n] = slot;
    alternative_slot[n] = alternative;
  endfunction

  task automatic read_schedule();
    int fd;
    string line, keyword;
    int n, a, b, c;
    real x, y, z;
    if (!$value$plusargs("schedule=%s", schedule_path)) $fatal(1, "tb_top: +schedule=<file> is required");
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    fd = $fopen(schedule_path, "r");
    if (fd == 0) $fatal(1, "tb_top: cannot open %s", schedule_path);
    for (int i = 0; i < 6; i++) begin
      ppm_base[i] = 0.0; ppm_swing[i] = 0.0; ppm_cycle[i] = 1.0e5;
      for (int j = 0; j < 3; j++) lane_skew[i][j] = 0.0;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "case_dir":  void'($sscanf(line, "%s %s", keyword, case_dir));
        "ref":       begin void'($sscanf(line, "%s %f %f %f", keyword, x, y, z));
                       segment_start.push_back(x); segment_end.push_back(y); segment_phase.push_back(z); end
        "mark":      begin void'($sscanf(line, "%s %f", keyword, x)); mark_time.push_back(x); end
        "event":     read_event(line);
        "ppm":       begin void'($sscanf(line, "%s %d %f %f %f", keyword, n, x, y, z));
                       ppm_base[n] = x; ppm_swing[n] = y; ppm_cycle[n] = z; end
        "skew":      begin void'($sscanf(line, "%s %d %f %f %f", keyword, n, x, y, z));
                       lane_skew[n][0] = x; lane_skew[n][1] = y; lane_skew[n][2] = z; end
        "link_loss": begin void'($sscanf(line, "%s %d %f %f", keyword, n, x, y));
                       link_losses.push_back('{n, x, y}); end
        "crc_flip":  begin void'($sscanf(line, "%s %d %d", keyword, n, a)); crc_flips.push_back('{n, a}); end
        "osc_loss":  begin void'($sscanf(line, "%s %f %f", keyword, x, y));
                       osc_loss_start.push_back(x); osc_loss_end.push_back(y); end
        "rxc_loss":  begin void'($sscanf(line, "%s %f %f", keyword, x, y));
                       rxc_loss_start.push_back(x); rxc_loss_end.push_back(y); end
        "relaxed":   begin if ($sscanf(line, "%s %f %f %f", keyword, x, y, z) != 4) z = -1.0;
                       relaxed_start.push_back(x); relaxed_end.push_back(y); disturbance_end.push_back(z); end
        "jitter":    void'($sscanf(line, "%s %f %d", keyword, jitter_span, jitter_seed));
        "eye_check": begin void'($sscanf(line, "%s %f", keyword, x)); eye_check_time.push_back(x); end
        "sweep_check": begin void'($sscanf(line, "%s %d %f %f", keyword, n, x, y));
                       sweep_checks.push_back('{n, x, y}); end
        "flagged":   begin void'($sscanf(line, "%s %d %d %d", keyword, a, b, c));
                       flagged_sector.push_back(a); flagged_event.push_back(b); flagged_mask.push_back(c); end
        "latency":   void'($sscanf(line, "%s %f %f", keyword, latency_min, latency_max));
        "cut":       begin void'($sscanf(line, "%s %d %d", keyword, a, b)); cut_text[a][b] = line; end
        "end":       void'($sscanf(line, "%s %f", keyword, end_time));
        "chunks":    void'($sscanf(line, "%s %s %d", keyword, chunk_dir, chunk_count));
        "reset", "extra_mark", "missing_mark": ;
        default:     fail($sformatf("schedule: unknown line: %s", line));
      endcase
    end
    $fclose(fd);
    if (chunk_count > 0) begin
      load_chunk(0);
    end else begin
      for (int n = 0; n < 6; n++) read_vector_file($sformatf("%s/link%0d.txt", case_dir, n), n, 0);
      for (int s = 0; s < 4; s++) read_vector_file($sformatf("%s/record%0d.txt", case_dir, s), s, 1);
    end
    if (event_number.size() == 0) fail("schedule has no events");
    if (jitter_span < 0.0 || jitter_span > JITTER_LIMIT)
      fail($sformatf("schedule: lane jitter %0.3f ns outside 0 to %0.3f ns", jitter_span, JITTER_LIMIT));
    $display("tb_top: case %s, %0d events, %0d marks, end at %0.0f ns", case_name,
             event_number.size(), mark_time.size(), end_time);
  endtask

  // CHUNKED VECTORS
  // A long run reads its events in chunks that a generator writes while the simulation runs. The
  // simulation waits in wall-clock time for a chunk that is not ready yet, so a chunk is read a few
  // slots before its first frame is due, and the text of every frame and record is dropped once used.
  string      chunk_dir;
  int         chunk_count = 0;
  int         chunks_loaded = 0;
  localparam real LOAD_AHEAD = 4 * 8000.0;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_chunk(int k);
    string folder = $sformatf("%s/chunk%05d", chunk_dir, k);
    string line, keyword;
    real   t;
    int    fd;
    while (!file_exists({folder, "/ready"})) void'($system("sleep 1"));
    fd = $fopen({folder, "/events.txt"}, "r");
    if (fd == 0) $fatal(1, "tb_top: cannot open %s/events.txt", folder);
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2) continue;
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "event": read_event(line);
        "mark":  begin void'($sscanf(line, "%s %f", keyword, t)); mark_time.push_back(t); end
        default: fail($sformatf("%s/events.txt: unknown line: %s", folder, line));
      endcase
    end
    $fclose(fd);
    for (int n = 0; n < 6; n++) read_vector_file($sformatf("%s/link%0d.txt", folder, n), n, 0);
    for (int s = 0; s < 4; s++) read_vector_file($sformatf("%s/record%0d.txt", folder, s), s, 1);
    fd = $fopen({folder, "/loaded"}, "w");
    $fdisplay(fd, "%0.3f", $realtime);
    $fclose(fd);
    chunks_loaded++;
    $display("tb_top: chunk %0d read at %0.0f ns, %0d records exact, %0d cut, %0d flagged, %0d errors", k,
             $realtime, records_exact, records_cut, records_flagged, errors);
  endtask

  function automatic bit more_events_coming();
    return chunks_loaded < chunk_count;
  endfunction

  initial begin : loader
    #0.006;
    for (int k = 1; k < chunk_count; k++) begin
      wait_until(slot_time[slot_time.size() - 1] - LOAD_AHEAD);
      load_chunk(k);
    end
  end

  function automatic bit relaxed_at(real slot);
    foreach (relaxed_start[i])
      if (slot >= relaxed_start[i] && slot < relaxed_end[i]) return 1;
    return 0;
  endfunction

  function automatic bit link_lost_at(int link, real t);
    foreach (link_losses[i])
      if (link_losses[i].link == link && t >= link_losses[i].start && t < link_losses[i].stop) return 1;
    return 0;
  endfunction

  function automatic real link_return(int link, real t);
    foreach (link_losses[i])
      if (link_losses[i].link == link && t >= link_losses[i].start && t < link_losses[i].stop)
        return link_losses[i].stop;
    return t;
  endfunction

  function automatic real link_ppm(int link, real t);
    return ppm_base[link] + ppm_swing[link] * $sin(6.283185307179586 * t / ppm_cycle[link]);
  endfunction

  initial begin
    read_schedule();
  end

  // Delays are computed from absolute times, and a time already passed must not wrap around
  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // REFERENCE AND OSCILLATOR
  initial begin : reference
    real t;
    #0.001;
    foreach (segment_start[i]) begin
      t = segment_phase[i];
      while (t < segment_start[i]) t += REF_PERIOD;
      while (t + REF_PERIOD <= segment_end[i]) begin
        wait_until(t);
        ref_clk = 1'b1;
        #(REF_PERIOD / 2.0) ref_clk = 1'b0;
        t += REF_PERIOD;
      end
    end
  end

  function automatic bit stopped(ref real start[$], ref real stop[$], input real t);
    foreach (start[i])
      if (t >= start[i] && t < stop[i]) return 1;
    return 0;
  endfunction

  initial begin : oscillator
    #3.1;
    forever begin
      #(OSC_PERIOD / 2.0);
      osc_clk = stopped(osc_loss_start, osc_loss_end, $realtime) ? 1'b0 : ~osc_clk;
    end
  end

`ifndef ECHO_BOARD
  // SYSTEM PLL LED
  // The model's PLL drops its lock two periods after the oscillator stops, so 1 us into a stop the
  // system PLL LED must be dark.
  initial begin : system_led
    #0.005;
    foreach (osc_loss_start[i])
      if (osc_loss_end[i] - osc_loss_start[i] > 1000.0) begin
        wait_until(osc_loss_start[i] + 1000.0);
        if (led[1] !== 1'b0)
          fail($sformatf("LED 1 (system PLL locked) is %b 1 us into the oscillator stop at %0.3f ns", led[1],
                         osc_loss_start[i]));
      end
  end
`endif

  // TIMING MARK
  initial begin : marks
    #0.002;
    for (int i = 0; ; i++) begin
      while (i >= mark_time.size() && more_events_coming()) #(REF_PERIOD * 320);
      if (i >= mark_time.size()) break;
      wait_until(mark_time[i] + MARK_DELAY);
      mark = 1'b1;
      #(REF_PERIOD) mark = 1'b0;
    end
  end

  // INPUT LINKS
  for (genvar n = 0; n < 6; n++) begin : tx
    int  queue[$];
    logic [2:0] lane_bit = '0;

    real clock_seen = -100.0;
    real data_seen[3] = '{-1.0, -1.0, -1.0};

    // A moved edge is held back by JITTER_LEAD plus its offset, and the serializer sets the lane bit
    // JITTER_LEAD early to make up for it, so no delay is negative. Arrivals must stay in order,
    // because a later bit that overtook an earlier one would be lost on the pin.
    for (genvar i = 0; i < 3; i++) begin : lane
      int unsigned draw = 0;
      real arrival = -1.0;

      always @(lane_bit[i]) begin
        automatic logic value = lane_bit[i];
        automatic real  delay = lane_skew[n][i];
        if (jitter_span > 0.0) begin
          if (draw == 0) draw = jitter_start(n, i);
          delay += JITTER_LEAD + jitter_offset(draw);
          if ($realtime + delay <= arrival)
            fail($sformatf("link%0d lane %0d: a data edge at %0.3f ns would overtake the one at %0.3f ns",
                           n, i, $realtime + delay, arrival));
          arrival = $realtime + delay;
          jitter_edges++;
        end
        link_data[n][i] <= #(delay) value;
      end

      always @(link_data[n][i])
        if (jitter_span > 0.0) data_seen[i] = $realtime;
    end

    // JITTER MONITOR
    // Each data edge is measured at the pins against the middle of the two clock edges around it
    always @(link_clk[n])
      if (jitter_span > 0.0) begin
        if ($realtime - clock_seen < 1.5 * BIT_PERIOD)
          for (int i = 0; i < 3; i++)
            if (data_seen[i] > clock_seen) measure_edge(data_seen[i] - ($realtime + clock_seen) / 2.0 - lane_skew[n][i]);
        clock_seen = $realtime;
      end

    // A frame is queued half a bit before the symbol boundary that precedes its start, so its first
    // symbol begins inside the symbol before the scheduled time and never after it. The first symbol
    // carries the event index above bit 12 for the start check.
    initial begin : frames
      int symbols[$];
      #0.003;
      for (int e = 0; ; e++) begin
        automatic int number;
        while (e >= event_number.size() && more_events_coming()) #(REF_PERIOD * 320);
        if (e >= event_number.size()) break;
        number = event_number[e];
        wait_until(frame_at[e][n] - CORE_PERIOD - BIT_PERIOD / 2.0 + 0.001);
        if (link_lost_at(n, $realtime) || !frame_text[n].exists(number)) continue;
        if (frame_text[n][number][0] == "-") continue;
        parse_symbols(frame_text[n][number], symbols);
        frame_text[n].delete(number);
        foreach (crc_flips[k])
          if (crc_flips[k].link == n && crc_flips[k].number == number) begin
            automatic int last = symbols.size() - 1;
            symbols[last] ^= 1;
          end
        if (queue.size() > 0) repeat (16) queue.push_back(int'(IDLE_SYMBOL));
        symbols[0] |= (e + 1) << 12;
        foreach (symbols[k]) queue.push_back(symbols[k]);
      end
    end

    // Edge times are kept as absolute reals so the ppm offset survives the time precision
    initial begin : serializer
      static real t = 5.0 + 0.37 * n;
      real bit_time;
      int  entry;
      logic [11:0] symbol;
      #0.004;
      forever begin
        if (link_lost_at(n, t)) begin
          link_clk[n] = 1'b0;
          lane_bit = '0;
          queue.delete();
          while (link_lost_at(n, t)) t = link_return(n, t);
          if (t > end_time) break;
          continue;
        end
        entry = (queue.size() > 0) ? queue.pop_front() : int'(IDLE_SYMBOL);
        symbol = 12'(entry);
        bit_time = BIT_PERIOD / (1.0 + link_ppm(n, t) * 1.0e-6);
        if (entry >> 12 != 0) frame_started(n, (entry >> 12) - 1, t - bit_time / 2.0);
        for (int b = 0; b < 4; b++) begin
          wait_until(t - bit_time / 2.0 - ((jitter_span > 0.0) ? JITTER_LEAD : 0.0));
          for (int i = 0; i < 3; i++) lane_bit[i] = symbol[4 * i + 3 - b];
          wait_until(t);
          link_clk[n] = (b % 2 == 0);
          t += bit_time;
        end
        if (t > end_time + 1000.0) break;
      end
    end
  end

  // LANE JITTER
  int  jitter_edges = 0;
  int  jitter_measured = 0;
  int  jitter_outside = 0;
  real jitter_low = 1.0e9, jitter_high = -1.0e9, jitter_sum = 0.0;
  int  jitter_bins[JITTER_BINS];

  // xorshift32, one stream a lane, so a schedule's seed gives the same edges in any simulator
  function automatic int unsigned jitter_start(int n, int i);
    int unsigned state = 32'(jitter_seed) * 32'h9E3779B9 + 32'(3 * n + i + 1) * 32'h85EBCA6B;
    if (state == 0) state = 32'h2545F491;
    repeat (4) void'(jitter_offset(state));
    return state;
  endfunction

  function automatic real jitter_offset(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (real'(state >> 8) / 16777216.0 - 0.5) * jitter_span;
  endfunction

  function automatic void measure_edge(real offset);
    int bin = int'($floor((offset / jitter_span + 0.5) * JITTER_BINS));
    jitter_measured++;
    jitter_sum += offset;
    if (offset < jitter_low) jitter_low = offset;
    if (offset > jitter_high) jitter_high = offset;
    if (offset < -jitter_span / 2.0 - 0.002 || offset > jitter_span / 2.0 + 0.002) jitter_outside++;
    if (bin < 0) bin = 0;
    if (bin >= JITTER_BINS) bin = JITTER_BINS - 1;
    jitter_bins[bin]++;
  endfunction

  // Uniform offsets must fill the span and every bin, and none may lie outside it
  function automatic void report_jitter();
    string counts = "";
    int    share;
    $display("tb_top: lane jitter %0.0f ps peak to peak, seed %0d: %0d data edges moved, %0d measured at the pins from %0.1f to %0.1f ps, mean %0.2f ps",
             1000.0 * jitter_span, jitter_seed, jitter_edges, jitter_measured, 1000.0 * jitter_low,
             1000.0 * jitter_high, (jitter_measured > 0) ? 1000.0 * jitter_sum / jitter_measured : 0.0);
    foreach (jitter_bins[b]) counts = {counts, $sformatf(" %0d", jitter_bins[b])};
    $display("tb_top: lane jitter, edges per %0.0f ps from %0.0f ps:%s", 1000.0 * jitter_span / JITTER_BINS,
             -500.0 * jitter_span, counts);
    if (jitter_measured < 1000 || jitter_outside > 0 || jitter_low > -0.45 * jitter_span ||
        jitter_high < 0.45 * jitter_span) begin
      errors++;
      $display("ERROR lane jitter: %0d edges measured, %0d outside the span", jitter_measured, jitter_outside);
    end
    foreach (jitter_bins[b]) begin
      share = 1000 * jitter_bins[b] / ((jitter_measured > 0) ? jitter_measured : 1);
      if (share < 80 || share > 120) begin
        errors++;
        $display("ERROR lane jitter: bin %0d holds %0.1f%% of the edges", b, share / 10.0);
      end
    end
  endfunction

  // EYE CHECK
  // The primitive models add no delay besides the DELAYF taps, and the serializer puts each forwarded
  // clock edge at the centre of its bit at the pins. A lane's data therefore reaches its IDDRX1F late
  // by its pair delay plus its tap delay, and its eyes are centred where that sum is a whole number of
  // bits, each a bit wide less the jitter span. Training sees an eye only between taps 0 and 124, its
  // first and last step, and keeps the one with the most clean steps, the first of equals.
  localparam int  SWEEP_STEP = 4;            // taps per training step
  localparam int  SWEEP_LAST = 124;
  localparam real CENTRING_LIMIT = 4.0;      // taps, the pin and bank plan's centring error

  int  lane_tap[18];                         // DELAYF tap of pair i of link n at 3*n+i
  int  tap_ps = 0;                           // 0 where the taps cannot be seen
  int  eye_checks_run = 0;
  int  sweep_checks_run = 0;
  real tap_loaded[18] = '{default: -1.0};    // last change to tap 0
  real tap_lowered[18] = '{default: -1.0};   // last step to a shorter delay above tap 0
  int  tap_last[18] = '{default: 0};

`ifdef LANE_TAPS
  for (genvar k = 0; k < 18; k++) begin : taps
    assign lane_tap[k] = dut.u_core.u_links.g_link[k / 3].u_rx.u_capture.g_lane[k % 3].u_delay.tap;

    always @(lane_tap[k]) begin
      if (lane_tap[k] == 0) tap_loaded[k] = $realtime;
      else if (lane_tap[k] < tap_last[k]) tap_lowered[k] = $realtime;
      tap_last[k] = lane_tap[k];
    end
  end
  assign tap_ps = dut.u_core.u_links.g_link[0].u_rx.u_capture.g_lane[0].u_delay.TAP_PS;
`endif

  initial begin : eye_checks
    #0.006;
    eye_check_time.sort();
    foreach (eye_check_time[c]) begin
      if (eye_check_time[c] > end_time) break;
      wait_until(eye_check_time[c]);
      check_eyes();
      eye_checks_run++;
    end
  end

  initial begin : sweep_check_runs
    #0.006;
    foreach (sweep_checks[c]) begin
      if (sweep_checks[c].at > end_time) break;
      wait_until(sweep_checks[c].at);
      check_sweep(sweep_checks[c]);
      sweep_checks_run++;
    end
  end

  // A sweep starts from tap 0 and steps the three lanes of a link together towards longer delays.
  // Only the centring after it shortens a delay, so a link is in its sweep when its lanes share one
  // tap of at least one step and none has been shortened since its load to tap 0.
  function automatic void check_sweep(sweep_check_t check);
    int    n = check.link;
    int    tap = lane_tap[3 * n];
    bit    sweeping = tap >= SWEEP_STEP && tap <= SWEEP_LAST;
    string lanes = "";
    for (int i = 0; i < 3; i++) begin
      int k = 3 * n + i;
      sweeping &= lane_tap[k] == tap && tap_loaded[k] >= check.since && tap_lowered[k] < tap_loaded[k];
      lanes = {lanes, $sformatf(" %0d (tap 0 at %0.3f ns, shortened at %0.3f ns)", lane_tap[k], tap_loaded[k],
                                tap_lowered[k])};
    end
    if (tap_ps == 0) begin
      fail("sweep check: this build cannot see the lane delays (built without LANE_TAPS)");
      return;
    end
    if (sweeping)
      $display("tb_top: sweep check: link %0d at %0.3f ns is in its delay sweep at step %0d, lanes at taps%s",
               n, $realtime, tap / SWEEP_STEP, lanes);
    else
      fail($sformatf("sweep check: link %0d at %0.3f ns is not in a delay sweep begun after %0.3f ns, lanes at taps%s",
                     n, $realtime, check.since, lanes));
  endfunction

  // Edges of the clean part of bit k, in taps, before the sweep's ends cut it
  function automatic void eye_edges(int n, int i, int k, output real low, output real high);
    real bit_taps = 1000.0 * BIT_PERIOD / (1.0 + link_ppm(n, $realtime) * 1.0e-6) / tap_ps;
    real centre = k * bit_taps - 1000.0 * lane_skew[n][i] / tap_ps;
    real half = (bit_taps - 1000.0 * jitter_span / tap_ps) / 2.0;
    low = centre - half;
    high = centre + half;
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int clean_steps(real low, real high);
    if (low < 0.0) low = 0.0;
    if (high > SWEEP_LAST) high = SWEEP_LAST;
    return int'($floor(high / SWEEP_STEP)) - int'($ceil(low / SWEEP_STEP)) + 1;
  endfunction

  // A step just outside an eye but inside the jitter band is clean in some windows, so a faultless
  // training may add it to the run. With four-tap steps and either middle step of an even run, that
  // can leave a lane up to six taps from the centre, more than the plan's four. A lane's limit is
  // therefore the larger of the four taps and the worst of these outcomes. Steps deeper in the band
  // are taken as unclean, because at 300 ps each is clean in at most one window of a thousand.
  function automatic real worst_training(real low, real high, real centre, real band);
    int  first = SWEEP_STEP * int'($ceil(((low < 0.0) ? 0.0 : low) / SWEEP_STEP));
    int  last = SWEEP_STEP * int'($floor(((high > SWEEP_LAST) ? SWEEP_LAST : high) / SWEEP_STEP));
    real worst = 0.0;
    for (int below = 0; below < 2; below++)
      for (int above = 0; above < 2; above++) begin
        int  start = first - SWEEP_STEP * below;
        int  stop = last + SWEEP_STEP * above;
        real middle = (start + stop) / 2.0;
        real spread = ((stop - start) / SWEEP_STEP % 2 == 1) ? SWEEP_STEP / 2.0 : 0.0;
        if (below && (start < 0 || start <= low - band)) continue;
        if (above && (stop > SWEEP_LAST || stop >= high + band)) continue;
        if (magnitude(middle - spread - centre) > worst) worst = magnitude(middle - spread - centre);
        if (magnitude(middle + spread - centre) > worst) worst = magnitude(middle + spread - centre);
      end
    return worst;
  endfunction

  function automatic void check_eyes();
    string farthest = "";
    real   farthest_error = -1.0;
    int    lanes_off = 0;
    $display("tb_top: eye check at %0.3f ns, bit %0.1f ps, jitter %0.0f ps, tap %0d ps", $realtime,
             1000.0 * BIT_PERIOD, 1000.0 * jitter_span, tap_ps);
    if (tap_ps == 0) begin
      fail("eye check: this build cannot see the lane delays (built without LANE_TAPS)");
      return;
    end
`ifndef ECHO_BOARD
    if (led[2] !== 1'b1) fail("eye check: LED 2 (every link up) is off, so a link may still be training");
`endif
    $display("tb_top: link lane  pair delay  eye taps         centre  tap   error  limit");
    for (int n = 0; n < 6; n++)
      for (int i = 0; i < 3; i++) begin
        real low, high, best_low = 0.0, best_high = -1.0, centre, error, limit;
        int  best = 0, tap = lane_tap[3 * n + i];
        for (int k = -1; k <= 3; k++) begin
          eye_edges(n, i, k, low, high);
          if (clean_steps(low, high) > best) begin
            best = clean_steps(low, high);
            best_low = low;
            best_high = high;
          end
        end
        if (best == 0) begin
          $display("tb_top: %4d %4d  %7.0f ps  no eye", n, i, 1000.0 * lane_skew[n][i]);
          lanes_off++;
          farthest_error = 1.0e9;
          farthest = $sformatf("link %0d lane %0d without an eye", n, i);
          continue;
        end
        low = (best_low < 0.0) ? 0.0 : best_low;
        high = (best_high > SWEEP_LAST) ? SWEEP_LAST : best_high;
        centre = (low + high) / 2.0;
        error = tap - centre;
        limit = worst_training(best_low, best_high, centre, 1000.0 * jitter_span / tap_ps);
        if (limit < CENTRING_LIMIT) limit = CENTRING_LIMIT;
        $display("tb_top: %4d %4d  %7.0f ps  %5.1f to %5.1f  %6.1f  %4d  %6.1f  %5.1f", n, i,
                 1000.0 * lane_skew[n][i], low, high, centre, tap, error, limit);
        if (magnitude(error) >= CENTRING_LIMIT && magnitude(error) > limit + 0.001) begin
          lanes_off++;
          if (magnitude(error) > farthest_error) begin
            farthest_error = magnitude(error);
            farthest = $sformatf("link %0d lane %0d at tap %0d, %0.1f taps from the centre %0.1f", n, i, tap, error,
                                 centre);
          end
        end
      end
    if (lanes_off > 0)
      fail($sformatf("eye check: %0d of 18 lanes further from the centre of their eye than the limit, the farthest %s",
                     lanes_off, farthest));
  endfunction

  // A frame must start in the symbol before its scheduled time
  function automatic void frame_started(int n, int e, real start);
    frames_sent[n]++;
    if (start > frame_at[e][n] + 0.01 || start < frame_at[e][n] - CORE_PERIOD)
      fail($sformatf("link%0d event %0d: frame started at %0.3f ns, scheduled at %0.3f ns",
                     n, event_number[e], start, frame_at[e][n]));
  endfunction

  // OUTPUT LINKS
  for (genvar s = 0; s < 4; s++) begin : rx
    initial begin : deserializer
      static real  last_edge = -100.0;
      static int   bit_count = 0;
      static bit   aligned = 0;
      static int   wrong_phase = 0;
      static real  record_start = 0.0;
      static real  seed_start = 0.0;
      static int   record_length = 0;
      real  edge_time, symbol_start, rise_time[2];
      logic level;
      logic [2:0][3:0] nibble;
      logic [11:0] symbol;
      int   record[$];

      forever begin
        @(out_clk[s]);
        edge_time = $realtime;
        level = out_clk[s];
        clock_edges[s]++;
        if (edge_time - last_edge > CLOCK_GAP) begin
          if (record.size() > 0) broken_record(s, record_start, "forwarded clock stopped in a record");
          record.delete();
          aligned = 0;
          bit_count = 0;
        end
        last_edge = edge_time;
        if (level) begin
          rise_time[1] = rise_time[0];
          rise_time[0] = edge_time;
        end
        #(SAMPLE_DELAY);
        for (int i = 0; i < 3; i++) nibble[i] = {nibble[i][2:0], out_data[s][i]};
        bit_count++;
        if (!aligned) begin
          if (!level && {nibble[2], nibble[1], nibble[0]} == IDLE_SYMBOL && bit_count >= 4) begin
            aligned = 1;
            bit_count = 0;
            wrong_phase = 0;
          end
          continue;
        end
        if (bit_count < 4) continue;
        bit_count = 0;
        symbol = {nibble[2], nibble[1], nibble[0]};
        symbol_start = rise_time[1];

        if (record.size() == 0) begin
          if (symbol == IDLE_SYMBOL) begin
            idle_symbols[s]++;
            wrong_phase = 0;
            continue;
          end
          if (symbol == 12'hCCC) wrong_phase++;
          if (wrong_phase >= 4) begin
            fail($sformatf("out%0d: idle seen on the wrong 240 MHz phase, realigning", s));
            realigns++;
            bit_count = 2;
            wrong_phase = 0;
            continue;
          end
          if (symbol == 12'hCCC) continue;
          record_start = symbol_start;
          record_length = 16;
        end
        if (record.size() == HEADER_SYMBOLS) seed_start = symbol_start;
        record.push_back(int'(symbol));
        if (record.size() == 8) begin
          logic [95:0] header;
          for (int k = 0; k < 8; k++) header[95 - 12 * k -: 12] = record[k][11:0];
          if (header[95:64] != SYNC_RECORD) begin
            broken_record(s, record_start, $sformatf("bad record sync word %08h", header[95:64]));
            record.delete();
            continue;
          end
          record_length = 16 + 10 * int'(header[31:24]);
        end
        if (record.size() == record_length) begin
          check_record(s, record, record_start, seed_start);
          record.delete();
        end
      end
    end
  end

  // RECORD CHECKS
  function automatic logic [31:0] record_crc(ref int symbols[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    int total = 12 * symbols.size();
    for (int g = 32; g < total - 32; g++) begin
      logic data_bit = symbols[g / 12][11 - g % 12];
      crc = (crc[31] ^ data_bit) ? ({crc[30:0], 1'b0} ^ CRC_POLY) : {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // Seeds are 120 bits, so trailer words are located from the end of the record
  function automatic logic [31:0] record_word(ref int symbols[$], input int offset);
    logic [31:0] word = '0;
    for (int g = offset; g < offset + 32; g++) word = {word[30:0], symbols[g / 12][11 - g % 12]};
    return word;
  endfunction

  function automatic bit is_lead_in(real t);
    return t < slot_time[0] + latency_min;
  endfunction

  function automatic void broken_record(int s, real start, string message);
    records_broken++;
    if (is_lead_in(start)) return;
    if (latency >= 0.0 && relaxed_at(start - latency - MARK_DELAY)) begin
      $display("%0.3f ns note out%0d: %s (tolerated in a disturbed slot)", $realtime, s, message);
      return;
    end
    fail($sformatf("out%0d: %s, record started at %0.3f ns", s, message, start));
  endfunction

  function automatic void check_record(int s, ref int symbols[$], input real start, input real seed_start);
    int   n = symbols.size();
    logic [31:0] header1 = record_word(symbols, 32);
    logic [31:0] header2 = record_word(symbols, 64);
    int   number = int'(header1[31:8]);
    int   flags = int'(header1[5:0]);
    int   seeds = int'(header2[31:24]);
    logic [31:0] trailer0 = record_word(symbols, 12 * n - 96);
    logic [31:0] crc_sent = record_word(symbols, 12 * n - 32);
    logic [31:0] crc = record_crc(symbols);
    real  launch, delta, seed_delta;
    bit   relaxed;
    int   expected[$];
    string reason;
    string where = $sformatf("out%0d event %0d", s, number);

    if (!slot_of_event.exists(number)) begin
      if (is_lead_in(start)) begin
        records_lead_in++;
        return;
      end
      // The flywheel runs on after the last mark and sends flagged empty records for those slots
      if (number > event_number[event_number.size() - 1] && !more_events_coming() && seeds == 0 &&
          flags == ((1 << FLAG_EMPTY) | (1 << FLAG_NO_MARK))) begin
        records_trailing++;
        return;
      end
      fail($sformatf("%s: record for an event that was never sent (flags %02h, start %0.3f ns)",
                     where, flags, start));
      return;
    end

    // Latency of the record start and of the first seed symbol, from the mark's launch
    relaxed = relaxed_at(slot_of_event[number]);
    launch = slot_of_event[number] + MARK_DELAY;
    delta = start - launch;
    if (relaxed && latency >= 0.0 && (delta > latency + latency_tolerance || delta < latency - latency_tolerance)) begin
      launch = alternative_slot[number] + MARK_DELAY;
      delta = start - launch;
    end
    if (latency < 0.0) begin
      latency = delta;
      $display("tb_top: record start %0.3f ns (%0.2f core cycles) after the mark from %s", delta,
               delta / CORE_PERIOD, where);
      if (delta < latency_min || delta > latency_max)
        fail($sformatf("%s: record start latency %0.3f ns outside %0.3f to %0.3f ns", where, delta,
                       latency_min, latency_max));
    end else if (delta > latency + latency_tolerance || delta < latency - latency_tolerance) begin
      fail($sformatf("%s: record start latency %0.3f ns differs from %0.3f ns", where, delta, latency));
    end
    if (seeds > 0) begin
      seed_delta = seed_start - launch;
      if (seed_latency < 0.0) begin
        seed_latency = seed_delta;
        $display("tb_top: first seed symbol %0.3f ns (%0.2f core cycles) after the mark from %s", seed_delta,
                 seed_delta / CORE_PERIOD, where);
      end else if (seed_delta > seed_latency + latency_tolerance || seed_delta < seed_latency - latency_tolerance) begin
        fail($sformatf("%s: first seed symbol latency %0.3f ns differs from %0.3f ns", where, seed_delta,
                       seed_latency));
      end
      if (seed_delta > latency + HEADER_SYMBOLS * CORE_PERIOD + latency_tolerance)
        fail($sformatf("%s: first seed symbol latency %0.3f ns is later than the record start %0.3f ns and %0d header symbols",
                       where, seed_delta, latency, HEADER_SYMBOLS));
      if (seed_delta > latency_limit)
        fail($sformatf("%s: first seed symbol latency %0.3f ns is over the specification's %0.0f ns",
                       where, seed_delta, latency_limit));
    end

    // Structure
    if (header1[7:6] != 2'(s)) fail($sformatf("%s: sector field %0d", where, header1[7:6]));
    if (trailer0 != END_RECORD) fail($sformatf("%s: trailer sync word %08h", where, trailer0));
    if (crc != crc_sent) fail($sformatf("%s: CRC %08h, computed %08h", where, crc_sent, crc));
    if (number <= last_event[s])
      fail($sformatf("%s: event number does not advance (previous %0d)", where, last_event[s]));
    last_event[s] = number;
    seen[s][number] = 1;
    if (flags & ~(1 << FLAG_RESYNC)) records_flagged++;
    if (flags & (1 << FLAG_TRUNCATED)) records_truncated++;

    foreach (flagged_event[i])
      if (flagged_sector[i] == s && flagged_event[i] == number &&
          ((flags & flagged_mask[i]) != flagged_mask[i] || seeds != 0))
        fail($sformatf("%s: flags %02h seeds %0d, expected an empty record with flags %02h",
                       where, flags, seeds, flagged_mask[i]));

    // Contents
    if (!record_text[s].exists(number)) begin
      fail($sformatf("%s: no expected record in the case", where));
      return;
    end
    parse_symbols(record_text[s][number], expected);
    record_text[s].delete(number);
    if (expected.size() == 0) begin
      if (relaxed && flags != 0) records_tolerated++;
      else fail($sformatf("%s: record sent where none is expected (flags %02h)", where, flags));
      return;
    end
    if (expected == symbols) begin
      records_exact++;
      exact[s][number] = 1;
      return;
    end
    if (cut_text[s].exists(number)) begin
      if (cut_of_model(s, number, expected, symbols, reason)) begin
        records_cut++;
        exact[s][number] = 1;
        $display("tb_top: %s: cut record accepted: %s", where, reason);
      end else begin
        fail($sformatf("%s: not a cut of the model's record: %s", where, reason));
        describe_difference(where, expected, symbols);
      end
      return;
    end
    if (relaxed && (flags != 0) && seeds == 0) begin
      records_tolerated++;
      return;
    end
    if (relaxed && same_but_resync(expected, symbols)) begin
      records_tolerated++;
      return;
    end
    for (int k = 0; k < n || k < expected.size(); k++) begin
      if (k >= n || k >= expected.size() || expected[k] != symbols[k]) begin
        fail($sformatf("%s: symbol %0d of %0d is %03h, expected %03h of %0d (header %08h %08h)",
                       where, k, n, (k < n) ? symbols[k] : 0, (k < expected.size()) ? expected[k] : 0,
                       expected.size(), header1, header2));
        describe_difference(where, expected, symbols);
        break;
      end
    end
  endfunction

  // Seed counts, counters and the first differing seed, for the log of a mismatch
  function automatic void describe_difference(string where, ref int expected[$], ref int symbols[$]);
    int   seeds = int'(record_word(symbols, 64) >> 24);
    int   model_seeds = int'(record_word(expected, 64) >> 24);
    logic [31:0] counters = record_word(symbols, 12 * symbols.size() - 64);
    logic [31:0] model_counters = record_word(expected, 12 * expected.size() - 64);
    int   first = -1;
    for (int i = 0; i < seeds && i < model_seeds && first < 0; i++)
      for (int k = 0; k < SEED_SYMBOLS; k++)
        if (symbols[HEADER_SYMBOLS + SEED_SYMBOLS * i + k] != expected[HEADER_SYMBOLS + SEED_SYMBOLS * i + k]) first = i;
    if (first < 0 && seeds != model_seeds) first = (seeds < model_seeds) ? seeds : model_seeds;
    $display("%0.3f ns NOTE %s: %0d seeds against the model's %0d, counters %08h against %08h (seeds_over, l2_unsearched, row_overflow, l2_overflow), first differing seed %0d",
             $realtime, where, seeds, model_seeds, counters, model_counters, first);
    if (first >= 0 && first < model_seeds) begin
      $write("%0.3f ns NOTE %s: model seed %0d", $realtime, where, first);
      for (int k = 0; k < SEED_SYMBOLS; k++) $write(" %03h", expected[HEADER_SYMBOLS + SEED_SYMBOLS * first + k]);
      $display("");
    end
    if (first >= 0 && first < seeds) begin
      $write("%0.3f ns NOTE %s: sent seed %0d", $realtime, where, first);
      for (int k = 0; k < SEED_SYMBOLS; k++) $write(" %03h", symbols[HEADER_SYMBOLS + SEED_SYMBOLS * first + k]);
      $display("");
    end
    $write("%0.3f ns NOTE %s: record sent", $realtime, where);
    foreach (symbols[k]) $write(" %03h", symbols[k]);
    $display("");
  endfunction

  function automatic void parse_decimals(string text, ref int values[$]);
    int value = 0;
    bit in_number = 0;
    values.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte c = (i < text.len()) ? text[i] : " ";
      if (c >= "0" && c <= "9") begin
        value = value * 10 + (int'(c) - "0");
        in_number = 1;
      end else begin
        if (in_number) values.push_back(value);
        value = 0;
        in_number = 0;
      end
    end
  endfunction

  // A record cut short by the forced stop. It is accepted when, against the model's record:
  //  - the header is the same but for the truncated flag, which must be set,
  //  - row_overflow and l2_overflow are equal,
  //  - l2_unsearched is at least the model's and at least 1, and at most the list length,
  //  - the seeds built (sent plus seeds_over) lie between the model's count after the finished hits
  //    and its count after the next hit, which the stop may have cut part-way,
  //  - the sent seeds are exactly the first seeds of the model's record, in order, and seeds_over is
  //    what the 64-seed limit leaves of the seeds built.
  function automatic bit cut_of_model(int s, int number, ref int expected[$], ref int symbols[$],
                                      output string reason);
    int   values[$];
    int   listed, finished, built, model_seeds, sent;
    logic [31:0] model_header = record_word(expected, 32);
    logic [31:0] header = record_word(symbols, 32);
    logic [31:0] model_counters = record_word(expected, 12 * expected.size() - 64);
    logic [31:0] counters = record_word(symbols, 12 * symbols.size() - 64);
    int   unsearched = int'(counters[23:16]);
    int   model_unsearched = int'(model_counters[23:16]);

    parse_decimals(cut_text[s][number], values);
    // "cut <sector> <event> <listed> <count after 0 hits> ..."
    if (values.size() < 4 || values[2] + 4 != values.size()) begin
      reason = "unparsed cut line in the schedule";
      return 0;
    end
    listed = values[2];
    sent = int'(record_word(symbols, 64) >> 24);
    model_seeds = int'(record_word(expected, 64) >> 24);
    if (header != (model_header | (1 << FLAG_TRUNCATED))) begin
      reason = $sformatf("header %08h, the model's with the truncated flag is %08h", header,
                         model_header | (1 << FLAG_TRUNCATED));
      return 0;
    end
    if (counters[15:0] != model_counters[15:0]) begin
      reason = $sformatf("row and layer-2 overflow %04h, the model's %04h", counters[15:0], model_counters[15:0]);
      return 0;
    end
    if (unsearched < model_unsearched || unsearched < 1 || unsearched > listed) begin
      reason = $sformatf("l2_unsearched %0d with the model's %0d of %0d listed", unsearched, model_unsearched,
                         listed);
      return 0;
    end
    finished = listed - unsearched;
    built = sent + int'(counters[31:24]);
    if (built < values[3 + finished] || built > values[3 + finished + 1]) begin
      reason = $sformatf("%0d seeds built after %0d finished hits, the model has %0d to %0d", built, finished,
                         values[3 + finished], values[3 + finished + 1]);
      return 0;
    end
    if (sent != ((built < MAX_SEEDS) ? built : MAX_SEEDS) || sent > model_seeds) begin
      reason = $sformatf("%0d seeds sent of %0d built, the model sends %0d", sent, built, model_seeds);
      return 0;
    end
    if (symbols.size() != 2 * HEADER_SYMBOLS + SEED_SYMBOLS * sent) begin
      reason = $sformatf("%0d symbols for %0d seeds", symbols.size(), sent);
      return 0;
    end
    for (int k = HEADER_SYMBOLS; k < HEADER_SYMBOLS + SEED_SYMBOLS * sent; k++)
      if (symbols[k] != expected[k]) begin
        reason = $sformatf("seed %0d differs from the model's seed %0d (symbol %0d is %03h, expected %03h)",
                           (k - HEADER_SYMBOLS) / SEED_SYMBOLS, (k - HEADER_SYMBOLS) / SEED_SYMBOLS, k,
                           symbols[k], expected[k]);
        return 0;
      end
    reason = $sformatf("%0d of the model's %0d seeds, %0d of %0d listed hits finished", sent, model_seeds,
                       finished, listed);
    return 1;
  endfunction

  // A resynchronised slot may carry flag bit 5 that the model does not predict
  function automatic bit same_but_resync(ref int expected[$], ref int symbols[$]);
    int n = symbols.size();
    logic [31:0] word;
    if (expected.size() != n) return 0;
    for (int k = 0; k < n - 3; k++)
      if (k != 4 && expected[k] != symbols[k]) return 0;
    if (record_word(symbols, 12 * n - 64) != record_word(expected, 12 * n - 64)) return 0;
    word = record_word(symbols, 32) ^ record_word(expected, 32);
    return word == 32'h20;
  endfunction

  // STATUS LIGHTS
  // The LEDs show the core flags through two flops and their own register, up to 24 ns late
  real core_locks[$];
  real links_up_changes[$];
  bit  links_up_levels[$];

`ifndef ECHO_BOARD
  initial begin : core_lock_led
    #0.005;
    forever begin
      @(posedge led[0]);
      core_locks.push_back($realtime);
    end
  end

  initial begin : links_up_led
    #0.005;
    forever begin
      @(led[2]);
      links_up_changes.push_back($realtime);
      links_up_levels.push_back(led[2] === 1'b1);
    end
  end
`endif

  function automatic void report_links_up(string window, real ended, real limit);
    string changes = "";
    string level;
    foreach (links_up_changes[k])
      if (links_up_changes[k] >= ended && links_up_changes[k] < limit) begin
        level = links_up_levels[k] ? "on" : "off";
        changes = {changes, $sformatf(" %s at %0.3f", level, (links_up_changes[k] - ended) / 1000.0)};
      end
    if (changes != "")
      $display("tb_top: %s: LED 2 (every link up) went%s us after the disturbance ended", window, changes);
    else if (limit >= end_time)
      $display("tb_top: %s: LED 2 (every link up) stayed %s after the disturbance ended", window,
               (links_up_levels.size() > 0 && links_up_levels[$]) ? "on" : "off");
  endfunction

  // Recovery is the first slot of a disturbance window from which every sector is exact to the end.
  // A window that names the end of its disturbance must recover from a slot whose mark lies within
  // the window's allowance of that end, or of the core PLL lock at LED 0 when the reference returned
  // then. A recovery that the slots cannot place within the allowance fails, so the cases put a mark
  // just inside it. Slots after the window are checked record by record in any case.
  function automatic void report_recovery(int w);
    real recovered = -1.0;
    real ended = disturbance_end[w];
    real allowance = relaxed_end[w] - ended;
    real locked = -1.0;
    string window = $sformatf("window %0.0f to %0.0f ns", relaxed_start[w], relaxed_end[w]);
    string since;
    foreach (event_number[e]) begin
      bit all_exact = 1;
      if (slot_time[e] < relaxed_start[w]) continue;
      for (int s = 0; s < 4; s++) all_exact &= exact[s].exists(event_number[e]);
      if (!all_exact) recovered = -1.0;
      else if (recovered < 0.0) recovered = slot_time[e];
    end

    if (ended < 0.0) begin
      if (recovered < 0.0)
        $display("tb_top: %s: records never exact again", window);
      else
        $display("tb_top: %s: exact in every sector from the slot at %0.0f ns", window, recovered);
      return;
    end

    foreach (segment_start[i])
      if (i > 0 && segment_start[i] == ended)
        foreach (core_locks[k])
          if (locked < 0.0 && core_locks[k] >= ended) locked = core_locks[k];
    if (recovered < 0.0) begin
      errors++;
      $display("ERROR %s: records never exact again after the disturbance ended at %0.0f ns", window, ended);
      report_links_up(window, ended, end_time);
      return;
    end
    since = $sformatf("%0.3f us after the disturbance ended at %0.0f ns", (recovered - ended) / 1000.0, ended);
    if (locked >= 0.0)
      since = {since, $sformatf(" and %0.3f us after the core PLL lock at LED 0 (%0.0f ns)",
                                (recovered - locked) / 1000.0, locked)};
    $display("tb_top: %s: exact in every sector from the slot at %0.0f ns, %s", window, recovered, since);
    report_links_up(window, ended, recovered);
    if (recovered > ((locked >= 0.0) ? locked : ended) + allowance) begin
      errors++;
      $display("ERROR %s: first exact slot at %0.0f ns, %s, over the allowance of %0.0f us", window, recovered,
               since, allowance / 1000.0);
    end
  endfunction

  // END OF RUN
  function automatic void summary();
    int missing = 0;
    real expected_latency = (latency >= 0.0) ? latency : latency_max;
    foreach (event_number[e]) begin
      int number = event_number[e];
      if (slot_time[e] + expected_latency + 2000.0 > end_time) continue;
      for (int s = 0; s < 4; s++) begin
        bit required = 0;
        if (record_due[s].exists(number) && record_due[s][number]) required = !relaxed_at(slot_time[e]);
        foreach (flagged_event[i]) if (flagged_sector[i] == s && flagged_event[i] == number) required = 1;
        if (required && !seen[s].exists(number)) begin
          missing++;
          errors++;
          $display("ERROR out%0d event %0d: no record received", s, number);
        end
      end
    end
    if (latency < 0.0) begin
      errors++;
      $display("ERROR no record received at all");
    end
    for (int s = 0; s < 4; s++)
      $display("tb_top: out%0d saw %0d clock edges and %0d idle symbols", s, clock_edges[s], idle_symbols[s]);
    if (jitter_span > 0.0) report_jitter();
    foreach (eye_check_time[c])
      if (c >= eye_checks_run) begin
        errors++;
        $display("ERROR eye check at %0.3f ns did not run (run ends at %0.3f ns)", eye_check_time[c], end_time);
      end
    foreach (sweep_checks[c]) begin
      int n = sweep_checks[c].link;
      if (c >= sweep_checks_run) begin
        errors++;
        $display("ERROR sweep check at %0.3f ns did not run (run ends at %0.3f ns)", sweep_checks[c].at, end_time);
      end else
        $display("tb_top: sweep check: link %0d lanes last at tap 0 at %0.3f, %0.3f and %0.3f ns", n,
                 tap_loaded[3 * n], tap_loaded[3 * n + 1], tap_loaded[3 * n + 2]);
    end
    foreach (relaxed_start[w]) report_recovery(w);
    $display("tb_top: %0d frames sent on the six links", frames_sent.sum());
    $display("tb_top: %0d records flagged, %0d of them truncated, %0d cut records accepted", records_flagged,
             records_truncated, records_cut);
    $display("tb_top: %s: %0d exact, %0d cut, %0d tolerated, %0d lead-in, %0d after the last mark, %0d broken, %0d missing records, record start %0.3f ns, first seed %0.3f ns",
             case_name, records_exact, records_cut, records_tolerated, records_lead_in, records_trailing,
             records_broken, missing, latency, seed_latency);
  endfunction

  initial begin : finish
    #0.005;
    wait_until(end_time);
    summary();
    if (errors > 0) $fatal(1, "tb_top: %s FAILED with %0d errors", case_name, errors);
    $display("tb_top: %s PASSED", case_name);
    $finish;
  end

endmodule
