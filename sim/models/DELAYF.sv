`timescale 1ns/1ps

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output logic Z = 1'b0,
  output CFLAG
);

  localparam real TAP_DELAY = 0.025;
  localparam int LAST_TAP = 127;

  int taps = DEL_VALUE;

  initial
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: only DEL_MODE \"USER_DEFINED\" is modelled");

  // tap control
  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      taps <= DEL_VALUE;
    else if (!DIRECTION && taps < LAST_TAP)
      taps <= taps + 1;
    else if (DIRECTION && taps > 0)
      taps <= taps - 1;

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == LAST_TAP);

  // transport delay, one process per edge so that a delay longer than a bit keeps every edge
  task automatic deliver(input logic value, input real wait_time);
    #(wait_time) Z = value;
  endtask

  initial forever begin
    @(A);
    fork
      deliver(A, taps * TAP_DELAY);
    join_none
  end

endmodule
