`timescale 1ns/1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output logic Q = 1'b0
);

  logic [3:0] word = '0;
  logic word_start = 1'b0;

  // SCLK is sampled on the falling ECLK edge, where it is stable, to find the ECLK edge on which SCLK
  // rises. D is read on that edge before the fabric's registers change.
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      word = '0;
      Q <= 1'b0;
    end else if (ECLK) begin
      if (word_start) begin
        word = {D3, D2, D1, D0};
        Q <= D0;
      end else
        Q <= word[2];
    end else begin
      word_start = !SCLK;
      Q <= SCLK ? word[1] : word[3];
    end

endmodule
