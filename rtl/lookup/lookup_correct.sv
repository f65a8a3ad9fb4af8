module lookup_correct
  import lookup_pkg::*;
#(
  parameter int DATA_BITS = 18,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS-1:0]  raw,
  input  logic [CHECK_BITS-1:0] syndrome,
  output logic [DATA_BITS-1:0]  data,
  output status_t               status
);

  localparam logic [MAC_DATA*8-1:0] COLUMNS = hsiao_columns(DATA_BITS, CHECK_BITS);
  localparam int LOW = (CHECK_BITS + 1) / 2;
  localparam int HIGH = CHECK_BITS - LOW;

  // the syndrome is decoded in two halves, so each data bit needs one gate of a low and a high line
  (* keep *) logic [(1 << LOW)-1:0]  low_line;
  (* keep *) logic [(1 << HIGH)-1:0] high_line;
  logic [DATA_BITS-1:0]   flip;

  for (genvar v = 0; v < (1 << LOW); v++) begin : low_decode
    assign low_line[v] = syndrome[LOW-1:0] == LOW'(v);
  end

  for (genvar v = 0; v < (1 << HIGH); v++) begin : high_decode
    assign high_line[v] = syndrome[CHECK_BITS-1:LOW] == HIGH'(v);
  end

  for (genvar j = 0; j < DATA_BITS; j++) begin : column
    localparam logic [7:0] H = COLUMNS[j*8 +: 8];

    assign flip[j] = low_line[H[LOW-1:0]] && high_line[H[CHECK_BITS-1:LOW]];
  end

  assign data = raw ^ flip;

  // syndromes of a single-bit error: a data column or a check bit
  function automatic logic [(1 << CHECK_BITS)-1:0] correctable();
    logic [(1 << CHECK_BITS)-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < DATA_BITS; j++)
      table_bits[COLUMNS[j*8 +: CHECK_BITS]] = 1'b1;
    for (int i = 0; i < CHECK_BITS; i++)
      table_bits[1 << i] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [(1 << CHECK_BITS)-1:0] CORRECTABLE = correctable();

  always_comb begin
    if (syndrome == '0)
      status = STATUS_CLEAN;
    else if (CORRECTABLE[syndrome])
      status = STATUS_CORRECTED;
    else
      status = STATUS_UNCORRECTABLE;
  end

endmodule
