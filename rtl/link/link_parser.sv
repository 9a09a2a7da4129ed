// Input frame parser, CRC check and link monitor in the core clock domain.
module link_parser #(
  parameter int LINK        = 0,
  parameter int LOSS_CYCLES = 120,  // 1 us without a consistent symbol
  parameter int UP_IDLES    = 16,
  parameter int BAD_FRAMES  = 3     // frames in a row with a format error before a retrain
) (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        symbol_valid,
  input  logic [11:0] symbol,
  input  logic        aligned,        // synchronized from the link domain
  output logic        retrain,        // level to the link domain
  input  logic [23:0] expected_event,
  input  logic        expected_valid,
  input  logic        counter_clear,

  output logic        push_valid,
  output logic        push_start,     // header words, with push_stop on the count word
  output logic        push_stop,      // end entry, push_word = {hit_count, 15'b0, good}
  output logic [31:0] push_word,

  output logic        frame_start,
  output logic [23:0] frame_event,
  output logic        frame_end,
  output logic        frame_crc_ok,
  output logic        link_up,
  output logic        between_frames, // registered, waiting for a frame header

  output logic [15:0] crc_errors,
  output logic [15:0] format_errors,
  output logic [15:0] event_mismatches
);

  import tsf_pkg::*;

  // The register is preset to the state that reaches CRC_INIT after the last 20 bits of the sync
  // word, so it steps by whole symbols from the symbol after 0xB0C.
  function automatic logic [31:0] crc32_rewind(input logic [31:0] crc, input logic [19:0] bits);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 20; i++)
      c = {c[0] ^ bits[i], c[31:1] ^ (c[0] ? CRC_POLY[31:1] : 31'h0)};
    return c;
  endfunction

  localparam logic [31:0] CRC_PRESET = crc32_rewind(crc32_pkg::CRC_INIT, SYNC_FRAME[19:0]);

  localparam int FRAME_SYMBOLS = 8 * (2 + (MAX_FRAME_HITS + 2) / 3);   // longest frame, 720

  // Bit j of the next register from the top 12 bits of the register folded with the symbol
  function automatic logic [11:0] crc_taps(input logic [4:0] j);
    logic [31:0] c;
    for (int i = 0; i < 12; i++) begin
      c = crc32_pkg::crc32_next(32'h0, 12'(1 << i));
      crc_taps[i] = c[j];
    end
  endfunction

  // Compare with a constant bit by bit, because a relational operator is built as a carry chain
  function automatic logic above(input logic [9:0] value, input logic [9:0] limit);
    above = 1'b0;
    for (int i = 0; i < 10; i++)
      if (value[i] != limit[i])
        above = value[i];
  endfunction

  // PARSER STATE
  typedef enum logic [1:0] {P_IDLE, P_HUNT, P_FRAME} parse_state_t;
  typedef enum logic [1:0] {B_HEADER, B_HITS, B_TRAILER} block_kind_t;

  parse_state_t state;
  block_kind_t  block_kind;
  logic [2:0]   index;
  logic [71:0]  block_head;
  logic [31:0]  crc;
  logic [31:0]  count_word;     // {n13, n2} of the header
  logic [8:0]   section_count;  // n13, taken one symbol early
  logic [8:0]   layer2_count;   // n2
  logic         counts_small;   // n13 and n2 both below 512
  logic [9:0]   hit_count;      // n13 + n2
  logic [9:0]   remaining;      // hit words of the frame not yet received
  logic         commit;         // header block complete, its hit count still to be checked
  logic         count_pending;  // count entry follows the start entry
  logic         mismatch;
  logic [1:0]   block_words;    // hit words in the current block, one cycle behind remaining
  logic         frame_open;     // a start entry went out without its end entry
  logic [BAD_FRAMES-1:0] bad_frames;   // one bit for each bad frame in a row
  logic [$clog2(UP_IDLES+1)-1:0]    idle_run;
  logic [$clog2(LOSS_CYCLES+1)-1:0] quiet;
  logic [$clog2(FRAME_SYMBOLS+1)-1:0] skip;   // symbols of a dropped frame that may still follow
  logic         stray;          // the last symbol was neither idle nor sync, between frames
  logic         lost;
  logic         halt;           // registered, so the link monitor stays off the symbol path
  logic         count_crc, count_format, count_mismatch;

  logic [83:0]  block;           // symbol k of the block at [83 - 12*k -: 12] when symbol 6 arrives
  assign block = {block_head, symbol};

  logic [1:0] hits_in_block;
  assign hits_in_block = remaining[9:2] != 8'h0 ? 2'd3 : remaining[1:0];

  // CRC STEP
  // Folding the symbol into the top 12 bits first leaves each next bit an XOR of one old bit and
  // a few folded bits. Synthesis maps that form to far fewer LUTs than the bit-serial loop.
  logic [11:0] crc_fold;
  logic [31:0] crc_next;

  assign crc_fold = crc[31:20] ^ symbol;

  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [11:0] TAPS = crc_taps(5'(j));
    if (j >= 12) begin : g_shift
      assign crc_next[j] = crc[j-12] ^ ^(crc_fold & TAPS);
    end else begin : g_fold
      assign crc_next[j] = ^(crc_fold & TAPS);
    end
  end

  // BLOCK CHECKS
  // Everything but the last symbol is compared when symbol 6 arrives, so the block end only
  // adds a 12-bit compare.
  logic header_early_ok, trailer_early_ok, event_differs;
  logic header_ok, trailer_format_ok, trailer_crc_ok;

  // The last six symbols are kept whatever the state, which keeps control off these 72 flops
  always_ff @(posedge clk_core)
    if (symbol_valid)
      block_head <= block[71:0];

  // The header's symbol 0 was matched on entry to P_FRAME, and the sync and end words share
  // their low 16 bits, so one compare serves both.
  logic mark_tail_ok;

  assign mark_tail_ok = block[67:52] == SYNC_FRAME[15:0];

  if (SYNC_FRAME[15:0] != END_FRAME[15:0]) begin : g_mark_check
    $error("sync and end words must share their low 16 bits");
  end

  // n13 is whole when symbol 6 arrives, and n2 has its top nibble in it
  always_ff @(posedge clk_core)
    if (state == P_FRAME && symbol_valid && index == 3'd6) begin
      header_early_ok  <= block[71:68] == SYNC_FRAME[19:16] && mark_tail_ok && block[27:24] == 4'(LINK)
                          && block[19:13] == 7'h0 && block[3:0] == 4'h0;
      trailer_early_ok <= block[83:68] == END_FRAME[31:16] && mark_tail_ok && block[51:20] == count_word;
      event_differs    <= expected_valid && block[51:28] != expected_event;
      if (block_kind == B_HEADER)
        section_count <= block[12:4];
    end

  // A header with either count at 512 or above is dropped, so the count word has 14 zero bits
  assign count_word = {7'h0, section_count, 7'h0, layer2_count};

  assign counts_small      = symbol[11:9] == 3'h0;
  assign header_ok         = header_early_ok && counts_small;
  assign trailer_format_ok = trailer_early_ok;

  // With the CRC word stepped in as well, a good frame leaves a register of zero. At the last
  // symbol the register holds 20 of those bits, so its low 20 bits are zero and its top 12 bits
  // are the symbol still to come.
  assign trailer_crc_ok    = crc[19:0] == 20'h0 && crc_fold == 12'h0;

  // The preset is loaded on the sync symbol in P_IDLE, so it is a constant load and needs no
  // multiplexer in front of the step.
  always_ff @(posedge clk_core)
    if (!halt && symbol_valid && state == P_IDLE)
      crc <= CRC_PRESET;
    else if (!halt && symbol_valid)
      crc <= crc_next;

  assign lost = quiet == $bits(quiet)'(LOSS_CYCLES);

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state            <= P_HUNT;
      block_kind       <= B_HEADER;
      frame_open       <= 1'b0;
      bad_frames       <= '0;
      idle_run         <= '0;
      quiet            <= '0;
      skip             <= '0;
      stray            <= 1'b0;
      halt             <= 1'b1;
      retrain          <= 1'b0;
      link_up          <= 1'b0;
      between_frames   <= 1'b0;
      frame_start      <= 1'b0;
      frame_end        <= 1'b0;
      frame_crc_ok     <= 1'b0;
      frame_event      <= '0;
      commit           <= 1'b0;
      count_pending    <= 1'b0;
      push_valid       <= 1'b0;
    end else begin
      frame_start   <= 1'b0;
      frame_end     <= 1'b0;
      count_crc     <= 1'b0;
      count_format  <= 1'b0;
      count_mismatch <= 1'b0;
      push_valid    <= 1'b0;
      push_start    <= 1'b0;
      push_stop     <= 1'b0;
      commit        <= 1'b0;
      count_pending <= 1'b0;

      // LINK MONITOR
      if (!lost)
        quiet <= quiet + 1'b1;

      if (!aligned)
        retrain <= 1'b0;
      else if (lost || bad_frames[BAD_FRAMES-1])
        retrain <= 1'b1;

      halt <= !aligned || retrain || lost;

      if (!aligned || retrain || lost)
        link_up <= 1'b0;
      else if (idle_run == $bits(idle_run)'(UP_IDLES))
        link_up <= 1'b1;

      // SYMBOLS
      // Training can end inside a frame, so the first symbols after a halt are taken as a frame
      // that was given up. Without that, a link that joins in the middle of a long frame goes down
      // after LOSS_CYCLES and trains again.
      if (halt) begin
        state    <= P_HUNT;
        idle_run <= '0;
        skip     <= $bits(skip)'(FRAME_SYMBOLS);
        stray    <= 1'b0;
        if (!aligned) begin
          quiet      <= '0;
          bad_frames <= '0;
        end
        if (frame_open) begin
          frame_open <= 1'b0;
          push_valid <= 1'b1;
          push_stop  <= 1'b1;
        end
      end else if (symbol_valid) begin
        stray <= 1'b0;
        if (skip != '0)
          skip <= skip - 1'b1;

        case (state)
          // A frame that was given up is skipped to its end, and its symbols count against the loss
          // rule like those of a frame in progress. A stray symbol between frames starts such a
          // frame only when the sync word's second symbol follows it, so a link whose alignment
          // slipped still goes down after LOSS_CYCLES.
          P_HUNT:
            if (symbol == IDLE_SYMBOL) begin
              state    <= P_IDLE;
              quiet    <= '0;
              idle_run <= $bits(idle_run)'(1);
            end else if (stray && symbol == SYNC_FRAME[19:8]) begin
              quiet <= '0;
              skip  <= $bits(skip)'(FRAME_SYMBOLS);
            end else if (skip != '0)
              quiet <= '0;

          P_IDLE:
            if (symbol == IDLE_SYMBOL) begin
              quiet <= '0;
              if (idle_run != $bits(idle_run)'(UP_IDLES))
                idle_run <= idle_run + 1'b1;
            end else if (symbol == SYNC_FRAME[31:20]) begin
              state      <= P_FRAME;
              quiet      <= '0;
              skip       <= '0;
              block_kind <= B_HEADER;
            end else begin
              state <= P_HUNT;
              stray <= 1'b1;
              if (skip == '0)
                count_format <= 1'b1;
            end

          P_FRAME: begin
            quiet <= '0;

            // Hit words go out as soon as their last symbol is in (symbols 2, 5 and 7)
            if (block_kind == B_HITS && !mismatch)
              case (index)
                3'd2: push_valid <= 1'b1;
                3'd5: push_valid <= block_words > 2'd1;
                3'd7: push_valid <= block_words > 2'd2;
                default: ;
              endcase

            if (index == 3'd7) begin
              case (block_kind)
                B_HEADER:
                  if (header_ok) begin
                    commit     <= 1'b1;
                    if (section_count == 9'h0 && symbol == 12'h0)
                      block_kind <= B_TRAILER;
                    else
                      block_kind <= B_HITS;
                  end else begin
                    state         <= P_HUNT;
                    skip          <= $bits(skip)'(FRAME_SYMBOLS);
                    bad_frames    <= {bad_frames[BAD_FRAMES-2:0], 1'b1};
                    count_format <= 1'b1;
                  end

                B_HITS:
                  if (remaining[9:2] == 8'h0)
                    block_kind <= B_TRAILER;

                default: begin
                  state        <= P_IDLE;
                  idle_run     <= '0;
                  frame_open   <= 1'b0;
                  frame_end    <= 1'b1;
                  frame_crc_ok <= trailer_format_ok && trailer_crc_ok;
                  push_valid   <= 1'b1;
                  push_stop    <= 1'b1;
                  if (!trailer_crc_ok)
                    count_crc <= 1'b1;
                  if (!trailer_format_ok)
                    count_format <= 1'b1;
                  if (trailer_format_ok)
                    bad_frames <= '0;
                  else
                    bad_frames <= {bad_frames[BAD_FRAMES-2:0], 1'b1};
                end
              endcase
            end
          end

          default: state <= P_HUNT;
        endcase
      end

      // HEADER COMMIT
      // The sum n13 + n2 is checked a cycle after the header block, so the start and count
      // entries follow it in the next two cycles, always ahead of the first hit at symbol 2.
      if (commit && !halt) begin
        if (above(hit_count, 10'(MAX_FRAME_HITS))) begin
          state         <= P_HUNT;
          skip          <= $bits(skip)'(FRAME_SYMBOLS);
          bad_frames    <= {bad_frames[BAD_FRAMES-2:0], 1'b1};
          count_format <= 1'b1;
        end else begin
          push_valid    <= 1'b1;
          push_start    <= 1'b1;
          count_pending <= 1'b1;
          frame_open    <= 1'b1;
          frame_start   <= 1'b1;
          frame_event   <= push_word[31:8];
          if (mismatch)
            count_mismatch <= 1'b1;
        end
      end

      if (count_pending && !halt) begin
        push_valid <= 1'b1;
        push_start <= 1'b1;
        push_stop  <= 1'b1;
      end

      between_frames <= state == P_IDLE && !halt;
    end

  // ENTRY WORD AND FRAME COUNTS
  // push_word is defined only while push_valid is asserted. It loads the word alignments of
  // symbols 2, 5 and 7 in every block except symbol 7 of the header, so the header's event word
  // is taken at symbol 5 and held to the start entry.
  logic frame_step, end_step, word_step;

  assign frame_step = !halt && symbol_valid && state == P_FRAME;
  assign end_step   = frame_step && index == 3'd7 && block_kind == B_TRAILER;
  assign word_step  = frame_step && (index == 3'd2 || index == 3'd5 || (index == 3'd7 && block_kind == B_HITS));

  // The word select is registered a cycle ahead, so each word bit is a four-way multiplexer of
  // flops. A halt, the count entry and the trailer's last symbol take the tally, which holds
  // the count word when the count entry is next and the end word otherwise.
  logic [2:0]  index_next;
  logic        halt_next, tally_next;
  logic [1:0]  word_select;
  logic [31:0] entry_tally;
  logic [31:0] word_next;

  assign index_next = !halt && symbol_valid ? (state == P_FRAME ? index + 1'b1 : 3'd1) : index;
  assign halt_next  = !aligned || retrain || lost;
  assign tally_next = halt_next || (commit && !halt && !above(hit_count, 10'(MAX_FRAME_HITS)))
                      || (index_next == 3'd7 && block_kind == B_TRAILER);

  always_ff @(posedge clk_core) begin
    index       <= index_next;
    word_select <= tally_next ? 2'd3 : {index_next[0] && index_next[1], index_next[0] && !index_next[1]};
    entry_tally <= commit && !halt_next ? count_word : {6'h0, hit_count, 16'h0};
  end

  always_comb
    case (word_select)
      2'd0:    word_next = block[35:4];
      2'd1:    word_next = block[39:8];
      2'd2:    word_next = block[31:0];
      default: word_next = entry_tally;
    endcase

  always_ff @(posedge clk_core)
    if ((halt && frame_open) || end_step || count_pending || word_step)
      push_word <= {word_next[31:1], word_next[0] || (end_step && trailer_format_ok && trailer_crc_ok)};

  // The remaining count is loaded at the commit, at least two symbols ahead of the first hit
  // word. It may wrap in the last hit block, which leads to the trailer anyway.
  always_ff @(posedge clk_core) begin
    block_words <= hits_in_block;
    if (frame_step && index == 3'd7 && block_kind == B_HEADER) begin
      layer2_count <= block[8:0];
      hit_count    <= 10'(section_count) + 10'(block[8:0]);
      mismatch     <= event_differs;
    end
    if (commit)
      remaining <= hit_count;
    else if (frame_step && index == 3'd7)
      remaining <= remaining - 10'd3;
  end

  // COUNTERS
  // Counts land a cycle after their event, so the clear and reset fold into the flops' own set/reset.
  always_ff @(posedge clk_core)
    if (rst_core || counter_clear) begin
      crc_errors       <= '0;
      format_errors    <= '0;
      event_mismatches <= '0;
    end else begin
      if (count_crc)
        crc_errors <= crc_errors + 1'b1;
      if (count_format)
        format_errors <= format_errors + 1'b1;
      if (count_mismatch)
        event_mismatches <= event_mismatches + 1'b1;
    end

endmodule
