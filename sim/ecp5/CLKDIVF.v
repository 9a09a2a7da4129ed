// Behavioral model of the ECP5 edge clock divider.
`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX = 1'b0
);

  localparam integer HALF = DIV == "2.0" ? 1 : DIV == "4.0" ? 2 : 0;

  initial
    if (HALF == 0) begin
      $display("CLKDIVF %m: DIV %s is not modelled", DIV);
      $finish;
    end

  integer count = 0;
  reg     align_seen = 1'b0;

  // An ALIGNWD pulse holds the divider for one input edge, which moves the output by one
  // input period.
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      count      <= 0;
      CDIVX      <= 1'b0;
      align_seen <= 1'b0;
    end else if (ALIGNWD && !align_seen)
      align_seen <= 1'b1;
    else begin
      if (!ALIGNWD)
        align_seen <= 1'b0;
      if (count == HALF - 1) begin
        count <= 0;
        CDIVX <= ~CDIVX;
      end else
        count <= count + 1;
    end

endmodule
