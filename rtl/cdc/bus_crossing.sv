module bus_crossing #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clock,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  logic             acknowledge;
  logic             request_at_destination;
  logic             acknowledge_at_source;

  // power-up values only, see below
  /* verilator lint_off PROCASSINIT */
  logic             request = 1'b0;
  logic [WIDTH-1:0] held = RESET_VALUE;
  /* verilator lint_on PROCASSINIT */

  synchronizer acknowledge_crossing (
    .clock(source_clock),
    .reset(1'b0),
    .data_in(acknowledge),
    .data_out(acknowledge_at_source)
  );

  synchronizer request_crossing (
    .clock(destination_clock),
    .reset(destination_reset),
    .data_in(request),
    .data_out(request_at_destination)
  );

  // the value is sent again on every round trip, so a destination reset heals by itself. The source side
  // has no reset at all, because a reset asserted while the destination samples the held copy could tear it.
  always_ff @(posedge source_clock) begin
    if (request == acknowledge_at_source) begin
      held <= source_data;
      request <= !request;
    end
  end

  always_ff @(posedge destination_clock or posedge destination_reset) begin
    if (destination_reset) begin
      acknowledge <= 1'b0;
      destination_data <= RESET_VALUE;
    end else if (request_at_destination != acknowledge) begin
      acknowledge <= request_at_destination;
      destination_data <= held;
    end
  end

endmodule
