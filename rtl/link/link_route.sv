// Frame tracking, hit checks and routing at the head of one link's hit FIFO.
module link_route #(
  parameter int LINK = 0
) (
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  tsf_pkg::event_ctrl_t   event_ctrl,
  input  logic                   link_up,
  input  logic                   delivered,     // an end entry passed the converter input
  input  logic                   counter_clear,

  // ENTRIES AS WRITTEN INTO THE HIT FIFO
  input  logic                   arrival_valid,
  input  link_pkg::frame_entry_t arrival,
  output logic [11:0]            frontier,      // key below which every word of the frame has arrived
  input  logic                   cut_valid,     // cut_key holds from here to the slot end
  input  logic [11:0]            cut_key,       // layer-2 hits at or above it are late

  input  logic                   fifo_valid,
  input  link_pkg::converted_t   fifo_entry,
  output logic                   fifo_pop,

  // BINNERS, PER SECTOR
  output logic [3:0]             bin1_valid,
  output logic [3:0]             bin3_valid,
  output tsf_pkg::bin_hit_t      bin_hit [4],
  input  logic [3:0]             bin1_ready,
  input  logic [3:0]             bin3_ready,

  // LAYER-2 MERGES
  output link_pkg::l2_offer_t    offer,
  input  logic [3:0]             take,          // per sector, the waiting hit moves on

  // SLOT STATE
  output logic                   section_passed,
  output logic [3:0]             l2_finished,   // per sector, no layer-2 hit left in this slot
  output logic                   slot_missing,  // lost, wrong event, or not delivered by the input deadline
  output logic                   slot_crc_error,

  output logic [15:0]            section_errors,
  output logic [15:0]            absent_errors,
  output logic [15:0]            range_errors,
  output logic [15:0]            stale_hits
);

  import tsf_pkg::*;
  import link_pkg::*;

  typedef enum logic [1:0] {F_WAIT, F_OPEN, F_ENDED} frame_state_t;

  frame_state_t state;
  logic [8:0]   index;          // index of the next hit word
  logic [8:0]   section;        // n13
  logic         counted;        // count entry seen
  logic         delivered_seen;

  // HEAD AND NEXT HIT
  // A checked hit waits in next until the head is free. The head is offered to the binners or a
  // merge, and the hit behind it is already checked, so a taken head is replaced in the same
  // cycle without reaching back into the FIFO. Nothing is read while next holds a hit, so its
  // index is always one below the tracker's and only the head keeps one.
  typedef struct packed {
    logic        layer2;
    logic [3:0]  targets;       // window sectors for layers 1 and 3, owner for layer 2
    logic [31:0] word;
    logic [7:0]  row;
  } routed_t;

  logic         head_valid, next_valid;
  routed_t      head, next;
  logic [8:0]   head_index;
  logic         head_release, shift;

  // ENTRY DECODE
  logic        is_hit, is_event, is_count, is_end;
  logic [1:0]  layer;
  logic        in_section;    // index below section, kept in a register off the decode path
  logic        layer_ok;
  logic [5:0]  coarse;       // phi in units of 64
  logic [3:0]  window, owner;

  assign is_hit     = !fifo_entry.start && !fifo_entry.stop;
  assign is_event   = fifo_entry.start && !fifo_entry.stop;
  assign is_count   = fifo_entry.start && fifo_entry.stop;
  assign is_end     = !fifo_entry.start && fifo_entry.stop;
  assign layer      = fifo_entry.word[31:30];
  assign layer_ok   = in_section ? layer[0] : layer == 2'd2;
  assign coarse     = fifo_entry.word[23:18];

  // Subtraction of a constant, spelled out bit by bit, which synthesis builds as plain LUTs
  function automatic logic [3:0] minus(input logic [3:0] value, input int offset);
    logic borrow = 1'b0;
    for (int i = 0; i < 4; i++) begin
      minus[i] = value[i] ^ offset[i] ^ borrow;
      borrow   = offset[i] ? !value[i] || borrow : !value[i] && borrow;
    end
  endfunction

  // Every window and owner edge is a multiple of 64 in phi, so both are decided on phi / 64. The
  // compares are spelled out bit by bit, because a constant table would become a ROM, which
  // synthesis folds in front of the hit FIFO's output register, behind the RAM.
  function automatic logic at_least(input logic [5:0] value, input int limit);
    at_least = 1'b1;
    for (int i = 0; i < 6; i++)
      at_least = limit[i] ? value[i] && at_least : value[i] || at_least;
  endfunction

  always_comb
    for (int s = 0; s < NSECTOR; s++) begin
      window[s] = at_least(coarse, (WINDOW_BASE + WINDOW_STEP * s) / 8)
                  && !at_least(coarse, (WINDOW_BASE + WINDOW_STEP * s + WINDOW_BINS) / 8);
      owner[s]  = at_least(coarse, (PHI_BASE + PHI_SECTOR * s) / 64)
                  && !at_least(coarse, (PHI_BASE + PHI_SECTOR * (s + 1)) / 64);
    end

  // The checks run in the order of the formats note, and the first that fails decides the counter.
  logic open, load, take_hit, block_ready;
  logic section_error, absent_error, range_error, no_sector, stale;

  assign open          = state == F_OPEN && counted;
  assign load          = fifo_valid && !next_valid && !event_ctrl.start && (!is_hit || !open || in_section || block_ready);
  assign section_error = !layer_ok;
  assign absent_error  = layer_ok && fifo_entry.absent;
  assign no_sector     = layer_ok && !fifo_entry.absent && (in_section ? window == 4'h0 : owner == 4'h0);
  assign range_error   = layer_ok && !fifo_entry.absent && in_section && window != 4'h0 && fifo_entry.outside;
  assign take_hit      = load && is_hit && open && !section_error && !absent_error && !no_sector && !range_error;
  assign stale         = load && is_hit && !open;

  assign fifo_pop = load;

  // ARRIVAL FRONTIER
  // Kept where the converter writes the hit FIFO, ahead of any queue, so the frontier at the cut
  // is what the link had received and not what the merges had taken. It follows the same frame
  // as the frame state below: n13 counts as arrived with the count entry, and a delivered, wrong or
  // lost frame holds nothing back. A block of three words counts only with its last word, or with
  // the frame's last word, because the parser passes the first two before the block has fully
  // arrived. The router reads no layer-2 word beyond this frontier, so its floor never passes it
  // and every hit that the merges pass before the cut lies below it.
  typedef enum logic [1:0] {A_WAIT, A_OPEN, A_DONE} arrival_state_t;

  arrival_state_t arrival_state;
  logic [8:0]     arrived, arrived_bound, arrived_total;
  logic [8:0]     arrived_blocks;     // whole blocks only, without n13
  logic [1:0]     block_word;

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      arrival_state  <= A_WAIT;
      arrived        <= '0;
      arrived_bound  <= '0;
      arrived_blocks <= '0;
      block_word     <= '0;
    end else begin
      if (arrival_valid && arrival.start && !arrival.stop)
        arrival_state <= arrival_state == A_WAIT && arrival.word[31:8] == event_ctrl.event_number
                         ? A_OPEN : A_DONE;
      if (arrival_valid && arrival_state == A_OPEN) begin
        if (arrival.start && arrival.stop) begin
          arrived_bound <= arrival.word[24:16];
          arrived_total <= arrival.word[24:16] + arrival.word[8:0];
        end
        if (!arrival.start && !arrival.stop) begin
          arrived    <= arrived + 1'b1;
          block_word <= block_word == 2'd2 ? 2'd0 : block_word + 1'b1;
          if ((block_word == 2'd2 || arrived + 1'b1 == arrived_total) && arrived + 1'b1 > arrived_bound)
            arrived_bound <= arrived + 1'b1;
          if (block_word == 2'd2 || arrived + 1'b1 == arrived_total)
            arrived_blocks <= arrived + 1'b1;
        end
        if (!arrival.start && arrival.stop)
          arrival_state <= A_DONE;
      end
      if (!event_ctrl.active || !link_up)
        arrival_state <= A_DONE;
    end

  assign frontier = arrival_state == A_DONE ? 12'hFFF : {arrived_bound, 3'(LINK)};

  // A layer-2 word is read once its block has arrived. Both compares are registered against the
  // index before and after a read, and the frontier that they use is a cycle old, which only
  // delays a read.
  logic word_ready, next_word_ready, hit_read;

  always_ff @(posedge clk_core) begin
    word_ready      <= index < arrived_bound;
    next_word_ready <= 10'(index) + 10'd1 < 10'(arrived_bound);
    hit_read        <= load && is_hit && open && !rst_core && !event_ctrl.start;
  end

  assign block_ready = (hit_read ? next_word_ready : word_ready) || arrival_state == A_DONE;

  // LAYER-1/3 SECTION CUT
  // A layer-1/3 hit is on time when its whole block has reached the hit FIFO by the cut cycle,
  // which leads the section deadline by the same CUT_LEAD as the layer-2 cut, so the board and the
  // model count the same hits late. Until the cut a head waits for its block. After it every head
  // goes out at once, and a late one carries its mark to the binner FIFOs, which drop and count
  // it. An on-time hit is kept however long it then waits for a FIFO.
  localparam int SECTION_CUT_CYCLE = SECTION_DEADLINE - CUT_LEAD;

  logic [8:0] section_limit;          // heads below it are on time
  logic       section_cut;
  logic       head_on_time, head_late;

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      section_cut   <= 1'b0;
      section_limit <= '0;
    end else if (!section_cut) begin
      section_cut   <= event_ctrl.cycle == 11'(SECTION_CUT_CYCLE);
      section_limit <= arrival_state == A_DONE ? '1 : arrived_blocks;
    end

  // The head's compare with the limit is registered, made for the head and the limit of the next
  // cycle, so that it stays off the path from a binner's ready to the head.
  logic [8:0] limit_next;

  assign limit_next = section_cut ? section_limit : arrival_state == A_DONE ? '1 : arrived_blocks;

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start)
      head_on_time <= 1'b0;
    else
      head_on_time <= shift ? index <= limit_next : head_index < limit_next;

  assign head_late = section_cut && !head_on_time;

  // ROUTING
  // The binner requests are kept in registers (want1, want3) next to the head, so a binner's
  // ready is one gate from the decision to move the head on.
  logic [3:0] accepted, want1, want3;

  logic head_out;

  assign head_out = head_on_time || section_cut;

  always_comb
    for (int s = 0; s < NSECTOR; s++) begin
      accepted[s]      = head_out && ((want1[s] && bin1_ready[s]) || (want3[s] && bin3_ready[s]));
      bin_hit[s].late  = head_late;
      bin_hit[s].key   = {head_index, 3'(LINK)};
      bin_hit[s].row   = head.row;
      bin_hit[s].bin   = {minus(head.word[21:18], (WINDOW_BASE + WINDOW_STEP * s) / 8), head.word[17:15]};
      bin_hit[s].word  = head.word;
    end

  assign bin1_valid   = head_out ? want1 : 4'h0;
  assign bin3_valid   = head_out ? want3 : 4'h0;
  // A layer-2 head moves into the waiting register of its sector, so a hit that waits for one
  // merge never holds back the hits of the other sectors behind it.
  logic [3:0] slot_free;

  always_comb
    for (int s = 0; s < NSECTOR; s++)
      slot_free[s] = !offer.slot[s].valid;

  assign head_release = head_valid && (head.layer2 ? (head.targets & slot_free) != 4'h0
                                                   : ((want1 | want3) & ~accepted) == 4'h0);
  assign shift        = next_valid && (!head_valid || head_release);

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      want1 <= '0;
      want3 <= '0;
    end else if (shift) begin
      want1 <= next.layer2 || next.word[31] ? 4'h0 : next.targets;
      want3 <= next.layer2 || !next.word[31] ? 4'h0 : next.targets;
    end else begin
      want1 <= want1 & ~accepted & {4{!head_release}};
      want3 <= want3 & ~accepted & {4{!head_release}};
    end

  // OFFER
  logic [8:0] rest_index;

  always_ff @(posedge clk_core)
    for (int s = 0; s < NSECTOR; s++)
      if (rst_core || event_ctrl.start)
        offer.slot[s].valid <= 1'b0;
      else if (take[s])
        offer.slot[s].valid <= 1'b0;
      else if (head_release && head.layer2 && head.targets[s]) begin
        offer.slot[s].valid <= 1'b1;
        offer.slot[s].index <= head_index;
        offer.slot[s].word  <= head.word[29:0];
      end

  // FRAME STATE
  logic deadline;
  assign deadline = event_ctrl.cycle >= 11'(INPUT_DEADLINE);

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state          <= F_ENDED;
      index          <= '0;
      section        <= '0;
      counted        <= 1'b0;
      in_section     <= 1'b0;
      delivered_seen <= 1'b0;
      slot_missing   <= 1'b0;
      slot_crc_error <= 1'b0;
      head_valid     <= 1'b0;
      next_valid     <= 1'b0;
    end else if (event_ctrl.start) begin
      state          <= F_WAIT;
      index          <= '0;
      section        <= '0;
      counted        <= 1'b0;
      in_section     <= 1'b0;
      delivered_seen <= 1'b0;
      slot_missing   <= 1'b0;
      slot_crc_error <= 1'b0;
      head_valid     <= 1'b0;
      next_valid     <= 1'b0;
    end else begin
      if (delivered)
        delivered_seen <= 1'b1;

      head_valid <= shift || (head_valid && !head_release);
      if (shift) begin
        head       <= next;
        head_index <= index - 1'b1;
        next_valid <= 1'b0;
      end

      if (load) begin
        if (is_event) begin
          if (state == F_WAIT && fifo_entry.word[31:8] == event_ctrl.event_number) begin
            state      <= F_OPEN;
            index      <= '0;
            section    <= '0;
            counted    <= 1'b0;
            in_section <= 1'b0;
          end else if (state != F_ENDED) begin
            state        <= F_ENDED;
            slot_missing <= state == F_WAIT;
          end
        end

        if (is_count && state == F_OPEN) begin
          section    <= fifo_entry.word[24:16];
          counted    <= 1'b1;
          in_section <= fifo_entry.word[24:16] != 9'h0;
        end

        if (is_end && state == F_OPEN) begin
          state          <= F_ENDED;
          slot_crc_error <= !fifo_entry.word[0];
        end

        if (is_hit && open) begin
          index      <= index + 1'b1;
          in_section <= index + 1'b1 < section;
        end

        if (take_hit)
          next_valid <= 1'b1;
      end

      // A link that goes down after its trailer still delivered its frame and drains as usual.
      // A frame still open at the input deadline also drains, because the hits that it brought
      // by the cut are kept, and the merges drop the rest as late.
      if (!event_ctrl.active)
        state <= F_ENDED;
      else if (!link_up && state != F_ENDED && !(delivered_seen || delivered)) begin
        state        <= F_ENDED;
        slot_missing <= 1'b1;
      end else if (deadline && state == F_WAIT && !(load && is_event)) begin
        state        <= F_ENDED;
        slot_missing <= 1'b1;
      end else if (deadline && state == F_OPEN && !delivered_seen)
        slot_missing <= 1'b1;
    end

  // The next-hit fields are taken with every entry that is read, so only next_valid waits for the checks
  always_ff @(posedge clk_core)
    if (load) begin
      next.layer2  <= !in_section;
      next.targets <= in_section ? window : owner;
      next.word    <= fifo_entry.word;
      next.row     <= fifo_entry.row;
    end

  // The tracker's bound is the larger of the next index and n13. Behind a layer-1/3 head the
  // bound is n13, else the tracker's, which also covers a hit being read into next because a
  // layer-2 hit there has an index of at least n13. The bound behind a layer-2 head is never used.
  logic [8:0] bound_next;

  assign bound_next = shift || (head_valid && !head_release) ? section : rest_index;

  // The floor is the head's index while the head holds a layer-2 hit, else the bound. Once the
  // cut is known, a floor at or above it no longer holds anything back, because every hit above
  // the cut is dropped anyway. The compare takes the registered floor, which lags by a cycle and
  // never falls, so the release can only come late.
  logic head_l2_next;
  logic [8:0] head_index_next;

  assign head_l2_next    = shift ? next.layer2 : head_valid && !head_release && head.layer2;

  // A link with nothing left, or with nothing left below the cut, shows the largest floor, so the
  // merges need no separate test for it. The cut compare is registered off the floor path, which
  // lets the floor rise a cycle later still and only holds hits back longer.
  logic floor_none_next, floor_past_cut;

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start)
      floor_past_cut <= 1'b0;
    else
      floor_past_cut <= cut_valid && {offer.floor, 3'(LINK)} >= cut_key;

  assign floor_none_next = state == F_ENDED && !next_valid && !(head_valid && head.layer2) || !event_ctrl.active
                           || floor_past_cut;
  assign head_index_next = shift ? index - 1'b1 : head_index;

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      rest_index        <= '0;
      offer.floor       <= rst_core ? 9'h1FF : 9'h0;
      offer.floor_none  <= rst_core;
    end else begin
      offer.floor      <= floor_none_next ? 9'h1FF : head_l2_next ? head_index_next : bound_next;
      offer.floor_none <= floor_none_next;
      if (load && is_event && state == F_WAIT)
        rest_index <= '0;
      else if (load && is_count && state == F_OPEN)
        rest_index <= fifo_entry.word[24:16];
      else if (load && is_hit && open)
        rest_index <= in_section ? section : index + 1'b1;
    end

  // SECTION AND LAYER-2 PROGRESS
  // The section has passed once no on-time layer-1/3 hit is left in the link. Before the cut that
  // is the end of the section. After it the link has passed once every hit below the limit has
  // gone, so a link whose later hits are late, or whose frame has not come, holds nobody back.
  // A frame that is not yet counted may still hold hits below the limit.
  logic head_l13, next_l13, pending;

  assign head_l13 = head_valid && !head.layer2;
  assign next_l13 = next_valid && !next.layer2;
  assign pending  = head_l13 && head_on_time || next_l13 && index <= section_limit
                    || (open ? in_section && index < section_limit : state != F_ENDED && section_limit != '0);

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      section_passed <= 1'b0;
      l2_finished    <= '0;
    end else begin
      section_passed <= (state == F_ENDED || open && !in_section) && !head_l13 && !next_l13
                        || section_cut && !pending;
      for (int s = 0; s < NSECTOR; s++)
        l2_finished[s] <= state == F_ENDED && !(head_valid && head.layer2 && head.targets[s])
                          && !(next_valid && next.layer2 && next.targets[s]) && !offer.slot[s].valid;
    end

  // COUNTERS
  // A read never meets a slot start, so the stale hits of a cycle are summed in three bits before
  // they reach the counter's adder.
  logic [2:0] stale_count;

  always_comb
    if (event_ctrl.start)
      stale_count = 3'(head_valid) + 3'(next_valid) + 3'(offer.slot[0].valid) + 3'(offer.slot[1].valid)
                  + 3'(offer.slot[2].valid) + 3'(offer.slot[3].valid);
    else
      stale_count = 3'(stale);

  always_ff @(posedge clk_core)
    if (rst_core || counter_clear) begin
      section_errors <= '0;
      absent_errors  <= '0;
      range_errors   <= '0;
      stale_hits     <= '0;
    end else begin
      if (load && is_hit && open && section_error)
        section_errors <= section_errors + 1'b1;
      if (load && is_hit && open && absent_error)
        absent_errors <= absent_errors + 1'b1;
      if (load && is_hit && open && range_error)
        range_errors <= range_errors + 1'b1;
      stale_hits <= stale_hits + 16'(stale_count);
    end

endmodule
