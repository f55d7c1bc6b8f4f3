// Reset synchronizer: asserted asynchronously, released on the third edge of clk
module cdc_reset (
  input  logic clk,
  input  logic reset_request,
  output logic rst
);

  (* keep *) logic [2:0] release_sync;

  always_ff @(posedge clk or posedge reset_request)
    if (reset_request) release_sync <= '1;
    else release_sync <= {release_sync[1:0], 1'b0};

  assign rst = release_sync[2];

endmodule
