module reset_control #(
  parameter int STRETCH_CYCLES = 16,
  parameter int GEARING_STEP_CYCLES = 8,
  parameter int STOP_CYCLES = 12,
  parameter int PHY_RESET_CYCLES = 750_000
) (
  input  logic       core_clock,
  input  logic       left_lock,
  input  logic       right_lock,
  input  logic       rgmii_lock,
  input  logic [6:0] reset_request,
  input  logic       phy_hold,

  input  logic       transmit_a_clock,
  input  logic       transmit_b_clock,
  input  logic       rgmii_rx_clock,
  input  logic       rgmii_tx_clock,

  output logic       core_power_reset,
  output logic       core_reset,
  output logic [1:0] receive_reset_request,
  output logic       transmit_a_reset,
  output logic       transmit_b_reset,
  /* verilator lint_off PROCASSINIT */
  output logic [1:0] transmit_clock_stop = '1,
  output logic [1:0] transmit_gearing_reset = '1,
  output logic       rgmii_rx_reset,
  output logic       rgmii_tx_reset,
  output logic       phy_reset_n = 1'b0,

  // core-domain copies for RESET_STATE: tx_a, tx_b, rgmii_rx, rgmii_tx, and the left, right and RGMII locks
  output logic [3:0] domain_in_reset,
  output logic [2:0] pll_locked
);

  localparam int STRETCH_BITS = $clog2(STRETCH_CYCLES);
  localparam int GEARING_BITS = $clog2(3 * GEARING_STEP_CYCLES + 1);
  localparam int STOP_BITS = $clog2(STOP_CYCLES + 1);
  localparam int PHY_BITS = $clog2(PHY_RESET_CYCLES + 1);

  // power-up reset of the core domain follows the left PLL, which makes the core clock
  reset_synchronizer core_power_release (
    .clock(core_clock),
    .reset_in(!left_lock),
    .reset_out(core_power_reset)
  );

  logic right_locked;
  logic rgmii_locked;

  synchronizer #(.WIDTH(2)) lock_crossing (
    .clock(core_clock),
    .reset(core_power_reset),
    .data_in({right_lock, rgmii_lock}),
    .data_out({right_locked, rgmii_locked})
  );

  // every flop here starts at its reset value, for the same reason as in the reset synchronizer, since
  // the core clock only runs once the left PLL has locked.

  // request stretching
  logic [6:0]                   requested = '1;
  logic [6:0][STRETCH_BITS-1:0] stretch_count = '0;

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      requested <= '1;
      stretch_count <= '0;
    end else begin
      for (int domain = 0; domain < 7; domain++) begin
        if (reset_request[domain]) begin
          requested[domain] <= 1'b1;
          stretch_count[domain] <= STRETCH_BITS'(STRETCH_CYCLES - 1);
        end else if (stretch_count[domain] != 0) begin
          stretch_count[domain] <= stretch_count[domain] - 1'b1;
        end else begin
          requested[domain] <= 1'b0;
        end
      end
    end
  end

  assign receive_reset_request = requested[1:0];

  // gearing stop and start. A transmit reset or a lost lock holds the fabric in reset at once and stops the
  // edge clocks only STOP_CYCLES later, so the frame on the pins has been sent whole and followed by zeros
  // before the gearing halts. The transmit domain sees its reset on a clock edge (link side), and the frame
  // then takes at most 9 transmit cycles plus the gearing's latency, well inside 12 core cycles.
  logic [1:0]                   side_locked;
  logic [1:0]                   stopping;
  logic [1:0][STOP_BITS-1:0]    stop_count = '0;
  logic [1:0][GEARING_BITS-1:0] gearing_count = '0;
  logic [1:0]                   gearing_ready = '0;

  assign side_locked = {right_locked, 1'b1};
  assign stopping = ~side_locked | requested[3:2];

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      stop_count <= '0;
      gearing_count <= '0;
      transmit_clock_stop <= '1;
      transmit_gearing_reset <= '1;
      gearing_ready <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (!stopping[side])
          stop_count[side] <= '0;
        else if (stop_count[side] != STOP_BITS'(STOP_CYCLES))
          stop_count[side] <= stop_count[side] + 1'b1;

        if (stopping[side] && stop_count[side] == STOP_BITS'(STOP_CYCLES)) begin
          gearing_count[side] <= '0;
          transmit_clock_stop[side] <= 1'b1;
          transmit_gearing_reset[side] <= 1'b1;
          gearing_ready[side] <= 1'b0;
        end else if (stopping[side]) begin
          gearing_count[side] <= gearing_count[side];
        end else if (gearing_count[side] != GEARING_BITS'(3 * GEARING_STEP_CYCLES)) begin
          gearing_count[side] <= gearing_count[side] + 1'b1;
        end else begin
          gearing_ready[side] <= 1'b1;
        end

        if (!stopping[side] && gearing_count[side] == GEARING_BITS'(GEARING_STEP_CYCLES))
          transmit_gearing_reset[side] <= 1'b0;
        if (!stopping[side] && gearing_count[side] == GEARING_BITS'(2 * GEARING_STEP_CYCLES))
          transmit_clock_stop[side] <= 1'b0;
      end
    end
  end

  // domain resets, asserted at once and released on the domain clock
  logic core_hold = 1'b1;
  logic transmit_a_hold = 1'b1;
  logic transmit_b_hold = 1'b1;
  logic rgmii_rx_hold = 1'b1;
  logic rgmii_tx_hold = 1'b1;

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      core_hold <= 1'b1;
      transmit_a_hold <= 1'b1;
      transmit_b_hold <= 1'b1;
      rgmii_rx_hold <= 1'b1;
      rgmii_tx_hold <= 1'b1;
    end else begin
      core_hold <= requested[4];
      transmit_a_hold <= stopping[0] || !gearing_ready[0];
      transmit_b_hold <= stopping[1] || !gearing_ready[1];
      rgmii_rx_hold <= requested[5];
      rgmii_tx_hold <= requested[6] || !rgmii_locked;
    end
  end

  reset_synchronizer core_release (
    .clock(core_clock),
    .reset_in(core_hold),
    .reset_out(core_reset)
  );

  reset_synchronizer transmit_a_release (
    .clock(transmit_a_clock),
    .reset_in(transmit_a_hold),
    .reset_out(transmit_a_reset)
  );

  reset_synchronizer transmit_b_release (
    .clock(transmit_b_clock),
    .reset_in(transmit_b_hold),
    .reset_out(transmit_b_reset)
  );

  reset_synchronizer rgmii_rx_release (
    .clock(rgmii_rx_clock),
    .reset_in(rgmii_rx_hold),
    .reset_out(rgmii_rx_reset)
  );

  reset_synchronizer rgmii_tx_release (
    .clock(rgmii_tx_clock),
    .reset_in(rgmii_tx_hold),
    .reset_out(rgmii_tx_reset)
  );

  // phy reset held low for 10 ms after power-up, and while PHY_CONTROL asks for it
  logic [PHY_BITS-1:0] phy_count = '0;

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      phy_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_count != PHY_BITS'(PHY_RESET_CYCLES)) begin
      phy_count <= phy_count + 1'b1;
    end else begin
      phy_reset_n <= !phy_hold;
    end
  end

  // reset state
  synchronizer #(.WIDTH(4), .RESET_VALUE(4'hF)) reset_state_crossing (
    .clock(core_clock),
    .reset(core_power_reset),
    .data_in({rgmii_tx_reset, rgmii_rx_reset, transmit_b_reset, transmit_a_reset}),
    .data_out(domain_in_reset)
  );

  assign pll_locked = {rgmii_locked, right_locked, !core_power_reset};

  /* verilator lint_on PROCASSINIT */

endmodule
