module lookup_syndrome
  import lookup_pkg::*;
#(
  parameter int DATA_BITS = 18,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS+CHECK_BITS-1:0] word,
  output logic [CHECK_BITS-1:0]           syndrome
);

  localparam logic [MAC_DATA*8-1:0] COLUMNS = hsiao_columns(DATA_BITS, CHECK_BITS);
  localparam int GROUPS = (DATA_BITS + 4) / 4;

  // word bit of the n-th term of check bit i: its data bits, then the stored check bit
  function automatic int term(input int i, input int n);
    int count;
    count = 0;
    for (int j = 0; j < DATA_BITS; j++)
      if (COLUMNS[j*8 + i]) begin
        if (count == n)
          return j;
        count++;
      end
    return count == n ? DATA_BITS + i : -1;
  endfunction

  // the terms are summed in kept groups of four, so the tree stays two or three levels deep
  for (genvar i = 0; i < CHECK_BITS; i++) begin : check
    logic [GROUPS-1:0] sum;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      (* keep *) logic part;
      logic [3:0]      terms;

      for (genvar k = 0; k < 4; k++) begin : slot
        localparam int INDEX = term(i, 4 * g + k);

        if (INDEX >= 0) begin : used
          assign terms[k] = word[INDEX];
        end else begin : empty
          assign terms[k] = 1'b0;
        end
      end

      assign part = ^terms;
      assign sum[g] = part;
    end

    assign syndrome[i] = ^sum;
  end

endmodule
