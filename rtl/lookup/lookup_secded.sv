module lookup_secded
  import lookup_pkg::*;
#(
  parameter int DATA_BITS = 18,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS+CHECK_BITS-1:0] word,
  output logic [DATA_BITS-1:0]            data,
  output status_t                         status
);

  logic [CHECK_BITS-1:0] syndrome;

  lookup_syndrome #(.DATA_BITS(DATA_BITS), .CHECK_BITS(CHECK_BITS)) check (
    .word     (word),
    .syndrome (syndrome)
  );

  lookup_correct #(.DATA_BITS(DATA_BITS), .CHECK_BITS(CHECK_BITS)) correct (
    .raw      (word[DATA_BITS-1:0]),
    .syndrome (syndrome),
    .data     (data),
    .status   (status)
  );

endmodule
