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

  output logic        push_valid,
  output logic [1:0]  push_kind,
  output logic [31:0] push_word,

  output logic        frame_start,
  output logic [23:0] frame_event,
  output logic        frame_end,
  output logic        frame_crc_ok,
  output logic        link_up,

  output logic [15:0] crc_errors,
  output logic [15:0] format_errors,
  output logic [15:0] event_mismatches
);

  import tsf_pkg::*;

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  // Four-bit CRC step for the symbols that a word boundary splits.
  function automatic logic [31:0] crc32_nibble(input logic [31:0] crc, input logic [3:0] bits);
    logic [31:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--)
      c = (c[31] ^ bits[i]) ? ({c[30:0], 1'b0} ^ CRC_POLY) : {c[30:0], 1'b0};
    return c;
  endfunction

  // PARSER STATE
  typedef enum logic [1:0] {P_IDLE, P_HUNT, P_FRAME} parse_state_t;
  typedef enum logic [1:0] {B_HEADER, B_HITS, B_TRAILER} block_kind_t;

  parse_state_t state;
  block_kind_t  block_kind;
  logic [2:0]   index;
  logic [83:0]  block_head;
  logic [31:0]  crc;
  logic [15:0]  hit_count;
  logic [15:0]  remaining;      // hit words of the frame not yet received
  logic         mismatch;
  logic         frame_open;     // a start entry went out without its end entry
  logic [1:0]   bad_frames;
  logic [7:0]   idle_run;
  logic [7:0]   quiet;
  logic         lost;
  logic         halt;           // registered, so the link monitor stays off the symbol path

  logic [95:0]  block;
  logic [23:0]  header_event;
  logic [15:0]  header_count;
  assign block        = {block_head, symbol};
  assign header_event = block[63:40];
  assign header_count = block[31:16];

  logic [1:0] hits_in_block;
  assign hits_in_block = remaining > 16'd2 ? 2'd3 : remaining[1:0];

  logic block_done;
  assign block_done = state == P_FRAME && symbol_valid && index == 3'd7;

  // BLOCK CHECKS
  // Everything but the last symbol is compared when symbol 6 arrives, so the block end only
  // adds a 12-bit compare. In block_six, symbol k sits at [83 - 12*k -: 12].
  logic [83:0] block_six;
  logic        header_early_ok, trailer_early_ok, crc_early_ok, event_differs;
  logic        header_ok, trailer_format_ok, trailer_crc_ok;

  assign block_six = {block_head[71:0], symbol};

  // The last seven symbols are kept whatever the state, which keeps control off these 84 flops
  always_ff @(posedge clk_core)
    if (symbol_valid)
      block_head <= block[83:0];

  always_ff @(posedge clk_core)
    if (state == P_FRAME && symbol_valid && index == 3'd6) begin
      header_early_ok  <= block_six[83:52] == SYNC_FRAME && block_six[27:24] == 4'(LINK) && block_six[3:0] == 4'h0;
      trailer_early_ok <= block_six[83:52] == END_FRAME && block_six[51:20] == {hit_count, 16'h0000};
      crc_early_ok     <= block_six[19:0] == crc[31:12];
      event_differs    <= expected_valid && block_six[51:28] != expected_event;
    end

  assign header_ok         = header_early_ok && symbol == 12'h000;
  assign trailer_format_ok = trailer_early_ok;
  assign trailer_crc_ok    = crc_early_ok && symbol == crc[11:0];

  // PUSH QUEUE
  // A block yields at most three entries and blocks are eight symbols apart, so the queue is empty at every block end.
  logic [1:0]  queue_count;
  logic [1:0]  queue_kind [3];
  logic [31:0] queue_word [3];
  logic        abort_pending;
  logic        load_valid, load_ok;
  block_kind_t load_kind;
  logic [95:0] load_block;
  logic [1:0]  load_count;

  assign lost = quiet == 8'(LOSS_CYCLES);

  always_ff @(posedge clk_core)
    if (rst_core) begin
      state            <= P_HUNT;
      block_kind       <= B_HEADER;
      index            <= '0;
      frame_open       <= 1'b0;
      bad_frames       <= '0;
      idle_run         <= '0;
      quiet            <= '0;
      halt             <= 1'b1;
      retrain          <= 1'b0;
      link_up          <= 1'b0;
      queue_count      <= '0;
      abort_pending    <= 1'b0;
      load_valid       <= 1'b0;
      frame_start      <= 1'b0;
      frame_end        <= 1'b0;
      frame_crc_ok     <= 1'b0;
      frame_event      <= '0;
      push_valid       <= 1'b0;
      crc_errors       <= '0;
      format_errors    <= '0;
      event_mismatches <= '0;
    end else begin
      frame_start <= 1'b0;
      frame_end   <= 1'b0;

      // LINK MONITOR
      if (!lost)
        quiet <= quiet + 1'b1;

      if (!aligned)
        retrain <= 1'b0;
      else if (lost || bad_frames == 2'(BAD_FRAMES))
        retrain <= 1'b1;

      halt <= !aligned || retrain || lost;

      if (!aligned || retrain || lost)
        link_up <= 1'b0;
      else if (idle_run == 8'(UP_IDLES))
        link_up <= 1'b1;

      // SYMBOLS
      if (halt) begin
        state    <= P_HUNT;
        idle_run <= '0;
        if (!aligned) begin
          quiet      <= '0;
          bad_frames <= '0;
        end
        if (frame_open) begin
          frame_open    <= 1'b0;
          abort_pending <= 1'b1;
        end
      end else if (symbol_valid) begin
        case (state)
          P_HUNT:
            if (symbol == IDLE_SYMBOL) begin
              state    <= P_IDLE;
              quiet    <= '0;
              idle_run <= 8'd1;
            end

          P_IDLE:
            if (symbol == IDLE_SYMBOL) begin
              quiet <= '0;
              if (idle_run != 8'(UP_IDLES))
                idle_run <= idle_run + 1'b1;
            end else if (symbol == SYNC_FRAME[31:20]) begin
              state      <= P_FRAME;
              quiet      <= '0;
              block_kind <= B_HEADER;
              index      <= 3'd1;
              crc        <= crc32_pkg::CRC_INIT;
            end else begin
              state         <= P_HUNT;
              format_errors <= format_errors + {15'h0, ~&format_errors};
            end

          P_FRAME: begin
            quiet      <= '0;
            index      <= index + 1'b1;

            case (block_kind)
              B_HEADER:
                if (index == 3'd2)
                  crc <= crc32_nibble(crc, symbol[3:0]);
                else if (index > 3'd2)
                  crc <= crc32_pkg::crc32_next(crc, symbol);
              B_HITS:
                crc <= crc32_pkg::crc32_next(crc, symbol);
              default:
                if (index < 3'd5)
                  crc <= crc32_pkg::crc32_next(crc, symbol);
                else if (index == 3'd5)
                  crc <= crc32_nibble(crc, symbol[11:8]);
            endcase

            if (index == 3'd7) begin
              case (block_kind)
                B_HEADER:
                  if (header_ok) begin
                    hit_count   <= header_count;
                    remaining   <= header_count;
                    mismatch    <= event_differs;
                    frame_open  <= 1'b1;
                    frame_start <= 1'b1;
                    frame_event <= header_event;
                    if (header_count == 16'h0)
                      block_kind <= B_TRAILER;
                    else
                      block_kind <= B_HITS;
                    if (event_differs)
                      event_mismatches <= event_mismatches + {15'h0, ~&event_mismatches};
                  end else begin
                    state         <= P_HUNT;
                    bad_frames    <= bad_frames + {1'b0, bad_frames != 2'(BAD_FRAMES)};
                    format_errors <= format_errors + {15'h0, ~&format_errors};
                  end

                B_HITS: begin
                  remaining <= remaining - 16'(hits_in_block);
                  if (remaining < 16'd4)
                    block_kind <= B_TRAILER;
                end

                default: begin
                  state        <= P_IDLE;
                  idle_run     <= '0;
                  frame_open   <= 1'b0;
                  frame_end    <= 1'b1;
                  frame_crc_ok <= trailer_format_ok && trailer_crc_ok;
                  if (!trailer_crc_ok)
                    crc_errors <= crc_errors + {15'h0, ~&crc_errors};
                  if (!trailer_format_ok)
                    format_errors <= format_errors + {15'h0, ~&format_errors};
                  if (trailer_format_ok)
                    bad_frames <= '0;
                  else
                    bad_frames <= bad_frames + {1'b0, bad_frames != 2'(BAD_FRAMES)};
                end
              endcase
            end
          end

          default: state <= P_HUNT;
        endcase
      end

      // QUEUE LOAD AND PUSH
      push_valid <= 1'b0;
      if (queue_count != 2'd0) begin
        push_valid    <= 1'b1;
        push_kind     <= queue_kind[0];
        push_word     <= queue_word[0];
        queue_kind[0] <= queue_kind[1];
        queue_word[0] <= queue_word[1];
        queue_kind[1] <= queue_kind[2];
        queue_word[1] <= queue_word[2];
        queue_count   <= queue_count - 1'b1;
      end else if (abort_pending) begin
        push_valid    <= 1'b1;
        push_kind     <= KIND_END;
        push_word     <= {hit_count, 16'h0000};
        abort_pending <= 1'b0;
      end

      // The block is loaded into the queue a cycle after it completes, from registers only
      load_valid <= block_done && !halt;
      load_kind  <= block_kind;
      load_block <= block;
      load_ok    <= block_kind == B_HEADER ? header_ok : trailer_format_ok && trailer_crc_ok;
      load_count <= mismatch ? 2'd0 : hits_in_block;

      if (load_valid)
        case (load_kind)
          B_HEADER:
            if (load_ok) begin
              queue_kind[0] <= KIND_START;
              queue_word[0] <= load_block[63:32];
              queue_count   <= 2'd1;
            end
          B_HITS: begin
            queue_kind[0] <= KIND_HIT;
            queue_kind[1] <= KIND_HIT;
            queue_kind[2] <= KIND_HIT;
            queue_word[0] <= load_block[95:64];
            queue_word[1] <= load_block[63:32];
            queue_word[2] <= load_block[31:0];
            queue_count   <= load_count;
          end
          default: begin
            queue_kind[0] <= KIND_END;
            queue_word[0] <= {hit_count, 15'h0, load_ok};
            queue_count   <= 2'd1;
          end
        endcase
    end

endmodule
