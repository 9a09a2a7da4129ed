// Six input links with their receivers, the replay injection and spy taps, and the hit path behind them.
module link_side
  import tsf_pkg::*;
  import link_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,

  // INPUT LINKS
  input  logic [5:0]    clk_link,
  input  logic [5:0]    rst_link,
  input  logic [17:0]   link_lane,           // pair i of link n at bit 3*n+i
  input  logic [5:0]    retrain_request,
  input  logic          counter_clear,       // one cycle, clears the counters

  // SLOTS AND TABLES
  input  event_ctrl_t   event_ctrl,
  input  logic          number_valid,        // event_ctrl.event_number is known
  input  logic          slots_locked,        // event_ctrl follows the marks
  input  logic          train_window,        // a training window asked for now falls into a slot's idle time
  input  logic          tbl_we,
  input  logic [15:0]   tbl_addr,
  input  logic [31:0]   tbl_data,

  // SPY AND REPLAY
  output logic [5:0]    spy_valid,
  output frame_entry_t  spy_entry [6],
  input  logic          replay_active,       // changes only at slot starts
  input  logic [5:0]    replay_valid,
  input  frame_entry_t  replay_entry [6],

  // HEADERS
  output logic [5:0]    link_up,
  output logic [5:0]    frame_start,
  output logic [23:0]   frame_event [6],

  // SECTORS
  output logic [5:0]    bin1_valid [4],
  output logic [5:0]    bin3_valid [4],
  output bin_hit_t      bin_hit [4][6],
  input  logic [5:0]    bin1_ready [4],
  input  logic [5:0]    bin3_ready [4],
  output logic [3:0]    l2_valid,
  output l2_hit_t       l2_hit [4],
  input  logic [3:0]    l2_ready,
  output logic [3:0]    section_done,
  output logic [3:0]    l2_done,
  output logic [3:0]    sector_lost,

  // COUNTERS
  output logic [15:0]   link_counter [6][12],  // by link, in the order of the status map
  output logic [15:0]   late_hits [4]
);

  // TRAINER
  // One engine trains all six links, each visited every sixth cycle.
  logic [5:0][2:0] delay_loadn, delay_step, measure_clean;
  logic [5:0]      delay_direction, measure_frame, measure_quiet, align_quiet;
  logic [5:0][5:0] measure_signature;
  logic [5:0]      measure_request, measure_done, align_request, align_done, align_pass;
  logic [5:0]      run, aligned, lost_alignment, retrain, link_restart;

  link_train #(.NLINKS(NLINK)) u_train (
    .clk_core(clk_core), .rst_core(rst_core), .retrain(retrain), .link_restart(link_restart),
    .slots_locked(slots_locked), .window_open(train_window),
    .delay_loadn(delay_loadn), .delay_step(delay_step), .delay_direction(delay_direction),
    .measure_request(measure_request), .measure_done(measure_done),
    .measure_clean(measure_clean), .measure_frame(measure_frame), .measure_quiet(measure_quiet),
    .measure_signature(measure_signature),
    .align_request(align_request), .align_done(align_done), .align_pass(align_pass), .align_quiet(align_quiet),
    .run(run), .aligned(aligned), .lost_alignment(lost_alignment)
  );

  // RECEIVERS
  logic [5:0]   in_valid;
  frame_entry_t in_entry [6];
  logic [15:0]  hit_counter [6][5];

  for (genvar n = 0; n < NLINK; n++) begin : g_link
    logic         entry_valid, entry_start, entry_stop;
    logic [31:0]  entry_word;
    logic [15:0]  crc_errors, format_errors, event_mismatches, retrains;

    link_rx #(.LINK(n)) u_rx (
      .clk_link(clk_link[n]), .rst_link(rst_link[n]), .lane(link_lane[3*n +: 3]),
      .clk_core(clk_core), .rst_core(rst_core),
      .expected_event(event_ctrl.event_number), .expected_valid(number_valid),
      .retrain_request(retrain_request[n]), .counter_clear(counter_clear),
      .delay_loadn(delay_loadn[n]), .delay_step(delay_step[n]), .delay_direction(delay_direction[n]),
      .measure_request(measure_request[n]), .measure_done(measure_done[n]),
      .measure_clean(measure_clean[n]), .measure_frame(measure_frame[n]), .measure_quiet(measure_quiet[n]), .measure_signature(measure_signature[n]),
      .align_request(align_request[n]), .align_done(align_done[n]), .align_pass(align_pass[n]), .align_quiet(align_quiet[n]),
      .run(run[n]), .aligned(aligned[n]), .lost_alignment(lost_alignment[n]), .retrain(retrain[n]),
      .link_restart(link_restart[n]),
      .entry_valid(entry_valid), .entry_start(entry_start), .entry_stop(entry_stop), .entry_word(entry_word),
      .frame_start(frame_start[n]), .frame_event(frame_event[n]), .frame_end(),
      .frame_crc_ok(), .link_up(link_up[n]),
      .crc_errors(crc_errors), .format_errors(format_errors), .event_mismatches(event_mismatches),
      .retrains(retrains)
    );

    // REPLAY INJECTION AND SPY TAP
    // In a replay slot the replayed entries take the place of the parser's. The tap is the parser's
    // own stream, because the replay engine passes it on to the spy in live slots and sends its
    // replayed entries there itself.
    assign spy_valid[n] = entry_valid;
    assign spy_entry[n] = frame_entry_t'{entry_start, entry_stop, entry_word};
    assign in_valid[n]  = replay_active ? replay_valid[n] : entry_valid;
    assign in_entry[n]  = replay_active ? replay_entry[n] : spy_entry[n];

    // LINK COUNTERS
    logic [15:0] frames, losses;
    logic        up_last;

    always_ff @(posedge clk_core)
      if (rst_core) begin
        frames  <= '0;
        losses  <= '0;
        up_last <= 1'b0;
      end else if (counter_clear) begin
        frames  <= '0;
        losses  <= '0;
        up_last <= link_up[n];
      end else begin
        up_last <= link_up[n];
        if (frame_start[n])
          frames <= frames + 1'b1;
        if (up_last && !link_up[n])
          losses <= losses + 1'b1;
      end

    assign link_counter[n] = '{{15'h0, link_up[n]}, frames, crc_errors, format_errors, event_mismatches,
                               losses, retrains, hit_counter[n][4], hit_counter[n][0], hit_counter[n][1],
                               hit_counter[n][2], hit_counter[n][3]};
  end

  // HIT PATH
  // A replay slot does not depend on the links, so they count as up in it, and no sector is lost.
  logic [3:0] slot_lost;
  logic       replay_last;

  link_hits u_hits (
    .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl), .counter_clear(counter_clear),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .in_valid(in_valid), .in_entry(in_entry), .link_up(link_up | {6{replay_active}}),
    .bin1_valid(bin1_valid), .bin3_valid(bin3_valid), .bin_hit(bin_hit),
    .bin1_ready(bin1_ready), .bin3_ready(bin3_ready),
    .l2_valid(l2_valid), .l2_hit(l2_hit), .l2_ready(l2_ready),
    .section_done(section_done), .l2_done(l2_done), .sector_lost(slot_lost),
    .hit_counter(hit_counter), .late_hits(late_hits)
  );

  // The lost flags of a replay slot clear a cycle after the next slot has started, so the mask is
  // held for that cycle too.
  always_ff @(posedge clk_core)
    if (rst_core) replay_last <= 1'b0;
    else          replay_last <= replay_active;

  assign sector_lost = slot_lost & ~{4{replay_active || replay_last}};

endmodule
