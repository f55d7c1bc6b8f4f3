// Stream buffers and playout wired as in the cluster, for out-of-context timing
module playout_stage
  import dursey_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  wr_valid,
  input  logic                  wr_first,
  input  logic [17:0]           wr_re,
  input  logic [17:0]           wr_im,
  input  logic [1:0]            wr_size,
  input  logic [1:0]            wr_stream,
  output logic [2:0]            written,

  input  logic                  sample_ce,
  input  logic                  launch,
  input  logic                  running,
  input  logic                  launch_offset,
  input  logic                  frame_boundary,
  input  logic [2:0]            stream_enable,
  input  logic [2:0][31:0]      phase_increment,
  input  logic [2:0][31:0]      phase_increment_next,
  input  logic                  increment_switch,
  input  logic                  factor_restart,

  input  logic [2:0]            entry_valid,
  input  playout_params_t [2:0] entry_params,
  input  logic [2:0][14:0]      entry_start,
  output logic [2:0]            entry_pop,

  output logic [2:0]            playing,
  output logic [2:0]            playout_ready,
  input  logic [2:0]            parked_idle,
  output logic [2:0]            start_held,
  output logic                  frame_ahead,
  output logic [2:0][11:0]      sample_i,
  output logic [2:0][11:0]      sample_q,
  output logic [2:0]            frame_error,
  output logic [2:0]            underrun
);

  logic             read_enable;
  logic [2:0][11:0] read_addr;
  logic [2:0][35:0] read_data;

  stream_buffers u_buffers (
    .clk       (clk),
    .rst       (rst),
    .wr_valid  (wr_valid),
    .wr_first  (wr_first),
    .wr_re     (wr_re),
    .wr_im     (wr_im),
    .wr_size   (wr_size),
    .wr_stream (wr_stream),
    .written   (written),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data)
  );

  playout u_playout (
    .clk             (clk),
    .rst             (rst),
    .sample_ce       (sample_ce),
    .launch          (launch),
    .running         (running),
    .launch_offset   (launch_offset),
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

endmodule
