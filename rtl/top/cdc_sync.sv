// Two-flop synchronizer for independent level bits
module cdc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  (* keep *) logic [WIDTH-1:0] capture_sync;
  (* keep *) logic [WIDTH-1:0] stable_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_sync <= RESET_VALUE;
      stable_sync <= RESET_VALUE;
    end else begin
      capture_sync <= level_in;
      stable_sync <= capture_sync;
    end

  assign level_out = stable_sync;

endmodule
