// Per-stream settings on clk_dp, taken from the clk_ctl handshake at a frame boundary
module stream_settings (
  input  logic                                  clk_dp,
  input  logic                                  rst_dp,
  input  logic                                  offer_valid,
  input  logic [dursey_pkg::STREAMS*33-1:0]     offer_data,
  output logic                                  offer_ready,
  input  logic                                  committed_early,
  input  logic                                  frame_boundary_early,
  input  logic                                  frame_tail_early,
  input  logic [7:0]                            playing_frame,
  output logic [dursey_pkg::STREAMS-1:0][31:0]  phase_increment_early,
  output logic                                  increment_take_early,
  output logic                                  increment_switch_early,
  output logic                                  increment_restart_early,
  output logic [dursey_pkg::STREAMS-1:0]        stream_enable_early,
  output logic                                  settings_valid,
  output logic                                  settings_settled,
  output logic                                  taken,
  output logic [7:0]                            taken_frame
);

  import dursey_pkg::*;

  // The settings are taken on the early frame grid and leave a cycle ahead,
  // because every cluster registers its own copy. The copies then change in
  // the cycle after the boundary, as the settings themselves did before they
  // were copied. Status and validity are delayed by the same cycle, so they
  // too keep their old timing.
  //
  // Once the start is committed, and while playing, the increments are armed
  // as soon as the offer arrives and go to the clusters ahead of the
  // boundary, so that the rotation factor of a symbol after the boundary is
  // worked out with them. A factor is worked out at most 701 samples ahead of
  // its symbol, so an offer that arrives in the last 1,024 samples of a frame
  // (frame_tail_early) waits for the next frame. Before the commit the set is
  // taken at once, the clusters work out the factors of their primed symbols
  // again, and the start may not be committed until they are done.
  logic pending;

  wire arm = offer_valid && !pending && (!committed_early || !frame_tail_early);
  wire take = committed_early ? pending && frame_boundary_early : offer_valid;

  assign offer_ready = take;

  // A restart runs at most one factor job per stream before launch, 53
  // cycles each.
  localparam logic [7:0] SETTLE_CYCLES = 8'd255;

  logic take_delayed;
  logic [7:0] settle_count;
  logic settled;

  // An offer that waits before the commit holds the commit too, because it
  // may be taken in the very cycle that decides it.
  assign settings_settled = settled && !(offer_valid && !committed_early);

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      phase_increment_early <= '0;
      stream_enable_early <= '0;
      pending <= 1'b0;
      increment_switch_early <= 1'b0;
      increment_restart_early <= 1'b0;
      settle_count <= '0;
      settled <= 1'b0;
      take_delayed <= 1'b0;
      settings_valid <= 1'b0;
      taken <= 1'b0;
      taken_frame <= '0;
    end else begin
      take_delayed <= take;
      taken <= take_delayed;
      pending <= (pending || arm) && !take;
      increment_switch_early <= pending && frame_tail_early && !take;
      increment_restart_early <= take && !committed_early;
      if (arm)
        for (int s = 0; s < STREAMS; s++)
          phase_increment_early[s] <= offer_data[33*s +: 32];
      if (take)
        for (int s = 0; s < STREAMS; s++)
          stream_enable_early[s] <= offer_data[33*s + 32];
      if (take_delayed) begin
        settings_valid <= 1'b1;
        taken_frame <= playing_frame;
      end

      if (take && !committed_early)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != '0)
        settle_count <= settle_count - 8'd1;
      settled <= settings_valid && settle_count == '0 && !(take && !committed_early);
    end

  assign increment_take_early = take_delayed;

endmodule
