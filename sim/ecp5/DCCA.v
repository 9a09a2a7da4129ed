// Behavioral model of the ECP5 primary clock buffer with its glitch-free enable.
`timescale 1ps/1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  reg enabled = 1'b0;

  always @(CLKI or CE)
    if (!CLKI)
      enabled <= CE;

  assign CLKO = CLKI & enabled;

endmodule
