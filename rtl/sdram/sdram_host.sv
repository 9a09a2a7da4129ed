// Host side of the SDRAM: spy and replay registers, and the bulk port for SPY_READ and REPLAY_WRITE.
module sdram_host
  import sdram_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // REGISTER BUS
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,       // the widest register takes bits 22:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ready,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // BULK PORT
  input  logic         bulk_cmd_valid,
  output logic         bulk_cmd_ready,
  input  logic         bulk_cmd_write,
  input  logic [22:0]  bulk_cmd_address,
  input  logic [8:0]   bulk_cmd_count,
  output logic         bulk_verdict_valid,
  output logic [7:0]   bulk_verdict_status,
  input  logic         bulk_wdata_valid,
  output logic         bulk_wdata_ready,
  input  logic [31:0]  bulk_wdata,
  output logic         bulk_rdata_valid,
  input  logic         bulk_rdata_ready,
  output logic [31:0]  bulk_rdata,

  // SDRAM
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [22:2]  req_address,
  output logic [3:0]   req_mask,
  output logic [127:0] req_data,
  input  logic         rd_valid,
  input  logic [31:0]  rd_data,

  // SPY
  output logic         spy_freeze,
  output logic         spy_release,
  input  logic         spy_frozen,
  input  logic         spy_freeze_pending,
  input  logic         spy_wrapped,
  input  logic [22:0]  spy_oldest,
  input  logic [22:0]  spy_next,
  input  logic [31:0]  spy_records,
  input  logic [31:0]  spy_truncated,
  input  logic [31:0]  spy_skipped,

  // REPLAY
  output logic         replay_enable,
  output logic         replay_loop,
  output logic [22:0]  replay_first,
  output logic [15:0]  replay_count,
  output logic [15:0]  replay_spacing,
  input  logic         replay_finished,    // one cycle, the list ended without the loop bit
  input  logic         replay_active,
  input  logic         replay_busy,        // fill under way, event buffered or injected
  input  logic [15:0]  replay_index,
  input  logic [31:0]  replay_injected
);

  localparam logic [7:0] STATUS_OK         = 8'd0;
  localparam logic [7:0] STATUS_NOT_FROZEN = 8'd6;
  localparam logic [7:0] STATUS_BUSY       = 8'd7;

  // REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      reg_ready      <= 1'b0;
      reg_error      <= 1'b0;
      reg_rdata      <= '0;
      spy_freeze     <= 1'b0;
      spy_release    <= 1'b0;
      replay_enable  <= 1'b0;
      replay_loop    <= 1'b0;
      replay_first   <= REPLAY_BASE;
      replay_count   <= '0;
      replay_spacing <= 16'(REPLAY_MIN_SPACING);
    end else begin
      reg_ready   <= reg_valid && !reg_ready;
      reg_error   <= 1'b0;
      reg_rdata   <= '0;
      spy_freeze  <= 1'b0;
      spy_release <= 1'b0;

      if (replay_finished)
        replay_enable <= 1'b0;

      if (reg_valid && !reg_ready) begin
        case (reg_addr)
          16'h0400:
            if (reg_write) begin
              spy_freeze  <= reg_wdata[0];
              spy_release <= reg_wdata[1];
            end
          16'h0401: begin
            reg_rdata <= {29'h0, spy_wrapped, spy_freeze_pending, spy_frozen};
            reg_error <= reg_write;
          end
          16'h0402: begin reg_rdata <= {9'h0, spy_oldest}; reg_error <= reg_write; end
          16'h0403: begin reg_rdata <= {9'h0, spy_next};   reg_error <= reg_write; end
          16'h0404: begin reg_rdata <= spy_records;        reg_error <= reg_write; end
          16'h0405: begin reg_rdata <= spy_truncated;      reg_error <= reg_write; end
          16'h0406: begin reg_rdata <= spy_skipped;        reg_error <= reg_write; end
          16'h0410:
            if (reg_write) {replay_loop, replay_enable} <= reg_wdata[1:0];
            else           reg_rdata <= {30'h0, replay_loop, replay_enable};
          16'h0411:
            if (reg_write) replay_first <= reg_wdata[22:0];
            else           reg_rdata <= {9'h0, replay_first};
          16'h0412:
            if (reg_write) replay_count <= reg_wdata[15:0];
            else           reg_rdata <= {16'h0, replay_count};
          16'h0413:
            if (reg_write) replay_spacing <= reg_wdata[15:0] < 16'(REPLAY_MIN_SPACING) ? 16'(REPLAY_MIN_SPACING) : reg_wdata[15:0];
            else           reg_rdata <= {16'h0, replay_spacing};
          16'h0414: begin reg_rdata <= {replay_index, 15'h0, replay_active}; reg_error <= reg_write; end
          16'h0415: begin reg_rdata <= replay_injected; reg_error <= reg_write; end
          default:  reg_error <= 1'b1;
        endcase
      end
    end

  // BULK TRANSFERS
  // A transfer covers the bursts from its first to its last word. Reads are issued only while
  // the return buffer has room for a whole burst, because read words cannot be held back.
  typedef enum logic [2:0] {WAIT_COMMAND, VERDICT, READING, WRITING, DRAIN} bulk_state_t;

  bulk_state_t state;
  logic        write_transfer;
  logic [22:0] first_word;
  logic [22:0] last_word;
  logic [22:2] burst;              // next burst to request
  logic [22:2] last_burst;
  logic        bursts_left;        // burst is not past last_burst
  logic [8:0]  words_left;         // words still to hand over or take

  // Return buffer
  logic [31:0] buffer [16];
  logic [4:0]  buffer_count;
  logic [3:0]  buffer_head, buffer_tail;
  logic [4:0]  in_flight;          // words requested and not yet returned
  logic [1:0]  skip_first;         // words of the first burst before the first word
  logic [1:0]  return_word;        // position of the returned word in its burst
  logic        return_first_burst;
  logic [22:2] return_burst;
  logic        return_last_burst;  // return_burst is last_burst, a cycle late

  // Write burst under assembly
  logic [127:0] write_data;
  logic [3:0]   write_mask;
  logic [22:0]  write_address;
  logic         write_full;

  assign bulk_cmd_ready   = state == WAIT_COMMAND;
  // A written word is registered before it goes into the burst, so the handshake stays off the
  // 128 enables of the burst register. One word every other cycle is far above the host's rate.
  logic        word_taken;
  logic [31:0] word_data;
  logic [1:0]  word_position;
  logic        word_closes;       // the word ends its burst or the transfer

  logic words_more;               // words_left is not zero, kept in a register

  assign bulk_wdata_ready = state == WRITING && !write_full && !word_taken && words_more;
  assign bulk_rdata_valid = state == READING && buffer_count != 0;
  assign bulk_rdata       = buffer[buffer_head];

  assign req_write   = write_transfer;
  assign req_data    = write_data;
  assign req_mask    = write_mask;

  // The last-burst test is registered and lags return_burst by a cycle. Only words 1 to 3 of a
  // burst depend on it, and they come at least a cycle after the burst number steps.
  always_ff @(posedge clk)
    return_last_burst <= return_burst == last_burst;

  logic returned_word_used;
  assign returned_word_used = rd_valid && (!return_first_burst || return_word >= skip_first)
                              && !(return_last_burst && return_word > last_word[1:0]);

  always_ff @(posedge clk)
    if (rst) begin
      state              <= WAIT_COMMAND;
      bulk_verdict_valid <= 1'b0;
      req_valid          <= 1'b0;
      buffer_count       <= '0;
      buffer_head        <= '0;
      buffer_tail        <= '0;
      in_flight          <= '0;
      write_full         <= 1'b0;
      word_taken         <= 1'b0;
    end else begin
      bulk_verdict_valid <= 1'b0;

      // Returned words
      if (rd_valid) begin
        return_word <= return_word + 1'b1;
        if (return_word == 2'd3) begin
          return_first_burst <= 1'b0;
          return_burst       <= return_burst + 1'b1;
        end
        if (returned_word_used) begin
          buffer[buffer_tail] <= rd_data;
          buffer_tail         <= buffer_tail + 1'b1;
        end
      end
      buffer_count <= buffer_count + 5'(returned_word_used) - 5'(bulk_rdata_valid && bulk_rdata_ready);
      if (bulk_rdata_valid && bulk_rdata_ready)
        buffer_head <= buffer_head + 1'b1;
      in_flight <= in_flight + (req_valid && req_ready && !write_transfer ? 5'd4 : 5'd0) - (rd_valid ? 5'd1 : 5'd0);

      case (state)
        WAIT_COMMAND:
          if (bulk_cmd_valid) begin
            write_transfer <= bulk_cmd_write;
            first_word     <= bulk_cmd_address;
            last_word      <= bulk_cmd_address + 23'(bulk_cmd_count) - 1'b1;
            burst          <= bulk_cmd_address[22:2];
            write_address  <= bulk_cmd_address;
            words_left     <= bulk_cmd_count;
            words_more     <= bulk_cmd_count != 0;
            state          <= VERDICT;
          end

        VERDICT: begin
          bulk_verdict_valid <= 1'b1;
          last_burst         <= last_word[22:2];
          bursts_left        <= burst <= last_word[22:2];
          skip_first         <= first_word[1:0];
          return_word        <= '0;
          return_first_burst <= 1'b1;
          return_burst       <= first_word[22:2];
          write_mask         <= '0;
          if (write_transfer && (replay_enable || replay_busy)) begin
            bulk_verdict_status <= STATUS_BUSY;
            state               <= WAIT_COMMAND;
          end else if (!write_transfer && !spy_frozen) begin
            bulk_verdict_status <= STATUS_NOT_FROZEN;
            state               <= WAIT_COMMAND;
          end else begin
            bulk_verdict_status <= STATUS_OK;
            if (write_transfer) state <= WRITING;
            else                state <= READING;
          end
        end

        READING: begin
          if (req_valid && req_ready) begin
            req_valid   <= 1'b0;
            burst       <= burst + 1'b1;
            // burst + 1 <= last_burst, whose sum wraps after the top burst
            bursts_left <= burst < last_burst || &burst;
          end else if (!req_valid && bursts_left && buffer_count + in_flight <= 5'd8)
            req_valid <= 1'b1;
          if (bulk_rdata_valid && bulk_rdata_ready) begin
            words_left <= words_left - 1'b1;
            if (words_left == 9'd1)
              state <= DRAIN;
          end
        end

        // The words of the last burst after the last word are still on their way
        DRAIN:
          if (in_flight == 0 && !rd_valid)
            state <= WAIT_COMMAND;

        // Words are gathered into bursts with a write mask, flushed at a burst boundary or the end
        WRITING: begin
          word_taken <= bulk_wdata_valid && bulk_wdata_ready;
          if (bulk_wdata_valid && bulk_wdata_ready) begin
            word_data     <= bulk_wdata;
            word_position <= write_address[1:0];
            word_closes   <= write_address[1:0] == 2'd3 || words_left == 9'd1;
            write_address <= write_address + 1'b1;
            words_left    <= words_left - 1'b1;
            words_more    <= words_left != 9'd1;
            // Only the closing word's burst is requested, and no word is taken while it waits
            burst         <= write_address[22:2];
          end
          if (word_taken) begin
            write_data[32*word_position +: 32] <= word_data;
            write_mask[word_position]          <= 1'b1;
            if (word_closes) begin
              write_full <= 1'b1;
              req_valid  <= 1'b1;
            end
          end
          if (req_valid && req_ready) begin
            req_valid  <= 1'b0;
            write_full <= 1'b0;
            write_mask <= '0;
            if (words_left == 0)
              state <= WAIT_COMMAND;
          end
        end

        default: state <= WAIT_COMMAND;
      endcase
    end

  assign req_address = burst;

endmodule
