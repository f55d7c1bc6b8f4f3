// Controller and host access without the grid fetch, for out-of-context timing
module sdram_ctrl_ooc #(
  parameter int TAG_WIDTH = 8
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
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [23:0] host_rd_addr,
  input  logic [7:0]  host_rd_len,
  output logic        host_rd_data_valid,
  output logic [63:0] host_rd_data,
  output logic        host_rd_data_last,

  // grid fetch side
  input  logic                 fetch_valid,
  output logic                 fetch_ready,
  input  logic [23:0]          fetch_addr,
  input  logic [4:0]           fetch_len,
  input  logic [TAG_WIDTH-1:0] fetch_tag,
  output logic                 rd_valid,
  output logic                 rd_host,
  output logic [TAG_WIDTH-1:0] rd_tag,
  output logic                 rd_first,
  output logic                 rd_last,
  output logic [63:0]          rd_data,

  output logic init_done,
  output logic busy
);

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

  sdram_ctrl #(.TAG_WIDTH(TAG_WIDTH)) u_ctrl (.*);

  host_access u_host (
    .clk_sys, .rst_sys, .init_done,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .write_hold(1'b0), .write_held(),
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid, .host_rd_data, .host_rd_data_last,
    .host_read_valid, .host_read_ready, .host_read_addr, .host_read_len, .host_read_last,
    .host_write_valid, .host_write_ready, .host_write_addr, .host_write_len,
    .host_write_slot, .host_write_done,
    .wbuf_read, .wbuf_addr, .wbuf_data,
    .rd_valid, .rd_host, .rd_last, .rd_last_run(rd_tag[0]), .rd_data
  );

endmodule
