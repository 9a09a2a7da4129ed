// PLAN
typedef bit [31:0] host_words_t[$];

string       host_case = "";
string       host_fault = "none";
real         host_phase[string];
longint      host_value[string];
host_words_t host_block[string];
longint      host_block_address[string];
real         host_osc_start[$], host_osc_end[$];
int          host_events[$];
real         host_slot[int];
bit [15:0]   host_counter_address[$];
longint      host_counter_value[$];
bit [15:0]   host_slot_read_address[$];  // running-slot counters, each read at the end of one slot
int          host_slot_read_event[$];
longint      host_slot_read_value[$];
string       host_slot_read_name[$];
int          host_spy[int];              // expected flags of a spy record, by event
host_words_t host_spy_words[int];        // expected words of a source, by 16 x event + source
int          host_spy_count[int];
bit [31:0]   host_replay_address[$];
host_words_t host_replay[$];
int          host_errors = 0;
bit          host_done = 0;

localparam int SPY_CONTROL = 16'h0400, SPY_STATUS = 16'h0401, SPY_OLDEST = 16'h0402, SPY_NEXT = 16'h0403;
localparam int SPY_RECORDS = 16'h0404, SPY_TRUNCATED = 16'h0405, SPY_SKIPPED = 16'h0406;
localparam int REPLAY_CONTROL = 16'h0410, REPLAY_FIRST = 16'h0411, REPLAY_COUNT = 16'h0412;
localparam int REPLAY_SPACING = 16'h0413, REPLAY_STATUS = 16'h0414, REPLAY_INJECTED = 16'h0415;
localparam int BOOT = 16'h0001, STATUS = 16'h0002, CONTROL = 16'h0003, CLOCK_PRESENT = 16'h0004;
localparam int CORE_RESETS = 16'h0021, HOST_REJECTS = 16'h0022, EVENT_NUMBER = 16'h0100;
bit [31:0]     host_ring_end = 32'h7C_0000;   // words of the spy ring

function automatic void host_fail(string message);
  host_errors++;
  $display("%0.3f ns ERROR host: %s", $realtime, message);
endfunction

function automatic bit host_has_fault(string name);
  return host_fault == name;
endfunction



