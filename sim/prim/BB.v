`timescale 1ns / 1ps
// ECP5 BB, behavioural simulation model of the bidirectional buffer
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  // T high leaves the pad to the board
  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
