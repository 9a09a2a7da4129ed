// Core side of the spy: the frames and records of every eighth event, cut into chunks for the spy FIFO.
module spy_tap
  import tsf_pkg::*;
  import sdram_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  event_ctrl_t            ev,
  /* verilator lint_on UNUSEDSIGNAL */

  // LINK ENTRIES AS THE LINK SIDE HANDS THEM ON
  input  logic [NLINK-1:0]       link_take,
  input  frame_entry_t [NLINK-1:0] link_entry,

  // RECORD SYMBOLS OF THE SECTORS
  input  logic [NSECTOR-1:0][11:0] record_symbol,

  // SPY FIFO
  output logic                   fifo_write,   // registered
  output spy_entry_t             fifo_entry,
  input  logic                   fifo_full,
  input  logic                   fifo_ready,

  output logic                   spying,       // a spy record is open
  output logic [15:0]            overruns      // records that lost words to a full FIFO or a burst
);

  localparam int GROUPS = NLINK;
  localparam int RECORD_WAIT = EVENT_CYCLES + 64;   // slot cycles in which a record may start
  localparam int DRAIN_END   = LATENCY - 8;         // link words still in the groups are dropped
  localparam int MAX_RECORD_SYMBOLS = 16 + 10 * 255;

  // RECORD STATE
  typedef enum logic [2:0] {IDLE, LINKS, DRAIN, SECTORS, CLOSING} phase_t;

  (* fsm_encoding = "one-hot" *) phase_t phase;
  logic [11:0] slot_cycle;
  logic        open_pending;
  logic [31:0] open_word;
  logic        overrun;
  logic        holding;       // the slot's number is not known yet, nothing is written
  logic        spied_number;
  logic        open_slot;
  logic        discard;

  // SLOT CYCLE
  // The compares on the slot cycle are registered with it, so no counter sits in front of the
  // group clears and the 128-bit group registers.
  logic        at_link_end;       // slot_cycle is INPUT_DEADLINE - 1
  logic        at_deadline;       // slot_cycle is INPUT_DEADLINE
  logic        at_drain_end;      // slot_cycle is DRAIN_END
  logic        record_window;     // slot_cycle is below RECORD_WAIT

  always_ff @(posedge clk_core)
    if (!rst_core) begin
      if (phase == IDLE && open_slot) begin
        slot_cycle    <= '0;
        at_link_end   <= 1'b0;
        at_deadline   <= 1'b0;
        at_drain_end  <= 1'b0;
        record_window <= 1'b1;
      end else if (phase != IDLE && phase != CLOSING && slot_cycle != '1) begin
        slot_cycle    <= slot_cycle + 1'b1;
        at_link_end   <= slot_cycle == 12'(INPUT_DEADLINE - 2);
        at_deadline   <= slot_cycle == 12'(INPUT_DEADLINE - 1);
        at_drain_end  <= slot_cycle == 12'(DRAIN_END - 1);
        record_window <= slot_cycle < 12'(RECORD_WAIT - 1);
      end
    end

  assign spied_number = ev.active && ev.event_number[SPY_PERIOD_LOG2-1:0] == '0;
  assign spying       = phase != IDLE;
  assign discard      = phase == DRAIN && at_drain_end;

  // EVENT NUMBER
  // After a lock without a candidate number the flywheel counts a number at the slot start and
  // replaces it one cycle after the first frame header, raising resync. A slot whose number is
  // still open is gathered from its start, and the decision waits for resync or the deadline.
  logic was_active, number_open, open_at_start;

  assign open_at_start = !ev.resync && (!was_active || number_open);
  assign open_slot     = ev.start && ev.active && fifo_ready && (spied_number || open_at_start);

  always_ff @(posedge clk_core)
    if (rst_core) begin
      was_active  <= 1'b0;
      number_open <= 1'b1;
    end else begin
      was_active <= ev.active;
      if (ev.resync)
        number_open <= 1'b0;
      else if (ev.start)
        number_open <= open_at_start;
    end

  // GROUPS
  // Each group gathers four words of one source. A full group waits in its ready register for the
  // FIFO while the next one fills.
  logic [GROUPS-1:0]        word_valid;   // a word that the group keeps, none after a lost one
  logic [GROUPS-1:0][31:0]  word_in;
  logic [GROUPS-1:0]        flush;
  logic [GROUPS-1:0]        flush_q;      // a frame's last word reaches its group a cycle before the flush

  logic [GROUPS-1:0][127:0] fill_data;
  logic [GROUPS-1:0][2:0]   fill_count;   // words of the source in the group
  logic [GROUPS-1:0][2:0]   fill_slots;   // words shifted in, padding included
  logic [GROUPS-1:0]        slots_empty;  // fill_slots is 0
  logic [GROUPS-1:0]        slots_full;   // fill_slots is 4
  logic [GROUPS-1:0]        padding;
  logic [GROUPS-1:0]        ready_valid;
  logic [GROUPS-1:0][127:0] ready_data;
  logic [GROUPS-1:0][2:0]   ready_words;
  logic [GROUPS-1:0][3:0]   ready_source;
  logic [GROUPS-1:0]        granted;
  logic [GROUPS-1:0]        group_overrun;
  logic [GROUPS-1:0]        groups_empty;
  logic [GROUPS-1:0]        lost;         // the source lost a word and keeps none after it
  logic [3:0]               group_source [GROUPS];

  // Words shift in from the top, so the first word of a group ends in bits 31:0. A flushed group
  // is padded with zero words to four before it moves, which needs no word select.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic ready_free, move, shift, pad, accept;

    // A group moves only into an empty ready register, which keeps the grant off the move path.
    // The empty and full tests of fill_slots are flags kept with it, to keep the shift enables shallow.
    assign accept           = word_valid[g];
    assign ready_free       = !ready_valid[g];
    assign move             = ready_free && slots_full[g];
    assign pad              = padding[g] && !slots_empty[g] && !slots_full[g] && !accept;
    assign shift            = (accept && (!slots_full[g] || move)) || pad;
    assign groups_empty[g]  = slots_empty[g] && !ready_valid[g] && !accept;
    assign group_overrun[g] = accept && slots_full[g] && !move;

    // Only the first words of a source are kept, so that its count tells which words are real
    always_ff @(posedge clk_core)
      if (rst_core || phase == IDLE || phase == DRAIN)
        lost[g] <= 1'b0;
      else if (group_overrun[g])
        lost[g] <= 1'b1;

    // Four copies of the shift enable, one a word, to keep the fanout of each short
    (* keep *) logic [3:0] shift_word;
    assign shift_word = {4{shift}};

    always_ff @(posedge clk_core)
      if (shift_word[3])
        fill_data[g][127:96] <= accept ? word_in[g] : 32'h0;

    for (genvar w = 0; w < 3; w++) begin : g_word
      always_ff @(posedge clk_core)
        if (shift_word[w])
          fill_data[g][32*w +: 32] <= fill_data[g][32*(w+1) +: 32];
    end

    // The ready data only counts with ready_valid, so it loads on a move alone, clear or not
    always_ff @(posedge clk_core)
      if (move) begin
        ready_data[g]   <= fill_data[g];
        ready_words[g]  <= fill_count[g];
        ready_source[g] <= group_source[g];
      end

    always_ff @(posedge clk_core)
      if (rst_core || phase == IDLE || discard) begin
        fill_count[g]  <= '0;
        fill_slots[g]  <= '0;
        slots_empty[g] <= 1'b1;
        slots_full[g]  <= 1'b0;
        padding[g]     <= 1'b0;
        ready_valid[g] <= 1'b0;
        flush_q[g]     <= 1'b0;
      end else begin
        flush_q[g] <= flush[g];
        if (move)
          ready_valid[g] <= 1'b1;
        else if (granted[g])
          ready_valid[g] <= 1'b0;

        if (move) begin
          fill_slots[g]  <= 3'(shift);
          fill_count[g]  <= 3'(accept);
          slots_empty[g] <= !shift;
          slots_full[g]  <= 1'b0;
        end else if (shift) begin
          fill_slots[g]  <= fill_slots[g] + 1'b1;
          fill_count[g]  <= fill_count[g] + 3'(accept);
          slots_empty[g] <= 1'b0;
          slots_full[g]  <= fill_slots[g] == 3'd3;
        end

        if (flush_q[g])
          padding[g] <= 1'b1;
        else if (move || slots_empty[g])
          padding[g] <= 1'b0;
      end
  end

  // LINK SOURCES
  typedef enum logic [1:0] {WAIT_START, TAKING, DONE} source_state_t;

  source_state_t [NLINK-1:0] link_state;
  logic          [NLINK-1:0] link_word;
  logic          [NLINK-1:0] link_flush;

  for (genvar n = 0; n < NLINK; n++) begin : g_link
    logic deadline;
    // slot_cycle runs one cycle behind the slot's own count, so this is the entry of cycle 744
    assign deadline = at_link_end;

    always_comb begin
      link_word[n]  = 1'b0;
      link_flush[n] = 1'b0;
      // The header's count word (both flags) is not part of a spy record, which holds the start
      // entry, the hit words and the end entry. Replay puts the count word back.
      if (phase == LINKS) begin
        if (link_take[n] && !(link_entry[n].start && link_entry[n].stop)
            && (link_state[n] == TAKING || (link_state[n] == WAIT_START && link_entry[n].start)))
          link_word[n] = 1'b1;
        if ((link_state[n] == TAKING && link_take[n] && link_entry[n].stop && !link_entry[n].start) || deadline)
          link_flush[n] = 1'b1;
      end
    end

    always_ff @(posedge clk_core)
      if (rst_core || phase != LINKS)
        link_state[n] <= WAIT_START;
      else if (link_state[n] != DONE) begin
        if (link_flush[n])
          link_state[n] <= DONE;
        else if (link_word[n])
          link_state[n] <= TAKING;
      end
  end

  // SECTOR SOURCES
  // The record of a spied event starts with the first symbol of the header sync word. Its length in
  // symbols is 16 + 10 x the seed count, which the low byte of the sixth symbol carries. A record is
  // packed eight symbols to three words, the last block padded with idle symbols.
  source_state_t [NSECTOR-1:0] sector_state;
  logic [NSECTOR-1:0]          sector_word;
  logic [NSECTOR-1:0][31:0]    sector_word_data;
  logic [NSECTOR-1:0]          sector_flush;
  logic [NSECTOR-1:0][11:0]    sector_symbols;
  logic [NSECTOR-1:0][11:0]    kept_symbols;   // symbols of the blocks that went into the group
  logic [NSECTOR-1:0]          block_dropped;

  for (genvar s = 0; s < NSECTOR; s++) begin : g_sector
    logic [83:0] block;
    logic [2:0]  block_symbols;
    logic [11:0] last_index;        // symbol count when the last symbol arrives
    logic [63:0] pending;           // words 1 and 2 of the last full block
    logic [1:0]  pending_words;
    logic        capturing, starting, last_symbol, pad_symbols;
    logic        keep_block, sector_lost;
    logic [11:0] symbol;

    assign starting    = phase == SECTORS && sector_state[s] == WAIT_START && record_window
                         && record_symbol[s] == SYNC_RECORD[31:20];
    assign capturing   = phase == SECTORS && sector_state[s] == TAKING;

    // A block of three words is kept whole or dropped whole, and after a dropped block the sector
    // keeps nothing, so its symbol count covers exactly the words kept. A block is kept only when
    // its group has room for all three words without a grant.
    assign keep_block       = !sector_lost && (fill_slots[s] <= 3'd1 || !ready_valid[s]);
    assign block_dropped[s] = capturing && last_symbol && !keep_block;

    // Padding starts after the last symbol of the record, kept in a register
    always_ff @(posedge clk_core)
      if (rst_core || phase == IDLE || phase == LINKS || phase == DRAIN)
        pad_symbols <= 1'b0;
      else if (capturing && !pad_symbols && sector_symbols[s] == last_index)
        pad_symbols <= 1'b1;
    assign symbol      = pad_symbols ? IDLE_SYMBOL : record_symbol[s];
    assign last_symbol = block_symbols == 3'd7;

    // The block and the pending words only shift or load, so they need no reset
    always_ff @(posedge clk_core) begin
      if (starting || capturing)
        block <= {block[71:0], symbol};
      if (capturing && last_symbol)
        pending <= {block[51:0], symbol};
    end

    always_ff @(posedge clk_core)
      if (rst_core || phase == IDLE || phase == LINKS || phase == DRAIN) begin
        sector_state[s]   <= WAIT_START;
        sector_symbols[s] <= '0;
        kept_symbols[s]   <= '0;
        sector_lost       <= 1'b0;
        block_symbols     <= '0;
        pending_words     <= '0;
        last_index        <= 12'(MAX_RECORD_SYMBOLS - 1);
      end else begin
        if (starting) begin
          sector_state[s]   <= TAKING;
          block_symbols     <= 3'd1;
          sector_symbols[s] <= 12'd1;
        end else if (sector_state[s] == WAIT_START && phase == SECTORS && !record_window)
          sector_state[s] <= DONE;

        if (capturing) begin
          block_symbols <= block_symbols + 1'b1;
          if (!pad_symbols)
            sector_symbols[s] <= sector_symbols[s] + 1'b1;
          if (sector_symbols[s] == 12'd5)
            last_index <= 12'd15 + 12'd10 * 12'(record_symbol[s][7:0]);
          if (last_symbol && (pad_symbols || sector_symbols[s] == last_index))
            sector_state[s] <= DONE;
        end

        if (capturing && last_symbol && keep_block)
          kept_symbols[s] <= sector_symbols[s] + 12'(!pad_symbols);
        if (block_dropped[s])
          sector_lost <= 1'b1;

        if (capturing && last_symbol && keep_block)
          pending_words <= 2'd2;
        else if (pending_words != 0)
          pending_words <= pending_words - 1'b1;
      end

    // Word 0 of a block leaves in the cycle its last symbol arrives, words 1 and 2 follow. Blocks
    // are eight symbols apart, so no pending word is left when word 0 leaves.
    assign sector_word[s]      = (capturing && last_symbol && keep_block) || pending_words != 0;
    assign sector_word_data[s] = pending_words == 2'd0 ? block[83:52]
                                 : pending_words == 2'd2 ? pending[63:32] : pending[31:0];

    assign sector_flush[s] = phase == SECTORS && sector_state[s] == DONE && pending_words == 0;
  end

  // GROUP INPUTS
  // Sector s shares group s with link s, because a record starts only after every frame ended.
  // The inputs are registered, so the phase decode stays off the group shift enables. A word is
  // only taken with word_valid, so word_in loads in every cycle. A source that has lost a word,
  // or loses one now, sends no more valid words, so the lost flag stays off the group logic.
  always_ff @(posedge clk_core)
    for (int g = 0; g < GROUPS; g++) begin
      word_in[g] <= phase == SECTORS && g < NSECTOR ? sector_word_data[g] : link_entry[g].word;

      if (rst_core || phase == IDLE) begin
        word_valid[g] <= 1'b0;
        flush[g]      <= 1'b0;
      end else if (phase == SECTORS && g < NSECTOR) begin
        word_valid[g]   <= sector_word[g] && !lost[g] && !group_overrun[g];
        flush[g]        <= sector_flush[g];
        group_source[g] <= 4'(NLINK + g);
      end else if (phase == CLOSING && g < NSECTOR) begin
        word_valid[g]   <= 1'b0;
        flush[g]        <= 1'b1;
      end else begin
        word_valid[g]   <= link_word[g] && !lost[g] && !group_overrun[g];
        flush[g]        <= link_flush[g] || phase == DRAIN;
        group_source[g] <= 4'(g);
      end
    end

  // FIFO WRITES
  // Control entries first, then the ready groups in turn.
  logic [2:0] turn;
  logic       close_now;

  // The empty test is registered to keep the groups off the FIFO write path. No word enters a
  // group while closing, so the test taken a cycle into the closing phase stays true.
  logic all_empty, closing_seen;

  always_ff @(posedge clk_core) begin
    all_empty    <= &groups_empty;
    closing_seen <= phase == CLOSING;
  end

  assign close_now = phase == CLOSING && closing_seen && all_empty;

  // Round robin, decided a cycle ahead: the pick is the first ready group after the last one
  // served, else the first one, among the ready groups other than the current pick. The grant
  // is the pick if its group is still ready, and a pick that finds the FIFO full comes round again.
  logic [GROUPS-1:0] after_turn, left, pick_after, pick_any, pick, grant_one;

  always_comb begin
    grant_one = pick & ready_valid;
    left      = ready_valid & ~pick;
    for (int g = 0; g < GROUPS; g++)
      after_turn[g] = 3'(g) >= turn;

    // Lowest set bit of each, written out so that it maps to LUTs and not to a carry chain
    pick_after = '0;
    pick_any   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_after[g] = left[g] && after_turn[g] && (left & after_turn & GROUPS'((1 << g) - 1)) == '0;
      pick_any[g]   = left[g] && (left & GROUPS'((1 << g) - 1)) == '0;
    end
  end

  always_ff @(posedge clk_core)
    if (rst_core) pick <= '0;
    else          pick <= pick_after != 0 ? pick_after : pick_any;

  // The picked group is selected with an AND-OR over the one-hot pick. The entry is chosen
  // without the FIFO flags, because it is written only with write_now.
  spy_entry_t group_entry;

  always_comb begin
    group_entry = '0;
    for (int g = 0; g < GROUPS; g++)
      group_entry = group_entry | ({$bits(spy_entry_t){pick[g]}} & {ready_source[g], ready_words[g], ready_data[g]});
  end

  logic       write_now;
  spy_entry_t write_entry;

  always_comb begin : arbiter
    granted   = '0;
    write_now = 1'b0;
    if (fifo_ready && !fifo_full && !holding) begin
      if (open_pending || close_now)
        write_now = 1'b1;
      else if (grant_one != 0) begin
        granted   = grant_one;
        write_now = 1'b1;
      end
    end

    if (open_pending)
      write_entry = {SOURCE_OPEN, 3'd1, 96'h0, open_word};
    else if (close_now)
      write_entry = {SOURCE_CLOSE, 3'd3, 32'h0, 4'h0, kept_symbols[3], 4'h0, kept_symbols[2],
                     4'h0, kept_symbols[1], 4'h0, kept_symbols[0], 31'h0, overrun};
    else
      write_entry = group_entry;
  end

  // The write is registered, which the full flag of the spy FIFO allows for
  always_ff @(posedge clk_core) begin
    fifo_write <= write_now && !rst_core;
    fifo_entry <= write_entry;
  end

  // RECORD SEQUENCE
  always_ff @(posedge clk_core)
    if (rst_core) begin
      phase        <= IDLE;
      open_pending <= 1'b0;
      holding      <= 1'b0;
      overrun      <= 1'b0;
      turn         <= '0;
      overruns     <= '0;
    end else begin
      // The turn moves past the group just served
      for (int g = 0; g < GROUPS; g++)
        if (granted[g])
          turn <= g == GROUPS - 1 ? 3'd0 : 3'(g + 1);
      if (phase != IDLE && ((|group_overrun) || (|block_dropped) || (discard && !(&groups_empty))))
        overrun <= 1'b1;
      if (write_now && open_pending)
        open_pending <= 1'b0;

      // The open word follows the slot until the number is decided
      if (phase == IDLE || holding)
        open_word <= {ev.event_number, 6'h00, ev.replay, 1'b0};

      if (phase != IDLE && !fifo_ready) begin
        phase        <= IDLE;
        open_pending <= 1'b0;
        holding      <= 1'b0;
      end else
        case (phase)
          IDLE:
            if (open_slot) begin
              phase        <= LINKS;
              holding      <= open_at_start;
              open_pending <= !open_at_start;
              overrun      <= 1'b0;
            end

          // A held slot is kept if its number, once set or at the deadline, is spied
          LINKS: begin
            if (holding && (ev.resync || at_deadline)) begin
              holding      <= 1'b0;
              open_pending <= spied_number;
              if (!spied_number)
                phase <= IDLE;
            end
            if (at_deadline && !(holding && !spied_number))
              phase <= DRAIN;
          end

          DRAIN:
            if (&groups_empty || discard)
              phase <= SECTORS;

          SECTORS:
            if (&sector_flush)
              phase <= CLOSING;

          CLOSING:
            if (close_now && write_now) begin
              phase <= IDLE;
              // No word enters a group while closing, so overrun already holds every loss
              if (overrun && overruns != '1)
                overruns <= overruns + 1'b1;
            end

          default: phase <= IDLE;
        endcase
    end

endmodule
