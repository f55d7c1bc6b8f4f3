// General twiddle multiplier ahead of IFFT stages 4, 6, 8 and 10
module ifft_twiddle_multiplier #(
  parameter int STAGE = 4,
  parameter int TAG_WIDTH = 15
) (
  input  logic clk,
  input  logic rst,
  input  logic in_first,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic out_first,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // Blocks of M = 2^BLOCK_BITS points, combined four at a time on a circle
  // of 4M points. The EBR table ahead of stage 10 holds the first quadrant,
  // and the smaller tables in logic hold the first octant.
  localparam int BLOCK_BITS = STAGE - 1;
  localparam bit FOLD = STAGE != 10;
  localparam int ADDRESS_BITS = FOLD ? BLOCK_BITS - 1 : BLOCK_BITS;
  localparam logic [16:0] DIAGONAL = 17'd46341;

  // R(v, 16) is floor(v / 2^16) plus bit 15, given bits 35 up to 15 of v
  function automatic logic signed [17:0] round_product(input logic signed [20:0] upper);
    logic signed [20:0] rounded;
    rounded = $signed({upper[20], upper[20:1]}) + $signed(21'(upper[0]));
    if (rounded[20:17] != {4{rounded[17]}}) return rounded[20] ? 18'sh20000 : 18'sh1ffff;
    return rounded[17:0];
  endfunction

  // point position, only as wide as the exponent needs
  logic [BLOCK_BITS+1:0] position, position_next;

  assign position_next = in_first ? '0 : position + 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) position <= '0;
    else position <= position_next;
  end

  ifft_tag_delay #(.DELAY(7), .WIDTH(TAG_WIDTH)) u_tag_delay (
    .clk, .rst,
    .in_first,
    .in_tag,
    .out_first,
    .out_tag
  );

  // Exponent e(q) k with e = 0, 2, 1, 3, formed a cycle ahead of its point
  // and folded into the table address in the next cycle.
  logic [BLOCK_BITS-1:0] point;
  logic [1:0] block;
  logic [BLOCK_BITS+1:0] exponent;
  logic [BLOCK_BITS-1:0] angle;
  logic [ADDRESS_BITS-1:0] address;
  logic [1:0] quadrant_1, quadrant_2, quadrant_3;
  logic mirrored, diagonal;

  assign point = position_next[BLOCK_BITS-1:0];
  assign block = position_next[BLOCK_BITS+1:BLOCK_BITS];

  always_ff @(posedge clk) begin
    case (block)
      2'd0: exponent <= '0;
      2'd1: exponent <= {1'b0, point, 1'b0};
      2'd2: exponent <= {2'b00, point};
      default: exponent <= {1'b0, point, 1'b0} + {2'b00, point};
    endcase
  end

  assign angle = exponent[BLOCK_BITS-1:0];

  always_ff @(posedge clk) begin
    quadrant_1 <= exponent[BLOCK_BITS+1:BLOCK_BITS];
    quadrant_2 <= quadrant_1;
    quadrant_3 <= quadrant_2;
  end

  if (FOLD) begin : g_fold
    // second octant from the first, cos(90 - a) = sin(a)
    logic [ADDRESS_BITS-1:0] reflected;
    logic [1:0] mirrored_pipe, diagonal_pipe;

    assign reflected = -angle[ADDRESS_BITS-1:0];

    always_ff @(posedge clk) begin
      address <= angle[BLOCK_BITS-1] ? reflected : angle[ADDRESS_BITS-1:0];
      mirrored_pipe <= {mirrored_pipe[0], angle[BLOCK_BITS-1]};
      diagonal_pipe <= {diagonal_pipe[0], angle == {1'b1, {ADDRESS_BITS{1'b0}}}};
    end

    assign mirrored = mirrored_pipe[1];
    assign diagonal = diagonal_pipe[1];
  end else begin : g_quadrant
    always_ff @(posedge clk) address <= angle;

    assign mirrored = 1'b0;
    assign diagonal = 1'b0;
  end

  // twiddle table
  logic [16:0] cosine, sine;

  if (STAGE == 4) begin : g_table_32
    ifft_twiddle_32 u_table (.clk, .address, .cosine, .sine);
  end else if (STAGE == 6) begin : g_table_128
    ifft_twiddle_128 u_table (.clk, .address, .cosine, .sine);
  end else if (STAGE == 8) begin : g_table_512
    ifft_twiddle_512 u_table (.clk, .address, .cosine, .sine);
  end else begin : g_table_2048
    ifft_twiddle_2048 u_table (.clk, .address, .cosine, .sine);
  end

  // Rotate into the quadrant. Quadrants 1 and 3 swap the parts, and the
  // mirrored octant swaps them back.
  logic [16:0] first_part, second_part;
  logic swap;
  logic signed [17:0] twiddle_re, twiddle_im;

  assign swap = mirrored ^ quadrant_2[0];

  always_ff @(posedge clk) begin
    if (diagonal) begin
      first_part <= DIAGONAL;
      second_part <= DIAGONAL;
    end else begin
      first_part <= swap ? sine : cosine;
      second_part <= swap ? cosine : sine;
    end
    twiddle_re <= quadrant_3[0] ^ quadrant_3[1] ? -{1'b0, first_part} : {1'b0, first_part};
    twiddle_im <= quadrant_3[1] ? -{1'b0, second_part} : {1'b0, second_part};
  end

  // data waits for the twiddle
  logic signed [17:0] data_re [4];
  logic signed [17:0] data_im [4];

  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    for (int step = 1; step < 4; step++) begin
      data_re[step] <= data_re[step-1];
      data_im[step] <= data_im[step-1];
    end
  end

  // complex multiply
  logic signed [35:0] re_by_re, im_by_im, re_by_im, im_by_re;
  logic signed [35:0] product_re, product_im;
  logic [29:0] unused_low;

  always_ff @(posedge clk) begin
    re_by_re <= data_re[3] * twiddle_re;
    im_by_im <= data_im[3] * twiddle_im;
    re_by_im <= data_re[3] * twiddle_im;
    im_by_re <= data_im[3] * twiddle_re;
    product_re <= re_by_re - im_by_im;
    product_im <= re_by_im + im_by_re;
    out_re <= round_product(product_re[35:15]);
    out_im <= round_product(product_im[35:15]);
  end

  // the low bits only carry into the rounding
  assign unused_low = {product_re[14:0], product_im[14:0]};

endmodule
