// SDRAM controller, host access and grid fetch on clk_sys, without the I/O cells
module memory_core #(
  parameter int INIT_CYCLES = 25000,
  parameter int REFRESH_INTERVAL = 960,
  parameter int SLOT_BITS = 2
) (
  input  logic clk_sys,
  input  logic rst_sys,

  // to sdram_phy
  output logic        cmd_cke,
  output logic        cmd_cs_n,
  output logic        cmd_ras_n,
  output logic        cmd_cas_n,
  output logic        cmd_we_n,
  output logic [1:0]  cmd_ba,
  output logic [12:0] cmd_addr,
  output logic        cmd_dqm,
  output logic [1:0]  wr_enable,
  output logic [63:0] wr_data,
  input  logic [63:0] phy_rd_data,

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

  logic        fetch_valid;
  logic        fetch_ready;
  logic [23:0] fetch_addr;
  logic [4:0]  fetch_len;
  logic [5+SLOT_BITS:0] fetch_tag;
  logic        host_read_valid;
  logic        host_read_ready;
  logic [23:0] host_read_addr;
  logic [4:0]  host_read_len;
  logic        host_read_last;
  logic        host_write_valid;
  logic        host_write_ready;
  logic [23:0] host_write_addr;
  logic [4:0]  host_write_len;
  logic        host_write_slot;
  logic        host_write_done;
  logic        wbuf_read;
  logic [5:0]  wbuf_addr;
  logic [63:0] wbuf_data;
  logic        rd_valid;
  logic        rd_host;
  logic [5+SLOT_BITS:0] rd_tag;
  logic        rd_first;
  logic        rd_last;
  logic [63:0] rd_data;
  logic        busy;

  sdram_ctrl #(
    .INIT_CYCLES(INIT_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .TAG_WIDTH(6 + SLOT_BITS)
  ) u_ctrl (.*);

  host_access u_host (
    .clk_sys, .rst_sys, .init_done,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .write_hold, .write_held,
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid, .host_rd_data, .host_rd_data_last,
    .host_read_valid, .host_read_ready, .host_read_addr, .host_read_len, .host_read_last,
    .host_write_valid, .host_write_ready, .host_write_addr, .host_write_len,
    .host_write_slot, .host_write_done,
    .wbuf_read, .wbuf_addr, .wbuf_data,
    .rd_valid, .rd_host, .rd_last, .rd_last_run(rd_tag[0]), .rd_data
  );

  grid_fetch #(.SLOT_BITS(SLOT_BITS)) u_fetch (
    .clk_sys, .rst_sys,
    .replay_enable, .playlist_base, .base_update, .playing_frame_gray,
    .dp_flush, .dp_flush_done, .stats_clear,
    .fetch_valid, .fetch_ready, .fetch_addr, .fetch_len, .fetch_tag,
    .rd_valid, .rd_host, .rd_tag, .rd_first, .rd_last, .rd_data,
    .ring_wr_en, .ring_wr_stream, .ring_wr_addr, .ring_wr_data,
    .desc_wr_en, .desc_wr_stream, .desc_wr_addr, .desc_wr_data,
    .grids_written_gray, .grids_released_gray,
    .worst_wait, .row_crossings, .swap_frame, .swap_pending, .walks_parked
  );

  // channel load
  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      busy_cycles <= '0;
      window_cycles <= '0;
    end else if (stats_clear) begin
      busy_cycles <= '0;
      window_cycles <= '0;
    end else if (window_cycles != '1) begin
      window_cycles <= window_cycles + 32'd1;
      busy_cycles <= busy_cycles + 32'(busy);
    end
  end

endmodule
