// Word transfer between two clocks by four-phase handshake on held data.
// With CAPTURE set the word is copied when the source hands it over. Without
// it the source must keep source_data unchanged until source_ready returns,
// which saves the copy for wide words that the source holds anyway.
module cdc_handshake #(
  parameter int WIDTH = 32,
  parameter bit CAPTURE = 1'b1
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  input  logic             target_clk,
  input  logic             target_rst,
  output logic             target_valid,
  output logic [WIDTH-1:0] target_data,
  input  logic             target_ready
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic [WIDTH-1:0] held;

  // source side
  assign source_ready = !request && !acknowledge_seen;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) request <= 1'b0;
    else if (source_ready && source_valid) request <= 1'b1;
    else if (acknowledge_seen) request <= 1'b0;

  if (CAPTURE) begin : g_capture
    always_ff @(posedge source_clk)
      if (source_ready && source_valid) held <= source_data;
  end else begin : g_direct
    assign held = source_data;
  end

  cdc_sync acknowledge_sync (
    .clk(source_clk), .rst(source_rst), .level_in(acknowledge), .level_out(acknowledge_seen)
  );

  // target side
  cdc_sync request_sync (
    .clk(target_clk), .rst(target_rst), .level_in(request), .level_out(request_seen)
  );

  assign target_valid = request_seen && !acknowledge;
  assign target_data = held;

  always_ff @(posedge target_clk or posedge target_rst)
    if (target_rst) acknowledge <= 1'b0;
    else if (target_valid && target_ready) acknowledge <= 1'b1;
    else if (!request_seen) acknowledge <= 1'b0;

endmodule
