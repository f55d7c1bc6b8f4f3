// Stand-in for one LVDS side in the control testbench
/* verilator lint_off UNUSEDPARAM */
module lvds_side #(
  parameter int SIDE = 0,
  parameter bit BRIDGE = (SIDE == 1)
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic         clk_dp,
  input  logic         rst_dp,
  input  logic         eclk_pll,
  input  logic         sample_ce,
  input  logic [143:0] sample_word,
  input  logic         frame_first,
  input  logic         mute,
  input  logic         fs_event,
  output logic         ready,
  output logic         restart,
  output logic         slip,
  output logic         misaligned,
  output logic         underrun,
  output logic         realign,
  output logic         frame_mismatch,
  output logic [7:0]   data_pins,
  output logic         clock_pin,
  output logic         frame_pin
);

  logic [7:0] data;
  logic frame;
  logic toggle;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      data <= '0;
      frame <= 1'b0;
      ready <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= fs_event && !ready;
      if (fs_event) ready <= 1'b1;
      if (sample_ce) begin
        for (int d = 0; d < 8; d++) data[d] <= !mute && ^sample_word[18*d +: 18];
        frame <= !mute && frame_first;
      end
    end

  always_ff @(posedge eclk_pll or posedge rst_dp)
    if (rst_dp) toggle <= 1'b0;
    else toggle <= !toggle;

  assign slip = 1'b0;
  assign misaligned = 1'b0;
  assign underrun = 1'b0;
  assign realign = 1'b0;
  assign frame_mismatch = 1'b0;
  assign data_pins = data;
  assign frame_pin = frame;
  assign clock_pin = toggle;

endmodule
