// One side's LVDS output: six streams on eight data pairs, a forwarded clock
// and a frame pair.
//
// Sample pairs are written on clk_dp and read on clk_out on a schedule fixed
// by the frame sync, then geared four bits per clk_out cycle into ODDRX2F
// cells on the side's edge clock. The edge clock and clk_out are started at a
// fixed count after a frame sync, so the first bit of every frame leaves a
// fixed number of bit periods after fs_event on every restart.
module lvds_side #(
  parameter int SIDE = 0,
  parameter bit BRIDGE = (SIDE == 1)
) (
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

  logic         eclk;
  logic         clk_out;
  logic         rst_out;
  logic         gear_reset;
  logic [2:0]   group_phase;
  logic [143:0] pair_word_a;
  logic [143:0] pair_word_b;
  logic         load;
  logic         load_data;
  logic         load_frame;
  logic         load_first_a;
  logic         load_first_b;
  logic         misaligned_raw;
  logic         underrun_raw;
  logic         realign_raw;
  logic         mismatch_raw;

  edge_clock_startup #(
    .BRIDGE(BRIDGE)
  ) startup (
    .clk_dp,
    .rst_dp,
    .fs_event,
    .eclk_pll,
    .eclk,
    .clk_out,
    .rst_out,
    .gear_reset,
    .group_phase,
    .ready,
    .restart,
    .slip
  );

  output_fifo fifo (
    .clk_dp,
    .rst_dp,
    .sample_ce,
    .sample_word,
    .frame_first,
    .mute,
    .fs_event,
    .group_phase,
    .misaligned(misaligned_raw),
    .underrun(underrun_raw),
    .realign(realign_raw),
    .frame_mismatch(mismatch_raw),
    .pair_word_a,
    .pair_word_b,
    .clk_out,
    .rst_out,
    .load,
    .load_data,
    .load_frame,
    .load_first_a,
    .load_first_b
  );

  // Events count only while running, because a restart clears the clk_out
  // side and its toggles would otherwise show up as events.
  assign misaligned = misaligned_raw && ready;
  assign underrun = underrun_raw && ready;
  assign realign = realign_raw && ready;
  assign frame_mismatch = mismatch_raw && ready;

  output_gearbox gearbox (
    .clk_out,
    .rst_out,
    .eclk,
    .gear_reset,
    .load,
    .load_data,
    .load_frame,
    .load_first_a,
    .load_first_b,
    .pair_word_a,
    .pair_word_b,
    .data_pins,
    .clock_pin,
    .frame_pin
  );

endmodule
