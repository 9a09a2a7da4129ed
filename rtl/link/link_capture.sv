// Input link capture on the forwarded clock: lane delays, pattern checks and symbol gearing.
module link_capture #(
  parameter int DWELL  = 16,  // link cycles per measurement window
  parameter int SETTLE = 12   // link cycles skipped at the start of a window
) (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic [2:0]  lane,

  // delay controls from the core domain, a level and one toggle per tap step
  input  logic [2:0]  delay_loadn,
  input  logic [2:0]  delay_step,
  input  logic        delay_direction,     // level, 1 steps towards a shorter delay

  // requests are toggles, results hold still from one done toggle to the next request
  input  logic        measure_request,
  output logic        measure_done,
  output logic [2:0]  measure_clean,
  output logic        measure_frame,       // a frame sign in the window, measure again
  output logic        measure_quiet,       // no frame sign for QUIET_CYCLES before the window
  output logic [5:0]  measure_signature,   // lane i at [2*i +: 2]
  input  logic        align_request,
  output logic        align_done,
  output logic        align_pass,
  output logic        align_quiet,
  input  logic        run,

  output logic        symbol_valid,
  output logic [11:0] symbol,
  output logic [2:0]  symbol_idle_lanes   // lane i of symbol holds the idle nibble
);

  import tsf_pkg::*;
  import link_pkg::STEP_TAPS;

  // DELAY CONTROLS
  // The IOLOGIC samples LOADN, MOVE and DIRECTION on the link clock, so all three are re-timed here. A
  // step becomes STEP_TAPS MOVE pulses of one cycle with a low cycle after each, shifted out of a
  // register. The trainer's steps of one link are at least 12 link cycles apart, so the pulses of two
  // steps never overlap, and they end within the window's settle time.
  logic [2:0] loadn_sync, step_sync, step_seen;
  logic [2:0] delay_loadn_q, delay_move;
  logic       direction_sync, delay_direction_q;
  logic [2*STEP_TAPS-1:0] move_train [3];

  if (SETTLE < 2 * STEP_TAPS + 4) begin : g_check
    $error("link_capture: SETTLE is shorter than the MOVE pulses of one step");
  end

  // The toggles from the core are followed in reset as well, so the link side's copies match the
  // core's when the reset ends and no step or request goes out for an edge from before it.
  // The done toggles are not reset for the same reason.
  sync2 #(.WIDTH(4)) u_delay_levels (
    .clk(clk_link), .rst(rst_link), .d({delay_direction, delay_loadn}), .q({direction_sync, loadn_sync})
  );

  sync2 #(.WIDTH(3)) u_delay_steps (.clk(clk_link), .rst(1'b0), .d(delay_step), .q(step_sync));

  always_ff @(posedge clk_link)
    if (rst_link) begin
      step_seen         <= step_sync;
      delay_loadn_q     <= '0;
      delay_direction_q <= 1'b0;
      delay_move        <= '0;
      move_train        <= '{default: '0};
    end else begin
      step_seen         <= step_sync;
      delay_loadn_q     <= loadn_sync;
      delay_direction_q <= direction_sync;
      for (int i = 0; i < 3; i++) begin
        move_train[i] <= step_sync[i] ^ step_seen[i] ? {STEP_TAPS{2'b01}} : move_train[i] >> 1;
        delay_move[i] <= move_train[i][0];
      end
    end

  // I/O PRIMITIVES
  logic [2:0] delayed, rise, fall;

  for (genvar i = 0; i < 3; i++) begin : g_lane
    DELAYF u_delay (
      .A(lane[i]), .LOADN(delay_loadn_q[i]), .MOVE(delay_move[i]), .DIRECTION(delay_direction_q),
      .Z(delayed[i]), .CFLAG()
    );
    IDDRX1F u_iddr (.D(delayed[i]), .SCLK(clk_link), .RST(rst_link), .Q0(rise[i]), .Q1(fall[i]));
  end

  // SAMPLE HISTORY
  // Bits enter at the bottom, so the earliest bit of a nibble is its most significant one. The
  // pair register feeds only the history, so the placer can keep it between the pad and the
  // logic, and the checks below read the pairs from the history a cycle later.
  logic [1:0] pair [3];
  logic [9:0] history [3];
  logic       phase;

  always_ff @(posedge clk_link) begin
    for (int i = 0; i < 3; i++) begin
      pair[i]    <= {rise[i], fall[i]};
      history[i] <= {history[i][7:0], pair[i]};
    end
    phase <= rst_link ? 1'b0 : ~phase;
  end

  // Every rotation of 0011 and nothing else gives a pair that is the complement of the one before.
  // Near a bit edge only the bits taken at the data transitions of 0011 move, which are all rising or
  // all falling samples, so the other edge still alternates. A frame makes both edges irregular.
  logic [2:0] rise_alternates, fall_alternates;

  always_ff @(posedge clk_link)
    for (int i = 0; i < 3; i++) begin
      rise_alternates[i] <= history[i][1] != history[i][3];
      fall_alternates[i] <= history[i][0] != history[i][2];
    end

  // FRAME SIGNS
  // Wherever a lane samples idle, every other boundary of 0011 lies between equal bits, so one edge
  // alternates however much the data jitters. Both edges of one lane breaking within SIGN_SPAN
  // cycles is therefore a frame sign, and the sync word gives one on pair 0 within two symbols at
  // any sampling phase. Frame data can look like idle on one edge or on both for a long time, so a
  // missing sign proves nothing inside a frame. It does after QUIET_CYCLES: any frame that started
  // since has shown its header, and an older one has ended, because a frame is at most 720 symbols.
  localparam int SIGN_SPAN    = 8;
  localparam int REPORT_DELAY = 7;             // a frame that starts at the end of the window shows by then
  localparam int QUIET_CYCLES = 2 * 720 + 32;

  logic [SIGN_SPAN-2:0] rise_breaks [3], fall_breaks [3];
  logic [2:0]  rise_recent, fall_recent, lane_sign;
  logic        frame_sign;
  logic [11:0] quiet_timer;   // counts down to -1 and stops there
  logic        quiet;

  assign quiet = quiet_timer[11];

  always_ff @(posedge clk_link)
    if (rst_link) begin
      rise_breaks <= '{default: '0};
      fall_breaks <= '{default: '0};
      rise_recent <= '0;
      fall_recent <= '0;
      lane_sign   <= '0;
      frame_sign  <= 1'b0;
      quiet_timer <= 12'(QUIET_CYCLES - 2);
    end else begin
      for (int i = 0; i < 3; i++) begin
        rise_breaks[i] <= {rise_breaks[i][SIGN_SPAN-3:0], !rise_alternates[i]};
        fall_breaks[i] <= {fall_breaks[i][SIGN_SPAN-3:0], !fall_alternates[i]};
        rise_recent[i] <= |{rise_breaks[i], !rise_alternates[i]};
        fall_recent[i] <= |{fall_breaks[i], !fall_alternates[i]};
        lane_sign[i]   <= rise_recent[i] && fall_recent[i];
      end
      frame_sign <= |lane_sign;

      if (frame_sign)
        quiet_timer <= 12'(QUIET_CYCLES - 2);
      else if (!quiet)
        quiet_timer <= quiet_timer - 1'b1;
    end

  // REQUEST SYNCHRONIZERS
  logic measure_request_sync, align_request_sync, run_sync;
  logic measure_seen, align_seen;

  sync2 #(.WIDTH(2)) u_requests (
    .clk(clk_link), .rst(1'b0), .d({measure_request, align_request}), .q({measure_request_sync, align_request_sync})
  );

  sync2 u_run (.clk(clk_link), .rst(rst_link), .d(run), .q(run_sync));

  /* verilator lint_off PROCASSINIT */
  logic measure_done_q = 1'b0;
  logic align_done_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign measure_done = measure_done_q;
  assign align_done   = align_done_q;

  // MEASUREMENT WINDOW
  logic [5:0] window_timer;
  logic       measuring, window_open, window_start, window_close, window_report;
  logic       window_signed, window_quiet;
  logic [2:0] rise_steady, fall_steady;

  always_ff @(posedge clk_link)
    if (rst_link) begin
      measure_seen      <= measure_request_sync;
      measuring         <= 1'b0;
      window_open       <= 1'b0;
      window_start      <= 1'b0;
      window_close      <= 1'b0;
      window_report     <= 1'b0;
      window_signed     <= 1'b0;
      window_timer      <= '0;
      rise_steady       <= '0;
      fall_steady       <= '0;
      measure_clean     <= '0;
      measure_frame     <= 1'b0;
      measure_quiet     <= 1'b0;
      window_quiet      <= 1'b0;
      measure_signature <= '0;
    end else begin
      measure_seen  <= measure_request_sync;
      window_timer  <= measuring ? window_timer + 1'b1 : '0;
      window_start  <= measuring && window_timer == 6'(SETTLE - 1);
      window_close  <= measuring && window_timer == 6'(SETTLE + DWELL - 1);
      window_report <= measuring && window_timer == 6'(SETTLE + DWELL + REPORT_DELAY - 1);

      if (measure_seen != measure_request_sync)
        measuring <= 1'b1;
      else if (window_report)
        measuring <= 1'b0;

      if (window_start) begin
        window_open <= 1'b1;
        rise_steady <= '1;
        fall_steady <= '1;
      end else if (window_close)
        window_open <= 1'b0;
      else if (window_open) begin
        rise_steady <= rise_steady & rise_alternates;
        fall_steady <= fall_steady & fall_alternates;
      end

      window_signed <= window_start ? frame_sign : window_signed || frame_sign;
      if (window_start)
        window_quiet <= quiet;
      if (window_report) begin
        measure_clean <= rise_steady & fall_steady;
        measure_frame <= window_signed || frame_sign;
        measure_quiet <= window_quiet;
        measure_done_q <= ~measure_done_q;
      end

      if (window_open && phase == 1'b1)
        measure_signature <= {history[2][1:0], history[1][1:0], history[0][1:0]};
    end

  // BIT ALIGNMENT
  // Lane 0 takes its alignment from offsets 2 to 5 and the others the nearest one from two bits
  // before to one bit after, which covers a lane skew of about one bit besides the trained delays.
  function automatic logic [3:0] lead_offset(input logic [6:0] hits);
    lead_offset = 4'd2;
    for (int p = 5; p >= 2; p--)
      if (hits[p])
        lead_offset = 4'(p);
  endfunction

  function automatic logic [3:0] follow_offset(input logic [6:0] hits, input int lead);
    follow_offset = 4'(lead);
    for (int p = lead + 1; p >= lead - 2; p--)
      if (hits[p])
        follow_offset = 4'(p);
  endfunction

  // The steps are single flags rather than an encoded state, to keep the enables shallow at 240 MHz.
  logic       snapshot_wait, lead_step, candidate_step, follow_step, checking;
  logic [9:0] snapshot [3];
  logic [6:0] pattern_hits [3];   // bit p set when the nibble at offset p is 0011
  logic [3:0] candidate [3][4];   // offset of lanes 1 and 2 for each lead offset from 2 to 5
  logic [3:0] offset [3];
  logic [5:0] align_timer;
  logic       symbol_idle;
  logic       check_armed, check_last;
  logic       offsets_valid;
  logic       align_signed;

  always_ff @(posedge clk_link)
    if (rst_link) begin
      align_seen    <= align_request_sync;
      snapshot_wait <= 1'b0;
      lead_step     <= 1'b0;
      candidate_step <= 1'b0;
      follow_step   <= 1'b0;
      checking      <= 1'b0;
      align_pass    <= 1'b0;
      offsets_valid <= 1'b0;
      align_signed  <= 1'b0;
      align_quiet   <= 1'b0;
    end else begin
      align_seen  <= align_request_sync;
      lead_step      <= snapshot_wait && phase == 1'b0;
      candidate_step <= lead_step;
      follow_step    <= candidate_step;

      if (align_seen != align_request_sync) begin
        snapshot_wait <= 1'b1;
        offsets_valid <= 1'b0;
      end else if (phase == 1'b0)
        snapshot_wait <= 1'b0;

      align_signed <= align_seen != align_request_sync ? frame_sign : align_signed || frame_sign;
      if (align_seen != align_request_sync)
        align_quiet <= quiet;

      if (follow_step) begin
        checking   <= 1'b1;
        align_pass <= 1'b1;
      end else if (checking) begin
        // symbol_idle below holds the check of the nibbles taken three cycles ago, on an even phase
        if (check_armed && phase == 1'b1 && !symbol_idle)
          align_pass <= 1'b0;
        if (check_last) begin
          checking      <= 1'b0;
          offsets_valid <= align_pass && !align_signed;
          align_done_q  <= ~align_done_q;
          if (align_signed)
            align_pass <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk_link) begin
    align_timer <= follow_step ? '0 : align_timer + 1'b1;
    check_armed <= follow_step ? 1'b0 : check_armed || align_timer == 6'd3;
    check_last  <= checking && align_timer == 6'(2 * DWELL + 2 + REPORT_DELAY);

    if (snapshot_wait && phase == 1'b0)
      for (int i = 0; i < 3; i++)
        snapshot[i] <= history[i];

    // The pattern hits and candidates follow the snapshot freely and settle before they are used
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < 7; p++)
        pattern_hits[i][p] <= snapshot[i][p +: 4] == 4'b0011;

    for (int i = 1; i < 3; i++)
      for (int l = 0; l < 4; l++)
        candidate[i][l] <= follow_offset(pattern_hits[i], l + 2);

    if (candidate_step)
      offset[0] <= lead_offset(pattern_hits[0]);

    if (follow_step) begin
      offset[1] <= candidate[1][offset[0][1:0] - 2'd2];
      offset[2] <= candidate[2][offset[0][1:0] - 2'd2];
    end
  end

  // SYMBOL GEARING
  // The offsets are turned into one-hot selects and the nibble pick is split over two cycles,
  // pairs of offsets first and their OR after, to keep each cycle at one LUT level.
  logic [6:0] select [3];
  logic [3:0] pick_part [3][4];
  logic [3:0] picked [3];
  logic       take;

  function automatic logic [3:0] pick(input logic [9:0] bits, input logic [6:0] one_hot, input int first, input int last);
    pick = '0;
    for (int p = first; p <= last; p++)
      pick |= bits[p +: 4] & {4{one_hot[p]}};
  endfunction

  always_ff @(posedge clk_link) begin
    take <= run_sync && offsets_valid && phase == 1'b0 && !rst_link;
    for (int i = 0; i < 3; i++) begin
      select[i] <= 7'b1 << offset[i];
      for (int k = 0; k < 4; k++)
        pick_part[i][k] <= pick(history[i], select[i], 2 * k, k == 3 ? 6 : 2 * k + 1);
    end
  end

  always_comb
    for (int i = 0; i < 3; i++)
      picked[i] = pick_part[i][0] | pick_part[i][1] | pick_part[i][2] | pick_part[i][3];

  // Symbols are taken on even phases, the phase on which the offsets were found
  always_ff @(posedge clk_link) begin
    symbol_valid <= take && !rst_link;
    for (int i = 0; i < 3; i++) begin
      symbol[4 * i +: 4]   <= picked[i];
      symbol_idle_lanes[i] <= picked[i] == IDLE_SYMBOL[3:0];
    end
    symbol_idle  <= &symbol_idle_lanes;
  end

endmodule
