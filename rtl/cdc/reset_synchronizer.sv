module reset_synchronizer #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  // the power-up value matches the reset value, as the configuration sets it. Four-state simulation needs
  // it because the reset source can already be high at time zero and then never shows an edge.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] stages = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in)
      stages <= '1;
    else
      stages <= {stages[STAGES-2:0], 1'b0};
  end

  assign reset_out = stages[STAGES-1];

endmodule
