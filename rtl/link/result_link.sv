module result_link
  import ermine_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic                    edge_clock_source,
  input  logic                    clock_stop,
  input  logic                    gearing_reset,
  output logic                    transmit_clock,

  input  logic                    transmit_reset,
  input  logic                    result_valid,
  input  result_entry_t           result,
  output logic                    result_ready,
  input  logic                    result_stream_drained,
  input  logic                    aligned,
  input  logic                    accepting,
  input  logic                    peer_aligned,
  input  logic [8:0]              resume_sequence,
  input  logic                    core_running,
  input  logic [15:0]             default_tag,
  output logic                    training,
  output logic                    status_active,

  output logic                    pin_clock,
  output logic [RESULT_LANES-1:0] pin_data
);

  logic                            edge_clock;
  logic                            divider_clock;
  logic [RESULT_LANES-1:0][3:0]    lane_bits;

  // edge clock of the gearing cells
  ECLKSYNCB edge_clock_sync (
    .ECLKI(edge_clock_source),
    .STOP(clock_stop),
    .ECLKO(edge_clock)
  );

  // the divider gets its own copy of the edge clock on the bank's second edge clock. With one shared edge
  // clock the packer puts the receive and transmit dividers of a side on the same site and packing fails.
  if (SIDE == 0) begin : divider_sync_left
    (* BEL = "X0/Y47/ECLKSYNC1_BK6" *)
    ECLKSYNCB sync (
      .ECLKI(edge_clock_source),
      .STOP(clock_stop),
      .ECLKO(divider_clock)
    );
  end else begin : divider_sync_right
    (* BEL = "X126/Y47/ECLKSYNC1_BK3" *)
    ECLKSYNCB sync (
      .ECLKI(edge_clock_source),
      .STOP(clock_stop),
      .ECLKO(divider_clock)
    );
  end

  CLKDIVF #(.DIV("2.0")) system_clock_divider (
    .CLKI(divider_clock),
    .RST(gearing_reset),
    .ALIGNWD(1'b0),
    .CDIVX(transmit_clock)
  );

  result_transmitter transmitter (
    .clock(transmit_clock),
    .reset(transmit_reset),
    .result_valid,
    .result,
    .result_ready,
    .result_stream_drained,
    .aligned,
    .accepting,
    .peer_aligned,
    .resume_sequence,
    .core_running,
    .default_tag,
    .lane_bits,
    .training,
    .status_active
  );

  // output gearing, the clock lane sends 1010 so its edges sit on the data edges
  for (genvar lane = 0; lane < RESULT_LANES; lane++) begin : data_lane
    ODDRX2F serializer (
      .SCLK(transmit_clock),
      .ECLK(edge_clock),
      .RST(gearing_reset),
      .D0(lane_bits[lane][0]),
      .D1(lane_bits[lane][1]),
      .D2(lane_bits[lane][2]),
      .D3(lane_bits[lane][3]),
      .Q(pin_data[lane])
    );
  end

  ODDRX2F clock_serializer (
    .SCLK(transmit_clock),
    .ECLK(edge_clock),
    .RST(gearing_reset),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(pin_clock)
  );

endmodule
