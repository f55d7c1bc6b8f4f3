// Stand-in for the memory side in the control testbench: answers the flush
// handshake and reports a swap for every base it is given
/* verilator lint_off UNUSEDPARAM */
module memory_top #(
  parameter int INIT_CYCLES = 25000,
  parameter int REFRESH_INTERVAL = 960
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic                  clk_sys,
  input  logic                  clk_mem_read,
  input  logic                  rst_sys,
  output logic                  sdram_a_clk,
  output logic                  sdram_a_cke,
  output logic                  sdram_a_cs_n,
  output logic                  sdram_a_ras_n,
  output logic                  sdram_a_cas_n,
  output logic                  sdram_a_we_n,
  output logic [1:0]            sdram_a_ba,
  output logic [12:0]           sdram_a_addr,
  output logic [3:0]            sdram_a_dqm,
  inout  wire  [31:0]           sdram_a_dq,
  output logic                  sdram_b_clk,
  output logic                  sdram_b_cke,
  output logic                  sdram_b_cs_n,
  output logic                  sdram_b_ras_n,
  output logic                  sdram_b_cas_n,
  output logic                  sdram_b_we_n,
  output logic [1:0]            sdram_b_ba,
  output logic [12:0]           sdram_b_addr,
  output logic [3:0]            sdram_b_dqm,
  inout  wire  [31:0]           sdram_b_dq,
  input  logic                  host_wr_valid,
  output logic                  host_wr_ready,
  input  logic [23:0]           host_wr_addr,
  input  logic [63:0]           host_wr_data,
  input  logic                  host_wr_last,
  input  logic                  write_hold,
  output logic                  write_held,
  input  logic                  host_rd_valid,
  output logic                  host_rd_ready,
  input  logic [23:0]           host_rd_addr,
  input  logic [7:0]            host_rd_len,
  output logic                  host_rd_data_valid,
  output logic [63:0]           host_rd_data,
  output logic                  host_rd_data_last,
  input  logic                  replay_enable,
  input  logic [26:0]           playlist_base,
  input  logic                  base_update,
  input  logic [7:0]            playing_frame_gray,
  input  logic                  dp_flush,
  output logic                  dp_flush_done,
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
  input  logic                  stats_clear,
  output logic                  init_done,
  output logic [15:0]           worst_wait,
  output logic [15:0]           row_crossings,
  output logic [31:0]           busy_cycles,
  output logic [31:0]           window_cycles,
  output logic [7:0]            swap_frame,
  output logic                  swap_pending,
  output logic [11:0]           walks_parked
);

  logic [31:0] count;
  logic [63:0] captured;
  logic [26:0] base;

  assign walks_parked = '0;

  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) begin
      count <= '0;
      init_done <= 1'b0;
      dp_flush_done <= 1'b0;
      swap_pending <= 1'b0;
      swap_frame <= '0;
      base <= '0;
      worst_wait <= '0;
      row_crossings <= '0;
      busy_cycles <= '0;
      window_cycles <= '0;
    end else begin
      count <= count + 32'd1;
      init_done <= 1'b1;
      dp_flush_done <= dp_flush;
      if (base_update) begin
        base <= playlist_base;
        swap_pending <= 1'b1;
        swap_frame <= playing_frame_gray + 8'd2;
      end
      worst_wait <= stats_clear ? '0 : {15'd0, replay_enable} ^ base[15:0] ^ {5'd0, base[26:16]};
      row_crossings <= stats_clear ? '0 : base[26:11] ^ {15'd0, dp_flush};
      window_cycles <= stats_clear ? '0 : window_cycles + 32'd1;
      busy_cycles <= captured[31:0] ^ captured[63:32] ^ {host_wr_addr, 8'd0} ^ {host_rd_addr, host_rd_len};
    end

  always_ff @(posedge clk_mem_read) captured <= {sdram_b_dq, sdram_a_dq} ^ host_wr_data;

  assign {sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} = count[5:0];
  assign {sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n} = count[11:6];
  assign sdram_a_ba = count[1:0];
  assign sdram_b_ba = count[2:1];
  assign sdram_a_addr = count[12:0];
  assign sdram_b_addr = count[13:1];
  assign sdram_a_dqm = count[3:0];
  assign sdram_b_dqm = count[4:1];
  assign sdram_a_dq = count[31] ? count : 'z;
  assign sdram_b_dq = count[30] ? count : 'z;

  assign ring_wr_en = '0;
  assign ring_wr_stream = '0;
  assign ring_wr_addr = '0;
  assign ring_wr_data = '0;
  assign desc_wr_en = '0;
  assign desc_wr_stream = '0;
  assign desc_wr_addr = '0;
  assign desc_wr_data = '0;
  assign grids_written_gray = grids_released_gray;
  assign host_wr_ready = 1'b0;
  assign write_held = write_hold;
  assign host_rd_ready = 1'b0;
  assign host_rd_data_valid = 1'b0;
  assign host_rd_data = '0;
  assign host_rd_data_last = 1'b0;

  logic unused_inputs;
  assign unused_inputs = ^{host_wr_valid, host_wr_last, host_rd_valid};

endmodule
