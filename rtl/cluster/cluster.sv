// One cluster: grid rings, mapper, IFFT engine, scheduler, stream buffers and playout
module cluster
  import dursey_pkg::*;
(
  input  logic                  clk_sys,
  input  logic                  rst_sys,
  input  logic                  clk_dp,
  input  logic                  rst_dp,

  input  logic                  ring_wr_en,
  input  logic [1:0]            ring_wr_stream,
  input  logic [9:0]            ring_wr_addr,
  input  logic [31:0]           ring_wr_data,
  input  logic                  desc_wr_en,
  input  logic [1:0]            desc_wr_stream,
  input  logic [6:0]            desc_wr_addr,
  input  logic [31:0]           desc_wr_data,
  input  logic [2:0][2:0]       grids_written_gray,
  output logic [2:0][2:0]       grids_released_gray,

  input  logic                  sample_ce,
  input  logic                  committed,
  input  logic                  run,
  input  logic [14:0]           subframe_pos,
  input  logic                  frame_boundary,
  input  logic [2:0][31:0]      phase_increment,
  input  logic [2:0][31:0]      phase_increment_next,
  input  logic                  increment_switch,
  input  logic                  factor_restart,
  input  logic [2:0]            stream_enable,
  input  logic [2:0]            stream_parked,

  output logic [2:0][11:0]      sample_i,
  output logic [2:0][11:0]      sample_q,
  output logic                  primed,
  output logic [2:0][7:0]       status
);

  // front
  logic [2:0]            head_valid;
  playout_params_t [2:0] head_params;
  logic                  ready_next;
  logic                  start;
  logic [1:0]            start_stream;
  logic                  point_valid;
  logic                  point_first;
  logic [17:0]           point_re;
  logic [17:0]           point_im;
  logic [1:0]            point_size;
  logic [10:0]           point_scale;
  logic [1:0]            point_stream;

  cluster_front u_front (
    .clk_sys             (clk_sys),
    .rst_sys             (rst_sys),
    .clk_dp              (clk_dp),
    .rst_dp              (rst_dp),
    .ring_wr_en          (ring_wr_en),
    .ring_wr_stream      (ring_wr_stream),
    .ring_wr_addr        (ring_wr_addr),
    .ring_wr_data        (ring_wr_data),
    .desc_wr_en          (desc_wr_en),
    .desc_wr_stream      (desc_wr_stream),
    .desc_wr_addr        (desc_wr_addr),
    .desc_wr_data        (desc_wr_data),
    .grids_written_gray  (grids_written_gray),
    .grids_released_gray (grids_released_gray),
    .head_valid          (head_valid),
    .head_params         (head_params),
    .ready_next          (ready_next),
    .start               (start),
    .start_stream        (start_stream),
    .in_valid            (point_valid),
    .in_first            (point_first),
    .in_re               (point_re),
    .in_im               (point_im),
    .in_size             (point_size),
    .in_scale            (point_scale),
    .in_stream           (point_stream)
  );

  // engine
  logic        sample_valid;
  logic        sample_first;
  logic [17:0] sample_re;
  logic [17:0] sample_im;
  logic [1:0]  sample_size;
  logic [1:0]  sample_stream;

  ifft_engine u_engine (
    .clk        (clk_dp),
    .rst        (rst_dp),
    .in_valid   (point_valid),
    .in_first   (point_first),
    .in_re      (point_re),
    .in_im      (point_im),
    .in_size    (point_size),
    .in_scale   (point_scale),
    .in_stream  (point_stream),
    .out_valid  (sample_valid),
    .out_first  (sample_first),
    .out_re     (sample_re),
    .out_im     (sample_im),
    .out_size   (sample_size),
    .out_stream (sample_stream)
  );

  // scheduler
  logic                  launch;
  logic                  running;
  logic [2:0]            written;
  logic [2:0]            playing;
  logic [2:0]            playout_ready;
  logic [2:0]            parked_idle;
  logic [2:0]            start_held;
  logic                  frame_ahead;
  logic [2:0]            entry_valid;
  playout_params_t [2:0] entry_params;
  logic [2:0][14:0]      entry_start;
  logic [2:0]            entry_pop;
  logic [2:0][4:0]       faults;

  symbol_scheduler u_scheduler (
    .clk           (clk_dp),
    .rst           (rst_dp),
    .stream_parked (stream_parked),
    .sample_ce     (sample_ce),
    .committed     (committed),
    .run           (run),
    .head_valid    (head_valid),
    .head_params   (head_params),
    .ready_next    (ready_next),
    .start         (start),
    .start_stream  (start_stream),
    .written       (written),
    .launch        (launch),
    .running       (running),
    .primed        (primed),
    .playing       (playing),
    .playout_ready (playout_ready),
    .parked_idle   (parked_idle),
    .start_held    (start_held),
    .frame_ahead   (frame_ahead),
    .entry_valid   (entry_valid),
    .entry_params  (entry_params),
    .entry_start   (entry_start),
    .entry_pop     (entry_pop),
    .faults        (faults)
  );

  // stream buffers
  logic             read_enable;
  logic [2:0][11:0] read_addr;
  logic [2:0][35:0] read_data;

  stream_buffers u_buffers (
    .clk       (clk_dp),
    .rst       (rst_dp),
    .wr_valid  (sample_valid),
    .wr_first  (sample_first),
    .wr_re     (sample_re),
    .wr_im     (sample_im),
    .wr_size   (sample_size),
    .wr_stream (sample_stream),
    .written   (written),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data)
  );

  // playout
  logic [2:0] frame_error;
  logic [2:0] underrun;

  playout u_playout (
    .clk             (clk_dp),
    .rst             (rst_dp),
    .sample_ce       (sample_ce),
    .launch          (launch),
    .running         (running),
    .launch_offset   (subframe_pos != 15'd0),
    .frame_boundary  (frame_boundary),
    .stream_enable   (stream_enable),
    .phase_increment (phase_increment),
    .phase_increment_next (phase_increment_next),
    .increment_switch (increment_switch),
    .factor_restart  (factor_restart),
    .entry_valid     (entry_valid),
    .entry_params    (entry_params),
    .entry_start     (entry_start),
    .entry_pop       (entry_pop),
    .written         (written),
    .rd_en           (read_enable),
    .rd_addr         (read_addr),
    .rd_data         (read_data),
    .playing         (playing),
    .playout_ready   (playout_ready),
    .parked_idle     (parked_idle),
    .start_held      (start_held),
    .frame_ahead     (frame_ahead),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .frame_error     (frame_error),
    .underrun        (underrun)
  );

  // status events
  for (genvar t = 0; t < 3; t++) begin : g_status
    assign status[t][STATUS_BAD_WINDOW:STATUS_BAD_SIZE] = faults[t];
    assign status[t][STATUS_FRAME_LENGTH] = frame_error[t];
    assign status[t][STATUS_UNDERRUN] = underrun[t];
    assign status[t][7] = 1'b0;
  end

endmodule
