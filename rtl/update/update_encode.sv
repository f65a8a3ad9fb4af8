module update_encode
  import lookup_pkg::*;
#(
  parameter int DATA_BITS = 18,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS-1:0]            data,
  output logic [DATA_BITS+CHECK_BITS-1:0] word
);

  localparam logic [MAC_DATA*8-1:0] COLUMNS = hsiao_columns(DATA_BITS, CHECK_BITS);

  for (genvar i = 0; i < CHECK_BITS; i++) begin : check
    logic [DATA_BITS-1:0] mask;

    for (genvar j = 0; j < DATA_BITS; j++) begin : column
      assign mask[j] = COLUMNS[j*8 + i];
    end

    assign word[DATA_BITS + i] = ^(data & mask);
  end

  assign word[DATA_BITS-1:0] = data;

endmodule
