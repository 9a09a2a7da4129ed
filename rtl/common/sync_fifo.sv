// Single-clock first-word-fall-through FIFO with a registered output, sized for block RAM.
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

  // STORAGE
  logic [WIDTH-1:0]    mem [DEPTH];
  logic [WIDTH-1:0]    mem_q;
  logic [DEPTH_LOG2:0] wr_ptr, rd_ptr;

  assign full = (wr_ptr - rd_ptr) == DEPTH[DEPTH_LOG2:0];

  always_ff @(posedge clk)
    if (wr_en && !full)
      mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  // OUTPUT BUFFER
  // Two registers behind the synchronous RAM read keep the RAM clock-to-out off the reader's
  // paths and still allow one word per cycle.
  logic [WIDTH-1:0] buffer [2];
  logic [1:0]       buffer_count;
  logic             in_flight, issue, pop;

  assign pop      = rd_en && buffer_count != 2'd0;
  assign issue    = wr_ptr != rd_ptr && ({1'b0, in_flight} + buffer_count - {1'b0, pop}) < 2'd2;
  assign rd_valid = buffer_count != 2'd0;
  assign rd_data  = buffer[0];

  always_ff @(posedge clk)
    if (issue)
      mem_q <= mem[rd_ptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk)
    if (rst) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      in_flight    <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (wr_en && !full)
        wr_ptr <= wr_ptr + 1'b1;
      if (issue)
        rd_ptr <= rd_ptr + 1'b1;
      in_flight <= issue;

      case ({in_flight, pop})
        2'b10: begin
          buffer[buffer_count[0]] <= mem_q;
          buffer_count            <= buffer_count + 1'b1;
        end
        2'b01: begin
          buffer[0]    <= buffer[1];
          buffer_count <= buffer_count - 1'b1;
        end
        2'b11:
          if (buffer_count == 2'd1)
            buffer[0] <= mem_q;
          else begin
            buffer[0] <= buffer[1];
            buffer[1] <= mem_q;
          end
        default: ;
      endcase
    end

endmodule
