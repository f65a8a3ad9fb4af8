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

  // word bit of every term of every check bit, its data bits and then the stored check bit, 255 for none
  localparam int TERMS = GROUPS * 4;

  function automatic logic [CHECK_BITS*TERMS*8-1:0] term_table();
    logic [CHECK_BITS*TERMS*8-1:0] list;
    int count;
    list = '1;
    for (int i = 0; i < CHECK_BITS; i++) begin
      count = 0;
      for (int j = 0; j < DATA_BITS; j++)
        if (COLUMNS[j*8 + i]) begin
          list[(i*TERMS + count)*8 +: 8] = 8'(j);
          count++;
        end
      list[(i*TERMS + count)*8 +: 8] = 8'(DATA_BITS + i);
    end
    return list;
  endfunction

  localparam logic [CHECK_BITS*TERMS*8-1:0] TERM_TABLE = term_table();

  // the terms are summed in kept groups of four, so the tree stays two or three levels deep
  (* keep *) logic [CHECK_BITS*GROUPS-1:0] part;

  always_comb begin
    int index;
    for (int i = 0; i < CHECK_BITS; i++)
      for (int g = 0; g < GROUPS; g++) begin
        part[i*GROUPS + g] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          index = int'(TERM_TABLE[(i*TERMS + 4*g + k)*8 +: 8]);
          if (index != 255)
            part[i*GROUPS + g] = part[i*GROUPS + g] ^ word[index];
        end
      end
  end

  for (genvar i = 0; i < CHECK_BITS; i++) begin : check
    assign syndrome[i] = ^part[i*GROUPS +: GROUPS];
  end

endmodule
