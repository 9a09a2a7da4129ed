// RESETS AND THE FIRST ACCESS AFTER THEM
// Receive domain: the PHY's clock stops for 8 us, and each trial starts its frame a number of edges
// after the clock is seen present again, which puts the first data-valid edge on both sides of the
// receive reset release.
task automatic host_rx_trial(input int trial, input int edges_after_present);
  int status;
  real offset;
  int retries = peer.retries;
  bit [31:0] value = 32'(trial + 1);

  rxc_forced_stop = 1;
  #(8000.0);
  rxc_forced_stop = 0;
  wait (u_top.rx_present === 1'b0 || u_top.rst_rx === 1'b1);
  @(posedge u_top.rx_present);
  repeat (edges_after_present) @(posedge peer_rxc);
  host_dv_rise = -1.0;
  peer.write_register(16'h1112, value, status);
  offset = (host_dv_rise - host_rst_rx_fall) / 8.0;
  $display("host: receive reset trial %0d, data valid %0.1f cycles after the release, status %0d, %0d retries",
           trial, offset, status, peer.retries - retries);
  if (status != peer.OK) host_fail($sformatf("receive reset trial %0d: write answered %0d", trial, status));
  if (offset > 0.5 && peer.retries != retries)
    host_fail($sformatf("receive reset trial %0d: a frame starting %0.1f cycles after the release needed a retry",
                        trial, offset));
  host_expect(16'h1112, value, '1, "receive reset trial");
endtask

// System domain: the oscillator stops in the schedule. A request is in flight when it stops, and
// the timed request leaves a number of receive edges after the system PLL locks again.
task automatic host_system_trial(input int trial, input int edges_after_lock);
  int status;
  bit found;
  real offset;
  host_words_t answer, request;
  bit [31:0] old_boot = peer.boot;
  int core_resets = host_core_reset_count;

  host_wait_until(host_osc_start[trial] - 600.0);
  peer.max_attempts = 1;
  peer.response_timeout = 3000.0;
  peer.write_register(16'h1112, 32'hA, status);
  peer.max_attempts = 4;
  wait (u_top.rst_sys === 1'b1);
  @(posedge u_top.u_clocks.sys_lock_raw);
  repeat (edges_after_lock) @(posedge peer_rxc);

  // The request carries the old boot, so its normal answer is NO_SESSION with the new boot
  request = peer.request_words(peer.OP_READ, peer.sequence_number + 1, BOOT, 1, peer.no_data);
  host_dv_rise = -1.0;
  peer.raw_request(request, 5000.0, answer, found);
  offset = (host_dv_rise - host_rst_sys_fall) / 8.0;
  $display("host: system reset trial %0d, data valid %0.1f receive cycles after the release, %s", trial, offset,
           found ? $sformatf("status %0d boot %0d", answer[3][31:24], answer[1]) : "no answer");
  if (offset > 0.5 && !found)
    host_fail($sformatf("system reset trial %0d: a frame starting %0.1f cycles after the release was lost", trial, offset));
  if (found && (answer[3][31:24] != peer.NO_SESSION || answer[1] != old_boot + 1))
    host_fail($sformatf("system reset trial %0d: answered status %0d boot %0d, expected NO_SESSION in boot %0d",
                        trial, answer[3][31:24], answer[1], old_boot + 1));

  // The host opens the new boot and reads back what the reset changed
  peer.session = 0;
  peer.hello(status);
  if (peer.boot != old_boot + 1) host_fail($sformatf("system reset trial %0d: boot %0d after boot %0d", trial, peer.boot, old_boot));
  host_expect(BOOT, old_boot + 1, '1, "boot number after a system reset");
  host_expect(16'h1110, 32'h5, '1, "table written before the system reset");
  if (host_core_reset_count != core_resets)
    host_fail($sformatf("system reset trial %0d: a system reset alone reset the core", trial));
endtask

bit [31:0] host_core_resets = 0;
int        host_core_reset_count = 0;

always @(posedge u_top.rst_core) host_core_reset_count++;

// Core domain: the host holds the core in reset with CONTROL bit 0 and releases it. The launch time
// of a read after the release is searched to one system cycle, so the first request that the
// bridge takes after the reset is the one checked.
task automatic host_core_trial(input real launch, input bit write, input bit [31:0] value, output int status,
                               output bit [31:0] data);
  real released;
  bit [31:0] unused;
  int unused_status;
  host_write(CONTROL, 32'h1, peer.OK, "core reset hold");
  wait (u_top.rst_core === 1'b1);
  #(3000.0);
  released = $realtime;
  host_write(CONTROL, 32'h0, peer.OK, "core reset release");
  host_wait_until(released + launch);
  if (write) peer.write_register(16'h1110, value, status);
  else host_read(16'h1110, data, status);
  wait (u_top.rst_core === 1'b0);
  #(2000.0);
  host_core_resets += 1;
endtask

// The launch time of a read or a write after the release request is searched to one system
// cycle. The taken access at the end of the search is the first that the bridge takes after the
// reset. The release crosses from the core clock into the system clock, so the boundary can move by
// a cycle between resets, and the accesses two cycles either side of it must be refused without
// effect and taken.
task automatic host_core_search(input bit write, input real release_delay);
  real low = release_delay - 6000.0, high = release_delay + 4000.0, middle;
  int status, outcome_low, outcome_high;
  bit [31:0] data, value = 32'h5;
  string what = write ? "write" : "read";

  host_core_trial(low, write, 32'h3, outcome_low, data);
  host_core_trial(high, write, value, outcome_high, data);
  if (outcome_low != peer.CORE_RESET || outcome_high != peer.OK) begin
    host_fail($sformatf("first access after the core reset: %s answered %0d at the early end and %0d at the late end",
                        what, outcome_low, outcome_high));
    return;
  end
  while (high - low > 8.0) begin
    middle = (low + high) / 2.0;
    if (write) value = 32'h5 + 32'(host_core_resets % 4);
    host_core_trial(middle, write, value, status, data);
    if (status == peer.CORE_RESET) low = middle;
    else if (status == peer.OK) high = middle;
    else begin
      host_fail($sformatf("first access after the core reset: %s answered %0d", what, status));
      return;
    end

    // A refused write changes nothing, a taken one lands, and a taken read returns the table
    if (write) host_expect(16'h1110, (status == peer.OK) ? value : host_table_value, '1,
                           $sformatf("first access after the core reset: %s %0.1f ns after the release request", what, middle));
    else if (status == peer.OK && data != host_table_value)
      host_fail($sformatf("first access after the core reset: read %0.1f ns after the release request gave %08h, the table holds %08h",
                          middle, data, host_table_value));
    if (write && status == peer.OK) host_table_value = value;
  end
  $display("host: first %s taken %0.1f ns after the release request, the last refused %0.1f ns", what, high, low);

  if (host_has_fault("skip_release_wait")) high = low - 32.0;
  host_core_trial(low - 16.0, write, 32'h3, status, data);
  if (status != peer.CORE_RESET) host_fail($sformatf("first access after the core reset: %s two cycles before the boundary answered %0d", what, status));
  if (write) host_expect(16'h1110, host_table_value, '1, "first access after the core reset: refused write");
  host_core_trial(high + 16.0, write, 32'h9, status, data);
  if (status != peer.OK) host_fail($sformatf("first access after the core reset: %s two cycles after the boundary answered %0d", what, status));
  if (write) begin
    host_table_value = 32'h9;
    host_expect(16'h1110, host_table_value, '1, "first access after the core reset: taken write");
  end
endtask

bit [31:0] host_table_value = 32'h5;

task automatic host_case_reset_access();
  int status;
  bit [31:0] data;
  real middle, release_delay;

  // Receive domain
  host_write(16'h1110, 32'h5, peer.OK, "table entry before the resets");
  host_wait_until(host_at("rx_sweep"));
  peer.response_timeout = 10_000.0;
  for (int trial = 0; trial < 5; trial++) host_rx_trial(trial, trial);

  // System domain
  for (int trial = 0; trial < host_osc_start.size(); trial++) host_system_trial(trial, 2 * trial);

  // Core domain, first the delay from the release request to the reset release
  host_wait_until(host_at("core_sweep"));
  host_read(CORE_RESETS, host_core_resets, status);
  host_write(CONTROL, 32'h1, peer.OK, "core reset hold");
  wait (u_top.rst_core === 1'b1);
  #(3000.0);
  middle = $realtime;
  host_write(CONTROL, 32'h0, peer.OK, "core reset release");
  wait (u_top.rst_core === 1'b0);
  release_delay = $realtime - middle;
  #(2000.0);
  host_core_resets += 1;
  $display("host: core reset released %0.1f ns after the release request was sent", release_delay);

  host_core_search(0, release_delay);
  host_core_search(1, release_delay);
  host_expect(CORE_RESETS, host_core_resets, '1, "core resets counted");
  host_write(16'h1110, 32'hF, peer.OK, "table entry back to its default");
  host_write(16'h1112, 32'hF, peer.OK, "table entry back to its default");
  host_wait_until(host_at("done"));
endtask

// RETRIES
task automatic host_case_retry();
  int status, retries;
  bit [31:0] dropped, value;
  int address = int'(host_number("map_address"));
  host_words_t enables = host_block["road_enables"];
  int first = int'(host_block_address["road_enables"]);

  // A lost response: the retry gets the stored answer and the entry is written once
  host_wait_until(host_at("locked"));
  retries = peer.retries;
  peer.response_timeout = 20_000.0;
  peer.drop_responses = 1;
  host_write(address, 32'(host_number("map_value")), peer.OK, "write whose answer is lost");
  #(20_000.0);
  if (peer.retries != retries + 1) host_fail($sformatf("%0d retries, expected 1", peer.retries - retries));
  if (host_writes_of(address) != 1)
    host_fail($sformatf("table entry %04h written %0d times, the retry was executed", address, host_writes_of(address)));

  // Retries that arrive while the first copy still runs, one entry a slot, are dropped and counted,
  // and the retry after the last entry gets the stored answer
  host_read(16'h0033, dropped, status);
  retries = peer.retries;
  peer.response_timeout = 20_000.0;
  peer.write_entry_time = 0.0;
  peer.max_attempts = 2 * enables.size();
  peer.write(32'(first), enables, status);
  peer.write_entry_time = 8000.0;
  peer.max_attempts = 4;
  if (status != peer.OK) host_fail($sformatf("road enable write answered %0d", status));
  if (peer.retries == retries) host_fail("the long write was answered before its first retry, so no retry met it");
  #(20_000.0);
  host_read(16'h0033, value, status);
  if (value - dropped < 1 || value - dropped > peer.retries - retries)
    host_fail($sformatf("MAC_RX_DROPPED rose by %0d for %0d retries of the write", value - dropped, peer.retries - retries));
  foreach (enables[i])
    if (host_writes_of(first + i) != 1)
      host_fail($sformatf("table entry %04h written %0d times, a retry was executed", first + i, host_writes_of(first + i)));
  host_wait_until(host_at("done"));
endtask

// A LATE RESPONSE FROM THE PREVIOUS BOOT
task automatic host_case_late_response();
  int status, ignored;
  bit [31:0] number, old_boot;

  host_write(16'h1111, 32'h5, peer.OK, "first write");
  // A table write is answered once applied, within a slot, so the network holds every response
  // from the write to the oscillator stop
  host_wait_until(host_osc_start[0] - 12_000.0);
  peer.hold_responses = 1;
  peer.max_attempts = 1;
  peer.response_timeout = 1500.0;
  peer.write_register(16'h1111, 32'h3, status);
  number = peer.sequence_number + 1;
  host_wait_until(host_osc_start[0] + 100.0);
  peer.hold_responses = 0;
  peer.max_attempts = 4;
  peer.response_timeout = 20_000.0;
  if (status != peer.NO_ANSWER || peer.held.size() != 1)
    host_fail($sformatf("the held write answered %0d with %0d responses held", status, peer.held.size()));

  // New boot, and a session whose next write has the sequence number of the held response
  old_boot = peer.boot;
  host_wait_until(host_osc_end[0] + 10_000.0);
  peer.session = 0;
  peer.sequence_number = number - 1;
  peer.hello(status);
  if (peer.boot != old_boot + 1) host_fail($sformatf("boot %0d after boot %0d", peer.boot, old_boot));

  ignored = peer.ignored;
  fork
    peer.write_register(16'h1111, 32'h6, status);
    begin
      #(100.0);
      peer.release_held();
    end
  join
  if (status != peer.OK) host_fail($sformatf("write of the new boot answered %0d", status));
  if (peer.ignored != ignored + 1)
    host_fail($sformatf("%0d responses ignored, expected the one of the previous boot", peer.ignored - ignored));
  host_expect(16'h1111, 32'h6, '1, "write of the new boot");
  host_write(16'h1111, 32'hF, peer.OK, "map entry back to its default");
  host_wait_until(host_at("done"));
endtask

// LAST SEQUENCE NUMBER WITH ANOTHER OP
task automatic host_case_old_sequence();
  int address = int'(host_number("map_address"));
  bit [31:0] value = 32'(host_number("map_value"));
  bit [31:0] rejects_before, rejects_after, number;
  host_words_t request, answer, stored;
  host_words_t one, two;
  bit found;
  int status;

  host_read(HOST_REJECTS, rejects_before, status);
  peer.write_register(address, value, status);
  number = peer.sequence_number;
  one.push_back(value);
  two.push_back(value);
  two.push_back(value);

  request = peer.request_words(peer.OP_READ, number, address, 1, peer.no_data);
  host_expect_rejection(request, number, "same sequence number, op READ");
  request = peer.request_words(peer.OP_WRITE, number, address + 1, 1, one);
  host_expect_rejection(request, number, "same sequence number, another address");
  request = peer.request_words(peer.OP_WRITE, number, address, 2, two);
  host_expect_rejection(request, number, "same sequence number, another count");
  request = peer.request_words(peer.OP_WRITE, number, address, 1, one);
  if (host_has_fault("same_op")) host_expect_rejection(request, number, "true retry");
  else begin
    peer.raw_request(request, 20_000.0, answer, found);
    if (!found || answer[3][31:24] != peer.OK) host_fail("the true retry was not answered OK");
  end

  #(20_000.0);
  host_read(HOST_REJECTS, rejects_after, status);
  if (rejects_after != rejects_before + 3)
    host_fail($sformatf("HOST_REJECTS rose by %0d, expected 3", rejects_after - rejects_before));
  if (host_writes_of(address) != 1 || host_writes_of(address + 1) != 0)
    host_fail($sformatf("entries %04h and %04h written %0d and %0d times", address, address + 1,
                        host_writes_of(address), host_writes_of(address + 1)));
  host_wait_until(host_at("done"));
endtask

task automatic host_expect_rejection(input host_words_t request, input bit [31:0] number, input string what);
  host_words_t answer;
  bit found;
  peer.raw_request(request, 20_000.0, answer, found);
  if (!found) host_fail($sformatf("%s: no answer", what));
  else if (answer[3][31:24] != peer.OLD_SEQUENCE)
    host_fail($sformatf("%s: status %0d, expected OLD_SEQUENCE", what, answer[3][31:24]));
  else if (answer.size() < 5 || answer[4] != number)
    host_fail($sformatf("%s: OLD_SEQUENCE without the last executed sequence number %0d", what, number));
endtask

// OUTPUT LINKS IN CORE RESET
// While CONTROL bit 0 holds the core, every output link must go on sending its 1010 clock (480
// edges a microsecond) and idle symbols (120 a microsecond), which the testbench's own receivers
// count. The planted fault asks for twice the idle symbols that a link can send.
localparam real HOLD_WATCH = 20_000.0;

task automatic host_case_core_hold_links();
  int edges [4], idles [4];
  int edges_wanted, idles_wanted;
  host_wait_until(host_at("hold"));
  host_write(CONTROL, 32'h1, peer.OK, "core reset hold");
  wait (u_top.rst_core === 1'b1);
  #(1000.0);

  for (int s = 0; s < 4; s++) begin
    edges[s] = tb_top.clock_edges[s];
    idles[s] = tb_top.idle_symbols[s];
  end
  #(HOLD_WATCH);
  if (u_top.rst_core !== 1'b1) host_fail("the core left its reset while CONTROL bit 0 was set");

  edges_wanted = int'(0.95 * HOLD_WATCH * 0.48);
  idles_wanted = int'(0.95 * HOLD_WATCH * 0.12) * (host_has_fault("hold_idles") ? 2 : 1);
  for (int s = 0; s < 4; s++) begin
    edges[s] = tb_top.clock_edges[s] - edges[s];
    idles[s] = tb_top.idle_symbols[s] - idles[s];
    $display("host: output link %0d in core reset: %0d clock edges and %0d idle symbols in %0.0f ns", s, edges[s],
             idles[s], HOLD_WATCH);
    if (edges[s] < edges_wanted || idles[s] < idles_wanted)
      host_fail($sformatf("output link %0d in core reset: expected at least %0d clock edges and %0d idle symbols",
                          s, edges_wanted, idles_wanted));
  end

  host_write(CONTROL, 32'h0, peer.OK, "core reset release");
  host_wait_until(host_at("done"));
endtask

// TABLES LOADED BY THE HOST
task automatic host_case_link_map();
  int address = int'(host_number("map_address"));
  bit [31:0] value = host_has_fault("map_value") ? 32'hE : 32'(host_number("map_value"));
  host_write(address, value, peer.OK, "link-to-sector map");
  host_expect(address, 32'(host_number("map_value")), 32'hF, "link-to-sector map read back");
  host_expect(STATUS, 32'h0, 32'h10, "STATUS bit 4 after a table write");
  host_wait_until(host_at("done"));
  host_expect(address, 32'(host_number("map_value")), 32'hF, "link-to-sector map at the end");
endtask

task automatic host_case_road_disabled();
  int address = int'(host_number("road_address"));
  bit [31:0] word = 32'(host_number("road_word"));
  if (!host_has_fault("skip_road_write")) host_write(address, word, peer.OK, "road enable");
  host_expect(address, word, '1, "road enable read back");
  host_wait_until(host_at("ref_loss") + 10_000.0);
  host_expect_status(address, peer.CORE_RESET, "road enable during the reference loss");
  host_expect(BOARD_ID_ADDRESS, 32'h5453_4610, 32'hFFFF_FFF0, "BOARD_ID during the reference loss");
  host_wait_until(host_at("ref_return") + 60_000.0);
  host_expect(address, word, '1, "road enable after the reference loss");
  host_expect(STATUS, 32'h0, 32'h10, "STATUS bit 4 after the reference loss");
  host_wait_until(host_at("done"));
endtask

localparam int BOARD_ID_ADDRESS = 16'h0000;

// REGISTERS AND SPY READOUT DURING LOSSES
task automatic host_losses_spy(input string when);
  int numbers[$];
  int flags_of[int];
  bit ok;
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  if (ok && numbers.size() == 0) host_fail($sformatf("no spy record to read %s", when));
  foreach (host_spy[number])
    if (!flags_of.exists(number)) host_fail($sformatf("spy record of event %0d not read %s", number, when));
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
endtask

task automatic host_case_access_during_losses();
  int link = int'(host_number("lost_link"));
  host_wait_until(host_at("ref_loss") + 9000.0);
  host_expect(BOARD_ID_ADDRESS, 32'h5453_4610, 32'hFFFF_FFF0, "BOARD_ID during the reference loss");
  host_expect(STATUS, 32'h0, 32'h3, "STATUS during the reference loss");
  host_expect(CLOCK_PRESENT, 32'h0, 32'h1, "reference presence during its loss");
  host_expect_status(EVENT_NUMBER, peer.CORE_RESET, "EVENT_NUMBER during the reference loss");
  host_expect_status(16'h1110, peer.CORE_RESET, "table read during the reference loss");
  host_losses_spy("during the reference loss");

  host_wait_until(host_at("link_loss") + 9000.0);
  host_expect(16'h0200 + 16 * link, 32'h0, 32'h1, "LINK_STATUS of the lost link");
  host_expect(STATUS, 32'h0, 32'h1 << (8 + link), "STATUS link bit during its loss");
  host_expect(STATUS, 32'hF_0003, 32'hF_0003, "STATUS during the link loss");
  host_expect_status(EVENT_NUMBER, peer.OK, "EVENT_NUMBER during the link loss");
  host_losses_spy("during the link loss");
  host_wait_until(host_at("link_return") + 8000.0);
  host_wait_until(host_at("done"));
endtask

// COUNTERS AGAINST THE MODEL
// Consecutive counters are read in one request. A request stops at an address that the bus refuses,
// and the reading goes on after it, so a refused address costs only its own value. The rises are
// compared in 16 bits, the width of the core's counters.

// RUNNING-SLOT COUNTERS
// Such a counter holds its slot's count from cycle 936 until it is cleared at the next slot start.
// Each read is launched so that the bridge takes the value near cycle 948, from the plan's slot
// time, the delay from there to the core's slot start and the latency of a first read. The slot
// and the cycle in which the bridge took the value are checked as well as the value.
localparam real CORE_PERIOD = 1000.0 / 120.0;
localparam int  SLOT_READ_CYCLE = 948;

int  host_bridge_cycle = -1;
int  host_bridge_event = -1;
real host_bridge_time = -1.0;
bit  host_bridge_ack_last = 0;

always @(posedge u_top.clk_core) begin
  host_bridge_ack_last <= u_top.u_host.u_logic.u_bridge.ack;
  if (u_top.u_host.u_logic.u_bridge.ack && !host_bridge_ack_last) begin
    host_bridge_cycle = int'(u_top.event_ctrl.cycle);
    host_bridge_event = int'(u_top.event_ctrl.event_number);
    host_bridge_time = $realtime;
  end
end

task automatic host_slot_read(input bit [15:0] address, input real launch, output bit [31:0] value,
                              output int status, output int cycle, output real latency);
  host_words_t data;
  host_wait_until(launch);
  host_bridge_cycle = -1;
  peer.read(32'(address), 1, data, status);
  value = data.size() > 0 ? data[0] : '0;
  cycle = host_bridge_cycle;
  latency = host_bridge_time - launch;
endtask

task automatic host_slot_counters();
  bit [31:0] value;
  int status, cycle, number;
  real latency, delay, unused;
  host_slot_read(host_slot_read_address[0], $realtime, value, status, cycle, latency);
  if (cycle < 0) begin
    host_fail("the bridge took no core read for the first running-slot counter");
    return;
  end
  number = host_slot_read_event[0];
  host_wait_until(host_slot[number] - 100.0);
  do @(posedge u_top.clk_core); while (!u_top.event_ctrl.start);
  delay = $realtime - host_slot[number];
  foreach (host_slot_read_address[i]) begin
    number = host_slot_read_event[i];
    host_slot_read(host_slot_read_address[i], host_slot[number] + delay + SLOT_READ_CYCLE * CORE_PERIOD - latency,
                   value, status, cycle, unused);
    if (status != peer.OK) host_fail($sformatf("%s read in the slot of event %0d answered %0d", host_slot_read_name[i], number, status));
    else if (host_bridge_event != number)
      host_fail($sformatf("%s meant for the slot of event %0d taken in the slot of event %0d", host_slot_read_name[i], number, host_bridge_event));
    else if (cycle < 938 || cycle > 959)
      host_fail($sformatf("%s taken in cycle %0d of the slot of event %0d, outside cycles 938 to 959", host_slot_read_name[i], cycle, number));
    else if (value != 32'(host_slot_read_value[i] + ((host_has_fault("counter") && i == 0) ? 1 : 0)))
      host_fail($sformatf("counter %s reads %0d at the end of the slot of event %0d, the model gives %0d",
                          host_slot_read_name[i], value, number, host_slot_read_value[i]));
  end
  $display("host: %0d running-slot counters compared, the last taken in cycle %0d", host_slot_read_address.size(), cycle);
endtask

task automatic host_counter_snapshot(output bit [31:0] values[int]);
  host_words_t data;
  int status, first, last, count;
  values.delete();
  first = 0;
  while (first < host_counter_address.size()) begin
    last = first;
    while (last + 1 < host_counter_address.size() && last - first < 255 &&
           host_counter_address[last + 1] == host_counter_address[last] + 1) last++;
    count = last - first + 1;
    peer.read(32'(host_counter_address[first]), count, data, status);
    for (int k = 0; k < data.size() && k < count; k++) values[int'(host_counter_address[first]) + k] = data[k];
    first += (data.size() < count) ? data.size() + 1 : count;
  end
endtask

task automatic host_case_counters();
  bit [31:0] first_reading[int], last_reading[int];
  int address;
  longint expected;
  host_wait_until(host_at("before"));
  host_counter_snapshot(first_reading);
  host_slot_counters();
  host_wait_until(host_at("after"));
  host_counter_snapshot(last_reading);
  foreach (host_counter_address[i]) begin
    address = int'(host_counter_address[i]);
    expected = host_counter_value[i] + ((host_has_fault("counter") && i == 1) ? 1 : 0);
    if (!first_reading.exists(address) || !last_reading.exists(address))
      host_fail($sformatf("counter %04h could not be read", address));
    else if (16'(last_reading[address] - first_reading[address]) != 16'(expected))
      host_fail($sformatf("counter %04h rose by %0d, the model gives %0d", address,
                          16'(last_reading[address] - first_reading[address]), expected));
  end
  $display("host: %0d counters compared", host_counter_address.size());
  host_wait_until(host_at("done"));
endtask

// SPY CASES
task automatic host_case_spy_reference_loss();
  int numbers[$];
  int flags_of[int];
  int victim = int'(host_number("truncated_event"));
  bit [31:0] value;
  int status;
  bit ok;
  host_wait_until(host_at("freeze"));
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  // The cut record is listed with its flags too, and is checked on its own below
  foreach (host_spy[number])
    if (number == victim) continue;
    else if (!flags_of.exists(number)) host_fail($sformatf("spy record of event %0d not in the ring", number));
    else if (flags_of[number][0]) host_fail($sformatf("spy record of event %0d flagged truncated", number));
  if (!flags_of.exists(victim)) host_fail($sformatf("spy record of event %0d, cut by the reference loss, not in the ring", victim));
  else if (!flags_of[victim][0]) host_fail($sformatf("spy record of event %0d, cut by the reference loss, not flagged truncated", victim));
  host_read(SPY_TRUNCATED, value, status);
  if (status != peer.OK || value != 1) host_fail($sformatf("SPY_TRUNCATED reads %0d, expected 1", value));
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

task automatic host_case_spy_allowance();
  int numbers[$];
  int flags_of[int];
  bit [31:0] value;
  int status;
  bit ok;
  host_wait_until(host_at("freeze"));
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  foreach (host_spy[number])
    if (!flags_of.exists(number)) host_fail($sformatf("spy record of event %0d at the allowance not in the ring", number));
  host_expect(SPY_TRUNCATED, 32'h0, '1, "SPY_TRUNCATED");
  host_expect(SPY_SKIPPED, 32'h0, '1, "SPY_SKIPPED");
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

task automatic host_case_spy_freeze();
  int numbers[$];
  int flags_of[int];
  int skipped = int'(host_number("spied_while_frozen"));
  bit ok;
  host_wait_until(host_at("freeze"));
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  foreach (host_spy[number])
    if (number < skipped && !flags_of.exists(number)) host_fail($sformatf("spy record of event %0d missing at the first freeze", number));
  host_wait_until(host_at("release"));
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_expect(SPY_STATUS, 32'h0, 32'h3, "SPY_STATUS after the release");
  host_wait_until(host_at("freeze_again"));
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  foreach (host_spy[number])
    if (number != skipped && !flags_of.exists(number)) host_fail($sformatf("spy record of event %0d missing at the second freeze", number));
  if (flags_of.exists(skipped)) host_fail($sformatf("event %0d, spied while frozen, was written", skipped));
  for (int i = 1; i < numbers.size(); i++)
    if (numbers[i] <= numbers[i - 1]) host_fail("spy records out of event order");
  host_expect(SPY_SKIPPED, 32'h1, '1, "SPY_SKIPPED");
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

// The first slot after the lock takes its number from its first header and is spied like the
// later ones, so the ring starts with its record.
task automatic host_case_spy_first_slot();
  int numbers[$];
  int flags_of[int];
  int first = int'(host_number("first_spied"));
  bit ok;
  host_wait_until(host_at("freeze"));
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  if (numbers.size() == 0 || numbers[0] != first)
    host_fail($sformatf("the ring starts with event %0d, expected event %0d of the first slot", numbers.size() ? numbers[0] : -1, first));
  foreach (host_spy[number])
    if (!flags_of.exists(number)) host_fail($sformatf("spy record of event %0d missing", number));
  foreach (flags_of[number])
    if (!host_spy.exists(number)) host_fail($sformatf("event %0d is in the ring, not spied", number));
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

// The ring of the small-ring build wraps more than twice. The records left between SPY_OLDEST and
// SPY_NEXT must be the last spied events, complete, in order and equal to the model.
task automatic host_case_spy_wrap();
  int numbers[$];
  int flags_of[int];
  int first = int'(host_number("first_spied")), last = int'(host_number("last_spied"));
  bit ok;
  host_wait_until(host_at("freeze"));
  host_expect(SPY_STATUS, 32'h4, 32'h4, "SPY_STATUS wrap bit");
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  if (numbers.size() < 2) host_fail($sformatf("%0d records left in the wrapped ring", numbers.size()));
  else begin
    if (numbers[numbers.size() - 1] != last) host_fail($sformatf("newest record is event %0d, expected %0d", numbers[numbers.size() - 1], last));
    if (flags_of.exists(first)) host_fail($sformatf("event %0d is still in a ring that wrapped twice", first));
    for (int i = 1; i < numbers.size(); i++)
      if (numbers[i] != numbers[i - 1] + 8) host_fail($sformatf("record of event %0d follows event %0d", numbers[i], numbers[i - 1]));
    $display("host: the wrapped ring holds events %0d to %0d", numbers[0], numbers[numbers.size() - 1]);
  end
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

// REPLAY CASES
task automatic host_replay_enable(input bit loop);
  int status;
  host_words_t one;
  host_load_replay();
  host_wait_until(host_at("enable"));
  host_write(REPLAY_CONTROL, loop ? 32'h3 : 32'h1, peer.OK, "replay enable");
  one.push_back(32'h0);
  peer.replay_write(32'(host_number("replay_first")), one, status);
  if (status != peer.BUSY) host_fail($sformatf("replay write while replay is enabled answered %0d, expected BUSY", status));
endtask

// STATUS bits 19:16 are sampled where the register bus reads them, in every system cycle from the
// switch slot to the first live slot, because no link is lost in a slot that is not live.
task automatic host_watch_lost_sectors(input real start, input real stop);
  host_wait_until(start);
  while ($realtime < stop) begin
    @(posedge u_top.clk_sys);
    if (u_top.u_host.u_logic.u_registers.status_word[19:16] != 4'h0) begin
      host_fail($sformatf("STATUS bits 19:16 are %h in a slot that is not live",
                          u_top.u_host.u_logic.u_registers.status_word[19:16]));
      break;
    end
  end
endtask

task automatic host_case_replay_switch();
  bit [31:0] value;
  int status;
  fork
    host_replay_enable(0);
    host_watch_lost_sectors(host_at("not_live"), host_at("live_again"));
  join
  host_wait_until(host_at("done"));
  host_expect(REPLAY_STATUS, 32'h0, 32'h1, "replay inactive after the list");
  host_expect(REPLAY_INJECTED, 32'(host_number("replay_injections")), '1, "REPLAY_INJECTED");
endtask

task automatic host_case_replay_spy();
  int numbers[$];
  int flags_of[int];
  bit ok;
  host_replay_enable(1);
  host_wait_until(host_at("disable"));
  host_write(REPLAY_CONTROL, 32'h0, peer.OK, "replay disable");
  host_wait_until(host_at("freeze"));
  host_freeze(ok);
  if (ok) host_read_ring(numbers, flags_of, ok);
  foreach (host_spy[number])
    if (!flags_of.exists(number)) host_fail($sformatf("spy record of replay slot %0d not in the ring", number));
    else if (!flags_of[number][1]) host_fail($sformatf("spy record of replay slot %0d without the replay flag", number));
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

// SDRAM BANDWIDTH
// Words moved at the SDRAM pins over a window, from the model's burst counts (four words a burst)
task automatic host_sdram_rate(input real start, input real stop, output real gbps);
  int bursts;
  host_wait_until(start);
  bursts = u_sdram.reads + u_sdram.writes;
  host_wait_until(stop);
  gbps = 128.0 * (u_sdram.reads + u_sdram.writes - bursts) / (stop - start);
endtask

// A read needs a frozen ring, so the readout never meets spy writes, and the largest load is spy
// and replay together or replay and readout together. The planted fault lowers the bar to 1.0 Gb/s.
localparam real SDRAM_BUDGET = 2.8;     // Gb/s, 70% of 32 bits at 125 MHz

task automatic host_case_bandwidth();
  real spy_rate, replay_rate, readout_rate, started, bar;
  int numbers[$];
  int flags_of[int];
  host_words_t words;
  bit [31:0] oldest;
  int status;
  bit ok;
  fork
    host_replay_enable(1);
    host_sdram_rate(host_at("spy_window"), host_at("spy_window_end"), spy_rate);
  join
  host_sdram_rate(host_at("replay_window"), host_at("replay_window_end"), replay_rate);
  host_wait_until(host_at("disable"));
  host_write(REPLAY_CONTROL, 32'h0, peer.OK, "replay disable");
  host_freeze(ok);
  host_read(SPY_OLDEST, oldest, status);
  started = $realtime;
  host_read_block(peer.OP_SPY_READ, oldest, int'(host_number("readout_words")), words, ok);
  readout_rate = 32.0 * words.size() / ($realtime - started);
  $display("host: bandwidth at the SDRAM pins %0.3f Gb/s spying live events, %0.3f Gb/s spying and replaying at 30 kHz; readout %0.3f Gb/s over the host port (%0d words)",
           spy_rate, replay_rate, readout_rate, words.size());
  bar = host_has_fault("bandwidth") ? 1.0 : SDRAM_BUDGET;
  if (spy_rate < 1.0) host_fail($sformatf("bandwidth of the spy at full occupancy %0.3f Gb/s, the run did not load the SDRAM", spy_rate));
  if (replay_rate > bar) host_fail($sformatf("bandwidth of spy and replay %0.3f Gb/s above %0.1f", replay_rate, bar));
  if (replay_rate - spy_rate + readout_rate > bar)
    host_fail($sformatf("bandwidth of replay and readout %0.3f Gb/s above %0.1f", replay_rate - spy_rate + readout_rate, bar));
  host_expect(SPY_TRUNCATED, 32'h0, '1, "SPY_TRUNCATED");
  host_expect(REPLAY_STATUS, 32'h0, 32'h1, "replay inactive after the disable");
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release");
  host_wait_until(host_at("done"));
endtask

// REFERENCE STOP DURING A CORE ACCESS
// The reference is gated off in the board at the core edge that acknowledges the chosen word, so
// the core clock stops within a reference period with the acknowledge still high.
localparam real CUT_ANSWER_LIMIT = 5000.0;   // ns from the stop to the CORE_RESET answer
localparam real SLOT_PERIOD = 8000.0;

int  host_ack_count = 0;
real host_ref_stop_at = -1.0;

always @(posedge u_top.u_host.u_logic.u_bridge.ack) host_ack_count++;

task automatic host_stop_at_ack(input int word);
  int first = host_ack_count;
  wait (host_ack_count >= first + word);
  ref_forced_stop = 1;
  host_ref_stop_at = $realtime;
endtask

task automatic host_reference_stop_trial(input string what, input bit [7:0] op, input int address,
                                         input host_words_t data, input int count, input int stop_word);
  host_words_t request, answer;
  bit [31:0] value;
  bit found;
  int status, done, acknowledged, first_ack;
  int expected = host_has_fault("cut_status") ? peer.OK : peer.CORE_RESET;
  real deadline, delay;
  real reach = real'(host_number("stop_reach"));

  first_ack = host_ack_count;
  request = peer.request_words(op, peer.sequence_number + 1, 32'(address), 16'(count), data);
  host_ref_stop_at = -1.0;
  fork
    host_stop_at_ack(stop_word);
  join_none
  peer.send_words(request);
  deadline = $realtime + reach;
  while (host_ref_stop_at < 0.0 && $realtime < deadline) #(8.0);
  if (host_ref_stop_at < 0.0) begin
    host_fail($sformatf("%s: word %0d was not acknowledged within %0.0f us", what, stop_word, reach / 1000.0));
    return;
  end

  // The answer of the cut access
  peer.wait_answer(request[0], request[2], request[1], CUT_ANSWER_LIMIT, answer, found);
  peer.sequence_number = request[2];
  acknowledged = host_ack_count - first_ack;
  if (!found) host_fail($sformatf("%s: no answer within %0.1f us after the reference stop", what, CUT_ANSWER_LIMIT / 1000.0));
  else begin
    status = int'(answer[3][31:24]);
    done = int'(answer[3][15:0]);
    delay = $realtime - host_ref_stop_at;
    $display("host: %s answered status %0d with %0d of %0d words %0.2f us after the reference stop, %0d acknowledged by the core",
             what, status, done, count, delay / 1000.0, acknowledged);
    if (status != expected)
      host_fail($sformatf("%s: answered %0d after the reference stop, expected %0d", what, status, expected));
    if (done > acknowledged || acknowledged > done + 1)
      host_fail($sformatf("%s: %0d words done after the reference stop, the core acknowledged %0d", what, done, acknowledged));
  end

  // System registers while the reference is away, each answered at the first attempt
  peer.max_attempts = 1;
  peer.response_timeout = CUT_ANSWER_LIMIT;
  host_expect(BOARD_ID_ADDRESS, 32'h5453_4610, 32'hFFFF_FFF0, $sformatf("%s: BOARD_ID while the reference is away", what));
  host_expect(STATUS, 32'h0, 32'h3, $sformatf("%s: STATUS while the reference is away", what));
  host_expect_status(EVENT_NUMBER, peer.CORE_RESET, $sformatf("%s: EVENT_NUMBER while the reference is away", what));
  peer.max_attempts = 4;
  peer.response_timeout = 20_000.0;

  // Reference back, then the core
  host_wait_until(host_ref_stop_at + real'(host_number("away")));
  ref_forced_stop = 0;
  deadline = $realtime + 200_000.0;
  host_core_seen = 0;
  while (!host_core_seen && $realtime < deadline) begin
    #(2000.0);
    host_read(STATUS, value, status);
    host_core_seen = status == peer.OK && value[1];
  end
  if (!host_core_seen) host_fail($sformatf("%s: the core was not out of reset 200 us after the reference returned", what));
endtask

task automatic host_case_reference_stop();
  host_words_t enables = host_block["road_enables"];
  host_words_t data;
  int status;

  host_wait_until(host_at("write_trial"));
  host_reference_stop_trial("road enable write", peer.OP_WRITE, int'(host_block_address["road_enables"]), enables,
                            enables.size(), 2);
  host_wait_until(host_at("read_trial"));
  host_reference_stop_trial("read of 16 sector counters", peer.OP_READ, 16'h0300, peer.no_data, 16, 5);

  // Both trials leave the bridge in working order
  peer.read(host_block_address["road_enables"], enables.size(), data, status);
  if (status != peer.OK || data != enables) host_fail($sformatf("road enables read back with status %0d: %p", status, data));
  host_expect_status(EVENT_NUMBER, peer.OK, "EVENT_NUMBER after both reference stops");
  host_wait_until(host_at("done"));
endtask

// COUNTER CLEAR AND LINK RETRAIN ACROSS A SYSTEM RESET
// The core keeps running through a system reset, so its counters count on and no request that the
// host made before the reset reaches the core again.
int host_clear_pulses = 0;
int host_retrain_pulses[6] = '{default: 0};

always @(posedge u_top.clk_core) begin
  if (u_top.counter_clear) host_clear_pulses++;
  for (int n = 0; n < 6; n++)
    if (u_top.link_retrain[n]) host_retrain_pulses[n]++;
end

// A new boot after the oscillator stop, opened well after the slot start at which a repeated
// clear would land
task automatic host_reopen_after(input real osc_end);
  int status;
  host_wait_until(osc_end + 10_000.0);
  peer.session = 0;
  peer.hello(status);
endtask

task automatic host_read_set(input bit [15:0] addresses[$], output bit [31:0] values[$], output real taken[$]);
  bit [31:0] value;
  int status;
  values.delete();
  taken.delete();
  foreach (addresses[i]) begin
    taken.push_back($realtime);
    host_read(addresses[i], value, status);
    if (status != peer.OK) host_fail($sformatf("read of %04h answered %0d", addresses[i], status));
    values.push_back(value);
  end
endtask

// SLOTS, RECORDS[0] and LINK_FRAMES[0] each count one a slot
task automatic host_case_reset_counters();
  bit [15:0] addresses[$] = '{16'h0102, 16'h0300, 16'h0201};
  bit [31:0] reading_before[$], reading_after[$];
  real taken_before[$], taken_after[$];
  int slots, rise;
  int expected_clears = host_has_fault("clear_count") ? 2 : 1;

  host_wait_until(host_at("clear"));
  host_write(CONTROL, 32'h2, peer.OK, "counter clear");
  host_wait_until(host_osc_start[0] - 8000.0);
  host_read_set(addresses, reading_before, taken_before);
  host_reopen_after(host_osc_end[0]);
  host_read_set(addresses, reading_after, taken_after);

  // A reading may fall either side of a slot start
  foreach (addresses[i]) begin
    slots = int'((taken_after[i] - taken_before[i]) / SLOT_PERIOD);
    rise = int'(16'(reading_after[i] - reading_before[i]));
    if (rise < slots - 1 || rise > slots + 1)
      host_fail($sformatf("counter %04h went from %0d to %0d across the system reset, %0d slots ran", addresses[i],
                          reading_before[i], reading_after[i], slots));
  end
  $display("host: SLOTS went from %0d to %0d across the system reset", reading_before[0], reading_after[0]);

  host_wait_until(host_at("done"));
  if (host_clear_pulses != expected_clears)
    host_fail($sformatf("%0d counter clear pulses reached the core for one CONTROL write", host_clear_pulses));
endtask

task automatic host_case_reset_link();
  int link = int'(host_number("link"));
  bit [15:0] retrains = 16'(16'h0206 + 16 * link);
  bit [31:0] reading_before, reading_after;
  int status;
  int expected_retrains = host_has_fault("retrain_count") ? 2 : 1;

  // Two clears leave the clear toggle where it started, and one retrain of the link
  host_write(CONTROL, 32'h2, peer.OK, "first counter clear");
  host_write(CONTROL, 32'h2, peer.OK, "second counter clear");
  host_wait_until(host_at("retrain"));
  host_write(CONTROL, 32'h1 << (8 + link), peer.OK, "link retrain");

  host_wait_until(host_osc_start[0] - 5000.0);
  host_expect(16'h0200 + 16 * link, 32'h1, 32'h1, "LINK_STATUS before the system reset");
  host_read(retrains, reading_before, status);
  host_reopen_after(host_osc_end[0]);
  host_expect(16'h0200 + 16 * link, 32'h1, 32'h1, "LINK_STATUS after the system reset");
  host_read(retrains, reading_after, status);
  if (reading_after != reading_before) host_fail($sformatf("LINK_RETRAINS[%0d] went from %0d to %0d across the system reset", link, reading_before, reading_after));

  host_wait_until(host_at("done"));
  host_expect(16'h0200 + 16 * link, 32'h1, 32'h1, "LINK_STATUS at the end");
  for (int n = 0; n < 6; n++)
    if (host_retrain_pulses[n] != ((n == link) ? expected_retrains : 0))
      host_fail($sformatf("%0d retrain pulses reached link %0d", host_retrain_pulses[n], n));
endtask

// MDIO REGISTERS ACROSS A SYSTEM RESET
localparam int MDIO_COMMAND = 16'h0006, MDIO_DATA = 16'h0007;

task automatic host_mdio_wait(input string what);
  bit [31:0] value;
  int status;
  real deadline = $realtime + 60_000.0;
  do begin
    #(4000.0);
    host_read(MDIO_DATA, value, status);
  end while ((status != peer.OK || value[31]) && $realtime < deadline);
  if (status != peer.OK || value[31]) host_fail($sformatf("%s: MDIO still busy after 60 us", what));
endtask

task automatic host_case_mdio_reset();
  bit kept = host_has_fault("mdio_kept");
  host_wait_until(host_at("mdio"));
  host_write(MDIO_COMMAND, 32'h0021_0000, peer.OK, "MDIO read");
  host_mdio_wait("MDIO read");
  host_expect(MDIO_DATA, 32'h0000_FFFF, '1, "MDIO_DATA after a read of an absent PHY");
  host_write(MDIO_COMMAND, 32'h0465_BEEF, peer.OK, "MDIO write");
  host_mdio_wait("MDIO write");
  host_expect(MDIO_COMMAND, 32'h0465_BEEF, '1, "MDIO_COMMAND after the write");

  host_reopen_after(host_osc_end[0]);
  host_expect(MDIO_COMMAND, kept ? 32'h0465_BEEF : 32'h0, '1, "MDIO_COMMAND after the system reset");
  host_expect(MDIO_DATA, kept ? 32'h0000_FFFF : 32'h0, '1, "MDIO_DATA after the system reset");
  host_wait_until(host_at("done"));
endtask

// REPLAY THROUGH A REFERENCE STOP
// The reference is gated off while the fill engine holds an event that the core has not taken.
// Every request while it is away gets one attempt, so a late answer counts as none. A replay write
// of 256 words takes 8.4 us on the wire, which sets the 20 us time-out of the peer.
localparam logic [1:0] FILL_WAIT_CONSUMED = 2'd3;

int host_injected_at_stop;

task automatic host_replay_away_requests();
  host_words_t one, part, header;
  bit [31:0] oldest;
  int status;
  int expected = host_has_fault("replay_stop_busy") ? peer.BUSY : peer.OK;

  peer.max_attempts = 1;
  host_expect(STATUS, 32'h0, 32'h2, "STATUS during the reference stop");

  // Replay on, then off
  one.push_back(32'h0);
  peer.replay_write(32'(host_number("replay_first")), one, status);
  if (status != peer.BUSY)
    host_fail($sformatf("replay write while enabled during the reference stop answered %0d, expected BUSY", status));
  host_write(REPLAY_CONTROL, 32'h0, peer.OK, "replay disable during the reference stop");
  host_expect(REPLAY_STATUS, 32'h0, 32'h1, "REPLAY_STATUS after the disable during the reference stop");

  // The first event written again with its own words
  for (int done = 0; done < host_replay[0].size(); done += 256) begin
    part.delete();
    for (int i = done; i < host_replay[0].size() && i < done + 256; i++) part.push_back(host_replay[0][i]);
    peer.replay_write(host_replay_address[0] + 32'(done), part, status);
    if (status != expected)
      host_fail($sformatf("replay write at %06h after the disable during the reference stop answered %0d, expected %0d",
                          host_replay_address[0] + done, status, expected));
  end

  // Spy freeze, a record header and the release
  host_write(SPY_CONTROL, 32'h1, peer.OK, "freeze during the reference stop");
  host_expect(SPY_STATUS, 32'h1, 32'h1, "SPY_STATUS during the reference stop");
  host_read(SPY_OLDEST, oldest, status);
  peer.spy_read(oldest, 3, header, status);
  if (status != peer.OK || header.size() != 3 || header[0] != 32'h5B1D_0002)
    host_fail($sformatf("SPY_READ at %06h during the reference stop answered %0d with %p", oldest, status, header));
  host_write(SPY_CONTROL, 32'h2, peer.OK, "release during the reference stop");
  host_expect(REPLAY_INJECTED, 32'(host_injected_at_stop), '1, "REPLAY_INJECTED during the reference stop");

  peer.max_attempts = 4;
endtask

task automatic host_case_replay_reference_stop();
  bit [31:0] value;
  int status;
  real deadline;

  host_replay_enable(1);
  host_wait_until(host_at("stop_after"));
  wait (u_top.u_sdram.u_fill.injected >= 2 && 2'(u_top.u_sdram.u_fill.state) == FILL_WAIT_CONSUMED);
  ref_forced_stop = 1;
  host_ref_stop_at = $realtime;
  host_injected_at_stop = int'(u_top.u_sdram.u_fill.injected);
  $display("host: reference stopped with replay event %0d buffered, %0d injected", u_top.u_sdram.u_fill.index,
           host_injected_at_stop);
  #(2000.0);
  host_replay_away_requests();
  $display("host: requests during the reference stop ended %0.2f us after it", ($realtime - host_ref_stop_at) / 1000.0);
  if ($realtime > host_ref_stop_at + real'(host_number("away")))
    host_fail("the requests during the reference stop outlasted the planned stop");

  // Reference back, then the core
  host_wait_until(host_ref_stop_at + real'(host_number("away")));
  ref_forced_stop = 0;
  deadline = $realtime + 200_000.0;
  host_core_seen = 0;
  while (!host_core_seen && $realtime < deadline) begin
    #(2000.0);
    host_read(STATUS, value, status);
    host_core_seen = status == peer.OK && value[1];
  end
  if (!host_core_seen) host_fail("the core was not out of reset 200 us after the reference returned");
  else $display("host: reference away for %0.2f us, core seen out of reset %0.2f us after its return",
                host_number("away") / 1000.0, ($realtime - host_ref_stop_at - real'(host_number("away"))) / 1000.0);

  // The list once more, without the loop bit
  if ($realtime > host_at("enable_again")) host_fail("the core came back after the planned replay enable");
  host_wait_until(host_at("enable_again"));
  host_write(REPLAY_CONTROL, 32'h1, peer.OK, "replay enable after the reference stop");
  deadline = $realtime + 10 * SLOT_PERIOD;
  do begin
    #(4000.0);
    host_read(REPLAY_CONTROL, value, status);
  end while ((status != peer.OK || value[0]) && $realtime < deadline);
  if (status != peer.OK || value[0]) host_fail("the replay list did not end within ten slots after the reference stop");
  host_expect(REPLAY_INJECTED, 32'(host_injected_at_stop + 2), '1, "REPLAY_INJECTED after the reference stop");
  deadline = $realtime + 3 * SLOT_PERIOD;
  do begin
    #(2000.0);
    host_read(REPLAY_STATUS, value, status);
  end while ((status != peer.OK || value[0]) && $realtime < deadline);
  if (status != peer.OK || value[0]) host_fail($sformatf("REPLAY_STATUS %08h three slots after the list ended", value));
  host_wait_until(host_at("done"));
endtask