task automatic host_read_plan();
  string path, line, keyword, key;
  int fd, number, source;
  real a, b;
  longint value;
  host_words_t words;
  if (!$value$plusargs("host_plan=%s", path)) begin
    host_fail("+host_plan=<file> is required");
    return;
  end
  void'($value$plusargs("host_fault=%s", host_fault));
  fd = $fopen(path, "r");
  if (fd == 0) begin
    host_fail($sformatf("cannot open %s", path));
    return;
  end
  while ($fgets(line, fd) > 0) begin
    if (line.len() < 2) continue;
    void'($sscanf(line, "%s", keyword));
    case (keyword)
      "case":     void'($sscanf(line, "%s %s", keyword, host_case));
      "phase":    begin void'($sscanf(line, "%s %s %f", keyword, key, a)); host_phase[key] = a; end
      "value":    begin void'($sscanf(line, "%s %s %d", keyword, key, value)); host_value[key] = value; end
      "osc_loss": begin void'($sscanf(line, "%s %f %f", keyword, a, b));
                   host_osc_start.push_back(a); host_osc_end.push_back(b); end
      "event":    begin void'($sscanf(line, "%s %d %f", keyword, number, a));
                   host_events.push_back(number); host_slot[number] = a; end
      "counter":  begin void'($sscanf(line, "%s %h %d", keyword, number, value));
                   host_counter_address.push_back(16'(number)); host_counter_value.push_back(value); end
      "slot_read": begin void'($sscanf(line, "%s %h %d %d %s", keyword, number, source, value, key));
                   host_slot_read_address.push_back(16'(number)); host_slot_read_event.push_back(source);
                   host_slot_read_value.push_back(value); host_slot_read_name.push_back(key); end
      "words":    begin void'($sscanf(line, "%s %s %d", keyword, key, value));
                   host_block_address[key] = value; host_parse_words(line, 3, words); host_block[key] = words; end
      "spyflags": begin void'($sscanf(line, "%s %d %d", keyword, number, value)); host_spy[number] = int'(value); end
      "spysrc":   begin void'($sscanf(line, "%s %d %d %d", keyword, number, source, value));
                   host_parse_words(line, 4, words); host_spy_words[16 * number + source] = words;
                   host_spy_count[16 * number + source] = int'(value); end
      "replay":   begin void'($sscanf(line, "%s %h", keyword, number));
                   host_parse_words(line, 2, words); host_replay_address.push_back(number); host_replay.push_back(words); end
      default:    host_fail($sformatf("plan: unknown line: %s", line));
    endcase
  end
  $fclose(fd);
endtask

// Numbers of the plan are decimal, words and addresses hex
function automatic real host_at(string name);
  if (!host_phase.exists(name)) begin
    host_fail($sformatf("plan has no phase %s", name));
    return $realtime;
  end
  return host_phase[name];
endfunction

function automatic longint host_number(string name);
  if (!host_value.exists(name)) begin
    host_fail($sformatf("plan has no value %s", name));
    return 0;
  end
  return host_value[name];
endfunction

task automatic host_wait_until(real t);
  if (t > $realtime) #(t - $realtime);
endtask

// OBSERVATION
// Table writes are counted where the core takes them, so a request executed twice is seen
int  host_table_writes[int];
real host_rst_core_fall = -1.0, host_rst_sys_fall = -1.0, host_rst_rx_fall = -1.0;

always @(posedge u_top.clk_core)
  if (u_top.u_core.tbl_we) begin
    if (u_top.rst_core) host_fail($sformatf("table write to %04h while the core is in reset", u_top.u_core.tbl_addr));
    if (host_table_writes.exists(int'(u_top.u_core.tbl_addr))) host_table_writes[int'(u_top.u_core.tbl_addr)]++;
    else host_table_writes[int'(u_top.u_core.tbl_addr)] = 1;
  end

always @(negedge u_top.rst_core) host_rst_core_fall = $realtime;
always @(negedge u_top.rst_sys)  host_rst_sys_fall = $realtime;
always @(negedge u_top.rst_rx)   host_rst_rx_fall = $realtime;

function automatic int host_writes_of(int address);
  return host_table_writes.exists(address) ? host_table_writes[address] : 0;
endfunction

// First cycle of a frame at the pins, the receive data valid rising on a clock edge
real host_dv_rise = -1.0;
always @(posedge peer_rxc) if (peer_rx_ctl && host_dv_rise < 0.0) host_dv_rise = $realtime;

// HELPERS
// The host starts once the system domain is up, and core accesses wait for STATUS bit 1
bit host_core_seen;

task automatic host_bring_up();
  bit ok;
  int status;
  bit [31:0] value;
  real deadline;
  wait (u_top.rst_sys === 1'b0);
  #(2000.0);
  peer.response_timeout = 20_000.0;
  peer.arp(ok);
  if (!ok) return;
  peer.hello(status);
  deadline = $realtime + 200_000.0;
  host_core_seen = 0;
  while ($realtime < deadline) begin
    host_read(STATUS, value, status);
    host_core_seen = status == peer.OK && value[1];
    if (host_core_seen) break;
    #(2000.0);
  end
  if (!host_core_seen) host_fail("STATUS never showed the core out of reset");
endtask

task automatic host_read(input int address, output bit [31:0] value, output int status);
  peer.read_register(32'(address), value, status);
endtask

task automatic host_write(input int address, input bit [31:0] value, input int expected, input string what);
  int status;
  peer.write_register(32'(address), value, status);
  if (status != expected) host_fail($sformatf("%s: write of %04h answered %0d, expected %0d", what, address, status, expected));
endtask

task automatic host_expect(input int address, input bit [31:0] expected, input bit [31:0] mask, input string what);
  bit [31:0] value;
  int status;
  host_read(address, value, status);
  if (status != peer.OK) host_fail($sformatf("%s: read of %04h answered %0d", what, address, status));
  else if ((value & mask) != (expected & mask))
    host_fail($sformatf("%s: %04h reads %08h, expected %08h under %08h", what, address, value, expected, mask));
endtask

task automatic host_expect_status(input int address, input int expected, input string what);
  bit [31:0] value;
  int status;
  host_read(address, value, status);
  if (status != expected) host_fail($sformatf("%s: read of %04h answered %0d, expected %0d", what, address, status, expected));
endtask

// Whole blocks of 256 words at most a request
task automatic host_read_block(input bit [7:0] op, input bit [31:0] address, input int count, output host_words_t words,
                               output bit ok);
  host_words_t part;
  int status, size;
  words.delete();
  ok = 1;
  for (int done = 0; done < count; done += 256) begin
    size = (count - done > 256) ? 256 : count - done;
    if (op == peer.OP_SPY_READ) peer.spy_read(address + 32'(done), size, part, status);
    else peer.read(address + 32'(done), size, part, status);
    if (status != peer.OK || part.size() != size) begin
      host_fail($sformatf("op %0d of %0d words at %06h answered %0d with %0d words", op, size, address + done, status, part.size()));
      ok = 0;
      break;
    end
    foreach (part[i]) words.push_back(part[i]);
  end
endtask

// SPY RING
// The flag is module state, as in the peer's ARP loop
bit host_frozen_seen;

task automatic host_freeze(output bit ok);
  bit [31:0] value;
  int status;
  real deadline;
  host_wait_until(host_at("sdram_ready"));
  host_write(SPY_CONTROL, 32'h1, peer.OK, "freeze");
  deadline = $realtime + 100_000.0;
  host_frozen_seen = 0;
  while ($realtime < deadline) begin
    host_read(SPY_STATUS, value, status);
    host_frozen_seen = status == peer.OK && value[0];
    if (host_frozen_seen) break;
    #(2000.0);
  end
  if (!host_frozen_seen) host_fail("the spy ring did not show frozen within 100 us of the freeze");
  ok = host_frozen_seen;
endtask

// Ring words from an address on, continued at word 0 past the end of the ring
task automatic host_read_ring_words(input bit [31:0] at, input int count, output host_words_t words, output bit ok);
  host_words_t tail;
  int first;
  first = (at + count > host_ring_end) ? int'(host_ring_end - at) : count;
  host_read_block(peer.OP_SPY_READ, at, first, words, ok);
  if (!ok || first == count) return;
  host_read_block(peer.OP_SPY_READ, 0, count - first, tail, ok);
  foreach (tail[i]) words.push_back(tail[i]);
endtask

// Reads every record from SPY_OLDEST to SPY_NEXT and checks those that the plan gives
task automatic host_read_ring(output int numbers[$], output int flags_of[int], output bit ok);
  bit [31:0] oldest, next, value;
  host_words_t header, record;
  int status, words;
  bit [31:0] at;
  real started;
  numbers.delete();
  ok = 1;
  words = 0;
  started = $realtime;
  host_read(SPY_OLDEST, oldest, status);
  host_read(SPY_NEXT, next, status);
  at = oldest;
  for (int guard = 0; at != next && guard < 64; guard++) begin
    host_read_ring_words(at, 3, header, ok);
    if (!ok) return;
    if (header[0] != 32'h5B1D_0002 || header[2] < 16) begin
      host_fail($sformatf("spy record at %06h: header %08h %08h %08h", at, header[0], header[1], header[2]));
      host_read_ring_words(at, 8, record, ok);
      if (ok) $display("host: ring words from %06h: %p", at, record);
      host_read_ring_words(at + 1, 8, record, ok);
      if (ok) $display("host: ring words from %06h: %p", at + 1, record);
      ok = 0;
      return;
    end
    host_read_ring_words(at, int'(header[2]), record, ok);
    if (!ok) return;
    numbers.push_back(int'(header[1][31:8]));
    flags_of[int'(header[1][31:8])] = int'(header[1][7:0]);
    host_check_spy(int'(header[1][31:8]), record);
    words += int'(header[2]);
    at = (at + header[2] >= host_ring_end) ? at + header[2] - host_ring_end : at + header[2];
  end
  if (at != next) host_fail("more than 64 records between SPY_OLDEST and SPY_NEXT");
  $display("host: %0d spy records, %0d words read in %0.1f us", numbers.size(), words, ($realtime - started) / 1000.0);
endtask

`include "host_spy_decode.svh"

// REPLAY AREA
task automatic host_load_replay();
  int status;
  host_words_t words, part;
  host_wait_until(host_at("sdram_ready"));
  foreach (host_replay[k]) begin
    words = host_replay[k];
    // every hit of link 0 moved, so that the fault reaches the seeds
    if (host_has_fault("replay_word") && k == 0)
      for (int i = 5; i < 3 + int'(words[3][15:0]); i++) words[i] ^= 32'h0010_0000;
    for (int done = 0; done < words.size(); done += 256) begin
      part.delete();
      for (int i = done; i < words.size() && i < done + 256; i++) part.push_back(words[i]);
      peer.replay_write(host_replay_address[k] + 32'(done), part, status);
      if (status != peer.OK) host_fail($sformatf("replay write at %06h answered %0d", host_replay_address[k] + done, status));
    end
  end
  host_write(REPLAY_FIRST, 32'(host_number("replay_first")), peer.OK, "replay list");
  host_write(REPLAY_COUNT, 32'(host_number("replay_count")), peer.OK, "replay list");
  host_write(REPLAY_SPACING, 32'(host_number("replay_spacing")), peer.OK, "replay list");
endtask

`include "host_case_tasks.svh"

// PROGRAM
initial begin : host_program
  host_read_plan();
  if (host_value.exists("ring_end")) host_ring_end = 32'(host_value["ring_end"]);
  peer.log_requests = $test$plusargs("host_log");
  host_bring_up();
  case (host_case)
    "host_access_after_system_reset":            host_case_reset_access();
    "output_links_in_core_reset":                host_case_core_hold_links();
    "host_reference_stop_in_core_access":        host_case_reference_stop();
    "host_system_reset_keeps_counters":          host_case_reset_counters();
    "host_system_reset_keeps_link":              host_case_reset_link();
    "host_mdio_registers_system_reset":          host_case_mdio_reset();
    "host_retry_not_executed_twice":             host_case_retry();
    "host_late_response_previous_boot":          host_case_late_response();
    "host_old_sequence_other_op":                host_case_old_sequence();
    "host_link_sector_map":                      host_case_link_map();
    "host_road_disabled_through_reference_loss": host_case_road_disabled();
    "host_access_during_losses":                 host_case_access_during_losses();
    "host_counters_against_model":               host_case_counters();
    "spy_reference_loss_after_mark":             host_case_spy_reference_loss();
    "spy_event_at_allowance":                    host_case_spy_allowance();
    "spy_freeze_readout_release":                host_case_spy_freeze();
    "spy_first_slot_after_lock":                 host_case_spy_first_slot();
    "spy_ring_wrap":                             host_case_spy_wrap();
    "replay_switch_empty_slot":                  host_case_replay_switch();
    "replay_30khz_with_spy":                     host_case_replay_spy();
    "replay_reference_stop":                     host_case_replay_reference_stop();
    "sdram_bandwidth":                           host_case_bandwidth();
    default: host_fail($sformatf("no host case %s", host_case));
  endcase
  host_errors += peer.total_errors();
  if (host_errors == 0) $display("host: %s PASSED", host_case);
  else $display("host: %s FAILED with %0d errors", host_case, host_errors);
  host_done = 1;
end
