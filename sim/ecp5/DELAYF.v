// Behavioral model of the ECP5 dynamic input delay for Verilator --timing and Icarus.
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter TAP_PS    = 25
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  integer tap = DEL_VALUE;
  reg     out = 1'b0;

  // DELAY CONTROL
  // DIRECTION 0 moves towards a longer delay. The counter stops at both ends and CFLAG says so.
  always @(negedge LOADN)
    tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < 127)
        tap = tap + 1;
      else if (DIRECTION && tap > 0)
        tap = tap - 1;
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  // TRANSPORT DELAY
  // Every edge is scheduled by its own process with its own copy of the value, so edges closer
  // together than the delay all arrive. Verilator loses them with an intra-assignment delay.
  task automatic transport(input reg value, input integer delay);
    #(delay) out = value;
  endtask

  initial forever begin
    @(A);
    fork
      transport(A, tap * TAP_PS);
    join_none
  end

  assign Z = out;

endmodule
