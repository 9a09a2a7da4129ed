// Replay engine, core side: buffers one event and injects it per link in place of the parsers' output.
module replay_inject
  import tsf_pkg::*;
  import sdram_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  event_ctrl_t              ev,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     replay_request,   // synchronized host enable, quasi-static

  // FILL FIFO FROM THE SYSTEM SIDE
  input  logic                     fill_valid,
  input  logic [35:0]              fill_data,
  output logic                     fill_read,
  output logic                     consumed_toggle,
  output logic                     dropped_toggle,   // a buffered event was discarded uninjected

  // MODE
  output logic                     replay_mode,      // replay flag of the next slot, to the flywheel
  output logic                     empty_slot,       // this slot sends flagged empty records
  output logic                     replay_slot,      // this slot is not live

  // LIVE ENTRIES FROM THE LINK PARSERS
  input  logic [NLINK-1:0]         live_valid,
  input  frame_entry_t [NLINK-1:0] live_entry,
  output logic [NLINK-1:0]         live_ready,
  input  logic [NLINK-1:0]         live_frame_end,

  // ENTRIES TO THE LINK SIDE
  output logic [NLINK-1:0]         link_valid,
  output frame_entry_t [NLINK-1:0] link_entry,
  input  logic [NLINK-1:0]         link_ready,
  output logic [NLINK-1:0]         link_frame_end
);

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam int LINKS_PER_BANK = 3;
  localparam int REGION_SLOTS   = REPLAY_REGION + 1;   // the entries and the count word

  // SLOT MODE
  // The mode follows the replay flag that the flywheel took for the new slot, so both always agree.
  typedef enum logic [1:0] {LIVE, ENTER, REPLAY, LEAVE} mode_t;

  mode_t       mode;
  logic [15:0] spacing;
  logic [15:0] slots_since;
  logic        buffer_full;
  logic        injecting;
  logic        inject_now;

  assign replay_mode = replay_request || mode == ENTER;
  // The spacing test is registered, because slots_since and spacing change only at slot starts
  // and fills, never in the cycle before a slot start.
  logic due;

  always_ff @(posedge clk_core)
    due <= {1'b0, slots_since} + 17'd1 >= {1'b0, spacing};

  assign inject_now  = ev.start && ev.replay && (mode == ENTER || mode == REPLAY) && buffer_full && due;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      mode        <= LIVE;
      empty_slot  <= 1'b0;
      replay_slot <= 1'b0;
      slots_since <= '0;
    end else if (ev.start) begin
      if (ev.replay && (mode == ENTER || mode == REPLAY))
        mode <= REPLAY;
      else if (ev.replay)
        mode <= ENTER;
      else if (mode == ENTER || mode == REPLAY)
        mode <= LEAVE;
      else
        mode <= LIVE;
      replay_slot <= ev.replay || mode == REPLAY || mode == ENTER;
      empty_slot  <= (ev.replay || mode == REPLAY || mode == ENTER) && !inject_now;
      if (mode == LIVE || mode == LEAVE)
        slots_since <= 16'hFFFE;
      else if (inject_now)
        slots_since <= '0;
      else if (slots_since != 16'hFFFF)
        slots_since <= slots_since + 1'b1;
    end

  // BUFFER
  // Two banks of 1,024 entries, three links each, each link a region of REGION_SLOTS entries.
  // Port A of a bank serves its first two links on alternate cycles and port B its third, and the
  // fill writes through port B, because fill and injection never overlap.
  logic [1:0][9:0]  address_a, address_b;
  logic [1:0]       write_b;
  logic [9:0]       write_address;
  logic [33:0]      write_entry;
  logic [1:0][33:0] read_a, read_b;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    (* no_rw_check *) logic [33:0] mem [1024];

    always_ff @(posedge clk_core)
      read_a[b] <= mem[address_a[b]];

    always_ff @(posedge clk_core) begin
      if (write_b[b]) mem[address_b[b]] <= write_entry;
      read_b[b] <= mem[address_b[b]];
    end
  end

  // FILL
  // Each fill entry is registered before it is written, which keeps the LUT RAM read of the
  // fill FIFO off the block RAM address.
  logic [2:0]  fill_link;
  logic        fill_known;         // the block belongs to a link of the board
  logic [8:0]  fill_count;
  logic [9:0]  fill_address;
  logic        fill_open;          // the block has a link and room left, fill_count below REPLAY_REGION
  logic        fill_started;       // fill_count is not zero
  logic        fill_taken;
  logic [35:0] fill_entry;
  logic [8:0]  fill_hits;
  logic [8:0]  fill_n13;
  logic        fill_layer2;        // a layer-2 word has been seen in the block
  logic        count_write;

  assign fill_read = fill_valid && !injecting && !buffer_full && !(fill_taken && fill_entry[35:34] == KIND_END);

  always_ff @(posedge clk_core)
    if (rst_core) fill_taken <= 1'b0;
    else          fill_taken <= fill_read;

  always_ff @(posedge clk_core)
    if (fill_read) fill_entry <= fill_data;

  function automatic logic [9:0] region_base(input logic [2:0] link);
    case (link)
      3'd1, 3'd4: return 10'(REGION_SLOTS);
      3'd2, 3'd5: return 10'(2 * REGION_SLOTS);
      default:    return 10'd0;
    endcase
  endfunction

  // COUNT WORD
  // A replay block holds no header count word, which the link side needs for its sections. The
  // fill leaves a slot for it after the start entry and writes it when the block has ended, with
  // n13 taken as the hit words before the first layer-2 word. A frame with a hit in the wrong
  // section is therefore replayed with other section lengths than it was sent with.
  assign count_write = fill_taken && fill_entry[35:34] != KIND_ENTRY && fill_known && fill_started;

  // Every buffer write is registered once more, so the fill decode stays off the block RAM port.
  // A write lands a cycle before the injection can start, since that waits for buffer_full.
  logic [1:0]  store_bank;
  logic [9:0]  store_address;
  logic [33:0] store_entry;

  always_comb begin
    store_bank    = '0;
    store_address = fill_address;
    store_entry   = fill_entry[33:0];
    if (count_write) begin
      store_bank[fill_link >= 3'd3] = 1'b1;
      store_address = region_base(fill_link) + 10'd1;
      store_entry   = {2'b11, 7'h0, fill_n13, 7'h0, fill_hits - fill_n13};
    end else if (fill_taken && fill_entry[35:34] == KIND_ENTRY && fill_open) begin
      store_bank[fill_link >= 3'd3] = 1'b1;
      // The last entry that fits a region closes the frame
      if (fill_count == 9'(REPLAY_REGION - 1))
        store_entry[32] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) write_b <= '0;
    else          write_b <= store_bank;
    write_address <= store_address;
    write_entry   <= store_entry;
  end

  // INJECTION
  // Each link keeps its buffer address and a flag for entries left, so the port addresses and
  // the issue test need no adder or compare.
  logic [NLINK-1:0][9:0]  read_address;
  logic [NLINK-1:0][8:0]  left;
  logic [NLINK-1:0]       more;
  logic                   restore;
  logic [NLINK-1:0][1:0]  queue_count;
  logic [NLINK-1:0]       in_flight;
  logic [NLINK-1:0]       issue;
  logic [33:0]            queue_head [NLINK];
  logic [33:0]            queue_tail [NLINK];
  logic                   phase;
  logic [NLINK-1:0]       returned;
  logic [NLINK-1:0][33:0] returned_entry;

  always_comb begin
    address_a = '0;
    address_b = '0;
    issue     = '0;
    for (int b = 0; b < 2; b++) begin
      // Port A: first or second link of the bank on alternate cycles
      address_a[b] = phase ? read_address[3 * b + 1] : read_address[3 * b];
      for (int k = 0; k < 2; k++)
        if (phase == k[0])
          issue[3 * b + k] = injecting && more[3 * b + k]
                             && 2'(queue_count[3 * b + k]) + 2'(in_flight[3 * b + k]) < 2'd2;
      // Port B: fill writes, or the third link of the bank
      address_b[b] = injecting ? read_address[3 * b + 2] : write_address;
      issue[3 * b + 2] = injecting && phase && more[3 * b + 2]
                         && 2'(queue_count[3 * b + 2]) + 2'(in_flight[3 * b + 2]) < 2'd2;
    end
  end

  always_comb
    for (int n = 0; n < NLINK; n++) begin
      returned[n]       = in_flight[n];
      returned_entry[n] = n % LINKS_PER_BANK == 2 ? read_b[n / LINKS_PER_BANK] : read_a[n / LINKS_PER_BANK];
    end

  // The end test is registered; it is taken only while injecting and a cycle after it holds
  logic all_done, done_q;

  always_ff @(posedge clk_core)
    done_q <= all_done && !rst_core;

  always_comb begin
    all_done = injecting;
    for (int n = 0; n < NLINK; n++)
      if (more[n] || queue_count[n] != 0 || in_flight[n])
        all_done = 1'b0;
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      buffer_full     <= 1'b0;
      injecting       <= 1'b0;
      consumed_toggle <= 1'b0;
      dropped_toggle  <= 1'b0;
      fill_link       <= '0;
      fill_known      <= 1'b0;
      fill_count      <= '0;
      fill_open       <= 1'b0;
      fill_started    <= 1'b0;
      phase           <= 1'b0;
      spacing         <= 16'(REPLAY_MIN_SPACING);
      in_flight       <= '0;
      queue_count     <= '0;
      more            <= '0;
      restore         <= 1'b0;
      for (int n = 0; n < NLINK; n++) begin
        read_address[n] <= region_base(3'(n));
        left[n]         <= '0;
      end
    end else begin
      phase   <= !phase;
      restore <= 1'b0;

      // The addresses and counts go back a cycle after an injection ends, before the next fill
      // can write a count, which keeps the end test off their enables.
      if (restore)
        for (int n = 0; n < NLINK; n++) begin
          read_address[n] <= region_base(3'(n));
          left[n]         <= '0;
        end

      // Fill
      if (fill_taken)
        case (fill_entry[35:34])
          KIND_BLOCK: begin
            // A block of an unknown link is written to no region
            fill_link    <= fill_entry[30:28];
            fill_known   <= fill_entry[31:28] < 4'(NLINK);
            fill_open    <= fill_entry[31:28] < 4'(NLINK);
            fill_count   <= '0;
            fill_started <= 1'b0;
            fill_address <= region_base(fill_entry[30:28]);
            fill_hits    <= '0;
            fill_n13     <= '0;
            fill_layer2  <= 1'b0;
          end
          KIND_ENTRY:
            if (fill_open) begin
              fill_count        <= fill_count + 1'b1;
              fill_open         <= fill_count != 9'(REPLAY_REGION - 1);
              fill_started      <= 1'b1;
              fill_address      <= fill_address + (fill_started ? 10'd1 : 10'd2);
              left[fill_link]   <= fill_count + (fill_started ? 9'd2 : 9'd1);
              more[fill_link]   <= 1'b1;
              if (!fill_entry[33] && !fill_entry[32]) begin
                fill_hits <= fill_hits + 1'b1;
                if (fill_entry[31:30] == 2'd2)
                  fill_layer2 <= 1'b1;
                else if (!fill_layer2)
                  fill_n13 <= fill_n13 + 1'b1;
              end
            end
          KIND_END: begin
            buffer_full <= 1'b1;
            fill_known  <= 1'b0;
            fill_open   <= 1'b0;
            spacing     <= fill_entry[15:0];
          end
          default: ;
        endcase

      // Injection starts with an injection slot. What is left at the next slot start is cut, so
      // an injection never reaches into another slot.
      // The fill leaves each link's entry count and buffer address ready, so the start of an
      // injection only sets injecting, and its end puts the addresses back for the next fill.
      if (inject_now) begin
        injecting <= 1'b1;
      end else if ((done_q && injecting) || (injecting && ev.start)) begin
        injecting       <= 1'b0;
        buffer_full     <= 1'b0;
        consumed_toggle <= !consumed_toggle;
        restore         <= 1'b1;
        for (int n = 0; n < NLINK; n++)
          more[n] <= 1'b0;
      end else if (buffer_full && !injecting && ev.start && !ev.replay) begin
        // Back to live with an event buffered: it is dropped, so the host can rewrite the area
        buffer_full    <= 1'b0;
        dropped_toggle <= !dropped_toggle;
        for (int n = 0; n < NLINK; n++) begin
          left[n] <= '0;
          more[n] <= 1'b0;
        end
      end

      for (int n = 0; n < NLINK; n++) begin
        if (issue[n]) begin
          read_address[n] <= read_address[n] + 1'b1;
          left[n]         <= left[n] - 1'b1;
          more[n]         <= left[n] != 9'd1;
        end
        in_flight[n] <= issue[n];
      end

      // Output queues of two entries per link
      for (int n = 0; n < NLINK; n++) begin
        logic pop;
        pop = link_valid[n] && link_ready[n] && replay_slot;
        if (injecting && ev.start)
          queue_count[n] <= '0;
        else
          case ({returned[n], pop})
            2'b10: begin
              if (queue_count[n] == 2'd0) queue_head[n] <= returned_entry[n];
              else                        queue_tail[n] <= returned_entry[n];
              queue_count[n] <= queue_count[n] + 1'b1;
            end
            2'b01: begin
              queue_head[n]  <= queue_tail[n];
              queue_count[n] <= queue_count[n] - 1'b1;
            end
            2'b11:
              if (queue_count[n] == 2'd1)
                queue_head[n] <= returned_entry[n];
              else begin
                queue_head[n] <= queue_tail[n];
                queue_tail[n] <= returned_entry[n];
              end
            default: ;
          endcase
      end
    end

  // LINK SIDE
  // Outside live slots the parsers' entries are taken and dropped, so their FIFOs never back up.
  always_comb
    for (int n = 0; n < NLINK; n++) begin
      if (replay_slot) begin
        link_valid[n]     = queue_count[n] != 0;
        // The header word takes the event number of the slot. An entry with both flags is the
        // header's count word and an entry with the end flag alone the trailer, as the parser writes them.
        link_entry[n]     = queue_head[n][33] && !queue_head[n][32]
                            ? {queue_head[n][33:32], ev.event_number, queue_head[n][7:0]} : queue_head[n];
        live_ready[n]     = 1'b1;
        link_frame_end[n] = link_valid[n] && link_ready[n] && queue_head[n][32] && !queue_head[n][33];
      end else begin
        link_valid[n]     = live_valid[n];
        link_entry[n]     = live_entry[n];
        live_ready[n]     = link_ready[n];
        link_frame_end[n] = live_frame_end[n];
      end
    end

endmodule
