module lookup_ram #(
  parameter int WIDTH = 18,
  parameter int ADDRESS_BITS = 10,
  parameter int SITE = -1
) (
  input  logic                         clock,
  input  logic [1:0]                   write,
  input  logic [1:0][ADDRESS_BITS-1:0] address,
  input  logic [1:0][WIDTH-1:0]        write_data,
  output logic [1:0][WIDTH-1:0]        read_data
);

  // true dual-port columns: 1K x 18 for 10 address bits, 4K x 4 for 12
  localparam int COLUMN_WIDTH = ADDRESS_BITS == 12 ? 4 : ADDRESS_BITS == 11 ? 9 : 18;
  localparam int COLUMNS = (WIDTH + COLUMN_WIDTH - 1) / COLUMN_WIDTH;
  localparam int LOW_BITS = 14 - ADDRESS_BITS;

  logic [1:0][COLUMNS*COLUMN_WIDTH-1:0] data_in;
  logic [1:0][COLUMNS*COLUMN_WIDTH-1:0] data_out;
  logic [1:0][13:0]                     block_address;

  for (genvar p = 0; p < 2; p++) begin : port
    assign data_in[p] = (COLUMNS * COLUMN_WIDTH)'(write_data[p]);
    assign read_data[p] = data_out[p][WIDTH-1:0];

    // byte enables sit in the low address bits in 18-bit mode
    if (COLUMN_WIDTH == 18) begin : enables
      assign block_address[p] = {address[p], 4'b0011};
    end else begin : plain
      assign block_address[p] = {address[p], LOW_BITS'(0)};
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic [17:0] in_a, in_b;
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0] out_a, out_b;
    // verilator lint_on UNUSEDSIGNAL

    assign in_a = 18'(data_in[0][c*COLUMN_WIDTH +: COLUMN_WIDTH]);
    assign in_b = 18'(data_in[1][c*COLUMN_WIDTH +: COLUMN_WIDTH]);
    assign data_out[0][c*COLUMN_WIDTH +: COLUMN_WIDTH] = out_a[COLUMN_WIDTH-1:0];
    assign data_out[1][c*COLUMN_WIDTH +: COLUMN_WIDTH] = out_b[COLUMN_WIDTH-1:0];

    lookup_block #(.DATA_WIDTH(COLUMN_WIDTH), .SITE(SITE < 0 ? -1 : SITE + c)) block (
      .clock     (clock),
      .write     (write),
      .address_a (block_address[0]),
      .address_b (block_address[1]),
      .in_a      (in_a),
      .in_b      (in_b),
      .out_a     (out_a),
      .out_b     (out_b)
    );
  end

endmodule
