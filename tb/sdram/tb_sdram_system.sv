`timescale 1ns/1ps
// Spy and replay testbench: link frames and records in the core domain, host access in the system domain.
module tb_sdram_system;
  import tsf_pkg::*;
  import sdram_pkg::*;

  localparam logic [22:0] RING = 23'h4000;        // small ring, so that it wraps in a short run
  localparam int INIT = 1000;                     // shortened power-up wait
  localparam int MAX_WORDS = 700;

  string scenario;
  int    failures = 0;
  int    seed = 1;

  task automatic fail(input string what);
    failures++;
    if (failures <= 30) $display("FAIL at %0.1f ns: %s", $realtime, what);
  endtask

  // CLOCKS AND RESETS
  logic clk_sys = 0, clk_core = 0, clk_sdram;
  bit   core_clock_on = 1;
  logic rst_sys = 1;

  always #4 clk_sys = !clk_sys;
  always @(clk_sys) clk_sdram <= #2.4 clk_sys;
  always #4.1667 clk_core = core_clock_on ? !clk_core : 1'b0;

  // Core reset as the clock unit makes it: held while the reference is lost, released 64 system
  // cycles later on the core clock
  bit   reference_lost = 0;
  logic rst_core, core_up;
  int   settle = 0;
  logic core_release = 0;

  always @(posedge clk_sys)
    if (reference_lost) begin
      settle <= 0;
      core_release <= 0;
    end else if (settle == 64)
      core_release <= 1;
    else
      settle <= settle + 1;

  reset_sync u_rst_core (.clk(clk_core), .rst_in(!core_release), .rst_out(rst_core));
  sync2 u_core_up (.clk(clk_sys), .rst(1'b0), .d(!rst_core), .q(core_up));

  // FLYWHEEL STAND-IN
  // The first slot after a reset carries a candidate number and resync. A relock leaves one slot
  // without slots and then locks without a number: the first slot starts on the counted number, and
  // the header of its frames sets header_number in cycle HEADER_CYCLE, as the flywheel does.
  localparam int HEADER_CYCLE = 30;
  event_ctrl_t ev;
  logic        replay_mode, empty_slot, replay_slot;
  int          slot_timer = 0;
  logic [23:0] next_event = 24'h000100;
  int          slots = 0;
  bit          relock = 0, relock_gap = 0, first_slot = 1, number_pending = 0;
  logic [23:0] header_number;

  always @(posedge clk_core)
    if (rst_core) begin
      ev <= '0;
      slot_timer <= -300;
      first_slot <= 1;
      number_pending <= 0;
    end else begin
      ev.start <= 1'b0;
      if (slot_timer == EVENT_CYCLES - 1 || slot_timer == -1) begin
        slot_timer <= 0;
        ev.cycle <= '0;
        if (relock) begin
          relock <= 0;
          relock_gap <= 1;
          ev.active <= 1'b0;
        end else begin
          ev.start <= 1'b1;
          ev.active <= 1'b1;
          ev.event_number <= next_event;
          ev.replay <= replay_mode;
          ev.resync <= first_slot;
          first_slot <= 0;
          number_pending <= relock_gap;
          relock_gap <= 0;
          next_event <= next_event + 1'b1;
          slots <= slots + 1;
        end
      end else begin
        slot_timer <= slot_timer + 1;
        if (ev.cycle != '1) ev.cycle <= ev.cycle + 1'b1;
        if (number_pending && ev.cycle == 11'(HEADER_CYCLE)) begin
          ev.event_number <= header_number;
          ev.resync <= 1'b1;
          next_event <= header_number + 1'b1;
          number_pending <= 0;
        end
      end
    end

  // LINK FRAMES
  // Each link sends one frame a slot, three words per eight cycles from cycle 20, unless the
  // scenario asks for one word a cycle. A frame is the start entry, the count word with both
  // flags, the hit words (the first half layer 1 or 3, the rest layer 2) and the end entry, as the
  // parser hands them on.
  int          hits [NLINK];
  int          fast_links = 0;
  logic [NLINK-1:0]         live_valid, live_ready, live_frame_end;
  frame_entry_t [NLINK-1:0] live_entry;
  logic [NLINK-1:0]         link_valid, link_ready, link_frame_end;
  frame_entry_t [NLINK-1:0] link_entry;
  int          sent [NLINK];
  int          credit [NLINK];

  always @(posedge clk_core)
    for (int n = 0; n < NLINK; n++) begin
      if (rst_core) begin
        live_valid[n] <= 1'b0;
        sent[n] <= 0;
        credit[n] <= 0;
      end else begin
        if (ev.start) begin
          sent[n] <= 0;
          credit[n] <= 0;
          live_valid[n] <= 1'b0;
        end else if (live_valid[n] && live_ready[n]) begin
          live_valid[n] <= 1'b0;
        end
        live_frame_end[n] <= 1'b0;
        if (ev.active && ev.cycle >= 20 && sent[n] < hits[n] + 3 && (!live_valid[n] || live_ready[n]) && !ev.start) begin
          credit[n] <= credit[n] + (fast_links ? 8 : 3);
          if (credit[n] >= 8) begin
            credit[n] <= credit[n] - 8 + (fast_links ? 8 : 3);
            live_valid[n] <= 1'b1;
            sent[n] <= sent[n] + 1;
            if (sent[n] == 0)
              live_entry[n] <= {1'b1, 1'b0, number_pending ? header_number : ev.event_number, 4'(n), 4'h0};
            else if (sent[n] == 1)
              live_entry[n] <= {1'b1, 1'b1, 16'(hits[n] / 2), 16'(hits[n] - hits[n] / 2)};
            else if (sent[n] == hits[n] + 2) begin
              live_entry[n] <= {1'b0, 1'b1, 16'(hits[n]), 15'h0, 1'b1};
              live_frame_end[n] <= 1'b1;
            end else
              live_entry[n] <= {2'b00, hit_word(sent[n] - 2 < hits[n] / 2)};
          end
        end
      end
    end

  function automatic logic [31:0] hit_word(input bit section13);
    logic [31:0] word;
    word = $urandom;
    word[31:30] = section13 ? (word[31] ? 2'd3 : 2'd1) : 2'd2;
    return word;
  endfunction

  always @(posedge clk_core) link_ready <= ($urandom % 16 != 0) ? '1 : '0;

  // EXPECTED SPY CONTENTS
  // What the link side took in each spied slot, and the record symbols of each sector, by event
  logic [31:0] expect_words [64][SPY_SOURCES][MAX_WORDS];
  int          expect_count [64][SPY_SOURCES];
  bit          expect_open [NLINK];
  logic [23:0] spied_event;
  int          spied_cycle = 100000;

  // RECORD SYMBOLS
  int          seeds [NSECTOR];
  logic [NSECTOR-1:0][11:0] record_symbol;
  logic [11:0] record_buffer [NSECTOR][700];
  int          record_length [NSECTOR];
  int          record_position [NSECTOR];

  task automatic build_record(input int s, input logic [23:0] number, input int count);
    logic [95:0] block;
    int p;
    p = 0;
    block = {SYNC_RECORD, number, 2'(s), 6'h00, 8'(count), 24'h0};
    for (int i = 0; i < 8; i++) begin record_buffer[s][p] = block[95 - 12 * i -: 12]; p++; end
    for (int i = 0; i < 10 * count; i++) begin record_buffer[s][p] = 12'($urandom); p++; end
    block = {END_RECORD, $urandom, $urandom};
    for (int i = 0; i < 8; i++) begin record_buffer[s][p] = block[95 - 12 * i -: 12]; p++; end
    record_length[s] = p;
    record_position[s] = 0;
    if (number == spied_event) begin
      for (int i = 0; i < p; i++) expect_words[number[8:3]][NLINK + s][i] = {20'h0, record_buffer[s][i]};
      expect_count[number[8:3]][NLINK + s] = p;
    end
  endtask

  always @(posedge clk_core)
    for (int s = 0; s < NSECTOR; s++) begin
      if (rst_core) begin
        record_symbol[s] <= IDLE_SYMBOL;
        record_position[s] = 1000;
      end else begin
        if (ev.active && ev.cycle == 11'(LATENCY) && !ev.start)
          build_record(s, ev.event_number, seeds[s]);
        if (record_position[s] < record_length[s]) begin
          record_symbol[s] <= record_buffer[s][record_position[s]];
          record_position[s] = record_position[s] + 1;
        end else
          record_symbol[s] <= IDLE_SYMBOL;
      end
    end

  // EXPECTED LINK CONTENTS
  // What the link side took in each slot up to the deadline, kept as a spied event's once the
  // slot's number is final
  logic [31:0] slot_words [NLINK][MAX_WORDS];
  int          slot_taken_count [NLINK];

  bit committed = 0;

  task automatic commit_expectation();
    spied_event = ev.event_number;
    committed = 1;
    for (int src = 0; src < SPY_SOURCES; src++) expect_count[spied_event[8:3]][src] = 0;
    for (int n = 0; n < NLINK; n++) begin
      for (int k = 0; k < slot_taken_count[n]; k++) expect_words[spied_event[8:3]][n][k] = slot_words[n][k];
      expect_count[spied_event[8:3]][n] = slot_taken_count[n];
    end
  endtask

  // A slot cut by a core reset keeps what was taken up to the reset
  always @(posedge clk_core)
    if (rst_core) begin
      if (!committed && spied_cycle <= INPUT_DEADLINE && ev.active && ev.event_number[2:0] == 0)
        commit_expectation();
    end else begin
      if (ev.start) begin
        committed = 0;
        spied_cycle = 0;
        for (int n = 0; n < NLINK; n++) begin
          slot_taken_count[n] = 0;
          expect_open[n] = 0;
        end
      end else
        spied_cycle++;
      for (int n = 0; n < NLINK; n++)
        if (link_valid[n] && link_ready[n] && spied_cycle <= INPUT_DEADLINE && !(link_entry[n].start && link_entry[n].stop)) begin
          if (link_entry[n].start && slot_taken_count[n] == 0) expect_open[n] = 1;
          if (expect_open[n] && slot_taken_count[n] < MAX_WORDS) begin
            slot_words[n][slot_taken_count[n]] = link_entry[n].word;
            slot_taken_count[n]++;
            if (link_entry[n].stop) expect_open[n] = 0;
          end
        end
      if (spied_cycle == INPUT_DEADLINE + 1 && ev.active && ev.event_number[2:0] == 0)
        commit_expectation();
    end

  // DEVICE UNDER TEST
  logic        reg_valid = 0, reg_write, reg_ready, reg_error;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        bulk_cmd_valid = 0, bulk_cmd_ready, bulk_cmd_write, bulk_verdict_valid;
  logic [22:0] bulk_cmd_address;
  logic [8:0]  bulk_cmd_count;
  logic [7:0]  bulk_verdict_status;
  logic        bulk_wdata_valid = 0, bulk_wdata_ready, bulk_rdata_valid, bulk_rdata_ready = 0;
  logic [31:0] bulk_wdata, bulk_rdata;
  logic        spy_frozen, replay_active;
  logic [15:0] spy_overruns;

  wire         pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire  [1:0]  pin_ba;
  wire  [12:0] pin_a;
  wire  [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  sdram_system #(.INIT_WAIT(INIT), .RING_WORDS(RING)) u_dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .core_up(core_up),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .bulk_cmd_valid(bulk_cmd_valid), .bulk_cmd_ready(bulk_cmd_ready), .bulk_cmd_write(bulk_cmd_write),
    .bulk_cmd_address(bulk_cmd_address), .bulk_cmd_count(bulk_cmd_count),
    .bulk_verdict_valid(bulk_verdict_valid), .bulk_verdict_status(bulk_verdict_status),
    .bulk_wdata_valid(bulk_wdata_valid), .bulk_wdata_ready(bulk_wdata_ready), .bulk_wdata(bulk_wdata),
    .bulk_rdata_valid(bulk_rdata_valid), .bulk_rdata_ready(bulk_rdata_ready), .bulk_rdata(bulk_rdata),
    .spy_frozen(spy_frozen), .replay_active(replay_active),
    .clk_core(clk_core), .rst_core(rst_core), .ev(ev),
    .live_valid(live_valid), .live_entry(live_entry), .live_ready(live_ready), .live_frame_end(live_frame_end),
    .link_valid(link_valid), .link_entry(link_entry), .link_ready(link_ready), .link_frame_end(link_frame_end),
    .record_symbol(record_symbol), .replay_mode(replay_mode), .empty_slot(empty_slot),
    .replay_slot(replay_slot), .spy_overruns(spy_overruns),
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
    .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in)
  );

  sdram_pads u_pads (
    .clk_sys(clk_sys), .clk_sdram(clk_sdram),
    .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a), .dqm(dqm),
    .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in),
    .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
    .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
    .sdram_dqm(pin_dqm), .sdram_dq(pin_dq)
  );

  // A due refresh waits at most for the last bank cycle and the burst in flight, 16 cycles in all,
  // so a later one means that bursts went ahead of it.
  sdram_memory #(.T_INIT(INIT * 8.0), .REFRESH_LATE((REFRESH_CYCLES + 16) * 8.0)) u_memory (
    .pin_clk(pin_clk), .pin_cke(pin_cke), .pin_cs_n(pin_cs_n), .pin_ras_n(pin_ras_n), .pin_cas_n(pin_cas_n),
    .pin_we_n(pin_we_n), .pin_ba(pin_ba), .pin_a(pin_a), .pin_dqm(pin_dqm), .pin_dq(pin_dq),
    .fpga_drives(!u_pads.dq_hold_q[0])
  );

  // HOST ACCESS
  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk_sys);
    reg_valid <= 1; reg_write <= 1; reg_addr <= address; reg_wdata <= value;
    @(posedge clk_sys);
    while (!reg_ready) @(posedge clk_sys);
    if (reg_error) fail($sformatf("register write %h returned an error", address));
    reg_valid <= 0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk_sys);
    reg_valid <= 1; reg_write <= 0; reg_addr <= address;
    @(posedge clk_sys);
    while (!reg_ready) @(posedge clk_sys);
    value = reg_rdata;
    reg_valid <= 0;
  endtask

  logic [31:0] bulk_words [256];

  task automatic bulk(input bit write, input logic [22:0] address, input int count, output logic [7:0] status);
    @(posedge clk_sys);
    bulk_cmd_valid <= 1; bulk_cmd_write <= write; bulk_cmd_address <= address; bulk_cmd_count <= 9'(count);
    @(posedge clk_sys);
    while (!bulk_cmd_ready) @(posedge clk_sys);
    bulk_cmd_valid <= 0;
    while (!bulk_verdict_valid) @(posedge clk_sys);
    status = bulk_verdict_status;
    if (status != 0) return;
    if (write)
      for (int i = 0; i < count; i++) begin
        bulk_wdata_valid <= 1; bulk_wdata <= bulk_words[i];
        @(posedge clk_sys);
        while (!bulk_wdata_ready) @(posedge clk_sys);
        bulk_wdata_valid <= 0;
      end
    else begin
      bulk_rdata_ready <= 1;
      for (int i = 0; i < count; i++) begin
        @(posedge clk_sys);
        while (!bulk_rdata_valid) @(posedge clk_sys);
        bulk_words[i] = bulk_rdata;
      end
      bulk_rdata_ready <= 0;
    end
    repeat (12) @(posedge clk_sys);
  endtask

  // RING READOUT AND CHECK
  logic [31:0] ring [0:RING - 1];
  int          checked_records = 0;
  int          truncated_seen = 0;
  int          lost_seen = 0;
  bit          allow_lost = 0;          // records may lose words to a full spy FIFO
  longint      record_words = 0;
  int          records_measured = 0;

  task automatic read_ring();
    logic [7:0] status;
    for (int base = 0; base < RING; base += 256) begin
      bulk(0, 23'(base), 256, status);
      if (status != 0) begin fail($sformatf("SPY_READ status %0d", status)); return; end
      for (int i = 0; i < 256; i++) ring[base + i] = bulk_words[i];
    end
  endtask

  function automatic int wrap(input int address);
    return address % RING;
  endfunction

  // Checks one record against what was spied, returns its length
  logic [31:0] got [SPY_SOURCES][MAX_WORDS];
  int          got_count [SPY_SOURCES];
  int          truncated_events [$];

  task automatic check_record(input int start, input bit expect_truncated, output int length);
    int chunks, position, done, group, number, counts [SPY_SOURCES], words, short_sources;
    logic [23:0] event_number;
    logic [7:0] flags;
    bit lost, cut;
    length = 0;
    if (ring[wrap(start)] !== SPY_MAGIC) begin
      fail($sformatf("no spy header at %h: %h", start, ring[wrap(start)]));
      return;
    end
    event_number = ring[wrap(start + 1)][31:8];
    flags = ring[wrap(start + 1)][7:0];
    length = ring[wrap(start + 2)];
    chunks = ring[wrap(start + 3)];
    for (int i = 0; i < SPY_SOURCES; i++) begin
      if (ring[wrap(start + 4 + i)][31:28] != 4'(i)) fail("count word without its source");
      counts[i] = ring[wrap(start + 4 + i)][15:0];
      got_count[i] = 0;
    end
    position = start + SPY_HEADER;
    done = 0;
    while (done < chunks) begin
      group = chunks - done < DIRECTORY_GROUP ? chunks - done : DIRECTORY_GROUP;
      for (int c = 0; c < group; c++) begin
        int source;
        source = (ring[wrap(position + 4 * group + c / 8)] >> (4 * (c % 8))) & 15;
        if (source >= SPY_SOURCES) begin fail("directory tag out of range"); return; end
        for (int w = 0; w < 4; w++)
          if (got_count[source] < MAX_WORDS) begin
            got[source][got_count[source]] = ring[wrap(position + 4 * c + w)];
            got_count[source]++;
          end
      end
      position += 4 * group + 4;
      done += group;
    end
    if (wrap(position) != wrap(start + length))
      fail($sformatf("record at %h: length %0d, chunks end at %0d", start, length, position - start));
    lost = flags[SPY_FLAG_OVERRUN];
    cut = flags[SPY_FLAG_TRUNCATED] && !lost;
    if (cut != expect_truncated)
      fail($sformatf("record of event %h: flags %02h", event_number, flags));
    if (lost && !flags[SPY_FLAG_TRUNCATED])
      fail($sformatf("record of event %h: words lost without the truncated flag", event_number));
    if (lost && !allow_lost)
      fail($sformatf("record of event %h lost words", event_number));
    if (flags[SPY_FLAG_TRUNCATED]) truncated_seen++;
    if (lost) lost_seen++;
    number = event_number[8:3];
    // Links carry words, sectors symbols packed eight to three words. A record that lost words
    // keeps the first words of each source, and a cut record its link words written before the
    // cut with zero sector counts.
    short_sources = 0;
    for (int i = 0; i < SPY_SOURCES; i++) begin
      words = i < NLINK ? counts[i] : 3 * ((counts[i] + 7) / 8);
      if (got_count[i] < words) fail($sformatf("event %h source %0d: %0d words in chunks for count %0d", event_number, i, got_count[i], counts[i]));
      if (!(cut && i >= NLINK))
        for (int k = words; k < got_count[i]; k++)
          if (got[i][k] !== 32'h0) begin
            fail($sformatf("event %h source %0d: padding word %0d is %h", event_number, i, k, got[i][k]));
            break;
          end
      if (cut && i >= NLINK && counts[i] != 0)
        fail($sformatf("cut record of event %h: sector %0d count %0d", event_number, i - NLINK, counts[i]));
      if (counts[i] < expect_count[number][i]) short_sources++;
      if (!cut && !lost && counts[i] != expect_count[number][i])
        fail($sformatf("event %h source %0d: count %0d, spied %0d", event_number, i, counts[i], expect_count[number][i]));
      if ((cut || lost) && counts[i] > expect_count[number][i])
        fail($sformatf("event %h source %0d: count %0d above the %0d spied", event_number, i, counts[i], expect_count[number][i]));
      for (int k = 0; k < counts[i] && k < expect_count[number][i]; k++) begin
        logic [31:0] value;
        if (i < NLINK) value = got[i][k];
        else begin
          logic [95:0] block;
          block = {got[i][3 * (k / 8)], got[i][3 * (k / 8) + 1], got[i][3 * (k / 8) + 2]};
          value = {20'h0, block[95 - 12 * (k % 8) -: 12]};
        end
        if (value !== expect_words[number][i][k]) begin
          int found;
          found = -1;
          for (int j = 0; j < expect_count[number][i]; j++) if (expect_words[number][i][j] === value) found = j;
          fail($sformatf("event %h source %0d word %0d: %h, spied %h (found at %0d)", event_number, i, k, value, expect_words[number][i][k], found));
          break;
        end
      end
    end
    if (lost && short_sources == 0)
      fail($sformatf("record of event %h: flagged words lost with every source whole", event_number));
    checked_records++;
  endtask

  // Events whose open entry the tap wrote, and those of the records found in the ring
  logic [23:0] opened [$];
  logic [23:0] ring_events [$];

  always @(posedge clk_core)
    if (u_dut.tap_write && u_dut.tap_entry.source == SOURCE_OPEN)
      opened.push_back(u_dut.tap_entry.data[31:8]);

  // Walks the ring from SPY_OLDEST to SPY_NEXT. Records must carry consecutive spied events.
  task automatic check_ring();
    logic [31:0] oldest, next, value;
    int position, length, count;
    logic [23:0] last_event;
    ring_events.delete();
    register_read(16'h0402, oldest);
    register_read(16'h0403, next);
    read_ring();
    position = oldest;
    count = 0;
    while (position != next && count < 100) begin
      logic [23:0] number;
      bit truncated;
      number = ring[wrap(position + 1)][31:8];
      truncated = 0;
      foreach (truncated_events[i]) if (truncated_events[i] == number) truncated = 1;
      check_record(position, truncated, length);
      if (length == 0) return;
      if (ring[wrap(position + 1)][SPY_FLAG_REPLAY] && !truncated) begin
        record_words += length;
        records_measured++;
      end
      if (count > 0 && number <= last_event) fail($sformatf("record of event %h after event %h", number, last_event));
      last_event = number;
      ring_events.push_back(number);
      position = wrap(position + ((length + 3) / 4) * 4);
      count++;
    end
    $display("ring from %h to %h: %0d records checked", oldest, next, count);
  endtask

  // Reference loss and return
  task automatic stop_reference();
    reference_lost = 1;
    @(posedge clk_core);
    core_clock_on = 0;
  endtask

  task automatic restore_reference();
    core_clock_on = 1;
    reference_lost = 0;
  endtask

  task automatic wait_slots(input int n);
    int target;
    target = slots + n;
    while (slots < target) @(posedge clk_core);
  endtask

  task automatic wait_spied_open();
    while (!(u_dut.u_ring.state == u_dut.u_ring.RECORD)) @(posedge clk_sys);
  endtask

  task automatic freeze_and_wait(input int limit, output int cycles);
    logic [31:0] status;
    register_write(16'h0400, 32'h1);
    cycles = 0;
    do begin
      register_read(16'h0401, status);
      cycles += 3;
    end while (!status[0] && cycles < limit);
    if (!status[0]) fail($sformatf("not frozen after %0d cycles", cycles));
  endtask

  // REPLAY EVENTS
  // Event k of the list holds, per link, a start entry, replay_hits[k] hits and an end entry.
  localparam int REPLAY_EVENTS = 3;
  logic [31:0] replay_entries [REPLAY_EVENTS][NLINK][MAX_WORDS];
  int          replay_count_of [REPLAY_EVENTS][NLINK];
  int          replay_n13 [REPLAY_EVENTS][NLINK];
  logic [31:0] replay_image [$];
  int          replay_start [REPLAY_EVENTS];

  task automatic build_replay(input int k, input int hits_per_link);
    replay_start[k] = replay_image.size();
    replay_image.push_back(REPLAY_MAGIC);
    replay_image.push_back(32'h0);
    replay_image.push_back(32'h0);
    for (int n = 0; n < NLINK; n++) begin
      int h;
      h = hits_per_link - n;
      replay_count_of[k][n] = h + 2;
      replay_n13[k][n] = h / 3;
      replay_image.push_back({4'(n), 12'h000, 16'(h + 2)});
      for (int i = 0; i < h + 2; i++) begin
        logic [31:0] word;
        if (i == 0)          word = {24'hABCDEF, 4'(n), 4'h0};
        else if (i == h + 1) word = {16'(h), 15'h0, 1'b1};
        else                 word = hit_word(i - 1 < h / 3);
        replay_entries[k][n][i] = word;
        replay_image.push_back(word);
      end
    end
    replay_image[replay_start[k] + 2] = replay_image.size() - replay_start[k];
    while (replay_image.size() % 4 != 0) replay_image.push_back(32'h0);
  endtask

  task automatic load_replay(output logic [7:0] status);
    for (int base = 0; base < replay_image.size(); base += 256) begin
      int n;
      n = replay_image.size() - base < 256 ? replay_image.size() - base : 256;
      for (int i = 0; i < n; i++) bulk_words[i] = replay_image[base + i];
      bulk(1, REPLAY_BASE + 23'(base), n, status);
      if (status != 0) return;
    end
  endtask

  // Slot log: replay flag, empty flag and what the link side took in each slot
  int          slot_count = 0;
  bit          slot_replay [4096];
  bit          slot_empty [4096];
  int          slot_taken [4096];
  logic [23:0] slot_event [4096];
  logic [31:0] taken_words [NLINK][MAX_WORDS];
  int          taken_count [NLINK];
  int          replay_checked = 0;
  int          replay_next = 0;       // list index of the next injected event
  bit          check_injection = 0;

  always @(posedge clk_core)
    if (!rst_core && ev.active) begin
      if (ev.start) begin
        if (slot_count > 0 && check_injection && slot_replay[slot_count - 1] && !slot_empty[slot_count - 1]) begin
          // The previous slot injected: compare with the next event of the list, whose count word
          // the injection puts back after the start entry
          for (int n = 0; n < NLINK; n++) begin
            if (taken_count[n] != replay_count_of[replay_next][n] + 1)
              fail($sformatf("slot %h link %0d: %0d entries injected, %0d loaded", slot_event[slot_count - 1], n, taken_count[n], replay_count_of[replay_next][n]));
            else
              for (int i = 0; i < taken_count[n]; i++) begin
                logic [31:0] want;
                int n13;
                n13 = replay_n13[replay_next][n];
                if (i == 0) want = {slot_event[slot_count - 1], replay_entries[replay_next][n][0][7:0]};
                else if (i == 1) want = {16'(n13), 16'(replay_count_of[replay_next][n] - 2 - n13)};
                else want = replay_entries[replay_next][n][i - 1];
                if (taken_words[n][i] !== want) begin
                  fail($sformatf("slot %h link %0d entry %0d: %h, loaded %h", slot_event[slot_count - 1], n, i, taken_words[n][i], want));
                  break;
                end
              end
          end
          replay_checked++;
          replay_next = (replay_next + 1) % REPLAY_EVENTS;
        end
        for (int n = 0; n < NLINK; n++) taken_count[n] = 0;
        slot_replay[slot_count] = ev.replay;
        slot_event[slot_count] = ev.event_number;
        slot_taken[slot_count] = 0;
        slot_count++;
      end else begin
        if (ev.cycle == 2) slot_empty[slot_count - 1] = empty_slot;
        for (int n = 0; n < NLINK; n++)
          if (link_valid[n] && link_ready[n]) begin
            if (taken_count[n] < MAX_WORDS) taken_words[n][taken_count[n]] = link_entry[n].word;
            taken_count[n]++;
            slot_taken[slot_count - 1]++;
          end
      end
    end

  // Every change of the replay flag leaves exactly one empty slot, which carries the new flag
  task automatic check_switches(output int switches);
    switches = 0;
    for (int i = 1; i < slot_count - 1; i++)
      if (slot_replay[i] != slot_replay[i - 1]) begin
        switches++;
        if (!slot_empty[i]) fail($sformatf("slot %h switches mode without an empty slot", slot_event[i]));
        if (slot_taken[i] != 0) fail($sformatf("switch slot %h took %0d entries", slot_event[i], slot_taken[i]));
        if (slot_replay[i + 1] == slot_replay[i] && !slot_replay[i] && slot_empty[i + 1])
          fail($sformatf("slot %h after the switch to live is empty too", slot_event[i + 1]));
        if (!slot_replay[i] && slot_taken[i + 1] == 0)
          fail($sformatf("live slot %h after the switch took nothing", slot_event[i + 1]));
      end
  endtask

  // Replay flag of the spy records of replay slots
  task automatic enable_replay(input int spacing_value, input bit loop);
    register_write(16'h0411, {9'h0, REPLAY_BASE});
    register_write(16'h0412, REPLAY_EVENTS);
    register_write(16'h0413, spacing_value);
    register_write(16'h0410, {30'h0, loop, 1'b1});
  endtask

  // SDRAM BUSY FRACTION
  longint bus_cycles = 0, data_cycles = 0, payload_words = 0;
  bit     measuring = 0;

  longint idle_cycles = 0;

  always @(posedge clk_sys)
    if (measuring) begin
      bus_cycles++;
      if (u_dut.u_ctrl.dq_oe || u_dut.u_ctrl.rd_valid) data_cycles++;
      if (u_dut.req_ready && !u_dut.req_valid) idle_cycles++;
      if (u_dut.req_valid && u_dut.req_ready) payload_words += u_dut.req_write ? $countones(u_dut.req_mask) : 4;
    end

  // A controller that lets bursts go ahead of a due refresh, for the bandwidth case. The force is
  // made again on every change, because Icarus evaluates its right-hand side only once.
  bit plant_refresh;

  always @(u_dut.u_ctrl.state, u_dut.u_ctrl.slot_timer, u_dut.u_ctrl.banks_idle, u_dut.u_ctrl.req_bank,
           u_dut.u_ctrl.req_write, u_dut.u_ctrl.turn_timer, plant_refresh)
    if (plant_refresh)
      force u_dut.u_ctrl.req_ready = u_dut.u_ctrl.state == u_dut.u_ctrl.RUN && u_dut.u_ctrl.slot_timer == 0
                                     && u_dut.u_ctrl.banks_idle[u_dut.u_ctrl.req_bank]
                                     && (!u_dut.u_ctrl.req_write || u_dut.u_ctrl.turn_timer == 0);

  // SCENARIOS
  initial begin : run
    logic [31:0] value;
    int cycles;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "spy";
    // Planted faults, each of which its scenario must catch
    if ($test$plusargs("plant_no_oldest")) force u_dut.u_ring.have_record = 1'b0;
    // The writer's kept reset is set together with core_reset, so it is forced with it. Without the
    // kept reset the states would see core_reset alone.
    if ($test$plusargs("plant_no_close")) begin
      force u_dut.u_ring.core_reset = 1'b0;
      force u_dut.u_ring.reset_seen = 1'b0;
    end
    if ($test$plusargs("plant_no_reset_seen")) force u_dut.u_ring.reset_seen = u_dut.u_ring.core_reset;
    if ($test$plusargs("plant_number_at_start")) force u_dut.u_tap.open_at_start = 1'b0;
    if ($test$plusargs("plant_no_empty")) force u_dut.u_inject.empty_slot = 1'b0;
    if ($test$plusargs("plant_busy_enable_only")) force u_dut.u_host.replay_busy = 1'b0;
    if ($test$plusargs("plant_refresh_after_bursts")) plant_refresh = 1;
    if ($test$plusargs("plant_early_freeze")) begin
      force u_dut.u_ring.landing = 4'hF;
      force u_dut.u_ring.between_records = 1'b1;
    end
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    for (int n = 0; n < NLINK; n++) hits[n] = 242;
    for (int s = 0; s < NSECTOR; s++) seeds[s] = 20 + s;

    repeat (20) @(posedge clk_sys);
    rst_sys <= 0;
    wait (u_dut.u_ctrl.ready);

    if (scenario == "spy") begin
      // Full occupancy, one event at the input allowance with 64 seeds per sector, ring wraps
      wait_slots(9);
      for (int n = 0; n < NLINK; n++) hits[n] = 264;
      for (int s = 0; s < NSECTOR; s++) seeds[s] = 64;
      wait_slots(8);
      for (int n = 0; n < NLINK; n++) hits[n] = 200 + $urandom % 64;
      for (int s = 0; s < NSECTOR; s++) seeds[s] = $urandom % 65;
      wait_slots(40);
      // Freeze while a record is being written
      wait_spied_open();
      repeat (200) @(posedge clk_sys);
      register_read(16'h0401, value);
      if (value[0]) fail("frozen inside an open record");
      freeze_and_wait(100000, cycles);
      if (u_dut.u_ring.state != u_dut.u_ring.IDLE && u_dut.u_ring.state != u_dut.u_ring.SKIP && u_dut.u_ring.state != u_dut.u_ring.TAKE)
        fail("frozen while the writer is inside a record");
      $display("frozen %0d cycles after the request", cycles);
      register_read(16'h0401, value);
      if (!value[2]) fail("ring did not wrap");
      wait_slots(17);
      register_read(16'h0406, value);
      if (value < 2) fail($sformatf("%0d spied events skipped while frozen", value));
      check_ring();
      // Release, spy again, freeze and check the new records
      register_write(16'h0400, 32'h2);
      wait_slots(20);
      freeze_and_wait(100000, cycles);
      check_ring();
      register_read(16'h0404, value);
      $display("spy records written: %0d", value);
    end

    else if (scenario == "core_reset") begin
      // Reference lost 6 us after a spied mark, with words in the spy FIFO
      wait_slots(3);
      while (!(ev.start && ev.event_number[2:0] == 0)) @(posedge clk_core);
      repeat (720) @(posedge clk_core);
      truncated_events.push_back(ev.event_number);
      stop_reference();
      repeat (100) @(posedge clk_sys);
      freeze_and_wait(2000, cycles);
      $display("frozen %0d cycles after the request with the core clock stopped", cycles);
      check_ring();
      if (truncated_seen != 1) fail($sformatf("%0d truncated records seen", truncated_seen));
      register_read(16'h0405, value);
      if (value != 1) fail($sformatf("SPY_TRUNCATED %0d", value));
      // The core returns, spying goes on with whole records
      register_write(16'h0400, 32'h2);
      restore_reference();
      wait_slots(26);
      freeze_and_wait(100000, cycles);
      check_ring();
      if (checked_records < 4) fail("too few records after the core reset");
    end

    else if (scenario == "core_reset_busy") begin
      // Reference lost while the writer waits for the controller inside a record. The core must
      // leave reset without waiting for the SDRAM, and the record opened after its return must
      // still reach the ring.
      int first_after;
      for (int n = 0; n < NLINK; n++) hits[n] = 40;
      for (int s = 0; s < NSECTOR; s++) seeds[s] = 2;
      // The arbiter stops taking requests in the cycle the writer enters a directory write with a
      // chunk still to hand over, so the writer waits outside its record state.
      wait_slots(3);
      do @(negedge clk_sys);
      while (!(u_dut.u_ring.state == u_dut.u_ring.DIRECTORY && u_dut.u_ring.req_valid));
      force u_dut.take = 1'b0;
      truncated_events.push_back(u_dut.u_ring.event_number);
      repeat (50) @(posedge clk_sys);
      stop_reference();
      repeat (1000) @(posedge clk_sys);
      restore_reference();
      cycles = 0;
      while (rst_core && cycles < 1000) begin
        @(posedge clk_sys);
        cycles++;
      end
      if (rst_core) fail("core held in reset while the SDRAM controller was busy");
      else $display("core out of reset %0d system cycles after the reference returned, controller still busy", cycles);
      first_after = opened.size();
      while (opened.size() == first_after) @(posedge clk_sys);
      repeat (2000) @(posedge clk_sys);
      if (u_dut.u_ring.state != u_dut.u_ring.DIRECTORY) fail("the writer left its directory write with the arbiter stopped");
      @(negedge clk_sys);
      release u_dut.take;
      wait_slots(20);
      freeze_and_wait(100000, cycles);
      check_ring();
      if (truncated_seen != 1) fail($sformatf("%0d truncated records seen", truncated_seen));
      for (int i = first_after; i < opened.size(); i++)
        if (ring_events.size() > 0 && opened[i] <= ring_events[ring_events.size() - 1]) begin
          bit found;
          found = 0;
          foreach (ring_events[k]) if (ring_events[k] == opened[i]) found = 1;
          if (!found) fail($sformatf("event %h, spied after the core reset, is not in the ring", opened[i]));
        end
      if (opened.size() - first_after < 2) fail("too few records after the core reset");
    end

    else if (scenario == "words_lost") begin
      // Full occupancy while the arbiter takes no burst for 24 slots, as in the controller's
      // power-up wait after a system reset. The spy FIFO fills, and the records of that time lose
      // words.
      allow_lost = 1;
      for (int n = 0; n < NLINK; n++) hits[n] = 264;
      for (int s = 0; s < NSECTOR; s++) seeds[s] = 40 + 8 * s;
      wait_slots(2);
      while (!(ev.start && ev.event_number[2:0] == 3'd6)) @(posedge clk_core);
      @(negedge clk_sys);
      force u_dut.take = 1'b0;
      wait_slots(24);
      @(negedge clk_sys);
      release u_dut.take;
      wait_slots(12);
      freeze_and_wait(100000, cycles);
      check_ring();
      if (lost_seen == 0) fail("no record lost words");
      $display("%0d records lost words, %0d spy overruns counted", lost_seen, spy_overruns);
    end

    else if (scenario == "cut_after_sectors") begin
      // Light events, the reference lost 10 to 50 cycles after the last sector record symbol of a
      // spied slot, while its record is still open in the writer
      logic [23:0] number;
      int delay;
      for (int n = 0; n < NLINK; n++) hits[n] = 30;
      for (int s = 0; s < NSECTOR; s++) seeds[s] = 8 - 2 * s;
      wait_slots(3);
      while (!(ev.start && ev.event_number[2:0] == 0)) @(posedge clk_core);
      number = ev.event_number;
      while (ev.cycle != 11'(LATENCY + 2)) @(posedge clk_core);
      while (!(record_position[0] >= record_length[0] && record_position[1] >= record_length[1]
               && record_position[2] >= record_length[2] && record_position[3] >= record_length[3])) @(posedge clk_core);
      delay = 10 + $urandom % 41;
      repeat (delay) @(posedge clk_core);
      if (u_dut.u_ring.state == u_dut.u_ring.IDLE) fail("the record was closed before the reference stopped");
      $display("reference stopped %0d cycles after the last record symbol of event %h", delay, number);
      truncated_events.push_back(number);
      stop_reference();
      repeat (2000) @(posedge clk_sys);
      restore_reference();
      wait_slots(20);
      freeze_and_wait(100000, cycles);
      check_ring();
      if (truncated_seen != 1) fail($sformatf("%0d truncated records seen", truncated_seen));
    end

    else if (scenario == "first_slot") begin
      // Two locks without a candidate number. The counted number of the first slot is replaced by
      // the spied 000200 of its header, and later the spied counted number 000208 by 000281.
      for (int n = 0; n < NLINK; n++) hits[n] = 60;
      for (int s = 0; s < NSECTOR; s++) seeds[s] = 5;
      wait_slots(3);
      while (next_event[2:0] != 3'd3) @(posedge clk_core);
      header_number = 24'h000200;
      relock = 1;
      while (next_event != 24'h000208) @(posedge clk_core);
      @(posedge clk_core);
      header_number = 24'h000281;
      relock = 1;
      while (next_event != 24'h00028A) @(posedge clk_core);
      wait_slots(2);
      freeze_and_wait(100000, cycles);
      check_ring();
      begin
        bit seen_200, seen_208, seen_288;
        seen_200 = 0;
        seen_208 = 0;
        seen_288 = 0;
        foreach (ring_events[i]) begin
          if (ring_events[i] == 24'h000200) seen_200 = 1;
          if (ring_events[i] == 24'h000208) seen_208 = 1;
          if (ring_events[i] == 24'h000288) seen_288 = 1;
        end
        if (!seen_200) fail("event 000200, numbered by its first header, not spied");
        if (seen_208) fail("event 000281 spied under its counted number 000208");
        if (!seen_288) fail("event 000288 not spied");
      end
    end

    else if (scenario == "idle_loss") begin
      // Reference lost while the writer is between records, then freeze
      wait_slots(10);
      while (!(u_dut.u_ring.state == u_dut.u_ring.IDLE && !u_dut.ring_available && u_dut.u_tap.phase == 0)) @(posedge clk_sys);
      stop_reference();
      repeat (50) @(posedge clk_sys);
      freeze_and_wait(200, cycles);
      $display("frozen %0d cycles after the request with the core clock stopped", cycles);
      check_ring();
    end

    else if (scenario == "skip_release") begin
      // Release while a skipped spied event is still arriving
      wait_slots(2);
      freeze_and_wait(100000, cycles);
      while (!(ev.start && ev.event_number[2:0] == 0)) @(posedge clk_core);
      repeat (300) @(posedge clk_core);
      register_write(16'h0400, 32'h2);
      if (u_dut.u_ring.state != u_dut.u_ring.SKIP) fail("writer not skipping the spied event after the release");
      wait_slots(18);
      freeze_and_wait(100000, cycles);
      check_ring();
      if (checked_records < 2) fail("no record after the release");
    end

    else if (scenario == "busy_freeze") begin
      // Freeze during an open record with the SDRAM held busy: frozen only after the header landed
      wait_slots(2);
      wait_spied_open();
      repeat (300) @(posedge clk_sys);
      register_write(16'h0400, 32'h1);
      // The force changes between clock edges, so no process sees it half applied
      while (u_dut.u_ring.state != u_dut.u_ring.CLOSE) @(posedge clk_sys);
      @(negedge clk_sys);
      force u_dut.u_ctrl.req_ready = 1'b0;
      repeat (300) @(posedge clk_sys);
      if (spy_frozen) fail("frozen before the closing header was written");
      @(negedge clk_sys);
      release u_dut.u_ctrl.req_ready;
      while (!spy_frozen) @(posedge clk_sys);
      if (u_dut.u_ring.req_valid) fail("frozen with a ring write pending");
      check_ring();
    end


    else if (scenario == "replay_switch" || scenario == "replay_rate") begin
      // Replay a list at the shortest spacing, with the spy running, then return to live
      logic [7:0] status;
      int switches, injected;
      bit rate;
      rate = scenario == "replay_rate";
      for (int k = 0; k < REPLAY_EVENTS; k++) build_replay(k, rate ? 242 : 100 + 50 * k);
      load_replay(status);
      if (status != 0) fail($sformatf("REPLAY_WRITE status %0d", status));
      wait_slots(3);
      check_injection = 1;
      enable_replay(rate ? 4 : 5, 1'b1);
      if (rate) begin
        measuring = 1;
        wait_slots(48);
        measuring = 0;
      end else
        wait_slots(24);
      register_read(16'h0414, value);
      if (!value[0]) fail("REPLAY_STATUS not active during replay");
      register_write(16'h0410, 32'h0);
      wait_slots(6);
      check_switches(switches);
      if (switches != 2) fail($sformatf("%0d mode switches seen, 2 expected", switches));
      register_read(16'h0415, value);
      injected = value;
      if (replay_checked < (rate ? 10 : 4)) fail($sformatf("only %0d injected events checked", replay_checked));
      $display("%0d replay events injected and checked, %0d register count", replay_checked, injected);
      if (rate) begin
        $display("SDRAM data bus busy %0.1f%% of %0d cycles, payload %0.2f Gb/s",
                 100.0 * data_cycles / bus_cycles, bus_cycles, 32.0 * payload_words / (bus_cycles * 8.0));
        if (100.0 * data_cycles / bus_cycles > 70.0) fail("SDRAM busy above 70%");
      end
      freeze_and_wait(100000, cycles);
      check_ring();
    end

    else if (scenario == "replay_busy") begin
      // Clear the enable during a fill and write the replay area at once: BUSY until idle
      logic [7:0] status;
      int busy_answers;
      for (int k = 0; k < REPLAY_EVENTS; k++) build_replay(k, 242);
      load_replay(status);
      enable_replay(4, 1'b1);
      while (u_dut.u_fill.state != u_dut.u_fill.READ) @(posedge clk_sys);
      register_write(16'h0410, 32'h0);
      busy_answers = 0;
      bulk_words[0] = 32'h12345678;
      do begin
        bulk(1, REPLAY_BASE + 23'h1000, 1, status);
        if (status == 7) busy_answers++;
        else if (status != 0) fail($sformatf("REPLAY_WRITE status %0d", status));
        if (status == 0 && u_dut.u_fill.busy) fail("REPLAY_WRITE accepted while the engine is busy");
      end while (status != 0 && busy_answers < 10000);
      if (busy_answers == 0) fail("REPLAY_WRITE never answered BUSY");
      $display("REPLAY_WRITE answered BUSY %0d times before the engine was idle", busy_answers);
    end

    else if (scenario == "replay_core_reset") begin
      // Core reset during an injection: replay injects again after the lock
      logic [7:0] status;
      int injected_before;
      for (int k = 0; k < REPLAY_EVENTS; k++) build_replay(k, 200);
      load_replay(status);
      enable_replay(4, 1'b1);
      while (!u_dut.u_inject.injecting) @(posedge clk_core);
      repeat (100) @(posedge clk_core);
      stop_reference();
      repeat (2000) @(posedge clk_sys);
      injected_before = u_dut.u_fill.injected;
      restore_reference();
      wait_slots(16);
      if (u_dut.u_fill.injected <= injected_before + 1) fail("replay did not inject again after the core reset");
      $display("%0d events injected before the reset, %0d after", injected_before, u_dut.u_fill.injected);
    end

    else if (scenario == "bandwidth") begin
      // Worst case: every spied event is a replayed one at full occupancy with 64 seeds a sector,
      // and replay runs at every fourth slot (31.25 kHz), so spy and replay fill run together.
      logic [7:0] status;
      int switches;
      real busy, occupied, payload;
      for (int k = 0; k < REPLAY_EVENTS; k++) build_replay(k, 244);
      for (int s = 0; s < NSECTOR; s++) seeds[s] = 64;
      load_replay(status);
      // The first injection must fall on a spied slot, so the enable is moved until it does
      begin : align
        int offset;
        logic [23:0] first_slot;
        offset = 6;
        for (int attempt = 0; attempt < 4; attempt++) begin
          wait_slots(2);
          while (!(ev.start && ev.event_number[2:0] == 3'(offset))) @(posedge clk_core);
          enable_replay(4, 1'b1);
          while (!u_dut.u_inject.inject_now) @(posedge clk_core);
          first_slot = ev.event_number;
          if (first_slot[1:0] == 2'b00) break;
          register_write(16'h0410, 32'h0);
          wait_slots(6);
          offset = (offset + 8 - int'(first_slot[1:0])) % 8;
        end
        if (first_slot[1:0] != 2'b00) fail("injections never fell on the spied slots");
      end
      check_injection = 1;
      replay_next = 0;
      wait_slots(4);
      measuring = 1;
      wait_slots(64);
      measuring = 0;
      busy = 100.0 * data_cycles / bus_cycles;
      occupied = 100.0 * (bus_cycles - idle_cycles) / bus_cycles;
      payload = 32.0 * payload_words / (bus_cycles * 8.0);
      $display("bandwidth: %0d cycles, data bus busy %0.1f%%, controller occupied %0.1f%%, payload %0.2f Gb/s of 4.00",
               bus_cycles, busy, occupied, payload);
      if (payload < 2.4) fail("the run did not load the SDRAM with spy and replay together");
      if (busy > 70.0) fail("SDRAM data bus busy above 70%");
      if (spy_overruns != 0) fail("spy overruns with replay running");
      register_write(16'h0410, 32'h0);
      wait_slots(4);
      freeze_and_wait(100000, cycles);
      check_ring();
      $display("bandwidth: %0d replay events checked, average spy record %0d words, ring of %0d words holds %0d such records",
               replay_checked, record_words / (records_measured > 0 ? records_measured : 1),
               RING_END, RING_END / (record_words / (records_measured > 0 ? records_measured : 1)));
    end

    else begin
      fail($sformatf("unknown scenario %s", scenario));
    end

    if (u_memory.u_model.errors != 0) fail($sformatf("%0d SDRAM timing errors", u_memory.u_model.errors));
    if (spy_overruns != 0 && !allow_lost) fail($sformatf("%0d spy overruns", spy_overruns));
    if (failures == 0) $display("PASS tb_sdram_system %s: %0d records checked", scenario, checked_records);
    else               $display("FAIL tb_sdram_system %s: %0d failures", scenario, failures);
    $finish;
  end

  initial begin
    #(30_000_000);
    fail("time-out");
    $display("FAIL tb_sdram_system %s: time-out", scenario);
    $finish;
  end

endmodule
