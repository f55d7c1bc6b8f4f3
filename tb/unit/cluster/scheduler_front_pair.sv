// Scheduler and cluster front wired as in the cluster, for out-of-context timing
module scheduler_front_pair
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
  input  logic [2:0]            stream_parked,
  input  logic [2:0]            written,
  input  logic [2:0]            playing,
  input  logic [2:0]            playout_ready,
  output logic [2:0]            parked_idle,
  input  logic [2:0]            start_held,
  input  logic                  frame_ahead,
  input  logic [2:0]            entry_pop,
  output logic                  launch,
  output logic                  running,
  output logic                  primed,
  output logic [2:0]            entry_valid,
  output playout_params_t [2:0] entry_params,
  output logic [2:0][14:0]      entry_start,
  output logic [2:0][4:0]       faults,
  output logic                  in_valid,
  output logic                  in_first,
  output logic [17:0]           in_re,
  output logic [17:0]           in_im,
  output logic [1:0]            in_size,
  output logic [10:0]           in_scale,
  output logic [1:0]            in_stream
);
  logic [2:0] head_valid;
  playout_params_t [2:0] head_params;
  logic ready_next, start;
  logic [1:0] start_stream;

  cluster_front u_front (.*);
  symbol_scheduler u_scheduler (.clk(clk_dp), .rst(rst_dp), .*);
endmodule
