`timescale 1ns/1ps

module IDDRX2F #(
  parameter GSR = "ENABLED",
  parameter real SETUP_TIME = 0.12,
  parameter real HOLD_TIME = 0.12
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output logic Q3 = 1'b0,
  output logic Q2 = 1'b0,
  output logic Q1 = 1'b0,
  output logic Q0 = 1'b0
);

  // history[4] is the newest sample. A sample whose setup or hold window saw D change takes a random
  // value, so that a delay sweep sees the edges of the eye.
  logic [4:0] history = '0;
  logic [3:0] word = '0;
  real data_change = -1.0e9;
  real sample_edge = -1.0e9;

  function automatic logic sample(input logic value);
    if ($realtime - data_change < SETUP_TIME)
      return 1'($urandom);
    return value;
  endfunction

  always @(D) begin
    data_change = $realtime;
    if ($realtime - sample_edge < HOLD_TIME)
      history[4] = 1'($urandom);
  end

  // the word is closed on the falling ECLK edge while SCLK is low, half an ECLK period away from any SCLK
  // edge, and leaves out the newest sample, whose hold window is still open
  always @(posedge ECLK or negedge ECLK) begin
    if (!ECLK && !SCLK)
      word = history[4:1];
    history = {sample(D), history[4:1]};
    sample_edge = $realtime;
  end

  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q3, Q2, Q1, Q0} <= '0;
    else
      {Q3, Q2, Q1, Q0} <= word;

endmodule
