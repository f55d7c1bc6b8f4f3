// Four-state check: no unknown level on a control output of dursey_top after reset
`timescale 1ns/1ps

module tb_xcheck;

  import top_bench_pkg::*;

  localparam real BOARD_FLIGHT = 0.5;

  logic clk_ref;
  logic clk_osc;
  logic rgmii_rxc;
  logic frame_sync;

  clock_sources clocks (.clk_ref, .clk_osc, .clk_phy_rx(rgmii_rxc));

  frame_sync_gen tester (.clk_ref, .frame_sync);

  logic [7:0] left_data;
  logic left_clk;
  logic left_frame;
  logic [7:0] right_data;
  logic right_clk;
  logic right_frame;
  logic rgmii_txc;
  logic rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic phy_mdc;
  wire phy_mdio;
  logic phy_reset_n;
  logic sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  logic [1:0] sdram_a_ba;
  logic [12:0] sdram_a_addr;
  logic [3:0] sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  logic sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  logic [1:0] sdram_b_ba;
  logic [12:0] sdram_b_addr;
  logic [3:0] sdram_b_dqm;
  wire [31:0] sdram_b_dq;
  logic status_ref_ok;
  logic status_playing;
  logic status_fault;
  logic status_host;

  dursey_top dut (
    .clk_ref, .left_data, .left_clk, .left_frame,
    .right_data, .right_clk, .right_frame,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .clk_osc,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .frame_sync, .status_ref_ok, .status_playing, .status_fault, .status_host
  );

  wire [24:0] sdram_a_board;
  wire [24:0] sdram_b_board;

  assign #(BOARD_FLIGHT) sdram_a_board = {sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n,
                                          sdram_a_cas_n, sdram_a_we_n, sdram_a_ba, sdram_a_addr,
                                          sdram_a_dqm};
  assign #(BOARD_FLIGHT) sdram_b_board = {sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n,
                                          sdram_b_cas_n, sdram_b_we_n, sdram_b_ba, sdram_b_addr,
                                          sdram_b_dqm};

  sdram_model #(.NAME("sdram_a"), .DQ_FLIGHT(BOARD_FLIGHT)) sdram_a (
    .clk(sdram_a_board[24]), .cke(sdram_a_board[23]), .cs_n(sdram_a_board[22]),
    .ras_n(sdram_a_board[21]), .cas_n(sdram_a_board[20]), .we_n(sdram_a_board[19]),
    .ba(sdram_a_board[18:17]), .addr(sdram_a_board[16:4]), .dqm(sdram_a_board[3:0]),
    .dq(sdram_a_dq)
  );

  sdram_model #(.NAME("sdram_b"), .DQ_FLIGHT(BOARD_FLIGHT)) sdram_b (
    .clk(sdram_b_board[24]), .cke(sdram_b_board[23]), .cs_n(sdram_b_board[22]),
    .ras_n(sdram_b_board[21]), .cas_n(sdram_b_board[20]), .we_n(sdram_b_board[19]),
    .ba(sdram_b_board[18:17]), .addr(sdram_b_board[16:4]), .dqm(sdram_b_board[3:0]),
    .dq(sdram_b_dq)
  );

  // every control output, data lines of the SDRAMs excluded
  wire [81:0] control_outputs = {
    left_data, left_clk, left_frame, right_data, right_clk, right_frame,
    rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n,
    sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
    sdram_a_ba, sdram_a_addr, sdram_a_dqm,
    sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
    sdram_b_ba, sdram_b_addr, sdram_b_dqm,
    status_ref_ok, status_playing, status_fault, status_host
  };

  bit checking = 1'b0;
  int changes = 0;
  int unknown_changes = 0;

  always @(control_outputs) begin
    if (checking) begin
      changes++;
      if ($isunknown(control_outputs)) begin
        unknown_changes++;
        if (unknown_changes <= 10)
          fail($sformatf("unknown control output: %b", control_outputs));
      end
    end
  end

  // bench actions
  initial begin
    forever begin
      while (action_done == action_posted) #20;
      if (action_line == "xcheck_start") begin
        checking = 1'b1;
        check(!$isunknown(control_outputs),
              $sformatf("unknown control output at the first access: %b", control_outputs));
        note("checking control outputs");
      end else begin
        fail({"unknown bench action: ", action_line});
      end
      action_done++;
    end
  end

  initial begin
    string case_name;
    real max_us;
    $timeformat(-6, 3, " us", 0);
    case_name = "tb-top-xcheck";
    max_us = 2000.0;
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("max_us=%f", max_us)) ;
    fork
      wait (script_finished);
      #(max_us * 1000.0);
    join_any
    if (!script_finished) fail($sformatf("time-out after %0.0f us of simulated time", max_us));
    check(checking, "the script never started the check");
    check(!$isunknown(control_outputs), $sformatf("unknown control output at the end: %b",
                                                   control_outputs));
    check(unknown_changes == 0, $sformatf("%0d output changes to an unknown level", unknown_changes));
    note($sformatf("%0d output changes seen", changes));
    $display("%s: %0d passed, %0d failed", case_name, passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "%s failed", case_name);
    $finish;
  end

endmodule
