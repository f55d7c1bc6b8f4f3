// Stand-in for the cluster, used only until rtl/cluster/cluster.sv exists
module cluster (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             clk_dp,
  input  logic             rst_dp,
  input  logic             ring_wr_en,
  input  logic [1:0]       ring_wr_stream,
  input  logic [9:0]       ring_wr_addr,
  input  logic [31:0]      ring_wr_data,
  input  logic             desc_wr_en,
  input  logic [1:0]       desc_wr_stream,
  input  logic [6:0]       desc_wr_addr,
  input  logic [31:0]      desc_wr_data,
  input  logic [2:0][2:0]  grids_written_gray,
  output logic [2:0][2:0]  grids_released_gray,
  input  logic             sample_ce,
  input  logic             committed,
  input  logic             run,
  input  logic [14:0]      subframe_pos,
  input  logic             frame_boundary,
  input  logic [2:0][31:0] phase_increment,
  input  logic [2:0][31:0] phase_increment_next,
  input  logic             increment_switch,
  input  logic             factor_restart,
  input  logic [2:0]       stream_enable,
  input  logic [2:0]       stream_parked,
  output logic [2:0][11:0] sample_i,
  output logic [2:0][11:0] sample_q,
  output logic             primed,
  output logic [2:0][7:0]  status
);

  logic [31:0] checksum;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) checksum <= '0;
    else if (ring_wr_en || desc_wr_en)
      checksum <= checksum ^ ring_wr_data ^ desc_wr_data
                  ^ {ring_wr_stream, ring_wr_addr, desc_wr_stream, desc_wr_addr, 11'd0};

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      grids_released_gray <= '0;
      sample_i <= '0;
      sample_q <= '0;
      primed <= 1'b0;
      status <= '0;
    end else begin
      grids_released_gray <= grids_written_gray;
      primed <= 1'b1;
      if (sample_ce && run) begin
        sample_i <= {3{subframe_pos[11:0] ^ {9'd0, subframe_pos[14:12]} ^ checksum[11:0]}}
                    ^ {phase_increment[2][31:20], phase_increment[1][31:20], phase_increment[0][31:20]}
                    ^ {phase_increment_next[2][31:20], phase_increment_next[1][31:20], phase_increment_next[0][31:20]};
        sample_q <= {{11'd0, stream_enable[2] ^ stream_parked[2]}, {11'd0, stream_enable[1] ^ stream_parked[1]},
                     {11'd0, stream_enable[0] ^ stream_parked[0]}}
                    ^ {3{11'd0, frame_boundary ^ committed}} ^ {3{11'd0, increment_switch ^ factor_restart}};
      end
    end

endmodule
