`timescale 1ns/1ps

module ECLKSYNCB #(
  parameter real INSERTION_DELAY = 1.1
) (
  input  ECLKI,
  input  STOP,
  output logic ECLKO = 1'b0
);

  logic enable = 1'b0;
  logic gated;

  // clock gate latch, open while the clock is low
  always @(ECLKI or STOP)
    if (!ECLKI)
      enable = !STOP;

  assign gated = ECLKI & enable;

  task automatic deliver(input logic value);
    #(INSERTION_DELAY) ECLKO = value;
  endtask

  initial forever begin
    @(gated);
    fork
      deliver(gated);
    join_none
  end

endmodule
