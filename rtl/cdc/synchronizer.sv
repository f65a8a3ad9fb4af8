module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // each bit crosses alone, so only independent levels may share one instance
  (* async_reg = "true" *) logic [WIDTH-1:0] first_stage;
  (* async_reg = "true" *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
