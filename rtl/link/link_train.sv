// Delay and bit alignment training of one input link, run from the core clock.
module link_train #(
  parameter int RETRY_LIMIT = 96,    // windows waited out per tap, longer than one frame
  parameter int SWEEP_WAITS = 384,   // windows waited out per sweep, about four frames
  parameter int MIN_EYE     = 16,    // taps
  parameter int TIMEOUT     = 1023   // core cycles without an answer from the link domain
) (
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       retrain,

  output logic [2:0] delay_loadn,
  output logic [2:0] delay_step,       // toggles, one per tap

  output logic       measure_request,
  input  logic       measure_done,     // synchronized
  input  logic [2:0] measure_clean,    // quasi-static, read after measure_done
  input  logic [5:0] measure_signature,
  output logic       align_request,
  input  logic       align_done,       // synchronized
  input  logic       align_pass,       // quasi-static, read after align_done

  output logic       run,
  output logic       aligned,
  output logic       lost_alignment    // one cycle each time a trained link starts over
);

  localparam int NTAP = 128;

  typedef enum logic [3:0] {
    T_START, T_SETTLE, T_MEASURE, T_WAIT, T_TRACK, T_COMPARE, T_BEST, T_STEP, T_LOAD, T_MOVE, T_ALIGN, T_RUN
  } train_state_t;

  train_state_t state;
  logic [6:0]   tap;
  logic [9:0]   timer;
  logic [6:0]   retries;
  logic [8:0]   frame_waits;    // windows waited out in this sweep
  logic         first_tap;
  logic         done_seen;

  logic [2:0]   got;
  logic [1:0]   signature [3];
  logic [1:0]   last_signature [3];
  logic [2:0]   last_good;
  logic [6:0]   run_start [3];
  logic [7:0]   run_length [3];
  logic [6:0]   best_start [3];
  logic [7:0]   best_length [3];
  logic [6:0]   target [3];
  logic         eye_small;      // registered, best_length has settled long before T_LOAD
  logic [2:0]   longer;         // registered, run_length has settled by T_BEST

  logic         answer;
  assign answer = state == T_ALIGN ? done_seen != align_done : done_seen != measure_done;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state           <= T_START;
      timer           <= '0;
      tap             <= '0;
      retries         <= '0;
      delay_loadn     <= '0;
      delay_step      <= '0;
      measure_request <= 1'b0;
      align_request   <= 1'b0;
      run             <= 1'b0;
      aligned         <= 1'b0;
      lost_alignment  <= 1'b0;
      done_seen       <= 1'b0;
    end else begin
      lost_alignment <= 1'b0;
      eye_small      <= best_length[0] < 8'(MIN_EYE) || best_length[1] < 8'(MIN_EYE) || best_length[2] < 8'(MIN_EYE);
      for (int i = 0; i < 3; i++)
        longer[i] <= run_length[i] > best_length[i];
      timer          <= timer + 1'b1;

      case (state)
        // SWEEP START
        T_START: begin
          delay_loadn <= '0;
          run         <= 1'b0;
          aligned     <= 1'b0;
          tap         <= '0;
          first_tap   <= 1'b1;
          retries     <= '0;
          frame_waits <= '0;
          got         <= '0;
          timer       <= '0;
          for (int i = 0; i < 3; i++) begin
            best_length[i] <= '0;
            best_start[i]  <= '0;
            run_length[i]  <= '0;
            run_start[i]   <= '0;
            last_good[i]   <= 1'b0;
          end
          state <= T_SETTLE;
        end

        T_SETTLE:
          if (timer == 10'd2)
            state <= T_MEASURE;

        // TAP MEASUREMENT
        T_MEASURE: begin
          measure_request <= ~measure_request;
          done_seen       <= measure_done;
          timer           <= '0;
          state           <= T_WAIT;
        end

        // A window unclean on all three lanes is taken for a passing frame and measured again,
        // within the tap and sweep budgets. The first other window decides every lane at once,
        // so a lane near an eye edge never gets a second chance to look clean.
        // LOADN is released only once the tap 0 window has come back, which proves that the link
        // clock ran while LOADN was low. A LOADN pulse sent while the clock is stopped is lost.
        T_WAIT:
          if (answer) begin
            done_seen   <= measure_done;
            delay_loadn <= '1;
            got       <= measure_clean;
            for (int i = 0; i < 3; i++)
              signature[i] <= measure_signature[2*i +: 2];
            if (measure_clean == 3'b000 && retries != 7'(RETRY_LIMIT - 1) && frame_waits != 9'(SWEEP_WAITS - 1)) begin
              retries     <= retries + 1'b1;
              frame_waits <= frame_waits + 1'b1;
              state       <= T_MEASURE;
            end else
              state <= T_TRACK;
          end else if (timer == 10'(TIMEOUT))
            state <= T_START;

        // RUN TRACKING
        T_TRACK: begin
          for (int i = 0; i < 3; i++) begin
            last_good[i]      <= got[i];
            last_signature[i] <= signature[i];
            if (got[i] && last_good[i] && !first_tap && signature[i] == last_signature[i])
              run_length[i] <= run_length[i] + 1'b1;
            else if (got[i]) begin
              run_length[i] <= 8'd1;
              run_start[i]  <= tap;
            end else
              run_length[i] <= '0;
          end
          state <= T_COMPARE;
        end

        T_COMPARE:
          state <= T_BEST;

        T_BEST: begin
          for (int i = 0; i < 3; i++)
            if (longer[i]) begin
              best_length[i] <= run_length[i];
              best_start[i]  <= run_start[i];
            end
          first_tap   <= 1'b0;
          got         <= '0;
          retries     <= '0;
          state     <= T_STEP;
        end

        T_STEP: begin
          timer <= '0;
          if (tap == 7'(NTAP - 1))
            state <= T_LOAD;
          else begin
            tap        <= tap + 1'b1;
            delay_step <= ~delay_step;
            state      <= T_SETTLE;
          end
        end

        // CENTRE EACH LANE
        T_LOAD: begin
          for (int i = 0; i < 3; i++)
            target[i] <= best_start[i] + 7'((best_length[i] - 1'b1) >> 1);
          delay_loadn <= '0;
          tap         <= '0;
          timer       <= '0;
          if (eye_small)
            state <= T_START;
          else
            state <= T_MOVE;
        end

        T_MOVE: begin
          delay_loadn <= '1;
          if (timer[0]) begin
            for (int i = 0; i < 3; i++)
              delay_step[i] <= delay_step[i] ^ (target[i] > tap);
            tap <= tap + 1'b1;
            if (tap == 7'(NTAP - 1)) begin
              retries       <= '0;
              timer         <= '0;
              align_request <= ~align_request;
              done_seen     <= align_done;
              state         <= T_ALIGN;
            end
          end
        end

        // BIT ALIGNMENT
        T_ALIGN:
          if (answer) begin
            done_seen <= align_done;
            timer     <= '0;
            if (align_pass) begin
              run   <= 1'b1;
              state <= T_RUN;
            end else if (retries == 7'(RETRY_LIMIT - 1))
              state <= T_START;
            else begin
              retries       <= retries + 1'b1;
              align_request <= ~align_request;
            end
          end else if (timer == 10'(TIMEOUT))
            state <= T_START;

        T_RUN: begin
          aligned <= 1'b1;
          if (retrain) begin
            lost_alignment <= 1'b1;
            state          <= T_START;
          end
        end

        default: state <= T_START;
      endcase
    end

endmodule
