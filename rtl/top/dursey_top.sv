// dursey-ofdm top level for the LFE5U-85F in the CABGA554 package
module dursey_top #(
  parameter logic [47:0] MAC_ADDRESS = 48'h0200_0000_0001,
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0102
) (
  // DAC reference and left connector, bank 6
  input  logic        clk_ref,
  output logic [7:0]  left_data,
  output logic        left_clk,
  output logic        left_frame,

  // right connector and Ethernet PHY, bank 3
  output logic [7:0]  right_data,
  output logic        right_clk,
  output logic        right_frame,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // oscillator and SDRAM A, banks 7 and 0
  input  logic        clk_osc,
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  // SDRAM B, banks 2 and 1
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  // tester and status, bank 4
  input  logic        frame_sync,
  output logic        status_ref_ok,
  output logic        status_playing,
  output logic        status_fault,
  output logic        status_host
);

  import dursey_pkg::*;

  // clocks
  logic clk_dp;
  logic eclk_source;
  logic clk_sys;
  logic clk_sys_90;
  logic clk_mem_read;
  logic clk_ctl;
  logic sys_pll_locked;
  logic dac_pll_locked;
  logic dac_pll_reset;

  pll_sys system_pll (
    .clk_osc, .clk_sys, .clk_sys_90, .clk_mem_read, .clk_ctl, .locked(sys_pll_locked)
  );

  pll_dac dac_pll (
    .clk_ref, .pll_reset(dac_pll_reset), .clk_dp, .eclk_source, .locked(dac_pll_locked)
  );

  // resets
  logic rst_ctl;
  logic rst_ref;
  logic rst_mem;
  logic rst_host;
  logic rst_ring;
  logic rst_eth_rx;
  logic rst_dp;
  logic rst_mem_link;
  logic rst_host_link;
  logic rst_dp_link;
  logic host_reset_active;
  logic dp_clock_ok;
  logic replay_enable;
  logic restart_request;
  logic memory_reset_request;
  logic host_reset_request;
  logic write_hold;
  logic write_held;
  logic slip_request;
  logic settings_valid;
  logic settings_settled;
  logic dp_flush;
  logic dp_flush_done;
  logic [2:0] dp_state;
  logic event_slip;
  logic event_restart;

  reset_sequencer sequencer (
    .clk_ctl, .sys_pll_locked, .rst_ctl,
    .clk_ref, .rst_ref,
    .clk_sys, .rst_mem, .rst_host, .rst_ring,
    .clk_eth_rx(rgmii_rxc), .rst_eth_rx,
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

  // frame sync, captured in the I/O cell
  (* syn_useioff *) logic frame_sync_sampled;

  always_ff @(posedge clk_dp) frame_sync_sampled <= frame_sync;

  // frame timing
  logic sample_ce;
  logic frame_boundary;
  logic sample_ce_early;
  logic [14:0] subframe_pos_early;
  logic frame_boundary_early;
  logic frame_tail_early;
  logic committed_early;
  logic run_early;
  logic fs_event;
  logic run;
  logic [31:0] frame_count;
  logic [7:0] playing_frame_gray;
  logic missing_pulse;
  logic [CLUSTERS-1:0] cluster_primed;

  // Playout waits for both LVDS sides too. They are normally ready long
  // before the first boundary, and a start-up that needs a third attempt
  // delays the start by whole frames, never by bits.
  logic [1:0] side_ready;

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

  // clusters
  logic [CLUSTERS-1:0] ring_wr_en;
  logic [CLUSTERS-1:0][1:0] ring_wr_stream;
  logic [CLUSTERS-1:0][9:0] ring_wr_addr;
  logic [CLUSTERS-1:0][31:0] ring_wr_data;
  logic [CLUSTERS-1:0] desc_wr_en;
  logic [CLUSTERS-1:0][1:0] desc_wr_stream;
  logic [CLUSTERS-1:0][6:0] desc_wr_addr;
  logic [CLUSTERS-1:0][31:0] desc_wr_data;
  logic [CLUSTERS-1:0][2:0][2:0] grids_written_gray;
  logic [CLUSTERS-1:0][2:0][2:0] grids_released_gray;
  logic [CLUSTERS-1:0] fetch_ring_wr_en;
  logic [CLUSTERS-1:0][1:0] fetch_ring_wr_stream;
  logic [CLUSTERS-1:0][9:0] fetch_ring_wr_addr;
  logic [CLUSTERS-1:0][31:0] fetch_ring_wr_data;
  logic [CLUSTERS-1:0] fetch_desc_wr_en;
  logic [CLUSTERS-1:0][1:0] fetch_desc_wr_stream;
  logic [CLUSTERS-1:0][6:0] fetch_desc_wr_addr;
  logic [CLUSTERS-1:0][31:0] fetch_desc_wr_data;
  logic [CLUSTERS-1:0][2:0][2:0] fetch_grids_written_gray;
  logic [CLUSTERS-1:0][2:0][11:0] cluster_i;
  logic [CLUSTERS-1:0][2:0][11:0] cluster_q;
  logic [CLUSTERS-1:0][2:0][7:0] cluster_status;
  logic [STREAMS-1:0] walks_parked;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    // Each cluster gets its own copy of the frame timing, registered from the
    // early signals with the same reset, so it agrees with the outputs of
    // frame timing in every cycle. Fed from registers, the copies can be
    // placed in the cluster, and keep stops Yosys from merging them.
    (* keep *) logic cluster_sample_ce;
    (* keep *) logic cluster_committed;
    (* keep *) logic cluster_run;
    (* keep *) logic [14:0] cluster_subframe_pos;
    (* keep *) logic cluster_frame_boundary;
    (* keep *) logic [2:0][31:0] cluster_phase_increment;
    (* keep *) logic [2:0][31:0] cluster_phase_next;
    (* keep *) logic cluster_increment_switch;
    (* keep *) logic cluster_factor_restart;
    (* keep *) logic [2:0] cluster_stream_enable;

    // The cluster stays in reset until the stream settings have been taken,
    // because a cluster released with every stream still disabled would
    // report primed at once. Its reset comes from a register of its own, so
    // the net that fans out to the whole cluster starts beside it and not in
    // the middle of the die, where one shared net was the most congested of
    // the grade-7 design. Release comes a cycle after the settings are taken.
    (* keep *) logic cluster_reset;

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) cluster_reset <= 1'b1;
      else cluster_reset <= !settings_valid;

    (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        cluster_sample_ce <= 1'b0;
        cluster_committed <= 1'b0;
        cluster_run <= 1'b0;
        cluster_subframe_pos <= '0;
        cluster_frame_boundary <= 1'b0;
        cluster_phase_increment <= '0;
        cluster_phase_next <= '0;
        cluster_increment_switch <= 1'b0;
        cluster_factor_restart <= 1'b0;
        cluster_stream_enable <= '0;
      end else begin
        cluster_sample_ce <= sample_ce_early;
        cluster_committed <= committed_early;
        cluster_run <= run_early;
        cluster_subframe_pos <= subframe_pos_early;
        cluster_frame_boundary <= frame_boundary_early;
        if (increment_take_early) cluster_phase_increment <= phase_increment_early[3*c +: 3];
        cluster_phase_next <= phase_increment_early[3*c +: 3];
        cluster_increment_switch <= increment_switch_early;
        cluster_factor_restart <= increment_restart_early;
        cluster_stream_enable <= stream_enable_early[3*c +: 3];
      end

    // A walk changes between parked and listed only at a table read, and the
    // cluster acts on the level only after it has held for its settle count,
    // so two flops per stream are enough. The flops are confined to the
    // cluster's quadrant with the other copies.
    logic [2:0] cluster_stream_parked;

    cdc_sync #(.WIDTH(3)) cluster_parked_sync (
      .clk(clk_dp), .rst(rst_dp), .level_in(walks_parked[3*c +: 3]),
      .level_out(cluster_stream_parked)
    );

    ring_port_pipe ports (
      .clk(clk_sys), .rst(rst_ring),
      .ring_wr_en_in(fetch_ring_wr_en[c]), .ring_wr_stream_in(fetch_ring_wr_stream[c]),
      .ring_wr_addr_in(fetch_ring_wr_addr[c]), .ring_wr_data_in(fetch_ring_wr_data[c]),
      .desc_wr_en_in(fetch_desc_wr_en[c]), .desc_wr_stream_in(fetch_desc_wr_stream[c]),
      .desc_wr_addr_in(fetch_desc_wr_addr[c]), .desc_wr_data_in(fetch_desc_wr_data[c]),
      .grids_written_gray_in(fetch_grids_written_gray[c]),
      .ring_wr_en(ring_wr_en[c]), .ring_wr_stream(ring_wr_stream[c]),
      .ring_wr_addr(ring_wr_addr[c]), .ring_wr_data(ring_wr_data[c]),
      .desc_wr_en(desc_wr_en[c]), .desc_wr_stream(desc_wr_stream[c]),
      .desc_wr_addr(desc_wr_addr[c]), .desc_wr_data(desc_wr_data[c]),
      .grids_written_gray(grids_written_gray[c])
    );

    cluster engine (
      .clk_sys, .rst_sys(rst_ring), .clk_dp, .rst_dp(cluster_reset),
      .ring_wr_en(ring_wr_en[c]), .ring_wr_stream(ring_wr_stream[c]),
      .ring_wr_addr(ring_wr_addr[c]), .ring_wr_data(ring_wr_data[c]),
      .desc_wr_en(desc_wr_en[c]), .desc_wr_stream(desc_wr_stream[c]),
      .desc_wr_addr(desc_wr_addr[c]), .desc_wr_data(desc_wr_data[c]),
      .grids_written_gray(grids_written_gray[c]), .grids_released_gray(grids_released_gray[c]),
      .sample_ce(cluster_sample_ce), .committed(cluster_committed), .run(cluster_run),
      .subframe_pos(cluster_subframe_pos),
      .frame_boundary(cluster_frame_boundary),
      .phase_increment(cluster_phase_increment), .phase_increment_next(cluster_phase_next),
      .increment_switch(cluster_increment_switch), .factor_restart(cluster_factor_restart),
      .stream_enable(cluster_stream_enable), .stream_parked(cluster_stream_parked),
      .sample_i(cluster_i[c]), .sample_q(cluster_q[c]),
      .primed(cluster_primed[c]), .status(cluster_status[c])
    );
  end

  // memory side
  logic memory_replay_enable;
  logic base_update;
  logic [26:0] playlist_base;
  logic stats_clear;
  logic init_done;
  logic [15:0] worst_wait;
  logic [15:0] row_crossings;
  logic [31:0] busy_cycles;
  logic [31:0] window_cycles;
  logic [7:0] swap_frame;
  logic swap_pending;
  logic host_wr_valid;
  logic host_wr_ready;
  logic [23:0] host_wr_addr;
  logic [63:0] host_wr_data;
  logic host_wr_last;
  logic host_rd_valid;
  logic host_rd_ready;
  logic [23:0] host_rd_addr;
  logic [7:0] host_rd_len;
  logic host_rd_data_valid;
  logic [63:0] host_rd_data;
  logic host_rd_data_last;
  logic memory_rd_data_valid;
  logic [63:0] memory_rd_data;
  logic memory_rd_data_last;

  memory_top memory (
    .clk_sys, .clk_mem_read, .rst_sys(rst_mem),
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .write_hold, .write_held,
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid(memory_rd_data_valid), .host_rd_data(memory_rd_data),
    .host_rd_data_last(memory_rd_data_last),
    .replay_enable(memory_replay_enable), .playlist_base, .base_update, .playing_frame_gray,
    .dp_flush, .dp_flush_done,
    .ring_wr_en(fetch_ring_wr_en), .ring_wr_stream(fetch_ring_wr_stream),
    .ring_wr_addr(fetch_ring_wr_addr), .ring_wr_data(fetch_ring_wr_data),
    .desc_wr_en(fetch_desc_wr_en), .desc_wr_stream(fetch_desc_wr_stream),
    .desc_wr_addr(fetch_desc_wr_addr), .desc_wr_data(fetch_desc_wr_data),
    .grids_written_gray(fetch_grids_written_gray), .grids_released_gray,
    .stats_clear, .init_done, .worst_wait, .row_crossings, .busy_cycles, .window_cycles, .swap_frame,
    .swap_pending, .walks_parked
  );

  // LVDS sides
  logic [PLAYOUT_DELAY-1:0] frame_marks;
  logic [1:0][143:0] side_word;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) frame_marks <= '0;
    else if (sample_ce) frame_marks <= PLAYOUT_DELAY'({frame_marks, frame_boundary});

  wire frame_first = frame_marks[PLAYOUT_DELAY-1];

  // The sides start their edge clocks from the first sample enable, which
  // comes with the pulse that aligns the grid, so they are ready by the first
  // frame boundary. It is a whole number of sample pairs ahead of that
  // boundary and so lies on the sides' own grid.
  logic grid_started;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) grid_started <= 1'b0;
    else if (sample_ce) grid_started <= 1'b1;

  wire grid_start = sample_ce && !grid_started;

  // The sides expect the frame-sync event one sample period ahead of the
  // frame marker, and their mute lifts with the first played sample, so
  // both follow the clusters' playout delay.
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

  wire side_fs_event = event_marks[EVENT_DELAY-1];
  wire side_mute = !run_marks[PLAYOUT_DELAY-1];

  for (genvar side = 0; side < 2; side++) begin : g_side_word
    for (genvar t = 0; t < 6; t++) begin : g_stream
      assign side_word[side][24*t +: 24] = {cluster_i[2*side + t/3][t%3], cluster_q[2*side + t/3][t%3]};
    end
  end

  logic [11:0] side_events;

  // own copies of the sample enable for the two edges, as for the clusters
  (* keep *) logic left_sample_ce;
  (* keep *) logic right_sample_ce;

  (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) left_sample_ce <= 1'b0;
    else left_sample_ce <= sample_ce_early;

  (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) right_sample_ce <= 1'b0;
    else right_sample_ce <= sample_ce_early;

  lvds_side #(.SIDE(0)) left_side (
    .clk_dp, .rst_dp, .eclk_pll(eclk_source),
    .sample_ce(left_sample_ce), .sample_word(side_word[0]), .frame_first, .mute(side_mute), .fs_event(side_fs_event),
    .ready(side_ready[0]), .restart(side_events[0]), .slip(side_events[1]),
    .misaligned(side_events[2]), .underrun(side_events[3]), .realign(side_events[4]),
    .frame_mismatch(side_events[5]),
    .data_pins(left_data), .clock_pin(left_clk), .frame_pin(left_frame)
  );

  lvds_side #(.SIDE(1)) right_side (
    .clk_dp, .rst_dp, .eclk_pll(eclk_source),
    .sample_ce(right_sample_ce), .sample_word(side_word[1]), .frame_first, .mute(side_mute), .fs_event(side_fs_event),
    .ready(side_ready[1]), .restart(side_events[6]), .slip(side_events[7]),
    .misaligned(side_events[8]), .underrun(side_events[9]), .realign(side_events[10]),
    .frame_mismatch(side_events[11]),
    .data_pins(right_data), .clock_pin(right_clk), .frame_pin(right_frame)
  );

  // registers and their crossings
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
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
  logic [31:0] host_session;
  logic [3:0] eth_rx_events;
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
    .clk_dp, .rst_dp, .rst_status(rst_dp_status), .stream_status(cluster_status), .side_events,
    .side_ready, .missing_pulse,
    .settings_taken, .settings_frame, .frame_count, .run, .primed(&cluster_primed),
    .delivered_sequence(dp_delivered_sequence), .snapshot_valid(dp_snapshot_source_valid),
    .snapshot_data(dp_snapshot_source), .snapshot_ready(dp_snapshot_source_ready)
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

  // host port
  logic host_active;

  // The host port samples the memory reset as a level, so it gets a copy
  // that is released on clk_sys like any reset and never as a raw input.
  logic [1:0] memory_reset_seen;

  always_ff @(posedge clk_sys or posedge rst_mem)
    if (rst_mem) memory_reset_seen <= 2'b11;
    else memory_reset_seen <= {memory_reset_seen[0], 1'b0};

  // Read data leaves the SDRAM phy at the left edge, half a die away from the
  // host port, so it takes one register on the way. Nothing pushes back on it.
  always_ff @(posedge clk_sys or posedge rst_mem)
    if (rst_mem) begin
      host_rd_data_valid <= 1'b0;
      host_rd_data_last <= 1'b0;
    end else begin
      host_rd_data_valid <= memory_rd_data_valid;
      host_rd_data_last <= memory_rd_data_last;
    end

  always_ff @(posedge clk_sys) host_rd_data <= memory_rd_data;

  host_port #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) host (
    .clk_sys, .rst_host, .clk_sys_90, .rst_eth_rx,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid, .host_rd_data, .host_rd_data_last,
    .memory_in_reset(memory_reset_seen[1]), .host_session, .eth_rx_events, .host_active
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

  assign status_host = host_active;

endmodule
