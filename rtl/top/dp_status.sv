// Datapath status gathered on clk_dp and offered to clk_ctl as snapshots.
// Events are collected in a pending set and moved into the offered set, which
// every snapshot carries with its offer number bit, once clk_ctl reports that
// number delivered. clk_ctl takes the events of each number only once. The
// event sets and the number take only the power-on reset, so events that are
// still waiting when the datapath restarts go out after the restart.
module dp_status (
  input  logic                                  clk_dp,
  input  logic                                  rst_dp,
  input  logic                                  rst_status,
  input  logic [dursey_pkg::STREAMS*8-1:0]      stream_status,
  input  logic [11:0]                           side_events,
  input  logic [1:0]                            side_ready,
  input  logic                                  missing_pulse,
  input  logic                                  settings_taken,
  input  logic [7:0]                            settings_frame,
  input  logic [31:0]                           frame_count,
  input  logic                                  run,
  input  logic                                  primed,
  input  logic                                  delivered_sequence,
  output logic                                  snapshot_valid,
  output logic [dursey_pkg::STREAMS*8+58:0]     snapshot_data,
  input  logic                                  snapshot_ready
);

  import dursey_pkg::*;

  // Status bits count as events on their rising edge, so a bit that a unit
  // holds high is reported once and can then be cleared in the register.
  logic [STREAMS*8+11:0] flags_previous;
  logic [STREAMS*8+11:0] flags_pending;
  logic [STREAMS*8+11:0] flags_offered;
  logic missing_pending;
  logic missing_offered;
  logic offer_number;
  logic delivered_seen;
  logic taken_pending;

  wire [STREAMS*8+11:0] flags = {stream_status, side_events};
  wire [STREAMS*8+11:0] flag_events = flags & ~flags_previous;
  wire handed_over = snapshot_valid && snapshot_ready;

  cdc_sync delivered_sync (
    .clk(clk_dp), .rst(rst_status), .level_in(delivered_sequence), .level_out(delivered_seen)
  );

  // event sets
  // The units' status outputs only fall when rst_dp is asserted, so these
  // flops, which rst_dp does not reach, never see a false rising edge.
  always_ff @(posedge clk_dp or posedge rst_status)
    if (rst_status) begin
      flags_previous <= '0;
      flags_pending <= '0;
      flags_offered <= '0;
      missing_pending <= 1'b0;
      missing_offered <= 1'b0;
      offer_number <= 1'b0;
    end else begin
      flags_previous <= flags;
      if (delivered_seen == offer_number) begin
        flags_offered <= flags_pending | flag_events;
        flags_pending <= '0;
        missing_offered <= missing_pending || missing_pulse;
        missing_pending <= 1'b0;
        offer_number <= !offer_number;
      end else begin
        flags_pending <= flags_pending | flag_events;
        missing_pending <= missing_pending || missing_pulse;
      end
    end

  // A take that waits here at a restart may be lost, because the restart
  // sends the committed set again and reports that take instead.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) taken_pending <= 1'b0;
    else taken_pending <= handed_over ? 1'b0 : taken_pending || settings_taken;

  // layout from bit 0: primed, run, frame count, settings frame, taken,
  // missing, side ready, side events, stream status, offer number
  assign snapshot_valid = 1'b1;
  assign snapshot_data = {
    offer_number,
    flags_offered,
    side_ready,
    missing_offered,
    taken_pending || settings_taken,
    settings_frame,
    frame_count,
    run,
    primed
  };

endmodule
