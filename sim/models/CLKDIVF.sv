`timescale 1ns/1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output logic CDIVX = 1'b0
);

  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF %m: only DIV \"2.0\" is modelled");

  always @(posedge CLKI or posedge RST)
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= !CDIVX;

endmodule
