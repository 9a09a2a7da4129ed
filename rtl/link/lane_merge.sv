// Merge of the two links of one layer in the order hit index, then link number.
module lane_merge #(
  parameter int LAYER = 1
) (
  input  logic                 clk_core,
  input  logic                 rst_core,
  input  tsf_pkg::event_ctrl_t event_ctrl,

  input  logic [1:0]           link_up,
  input  logic [1:0]           hit_valid,
  input  logic [31:0]          hit_word [2],
  input  logic [1:0]           hit_start,
  input  logic [1:0]           hit_end,
  output logic [1:0]           hit_ready,
  input  logic [1:0]           frame_end,        // trailer parsed, ahead of its FIFO entry

  output logic                 lane_valid,
  output logic [31:0]          lane_word,

  output logic [1:0]           slot_ended,       // per link, in the current slot
  output logic [1:0]           slot_missing,     // lost, wrong event, or no trailer by the input deadline
  output logic [1:0]           slot_crc_error,
  output logic [15:0]          layer_errors,
  output logic [15:0]          stale_hits
);

  import tsf_pkg::*;

  typedef enum logic [1:0] {L_WAIT, L_OPEN, L_ENDED} link_state_t;

  link_state_t state [2];
  logic [1:0]  trailer_seen;
  logic        even_ahead;      // link 0 has taken one hit more than link 1, dropped ones included

  // SELECTION
  // Link 0 goes when it is not ahead of link 1, link 1 when it is behind, and either alone once the other ended.
  logic [1:0] is_hit, turn, take, discard;

  always_comb begin
    for (int i = 0; i < 2; i++)
      is_hit[i] = hit_valid[i] && !hit_start[i] && !hit_end[i];

    turn[0] = state[1] == L_ENDED || !even_ahead;
    turn[1] = state[0] == L_ENDED || even_ahead;

    for (int i = 0; i < 2; i++) begin
      take[i]    = is_hit[i] && state[i] == L_OPEN && turn[i] && event_ctrl.active && !event_ctrl.start;
      discard[i] = is_hit[i] && (state[i] != L_OPEN || !event_ctrl.active) && !event_ctrl.start;
      hit_ready[i] = take[i] || discard[i] || (hit_valid[i] && (hit_start[i] || hit_end[i]) && !event_ctrl.start);
    end
  end

  // Both turn bits can be set only when one link has ended, so at most one hit is taken.
  logic [31:0] chosen;
  assign chosen = take[0] ? hit_word[0] : hit_word[1];

  logic deadline;
  assign deadline = event_ctrl.cycle >= 11'(INPUT_DEADLINE);

  // A link that goes down after its trailer still drains the hits that the merge held back
  logic [1:0] delivered;
  assign delivered = trailer_seen | frame_end;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      for (int i = 0; i < 2; i++)
        state[i] <= L_ENDED;
      trailer_seen   <= '0;
      even_ahead     <= 1'b0;
      lane_valid     <= 1'b0;
      lane_word      <= '0;
      slot_missing   <= '0;
      slot_crc_error <= '0;
      layer_errors   <= '0;
      stale_hits     <= '0;
    end else begin
      lane_valid <= 1'b0;

      // OUTPUT
      if (|take) begin
        if (chosen[31:30] == 2'(LAYER)) begin
          lane_valid <= 1'b1;
          lane_word  <= chosen;
        end else if (layer_errors != 16'hFFFF)
          layer_errors <= layer_errors + 1'b1;
      end

      if (|discard && stale_hits != 16'hFFFF)
        stale_hits <= stale_hits + 1'b1;

      // PER-LINK STATE
      if (event_ctrl.start)
        even_ahead <= 1'b0;
      else if (take[0])
        even_ahead <= 1'b1;
      else if (take[1])
        even_ahead <= 1'b0;

      // A frame counts as delivered once its trailer is parsed. Hits that the merge held back can
      // still be in the FIFO at the deadline, and the binners judge those as late or not.
      for (int i = 0; i < 2; i++) begin
        if (event_ctrl.start) begin
          state[i]          <= L_WAIT;
          trailer_seen[i]   <= 1'b0;
          slot_missing[i]   <= 1'b0;
          slot_crc_error[i] <= 1'b0;
        end else if (!event_ctrl.active)
          state[i] <= L_ENDED;
        else begin
          if (frame_end[i] && state[i] == L_OPEN)
            trailer_seen[i] <= 1'b1;

          if (hit_valid[i] && hit_start[i]) begin
            if (hit_word[i][31:8] == event_ctrl.event_number && state[i] != L_ENDED)
              state[i] <= L_OPEN;
            else begin
              state[i] <= L_ENDED;
              if (state[i] == L_WAIT)
                slot_missing[i] <= 1'b1;
            end
          end else if (hit_valid[i] && hit_end[i] && state[i] == L_OPEN) begin
            state[i] <= L_ENDED;
            if (!hit_word[i][0])
              slot_crc_error[i] <= 1'b1;
          end

          if (!link_up[i] && state[i] != L_ENDED && !delivered[i]) begin
            state[i]        <= L_ENDED;
            slot_missing[i] <= 1'b1;
          end else if (deadline && state[i] == L_WAIT && !(hit_valid[i] && hit_start[i])) begin
            state[i]        <= L_ENDED;
            slot_missing[i] <= 1'b1;
          end else if (deadline && state[i] == L_OPEN && !delivered[i]) begin
            state[i]        <= L_ENDED;
            slot_missing[i] <= 1'b1;
          end
        end
      end
    end

  always_comb
    for (int i = 0; i < 2; i++)
      slot_ended[i] = state[i] == L_ENDED;

endmodule
