module hash_row_copy
  import lookup_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                write,
  input  logic [4:0]          row,
  input  logic                high,
  input  logic [31:0]         value,
  input  logic [4:0]          read_row,
  output logic [KEY_BITS-1:0] read_value
);

  // the register bus reads the rows here, because the lookup core keeps only their parities per key slice
  localparam logic [HASH_ROWS*KEY_BITS-1:0] HASH_RESET = hash_reset();

  logic [31:0]          low_rows [32];
  logic [KEY_BITS-33:0] high_rows [32];
  logic [31:0]          low_written;
  logic [31:0]          high_written;

  always_ff @(posedge clock) begin
    if (write && !high)
      low_rows[row] <= value;
    if (write && high)
      high_rows[row] <= value[KEY_BITS-33:0];
  end

  // a row half not written since the reset reads its reset value, as the lookup core's does
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      low_written <= '0;
      high_written <= '0;
    end else if (write) begin
      if (high)
        high_written[row] <= 1'b1;
      else
        low_written[row] <= 1'b1;
    end
  end

  logic [KEY_BITS-1:0] reset_row;

  always_comb begin
    reset_row = '0;
    for (int r = 0; r < HASH_ROWS; r++)
      if (read_row == 5'(r))
        reset_row = HASH_RESET[r*KEY_BITS +: KEY_BITS];
  end

  assign read_value = {high_written[read_row] ? high_rows[read_row] : reset_row[KEY_BITS-1:32],
                       low_written[read_row] ? low_rows[read_row] : reset_row[31:0]};

endmodule
