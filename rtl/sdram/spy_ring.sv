// Spy ring writer: chunks from the spy FIFO into the SDRAM ring, freeze and release, record headers.
module spy_ring
  import sdram_pkg::*;
#(
  parameter logic [22:0] RING_WORDS = RING_END
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_up,         // synchronized, low while the core is in reset

  // SPY FIFO
  input  logic         fifo_available,
  output logic         fifo_read,
  input  spy_entry_t   fifo_data,
  input  logic         fifo_resetting,

  // SDRAM
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [22:2]  req_address,
  output logic [3:0]   req_mask,
  output logic [127:0] req_data,
  input  logic         queued,          // a request of this writer waits for the controller
  input  logic         rd_valid,        // words of this writer's reads
  input  logic [31:0]  rd_data,

  // HOST CONTROL
  input  logic         freeze,          // one-cycle requests
  input  logic         release_ring,
  output logic         frozen,
  output logic         freeze_pending,
  output logic         wrapped,
  output logic [22:0]  oldest,
  output logic [22:0]  next,
  output logic [31:0]  records,
  output logic [31:0]  truncated_records,
  output logic [31:0]  skipped
);

  // Pointers count bursts of four words, so records start on a burst
  localparam logic [20:0] LAST_BURST   = RING_WORDS[22:2] - 1'b1;
  localparam int          LINK_SOURCES = 6;

  typedef enum logic [3:0] {
    IDLE, TAKE, SKIP, RECORD, CLAIM, OLDEST_READ, WRITE, DIRECTORY, CLOSE, HALTED
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  state_t after_claim;

  function automatic logic [20:0] step(input logic [20:0] burst);
    return burst == LAST_BURST ? '0 : burst + 1'b1;
  endfunction

  // RING POINTERS
  logic [20:0] next_burst;
  logic [20:0] oldest_burst;
  logic [20:0] frontier;          // first burst that no record owns
  logic        have_record;       // a complete record exists, so oldest is valid

  assign next   = {next_burst, 2'b00};
  assign oldest = {oldest_burst, 2'b00};

  // RECORD IN PROGRESS
  logic [20:0]  record_start;
  logic [20:0]  write_burst;
  logic [15:0]  record_bursts;
  logic [2:0]   claims;            // bursts still to claim before the next write
  logic [23:0]  event_number;
  logic [7:0]   flags;
  logic [15:0]  chunks;
  logic [15:0]  source_count [SPY_SOURCES];
  // The tags of the chunks since the last directory chunk shift in from the top, so the first
  // lands in bits 3:0 after 32. A directory chunk written early is first filled with 4'hF.
  logic [127:0] directory;
  logic         directory_used;
  logic [5:0]   directory_tags;
  logic         closing;
  logic         cut;               // the core was reset inside the record
  logic [1:0]   header_burst;

  // FIFO ENTRY
  // One entry is held while the write of the last one waits for the controller. Its kind is
  // decoded as it is taken, to keep the decode off the request path. A chunk is written whole,
  // padding included, because a masked word would keep what an earlier turn of the ring left there.
  logic       entry_valid;         // fifo_data holds the entry popped in the last cycle
  logic       entry_taken;         // the entry is registered, its decode follows

  logic       held;                // the entry and its decode are ready
  logic [2:0] entry_words;
  logic [3:0]   entry_source;
  logic [127:0] entry_data;
  logic       entry_chunk, entry_close, entry_open;
  logic [LINK_SOURCES-1:0] entry_link;
  logic       core_reset;        // registered
  logic       reset_seen;        // a core reset not yet handled by the state machine, set with core_reset
  logic       pop;

  // The kept reset rises with core_reset and holds until HALTED takes it, so the states test one
  // register in front of their wide loads instead of an OR of two.
  always_ff @(posedge clk) begin
    core_reset <= !core_up || fifo_resetting;
    if (rst)
      reset_seen <= !core_up || fifo_resetting;
    else
      reset_seen <= !core_up || fifo_resetting || (reset_seen && !(state == HALTED && !req_valid && !core_reset));
  end

  assign pop        = fifo_available && !fifo_read && !entry_valid && !entry_taken && !held;

  // Each source counts its own words, so no select sits in front of an adder

  // PENDING REQUEST
  logic [127:0] burst_data;
  logic [20:0]  burst_address;
  logic [3:0]   landing;           // cycles since the last write was accepted, saturating

  assign req_address = burst_address;
  assign req_data    = burst_data;
  assign req_mask    = 4'hF;          // every burst is written whole

  // LENGTH OF THE OLDEST RECORD
  logic [1:0]  read_word;
  logic [31:0] oldest_length;
  logic        length_done;
  logic [20:0] oldest_step;
  logic [21:0] oldest_sum;
  logic [1:0]  oldest_phase;       // the step and the sum are registered one after the other

  // The overwrite test is registered. CLAIM acts only every other cycle so that the test always
  // sees the frontier it acts on, and a chunk write comes at least two cycles after the last step.
  logic overwrite, claim_wait;

  always_ff @(posedge clk)
    overwrite <= wrapped && have_record && frontier == oldest_burst && oldest_burst != record_start;

  logic between_records;
  assign between_records = state == IDLE || state == SKIP || state == HALTED;

  function automatic logic [31:0] count_word(input logic [3:0] source);
    return {source, 12'h000, source_count[source]};
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      state             <= IDLE;
      fifo_read         <= 1'b0;
      entry_valid       <= 1'b0;
      entry_taken       <= 1'b0;
      held              <= 1'b0;
      req_valid         <= 1'b0;
      req_write         <= 1'b1;
      frontier          <= '0;
      next_burst        <= '0;
      oldest_burst      <= '0;
      wrapped           <= 1'b0;
      have_record       <= 1'b0;
      frozen            <= 1'b0;
      freeze_pending    <= 1'b0;
      records           <= '0;
      truncated_records <= '0;
      skipped           <= '0;
      claim_wait        <= 1'b0;
      landing           <= '1;
      length_done       <= 1'b0;
    end else begin
      fifo_read   <= 1'b0;
      entry_valid <= fifo_read;
      // The block RAM output is registered first, and the entry decoded in the next cycle
      entry_taken <= entry_valid;
      if (entry_valid) begin
        entry_source <= fifo_data.source;
        entry_words  <= fifo_data.words;
        entry_data   <= fifo_data.data;
      end
      if (entry_taken) begin
        entry_chunk <= entry_source < 4'(SPY_SOURCES);
        entry_close <= entry_source == SOURCE_CLOSE;
        entry_open  <= entry_source == SOURCE_OPEN;
        for (int i = 0; i < LINK_SOURCES; i++)
          entry_link[i] <= entry_source == 4'(i);
        held        <= 1'b1;
      end

      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
        if (req_write) landing <= '0;
      end else if (landing != '1)
        landing <= landing + 1'b1;

      // FREEZE AND RELEASE
      // Frozen only between records and once every write issued has been accepted for some cycles,
      // so a readout never overtakes a ring write.
      if (release_ring) begin
        frozen         <= 1'b0;
        freeze_pending <= 1'b0;
      end else if (freeze && !frozen)
        freeze_pending <= 1'b1;
      else if (freeze_pending && between_records && !req_valid && !queued && landing >= 4'd8) begin
        frozen         <= 1'b1;
        freeze_pending <= 1'b0;
      end

      if (state == OLDEST_READ && rd_valid) begin
        read_word <= read_word + 1'b1;
        if (read_word == 2'd2) begin
          oldest_length <= rd_data;
          length_done   <= 1'b1;
        end
      end

      // A length below one burst or beyond the ring comes from a corrupted header, so step one burst
      oldest_step <= oldest_length < 32'(BURST) || oldest_length >= 32'(RING_WORDS) ? 21'd1
                     : 21'((oldest_length + 32'(BURST - 1)) >> 2);
      oldest_sum  <= {1'b0, oldest_burst} + {1'b0, oldest_step};

      case (state)
        IDLE:
          if (reset_seen)
            state <= HALTED;
          else if (held)
            state <= TAKE;
          else if (pop)
            fifo_read <= 1'b1;

        // An entry outside a record is dropped
        TAKE: begin
          held  <= 1'b0;
          state <= IDLE;
          if (reset_seen)
            state <= HALTED;
          else if (entry_open) begin
            if (frozen || freeze_pending || freeze) begin
              state   <= SKIP;
              skipped <= skipped + 1'b1;
            end else begin
              record_start  <= next_burst;
              record_bursts <= '0;
              event_number  <= entry_data[31:8];
              flags         <= {6'h00, entry_data[SPY_FLAG_REPLAY], 1'b0};
              chunks        <= '0;
              directory_used <= 1'b0;
              directory_tags <= '0;
              closing       <= 1'b0;
              cut           <= 1'b0;
              header_burst  <= '0;
              for (int i = 0; i < SPY_SOURCES; i++) source_count[i] <= '0;
              claims        <= 3'(SPY_HEADER / BURST);
              claim_wait    <= 1'b1;
              after_claim   <= RECORD;
              state         <= CLAIM;
            end
          end
        end

        // A skipped event is dropped up to its close entry, also after a release
        SKIP:
          if (reset_seen)
            state <= HALTED;
          else if (held) begin
            held <= 1'b0;
            if (entry_close)
              state <= IDLE;
          end else if (pop)
            fifo_read <= 1'b1;

        // Claim one burst at a time, reading the length of the oldest record before its first
        // burst is overwritten. The record writes its bursts from the first one claimed.
        CLAIM:
          if (claim_wait)
            claim_wait <= 1'b0;
          else if (claims == 0) begin
            if (after_claim == RECORD) state <= RECORD;
            else                       state <= WRITE;
            if (after_claim == RECORD)
              write_burst <= frontier;
          end else if (overwrite) begin
            if (!req_valid) begin
              req_valid     <= 1'b1;
              req_write     <= 1'b0;
              burst_address <= oldest_burst;
              read_word     <= '0;
              length_done   <= 1'b0;
              oldest_phase  <= '0;
              state         <= OLDEST_READ;
            end
          end else begin
            frontier      <= step(frontier);
            record_bursts <= record_bursts + 1'b1;
            claims        <= claims - 1'b1;
            claim_wait    <= 1'b1;
            if (frontier == LAST_BURST)
              wrapped <= 1'b1;
          end

        OLDEST_READ:
          if (length_done && !req_valid) begin
            oldest_phase <= oldest_phase + 1'b1;
            if (oldest_phase == 2'd2) begin
              oldest_burst <= oldest_sum > {1'b0, LAST_BURST} ? 21'(oldest_sum - {1'b0, LAST_BURST} - 1'b1)
                                                               : oldest_sum[20:0];
              claim_wait   <= 1'b1;
              state        <= CLAIM;
            end
          end

        RECORD:
          if (reset_seen) begin
            cut     <= 1'b1;
            closing <= 1'b1;
            state   <= DIRECTORY;
          end else if (held && !req_valid) begin
            held <= 1'b0;
            if (entry_chunk) begin
              burst_data   <= entry_data;
              directory      <= {entry_source, directory[127:4]};
              directory_used <= 1'b1;
              directory_tags <= directory_tags + 1'b1;
              // Sector counts are symbols and come with the close entry only
              for (int i = 0; i < LINK_SOURCES; i++)
                if (entry_link[i])
                  source_count[i] <= source_count[i] + 16'(entry_words);
              chunks       <= chunks + 1'b1;
              // Fast path: the burst is at the frontier and overwrites no complete record
              if (!overwrite) begin
                req_valid     <= 1'b1;
                req_write     <= 1'b1;
                burst_address <= write_burst;
                write_burst   <= step(write_burst);
                frontier      <= step(frontier);
                record_bursts <= record_bursts + 1'b1;
                if (frontier == LAST_BURST)
                  wrapped <= 1'b1;
                if (chunks[4:0] == 5'd31)
                  state <= DIRECTORY;
              end else begin
                claims      <= 3'd1;
                after_claim <= WRITE;
                state       <= CLAIM;
              end
            end else if (entry_close) begin
              flags[SPY_FLAG_OVERRUN]      <= entry_data[0];
              flags[SPY_FLAG_TRUNCATED]    <= entry_data[0];
              source_count[LINK_SOURCES]   <= {4'h0, entry_data[43:32]};
              source_count[LINK_SOURCES+1] <= {4'h0, entry_data[59:48]};
              source_count[LINK_SOURCES+2] <= {4'h0, entry_data[75:64]};
              source_count[LINK_SOURCES+3] <= {4'h0, entry_data[91:80]};
              closing <= 1'b1;
              state   <= DIRECTORY;
            end else begin
              cut     <= 1'b1;
              closing <= 1'b1;
              state   <= DIRECTORY;
            end
          end else if (pop)
            fifo_read <= 1'b1;

        // One burst after a claim. A directory chunk follows every 32nd chunk.
        WRITE:
          if (!req_valid) begin
            req_valid     <= 1'b1;
            req_write     <= 1'b1;
            burst_address <= write_burst;
            write_burst   <= step(write_burst);
            if (closing)
              state <= CLOSE;
            else if (chunks[4:0] == 5'd0 && directory_used)
              state <= DIRECTORY;
            else
              state <= RECORD;
          end

        DIRECTORY:
          if (!req_valid) begin
            // The tags never pass 32, so bit 5 alone tells a full directory
            if (directory_used && !directory_tags[5]) begin
              directory      <= {4'hF, directory[127:4]};
              directory_tags <= directory_tags + 1'b1;
            end else if (directory_used) begin
              burst_data     <= directory;
              directory_tags <= '0;
              directory_used <= 1'b0;
              claims      <= 3'd1;
              after_claim <= WRITE;
              state       <= CLAIM;
            end else if (closing)
              state <= CLOSE;
            else
              state <= RECORD;
          end

        // Header of the closed record, in the four bursts claimed at its start
        CLOSE:
          if (!req_valid) begin
            req_valid     <= 1'b1;
            req_write     <= 1'b1;
            burst_address <= header_burst == 0 ? record_start : step(burst_address);
            case (header_burst)
              2'd0: burst_data <= {16'h0, chunks, 14'h0, record_bursts, 2'b00,
                                   event_number, flags | {7'h0, cut}, SPY_MAGIC};
              2'd1: burst_data <= {count_word(4'd3), count_word(4'd2), count_word(4'd1), count_word(4'd0)};
              2'd2: burst_data <= {count_word(4'd7), count_word(4'd6), count_word(4'd5), count_word(4'd4)};
              default: burst_data <= {64'h0, count_word(4'd9), count_word(4'd8)};
            endcase
            header_burst <= header_burst + 1'b1;
            if (header_burst == 2'd3) begin
              next_burst  <= write_burst;
              have_record <= 1'b1;
              records     <= records + 1'b1;
              if (cut || flags[SPY_FLAG_TRUNCATED])
                truncated_records <= truncated_records + 1'b1;
              if (cut) state <= HALTED;
              else     state <= IDLE;
            end
          end

        // After a core reset nothing is read until the core and the FIFO are out of reset
        HALTED:
          if (!req_valid && !core_reset)
            state <= IDLE;

        default: state <= IDLE;
      endcase

      // CORE RESET
      // The core does not wait for this writer, so reset_seen keeps a reset until the state machine
      // reaches a state that handles it. The entries already popped belong to the FIFO contents that
      // the reset dropped, so they are dropped too.
      if (core_reset) begin
        fifo_read   <= 1'b0;
        entry_valid <= 1'b0;
        entry_taken <= 1'b0;
        held        <= 1'b0;
      end
    end

endmodule
