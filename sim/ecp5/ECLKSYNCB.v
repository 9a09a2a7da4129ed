// Behavioral model of the ECP5 edge clock synchronizer with its glitch-free stop.
`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
