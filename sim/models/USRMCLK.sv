`timescale 1ns/1ps

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);
endmodule
