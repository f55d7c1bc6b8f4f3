// DAC PLL: 30.72 MHz reference to clk_dp and the 276.48 MHz edge-clock source
module pll_dac (
  input  logic clk_ref,
  input  logic pll_reset,
  output logic clk_dp,
  output logic eclk_source,
  output logic locked
);

  logic feedback;
  logic unused_clkos2;
  logic unused_clkos3;
  logic unused_intlock;
  logic unused_refclk;

  // CLKOS edges coincide with every CLKOP edge, which the output gearing relies on
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("ENABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .PLL_LOCK_MODE(0)
  ) pll (
    .CLKI(clk_ref),
    .CLKFB(feedback),
    .RST(pll_reset),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_dp),
    .CLKOS(eclk_source),
    .CLKOS2(unused_clkos2),
    .CLKOS3(unused_clkos3),
    .LOCK(locked),
    .INTLOCK(unused_intlock),
    .REFCLK(unused_refclk),
    .CLKINTFB(feedback)
  );

endmodule
