// Gray-pointer asynchronous FIFO whose two sides always reset together.
module async_fifo #(
  parameter int WIDTH      = 12,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,   // entries as seen from the write side, never low
  output logic                  wr_ready,   // write side out of reset

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,    // first word fall-through
  output logic                  rd_valid,
  output logic                  rd_peer_reset  // write side in reset, or its reset not yet seen here
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // RESET HANDSHAKES
  // Each side raises a request on its own reset and drops it only after the other side has seen it,
  // so a reset is never lost while the other clock is stopped.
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

  logic wr_hold_q, rd_hold_q;

  always_ff @(posedge wr_clk) wr_hold_q <= wr_rst | wr_req | wr_req_ack | rd_req_at_wr;
  always_ff @(posedge rd_clk) rd_hold_q <= rd_rst | rd_req | rd_req_ack | wr_req_at_rd;

  // The write side takes its reset a cycle late to keep the 240 MHz enables shallow. A word
  // written in that cycle is dropped with the pointers, and the read side is held by then.
  assign wr_hold = wr_hold_q;
  assign rd_hold = rd_rst | rd_hold_q;

  // POINTERS
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic [DEPTH_LOG2:0] rd_bin, rd_gray, wr_gray_at_rd;

  // STORAGE
  logic [WIDTH-1:0] mem [DEPTH];

  // WRITE SIDE
  // The pointer's successor is kept in a register of its own, so the gray pointer is one LUT
  // level from a flop and the increment drives only its own flops.
  logic [DEPTH_LOG2:0] wr_bin_next;

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_full && !wr_hold)
      mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      wr_bin      <= '0;
      wr_bin_next <= (DEPTH_LOG2 + 1)'(1);
      wr_gray     <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin      <= wr_bin_next;
      wr_bin_next <= wr_bin_next + 1'b1;
      wr_gray     <= wr_bin_next ^ (wr_bin_next >> 1);
    end

  sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray (.clk(wr_clk), .rst(wr_hold), .d(rd_gray), .q(rd_gray_at_wr));

  // The level is registered from pointers one cycle old and the full flag from that level, so
  // full is raised two entries early and no write in the two cycles before it shows can
  // overflow. The read pointer seen here only lags, so both flags err on the full side.
  localparam int PAIRS = (DEPTH_LOG2 + 2) / 2;

  logic [DEPTH_LOG2:0] rd_bin_at_wr_q, rd_gray_at_wr_q;
  logic [PAIRS-1:0]    rd_pair_at_wr_q;
  logic [2*PAIRS-1:0]  rd_gray_at_wr_padded;
  logic                wr_full_q;

  // Each binary bit is the parity of the gray bits above it. The parities of bit pairs are
  // registered first, so every bit takes one LUT and synthesis cannot chain them.
  assign rd_gray_at_wr_padded = (2 * PAIRS)'(rd_gray_at_wr);

  always_comb
    for (int i = 0; i <= DEPTH_LOG2; i++) begin
      rd_bin_at_wr[i] = i % 2 == 1 ? rd_gray_at_wr_q[i] : rd_pair_at_wr_q[i / 2];
      for (int j = i / 2 + 1; j < PAIRS; j++)
        rd_bin_at_wr[i] ^= rd_pair_at_wr_q[j];
    end

  always_ff @(posedge wr_clk)
    if (wr_hold) begin
      rd_gray_at_wr_q <= '0;
      rd_pair_at_wr_q <= '0;
      rd_bin_at_wr_q  <= '0;
      wr_level        <= '0;
      wr_full_q       <= 1'b0;
    end else begin
      rd_gray_at_wr_q <= rd_gray_at_wr;
      for (int j = 0; j < PAIRS; j++)
        rd_pair_at_wr_q[j] <= ^rd_gray_at_wr_padded[2 * j +: 2];
      rd_bin_at_wr_q  <= rd_bin_at_wr;
      wr_level        <= wr_bin - rd_bin_at_wr_q;
      wr_full_q       <= wr_level >= (DEPTH_LOG2 + 1)'(DEPTH - 2);
    end

  assign wr_full  = wr_hold || wr_full_q;
  assign wr_ready = !wr_hold;

  // READ SIDE

  always_ff @(posedge rd_clk)
    if (rd_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end

  sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray (.clk(rd_clk), .rst(rd_hold), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_valid      = !rd_hold && (rd_gray != wr_gray_at_rd);
  assign rd_peer_reset = wr_req_at_rd;
  assign rd_data       = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
