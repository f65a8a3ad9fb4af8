module lookup_hash_table
  import lookup_pkg::*;
(
  input  logic                                  clock,
  input  hash_fill_t                            fill,
  input  logic [KEY_BITS-1:0]                   key,
  output logic [HASH_SLICES-1:0][HASH_ROWS-1:0] word
);

  for (genvar s = 0; s < HASH_SLICES; s++) begin : slice
    for (genvar c = 0; c < HASH_CELLS; c++) begin : group
      localparam int WIDTH = c == HASH_CELLS - 1 ? HASH_ROWS - 4 * c : 4;

      (* ram_style = "distributed" *)
      logic [WIDTH-1:0] parity [16];

      always_ff @(posedge clock) begin
        if (fill.enable[s >= HASH_LOW_SLICES][c])
          parity[fill.address] <= fill.data[s][WIDTH-1:0];
      end

      assign word[s][c*4 +: WIDTH] = parity[key[s*4 +: 4]];
    end
  end

endmodule
