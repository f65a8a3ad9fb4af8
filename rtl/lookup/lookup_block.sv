module lookup_block
  import lookup_pkg::*;
#(
  parameter int DATA_WIDTH = 18,
  parameter int SITE = -1
) (
  input  logic        clock,
  input  logic [1:0]  write,
  input  logic [13:0] address_a,
  input  logic [13:0] address_b,
  input  logic [17:0] in_a,
  input  logic [17:0] in_b,
  output logic [17:0] out_a,
  output logic [17:0] out_b
);

  logic [1:0][13:0] block_address;

  assign block_address = {address_b, address_a};

  // icarus cannot elaborate the site name, and placement means nothing to a simulator, so it gets the free block
`ifdef __ICARUS__
  localparam bit PLACE = 1'b0;
`else
  localparam bit PLACE = SITE >= 0;
`endif

  if (PLACE) begin : placed
    // verilator lint_off UNUSEDPARAM
    localparam string NAME = block_site(SITE);
    // verilator lint_on UNUSEDPARAM

    (* BEL = NAME *)
    DP16KD #(
      .DATA_WIDTH_A        (DATA_WIDTH),
      .DATA_WIDTH_B        (DATA_WIDTH),
      .REGMODE_A           ("OUTREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) block (
      .CLKA  (clock), .CEA (1'b1), .OCEA (1'b1), .WEA (write[0]), .RSTA (1'b0),
      .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (block_address[0][13]), .ADA12 (block_address[0][12]), .ADA11 (block_address[0][11]),
      .ADA10 (block_address[0][10]), .ADA9 (block_address[0][9]), .ADA8 (block_address[0][8]),
      .ADA7  (block_address[0][7]), .ADA6 (block_address[0][6]), .ADA5 (block_address[0][5]),
      .ADA4  (block_address[0][4]), .ADA3 (block_address[0][3]), .ADA2 (block_address[0][2]),
      .ADA1  (block_address[0][1]), .ADA0 (block_address[0][0]),
      .DIA17 (in_a[17]), .DIA16 (in_a[16]), .DIA15 (in_a[15]), .DIA14 (in_a[14]), .DIA13 (in_a[13]),
      .DIA12 (in_a[12]), .DIA11 (in_a[11]), .DIA10 (in_a[10]), .DIA9 (in_a[9]), .DIA8 (in_a[8]),
      .DIA7  (in_a[7]), .DIA6 (in_a[6]), .DIA5 (in_a[5]), .DIA4 (in_a[4]), .DIA3 (in_a[3]),
      .DIA2  (in_a[2]), .DIA1 (in_a[1]), .DIA0 (in_a[0]),
      .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), .DOA13 (out_a[13]),
      .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), .DOA9 (out_a[9]), .DOA8 (out_a[8]),
      .DOA7  (out_a[7]), .DOA6 (out_a[6]), .DOA5 (out_a[5]), .DOA4 (out_a[4]), .DOA3 (out_a[3]),
      .DOA2  (out_a[2]), .DOA1 (out_a[1]), .DOA0 (out_a[0]),
      .CLKB  (clock), .CEB (1'b1), .OCEB (1'b1), .WEB (write[1]), .RSTB (1'b0),
      .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (block_address[1][13]), .ADB12 (block_address[1][12]), .ADB11 (block_address[1][11]),
      .ADB10 (block_address[1][10]), .ADB9 (block_address[1][9]), .ADB8 (block_address[1][8]),
      .ADB7  (block_address[1][7]), .ADB6 (block_address[1][6]), .ADB5 (block_address[1][5]),
      .ADB4  (block_address[1][4]), .ADB3 (block_address[1][3]), .ADB2 (block_address[1][2]),
      .ADB1  (block_address[1][1]), .ADB0 (block_address[1][0]),
      .DIB17 (in_b[17]), .DIB16 (in_b[16]), .DIB15 (in_b[15]), .DIB14 (in_b[14]), .DIB13 (in_b[13]),
      .DIB12 (in_b[12]), .DIB11 (in_b[11]), .DIB10 (in_b[10]), .DIB9 (in_b[9]), .DIB8 (in_b[8]),
      .DIB7  (in_b[7]), .DIB6 (in_b[6]), .DIB5 (in_b[5]), .DIB4 (in_b[4]), .DIB3 (in_b[3]),
      .DIB2  (in_b[2]), .DIB1 (in_b[1]), .DIB0 (in_b[0]),
      .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), .DOB13 (out_b[13]),
      .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]), .DOB9 (out_b[9]), .DOB8 (out_b[8]),
      .DOB7  (out_b[7]), .DOB6 (out_b[6]), .DOB5 (out_b[5]), .DOB4 (out_b[4]), .DOB3 (out_b[3]),
      .DOB2  (out_b[2]), .DOB1 (out_b[1]), .DOB0 (out_b[0])
    );
  end else begin : free
    DP16KD #(
      .DATA_WIDTH_A        (DATA_WIDTH),
      .DATA_WIDTH_B        (DATA_WIDTH),
      .REGMODE_A           ("OUTREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) block (
      .CLKA  (clock), .CEA (1'b1), .OCEA (1'b1), .WEA (write[0]), .RSTA (1'b0),
      .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (block_address[0][13]), .ADA12 (block_address[0][12]), .ADA11 (block_address[0][11]),
      .ADA10 (block_address[0][10]), .ADA9 (block_address[0][9]), .ADA8 (block_address[0][8]),
      .ADA7  (block_address[0][7]), .ADA6 (block_address[0][6]), .ADA5 (block_address[0][5]),
      .ADA4  (block_address[0][4]), .ADA3 (block_address[0][3]), .ADA2 (block_address[0][2]),
      .ADA1  (block_address[0][1]), .ADA0 (block_address[0][0]),
      .DIA17 (in_a[17]), .DIA16 (in_a[16]), .DIA15 (in_a[15]), .DIA14 (in_a[14]), .DIA13 (in_a[13]),
      .DIA12 (in_a[12]), .DIA11 (in_a[11]), .DIA10 (in_a[10]), .DIA9 (in_a[9]), .DIA8 (in_a[8]),
      .DIA7  (in_a[7]), .DIA6 (in_a[6]), .DIA5 (in_a[5]), .DIA4 (in_a[4]), .DIA3 (in_a[3]),
      .DIA2  (in_a[2]), .DIA1 (in_a[1]), .DIA0 (in_a[0]),
      .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), .DOA13 (out_a[13]),
      .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), .DOA9 (out_a[9]), .DOA8 (out_a[8]),
      .DOA7  (out_a[7]), .DOA6 (out_a[6]), .DOA5 (out_a[5]), .DOA4 (out_a[4]), .DOA3 (out_a[3]),
      .DOA2  (out_a[2]), .DOA1 (out_a[1]), .DOA0 (out_a[0]),
      .CLKB  (clock), .CEB (1'b1), .OCEB (1'b1), .WEB (write[1]), .RSTB (1'b0),
      .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (block_address[1][13]), .ADB12 (block_address[1][12]), .ADB11 (block_address[1][11]),
      .ADB10 (block_address[1][10]), .ADB9 (block_address[1][9]), .ADB8 (block_address[1][8]),
      .ADB7  (block_address[1][7]), .ADB6 (block_address[1][6]), .ADB5 (block_address[1][5]),
      .ADB4  (block_address[1][4]), .ADB3 (block_address[1][3]), .ADB2 (block_address[1][2]),
      .ADB1  (block_address[1][1]), .ADB0 (block_address[1][0]),
      .DIB17 (in_b[17]), .DIB16 (in_b[16]), .DIB15 (in_b[15]), .DIB14 (in_b[14]), .DIB13 (in_b[13]),
      .DIB12 (in_b[12]), .DIB11 (in_b[11]), .DIB10 (in_b[10]), .DIB9 (in_b[9]), .DIB8 (in_b[8]),
      .DIB7  (in_b[7]), .DIB6 (in_b[6]), .DIB5 (in_b[5]), .DIB4 (in_b[4]), .DIB3 (in_b[3]),
      .DIB2  (in_b[2]), .DIB1 (in_b[1]), .DIB0 (in_b[0]),
      .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), .DOB13 (out_b[13]),
      .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]), .DOB9 (out_b[9]), .DOB8 (out_b[8]),
      .DOB7  (out_b[7]), .DOB6 (out_b[6]), .DOB5 (out_b[5]), .DOB4 (out_b[4]), .DOB3 (out_b[3]),
      .DOB2  (out_b[2]), .DOB1 (out_b[1]), .DOB0 (out_b[0])
    );
  end

endmodule
