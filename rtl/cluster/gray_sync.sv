// Two-flop synchronizer for a Gray-coded count, with its binary value
module gray_sync #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] count_out
);

  (* keep *) logic [WIDTH-1:0] capture_sync;
  (* keep *) logic [WIDTH-1:0] stable_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_sync <= '0;
      stable_sync <= '0;
    end else begin
      capture_sync <= gray_in;
      stable_sync <= capture_sync;
    end

  function automatic logic [WIDTH-1:0] gray_to_binary(input logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] binary;
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  assign count_out = gray_to_binary(stable_sync);

endmodule
