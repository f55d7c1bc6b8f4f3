// Variable-size IFFT engine of a cluster, 512 to 2,048 points.
// It is a radix-2^2 single-path delay-feedback pipeline of eleven stages,
// decimation in time, that takes bit-reversed points and gives natural-order
// samples at one per cycle without ever stalling. Every stage and multiplier
// keeps its own position counter, restarted by a first-point mark that
// travels down the pipeline with the symbol's size, scaling and stream, so
// symbols of any size follow each other with no gap and the same latency.
module ifft_engine
  import dursey_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic in_first,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  input  logic [1:0] in_size,
  input  logic [10:0] in_scale,
  input  logic [1:0] in_stream,

  output logic out_valid,
  output logic out_first,
  output logic [17:0] out_re,
  output logic [17:0] out_im,
  output logic [1:0] out_size,
  output logic [1:0] out_stream
);

  // Tag of a symbol: stream in bits 14:13, stage_scale in 12:2, size in 1:0
  localparam int TAG_WIDTH = 15;

  // Units in pipeline order, numbered from 0: the input register, stage 1,
  // the eighth-circle multiplier, stages 2 and 3, then a general multiplier
  // and the two stages of each pair from (4, 5) to (10, 11).
  localparam int LAST = 16;

  // Input register, eleven stages of span plus two pipeline registers each,
  // four cycles for the eighth-circle multiplier and seven for each of the
  // four general ones.
  localparam int LATENCY = 1 + (2 ** 11 - 1) + 11 * 2 + 4 + 4 * 7;

  if (LATENCY != IFFT_LATENCY) begin : g_latency_check
    $error("ifft_engine: IFFT_LATENCY differs from the engine latency");
  end

  logic first [LAST+1];
  logic [TAG_WIDTH-1:0] tag [LAST+1];
  logic signed [17:0] data_re [LAST+1];
  logic signed [17:0] data_im [LAST+1];

  // input register
  assign first[0] = in_valid && in_first;
  assign tag[0] = {in_stream, in_scale, in_size};

  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
  end

  // stage 1 and the eighth-circle multiplier
  ifft_stage #(.STAGE(1), .TAG_WIDTH(TAG_WIDTH)) u_stage_1 (
    .clk, .rst,
    .in_first(first[0]), .in_tag(tag[0]), .in_re(data_re[0]), .in_im(data_im[0]),
    .out_first(first[1]), .out_tag(tag[1]), .out_re(data_re[1]), .out_im(data_im[1])
  );

  ifft_eighth_multiplier #(.TAG_WIDTH(TAG_WIDTH)) u_multiplier_2 (
    .clk, .rst,
    .in_first(first[1]), .in_tag(tag[1]), .in_re(data_re[1]), .in_im(data_im[1]),
    .out_first(first[2]), .out_tag(tag[2]), .out_re(data_re[2]), .out_im(data_im[2])
  );

  // stage pairs
  for (genvar pair = 0; pair < 5; pair++) begin : g_pair
    localparam int STAGE = 2 * pair + 2;
    localparam int UNIT = 3 * pair + 2;

    if (pair > 0) begin : g_multiplier
      ifft_twiddle_multiplier #(.STAGE(STAGE), .TAG_WIDTH(TAG_WIDTH)) u_multiplier (
        .clk, .rst,
        .in_first(first[UNIT-1]), .in_tag(tag[UNIT-1]),
        .in_re(data_re[UNIT-1]), .in_im(data_im[UNIT-1]),
        .out_first(first[UNIT]), .out_tag(tag[UNIT]),
        .out_re(data_re[UNIT]), .out_im(data_im[UNIT])
      );
    end

    ifft_stage #(.STAGE(STAGE), .TAG_WIDTH(TAG_WIDTH)) u_stage_even (
      .clk, .rst,
      .in_first(first[UNIT]), .in_tag(tag[UNIT]),
      .in_re(data_re[UNIT]), .in_im(data_im[UNIT]),
      .out_first(first[UNIT+1]), .out_tag(tag[UNIT+1]),
      .out_re(data_re[UNIT+1]), .out_im(data_im[UNIT+1])
    );

    ifft_stage #(.STAGE(STAGE + 1), .TAG_WIDTH(TAG_WIDTH)) u_stage_odd (
      .clk, .rst,
      .in_first(first[UNIT+1]), .in_tag(tag[UNIT+1]),
      .in_re(data_re[UNIT+1]), .in_im(data_im[UNIT+1]),
      .out_first(first[UNIT+2]), .out_tag(tag[UNIT+2]),
      .out_re(data_re[UNIT+2]), .out_im(data_im[UNIT+2])
    );
  end

  // output marks
  logic [10:0] unused_position, unused_position_next;
  logic [10:0] unused_scale;

  ifft_position #(.WIDTH(TAG_WIDTH)) u_output_position (
    .clk, .rst,
    .first_next(first[LAST]),
    .tag_next(tag[LAST]),
    .position(unused_position),
    .position_next(unused_position_next),
    .active(out_valid),
    .tag({out_stream, unused_scale, out_size})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_first <= 1'b0;
    else out_first <= first[LAST];
  end

  assign out_re = data_re[LAST];
  assign out_im = data_im[LAST];

endmodule
