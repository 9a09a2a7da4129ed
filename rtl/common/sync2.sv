// Two-flop synchronizer for levels that are stable for several destination cycles.
module sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] held;

  always_ff @(posedge clk)
    if (rst) begin
      meta <= '0;
      held <= '0;
    end else begin
      meta <= d;
      held <= meta;
    end

  assign q = held;

endmodule
