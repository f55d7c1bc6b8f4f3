// Test content shared by the stub frame timing and the pin checkers
package output_selfcheck_pkg;

  localparam int FRAME_SAMPLES = 400;
  localparam real REF_PERIOD = 1000.0 / 30.72;
  localparam real BIT_PERIOD = REF_PERIOD / 18.0;

  // Walking one, walking zero, then a mix of side, frame and sample
  function automatic logic [143:0] sample_word_for(input int side, input int frame, input int index);
    logic [143:0] word;
    if (index < 144) return 144'd1 << index;
    if (index < 288) return ~(144'd1 << (index - 144));
    for (int t = 0; t < 6; t++) begin
      word[24 * t + 12 +: 12] = 12'((index * 97 + t * 401 + side * 1777 + frame * 29) % 4096);
      word[24 * t +: 12] = 12'(((index * 53) ^ ((t * 7 + side * 3 + frame) * 311)) % 4096);
    end
    return word;
  endfunction

  // every fourth frame has a muted stretch of 40 samples
  function automatic logic sample_muted(input int frame, input int index);
    return frame % 4 == 2 && index >= 300 && index < 340;
  endfunction

endpackage
