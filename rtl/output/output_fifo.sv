// Sample pairs from clk_dp to clk_out on a fixed schedule.
//
// The write side collects two samples, one gearing group, into a pair register
// that changes only on odd clk_dp counts, where clk_dp and clk_out rise
// together. The read side learns the frame-sync time from a marker, judges
// each pair four clk_out cycles after it was written and has the gearbox load
// it one cycle later, four before it is overwritten. A pair whose lap bit is
// not the expected one was written late and goes out as zeros with an
// underrun flag.
module output_fifo (
  input  logic         clk_dp,
  input  logic         rst_dp,
  input  logic         sample_ce,
  input  logic [143:0] sample_word,
  input  logic         frame_first,
  input  logic         mute,
  input  logic         fs_event,
  input  logic [2:0]   group_phase,
  output logic         misaligned,
  output logic         underrun,
  output logic         realign,
  output logic         frame_mismatch,

  output logic [143:0] pair_word_a,
  output logic [143:0] pair_word_b,

  input  logic         clk_out,
  input  logic         rst_out,
  output logic         load,
  output logic         load_data,
  output logic         load_frame,
  output logic         load_first_a,
  output logic         load_first_b
);

  // Samples of a pair arrive at group phases 3 and 0, and fs_event comes with
  // the last sample of a frame. The lap bit alternates with every group, not
  // with every write, so a missing write leaves the laps after it intact. The
  // first pair of a frame gets lap 0.
  logic         commit;
  logic         lap_used;
  logic         group_lap;
  logic         held_fresh;
  logic [143:0] held_word;
  logic         held_first;
  logic         held_mute;

  assign commit = sample_ce && group_phase == 3'd0;
  assign lap_used = fs_event ? 1'b1 : group_lap;

  always_ff @(posedge clk_dp) begin
    if (sample_ce && group_phase == 3'd3) begin
      held_word <= sample_word;
      held_first <= frame_first;
      held_mute <= mute;
    end
  end

  // pair register
  logic         pair_first_a;
  logic         pair_first_b;
  logic         pair_mute;
  logic         pair_lap;
  logic         pair_complete;

  always_ff @(posedge clk_dp) begin
    if (commit) begin
      pair_word_a <= held_word;
      pair_word_b <= sample_word;
      pair_first_a <= held_first;
      pair_first_b <= frame_first;
      pair_mute <= held_mute || mute;
    end
  end

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      held_fresh <= 1'b0;
      group_lap <= 1'b0;
      pair_lap <= 1'b0;
      pair_complete <= 1'b0;
      misaligned <= 1'b0;
    end else begin
      if (sample_ce && group_phase == 3'd3) held_fresh <= 1'b1;
      if (group_phase == 3'd0 || fs_event) group_lap <= !lap_used;
      if (commit) begin
        pair_lap <= lap_used;
        pair_complete <= held_fresh;
        held_fresh <= 1'b0;
      end
      misaligned <= sample_ce && group_phase != 3'd0 && group_phase != 3'd3;
    end
  end

  // frame-sync marker, high in counts 3 and 4
  logic [3:0] fs_age;
  logic       fs_mark;

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      fs_age <= 4'd15;
      fs_mark <= 1'b0;
    end else begin
      if (fs_event) fs_age <= 4'd1;
      else if (fs_age != 4'd15) fs_age <= fs_age + 4'd1;
      fs_mark <= fs_age == 4'd2 || fs_age == 4'd3;
    end
  end

  // Marker capture. The marker is taken on the falling edge of clk_out, one
  // edge-clock period from its launch on either side, and then on the rising
  // edge, so its arrival does not depend on which way clk_dp to clk_out skew
  // goes. The falling-edge flop has no reset, because a reset released on the
  // rising edge would leave it half a clk_out period, and it has sampled the
  // idle marker many times before rst_out ends.
  logic mark_fall;
  logic mark_rise;
  logic mark_last;
  logic sync_event;

  always_ff @(negedge clk_out) mark_fall <= fs_mark;

  always_ff @(posedge clk_out or posedge rst_out) begin
    if (rst_out) begin
      mark_rise <= 1'b0;
      mark_last <= 1'b0;
    end else begin
      mark_rise <= mark_fall;
      mark_last <= mark_rise;
    end
  end

  assign sync_event = mark_rise && !mark_last;

  // Read schedule. The gearbox loads at the end of slot 8, and whether the
  // pair is shown is decided one cycle earlier, at the end of slot 7.
  logic [3:0] slot;
  logic expect_lap;
  logic arming;
  logic armed;
  logic frame_next;
  logic lap_ok;
  logic shown;
  logic decide;
  logic underrun_toggle;
  logic realign_toggle;
  logic mismatch_toggle;

  assign lap_ok = pair_lap == expect_lap && pair_complete;
  assign shown = armed || arming;
  assign decide = slot == 4'd7;

  always_ff @(posedge clk_out or posedge rst_out) begin
    if (rst_out) begin
      slot <= 4'd0;
      load <= 1'b0;
      expect_lap <= 1'b0;
      arming <= 1'b0;
      armed <= 1'b0;
      frame_next <= 1'b0;
      load_data <= 1'b0;
      load_frame <= 1'b0;
      load_first_a <= 1'b0;
      load_first_b <= 1'b0;
      underrun_toggle <= 1'b0;
      realign_toggle <= 1'b0;
      mismatch_toggle <= 1'b0;
    end else begin
      if (sync_event || load) slot <= 4'd0;
      else slot <= slot + 4'd1;
      load <= decide && !sync_event;

      if (sync_event) expect_lap <= 1'b0;
      else if (load) expect_lap <= !expect_lap;

      if (sync_event) frame_next <= 1'b1;
      else if (load) frame_next <= 1'b0;

      if (sync_event && armed && !load) realign_toggle <= !realign_toggle;
      if (sync_event && !armed) arming <= 1'b1;
      if (load && arming) begin
        armed <= 1'b1;
        arming <= 1'b0;
      end

      if (decide) begin
        load_data <= shown && lap_ok && !pair_mute;
        load_frame <= shown && !pair_mute;
        load_first_a <= pair_first_a && lap_ok;
        load_first_b <= pair_first_b && lap_ok;
        if (shown && !lap_ok) underrun_toggle <= !underrun_toggle;
        if (shown && lap_ok && !pair_mute && (pair_first_b || pair_first_a != frame_next))
          mismatch_toggle <= !mismatch_toggle;
      end
    end
  end

  // events back to clk_dp
  logic [2:0] underrun_pipe;
  logic [2:0] realign_pipe;
  logic [2:0] mismatch_pipe;

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      underrun_pipe <= '0;
      realign_pipe <= '0;
      mismatch_pipe <= '0;
      underrun <= 1'b0;
      realign <= 1'b0;
      frame_mismatch <= 1'b0;
    end else begin
      underrun_pipe <= {underrun_pipe[1:0], underrun_toggle};
      realign_pipe <= {realign_pipe[1:0], realign_toggle};
      mismatch_pipe <= {mismatch_pipe[1:0], mismatch_toggle};
      underrun <= underrun_pipe[2] != underrun_pipe[1];
      realign <= realign_pipe[2] != realign_pipe[1];
      frame_mismatch <= mismatch_pipe[2] != mismatch_pipe[1];
    end
  end

endmodule
