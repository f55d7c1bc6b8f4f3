// Front of a cluster: grid rings, descriptor queues and the mapper
module cluster_front (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_dp,
  input  logic        rst_dp,

  input  logic        ring_wr_en,
  input  logic [1:0]  ring_wr_stream,
  input  logic [9:0]  ring_wr_addr,
  input  logic [31:0] ring_wr_data,
  input  logic        desc_wr_en,
  input  logic [1:0]  desc_wr_stream,
  input  logic [6:0]  desc_wr_addr,
  input  logic [31:0] desc_wr_data,
  input  logic [2:0][2:0] grids_written_gray,
  output logic [2:0][2:0] grids_released_gray,

  output logic [2:0]  head_valid,
  output dursey_pkg::playout_params_t [2:0] head_params,
  output logic        ready_next,
  input  logic        start,
  input  logic [1:0]  start_stream,

  output logic        in_valid,
  output logic        in_first,
  output logic [17:0] in_re,
  output logic [17:0] in_im,
  output logic [1:0]  in_size,
  output logic [10:0] in_scale,
  output logic [1:0]  in_stream
);

  logic take;
  logic [1:0] take_stream;
  logic record_valid, record_used;
  logic [2:0] record_index, record_modulation;
  logic [6:0] record_first, record_last;
  logic [1:0] record_stride;
  logic [11:0] record_mask;
  logic [3:0] record_per_block;
  logic [15:0] record_gain;
  logic [10:0] record_offset;
  logic table_done, table_null;
  logic [1:0] table_size;
  logic [10:0] table_stage_scale;
  logic [7:0] table_carrier_blocks;
  logic [9:0] table_base;
  logic [1:0] ring_rd_stream;
  logic [11:0] ring_rd_addr;
  logic [7:0] ring_rd_byte;
  logic release_grid;
  logic [1:0] release_stream;

  grid_rings rings (.*);

  mapper point_mapper (
    .clk(clk_dp),
    .rst(rst_dp),
    .*
  );

endmodule
