// Sector engine without its seed unit: binner FIFOs, binners, row-bank stores, layer-2 list and road search.
module engine_core #(
  parameter int SECTOR = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  tsf_pkg::event_ctrl_t                  ev,

  // LAYER-1 AND LAYER-3 CANDIDATES, ONE PER LINK
  input  logic [5:0]                            bin_valid1,
  input  tsf_pkg::bin_hit_t                     bin_hit1 [6],
  output logic [5:0]                            bin_ready1,
  input  logic [5:0]                            bin_valid3,
  input  tsf_pkg::bin_hit_t                     bin_hit3 [6],
  output logic [5:0]                            bin_ready3,

  // LAYER-2 HITS IN MERGE ORDER
  input  logic                                  l2_valid,
  input  tsf_pkg::l2_hit_t                      l2_hit,
  output logic                                  l2_ready,
  input  logic                                  section_done,
  input  logic                                  l2_done,

  // TABLES
  input  logic [7:0]                            half_width1,
  input  logic [7:0]                            half_width3,
  input  logic [7:0]                            margin1,
  input  logic [7:0]                            margin3,
  input  logic [engine_pkg::NROAD-1:0]          road_enable,

  // SEED SIDE
  output logic                                  list_valid1,
  output tsf_pkg::list_hit_t                    list_hit1,
  output logic                                  list_valid3,
  output tsf_pkg::list_hit_t                    list_hit3,
  output logic                                  match_valid,
  output engine_pkg::search_token_t             match,
  input  logic                                  match_ready,
  output logic                                  search_done,
  input  logic                                  budget_stop,

  // STATE
  output logic                                  ready,          // store clear after reset done
  output engine_pkg::engine_status_t            status
);

  import tsf_pkg::*;
  import engine_pkg::*;

  // EVENT ACCEPTANCE AND PAGE
  // An event is accepted from the first slot start after the store clear.
  // The page steps at every slot start.
  logic       clear_done1, clear_done3, armed;
  logic [1:0] page;

  assign ready = clear_done1 && clear_done3;

  always_ff @(posedge clk)
    if (rst) begin
      armed <= 1'b0;
      page  <= '0;
    end else if (ev.start) begin
      if (ready) armed <= 1'b1;
      page <= page + 2'd1;
    end

  // BINNER FIFOS
  logic               intake_open, fifo_valid1, fifo_valid3, fifo_empty1, fifo_empty3;
  bin_hit_t           fifo_hit1, fifo_hit3;

  assign intake_open = ev.cycle < 11'(SEARCH_START);

  binner_fifo #(.DEPTH(BINNER_FIFO_DEPTH)) u_fifo1 (
    .clk, .rst, .flush(ev.start), .accept(armed), .intake_open,
    .in_valid(bin_valid1), .in_hit(bin_hit1), .in_ready(bin_ready1),
    .out_valid(fifo_valid1), .out_hit(fifo_hit1), .empty(fifo_empty1), .late_count(status.late1)
  );

  binner_fifo #(.DEPTH(BINNER_FIFO_DEPTH)) u_fifo3 (
    .clk, .rst, .flush(ev.start), .accept(armed), .intake_open,
    .in_valid(bin_valid3), .in_hit(bin_hit3), .in_ready(bin_ready3),
    .out_valid(fifo_valid3), .out_hit(fifo_hit3), .empty(fifo_empty3), .late_count(status.late3)
  );

  // BINNERS
  logic               searching;
  logic [9:0]         binner_addr1, write_addr1, scrub_addr1, binner_addr3, write_addr3, scrub_addr3;
  logic [NBANK1-1:0]  write_bank1;
  logic [NBANK3-1:0]  write_bank3;
  logic [17:0]        write_data1, write_data3;
  logic               scrub_we1, scrub_we3, clear1, clear3, busy1, busy3;
  logic               scrub_done1, scrub_done3, scrub_late1, scrub_late3;
  logic [8:0]         clear_addr1, clear_addr3;
  logic [17:0]        read1_a [NBANK1];
  logic [17:0]        read1_b [NBANK1];
  logic [17:0]        read3_a [NBANK3];
  logic [17:0]        read3_b [NBANK3];

  binner #(.NBANK(NBANK1)) u_binner1 (
    .clk, .rst, .slot_start(ev.start), .page, .hit_valid(fifo_valid1), .hit(fifo_hit1),
    .binner_addr(binner_addr1), .read_a(read1_a), .write_bank(write_bank1), .write_addr(write_addr1),
    .write_data(write_data1), .scrub_we(scrub_we1), .scrub_addr(scrub_addr1),
    .clear(clear1), .clear_addr(clear_addr1),
    .clear_done(clear_done1), .busy(busy1), .scrub_done(scrub_done1), .scrub_late(scrub_late1),
    .list_valid(list_valid1), .list_hit(list_hit1)
  );

  binner #(.NBANK(NBANK3)) u_binner3 (
    .clk, .rst, .slot_start(ev.start), .page, .hit_valid(fifo_valid3), .hit(fifo_hit3),
    .binner_addr(binner_addr3), .read_a(read3_a), .write_bank(write_bank3), .write_addr(write_addr3),
    .write_data(write_data3), .scrub_we(scrub_we3), .scrub_addr(scrub_addr3),
    .clear(clear3), .clear_addr(clear_addr3),
    .clear_done(clear_done3), .busy(busy3), .scrub_done(scrub_done3), .scrub_late(scrub_late3),
    .list_valid(list_valid3), .list_hit(list_hit3)
  );

  assign status.scrub_late = scrub_late1 || scrub_late3;

  // STORES
  logic        read_ce;
  logic [9:0]  read_addr1_a [NBANK1];
  logic [9:0]  read_addr1_b [NBANK1];
  logic [9:0]  read_addr3_a [NBANK3];
  logic [9:0]  read_addr3_b [NBANK3];

  pattern_store #(.NBANK(NBANK1)) u_store1 (
    .clk, .search(searching), .read_ce, .read_addr_a(read_addr1_a), .read_addr_b(read_addr1_b),
    .read_a(read1_a), .read_b(read1_b),
    .binner_addr(binner_addr1), .write_bank(write_bank1), .write_addr(write_addr1), .write_data(write_data1),
    .scrub_we(scrub_we1), .scrub_addr(scrub_addr1), .clear(clear1), .clear_addr(clear_addr1)
  );

  pattern_store #(.NBANK(NBANK3)) u_store3 (
    .clk, .search(searching), .read_ce, .read_addr_a(read_addr3_a), .read_addr_b(read_addr3_b),
    .read_a(read3_a), .read_b(read3_b),
    .binner_addr(binner_addr3), .write_bank(write_bank3), .write_addr(write_addr3), .write_data(write_data3),
    .scrub_we(scrub_we3), .scrub_addr(scrub_addr3), .clear(clear3), .clear_addr(clear_addr3)
  );

  // LAYER-2 LIST
  logic [6:0]  list_index;
  l2_entry_t   list_data;
  logic [7:0]  l2_count;

  layer2_list u_layer2 (
    .clk, .rst, .slot_start(ev.start), .accept(armed),
    .hit_valid(l2_valid), .hit(l2_hit), .hit_ready(l2_ready),
    .read_index(list_index), .read_data(list_data), .count(l2_count), .overflow(status.l2_overflow)
  );

  // SEARCH START
  // The search starts once every link has passed its on-time layer-1/3 hits
  // to the FIFOs, or at SEARCH_START, and both FIFOs and binners are empty
  // and the next page has been scrubbed. The section deadline alone does not
  // start it, because on-time hits can still wait at the FIFO intake then.
  logic start_ok;

  always_ff @(posedge clk)
    start_ok <= !ev.start && (section_done || !intake_open)
                && fifo_empty1 && fifo_empty3 && !busy1 && !busy3 && scrub_done1 && scrub_done3;

  // ROAD SEARCH
  road_search #(.SECTOR(SECTOR)) u_search (
    .clk, .rst, .ev, .armed, .start_ok, .l2_done, .budget_stop, .page,
    .l2_count, .list_index, .list_data,
    .half_width1, .half_width3, .margin1, .margin3, .road_enable,
    .searching, .read_ce,
    .read_addr1_a, .read_addr1_b, .read1_a, .read1_b,
    .read_addr3_a, .read_addr3_b, .read3_a, .read3_b,
    .match_valid, .match, .match_ready, .search_done, .clip_count(status.band_clip)
  );

`ifndef SYNTHESIS
  // STORE OWNERSHIP
  always_ff @(posedge clk)
    if (!rst && searching && (busy1 || busy3 || !scrub_done1 || !scrub_done3))
      $error("sector %0d: binner or scrub operation while the road search owns the store", SECTOR);
`endif

endmodule
