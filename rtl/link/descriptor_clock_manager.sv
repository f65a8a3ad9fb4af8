module descriptor_clock_manager #(
  parameter int LOSS_CYCLES = 16,
  parameter int PRESENT_CHANGES = 4,
  parameter int STEP_CYCLES = 8,
  parameter int HOLD_CYCLES = 16
) (
  input  logic       core_clock,
  input  logic       core_power_reset,
  input  logic       divider_toggle,
  input  logic       alignment_lost,
  input  logic       reset_request,
  output logic       clock_present,
  output logic       clock_stop,
  output logic       divider_reset,
  output logic       receive_hold,
  output logic [7:0] retrain_count
);

  // receive domain levels
  logic toggle_synchronized;
  logic lost_synchronized;
  logic toggle_previous;
  logic toggle_seen;

  synchronizer #(.WIDTH(2)) receive_levels (
    .clock(core_clock),
    .reset(core_power_reset),
    .data_in({divider_toggle, alignment_lost}),
    .data_out({toggle_synchronized, lost_synchronized})
  );

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) toggle_previous <= 1'b0;
    else toggle_previous <= toggle_synchronized;
  end

  assign toggle_seen = toggle_synchronized != toggle_previous;

  // watchdog
  logic [4:0] quiet_cycles;
  logic       quiet;

  assign quiet = quiet_cycles >= 5'(LOSS_CYCLES);

  typedef enum logic [2:0] {
    CLOCK_WAIT,
    CLOCK_STOP,
    CLOCK_DIVIDER_RESET,
    CLOCK_DIVIDER_RELEASE,
    CLOCK_START,
    CLOCK_RUN,
    CLOCK_HOLD
  } clock_state_t;

  clock_state_t state;
  logic [4:0]   step_timer;
  logic [2:0]   changes;

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      state <= CLOCK_WAIT;
      step_timer <= '0;
      changes <= '0;
      quiet_cycles <= '0;
      clock_present <= 1'b0;
      clock_stop <= 1'b0;
      divider_reset <= 1'b0;
      receive_hold <= 1'b1;
      retrain_count <= '0;
    end else begin
      if (toggle_seen) quiet_cycles <= '0;
      else if (!quiet) quiet_cycles <= quiet_cycles + 5'd1;
      if (step_timer != '0) step_timer <= step_timer - 5'd1;

      case (state)
        CLOCK_WAIT: begin
          if (quiet) begin
            changes <= '0;
          end else if (toggle_seen) begin
            changes <= changes + 3'd1;
            if (changes == 3'(PRESENT_CHANGES - 1)) begin
              state <= CLOCK_STOP;
              step_timer <= 5'(STEP_CYCLES - 1);
              clock_present <= 1'b1;
              clock_stop <= 1'b1;
            end
          end
        end

        // eclksyncb stop, clkdivf reset, release in reverse order
        CLOCK_STOP: begin
          if (step_timer == '0) begin
            state <= CLOCK_DIVIDER_RESET;
            step_timer <= 5'(STEP_CYCLES - 1);
            divider_reset <= 1'b1;
          end
        end

        CLOCK_DIVIDER_RESET: begin
          if (step_timer == '0) begin
            state <= CLOCK_DIVIDER_RELEASE;
            step_timer <= 5'(STEP_CYCLES - 1);
            divider_reset <= 1'b0;
          end
        end

        CLOCK_DIVIDER_RELEASE: begin
          if (step_timer == '0) begin
            state <= CLOCK_START;
            step_timer <= 5'(STEP_CYCLES - 1);
            clock_stop <= 1'b0;
          end
        end

        CLOCK_START: begin
          quiet_cycles <= '0;
          if (step_timer == '0) begin
            state <= CLOCK_RUN;
            receive_hold <= 1'b0;
          end
        end

        CLOCK_RUN: begin
          if (quiet) begin
            state <= CLOCK_WAIT;
            changes <= '0;
            clock_present <= 1'b0;
            receive_hold <= 1'b1;
            if (retrain_count != '1) retrain_count <= retrain_count + 8'd1;
          end else if (lost_synchronized || reset_request) begin
            state <= CLOCK_HOLD;
            step_timer <= 5'(HOLD_CYCLES - 1);
            receive_hold <= 1'b1;
            if (lost_synchronized && retrain_count != '1) retrain_count <= retrain_count + 8'd1;
          end
        end

        CLOCK_HOLD: begin
          if (quiet) begin
            state <= CLOCK_WAIT;
            changes <= '0;
            clock_present <= 1'b0;
          end else if (step_timer == '0 && !reset_request && !lost_synchronized) begin
            state <= CLOCK_STOP;
            step_timer <= 5'(STEP_CYCLES - 1);
            clock_stop <= 1'b1;
          end
        end

        default: state <= CLOCK_WAIT;
      endcase
    end
  end

endmodule
