module edge_clock_test (
  input  logic       oscillator,
  input  logic       forwarded_clock,
  input  logic       descriptor_data,
  output logic       result_clock,
  output logic [3:0] result_data,
  output logic       sample
);

  logic edge_source;
  logic core_clock;
  logic lock;

`ifdef RIGHT
  (* keep, BEL = "X125/Y4/EHXPLL_UR" *)
`else
  (* keep, BEL = "X1/Y4/EHXPLL_UL" *)
`endif
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(7)
  ) pll (
    .CLKI(oscillator),
    .CLKFB(edge_source),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(1'b1),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(edge_source),
    .CLKOS(core_clock),
    .LOCK(lock)
  );

  logic clock_stop;
  logic gearing_reset;

  always_ff @(posedge core_clock) begin
    clock_stop <= !lock;
    gearing_reset <= !lock;
  end

  // receive gearing as in descriptor_link
  logic       receive_edge;
  logic       receive_clock;
  logic [3:0] received;

  ECLKSYNCB receive_sync (
    .ECLKI(forwarded_clock),
    .STOP(clock_stop),
    .ECLKO(receive_edge)
  );

  CLKDIVF #(.DIV("2.0")) receive_divider (
    .CLKI(receive_edge),
    .RST(gearing_reset),
    .ALIGNWD(1'b0),
    .CDIVX(receive_clock)
  );

  IDDRX2F deserializer (
    .D(descriptor_data),
    .SCLK(receive_clock),
    .ECLK(receive_edge),
    .RST(gearing_reset),
    .ALIGNWD(1'b0),
    .Q0(received[0]),
    .Q1(received[1]),
    .Q2(received[2]),
    .Q3(received[3])
  );

  always_ff @(posedge receive_clock)
    sample <= ^received;

  // transmit gearing, one edge clock for the cells and the divider
  logic transmit_edge;
  logic transmit_clock;
  logic transmit_source;

`ifdef BRIDGE
  ECLKBRIDGECS bridge (
    .CLK0(edge_source),
    .CLK1(edge_source),
    .SEL(1'b0),
    .ECSOUT(transmit_source)
  );
`else
  assign transmit_source = edge_source;
`endif

`ifdef PIN_SYNC
`ifdef RIGHT
  (* BEL = "X126/Y47/ECLKSYNC1_BK3" *)
`else
  (* BEL = "X0/Y47/ECLKSYNC1_BK6" *)
`endif
`endif
  ECLKSYNCB transmit_sync (
    .ECLKI(transmit_source),
    .STOP(clock_stop),
    .ECLKO(transmit_edge)
  );

`ifdef PIN_DIVIDER
`ifdef RIGHT
  (* BEL = "X126/Y46/CLKDIV1" *)
`else
  (* BEL = "X0/Y46/CLKDIV1" *)
`endif
`endif
  CLKDIVF #(.DIV("2.0")) transmit_divider (
    .CLKI(transmit_edge),
    .RST(gearing_reset),
    .ALIGNWD(1'b0),
    .CDIVX(transmit_clock)
  );

  logic [3:0] count;

  always_ff @(posedge transmit_clock)
    count <= count + 1'b1;

  for (genvar lane = 0; lane < 4; lane++) begin : data_lane
    ODDRX2F serializer (
      .SCLK(transmit_clock),
      .ECLK(transmit_edge),
      .RST(gearing_reset),
      .D0(count[0]),
      .D1(count[1]),
      .D2(count[2]),
      .D3(count[lane]),
      .Q(result_data[lane])
    );
  end

  ODDRX2F clock_serializer (
    .SCLK(transmit_clock),
    .ECLK(transmit_edge),
    .RST(gearing_reset),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(result_clock)
  );

endmodule
