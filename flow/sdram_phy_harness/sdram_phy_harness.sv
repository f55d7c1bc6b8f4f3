// Place-and-route harness of the memory side on the real SDRAM pins
module sdram_phy_harness (
  input  logic        clk_osc,
  input  logic        harness_reset,
  input  logic        harness_serial,
  output logic        harness_fold,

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

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq
);

  // clocks and reset as in the top level
  logic clk_sys;
  logic clk_mem_read;
  logic locked;
  logic rst_sys;

  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_sys_90;
  logic clk_ctl;
  /* verilator lint_on UNUSEDSIGNAL */

  pll_sys system_pll (.clk_osc, .clk_sys, .clk_sys_90, .clk_mem_read, .clk_ctl, .locked);

  cdc_reset reset_sync (.clk(clk_sys), .reset_request(harness_reset || !locked), .rst(rst_sys));

  // Every input of the memory side comes from one shift chain, so that synthesis
  // keeps the whole write and read path without a pin per bit.
  localparam int CHAIN = 198;

  logic [CHAIN-1:0] chain;

  always_ff @(posedge clk_sys) chain <= {chain[CHAIN-2:0], harness_serial};

  logic        host_wr_ready;
  logic        host_rd_ready;
  logic        host_rd_data_valid;
  logic [63:0] host_rd_data;
  logic        host_rd_data_last;
  logic        dp_flush_done;
  logic [3:0]            ring_wr_en;
  logic [3:0][1:0]       ring_wr_stream;
  logic [3:0][9:0]       ring_wr_addr;
  logic [3:0][31:0]      ring_wr_data;
  logic [3:0]            desc_wr_en;
  logic [3:0][1:0]       desc_wr_stream;
  logic [3:0][6:0]       desc_wr_addr;
  logic [3:0][31:0]      desc_wr_data;
  logic [3:0][2:0][2:0]  grids_written_gray;
  logic        init_done;
  logic [15:0] worst_wait;
  logic [15:0] row_crossings;
  logic [31:0] busy_cycles;
  logic [31:0] window_cycles;
  logic [7:0]  swap_frame;
  logic        swap_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        write_held;
  logic [11:0] walks_parked;
  /* verilator lint_on UNUSEDSIGNAL */

  memory_top memory (
    .clk_sys, .clk_mem_read, .rst_sys,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .host_wr_valid(chain[0]), .host_wr_ready, .host_wr_addr(chain[24:1]), .host_wr_data(chain[88:25]),
    .host_wr_last(chain[89]), .write_hold(1'b0), .write_held, .host_rd_valid(chain[90]), .host_rd_ready, .host_rd_addr(chain[114:91]),
    .host_rd_len(chain[122:115]), .host_rd_data_valid, .host_rd_data, .host_rd_data_last,
    .replay_enable(chain[123]), .playlist_base(chain[150:124]), .base_update(chain[151]),
    .playing_frame_gray(chain[159:152]), .dp_flush(chain[160]), .dp_flush_done,
    .ring_wr_en, .ring_wr_stream, .ring_wr_addr, .ring_wr_data,
    .desc_wr_en, .desc_wr_stream, .desc_wr_addr, .desc_wr_data,
    .grids_written_gray, .grids_released_gray(chain[196:161]),
    .stats_clear(chain[197]), .init_done, .worst_wait, .row_crossings, .busy_cycles, .window_cycles,
    .swap_frame, .swap_pending, .walks_parked
  );

  // outputs folded in two registered steps
  localparam int OUTPUTS = 576;
  localparam int GROUPS = OUTPUTS / 32;

  logic [OUTPUTS-1:0] outputs;
  logic [GROUPS-1:0] fold_stage;

  assign outputs = {host_wr_ready, host_rd_ready, host_rd_data_valid, host_rd_data, host_rd_data_last,
                    dp_flush_done, ring_wr_en, ring_wr_stream, ring_wr_addr, ring_wr_data,
                    desc_wr_en, desc_wr_stream, desc_wr_addr, desc_wr_data, grids_written_gray,
                    init_done, worst_wait, row_crossings, busy_cycles, window_cycles, swap_frame, swap_pending,
                    17'b0};

  always_ff @(posedge clk_sys) begin
    for (int group = 0; group < GROUPS; group++) fold_stage[group] <= ^outputs[32*group +: 32];
    harness_fold <= ^fold_stage;
  end

endmodule
