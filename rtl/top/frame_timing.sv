// Frame timing on clk_dp. The first frame-sync pulse after a reset sets up a
// grid of 921,600-cycle frames whose boundaries fall START_LEAD cycles after
// the pulses, and the sample enable, subframe position and frame boundary run
// on that grid from the local count, so a missing pulse is bridged. A pulse
// anywhere else on the grid is a slip, which mutes at once and asks the reset
// sequencer for a restart. Playout starts at the first frame boundary for which
// every cluster is primed and the stream settings are valid COMMIT_SAMPLES
// samples ahead, when the start is committed.
//
// The grid runs one cycle early and every output leaves through one more
// register. The early signals are registered again next to each load, so
// every consumer sees the same values in the same cycle as the outputs here,
// and the subframe position leaves only that way.
module frame_timing #(
  parameter int FRAME_SAMPLES = dursey_pkg::FRAME_SAMPLES,
  parameter int SUBFRAME_SAMPLES = dursey_pkg::SUBFRAME_SAMPLES,
  parameter int COMMIT_SAMPLES = dursey_pkg::COMMIT_SAMPLES,
  // The LVDS sides start from the aligning pulse and are ready at most 255
  // cycles after it, when their second start-up attempt passes. The lead
  // covers that and is a whole number of sample pairs, so the first boundary
  // falls on their six-cycle grid.
  parameter int START_LEAD = 264
) (
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        frame_sync_sampled,
  input  logic        primed,
  input  logic        settings_valid,
  output logic        sample_ce,
  output logic        frame_boundary,
  output logic        sample_ce_early,
  output logic [14:0] subframe_pos_early,
  output logic        frame_boundary_early,
  output logic        frame_tail_early,
  output logic        committed_early,
  output logic        run_early,
  output logic        fs_event,
  output logic        run,
  output logic [31:0] frame_count,
  output logic [7:0]  playing_frame_gray,
  output logic        slip_request,
  output logic        missing_pulse
);

  localparam logic [14:0] LAST_POSITION = 15'(SUBFRAME_SAMPLES - 1);
  localparam logic [3:0] LAST_SUBFRAME = 4'(FRAME_SAMPLES / SUBFRAME_SAMPLES - 1);
  localparam logic [14:0] ALIGN_POSITION = 15'(SUBFRAME_SAMPLES - START_LEAD / 3);
  localparam logic [14:0] PULSE_POSITION = ALIGN_POSITION - 15'd1;
  localparam logic [14:0] TAIL_POSITION = 15'(SUBFRAME_SAMPLES - 1024);
  localparam logic [14:0] COMMIT_POSITION = LAST_POSITION - 15'(COMMIT_SAMPLES);

  // The commit point must lie inside the lead, after the aligning pulse.
  if (COMMIT_SAMPLES < 1 || COMMIT_SAMPLES >= START_LEAD / 3) begin : g_bad_commit
    $error("frame_timing: COMMIT_SAMPLES %0d lies outside the lead", COMMIT_SAMPLES);
  end

  // pulse edge
  // The edge is taken between the I/O cell's flop and one more, a cycle
  // earlier than the two-flop detection that the outputs are timed to. The
  // pulse is synchronous to the reference, so the I/O flop is settled.
  logic sync_previous;

  // reset high so that a line already high at release is not taken as an edge
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) sync_previous <= 1'b1;
    else sync_previous <= frame_sync_sampled;

  wire pulse = frame_sync_sampled && !sync_previous;

  // frame grid, one cycle early
  logic aligned;
  logic [1:0] phase;
  logic [3:0] subframe;

  // An on-time pulse is seen START_LEAD cycles before the last cycle of a
  // frame. The aligning pulse puts the grid at the cycle after that point, so
  // samples run through the lead and the clusters see them before playout.
  wire frame_end = aligned && phase == 2'd2 && subframe_pos_early == LAST_POSITION
                   && subframe == LAST_SUBFRAME;
  wire pulse_point = aligned && phase == 2'd2 && subframe_pos_early == PULSE_POSITION
                     && subframe == LAST_SUBFRAME;
  wire commit_point = aligned && phase == 2'd2 && subframe_pos_early == COMMIT_POSITION
                      && subframe == LAST_SUBFRAME;
  wire align = pulse && !aligned;
  wire next_start = frame_end;

  logic [1:0] next_phase;
  logic [14:0] next_position;
  logic [3:0] next_subframe;

  always_comb begin
    next_phase = phase;
    next_position = subframe_pos_early;
    next_subframe = subframe;
    if (align) begin
      next_phase = 2'd0;
      next_position = ALIGN_POSITION;
      next_subframe = LAST_SUBFRAME;
    end else if (next_start) begin
      next_phase = 2'd0;
      next_position = '0;
      next_subframe = '0;
    end else if (aligned) begin
      next_phase = phase == 2'd2 ? 2'd0 : phase + 2'd1;
      if (phase == 2'd2) begin
        next_position = subframe_pos_early == LAST_POSITION ? '0 : subframe_pos_early + 15'd1;
        if (subframe_pos_early == LAST_POSITION) next_subframe = subframe + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      aligned <= 1'b0;
      phase <= '0;
      subframe_pos_early <= '0;
      subframe <= '0;
      sample_ce_early <= 1'b0;
      frame_boundary_early <= 1'b0;
    end else begin
      aligned <= aligned || align;
      phase <= next_phase;
      subframe_pos_early <= next_position;
      subframe <= next_subframe;
      sample_ce_early <= (aligned || align) && next_phase == 2'd0;
      frame_boundary_early <= next_start;
    end

  // last 1,024 samples of the frame, a cycle late, so still high in the
  // boundary cycle
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) frame_tail_early <= 1'b0;
    else frame_tail_early <= aligned && subframe == LAST_SUBFRAME && subframe_pos_early >= TAIL_POSITION;

  // slip, missing pulse and start
  // The start is decided COMMIT_SAMPLES samples before the boundary, because
  // the clusters admit symbols against words that playout will free only
  // once it runs. A committed start therefore always follows.
  logic slip_early;
  logic missing_early;
  logic [31:0] frame_count_early;

  wire slip = pulse && aligned && !pulse_point;
  wire commit = commit_point && !committed_early && primed && settings_valid && !slip_early && !slip;
  wire start = next_start && committed_early && !run_early && !slip_early && !slip;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      slip_early <= 1'b0;
      missing_early <= 1'b0;
      committed_early <= 1'b0;
      run_early <= 1'b0;
      frame_count_early <= '0;
    end else begin
      // The grid a slip abandons is not judged again, so an early pulse
      // that passes its due point before the restart is a slip alone.
      missing_early <= pulse_point && !pulse && !slip_early;
      if (slip) slip_early <= 1'b1;
      if (slip || slip_early) begin
        committed_early <= 1'b0;
        run_early <= 1'b0;
      end else begin
        if (commit) committed_early <= 1'b1;
        if (start) run_early <= 1'b1;
      end
      if (run_early && frame_end) frame_count_early <= frame_count_early + 32'd1;
    end

  // outputs, one cycle after the grid
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      sample_ce <= 1'b0;
      frame_boundary <= 1'b0;
      run <= 1'b0;
      slip_request <= 1'b0;
      missing_pulse <= 1'b0;
      frame_count <= '0;
      playing_frame_gray <= '0;
    end else begin
      sample_ce <= sample_ce_early;
      frame_boundary <= frame_boundary_early;
      run <= run_early;
      slip_request <= slip_early;
      missing_pulse <= missing_early;
      frame_count <= frame_count_early;
      playing_frame_gray <= frame_count_early[7:0] ^ (frame_count_early[7:0] >> 1);
    end

  assign fs_event = frame_boundary;

endmodule
