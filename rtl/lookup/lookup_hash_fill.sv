module lookup_hash_fill
  import lookup_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  write,
  input  logic [4:0]                            row,
  input  logic                                  high,
  input  logic [31:0]                           value,
  output logic                                  filling,
  output logic                                  filling_next,
  output logic                                  reading,
  output logic [3:0]                            read_address,
  input  logic [HASH_SLICES-1:0][HASH_ROWS-1:0] read_word,
  output hash_fill_t                            fill
);

  // row half being filled
  logic        seeding;
  logic [4:0]  fill_row;
  logic        fill_high;
  logic [31:0] fill_value;
  logic        seeded;

  assign seeded = fill_row == 5'(HASH_ROWS - 1) && !fill_high;

  // after a reset the reset rows are filled as if written, high half first, each value the next xorshift32
  // output, so no table of reset words is needed
  logic reading_next;
  logic writing;

  always_comb begin
    reading_next = reading;
    if (reading && read_address == 4'hF && !(seeding && !seeded))
      reading_next = 1'b0;
    else if (!reading && write && row < 5'(HASH_ROWS))
      reading_next = 1'b1;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reading <= 1'b1;
      seeding <= 1'b1;
      read_address <= '0;
      fill_row <= '0;
      fill_high <= 1'b1;
      fill_value <= xorshift32(HASH_SEED);
    end else if (reading) begin
      read_address <= read_address + 4'd1;
      if (read_address == 4'hF) begin
        if (seeding && !seeded) begin
          fill_value <= xorshift32(fill_value);
          fill_high <= !fill_high;
          if (!fill_high)
            fill_row <= fill_row + 5'd1;
        end else begin
          reading <= reading_next;
          seeding <= 1'b0;
        end
      end
    end else if (write && row < 5'(HASH_ROWS)) begin
      reading <= reading_next;
      fill_row <= row;
      fill_high <= high;
      fill_value <= value;
    end
  end

  // the row's cell in word read_address of every table: the row's bit takes the new parity, and the other
  // three rows keep what the planner's copy holds
  logic [HASH_SLICES-1:0][3:0] cell_word;
  logic [HASH_SLICES-1:0]      new_parity;

  for (genvar s = 0; s < HASH_SLICES; s++) begin : slice
    logic [HASH_CELLS*4-1:0] padded;

    assign padded = (HASH_CELLS*4)'(read_word[s]);

    for (genvar j = 0; j < 4; j++) begin : position
      logic [HASH_CELLS-1:0] column;

      for (genvar c = 0; c < HASH_CELLS; c++) begin : group
        assign column[c] = padded[c*4 + j];
      end

      assign cell_word[s][j] = fill_row[1:0] == 2'(j) ? new_parity[s] : column[fill_row[4:2]];
    end

    assign new_parity[s] = ^(fill_value[(s % HASH_LOW_SLICES)*4 +: 4] & read_address);
  end

  // every copy is written a cycle after the read
  logic [1:0][HASH_CELLS-1:0]  write_enable;
  logic [3:0]                  write_address;
  logic [HASH_SLICES-1:0][3:0] write_data;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_enable <= '0;
      writing <= 1'b0;
    end else begin
      write_enable <= reading ? (2 * HASH_CELLS)'(1) << {fill_high, fill_row[4:2]} : '0;
      writing <= reading;
    end
  end

  always_ff @(posedge clock) begin
    write_address <= read_address;
    write_data <= cell_word;
  end

  assign fill = {write_enable, write_address, write_data};
  assign filling = reading || writing;
  assign filling_next = reading_next || reading;

`ifndef SYNTHESIS
  always @(posedge clock or posedge reset)
    if (!reset && write && reading)
      $error("lookup_hash_fill: row write during a fill is lost");
`endif

endmodule
