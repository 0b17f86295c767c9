`timescale 1ns / 1ps
// ECP5 DELAYF, behavioural simulation model
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  // One tap is 25 ps nominal, 128 taps. The characterised start values of the
  // other delay modes are not published, so those modes start at tap 0 here.
  localparam real TAP_NS = 0.025;
  localparam integer START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  reg [6:0] tap;

  initial begin
    tap = START[6:0];
    Z = 1'b0;
  end

  // DIRECTION low adds delay, high removes it
  assign CFLAG = DIRECTION ? (tap == 7'd0) : (tap == 7'd127);

  // LOADN low returns to the start value, a step is taken on the falling edge of MOVE
  always @(negedge LOADN or negedge MOVE)
    if (LOADN !== 1'b1)
      tap <= START[6:0];
    else if (DEL_MODE == "USER_DEFINED" && !CFLAG)
      tap <= DIRECTION ? tap - 7'd1 : tap + 7'd1;

  // Transport delay, so every edge survives a step. Each edge waits in a small
  // ring with its due time, because Verilator holds the process in an
  // intra-assignment delay and would drop the edges that arrive meanwhile,
  // which folds every tap past one bit back onto the first bit.
  localparam integer DEPTH = 8;

  reg     pending_value [0:DEPTH-1];
  real    pending_time [0:DEPTH-1];
  integer pending_in;
  integer pending_out;

  initial begin
    pending_in = 0;
    pending_out = 0;
  end

  always @(A) begin
    if (pending_in - pending_out == DEPTH)
      $display("%m: more than %0d edges inside the delay", DEPTH);
    pending_value[pending_in % DEPTH] = A;
    pending_time[pending_in % DEPTH] = $realtime + tap * TAP_NS;
    pending_in = pending_in + 1;
  end

  always begin
    wait (pending_out != pending_in);
    /* verilator lint_off ZERODLY */
    if (pending_time[pending_out % DEPTH] > $realtime)
      #(pending_time[pending_out % DEPTH] - $realtime);
    /* verilator lint_on ZERODLY */
    Z = pending_value[pending_out % DEPTH];
    pending_out = pending_out + 1;
  end

endmodule
