`timescale 1ns/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output logic Q = 1'b0
);

  logic fall_bit = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      fall_bit = 1'b0;
      Q <= 1'b0;
    end else if (SCLK) begin
      fall_bit = D1;
      Q <= D0;
    end else
      Q <= fall_bit;

endmodule
