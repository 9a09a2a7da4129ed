// Delay and bit alignment training of one input link, run from the core clock.
module link_train #(
  parameter int RETRY_LIMIT = 96,    // windows before a tap counts as bad, longer than one frame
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

        T_SETTLE: begin
          delay_loadn <= '1;
          if (timer == 10'd2)
            state <= T_MEASURE;
        end

        // TAP MEASUREMENT
        T_MEASURE: begin
          measure_request <= ~measure_request;
          done_seen       <= measure_done;
          timer           <= '0;
          state           <= T_WAIT;
        end

        T_WAIT:
          if (answer) begin
            done_seen <= measure_done;
            for (int i = 0; i < 3; i++)
              if (measure_clean[i] && !got[i]) begin
                got[i]       <= 1'b1;
                signature[i] <= measure_signature[2*i +: 2];
              end
            retries <= retries + 1'b1;
            if (&(got | measure_clean) || retries == 7'(RETRY_LIMIT - 1))
              state <= T_TRACK;
            else
              state <= T_MEASURE;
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
          first_tap <= 1'b0;
          got       <= '0;
          retries   <= '0;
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
