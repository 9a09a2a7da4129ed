// Spy FIFO from the core clock to the system clock, in four block RAMs, both sides reset together.
module spy_fifo
  import sdram_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_en,        // may follow wr_full by a cycle
  input  spy_entry_t wr_data,
  output logic       wr_full,      // raised early, so the writes already decided still fit
  output logic       wr_ready,     // write side out of reset

  input  logic       rd_clk,
  input  logic       rd_rst,
  output logic       rd_available,
  input  logic       rd_en,        // only while rd_available
  output spy_entry_t rd_data,      // the cycle after rd_en
  output logic       rd_resetting  // either side is being reset, entries are being dropped
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // RESET HANDSHAKES
  // Each side raises a request on its own reset and drops it only after the other side has seen
  // it, so a reset is never lost while the other clock is stopped.
  logic wr_req, rd_req;
  logic wr_req_at_rd, wr_req_ack;
  logic rd_req_at_wr, rd_req_ack;
  logic wr_hold, rd_hold;

  always_ff @(posedge wr_clk)
    if (wr_rst)          wr_req <= 1'b1;
    else if (wr_req_ack) wr_req <= 1'b0;

  always_ff @(posedge rd_clk)
    if (rd_rst)          rd_req <= 1'b1;
    else if (rd_req_ack) rd_req <= 1'b0;

  sync2 u_wr_req_at_rd (.clk(rd_clk), .rst(1'b0), .d(wr_req),       .q(wr_req_at_rd));
  sync2 u_wr_req_ack   (.clk(wr_clk), .rst(1'b0), .d(wr_req_at_rd), .q(wr_req_ack));
  sync2 u_rd_req_at_wr (.clk(wr_clk), .rst(1'b0), .d(rd_req),       .q(rd_req_at_wr));
  sync2 u_rd_req_ack   (.clk(rd_clk), .rst(1'b0), .d(rd_req_at_wr), .q(rd_req_ack));

  always_ff @(posedge wr_clk) wr_hold <= wr_rst | wr_req | wr_req_ack | rd_req_at_wr;
  always_ff @(posedge rd_clk) rd_hold <= rd_rst | rd_req | rd_req_ack | wr_req_at_rd;

  assign rd_resetting = rd_hold;

  // STORAGE
  (* no_rw_check *) logic [$bits(spy_entry_t)-1:0] mem [DEPTH];

  // POINTERS
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr, rd_bin_at_wr_q, wr_level;
  logic [DEPTH_LOG2:0] rd_bin, rd_gray, wr_gray_at_rd;

  // WRITE SIDE
  // A write is taken whenever the side is out of reset. The writer decides a cycle ahead on wr_full,
  // and gating the write with wr_full again would drop the entry decided just before it rose.

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_hold)
      mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end

  sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray (.clk(wr_clk), .rst(wr_hold), .d(rd_gray), .q(rd_gray_at_wr));

  always_comb
    for (int i = 0; i <= DEPTH_LOG2; i++)
      rd_bin_at_wr[i] = ^(rd_gray_at_wr >> i);

  // The level is two cycles old and the writer registers its writes, so up to four writes follow
  // a level below the mark and full is raised with four entries to spare.
  logic wr_full_q;

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      rd_bin_at_wr_q <= '0;
      wr_level       <= '0;
      wr_full_q      <= 1'b0;
    end else begin
      rd_bin_at_wr_q <= rd_bin_at_wr;
      wr_level       <= wr_bin - rd_bin_at_wr_q;
      wr_full_q      <= wr_level >= (DEPTH_LOG2 + 1)'(DEPTH - 4);
    end

  assign wr_full  = wr_hold || wr_full_q;
  assign wr_ready = !wr_hold;

  // READ SIDE

  always_ff @(posedge rd_clk)
    if (rd_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_available) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end

  sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray (.clk(rd_clk), .rst(rd_hold), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_available = !rd_hold && rd_gray != wr_gray_at_rd;

  always_ff @(posedge rd_clk)
    if (rd_en)
      rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
