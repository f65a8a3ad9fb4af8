module lookup_entry_table
  import lookup_pkg::*;
#(
  parameter int ADDRESS_BITS = 12
) (
  input  logic                         clock,
  input  logic [1:0]                   write,
  input  logic [1:0][ADDRESS_BITS-1:0] address,
  input  logic [1:0][ENTRY_WORD-1:0]   write_data,
  output logic [1:0][ENTRY_DATA-1:0]   data,
  output status_t [1:0]                status
);

  logic [1:0][ENTRY_WORD-1:0] word;

  lookup_ram #(.WIDTH(ENTRY_WORD), .ADDRESS_BITS(ADDRESS_BITS)) memory (
    .clock      (clock),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (word)
  );

  for (genvar p = 0; p < 2; p++) begin : decode
    lookup_secded #(.DATA_BITS(ENTRY_DATA), .CHECK_BITS(ENTRY_WORD - ENTRY_DATA)) secded (
      .word   (word[p]),
      .data   (data[p]),
      .status (status[p])
    );
  end

endmodule
