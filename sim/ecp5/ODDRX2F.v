// Behavioral model of the ECP5 four-to-one output DDR register.
`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  reg [3:0] hold  = 4'b0;
  reg [3:0] shift = 4'b0;
  reg       sclk_low = 1'b0;
  reg       out = 1'b0;

  // SCLK CAPTURE
  always @(posedge SCLK or posedge RST)
    if (RST) hold <= 4'b0;
    else     hold <= {D3, D2, D1, D0};

  // ECLK PHASE
  // SCLK is low at the ECLK falling edge before the ECLK rising edge that starts an SCLK cycle.
  always @(negedge ECLK)
    sclk_low <= ~SCLK;

  // SERIALIZER
  // D0 leaves first, on the ECLK rising edge that starts the SCLK cycle after the capture.
  always @(posedge ECLK or negedge ECLK)
    if (RST) begin
      shift <= 4'b0;
      out   <= 1'b0;
    end else if (ECLK && sclk_low) begin
      shift <= {1'b0, hold[3:1]};
      out   <= hold[0];
    end else begin
      shift <= {1'b0, shift[3:1]};
      out   <= shift[0];
    end

  assign Q = out;

endmodule
