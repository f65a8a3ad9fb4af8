`timescale 1ns/1ps

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output logic CLKOP = 1'b0,
  output logic CLKOS = 1'b0,
  output logic CLKOS2 = 1'b0,
  output logic CLKOS3 = 1'b0,
  output logic LOCK = 1'b0,
  output logic INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam int LOCK_CYCLES = 64;

  localparam int FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? CLKOP_DIV :
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;

  real reference_period = 0.0;
  real vco_period = 0.0;
  real lock_time = 0.0;
  real first_edge = 0.0;
  int edges = 0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  initial
    if (FEEDBACK_DIV == 0)
      $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);

  // lock after LOCK_CYCLES reference cycles, from the measured reference period
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      edges = 0;
      LOCK = 1'b0;
    end else if (!LOCK) begin
      if (edges == 0)
        first_edge = $realtime;
      edges = edges + 1;
      if (edges == LOCK_CYCLES + 1) begin
        reference_period = ($realtime - first_edge) / LOCK_CYCLES;
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        if (vco_period < 1.25 || vco_period > 2.5)
          $fatal(1, "EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz", 1000.0 / vco_period);
        if (reference_period * CLKI_DIV > 320.0)
          $fatal(1, "EHXPLLL %m: phase detector below 3.125 MHz");
        lock_time = $realtime;
        LOCK = 1'b1;
      end
    end

  // each output counts edges from the lock time, so rounding to the time precision never accumulates
  task automatic run_output(input int divider, input int coarse_phase, input int fine_phase, input int which);
    real half_period;
    real start;
    real offset;
    real wait_time;
    longint count;
    begin
      half_period = vco_period * divider / 2.0;
      offset = (coarse_phase - (divider - 1)) + fine_phase / 8.0;
      while (offset < 0.0)
        offset = offset + divider;
      start = lock_time + offset * vco_period;
      count = 0;
      while (LOCK) begin
        wait_time = start + count * half_period - $realtime;
        if (wait_time < 0.0)
          wait_time = 0.0;
        #(wait_time);
        if (!LOCK)
          break;
        case (which)
          0: CLKOP = (count % 2) == 0;
          1: CLKOS = (count % 2) == 0;
          2: CLKOS2 = (count % 2) == 0;
          default: CLKOS3 = (count % 2) == 0;
        endcase
        count = count + 1;
      end
      case (which)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") forever begin
    wait (LOCK);
    run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  end

  initial if (CLKOS_ENABLE == "ENABLED") forever begin
    wait (LOCK);
    run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  end

  initial if (CLKOS2_ENABLE == "ENABLED") forever begin
    wait (LOCK);
    run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  end

  initial if (CLKOS3_ENABLE == "ENABLED") forever begin
    wait (LOCK);
    run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
  end

endmodule
