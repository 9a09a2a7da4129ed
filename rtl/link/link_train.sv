// Delay and bit alignment training of the input links, one engine visiting each link in turn.
module link_train #(
  parameter int NLINKS      = 6,
  parameter int RETRY_LIMIT = 96,    // windows or alignments tried again before the sweep starts over
  parameter int MIN_EYE     = 5,     // steps, 16 taps from the first to the last
  parameter int TIMEOUT     = 1023,  // core cycles without an answer from the link domain
  parameter int START_VISITS = 16    // visits from a link's restart to its first request
) (
  input  logic                        clk_core,
  input  logic                        rst_core,
  input  logic [NLINKS-1:0]           retrain,
  input  logic [NLINKS-1:0]           link_restart,      // the link domain is in reset or has just left it
  input  logic                        slots_locked,      // the slot timing is known
  input  logic                        window_open,       // a window asked for now lies in the slot's idle time

  output logic [NLINKS-1:0][2:0]      delay_loadn,
  output logic [NLINKS-1:0][2:0]      delay_step,        // toggles, one per step of STEP_TAPS taps
  output logic [NLINKS-1:0]           delay_direction,   // 1 while the steps shorten the delay

  output logic [NLINKS-1:0]           measure_request,
  input  logic [NLINKS-1:0]           measure_done,      // synchronized
  input  logic [NLINKS-1:0][2:0]      measure_clean,     // quasi-static, read after measure_done
  input  logic [NLINKS-1:0]           measure_frame,
  input  logic [NLINKS-1:0]           measure_quiet,
  input  logic [NLINKS-1:0][5:0]      measure_signature,
  output logic [NLINKS-1:0]           align_request,
  input  logic [NLINKS-1:0]           align_done,        // synchronized
  input  logic [NLINKS-1:0]           align_pass,        // quasi-static, read after align_done
  input  logic [NLINKS-1:0]           align_quiet,

  output logic [NLINKS-1:0]           run,
  output logic [NLINKS-1:0]           aligned,
  output logic [NLINKS-1:0]           lost_alignment     // one cycle each time a trained link starts over
);

  localparam int POSITIONS = 128 / link_pkg::STEP_TAPS;   // delay steps in a sweep
  localparam int SLOT_BITS = NLINKS > 1 ? $clog2(NLINKS) : 1;
  localparam int TIMEOUT_VISITS = (TIMEOUT + NLINKS - 1) / NLINKS;
  localparam int MOVE_VISITS = NLINKS >= 6 ? 1 : NLINKS >= 3 ? 2 : 4;

  if (NLINKS < 2) begin : g_check
    $error("link_train needs NLINKS of 2 or more");
  end

  typedef enum logic [2:0] {T_START, T_WAIT, T_BEST, T_LOAD, T_MOVE, T_ALIGN, T_RUN} train_state_t;

  typedef struct packed {
    logic       good;        // clean in the last window
    logic [1:0] signature;
    logic [6:0] centre;      // start + (length - 1) / 2, kept as the run grows
    logic [7:0] length;
  } run_t;

  typedef struct packed {
    logic [6:0] centre;
    logic [7:0] length;
  } best_t;

  typedef struct packed {
    train_state_t state;
    logic [6:0]   position;  // delay step
    logic [9:0]   timer;     // visits
    logic [6:0]   retries;
    logic         first_position;
    logic         pending;   // request waits for window_open
    logic         gated;     // request went out while window_open
    logic         done_seen;
  } control_t;

  // SLOT
  // Each link is visited every NLINKS cycles. Its context sits in LUT RAM, read into registers a
  // cycle ahead of the visit (read_slot) and written at its end (slot), while the requests and
  // delay controls stay in flops. The lane runs and best runs have RAMs of their own that are
  // written only when they change. A visit's write lands NLINKS - 1 cycles before the next read
  // of its slot, so the engine needs two slots at least.
  logic [SLOT_BITS-1:0] read_slot, slot;

  always_ff @(posedge clk_core) begin
    if (rst_core || read_slot == SLOT_BITS'(NLINKS - 1))
      read_slot <= '0;
    else
      read_slot <= read_slot + 1'b1;
    slot <= read_slot;
  end

  control_t control_ram [NLINKS];
  control_t stored, current, next;
  logic [NLINKS-1:0] fresh;            // context not written since reset
  logic [NLINKS-1:0] retrain_seen;     // a retrain since the link's last visit

  always_ff @(posedge clk_core)
    stored <= control_ram[read_slot];

  logic restart_now, fresh_now, start_now;

  always_comb begin
    current = stored;
    if (start_now)
      current.state = T_START;
  end

  // VISIT INPUTS
  logic       done_now, align_done_now, align_pass_now, align_quiet_now, retrain_now;
  logic [2:0] clean_now;
  logic       frame_now, quiet_now;
  logic [5:0] signature_now;
  logic [2:0] loadn_now, step_now;
  logic       direction_now;
  logic       measure_now, align_now, open_now;
  logic       may_ask;      // a request may go out in this visit

  // The answers and the link's request and delay flops are taken with the context, a cycle ahead
  // of the visit. The flops were written at the end of the link's previous visit.
  always_ff @(posedge clk_core) begin
    loadn_now      <= delay_loadn[read_slot];
    step_now       <= delay_step[read_slot];
    direction_now  <= delay_direction[read_slot];
    measure_now    <= measure_request[read_slot];
    align_now      <= align_request[read_slot];
    done_now       <= measure_done[read_slot];
    align_done_now <= align_done[read_slot];
    align_pass_now <= align_pass[read_slot];
    align_quiet_now <= align_quiet[read_slot];
    clean_now      <= measure_clean[read_slot];
    frame_now      <= measure_frame[read_slot];
    quiet_now      <= measure_quiet[read_slot];
    signature_now  <= measure_signature[read_slot];
    restart_now    <= link_restart[read_slot];
    fresh_now      <= fresh[read_slot];
    start_now      <= fresh[read_slot] || link_restart[read_slot];
    open_now       <= window_open;
    may_ask        <= window_open || !slots_locked;
  end

  assign retrain_now = retrain_seen[slot] || retrain[slot];

  // LANES
  logic       lanes_clear, lanes_track, lanes_best;
  logic [2:0] lane_small, lane_move;

  for (genvar i = 0; i < 3; i++) begin : g_lane
    run_t  run_ram [NLINKS];
    best_t best_ram [NLINKS];
    run_t  lane_run, run_next;
    best_t best, best_read;
    logic  longer, eye_small;

    assign best_read = best_ram[read_slot];

    always_ff @(posedge clk_core) begin
      lane_run  <= run_ram[read_slot];
      best      <= best_read;
      eye_small <= best_read.length < 8'(MIN_EYE);
    end

    always_comb begin
      run_next.good      = clean_now[i];
      run_next.signature = signature_now[2*i +: 2];
      run_next.centre    = lane_run.centre;
      if (clean_now[i] && lane_run.good && !current.first_position && signature_now[2*i +: 2] == lane_run.signature) begin
        run_next.length = lane_run.length + 1'b1;
        run_next.centre = lane_run.centre + 7'(!lane_run.length[0]);
      end else if (clean_now[i]) begin
        run_next.length = 8'd1;
        run_next.centre = current.position;
      end else
        run_next.length = '0;
      if (lanes_clear)
        run_next = '0;
    end

    assign longer        = lane_run.length > best.length;
    assign lane_small[i] = eye_small;
    assign lane_move[i]  = best.centre < current.position;

    always_ff @(posedge clk_core) begin
      if (lanes_clear || lanes_track)
        run_ram[slot] <= run_next;
      if (lanes_clear || (lanes_best && longer))
        best_ram[slot] <= lanes_clear ? '0 : best_t'{lane_run.centre, lane_run.length};
    end
  end

  // ENGINE
  logic [2:0] loadn_next, step_next;
  logic       direction_next;
  logic       measure_next, align_next, run_set, run_clear, aligned_set, lost;
  logic       answer, align_answer, retries_spent, window_clear, align_clear;

  // A window counts when it showed no frame sign, and it either lay in the slot's idle time or the
  // link had shown no sign for a frame's length before it
  assign answer        = current.done_seen != done_now;
  assign align_answer  = current.done_seen != align_done_now;
  assign retries_spent = current.retries == 7'(RETRY_LIMIT - 1);
  assign window_clear  = current.gated || quiet_now;
  assign align_clear   = current.gated || align_quiet_now;

  always_comb begin
    next           = current;
    next.timer     = current.timer + 1'b1;
    loadn_next     = loadn_now;
    step_next      = step_now;
    direction_next = direction_now;
    measure_next   = measure_now;
    align_next     = align_now;
    run_set        = 1'b0;
    run_clear      = 1'b0;
    aligned_set    = 1'b0;
    lost           = 1'b0;
    lanes_clear    = 1'b0;
    lanes_track    = 1'b0;
    lanes_best     = 1'b0;

    case (current.state)
      // SWEEP START
      // A reset of the link domain loads every delay to tap 0 and ends what the link side was
      // measuring, so the sweep starts over from step 0 once the reset has ended. A request
      // that the core sent before it saw the reset, after a reset of a few cycles, is answered
      // within about 300 ns of the reset's end, so the first request waits START_VISITS visits
      // and takes its done toggle after that answer. The first window is asked for after the
      // delay jump of LOADN.
      T_START: begin
        loadn_next          = '0;
        direction_next      = 1'b0;
        run_clear           = 1'b1;
        lanes_clear         = 1'b1;
        lost                = restart_now && stored.state == T_RUN && !fresh_now;
        next.position       = '0;
        next.first_position = 1'b1;
        next.retries        = '0;
        next.pending        = 1'b1;
        if (restart_now || fresh_now)
          next.timer = '0;
        else if (current.timer >= 10'(START_VISITS)) begin
          next.timer = '0;
          next.state = T_WAIT;
        end
      end

      // STEP MEASUREMENT
      // Once the slot timing is known, windows are asked for only in the slot's idle time, and no
      // frame symbol can reach them. Before that, a window counts only when the link has been
      // quiet for a frame's length. A window with a frame sign is measured again, and a step that
      // gets only such windows for RETRY_LIMIT starts the sweep over.
      // LOADN is released only once the window at step 0 has come back, which proves that the link
      // clock ran while LOADN was low. A LOADN pulse sent while the clock is stopped is lost.
      T_WAIT:
        if (current.pending) begin
          next.timer = '0;
          if (may_ask) begin
            measure_next   = !measure_now;
            next.done_seen = done_now;
            next.pending   = 1'b0;
            next.gated     = open_now;
          end
        end else if (answer) begin
          next.done_seen = done_now;
          next.timer     = '0;
          loadn_next     = '1;
          if (!frame_now && window_clear) begin
            lanes_track = 1'b1;
            next.state  = T_BEST;
          end else if (frame_now && retries_spent)
            next.state = T_START;
          else begin
            next.retries = current.retries + 7'(frame_now);
            measure_next = measure_now ^ may_ask;
            next.pending = !may_ask;
            next.gated   = open_now;
          end
        end else if (current.timer == 10'(TIMEOUT_VISITS))
          next.state = T_START;

      // BEST RUN AND NEXT STEP
      T_BEST: begin
        lanes_best          = 1'b1;
        next.first_position = 1'b0;
        next.retries        = '0;
        next.timer          = '0;
        if (current.position == 7'(POSITIONS - 1))
          next.state = T_LOAD;
        else begin
          next.position  = current.position + 1'b1;
          step_next      = ~step_now;
          measure_next   = measure_now ^ may_ask;
          next.pending   = !may_ask;
          next.gated     = open_now;
          next.done_seen = done_now;
          next.state     = T_WAIT;
        end
      end

      // CENTRE EACH LANE
      // The lanes step back from the last step of the sweep, so no delay jumps.
      T_LOAD: begin
        direction_next = 1'b1;
        next.timer     = '0;
        next.state     = |lane_small ? T_START : T_MOVE;
      end

      // DIRECTION is set a visit ahead of the first step, so the two never reach a DELAYF together.
      // The MOVE pulses of one step take 2 * STEP_TAPS link cycles, so steps are MOVE_VISITS
      // visits apart, at least 12 link cycles.
      T_MOVE:
        if (current.timer != 0 && (current.timer & 10'(MOVE_VISITS - 1)) == 0) begin
          step_next     = step_now ^ lane_move;
          next.position = current.position - 1'b1;
          if (current.position == 7'd0) begin
            next.retries = '0;
            next.timer   = '0;
            next.pending = 1'b1;
            next.state   = T_ALIGN;
          end
        end

      // BIT ALIGNMENT
      T_ALIGN:
        if (current.pending) begin
          next.timer = '0;
          if (may_ask) begin
            align_next     = !align_now;
            next.done_seen = align_done_now;
            next.pending   = 1'b0;
            next.gated     = open_now;
          end
        end else if (align_answer) begin
          next.done_seen = align_done_now;
          next.timer     = '0;
          if (align_pass_now && align_clear) begin
            run_set    = 1'b1;
            next.state = T_RUN;
          end else if (!align_pass_now && retries_spent)
            next.state = T_START;
          else begin
            next.retries = current.retries + 7'(!align_pass_now);
            align_next   = align_now ^ may_ask;
            next.pending = !may_ask;
            next.gated   = open_now;
          end
        end else if (current.timer == 10'(TIMEOUT_VISITS))
          next.state = T_START;

      T_RUN: begin
        aligned_set = 1'b1;
        next.timer  = current.timer;
        if (retrain_now) begin
          lost       = 1'b1;
          next.state = T_START;
        end
      end

      default: next.state = T_START;
    endcase
  end

  // WRITE BACK
  always_ff @(posedge clk_core)
    control_ram[slot] <= next;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      fresh           <= '1;
      retrain_seen    <= '0;
      delay_loadn     <= '0;
      delay_step      <= '0;
      delay_direction <= '0;
      measure_request <= '0;
      align_request   <= '0;
      run             <= '0;
      aligned         <= '0;
      lost_alignment  <= '0;
    end else begin
      lost_alignment <= '0;
      retrain_seen   <= retrain_seen | retrain;

      fresh[slot]           <= 1'b0;
      retrain_seen[slot]    <= 1'b0;
      delay_loadn[slot]     <= loadn_next;
      delay_step[slot]      <= step_next;
      delay_direction[slot] <= direction_next;
      measure_request[slot] <= measure_next;
      align_request[slot]   <= align_next;
      lost_alignment[slot]  <= lost;
      if (run_set)
        run[slot] <= 1'b1;
      if (run_clear) begin
        run[slot]     <= 1'b0;
        aligned[slot] <= 1'b0;
      end
      if (aligned_set)
        aligned[slot] <= 1'b1;
    end

endmodule
