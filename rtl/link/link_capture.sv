// Input link capture: lane delays, bit alignment and symbol gearing on the forwarded clock.
module link_capture #(
  parameter int DWELL       = 16,   // link cycles per measurement window
  parameter int RETRY_LIMIT = 96,   // windows before a tap counts as bad, longer than one frame
  parameter int MIN_EYE     = 16,   // taps
  parameter int SETTLE      = 6
) (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic [2:0]  lane,
  input  logic        retrain,      // level, already in this domain

  output logic        symbol_valid,
  output logic [11:0] symbol,
  output logic        aligned,
  output logic        sweep_toggle  // flips at the start of every delay sweep
);

  localparam int NTAP = 128;

  // I/O PRIMITIVES
  logic [2:0] delay_loadn, delay_move, delayed;
  logic [2:0] rise, fall;

  for (genvar i = 0; i < 3; i++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(lane[i]), .LOADN(delay_loadn[i]), .MOVE(delay_move[i]), .DIRECTION(1'b0),
      .Z(delayed[i]), .CFLAG()
    );
    IDDRX1F u_iddr (.D(delayed[i]), .SCLK(clk_link), .RST(rst_link), .Q0(rise[i]), .Q1(fall[i]));
  end

  // SAMPLE HISTORY
  // Bits enter at the bottom, so the earliest bit of a nibble is its most significant one.
  logic [1:0] pair [3];
  logic [1:0] pair_prev [3];
  logic [9:0] history [3];
  logic       phase;

  always_ff @(posedge clk_link) begin
    for (int i = 0; i < 3; i++) begin
      pair[i]      <= {rise[i], fall[i]};
      pair_prev[i] <= pair[i];
      history[i]   <= {history[i][7:0], pair[i]};
    end
    phase <= rst_link ? 1'b0 : ~phase;
  end

  // IDLE PATTERN CHECK
  // Every rotation of 0011 and nothing else gives a pair that is the complement of the one before.
  logic [2:0] pair_clean;

  always_comb
    for (int i = 0; i < 3; i++)
      pair_clean[i] = pair[i] == ~pair_prev[i];

  // TRAINING STATE
  typedef enum logic [2:0] {
    T_START, T_SETTLE, T_MEASURE, T_STEP, T_LOAD, T_MOVE, T_ALIGN, T_RUN
  } train_state_t;

  train_state_t state;
  logic [6:0]   tap;
  logic [7:0]   timer;
  logic [6:0]   retries;
  logic         first_tap;
  logic         align_pass;

  logic [2:0]   window_clean;
  logic [2:0]   got;
  logic [1:0]   signature [3];
  logic [1:0]   tap_signature [3];
  logic [1:0]   last_signature [3];
  logic [2:0]   last_good;
  logic [6:0]   run_start [3];
  logic [7:0]   run_length [3];
  logic [6:0]   best_start [3];
  logic [7:0]   best_length [3];
  logic [6:0]   target [3];

  logic [3:0]   offset [3];

  logic window_end;
  assign window_end = timer == 8'(DWELL - 1);

  // Lane 0 takes the alignment in offsets 2 to 5 and the others the nearest one from offset-2 to offset+1.
  function automatic logic [3:0] lead_offset(input logic [9:0] bits);
    lead_offset = 4'd2;
    for (int p = 5; p >= 2; p--)
      if (bits[p +: 4] == 4'b0011)
        lead_offset = 4'(p);
  endfunction

  function automatic logic [3:0] follow_offset(input logic [9:0] bits, input logic [3:0] lead);
    follow_offset = lead;
    for (int d = 1; d >= -2; d--)
      if (bits[(int'(lead) + d) +: 4] == 4'b0011)
        follow_offset = 4'(int'(lead) + d);
  endfunction

  always_ff @(posedge clk_link)
    if (rst_link) begin
      state        <= T_START;
      timer        <= '0;
      tap          <= '0;
      retries      <= '0;
      delay_loadn  <= '0;
      delay_move   <= '0;
      sweep_toggle <= 1'b0;
      aligned      <= 1'b0;
    end else begin
      delay_move <= '0;
      timer      <= timer + 1'b1;

      case (state)
        // SWEEP START
        T_START: begin
          delay_loadn  <= '0;
          aligned      <= 1'b0;
          sweep_toggle <= ~sweep_toggle;
          tap          <= '0;
          first_tap    <= 1'b1;
          retries      <= '0;
          got          <= '0;
          timer        <= '0;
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
          if (timer == 8'(SETTLE)) begin
            timer        <= '0;
            window_clean <= '1;
            state        <= T_MEASURE;
          end
        end

        // TAP MEASUREMENT
        T_MEASURE: begin
          window_clean <= window_clean & pair_clean;
          if (phase == 1'b0)
            for (int i = 0; i < 3; i++)
              signature[i] <= pair[i];

          if (window_end) begin
            timer        <= '0;
            window_clean <= '1;
            for (int i = 0; i < 3; i++)
              if (window_clean[i] && pair_clean[i] && !got[i]) begin
                got[i]           <= 1'b1;
                tap_signature[i] <= phase == 1'b0 ? pair[i] : signature[i];
              end
            retries <= retries + 1'b1;
            if (&(got | (window_clean & pair_clean)) || retries == 7'(RETRY_LIMIT - 1))
              state <= T_STEP;
          end
        end

        // RUN TRACKING
        T_STEP: begin
          for (int i = 0; i < 3; i++) begin
            last_good[i]      <= got[i];
            last_signature[i] <= tap_signature[i];
            if (got[i] && last_good[i] && !first_tap && tap_signature[i] == last_signature[i]) begin
              run_length[i] <= run_length[i] + 1'b1;
              if (run_length[i] + 1'b1 > best_length[i]) begin
                best_length[i] <= run_length[i] + 1'b1;
                best_start[i]  <= run_start[i];
              end
            end else if (got[i]) begin
              run_length[i] <= 8'd1;
              run_start[i]  <= tap;
              if (best_length[i] == 0) begin
                best_length[i] <= 8'd1;
                best_start[i]  <= tap;
              end
            end else
              run_length[i] <= '0;
          end
          first_tap <= 1'b0;
          got       <= '0;
          retries   <= '0;
          timer     <= '0;
          if (tap == 7'(NTAP - 1))
            state <= T_LOAD;
          else begin
            tap        <= tap + 1'b1;
            delay_move <= '1;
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
          if (best_length[0] < 8'(MIN_EYE) || best_length[1] < 8'(MIN_EYE) || best_length[2] < 8'(MIN_EYE))
            state <= T_START;
          else
            state <= T_MOVE;
        end

        T_MOVE: begin
          delay_loadn <= '1;
          if (timer[0]) begin
            for (int i = 0; i < 3; i++)
              delay_move[i] <= target[i] > tap;
            tap <= tap + 1'b1;
            if (tap == 7'(NTAP - 1)) begin
              timer   <= '0;
              retries <= '0;
              state   <= T_ALIGN;
            end
          end
        end

        // BIT ALIGNMENT
        T_ALIGN: begin
          if (timer == 8'(SETTLE)) begin
            if (phase == 1'b0) begin
              offset[0]  <= lead_offset(history[0]);
              offset[1]  <= follow_offset(history[1], lead_offset(history[0]));
              offset[2]  <= follow_offset(history[2], lead_offset(history[0]));
              align_pass <= 1'b1;
            end else
              timer <= timer;
          end else if (timer > 8'(SETTLE) && timer < 8'(SETTLE + 2 * DWELL)) begin
            if (phase == 1'b0 && align_pass)
              for (int i = 0; i < 3; i++)
                if (history[i][offset[i] +: 4] != 4'b0011)
                  align_pass <= 1'b0;
          end else if (timer == 8'(SETTLE + 2 * DWELL)) begin
            if (align_pass)
              state <= T_RUN;
            else if (retries == 7'(RETRY_LIMIT - 1))
              state <= T_START;
            else begin
              retries <= retries + 1'b1;
              timer   <= 8'(SETTLE - 1);
            end
          end
        end

        T_RUN: begin
          aligned <= 1'b1;
          timer   <= '0;
          if (retrain)
            state <= T_START;
        end

        default: state <= T_START;
      endcase
    end

  // SYMBOL GEARING
  // The alignment step only picks offsets on even phases, so a symbol is taken on every even phase.
  always_ff @(posedge clk_link) begin
    symbol_valid <= state == T_RUN && phase == 1'b0;
    symbol       <= {history[2][offset[2] +: 4], history[1][offset[1] +: 4], history[0][offset[0] +: 4]};
  end

endmodule
