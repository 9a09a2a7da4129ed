// Hit conversion, hit FIFOs, routing and the layer-2 merges of the six links, in the core domain.
module link_hits
  import tsf_pkg::*;
  import link_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,
  input  event_ctrl_t   event_ctrl,
  input  logic          counter_clear,       // one cycle, clears the counters
  input  logic          tbl_we,
  input  logic [15:0]   tbl_addr,
  input  logic [31:0]   tbl_data,

  // FRAME ENTRIES, PER LINK
  input  logic [5:0]    in_valid,
  input  frame_entry_t  in_entry [6],
  input  logic [5:0]    link_up,

  // SECTORS
  output logic [5:0]    bin1_valid [4],
  output logic [5:0]    bin3_valid [4],
  output bin_hit_t      bin_hit [4][6],
  input  logic [5:0]    bin1_ready [4],
  input  logic [5:0]    bin3_ready [4],
  output logic [3:0]    l2_valid,
  output l2_hit_t       l2_hit [4],
  input  logic [3:0]    l2_ready,
  output logic [3:0]    section_done,
  output logic [3:0]    l2_done,
  output logic [3:0]    sector_lost,

  // COUNTERS
  output logic [15:0]   hit_counter [6][5],   // section errors, absent, row range, stale, overflows
  output logic [15:0]   late_hits [4]
);

  // MODULE TABLES, ONE BLOCK RAM PER LINK PAIR
  logic [7:0]  table_address [6];
  logic [17:0] table_data [6];

  for (genvar p = 0; p < NLINK / 2; p++) begin : g_table
    module_table u_table (
      .clk_core(clk_core), .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
      .address_a(table_address[2*p]), .data_a(table_data[2*p]),
      .address_b(table_address[2*p+1]), .data_b(table_data[2*p+1])
    );
  end

  // LINKS
  l2_offer_t   offer [6];
  logic [3:0]  take [6];
  logic [5:0]  section_passed, slot_missing;
  logic [3:0]  l2_finished [6];
  logic [3:0]  bin1_link [6], bin3_link [6];
  bin_hit_t    bin_link [6][4];
  logic [11:0] frontier [6];
  logic        cut_valid;
  logic [11:0] cut_key;

  for (genvar n = 0; n < NLINK; n++) begin : g_link
    // CONVERSION AND HIT FIFO
    logic       converted_valid, fifo_valid, fifo_pop, fifo_full;
    converted_t converted, fifo_entry;

    hit_convert u_convert (
      .clk_core(clk_core), .rst_core(rst_core), .in_valid(in_valid[n]), .in_entry(in_entry[n]),
      .table_address(table_address[n]), .table_data(table_data[n]),
      .out_valid(converted_valid), .out_entry(converted)
    );

    hit_fifo #(.WIDTH($bits(converted_t)), .DEPTH_LOG2(9)) u_fifo (
      .clk(clk_core), .rst(rst_core),
      .wr_en(converted_valid), .wr_data(converted), .full(fifo_full),
      .rd_en(fifo_pop), .rd_data(fifo_entry), .rd_valid(fifo_valid)
    );

    // ROUTER
    logic        delivered;

    assign delivered = in_valid[n] && !in_entry[n].start && in_entry[n].stop;

    link_route #(.LINK(n)) u_route (
      .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl),
      .link_up(link_up[n]), .delivered(delivered), .counter_clear(counter_clear),
      .arrival_valid(converted_valid), .arrival({converted.start, converted.stop, converted.word}), .frontier(frontier[n]),
      .cut_valid(cut_valid), .cut_key(cut_key),
      .fifo_valid(fifo_valid), .fifo_entry(fifo_entry), .fifo_pop(fifo_pop),
      .bin1_valid(bin1_link[n]), .bin3_valid(bin3_link[n]), .bin_hit(bin_link[n]),
      .bin1_ready({bin1_ready[3][n], bin1_ready[2][n], bin1_ready[1][n], bin1_ready[0][n]}),
      .bin3_ready({bin3_ready[3][n], bin3_ready[2][n], bin3_ready[1][n], bin3_ready[0][n]}),
      .offer(offer[n]), .take(take[n]),
      .section_passed(section_passed[n]), .l2_finished(l2_finished[n]),
      .slot_missing(slot_missing[n]), .slot_crc_error(),
      .section_errors(hit_counter[n][0]), .absent_errors(hit_counter[n][1]),
      .range_errors(hit_counter[n][2]), .stale_hits(hit_counter[n][3])
    );

    always_ff @(posedge clk_core)
      if (rst_core || counter_clear)
        hit_counter[n][4] <= '0;
      else if (converted_valid && fifo_full)
        hit_counter[n][4] <= hit_counter[n][4] + 1'b1;
  end


  // SECTOR PORTS
  always_comb
    for (int s = 0; s < NSECTOR; s++)
      for (int n = 0; n < NLINK; n++) begin
        bin1_valid[s][n] = bin1_link[n][s];
        bin3_valid[s][n] = bin3_link[n][s];
        bin_hit[s][n]    = bin_link[n][s];
      end

  // LAYER-2 CUT
  // A layer-2 hit is late when some link had not received every word with a lower key by the
  // cut cycle, which is the input deadline less the part of the receive path that lies behind
  // the hit FIFO. The cut key is the lowest frontier key of the six links, found over two cycles.
  logic [11:0] pair_key [3];
  logic [11:0] quad_key;
  logic [1:0]  cut_stage;

  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      cut_stage <= '0;
      cut_valid <= 1'b0;
    end else begin
      cut_stage <= {cut_stage[0], event_ctrl.active && event_ctrl.cycle == 11'(CUT_CYCLE)};
      if (cut_stage[1])
        cut_valid <= 1'b1;
    end

  always_ff @(posedge clk_core) begin
    if (event_ctrl.cycle == 11'(CUT_CYCLE))
      for (int p = 0; p < NLINK / 2; p++)
        pair_key[p] <= frontier[2*p] < frontier[2*p+1] ? frontier[2*p] : frontier[2*p+1];
    if (cut_stage[0])
      quad_key <= pair_key[0] < pair_key[1] ? pair_key[0] : pair_key[1];
    if (cut_stage[1])
      cut_key <= quad_key < pair_key[2] ? quad_key : pair_key[2];
  end

  // LAYER-2 MERGES
  logic [5:0] take_sector [4];
  logic [3:0] merge_idle;

  for (genvar s = 0; s < NSECTOR; s++) begin : g_merge
    l2_merge #(.SECTOR(s)) u_merge (
      .clk_core(clk_core), .rst_core(rst_core), .event_ctrl(event_ctrl), .counter_clear(counter_clear),
      .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data[17:0]), .offer(offer),
      .take(take_sector[s]), .cut_valid(cut_valid), .cut_key(cut_key),
      .l2_valid(l2_valid[s]), .l2_hit(l2_hit[s]), .l2_ready(l2_ready[s]),
      .idle(merge_idle[s]), .late_hits(late_hits[s])
    );
  end

  always_comb
    for (int n = 0; n < NLINK; n++)
      for (int s = 0; s < NSECTOR; s++)
        take[n][s] = take_sector[s][n];

  // SLOT PROGRESS
  // Both flags hold until the next slot starts. section_done waits for the on-time layer-1/3 hits
  // and not for the section deadline, because a burst for one binner can keep them waiting at its
  // FIFO beyond it. Once the cut is known, a sector's layer-2 hits are done when no link can still
  // send one below the cut and no waiting register or merge holds one for the sector, so l2_done
  // follows the last kept hit.
  always_ff @(posedge clk_core)
    if (rst_core || event_ctrl.start) begin
      section_done <= '0;
      l2_done      <= '0;
    end else if (event_ctrl.active) begin
      if (&section_passed)
        section_done <= '1;
      for (int s = 0; s < NSECTOR; s++) begin
        logic finished, drained;
        finished = merge_idle[s];
        drained  = merge_idle[s] && cut_valid;
        for (int n = 0; n < NLINK; n++) begin
          finished &= l2_finished[n][s];
          drained  &= offer[n].floor_none && !offer[n].slot[s].valid;
        end
        if (finished || drained)
          l2_done[s] <= 1'b1;
      end
    end

  // LINK-TO-SECTOR MAP
  // Register 0x1110 + n holds the sectors that link n feeds. It starts from the generated
  // defaults at configuration and keeps the host's value through a core reset, like every table.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] link_sectors [6] = tsf_tables_pkg::LINK_SECTORS;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] lost_next;

  always_ff @(posedge clk_core)
    if (tbl_we && tbl_addr[15:4] == 12'h111 && tbl_addr[3:0] < 4'(NLINK))
      link_sectors[tbl_addr[2:0]] <= tbl_data[3:0];

  always_comb begin
    lost_next = '0;
    for (int n = 0; n < NLINK; n++)
      if (slot_missing[n])
        lost_next |= link_sectors[n];
  end

  always_ff @(posedge clk_core)
    if (rst_core) sector_lost <= '0;
    else          sector_lost <= lost_next;

endmodule
