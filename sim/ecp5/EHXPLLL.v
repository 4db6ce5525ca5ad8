// Simulation model: PLL with CLKOP feedback, outputs from the measured CLKI period
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter integer CLKI_DIV = 1, parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8, parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8, parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED", parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0, parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0, parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0, parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0, parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP", parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0, parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0, parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB", parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD", parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200, parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED", parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED", parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED", parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, input CLKFB, input PHASESEL1, input PHASESEL0, input PHASEDIR,
  input PHASESTEP, input PHASELOADREG, input STDBY, input PLLWAKESYNC, input RST,
  input ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
  output reg CLKOP, output reg CLKOS, output reg CLKOS2, output reg CLKOS3,
  output reg LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
  real period_in = 0.0;
  real last_edge = -1.0;
  integer edges = 0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
  end

  always @(posedge CLKI) begin
    if (last_edge >= 0.0) period_in = $realtime - last_edge;
    last_edge = $realtime;
    if (RST) begin
      edges = 0;
      LOCK <= 1'b0;
    end else begin
      edges = edges + 1;
      if (edges == 16) LOCK <= 1'b1;
    end
  end

  // VCO period with feedback through CLKOP
  function real vco_period;
    input dummy;
    vco_period = period_in * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  // phase of an output in VCO periods: coarse steps beyond DIV/2, fine steps of 1/8
  function real phase_delay;
    input integer div, cphase, fphase;
    phase_delay = vco_period(0) * ((cphase - div / 2) + fphase / 8.0);
  endfunction

  initial begin
    wait (LOCK);
    forever begin
      CLKOP = 1; #(vco_period(0) * CLKOP_DIV / 2.0);
      CLKOP = 0; #(vco_period(0) * CLKOP_DIV / 2.0);
    end
  end

  initial begin
    wait (LOCK);
    if (CLKOS_ENABLE == "ENABLED") begin
      #(phase_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
      forever begin
        CLKOS = 1; #(vco_period(0) * CLKOS_DIV / 2.0);
        CLKOS = 0; #(vco_period(0) * CLKOS_DIV / 2.0);
      end
    end
  end

  initial begin
    wait (LOCK);
    if (CLKOS2_ENABLE == "ENABLED") begin
      #(phase_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      forever begin
        CLKOS2 = 1; #(vco_period(0) * CLKOS2_DIV / 2.0);
        CLKOS2 = 0; #(vco_period(0) * CLKOS2_DIV / 2.0);
      end
    end
  end

  initial begin
    wait (LOCK);
    if (CLKOS3_ENABLE == "ENABLED") begin
      #(phase_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      forever begin
        CLKOS3 = 1; #(vco_period(0) * CLKOS3_DIV / 2.0);
        CLKOS3 = 0; #(vco_period(0) * CLKOS3_DIV / 2.0);
      end
    end
  end
endmodule
