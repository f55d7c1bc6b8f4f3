// Control units wired as in dursey_top, for out-of-context timing. Inputs
// from other units are registered on the clock that drives them there, so
// every path inside a domain is timed as it is in the whole design.
module control_ooc (
  input  logic                                  clk_ref,
  input  logic                                  clk_ctl,
  input  logic                                  clk_sys,
  input  logic                                  clk_eth_rx,
  input  logic                                  clk_dp,
  input  logic                                  sys_pll_locked,
  input  logic                                  dac_pll_locked,
  input  logic                                  frame_sync,
  output logic                                  dac_pll_reset,

  // resets
  output logic                                  rst_mem,
  output logic                                  rst_host,
  output logic                                  rst_ring,
  output logic                                  rst_eth_rx,
  output logic                                  rst_dp,
  output logic                                  cluster_reset,

  // clusters and LVDS sides, clk_dp
  input  logic [dursey_pkg::CLUSTERS-1:0]       cluster_primed_in,
  input  logic [dursey_pkg::STREAMS*8-1:0]      cluster_status_in,
  input  logic [1:0]                            side_ready_in,
  input  logic [11:0]                           side_events_in,
  output logic [dursey_pkg::CLUSTERS-1:0]       cluster_sample_ce,
  output logic [dursey_pkg::CLUSTERS-1:0]       cluster_committed,
  output logic [dursey_pkg::CLUSTERS-1:0]       cluster_run,
  output logic [dursey_pkg::CLUSTERS-1:0][14:0] cluster_subframe_pos,
  output logic [dursey_pkg::CLUSTERS-1:0]       cluster_frame_boundary,
  output logic [dursey_pkg::STREAMS-1:0][31:0]  cluster_phase_increment,
  output logic [dursey_pkg::STREAMS-1:0][31:0]  cluster_phase_next,
  output logic [dursey_pkg::CLUSTERS-1:0]       cluster_increment_switch,
  output logic [dursey_pkg::CLUSTERS-1:0]       cluster_factor_restart,
  output logic [dursey_pkg::STREAMS-1:0]        cluster_stream_enable,
  output logic                                  left_sample_ce,
  output logic                                  right_sample_ce,
  output logic                                  frame_first,
  output logic                                  side_mute,
  output logic                                  side_fs_event,
  output logic [7:0]                            playing_frame_gray,

  // memory side, clk_sys
  input  logic                                  dp_flush_done_in,
  input  logic                                  write_held_in,
  input  logic                                  init_done_in,
  input  logic                                  swap_pending_in,
  input  logic [7:0]                            swap_frame_in,
  input  logic [15:0]                           worst_wait_in,
  input  logic [15:0]                           row_crossings_in,
  input  logic [31:0]                           busy_cycles_in,
  input  logic [31:0]                           window_cycles_in,
  output logic                                  dp_flush,
  output logic                                  write_hold,
  output logic                                  memory_replay_enable,
  output logic                                  base_update,
  output logic [26:0]                           playlist_base,
  output logic                                  stats_clear,

  // host port, clk_sys
  input  logic                                  reg_req_in,
  input  logic                                  reg_we_in,
  input  logic [11:0]                           reg_addr_in,
  input  logic [31:0]                           reg_wdata_in,
  input  logic [3:0]                            eth_rx_events_in,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,
  output logic                                  reg_error,
  output logic [31:0]                           host_session,

  // status pins, clk_ctl
  output logic                                  status_ref_ok,
  output logic                                  status_playing,
  output logic                                  status_fault
);

  import dursey_pkg::*;

  // input registers
  logic [CLUSTERS-1:0] cluster_primed;
  logic [CLUSTERS-1:0][2:0][7:0] cluster_status;
  logic [1:0] side_ready;
  logic [11:0] side_events;

  always_ff @(posedge clk_dp) begin
    cluster_primed <= cluster_primed_in;
    cluster_status <= cluster_status_in;
    side_ready <= side_ready_in;
    side_events <= side_events_in;
  end

  logic dp_flush_done;
  logic write_held;
  logic init_done;
  logic swap_pending;
  logic [7:0] swap_frame;
  logic [15:0] worst_wait;
  logic [15:0] row_crossings;
  logic [31:0] busy_cycles;
  logic [31:0] window_cycles;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0] eth_rx_events;

  always_ff @(posedge clk_sys) begin
    dp_flush_done <= dp_flush_done_in;
    write_held <= write_held_in;
    init_done <= init_done_in;
    swap_pending <= swap_pending_in;
    swap_frame <= swap_frame_in;
    worst_wait <= worst_wait_in;
    row_crossings <= row_crossings_in;
    busy_cycles <= busy_cycles_in;
    window_cycles <= window_cycles_in;
    reg_req <= reg_req_in;
    reg_we <= reg_we_in;
    reg_addr <= reg_addr_in;
    reg_wdata <= reg_wdata_in;
    eth_rx_events <= eth_rx_events_in;
  end

  // resets
  logic rst_ctl;
  logic rst_ref;
  logic rst_mem_link;
  logic rst_host_link;
  logic rst_dp_link;
  logic host_reset_active;
  logic dp_clock_ok;
  logic replay_enable;
  logic restart_request;
  logic memory_reset_request;
  logic host_reset_request;
  logic slip_request;
  logic settings_valid;
  logic [2:0] dp_state;
  logic event_slip;
  logic event_restart;

  reset_sequencer sequencer (
    .clk_ctl, .sys_pll_locked, .rst_ctl,
    .clk_ref, .rst_ref,
    .clk_sys, .rst_mem, .rst_host, .rst_ring,
    .clk_eth_rx, .rst_eth_rx,
    .clk_dp, .rst_dp,
    .rst_mem_link, .rst_host_link, .rst_dp_link, .host_reset_active,
    .dp_clock_ok, .replay_enable, .restart_request, .memory_reset_request, .host_reset_request,
    .write_hold, .write_held,
    .slip_request, .settings_valid, .dp_flush_done, .dp_flush,
    .dp_state, .event_slip, .event_restart
  );

  // reference supervision
  logic reference_ok;
  logic dac_locked;
  logic [15:0] reference_edges;
  logic event_lost;
  logic event_out_of_band;
  logic event_unlock;

  clock_supervisor supervisor (
    .clk_ref, .rst_ref, .clk_ctl, .rst_ctl,
    .dac_pll_locked, .dac_pll_reset,
    .reference_ok, .dac_locked, .dp_clock_ok, .reference_edges,
    .event_lost, .event_out_of_band, .event_unlock
  );

  // frame timing
  logic frame_sync_sampled;

  always_ff @(posedge clk_dp) frame_sync_sampled <= frame_sync;

  logic sample_ce;
  logic frame_boundary;
  logic sample_ce_early;
  logic [14:0] subframe_pos_early;
  logic frame_boundary_early;
  logic frame_tail_early;
  logic committed_early;
  logic run_early;
  logic settings_settled;
  logic fs_event;
  logic run;
  logic [31:0] frame_count;
  logic missing_pulse;

  frame_timing timing (
    .clk_dp, .rst_dp, .frame_sync_sampled, .primed(&cluster_primed && &side_ready),
    .settings_valid(settings_settled),
    .sample_ce, .frame_boundary, .sample_ce_early, .subframe_pos_early,
    .frame_boundary_early, .frame_tail_early, .committed_early, .run_early, .fs_event, .run,
    .frame_count,
    .playing_frame_gray, .slip_request, .missing_pulse
  );

  // stream settings from clk_ctl
  logic settings_offer_valid;
  logic [STREAMS*33-1:0] settings_offer_data;
  logic settings_offer_ready;
  logic settings_send_valid;
  logic [STREAMS*33-1:0] settings_send_data;
  logic settings_send_ready;
  logic [STREAMS-1:0][31:0] phase_increment_early;
  logic increment_take_early;
  logic increment_switch_early;
  logic increment_restart_early;
  logic [STREAMS-1:0] stream_enable_early;
  logic settings_taken;
  logic [7:0] settings_frame;

  cdc_handshake #(.WIDTH(STREAMS * 33), .CAPTURE(1'b0)) settings_crossing (
    .source_clk(clk_ctl), .source_rst(rst_dp_link),
    .source_valid(settings_send_valid), .source_data(settings_send_data),
    .source_ready(settings_send_ready),
    .target_clk(clk_dp), .target_rst(rst_dp),
    .target_valid(settings_offer_valid), .target_data(settings_offer_data),
    .target_ready(settings_offer_ready)
  );

  stream_settings settings (
    .clk_dp, .rst_dp,
    .offer_valid(settings_offer_valid), .offer_data(settings_offer_data),
    .offer_ready(settings_offer_ready),
    .committed_early, .frame_boundary_early, .frame_tail_early, .playing_frame(frame_count[7:0]),
    .phase_increment_early, .increment_take_early, .increment_switch_early,
    .increment_restart_early, .stream_enable_early, .settings_valid, .settings_settled,
    .taken(settings_taken), .taken_frame(settings_frame)
  );

  assign cluster_reset = rst_dp || !settings_valid;

  // per-cluster copies
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        cluster_sample_ce[c] <= 1'b0;
        cluster_committed[c] <= 1'b0;
        cluster_run[c] <= 1'b0;
        cluster_subframe_pos[c] <= '0;
        cluster_frame_boundary[c] <= 1'b0;
        cluster_phase_increment[3*c +: 3] <= '0;
        cluster_phase_next[3*c +: 3] <= '0;
        cluster_increment_switch[c] <= 1'b0;
        cluster_factor_restart[c] <= 1'b0;
        cluster_stream_enable[3*c +: 3] <= '0;
      end else begin
        cluster_sample_ce[c] <= sample_ce_early;
        cluster_committed[c] <= committed_early;
        cluster_run[c] <= run_early;
        cluster_subframe_pos[c] <= subframe_pos_early;
        cluster_frame_boundary[c] <= frame_boundary_early;
        if (increment_take_early) cluster_phase_increment[3*c +: 3] <= phase_increment_early[3*c +: 3];
        cluster_phase_next[3*c +: 3] <= phase_increment_early[3*c +: 3];
        cluster_increment_switch[c] <= increment_switch_early;
        cluster_factor_restart[c] <= increment_restart_early;
        cluster_stream_enable[3*c +: 3] <= stream_enable_early[3*c +: 3];
      end
  end

  // frame marks toward the sides
  logic [PLAYOUT_DELAY-1:0] frame_marks;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) frame_marks <= '0;
    else if (sample_ce) frame_marks <= PLAYOUT_DELAY'({frame_marks, frame_boundary});

  assign frame_first = frame_marks[PLAYOUT_DELAY-1];

  logic grid_started;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) grid_started <= 1'b0;
    else if (sample_ce) grid_started <= 1'b1;

  wire grid_start = sample_ce && !grid_started;

  localparam int EVENT_DELAY = 3 * (PLAYOUT_DELAY - 1);
  logic [EVENT_DELAY-1:0] event_marks;
  logic [PLAYOUT_DELAY-1:0] run_marks;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      event_marks <= '0;
      run_marks <= '0;
    end else begin
      event_marks <= EVENT_DELAY'({event_marks, fs_event || grid_start});
      if (sample_ce) run_marks <= PLAYOUT_DELAY'({run_marks, run});
      if (!run) run_marks <= '0;
    end

  assign side_fs_event = event_marks[EVENT_DELAY-1];
  assign side_mute = !run_marks[PLAYOUT_DELAY-1];

  (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) left_sample_ce <= 1'b0;
    else left_sample_ce <= sample_ce_early;

  (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) right_sample_ce <= 1'b0;
    else right_sample_ce <= sample_ce_early;

  // registers and their crossings
  logic measure_clear;
  logic base_valid;
  logic [26:0] base_data;
  logic base_ready;
  logic dp_snapshot_valid;
  logic [STREAMS*8+58:0] dp_snapshot_data;
  logic dp_delivered_sequence;
  logic dp_snapshot_source_valid;
  logic [STREAMS*8+58:0] dp_snapshot_source;
  logic dp_snapshot_source_ready;
  logic memory_snapshot_valid;
  logic [105:0] memory_snapshot_data;
  logic memory_snapshot_ready_unused;
  logic host_snapshot_valid;
  logic [15:0] host_snapshot_data;
  logic host_snapshot_source_valid;
  logic [15:0] host_snapshot_source;
  logic host_snapshot_source_ready;
  logic fault;

  registers control (
    .clk_ctl, .rst_ctl, .rst_host_link, .rst_mem_link, .rst_dp_link, .host_reset_active,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .replay_enable, .restart_request, .memory_reset_request, .host_reset_request, .measure_clear,
    .base_valid, .base_data, .base_ready,
    .settings_valid(settings_send_valid), .settings_data(settings_send_data),
    .settings_ready(settings_send_ready),
    .dp_snapshot_valid, .dp_snapshot_data, .dp_delivered_sequence,
    .memory_snapshot_valid, .memory_snapshot_data,
    .host_snapshot_valid, .host_snapshot_data, .host_session,
    .reference_ok, .dac_locked, .dp_clock_ok, .reference_edges, .dp_state,
    .event_lost, .event_out_of_band, .event_unlock, .event_slip, .event_restart,
    .fault
  );

  // The waiting datapath events survive a datapath restart, so their flops
  // take only the power-on reset.
  logic rst_dp_status;

  cdc_reset dp_status_reset (.clk(clk_dp), .reset_request(rst_ctl), .rst(rst_dp_status));

  dp_status datapath_status (
    .clk_dp, .rst_dp, .rst_status(rst_dp_status), .stream_status(cluster_status), .side_events, .side_ready, .missing_pulse,
    .settings_taken, .settings_frame, .frame_count, .run, .primed(&cluster_primed),
    .delivered_sequence(dp_delivered_sequence), .snapshot_valid(dp_snapshot_source_valid), .snapshot_data(dp_snapshot_source),
    .snapshot_ready(dp_snapshot_source_ready)
  );

  cdc_handshake #(.WIDTH(STREAMS * 8 + 59)) dp_snapshot_crossing (
    .source_clk(clk_dp), .source_rst(rst_dp),
    .source_valid(dp_snapshot_source_valid), .source_data(dp_snapshot_source),
    .source_ready(dp_snapshot_source_ready),
    .target_clk(clk_ctl), .target_rst(rst_dp_link),
    .target_valid(dp_snapshot_valid), .target_data(dp_snapshot_data), .target_ready(1'b1)
  );

  cdc_handshake #(.WIDTH(27)) base_crossing (
    .source_clk(clk_ctl), .source_rst(rst_mem_link),
    .source_valid(base_valid), .source_data(base_data), .source_ready(base_ready),
    .target_clk(clk_sys), .target_rst(rst_mem),
    .target_valid(base_update), .target_data(playlist_base), .target_ready(1'b1)
  );

  cdc_handshake #(.WIDTH(106)) memory_snapshot_crossing (
    .source_clk(clk_sys), .source_rst(rst_mem),
    .source_valid(1'b1),
    .source_data({row_crossings, init_done, swap_pending, swap_frame, worst_wait, busy_cycles, window_cycles}),
    .source_ready(memory_snapshot_ready_unused),
    .target_clk(clk_ctl), .target_rst(rst_mem_link),
    .target_valid(memory_snapshot_valid), .target_data(memory_snapshot_data), .target_ready(1'b1)
  );

  cdc_pulse stats_clear_crossing (
    .source_clk(clk_ctl), .source_rst(rst_mem_link), .source_pulse(measure_clear),
    .target_clk(clk_sys), .target_rst(rst_mem), .target_pulse(stats_clear)
  );

  cdc_sync replay_enable_sync (
    .clk(clk_sys), .rst(rst_mem), .level_in(replay_enable), .level_out(memory_replay_enable)
  );

  event_tally host_tally (
    .clk(clk_sys), .rst(rst_host), .events(eth_rx_events),
    .snapshot_valid(host_snapshot_source_valid), .snapshot_data(host_snapshot_source),
    .snapshot_ready(host_snapshot_source_ready)
  );

  cdc_handshake #(.WIDTH(16)) host_snapshot_crossing (
    .source_clk(clk_sys), .source_rst(rst_host),
    .source_valid(host_snapshot_source_valid), .source_data(host_snapshot_source),
    .source_ready(host_snapshot_source_ready),
    .target_clk(clk_ctl), .target_rst(rst_host_link),
    .target_valid(host_snapshot_valid), .target_data(host_snapshot_data), .target_ready(1'b1)
  );

  // status pins
  logic playing;

  cdc_sync playing_sync (.clk(clk_ctl), .rst(rst_dp_link), .level_in(run), .level_out(playing));

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      status_ref_ok <= 1'b0;
      status_playing <= 1'b0;
      status_fault <= 1'b0;
    end else begin
      status_ref_ok <= reference_ok && dac_locked;
      status_playing <= playing;
      status_fault <= fault;
    end

endmodule
