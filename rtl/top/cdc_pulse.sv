// Single pulse across two clocks by toggle
module cdc_pulse (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_rst,
  output logic target_pulse
);

  logic source_toggle;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) source_toggle <= 1'b0;
    else if (source_pulse) source_toggle <= !source_toggle;

  logic target_toggle;
  logic target_previous;

  cdc_sync toggle_sync (
    .clk(target_clk), .rst(target_rst), .level_in(source_toggle), .level_out(target_toggle)
  );

  always_ff @(posedge target_clk or posedge target_rst)
    if (target_rst) target_previous <= 1'b0;
    else target_previous <= target_toggle;

  assign target_pulse = target_toggle ^ target_previous;

endmodule
