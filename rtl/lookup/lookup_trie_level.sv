module lookup_trie_level
  import lookup_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter bit PLACED = 1'b0
) (
  input  logic                        clock,
  // the root has no address, and port b never writes a lut ram level
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                  write,
  input  logic [1:0][NODE_BITS-1:0]   address,
  input  logic [1:0][NODE_WORD-1:0]   write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0][NODE_DATA-1:0]   data,
  output status_t [1:0]               status
);

  localparam int ADDRESS_BITS = DEPTH < NODE_BITS ? DEPTH : NODE_BITS;
  localparam int WORD = DEPTH == TRIE_DEPTH ? LEAF_WORD : NODE_WORD;

  logic [1:0][WORD-1:0] word;

  // storage
  if (DEPTH == 0) begin : root
    logic [WORD-1:0]      value;
    logic [1:0][WORD-1:0] read;

    always_ff @(posedge clock) begin
      if (write[0])
        value <= write_data[0][WORD-1:0];
      read <= {value, value};
      word <= read;
    end
  end else if (DEPTH < LUT_DEPTHS) begin : lut
    logic [1:0][ADDRESS_BITS-1:0] read_address;

    assign read_address = {address[1][ADDRESS_BITS-1:0], address[0][ADDRESS_BITS-1:0]};

    // a single write port, taken by port a
    lookup_lutram #(.WIDTH(WORD), .ADDRESS_BITS(ADDRESS_BITS)) storage (
      .clock         (clock),
      .write         (write[0]),
      .write_address (address[0][ADDRESS_BITS-1:0]),
      .write_data    (write_data[0][WORD-1:0]),
      .read_address  (read_address),
      .read_data     (word)
    );
  end else begin : block
    logic [1:0][NODE_BITS-1:0] block_address;
    logic [1:0][WORD-1:0]      block_data;

    // depths 8 and 9 use the low part of a 1K column
    for (genvar p = 0; p < 2; p++) begin : port
      assign block_address[p] = NODE_BITS'(address[p][ADDRESS_BITS-1:0]);
      assign block_data[p] = write_data[p][WORD-1:0];
    end

    localparam int SITE = !PLACED ? -1 : DEPTH == TRIE_DEPTH ? 3 * (TRIE_DEPTH - LUT_DEPTHS) : 3 * (DEPTH - LUT_DEPTHS);

    lookup_ram #(.WIDTH(WORD), .ADDRESS_BITS(NODE_BITS), .SITE(SITE)) storage (
      .clock      (clock),
      .write      (write),
      .address    (block_address),
      .write_data (block_data),
      .read_data  (word)
    );
  end

  // correction, leaves widened to the node format
  for (genvar p = 0; p < 2; p++) begin : decode
    if (DEPTH == TRIE_DEPTH) begin : leaf
      logic [LEAF_DATA-1:0] leaf_data;

      lookup_secded #(.DATA_BITS(LEAF_DATA), .CHECK_BITS(LEAF_WORD - LEAF_DATA)) secded (
        .word   (word[p]),
        .data   (leaf_data),
        .status (status[p])
      );

      assign data[p] = {leaf_data[10], leaf_data[9:0], 22'b0};
    end else begin : node
      lookup_secded #(.DATA_BITS(NODE_DATA), .CHECK_BITS(NODE_WORD - NODE_DATA)) secded (
        .word   (word[p]),
        .data   (data[p]),
        .status (status[p])
      );
    end
  end

endmodule
