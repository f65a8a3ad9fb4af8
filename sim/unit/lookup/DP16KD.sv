// behavioural block ram for the unit testbench: same width on both ports, NORMAL or WRITETHROUGH writes
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter     REGMODE_A = "NOREG",
  parameter     REGMODE_B = "NOREG",
  parameter     RESETMODE = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A = "0b000",
  parameter     CSDECODE_B = "0b000",
  parameter     WRITEMODE_A = "NORMAL",
  parameter     WRITEMODE_B = "NORMAL",
  parameter     GSR = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
  input  logic DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
  output logic DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
  input  logic DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
  output logic DOB3, DOB2, DOB1, DOB0
);

  logic [18431:0] memory;

  // power-up contents are arbitrary, so a table that is not cleared shows
  initial begin
    for (int i = 0; i < 576; i++)
      memory[i*32 +: 32] = $urandom;
  end

  logic [17:0] in_a, in_b, latch_a, latch_b, register_a, register_b, out_a, out_b;
  logic [13:0] address_a, address_b;

  assign in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                 DIA3, DIA2, DIA1, DIA0};
  assign in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                 DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  function automatic int word_index(input int width, input logic [13:0] address);
    case (width)
      18: return int'(address[13:4]);
      9:  return int'(address[13:3]);
      4:  return int'(address[13:2]);
      2:  return int'(address[13:1]);
      default: return int'(address);
    endcase
  endfunction

  // port a
  always @(posedge CLKA) begin
    int base;
    base = word_index(DATA_WIDTH_A, address_a) * DATA_WIDTH_A;
    if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
      if (WEA) begin
        for (int i = 0; i < DATA_WIDTH_A; i++)
          if (DATA_WIDTH_A != 18 || (i < 9 ? ADA0 : ADA1))
            memory[base + i] = in_a[i];
        if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= in_a;
      end else begin
        for (int i = 0; i < 18; i++)
          latch_a[i] <= i < DATA_WIDTH_A ? memory[base + i] : 1'b0;
      end
    end
    if (OCEA)
      register_a <= RSTA ? '0 : latch_a;
  end

  // port b
  always @(posedge CLKB) begin
    int base;
    base = word_index(DATA_WIDTH_B, address_b) * DATA_WIDTH_B;
    if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
      if (WEB) begin
        for (int i = 0; i < DATA_WIDTH_B; i++)
          if (DATA_WIDTH_B != 18 || (i < 9 ? ADB0 : ADB1))
            memory[base + i] = in_b[i];
        if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= in_b;
      end else begin
        for (int i = 0; i < 18; i++)
          latch_b[i] <= i < DATA_WIDTH_B ? memory[base + i] : 1'b0;
      end
    end
    if (OCEB)
      register_b <= RSTB ? '0 : latch_b;
  end

  assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
          DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
          DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
