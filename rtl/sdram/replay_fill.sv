// Replay engine, system side: reads the listed events from the replay area and sends them to the core.
module replay_fill
  import sdram_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_up,         // synchronized, low while the core is in reset

  // HOST CONTROL
  input  logic         enable,
  input  logic         loop,
  input  logic [22:0]  first,
  input  logic [15:0]  count,
  input  logic [15:0]  spacing,
  output logic         finished,        // one cycle, the list ended without the loop bit
  output logic         busy,
  output logic [15:0]  index,
  output logic [31:0]  injected,

  // SDRAM READS
  output logic         req_valid,
  input  logic         req_ready,
  output logic [22:2]  req_address,
  input  logic         rd_valid,
  input  logic [31:0]  rd_data,

  // FILL FIFO TO THE CORE
  output logic         fill_write,
  output logic [35:0]  fill_data,       // {kind[1:0], entry[33:0]}
  input  logic [5:0]   fill_level,
  input  logic         fill_ready,      // both sides out of reset

  // TOGGLES FROM THE CORE, SYNCHRONIZED
  input  logic         consumed_toggle,   // the buffered event was injected
  input  logic         dropped_toggle     // the buffered event was discarded at a return to live
);

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  typedef enum logic [1:0] {IDLE, READ, DRAIN, WAIT_CONSUMED} state_t;

  state_t      state;
  logic        enable_last;
  logic [22:0] event_address;
  logic [22:0] next_address;      // the event after this one, ready before it is needed
  logic [22:2] burst;
  logic [4:0]  in_flight;
  logic        stop_reading;

  // PARSE STATE
  logic [15:0] position;          // word of the event
  logic [15:0] length;
  logic [2:0]  blocks_done;
  logic [15:0] block_left;
  logic        block_first;
  logic        consumed_seen;
  logic        dropped_seen;

  assign req_address = burst;

  logic last_event;

  always_ff @(posedge clk) begin
    next_address <= event_address + ((23'(length) + 23'(BURST - 1)) & ~23'(BURST - 1));
    last_event   <= {1'b0, index} + 17'd1 >= {1'b0, count};
  end

  // The start test is registered, as the host registers it reads are far from the engine
  logic start_ok;

  always_ff @(posedge clk)
    start_ok <= enable && enable_last && count != 0 && !rst;
  assign busy        = state != IDLE;

  // Returned words are registered before they are parsed. Word 2 of an event is its length,
  // header included, and a down-counter marks the last word.
  logic        word_valid;
  logic [31:0] word;
  logic [15:0] words_left;
  logic        last_word, block_word, header_word;

  always_ff @(posedge clk) begin
    word_valid <= rd_valid && !rst;
    word       <= rd_data;
  end

  assign header_word = position < 16'd3;
  assign block_word  = !header_word && block_left == 0;
  assign last_word   = position == 16'd2 ? word[15:0] <= 16'd3 : !header_word && words_left == 16'd1;

  always_ff @(posedge clk)
    if (rst) begin
      state         <= IDLE;
      req_valid     <= 1'b0;
      fill_write    <= 1'b0;
      finished      <= 1'b0;
      index         <= '0;
      injected      <= '0;
      enable_last   <= 1'b0;
      in_flight     <= '0;
      consumed_seen <= consumed_toggle;
      dropped_seen  <= dropped_toggle;
    end else begin
      fill_write  <= 1'b0;
      finished    <= 1'b0;
      enable_last <= enable;
      in_flight   <= in_flight + (req_valid && req_ready ? 5'd4 : 5'd0) - (rd_valid ? 5'd1 : 5'd0);

      if (enable && !enable_last) begin
        index         <= '0;
        event_address <= first;
      end

      if (!fill_ready || !core_up) begin
        // A core reset drops the buffered event, which is filled again after the reset. The engine
        // goes idle as soon as its reads are back, because a core that has lost its clock neither
        // toggles nor starts the fill FIFO's reset until the clock returns.
        if (state == DRAIN && in_flight == 0 && !req_valid) state <= IDLE;
        else if (state != IDLE)                              state <= DRAIN;
        req_valid     <= 1'b0;
        consumed_seen <= consumed_toggle;
        dropped_seen  <= dropped_toggle;
      end else
        case (state)
          IDLE:
            if (start_ok) begin
              burst        <= event_address[22:2];
              position     <= '0;
              length       <= 16'd3;
              blocks_done  <= '0;
              block_left   <= '0;
              stop_reading <= 1'b0;
              state        <= READ;
            end

          READ: begin
            if (req_valid && req_ready) begin
              req_valid <= 1'b0;
              burst     <= burst + 1'b1;
            end else if (!req_valid && !stop_reading && fill_level + 6'(in_flight) <= 6'd24)
              req_valid <= 1'b1;

            if (word_valid && !stop_reading) begin
              position <= position + 1'b1;
              if (position == 16'd2) begin
                length     <= word[15:0];
                words_left <= word[15:0] - 16'd3;
              end else if (!header_word)
                words_left <= words_left - 1'b1;
              if (block_word) begin
                if (!header_word && blocks_done != 3'd6) begin
                  fill_write  <= 1'b1;
                  fill_data   <= {KIND_BLOCK, 2'b00, word};
                  block_left  <= word[15:0];
                  block_first <= 1'b1;
                  blocks_done <= blocks_done + 1'b1;
                end
              end else if (!header_word) begin
                fill_write  <= 1'b1;
                fill_data   <= {KIND_ENTRY, block_first, block_left == 16'd1, word};
                block_first <= 1'b0;
                block_left  <= block_left - 1'b1;
              end
              // The event ends at its length or with its sixth block
              if (last_word || (blocks_done == 3'd6 && block_left == 16'd1 && !block_word)
                  || (block_word && blocks_done == 3'd5 && word[15:0] == 0))
                stop_reading <= 1'b1;
            end

            if (stop_reading && !req_valid && in_flight == 0 && !rd_valid && !word_valid) begin
              fill_write <= 1'b1;
              fill_data  <= {KIND_END, 18'h0, spacing};
              state      <= WAIT_CONSUMED;
            end
          end

          WAIT_CONSUMED:
            if (dropped_toggle != dropped_seen) begin
              dropped_seen <= dropped_toggle;
              state        <= IDLE;
            end else if (consumed_toggle != consumed_seen) begin
              consumed_seen <= consumed_toggle;
              injected      <= injected + 1'b1;
              if (last_event) begin
                index         <= '0;
                event_address <= first;
                if (!loop) finished <= 1'b1;
              end else begin
                index         <= index + 1'b1;
                event_address <= next_address;
              end
              state <= IDLE;
            end

          // Reads already issued return before the engine starts again
          DRAIN:
            if (in_flight == 0 && !req_valid)
              state <= IDLE;

          default: state <= IDLE;
        endcase
    end

endmodule
