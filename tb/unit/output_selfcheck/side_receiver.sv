// Bit-level check of one side's pins against the LVDS output frame
`timescale 1ns/1ps

module side_receiver #(
  parameter int SIDE = 0,
  parameter int FRAME_SAMPLES = 400,
  parameter real BIT_PERIOD = 1.808449
) (
  input  logic [7:0] data_pins,
  input  logic       clock_pin,
  input  logic       frame_pin,
  input  int         frame_number,
  input  int         late_frame,
  input  int         late_index,
  input  logic       disturbed,
  input  realtime    fs_pin_time,
  input  realtime    fs_event_time
);

  // The frame pair reads 0 then 111 and fifteen 0s, oldest bit first, at the
  // end of a first sample period.
  localparam logic [18:0] FIRST_MARK = 19'b0111000000000000000;

  logic [18:0] frame_history;
  logic [17:0] data_history [8];
  logic [17:0] frame_bits;
  realtime     bit_time [32];
  int          bit_count;
  int          bit_in_sample;
  int          sample_index;
  int          marker_frame;
  logic        locked;
  logic        last_clock_bit;
  realtime     last_edge;

  // results read by the testbench
  int          errors;
  int          samples_checked;
  int          markers;
  int          mapping_checks;
  int          muted_checked;
  int          late_checked;
  int          unlocks;
  realtime     latency_pin_last;
  realtime     latency_pin_min = 1.0e9;
  realtime     latency_pin_max = -1.0e9;
  realtime     latency_event_min = 1.0e9;
  realtime     latency_event_max = -1.0e9;

  initial begin
    frame_history = '0;
    for (int d = 0; d < 8; d++) data_history[d] = '0;
    frame_bits = '0;
    bit_count = 0;
    bit_in_sample = 0;
    sample_index = 0;
    marker_frame = 0;
    locked = 1'b0;
    last_clock_bit = 1'b0;
    last_edge = 0.0;
    errors = 0;
    samples_checked = 0;
    markers = 0;
    mapping_checks = 0;
    muted_checked = 0;
    late_checked = 0;
    unlocks = 0;
  end

  // Word bit 18d + 17 - j is bit j of pair d in arrival order.
  function automatic logic [143:0] assemble();
    logic [143:0] word;
    for (int d = 0; d < 8; d++)
      for (int j = 0; j < 18; j++)
        word[18 * d + 17 - j] = data_history[d][17 - j];
    return word;
  endfunction

  // A few positions typed in from the frame definition: word bit 143 is the
  // first bit of pair 7, bit 126 the last bit of pair 7, bit 17 the first of
  // pair 0, bit 0 the last of pair 0, bit 23 (stream 0, I MSB) the thirteenth
  // of pair 1, bit 12 (stream 0, Q MSB) the sixth of pair 0.
  localparam int MAPPINGS = 6;

  task automatic mapping(input int index, output int word_bit, output int pair, output int position);
    case (index)
      0: begin word_bit = 143; pair = 7; position = 0; end
      1: begin word_bit = 126; pair = 7; position = 17; end
      2: begin word_bit = 17; pair = 0; position = 0; end
      3: begin word_bit = 0; pair = 0; position = 17; end
      4: begin word_bit = 23; pair = 1; position = 12; end
      default: begin word_bit = 12; pair = 0; position = 5; end
    endcase
  endtask

  task automatic report_error(input string what);
    errors = errors + 1;
    if (errors <= 10)
      $display("%t side %0d frame %0d sample %0d: %s", $realtime, SIDE, marker_frame,
               sample_index, what);
  endtask

  task automatic check_sample();
    logic [143:0] word;
    logic [143:0] expected;
    logic [17:0] expected_frame;
    logic muted;

    // A pair written late goes out as zeros with an ordinary frame pattern.
    muted = output_selfcheck_pkg::sample_muted(marker_frame, sample_index);
    expected = muted ? '0 : output_selfcheck_pkg::sample_word_for(SIDE, marker_frame, sample_index);
    expected_frame = muted ? 18'b0 : sample_index == 0 ? 18'b111000000000000000
                                                       : 18'b111111111000000000;
    if (marker_frame == late_frame && sample_index / 2 == late_index / 2) begin
      expected = '0;
      late_checked = late_checked + 1;
    end
    word = assemble();
    samples_checked = samples_checked + 1;
    if (muted) muted_checked = muted_checked + 1;

    if (frame_bits !== expected_frame)
      report_error($sformatf("frame pair %b, expected %b", frame_bits, expected_frame));
    if (word !== expected)
      report_error($sformatf("word %h, expected %h", word, expected));

    // single set bits checked against the typed-in positions
    for (int m = 0; m < MAPPINGS; m++) begin
      int word_bit;
      int pair;
      int position;
      mapping(m, word_bit, pair, position);
      if (!muted && expected == (144'd1 << word_bit)) begin
        mapping_checks = mapping_checks + 1;
        for (int d = 0; d < 8; d++)
          for (int j = 0; j < 18; j++)
            if (data_history[d][17 - j] !== (d == pair && j == position))
              report_error($sformatf("bit %0d not alone at pair %0d position %0d", word_bit,
                                     pair, position));
      end
    end
  endtask

  task automatic record_marker();
    realtime start;
    realtime from_pin;
    realtime from_event;
    start = bit_time[(bit_count - 17) % 32];
    from_pin = start - fs_pin_time;
    from_event = start - fs_event_time;
    markers = markers + 1;
    latency_pin_last = from_pin;
    if (from_pin < latency_pin_min) latency_pin_min = from_pin;
    if (from_pin > latency_pin_max) latency_pin_max = from_pin;
    if (from_event < latency_event_min) latency_event_min = from_event;
    if (from_event > latency_event_max) latency_event_max = from_event;
  endtask

  task automatic take_bit();
    logic clock_bit;
    clock_bit = clock_pin;
    bit_time[bit_count % 32] = last_edge;
    frame_history = {frame_history[17:0], frame_pin};
    frame_bits = {frame_bits[16:0], frame_pin};
    for (int d = 0; d < 8; d++) data_history[d] = {data_history[d][16:0], data_pins[d]};

    if (locked && !disturbed) begin
      if (clock_bit !== !last_clock_bit) report_error("forwarded clock did not toggle");
      if (bit_in_sample == 0 && clock_bit !== 1'b1) report_error("sample does not start on a clock 1");
    end
    last_clock_bit = clock_bit;

    if (disturbed) begin
      locked = 1'b0;
    end else if (!locked) begin
      if (frame_history == FIRST_MARK && bit_count >= 18) begin
        locked = 1'b1;
        sample_index = 0;
        marker_frame = frame_number;
        record_marker();
        check_sample();
        bit_in_sample = 0;
        sample_index = 1;
      end
    end else if (bit_in_sample == 17) begin
      if (sample_index == 0) begin
        marker_frame = frame_number;
        record_marker();
      end
      check_sample();
      bit_in_sample = 0;
      sample_index = sample_index == FRAME_SAMPLES - 1 ? 0 : sample_index + 1;
    end else begin
      bit_in_sample = bit_in_sample + 1;
    end
    bit_count = bit_count + 1;
  endtask

  // Every edge of the forwarded clock starts a bit, taken half a bit later.
  always @(clock_pin) begin
    if ($realtime - last_edge > 4.0 * BIT_PERIOD && locked) begin
      locked = 1'b0;
      if (!disturbed) begin
        unlocks = unlocks + 1;
        report_error("forwarded clock stopped");
      end
    end
    last_edge = $realtime;
    #(BIT_PERIOD / 2.0);
    take_bit();
  end

endmodule
