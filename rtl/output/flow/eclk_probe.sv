// Edge-clock reach probe for the DAC PLL
module eclk_probe #(
  parameter bit BRIDGE = 1'b1,
  parameter bit SECOND_PLL = 1'b0
) (
  input  logic       clk_ref,
  input  logic       frame_sync,
  output logic [3:0] left_data,
  output logic [3:0] right_data,
  output logic       left_clk_div,
  output logic       right_clk_div
);

  logic clk_dp;
  logic eclk_source;
  logic locked;

  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "92.16", FREQUENCY_PIN_CLKOS = "276.48" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
  ) dac_pll (
    .CLKI(clk_ref), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_dp), .CLKOS(eclk_source), .CLKOS2(), .CLKOS3(), .LOCK(locked), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // start-up on clk_dp
  logic [2:0] lock_sync;
  logic [1:0] sync_in;
  logic [7:0] count;
  logic start;

  always_ff @(posedge clk_dp or negedge locked) begin
    if (!locked) begin
      lock_sync <= '0;
      sync_in <= '0;
      count <= '0;
      start <= 1'b0;
    end else begin
      lock_sync <= {lock_sync[1:0], 1'b1};
      sync_in <= {sync_in[0], frame_sync};
      if (lock_sync[2] && sync_in == 2'b01) count <= 8'd1;
      else if (count != 0 && count != 8'd255) count <= count + 8'd1;
      if (count == 8'd64) start <= 1'b1;
    end
  end

  // right-side clock source
  logic right_source;

  if (SECOND_PLL) begin : g_right_pll
    (* FREQUENCY_PIN_CLKI = "92.16", FREQUENCY_PIN_CLKOP = "92.16", FREQUENCY_PIN_CLKOS = "276.48" *)
    EHXPLLL #(
      .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(3), .CLKFB_DIV(3), .FEEDBK_PATH("INT_OP"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
    ) right_pll (
      .CLKI(clk_dp), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
      .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(), .CLKOS(right_source), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(),
      .REFCLK(), .CLKINTFB()
    );
  end else if (BRIDGE) begin : g_bridge
    ECLKBRIDGECS bridge (.CLK0(eclk_source), .CLK1(), .SEL(1'b0), .ECSOUT(right_source));
  end else begin : g_direct
    assign right_source = eclk_source;
  end

  // both sides
  probe_side left (
    .clk_dp, .start, .eclk_source(eclk_source), .data(left_data), .clk_div_copy(left_clk_div)
  );

  probe_side right (
    .clk_dp, .start, .eclk_source(right_source), .data(right_data), .clk_div_copy(right_clk_div)
  );

endmodule

module probe_side (
  input  logic       clk_dp,
  input  logic       start,
  input  logic       eclk_source,
  output logic [3:0] data,
  output logic       clk_div_copy
);

  logic eclk;
  logic clk_out;
  logic stop;
  logic divider_reset;

  always_ff @(posedge clk_dp) begin
    stop <= !start;
    divider_reset <= !start;
  end

  ECLKSYNCB eclk_sync (.ECLKI(eclk_source), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_out));

  logic [15:0] pattern;
  always_ff @(posedge clk_out) pattern <= pattern + 16'd1;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    ODDRX2F gear (
      .SCLK(clk_out), .ECLK(eclk), .RST(1'b0),
      .D0(pattern[4*pair]), .D1(pattern[4*pair+1]), .D2(pattern[4*pair+2]), .D3(pattern[4*pair+3]),
      .Q(data[pair])
    );
  end

  ODDRX1F divided_copy (.SCLK(clk_out), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(clk_div_copy));

endmodule
