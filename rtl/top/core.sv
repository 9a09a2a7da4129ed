// Core datapath: link side, sector engines and output links around the flywheel.
module core
  import tsf_pkg::*;
  import link_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_edge,

  // INPUT LINKS
  input  logic [5:0]   clk_link,
  input  logic [5:0]   rst_link,
  input  logic [17:0]  link_lane,        // pair i of link n at bit 3*n+i

  // OUTPUT LINKS
  output logic [3:0]   out_clock,
  output logic [11:0]  out_lane,         // pair i of sector s at bit 3*s+i

  // TIMING
  input  logic         mark,             // from the input register of the mark pin
  input  logic         replay_mode,      // already in this domain

  // SPY AND REPLAY
  output logic [5:0]   live_valid,       // parser entries, ahead of the replay injection
  output frame_entry_t live_entry [6],
  output logic [5:0]   live_frame_end,
  input  logic         replay_slot,      // replayed entries replace the parsers' in this slot
  input  logic [5:0]   replay_valid,
  input  frame_entry_t replay_entry [6],
  input  logic         empty_slot,       // switch slot, every sector sends a flagged empty record
  output logic [11:0]  record_symbol [4],

  // HOST CONTROL
  input  logic [5:0]   link_retrain,     // one-cycle requests
  input  logic         tbl_we,
  input  logic [15:0]  tbl_addr,
  input  logic [31:0]  tbl_data,
  input  logic [15:0]  status_addr = 16'h0000,
  input  logic         counter_clear = 1'b0, // one cycle, with a slot start
  output logic [31:0]  status_data,      // a cycle after status_addr

  // STATUS
  output event_ctrl_t  event_ctrl,
  output logic         slot_locked,
  output logic [5:0]   link_up,
  output logic [3:0]   sector_lost,
  output logic [15:0]  out_of_slot_marks,
  output logic [15:0]  missing_marks,
  output logic [15:0]  slot_losses,
  output logic         stores_ready
);

  // FLYWHEEL
  logic        header_valid;
  logic [23:0] header_event;
  logic [3:0]  engine_ready;
  logic        number_valid;
  logic [1:0]  flywheel_state, missing_run;

  flywheel u_flywheel (
    .clk_core(clk_core), .rst_core(rst_core), .ready(stores_ready),
    .mark(mark), .replay_mode(replay_mode),
    .header_valid(header_valid), .header_event(header_event),
    .ctrl(event_ctrl), .number_valid(number_valid),
    .out_of_slot_marks(out_of_slot_marks), .missing_marks(missing_marks), .slot_losses(slot_losses),
    .slot_locked(slot_locked), .lock_state(flywheel_state), .missing_run(missing_run)
  );

  // LINK SIDE
  // The links train only in the idle time at the end of a locked slot
  logic train_window;

  always_ff @(posedge clk_core)
    train_window <= slot_locked && event_ctrl.cycle >= 11'(TRAIN_FIRST) && event_ctrl.cycle <= 11'(TRAIN_LAST);

  logic [5:0]   frame_start;
  logic [23:0]  frame_event [6];
  logic [5:0]   bin1_valid [4], bin3_valid [4], bin1_ready [4], bin3_ready [4];
  bin_hit_t     bin_hit [4][6];
  logic [3:0]   l2_valid, l2_ready, section_done, l2_done;
  l2_hit_t      l2_hit [4];
  logic [15:0]  link_counter [6][12];
  logic [15:0]  late_hits [4];

  link_side u_links (
    .clk_core(clk_core), .rst_core(rst_core),
    .clk_link(clk_link), .rst_link(rst_link), .link_lane(link_lane), .retrain_request(link_retrain),
    .counter_clear(counter_clear),
    .event_ctrl(event_ctrl), .number_valid(number_valid), .slots_locked(slot_locked), .train_window(train_window),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
    .spy_valid(live_valid), .spy_entry(live_entry),
    .replay_active(replay_slot), .replay_valid(replay_valid), .replay_entry(replay_entry),
    .link_up(link_up), .frame_start(frame_start), .frame_event(frame_event),
    .bin1_valid(bin1_valid), .bin3_valid(bin3_valid), .bin_hit(bin_hit),
    .bin1_ready(bin1_ready), .bin3_ready(bin3_ready),
    .l2_valid(l2_valid), .l2_hit(l2_hit), .l2_ready(l2_ready),
    .section_done(section_done), .l2_done(l2_done), .sector_lost(sector_lost),
    .link_counter(link_counter), .late_hits(late_hits)
  );

  // The flywheel takes its event number from the lowest-numbered link that is up.
  always_comb begin
    header_valid = 1'b0;
    header_event = '0;
    for (int n = NLINK - 1; n >= 0; n--)
      if (link_up[n] && frame_start[n]) begin
        header_valid = 1'b1;
        header_event = frame_event[n];
      end
  end

  // A trailer entry ends the frame for the spy
  always_comb
    for (int n = 0; n < NLINK; n++)
      live_frame_end[n] = live_valid[n] && live_entry[n].stop && !live_entry[n].start;

  assign stores_ready = &engine_ready;

  // SECTORS
  // A switch slot between live and replay reaches the record builders through the slot state.
  event_ctrl_t engine_ctrl;

  always_comb begin
    engine_ctrl       = event_ctrl;
    engine_ctrl.empty = empty_slot;
  end

  engine_pkg::engine_status_t engine_status [4];

  for (genvar s = 0; s < NSECTOR; s++) begin : g_sector
    sector_engine #(.SECTOR(s)) u_engine (
      .clk(clk_core), .rst(rst_core), .ev(engine_ctrl),
      .bin_valid1(bin1_valid[s]), .bin_hit1(bin_hit[s]), .bin_ready1(bin1_ready[s]),
      .bin_valid3(bin3_valid[s]), .bin_hit3(bin_hit[s]), .bin_ready3(bin3_ready[s]),
      .l2_valid(l2_valid[s]), .l2_hit(l2_hit[s]), .l2_ready(l2_ready[s]),
      .section_done(section_done[s]), .l2_done(l2_done[s]), .sector_lost(sector_lost[s]),
      .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
      .ready(engine_ready[s]), .status(engine_status[s]), .symbol(record_symbol[s])
    );

    output_link u_out (
      .clk_core(clk_core), .eclk(clk_edge), .rst_core(rst_core),
      .symbol(record_symbol[s]), .lane(out_lane[3*s +: 3]), .lane_clock(out_clock[s])
    );
  end

  // SLOT COUNTERS
  logic [15:0] slots, acquisitions;
  logic        locked_last;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      slots        <= '0;
      acquisitions <= '0;
      locked_last  <= 1'b0;
    end else begin
      locked_last <= slot_locked;
      if (event_ctrl.start)
        slots <= slots + 1'b1;
      if (slot_locked && !locked_last)
        acquisitions <= acquisitions + 1'b1;
      if (counter_clear) begin
        slots        <= '0;
        acquisitions <= '0;
      end
    end

  // RECORD COUNTERS
  logic [15:0] record_count;

  record_counters u_record_counters (
    .clk_core(clk_core), .rst_core(rst_core), .counter_clear(counter_clear),
    .record_symbol(record_symbol),
    .read_sector(status_addr[6:5]), .read_offset(status_addr[2:0]), .read_data(record_count)
  );

  // STATUS READ PORT
  // Counters are 16 bits and wrap. The engines report the counts of their last event.
  logic [15:0] status_word;

  always_comb begin
    status_word = '0;
    case (status_addr[15:8])
      8'h01:
        case (status_addr[7:0])
          8'h00:   status_word = event_ctrl.event_number[15:0];
          8'h01:   status_word = {12'h0, missing_run, flywheel_state};
          8'h02:   status_word = slots;
          8'h03:   status_word = out_of_slot_marks;
          8'h04:   status_word = missing_marks;
          8'h05:   status_word = slot_losses;
          8'h06:   status_word = acquisitions;
          default: ;
        endcase
      8'h02:
        if (status_addr[7:4] < 4'(NLINK) && status_addr[3:0] < 4'd12)
          status_word = link_counter[status_addr[6:4]][status_addr[3:0]];
      8'h03:
        case (status_addr[4:0])
          5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd6, 5'd7:
                   status_word = record_count;
          5'd5:    status_word = {8'h0, engine_status[status_addr[6:5]].l2_overflow};
          5'd10:   status_word = {8'h0, engine_status[status_addr[6:5]].late1};
          5'd11:   status_word = late_hits[status_addr[6:5]];
          5'd12:   status_word = {8'h0, engine_status[status_addr[6:5]].late3};
          5'd13:   status_word = {8'h0, engine_status[status_addr[6:5]].band_clip};
          5'd15:   status_word = {15'h0, engine_status[status_addr[6:5]].scrub_late};
          default: ;
        endcase
      default: ;
    endcase
  end

  // The event number is the one register wider than 16 bits
  always_ff @(posedge clk_core)
    status_data <= status_addr == 16'h0100 ? {8'h0, event_ctrl.event_number} : {16'h0, status_word};

endmodule
