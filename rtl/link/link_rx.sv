// One input link: capture on the forwarded clock, frame parsing on the core clock.
module link_rx #(
  parameter int LINK        = 0,
  parameter int DWELL       = 16,
  parameter int LOSS_CYCLES = 120
) (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic [2:0]  lane,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [23:0] expected_event,
  input  logic        expected_valid,    // expected_event is known, else no frame is a mismatch
  input  logic        retrain_request,   // one cycle, from the host
  input  logic        counter_clear,     // one cycle, clears the counters

  // training handshake with the shared trainer, core clock
  input  logic [2:0]  delay_loadn,
  input  logic [2:0]  delay_step,
  input  logic        delay_direction,
  input  logic        measure_request,
  output logic        measure_done,      // synchronized
  output logic [2:0]  measure_clean,
  output logic        measure_frame,
  output logic        measure_quiet,
  output logic [5:0]  measure_signature,
  input  logic        align_request,
  output logic        align_done,        // synchronized
  output logic        align_pass,
  output logic        align_quiet,
  input  logic        run,
  input  logic        aligned,
  input  logic        lost_alignment,
  output logic        retrain,
  output logic        link_restart,      // the link domain is in reset or has just left it

  output logic        entry_valid,    // frame entries in link order, never held back
  output logic        entry_start,
  output logic        entry_stop,
  output logic [31:0] entry_word,

  output logic        frame_start,
  output logic [23:0] frame_event,
  output logic        frame_end,
  output logic        frame_crc_ok,
  output logic        link_up,

  output logic [15:0] crc_errors,
  output logic [15:0] format_errors,
  output logic [15:0] event_mismatches,
  output logic [15:0] retrains
);

  import tsf_pkg::*;

  // TRAINING HANDSHAKE
  logic measure_done_link, align_done_link;
  logic parser_retrain;

  // The clean, frame and signature bits and align_pass hold still from their done toggle to the next
  // request, so they are read without synchronizers once the toggle has crossed.
  sync2 #(.WIDTH(2)) u_done (
    .clk(clk_core), .rst(rst_core), .d({measure_done_link, align_done_link}), .q({measure_done, align_done})
  );

  assign retrain = parser_retrain || retrain_request;

  // CAPTURE, LINK DOMAIN
  logic        symbol_valid_link;
  logic [11:0] symbol_link;
  logic [2:0]  symbol_idle_lanes;

  link_capture #(.DWELL(DWELL)) u_capture (
    .clk_link(clk_link), .rst_link(rst_link), .lane(lane),
    .delay_loadn(delay_loadn), .delay_step(delay_step), .delay_direction(delay_direction),
    .measure_request(measure_request), .measure_done(measure_done_link),
    .measure_clean(measure_clean), .measure_frame(measure_frame), .measure_quiet(measure_quiet), .measure_signature(measure_signature),
    .align_request(align_request), .align_done(align_done_link), .align_pass(align_pass), .align_quiet(align_quiet),
    .run(run), .symbol_valid(symbol_valid_link), .symbol(symbol_link), .symbol_idle_lanes(symbol_idle_lanes)
  );

  // SYMBOL FIFO
  // Idle symbols are dropped at the high-water mark, which absorbs a link clock faster than the
  // core clock. Hit words and CRCs can hold the idle value (0x333), so an idle is dropped only
  // while the parser waits between frames and the last IDLE_GUARD symbols written were idle. The
  // parser's state lags the writes by at most 22 symbols (16 in the FIFO, its own register and
  // the flag's, the return synchronizer and the write registers), so with a guard of 32 the flag
  // always describes one of those idles and no frame symbol can follow it unseen.
  localparam int SYMBOL_DEPTH_LOG2 = 4;
  localparam int HIGH_WATER        = 10;
  localparam int IDLE_GUARD        = 32;

  logic [SYMBOL_DEPTH_LOG2:0] symbol_level;
  logic        symbol_valid_core;
  logic [11:0] symbol_core;

  logic        symbol_idle_link;
  logic        write_valid, write_idle, write_room;
  logic [11:0] write_symbol;
  logic [$clog2(IDLE_GUARD)-1:0] idle_run, idle_run_next;   // wraps, the guard flag stays
  logic        idle_run_full;
  logic        idle_guard;     // the last IDLE_GUARD symbols written were idle
  logic        between_frames, between_frames_link;

  sync2 u_between_frames (.clk(clk_link), .rst(rst_link), .d(between_frames), .q(between_frames_link));

  // Symbols are written on every second link cycle at most, so the idle count and the guard flag
  // are updated with one write and current in the cycle before the next, where the drop decision
  // is taken into the write's valid flag. The FIFO's write enable is then a gate of flops.
  assign symbol_idle_link = &symbol_idle_lanes;

  always_ff @(posedge clk_link) begin
    write_valid  <= symbol_valid_link && !(symbol_idle_link && !write_room && between_frames_link && idle_guard);
    write_idle   <= symbol_idle_link;
    write_symbol <= symbol_link;
    write_room   <= symbol_level < (SYMBOL_DEPTH_LOG2 + 1)'(HIGH_WATER);
  end

  always_ff @(posedge clk_link)
    if (rst_link) begin
      idle_run      <= '0;
      idle_run_next <= '0;
      idle_run_full <= 1'b0;
      idle_guard    <= 1'b0;
    end else begin
      idle_run_next <= idle_run + 1'b1;
      idle_run_full <= &idle_run;
      if (write_valid) begin
        idle_run   <= write_idle ? idle_run_next : '0;
        idle_guard <= write_idle && (idle_guard || idle_run_full);
      end
    end

  // The FIFO's reset handshake also tells the trainer of a reset of the link domain, which loads
  // every delay to tap 0 and ends what the link side was measuring.
  async_fifo #(.WIDTH(12), .DEPTH_LOG2(SYMBOL_DEPTH_LOG2)) u_symbol_fifo (
    .wr_clk(clk_link), .wr_rst(rst_link),
    .wr_en(write_valid),
    .wr_data(write_symbol), .wr_full(), .wr_level(symbol_level), .wr_ready(),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_en(1'b1),
    .rd_data(symbol_core), .rd_valid(symbol_valid_core), .rd_peer_reset(link_restart)
  );

  // PARSER
  logic        symbol_valid_q;
  logic [11:0] symbol_q;

  always_ff @(posedge clk_core) begin
    symbol_valid_q <= symbol_valid_core && !rst_core;
    symbol_q       <= symbol_core;
  end

  link_parser #(.LINK(LINK), .LOSS_CYCLES(LOSS_CYCLES)) u_parser (
    .clk_core(clk_core), .rst_core(rst_core),
    .symbol_valid(symbol_valid_q), .symbol(symbol_q),
    .aligned(aligned), .retrain(parser_retrain),
    .expected_event(expected_event), .expected_valid(expected_valid), .counter_clear(counter_clear),
    .push_valid(entry_valid), .push_start(entry_start), .push_stop(entry_stop), .push_word(entry_word),
    .frame_start(frame_start), .frame_event(frame_event),
    .frame_end(frame_end), .frame_crc_ok(frame_crc_ok), .link_up(link_up),
    .between_frames(between_frames),
    .crc_errors(crc_errors), .format_errors(format_errors), .event_mismatches(event_mismatches)
  );

  // COUNTERS
  always_ff @(posedge clk_core)
    if (rst_core || counter_clear)
      retrains <= '0;
    else if (lost_alignment)
      retrains <= retrains + 1'b1;

endmodule
