`timescale 1ns/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED",
  parameter real SETUP_TIME = 0.12,
  parameter real HOLD_TIME = 0.12
) (
  input  D,
  input  SCLK,
  input  RST,
  output logic Q0 = 1'b0,
  output logic Q1 = 1'b0
);

  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;
  logic last_edge_rising = 1'b0;
  real data_change = -1.0e9;
  real sample_edge = -1.0e9;

  function automatic logic sample(input logic value);
    if ($realtime - data_change < SETUP_TIME)
      return 1'($urandom);
    return value;
  endfunction

  always @(D) begin
    data_change = $realtime;
    if ($realtime - sample_edge < HOLD_TIME) begin
      if (last_edge_rising)
        rise_sample = 1'($urandom);
      else
        fall_sample = 1'($urandom);
    end
  end

  // Q0 is the rising-edge bit and Q1 the falling-edge bit after it
  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else if (SCLK) begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
      rise_sample = sample(D);
      sample_edge = $realtime;
      last_edge_rising = 1'b1;
    end else begin
      fall_sample = sample(D);
      sample_edge = $realtime;
      last_edge_rising = 1'b0;
    end

endmodule
