// DAC-board receiver of one connector: eight data pairs, forwarded clock and frame pair
module lvds_receiver #(
  // Quarter of a forwarded-clock period at 276.48 MHz, so every pin is read
  // in the middle of its bit.
  parameter realtime SAMPLE_DELAY = 0.904ns
) (
  input  logic [7:0]       data_pins,
  input  logic             clock_pin,
  input  logic             frame_pin,

  output logic             locked,
  output int               periods,
  output logic [7:0][17:0] data_word,
  output logic [17:0]      frame_word,
  output logic [17:0]      clock_word,
  output int               misframes,
  output int               early_ones,
  output realtime          period_start
);

  logic [7:0][17:0] data_shift;
  logic [17:0] frame_shift;
  logic [17:0] clock_shift;
  logic previous_frame;
  int bit_index;
  realtime shift_start;

  initial begin
    locked = 1'b0;
    periods = 0;
    misframes = 0;
    early_ones = 0;
    previous_frame = 1'b0;
    bit_index = 0;
    data_word = '0;
    frame_word = '0;
    clock_word = '0;
    period_start = 0.0;
    shift_start = 0.0;
  end

  // Every forwarded-clock edge starts a bit, and the clock level read in the
  // middle of the bit is that bit of the clock pattern.
  always @(clock_pin) begin
    logic [7:0] data_bits;
    logic frame_bit;
    logic clock_bit;

    #(SAMPLE_DELAY);
    data_bits = data_pins;
    frame_bit = frame_pin;
    clock_bit = clock_pin;

    // frame alignment
    if (frame_bit && !previous_frame) begin
      if (locked && bit_index != 0) misframes++;
      locked = 1'b1;
      bit_index = 0;
    end else if (!locked && (frame_bit || data_bits != 0)) begin
      early_ones++;
    end
    previous_frame = frame_bit;

    // shift in, first bit ends up as bit 17
    if (locked) begin
      if (bit_index == 0) shift_start = $realtime - SAMPLE_DELAY;
      for (int d = 0; d < 8; d++) data_shift[d] = {data_shift[d][16:0], data_bits[d]};
      frame_shift = {frame_shift[16:0], frame_bit};
      clock_shift = {clock_shift[16:0], clock_bit};
      bit_index++;
      if (bit_index == 18) begin
        data_word = data_shift;
        frame_word = frame_shift;
        clock_word = clock_shift;
        period_start = shift_start;
        bit_index = 0;
        periods++;
      end
    end
  end

endmodule
