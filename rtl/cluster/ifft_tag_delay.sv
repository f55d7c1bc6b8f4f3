// Symbol tag delay for the IFFT control chain
module ifft_tag_delay #(
  parameter int DELAY = 1,
  parameter int WIDTH = 15
) (
  input  logic clk,
  input  logic rst,
  input  logic in_first,
  input  logic [WIDTH-1:0] in_tag,
  output logic out_first,
  output logic [WIDTH-1:0] out_tag
);

  // A symbol is at least 512 points long, so its first-point marks are at
  // least 512 cycles apart. Every segment is at most 512 cycles long and
  // therefore holds at most one pending mark, which a down counter can time.
  localparam int SEGMENTS = (DELAY + 511) / 512;
  localparam int SHIFT_MAX = 16;

  logic first_chain [SEGMENTS+1];
  logic [WIDTH-1:0] tag_chain [SEGMENTS+1];

  assign first_chain[0] = in_first;
  assign tag_chain[0] = in_tag;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LENGTH = segment < SEGMENTS - 1 ? 512 : DELAY - 512 * (SEGMENTS - 1);

    logic [WIDTH-1:0] held;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) held <= '0;
      else if (first_chain[segment]) held <= tag_chain[segment];
    end

    assign tag_chain[segment+1] = held;

    if (LENGTH <= SHIFT_MAX) begin : g_shift
      logic [LENGTH-1:0] marks;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) marks <= '0;
        else marks <= LENGTH'({marks, first_chain[segment]});
      end

      assign first_chain[segment+1] = marks[LENGTH-1];
    end else begin : g_count
      logic busy;
      logic [8:0] count;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          busy <= 1'b0;
          count <= '0;
        end else if (first_chain[segment]) begin
          busy <= 1'b1;
          count <= 9'(LENGTH - 1);
        end else if (busy) begin
          count <= count - 9'd1;
          if (count == '0) busy <= 1'b0;
        end
      end

      assign first_chain[segment+1] = busy && count == '0;
    end
  end

  assign out_first = first_chain[SEGMENTS];
  assign out_tag = tag_chain[SEGMENTS];

endmodule
