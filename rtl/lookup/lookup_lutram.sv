module lookup_lutram #(
  parameter int WIDTH = 40,
  parameter int ADDRESS_BITS = 4
) (
  input  logic                         clock,
  input  logic                         write,
  input  logic [ADDRESS_BITS-1:0]      write_address,
  input  logic [WIDTH-1:0]             write_data,
  input  logic [1:0][ADDRESS_BITS-1:0] read_address,
  output logic [1:0][WIDTH-1:0]        read_data
);

  // one copy per lane, both written together, read in two cycles like a block with its output register
  for (genvar p = 0; p < 2; p++) begin : copy
    (* ram_style = "distributed" *)
    logic [WIDTH-1:0]        cells [1 << ADDRESS_BITS];
    logic [ADDRESS_BITS-1:0] address;

    always_ff @(posedge clock) begin
      if (write)
        cells[write_address] <= write_data;
    end

    always_ff @(posedge clock) begin
      address <= read_address[p];
      read_data[p] <= cells[address];
    end
  end

endmodule
