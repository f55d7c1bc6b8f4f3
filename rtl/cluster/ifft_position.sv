// Point position within the current symbol at one point of the IFFT pipeline
module ifft_position #(
  parameter int WIDTH = 15
) (
  input  logic clk,
  input  logic rst,
  input  logic first_next,
  input  logic [WIDTH-1:0] tag_next,
  output logic [10:0] position,
  output logic [10:0] position_next,
  output logic active,
  output logic [WIDTH-1:0] tag
);

  logic last;

  // size code in tag bits 1:0
  assign last = tag[1:0] == 2'd0 ? &position[8:0] :
                tag[1:0] == 2'd1 ? &position[9:0] : &position;

  assign position_next = first_next ? '0 : position + 11'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position <= '0;
      active <= 1'b0;
      tag <= '0;
    end else begin
      position <= position_next;
      if (first_next) begin
        active <= 1'b1;
        tag <= tag_next;
      end else if (last) begin
        active <= 1'b0;
      end
    end
  end

endmodule
