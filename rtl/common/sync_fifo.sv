// Single-clock first-word-fall-through FIFO.
module sync_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_LOG2:0] wr_ptr, rd_ptr;

  assign full     = (wr_ptr - rd_ptr) == DEPTH[DEPTH_LOG2:0];
  assign rd_valid = wr_ptr != rd_ptr;
  assign rd_data  = mem[rd_ptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk)
    if (wr_en && !full)
      mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge clk)
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (wr_en && !full)
        wr_ptr <= wr_ptr + 1'b1;
      if (rd_en && rd_valid)
        rd_ptr <= rd_ptr + 1'b1;
    end

endmodule
