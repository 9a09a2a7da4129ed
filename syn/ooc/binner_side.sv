// Binner FIFOs, binners and layer-2 list of one sector, with the store ports left open.
module binner_units (
  input  logic                        clk,
  input  logic                        rst,
  input  tsf_pkg::event_ctrl_t        ev,

  // CANDIDATES
  input  logic [5:0]                  bin_valid1,
  input  tsf_pkg::bin_hit_t           bin_hit1 [6],
  output logic [5:0]                  bin_ready1,
  input  logic [5:0]                  bin_valid3,
  input  tsf_pkg::bin_hit_t           bin_hit3 [6],
  output logic [5:0]                  bin_ready3,
  input  logic                        l2_valid,
  input  tsf_pkg::l2_hit_t            l2_hit,
  output logic                        l2_ready,

  // SEARCH SIDE
  input  logic [6:0]                  list_index,
  output engine_pkg::l2_entry_t       list_data,
  output logic [7:0]                  l2_count,
  output logic                        start_ok,

  // STORES
  output logic [9:0]                  binner_addr1,
  input  logic [17:0]                 read1_a [tsf_pkg::NBANK1],
  output logic [tsf_pkg::NBANK1-1:0]  write_bank1,
  output logic [9:0]                  write_addr1,
  output logic [17:0]                 write_data1,
  output logic                        scrub_we1,
  output logic [9:0]                  scrub_addr1,
  output logic                        clear1,
  output logic [8:0]                  clear_addr1,
  output logic [9:0]                  binner_addr3,
  input  logic [17:0]                 read3_a [tsf_pkg::NBANK3],
  output logic [tsf_pkg::NBANK3-1:0]  write_bank3,
  output logic [9:0]                  write_addr3,
  output logic [17:0]                 write_data3,
  output logic                        scrub_we3,
  output logic [9:0]                  scrub_addr3,
  output logic                        clear3,
  output logic [8:0]                  clear_addr3,

  // SEED SIDE
  output logic                        list_valid1,
  output tsf_pkg::list_hit_t          list_hit1,
  output logic                        list_valid3,
  output tsf_pkg::list_hit_t          list_hit3,
  output logic                        ready,
  output engine_pkg::engine_status_t  status
);

  import tsf_pkg::*;
  import engine_pkg::*;

  // EVENT ACCEPTANCE AND PAGE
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
  logic     intake_open, fifo_valid1, fifo_valid3, fifo_empty1, fifo_empty3;
  bin_hit_t fifo_hit1, fifo_hit3;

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
  logic               busy1, busy3, scrub_done1, scrub_done3, scrub_late1, scrub_late3;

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
  assign status.band_clip  = '0;

  // LAYER-2 LIST
  layer2_list u_layer2 (
    .clk, .rst, .slot_start(ev.start), .accept(armed),
    .hit_valid(l2_valid), .hit(l2_hit), .hit_ready(l2_ready),
    .read_index(list_index), .read_data(list_data), .count(l2_count), .overflow(status.l2_overflow)
  );

  // SEARCH START
  always_ff @(posedge clk)
    start_ok <= !ev.start && ev.cycle > 11'(SECTION_DEADLINE)
                && fifo_empty1 && fifo_empty3 && !busy1 && !busy3 && scrub_done1 && scrub_done3;

endmodule

// Binner side of one sector with its two pattern stores, for out-of-context timing.
module binner_side (
  input  logic                        clk,
  input  logic                        rst,
  input  tsf_pkg::event_ctrl_t        ev,
  input  logic [5:0]                  bin_valid1,
  input  tsf_pkg::bin_hit_t           bin_hit1 [6],
  output logic [5:0]                  bin_ready1,
  input  logic [5:0]                  bin_valid3,
  input  tsf_pkg::bin_hit_t           bin_hit3 [6],
  output logic [5:0]                  bin_ready3,
  input  logic                        l2_valid,
  input  tsf_pkg::l2_hit_t            l2_hit,
  output logic                        l2_ready,
  input  logic [6:0]                  list_index,
  output engine_pkg::l2_entry_t       list_data,
  output logic [7:0]                  l2_count,
  output logic                        start_ok,
  output logic                        list_valid1,
  output tsf_pkg::list_hit_t          list_hit1,
  output logic                        list_valid3,
  output tsf_pkg::list_hit_t          list_hit3,
  output logic                        ready,
  output engine_pkg::engine_status_t  status,
  output logic [17:0]                 read1_b [tsf_pkg::NBANK1],   // keeps the store contents observable
  output logic [17:0]                 read3_b [tsf_pkg::NBANK3]
);

  import tsf_pkg::*;

  logic [9:0]         binner_addr1, write_addr1, scrub_addr1, binner_addr3, write_addr3, scrub_addr3;
  logic [NBANK1-1:0]  write_bank1;
  logic [NBANK3-1:0]  write_bank3;
  logic [17:0]        write_data1, write_data3;
  logic               scrub_we1, scrub_we3, clear1, clear3;
  logic [8:0]         clear_addr1, clear_addr3;
  logic [17:0]        read1_a [NBANK1];
  logic [17:0]        read3_a [NBANK3];

  binner_units u_units (.*);

  // STORES
  // The search never owns the ports here, so only the binner paths are timed.
  logic [9:0] read_addr1 [NBANK1];
  logic [9:0] read_addr3 [NBANK3];

  always_comb begin
    for (int k = 0; k < NBANK1; k++) read_addr1[k] = '0;
    for (int k = 0; k < NBANK3; k++) read_addr3[k] = '0;
  end

  pattern_store #(.NBANK(NBANK1)) u_store1 (
    .clk, .search(1'b0), .read_ce(1'b0), .read_addr_a(read_addr1), .read_addr_b(read_addr1),
    .read_a(read1_a), .read_b(read1_b),
    .binner_addr(binner_addr1), .write_bank(write_bank1), .write_addr(write_addr1), .write_data(write_data1),
    .scrub_we(scrub_we1), .scrub_addr(scrub_addr1), .clear(clear1), .clear_addr(clear_addr1)
  );

  pattern_store #(.NBANK(NBANK3)) u_store3 (
    .clk, .search(1'b0), .read_ce(1'b0), .read_addr_a(read_addr3), .read_addr_b(read_addr3),
    .read_a(read3_a), .read_b(read3_b),
    .binner_addr(binner_addr3), .write_bank(write_bank3), .write_addr(write_addr3), .write_data(write_data3),
    .scrub_we(scrub_we3), .scrub_addr(scrub_addr3), .clear(clear3), .clear_addr(clear_addr3)
  );

endmodule
