// Place-and-route harness for both LVDS sides, with no LUT of its own
module output_harness (
  input  logic       clk_ref,
  input  logic [1:0] reset_pin,
  input  logic [1:0] sample_ce_pin,
  input  logic [1:0] frame_first_pin,
  input  logic [1:0] mute_pin,
  input  logic [1:0] fs_event_pin,
  input  logic [1:0] word_serial,
  output logic [7:0] left_data,
  output logic       left_clock,
  output logic       left_frame,
  output logic [7:0] right_data,
  output logic       right_clock,
  output logic       right_frame,
  output logic [6:0] left_status,
  output logic [6:0] right_status
);

  // DAC PLL
  logic clk_dp;
  logic eclk_pll;
  logic locked;

  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "92.16", FREQUENCY_PIN_CLKOS = "276.48" *)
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
    .CLKOS_FPHASE(0)
  ) dac_pll (
    .CLKI(clk_ref),
    .CLKFB(1'b0),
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
    .CLKOP(clk_dp),
    .CLKOS(eclk_pll),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // Each side has its own controls, from pins in its own bank, so the
  // harness pulls neither side's logic across the die.
  logic [7:0] data_pins [2];
  logic [1:0] clock_pins;
  logic [1:0] frame_pins;
  logic [6:0] status [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [1:0] reset_pipe;
    logic rst_dp;
    logic sample_ce;
    logic frame_first;
    logic mute;
    logic fs_event;
    logic [143:0] word;
    logic [6:0] events;

    always_ff @(posedge clk_dp or negedge locked) begin
      if (!locked) reset_pipe <= 2'b11;
      else reset_pipe <= {reset_pipe[0], reset_pin[side]};
    end

    assign rst_dp = reset_pipe[1];

    always_ff @(posedge clk_dp) begin
      sample_ce <= sample_ce_pin[side];
      frame_first <= frame_first_pin[side];
      mute <= mute_pin[side];
      fs_event <= fs_event_pin[side];
      word <= {word[142:0], word_serial[side]};
      status[side] <= events;
    end

    lvds_side #(
      .SIDE(side)
    ) output_side (
      .clk_dp,
      .rst_dp,
      .eclk_pll,
      .sample_ce,
      .sample_word(word),
      .frame_first,
      .mute,
      .fs_event,
      .ready(events[0]),
      .restart(events[1]),
      .slip(events[2]),
      .misaligned(events[3]),
      .underrun(events[4]),
      .realign(events[5]),
      .frame_mismatch(events[6]),
      .data_pins(data_pins[side]),
      .clock_pin(clock_pins[side]),
      .frame_pin(frame_pins[side])
    );
  end

  assign left_data = data_pins[0];
  assign right_data = data_pins[1];
  assign left_clock = clock_pins[0];
  assign right_clock = clock_pins[1];
  assign left_frame = frame_pins[0];
  assign right_frame = frame_pins[1];
  assign left_status = status[0];
  assign right_status = status[1];

endmodule
