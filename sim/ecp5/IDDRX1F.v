// Behavioral model of the ECP5 one-to-two input DDR register.
`timescale 1ps/1ps
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0 = 1'b0,
  output reg Q1 = 1'b0
);

  reg rise = 1'b0;
  reg fall = 1'b0;

  // CAPTURE
  always @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  // OUTPUT REGISTER
  // Q0 holds the bit taken on the rising edge, which comes first in time.
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end

endmodule
