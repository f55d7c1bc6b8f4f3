// Datapath status gathered on clk_dp and offered to clk_ctl as snapshots
module dp_status (
  input  logic                                  clk_dp,
  input  logic                                  rst_dp,
  input  logic [dursey_pkg::STREAMS*8-1:0]      stream_status,
  input  logic [11:0]                           side_events,
  input  logic [1:0]                            side_ready,
  input  logic                                  missing_pulse,
  input  logic                                  settings_taken,
  input  logic [7:0]                            settings_frame,
  input  logic [31:0]                           frame_count,
  input  logic                                  run,
  input  logic                                  primed,
  output logic                                  snapshot_valid,
  output logic [dursey_pkg::STREAMS*8+57:0]     snapshot_data,
  input  logic                                  snapshot_ready
);

  import dursey_pkg::*;

  // Status bits count as events on their rising edge, so a bit that a unit
  // holds high is reported once and can then be cleared in the register.
  logic [STREAMS*8+11:0] flags_previous;
  logic [STREAMS*8+11:0] flags_pending;
  logic missing_pending;
  logic taken_pending;

  wire [STREAMS*8+11:0] flags = {stream_status, side_events};
  wire [STREAMS*8+11:0] flag_events = flags & ~flags_previous;
  wire handed_over = snapshot_valid && snapshot_ready;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      flags_previous <= '0;
      flags_pending <= '0;
      missing_pending <= 1'b0;
      taken_pending <= 1'b0;
    end else begin
      flags_previous <= flags;
      flags_pending <= handed_over ? '0 : flags_pending | flag_events;
      missing_pending <= handed_over ? 1'b0 : missing_pending || missing_pulse;
      taken_pending <= handed_over ? 1'b0 : taken_pending || settings_taken;
    end

  // layout from bit 0: primed, run, frame count, settings frame, taken,
  // missing, side ready, side events, stream status
  assign snapshot_valid = 1'b1;
  assign snapshot_data = {
    flags_pending | flag_events,
    side_ready,
    missing_pending || missing_pulse,
    taken_pending || settings_taken,
    settings_frame,
    frame_count,
    run,
    primed
  };

endmodule
