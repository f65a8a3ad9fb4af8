module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : input_buffer
    assign O = B;
  end else begin : driven_buffer
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
