// Eighth-circle twiddle multiplier ahead of IFFT stage 2
module ifft_eighth_multiplier #(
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

  localparam logic signed [17:0] ONE = 18'sd65536;
  localparam logic signed [17:0] ROOT_HALF = 18'sd46341;

  // R(v, 16) is floor(v / 2^16) plus bit 15, given bits 35 up to 15 of v
  function automatic logic signed [17:0] round_product(input logic signed [20:0] upper);
    logic signed [20:0] rounded;
    rounded = $signed({upper[20], upper[20:1]}) + $signed(21'(upper[0]));
    if (rounded[20:17] != {4{rounded[17]}}) return rounded[20] ? 18'sh20000 : 18'sh1ffff;
    return rounded[17:0];
  endfunction

  logic [2:0] position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) position <= '0;
    else if (in_first) position <= '0;
    else position <= position + 3'd1;
  end

  ifft_tag_delay #(.DELAY(4), .WIDTH(TAG_WIDTH)) u_tag_delay (
    .clk, .rst,
    .in_first,
    .in_tag,
    .out_first,
    .out_tag
  );

  // Point k = 1 of block q takes 1, j, (1 + j)/sqrt(2) or (-1 + j)/sqrt(2)
  // for q = 0 to 3, and point k = 0 takes 1. Products are 2^16 times the
  // result. For j the parts swap and the real one is negated, and for
  // (-1 + j)/sqrt(2) both constants are negated so that each part needs one
  // adder only. Factors and constants are registered ahead of the DSPs.
  logic [1:0] mode, factor_mode, product_mode;
  logic signed [17:0] first_factor, second_factor, first_constant, second_constant;
  logic signed [35:0] first_product, second_product;

  assign mode = position[0] ? position[2:1] : 2'd0;

  always_ff @(posedge clk) begin
    factor_mode <= mode;
    first_factor <= mode == 2'd1 ? in_im : in_re;
    second_factor <= mode == 2'd1 ? in_re : in_im;
    case (mode)
      2'd0: begin
        first_constant <= ONE;
        second_constant <= ONE;
      end
      2'd1: begin
        first_constant <= -ONE;
        second_constant <= ONE;
      end
      2'd2: begin
        first_constant <= ROOT_HALF;
        second_constant <= ROOT_HALF;
      end
      default: begin
        first_constant <= -ROOT_HALF;
        second_constant <= -ROOT_HALF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    first_product <= first_factor * first_constant;
    second_product <= second_factor * second_constant;
    product_mode <= factor_mode;
  end

  // sums, one adder each
  logic signed [35:0] sum_re, sum_im, second_term, first_term;
  logic [29:0] unused_low;
  logic carry_re, carry_im;

  always_comb begin
    second_term = product_mode == 2'd2 ? ~second_product :
                  product_mode == 2'd3 ? second_product : '0;
    first_term = product_mode == 2'd2 ? first_product :
                 product_mode == 2'd3 ? ~first_product : '0;
    carry_re = product_mode == 2'd2;
    carry_im = product_mode == 2'd3;
  end

  always_ff @(posedge clk) begin
    sum_re <= first_product + second_term + $signed({35'd0, carry_re});
    sum_im <= second_product + first_term + $signed({35'd0, carry_im});
  end

  always_ff @(posedge clk) begin
    out_re <= round_product(sum_re[35:15]);
    out_im <= round_product(sum_im[35:15]);
  end

  // the low bits only carry into the rounding
  assign unused_low = {sum_re[14:0], sum_im[14:0]};

endmodule
