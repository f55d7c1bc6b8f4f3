// Nine-cycle gearing of a sample pair onto eight data pairs, the frame pair
// and the forwarded clock
module output_gearbox (
  input  logic         clk_out,
  input  logic         rst_out,
  input  logic         eclk,
  input  logic         gear_reset,
  input  logic         load,
  input  logic         load_data,
  input  logic         load_frame,
  input  logic         load_first_a,
  input  logic         load_first_b,
  input  logic [143:0] pair_word_a,
  input  logic [143:0] pair_word_b,
  output logic [7:0]   data_pins,
  output logic         clock_pin,
  output logic         frame_pin
);

  // Sequence bit i is the i-th bit on the wire. Pair d carries word bits
  // 18d + 17 down to 18d of the first sample, then the same of the second.
  function automatic logic [35:0] pair_sequence(input logic [143:0] word_a,
                                                input logic [143:0] word_b,
                                                input int pair);
    logic [35:0] sequence_bits;
    for (int i = 0; i < 18; i++) begin
      sequence_bits[i] = word_a[18 * pair + 17 - i];
      sequence_bits[18 + i] = word_b[18 * pair + 17 - i];
    end
    return sequence_bits;
  endfunction

  function automatic logic [17:0] frame_pattern(input logic first);
    return first ? 18'b000000000000000111 : 18'b000000000111111111;
  endfunction

  // Shift registers. Bits 3:0 feed the gearing cells, which take them on the
  // next clk_out edge, and each load is shifted out four bits at a time over
  // nine cycles. They are reset because they drive the pins after a restart.
  logic [35:0] data_shift [8];
  logic [35:0] frame_shift;

  always_ff @(posedge clk_out or posedge rst_out) begin
    if (rst_out) begin
      for (int d = 0; d < 8; d++) data_shift[d] <= '0;
      frame_shift <= '0;
    end else if (load) begin
      for (int d = 0; d < 8; d++)
        data_shift[d] <= load_data ? pair_sequence(pair_word_a, pair_word_b, d) : '0;
      frame_shift <= load_frame ? {frame_pattern(load_first_b), frame_pattern(load_first_a)} : '0;
    end else begin
      for (int d = 0; d < 8; d++) data_shift[d] <= data_shift[d] >> 4;
      frame_shift <= frame_shift >> 4;
    end
  end

  // gearing cells
  for (genvar d = 0; d < 8; d++) begin : g_data
    ODDRX2F data_gear (
      .SCLK(clk_out),
      .ECLK(eclk),
      .RST(gear_reset),
      .D0(data_shift[d][0]),
      .D1(data_shift[d][1]),
      .D2(data_shift[d][2]),
      .D3(data_shift[d][3]),
      .Q(data_pins[d])
    );
  end

  ODDRX2F frame_gear (
    .SCLK(clk_out),
    .ECLK(eclk),
    .RST(gear_reset),
    .D0(frame_shift[0]),
    .D1(frame_shift[1]),
    .D2(frame_shift[2]),
    .D3(frame_shift[3]),
    .Q(frame_pin)
  );

  ODDRX2F clock_gear (
    .SCLK(clk_out),
    .ECLK(eclk),
    .RST(gear_reset),
    .D0(1'b1),
    .D1(1'b0),
    .D2(1'b1),
    .D3(1'b0),
    .Q(clock_pin)
  );

endmodule
