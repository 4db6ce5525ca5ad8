// The three PLLs from the 25 MHz reference
module pll_set #(
  // mem_sdclk phase in VCO periods (90 degrees of mem_clk) and eighths of one
  parameter int SDCLK_COARSE = 1,
  parameter int SDCLK_FINE   = 2
) (
  input  logic clk_ref_25,
  output logic mem_clk,
  output logic mem_sdclk,
  output logic mem_locked,
  output logic core_clk,
  output logic core_locked,
  output logic eth_clk,
  output logic eth_txc_clk,
  output logic eth_locked
);

  // mem: 25 / 3 * 16 = 133.33 MHz, VCO 533.3 MHz so that phase steps are 11.25 degrees
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2 + SDCLK_COARSE), .CLKOS_FPHASE(SDCLK_FINE)
  ) mem_pll (
    .CLKI(clk_ref_25), .CLKFB(mem_clk), .CLKOP(mem_clk), .CLKOS(mem_sdclk), .CLKOS2(), .CLKOS3(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(mem_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // core: 25 / 5 * 11 = 55 MHz, VCO 605 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(11), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(11), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(clk_ref_25), .CLKFB(core_clk), .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // eth: 25 * 5 = 125 MHz, VCO 625 MHz, CLKOS 90 degrees for TXC
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
  ) eth_pll (
    .CLKI(clk_ref_25), .CLKFB(eth_clk), .CLKOP(eth_clk), .CLKOS(eth_txc_clk), .CLKOS2(), .CLKOS3(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(eth_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

endmodule
