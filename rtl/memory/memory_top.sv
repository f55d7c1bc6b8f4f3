// Memory side on clk_sys: SDRAM I/O cells, controller, host access and grid fetch
module memory_top #(
  parameter int INIT_CYCLES = 25000,
  parameter int REFRESH_INTERVAL = 960,
  parameter int SLOT_BITS = 2
) (
  input  logic clk_sys,
  input  logic clk_mem_read,
  input  logic rst_sys,

  // SDRAM A, bytes 0 to 3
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

  // SDRAM B, bytes 4 to 7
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

  // host port
  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [23:0] host_wr_addr,
  input  logic [63:0] host_wr_data,
  input  logic        host_wr_last,
  input  logic        write_hold,
  output logic        write_held,
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [23:0] host_rd_addr,
  input  logic [7:0]  host_rd_len,
  output logic        host_rd_data_valid,
  output logic [63:0] host_rd_data,
  output logic        host_rd_data_last,

  // replay control
  input  logic        replay_enable,
  input  logic [26:0] playlist_base,
  input  logic        base_update,
  input  logic [7:0]  playing_frame_gray,
  input  logic        dp_flush,
  output logic        dp_flush_done,

  // cluster write ports
  output logic [3:0]            ring_wr_en,
  output logic [3:0][1:0]       ring_wr_stream,
  output logic [3:0][9:0]       ring_wr_addr,
  output logic [3:0][31:0]      ring_wr_data,
  output logic [3:0]            desc_wr_en,
  output logic [3:0][1:0]       desc_wr_stream,
  output logic [3:0][6:0]       desc_wr_addr,
  output logic [3:0][31:0]      desc_wr_data,
  output logic [3:0][2:0][2:0]  grids_written_gray,
  input  logic [3:0][2:0][2:0]  grids_released_gray,

  // status
  input  logic        stats_clear,
  output logic        init_done,
  output logic [15:0] worst_wait,
  output logic [15:0] row_crossings,
  output logic [31:0] busy_cycles,
  output logic [31:0] window_cycles,
  output logic [7:0]  swap_frame,
  output logic        swap_pending,
  output logic [11:0] walks_parked
);

  logic        cmd_cke;
  logic        cmd_cs_n;
  logic        cmd_ras_n;
  logic        cmd_cas_n;
  logic        cmd_we_n;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_addr;
  logic        cmd_dqm;
  logic [1:0]  wr_enable;
  logic [63:0] wr_data;
  logic [63:0] phy_rd_data;

  memory_core #(
    .INIT_CYCLES(INIT_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .SLOT_BITS(SLOT_BITS)
  ) u_core (.*);

  sdram_phy u_phy (.*, .rd_data(phy_rd_data));

endmodule
