// Frame timing: alignment, cadence, start, missing pulses and slips
`timescale 1ns / 1ps
module tb_frame_timing;

  localparam int FRAME = 921600;
  localparam int SUBFRAME_POSITIONS = 30720;
  localparam int COMMIT_CYCLES = 3 * dursey_pkg::COMMIT_SAMPLES;

  logic clk_dp = 1'b0;
  logic rst_dp = 1'b1;
  logic frame_sync_sampled = 1'b0;
  logic primed = 1'b0;
  logic settings_valid = 1'b0;
  logic sample_ce;
  logic frame_boundary;
  logic sample_ce_early;
  logic [14:0] subframe_pos_early;
  logic frame_boundary_early;
  logic frame_tail_early;
  logic committed_early;
  logic run_early;
  logic [2:0] early_seen = '0;
  logic [14:0] subframe_pos = '0;
  logic fs_event;
  logic run;
  logic [31:0] frame_count;
  logic [7:0] playing_frame_gray;
  logic slip_request;
  logic missing_pulse;

  frame_timing dut (.*);

  always #5 clk_dp = !clk_dp;

  int errors = 0;
  longint cycle = 0;
  longint pulse_cycle = -1;
  longint first_boundary = -1;
  longint last_boundary = -1;
  longint last_ce = -1;
  int latency = -1;
  int missing_seen = 0;
  int boundaries = 0;
  longint commit_cycle = -1;
  logic committed_before = 1'b0;
  logic run_early_before = 1'b0;
  logic [14:0] expected_pos;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("tb_frame_timing: FAIL at cycle %0d: %s", cycle, message);
  endtask

  // invariants, checked every cycle
  always @(posedge clk_dp) begin
    cycle <= cycle + 1;
    // a load's copy of the early signals
    early_seen <= rst_dp ? 3'b000 : {sample_ce_early, frame_boundary_early, run_early};
    subframe_pos <= rst_dp ? 15'd0 : subframe_pos_early;
    if (!rst_dp) begin
      if ({sample_ce, frame_boundary, run} !== early_seen) fail("outputs differ from the early signals of the cycle before");
      if (fs_event !== frame_boundary) fail("fs_event differs from frame_boundary");
      if (frame_boundary && !sample_ce) fail("frame boundary without sample_ce");
      if (sample_ce) begin
        if (last_ce >= 0 && cycle - last_ce != 3 && !frame_boundary) fail($sformatf("sample_ce after %0d cycles", cycle - last_ce));
        if (last_ce >= 0 && !frame_boundary && subframe_pos !== expected_pos) fail("subframe_pos did not step by one");
        expected_pos <= subframe_pos == SUBFRAME_POSITIONS - 1 ? 15'd0 : subframe_pos + 15'd1;
        last_ce <= cycle;
      end
      if (frame_boundary) begin
        boundaries <= boundaries + 1;
        if (subframe_pos !== 0) fail("frame boundary with subframe_pos not zero");
        if (last_boundary >= 0 && cycle - last_boundary != FRAME) fail($sformatf("frame of %0d cycles", cycle - last_boundary));
        if (first_boundary < 0) first_boundary <= cycle;
        last_boundary <= cycle;
      end
      if (run && playing_frame_gray !== (frame_count[7:0] ^ (frame_count[7:0] >> 1))) fail("playing frame is not the Gray code of the frame count");
      if (missing_pulse) missing_seen <= missing_seen + 1;
    end
  end

  // the start is committed COMMIT_CYCLES ahead of run, with primed and settings
  always @(posedge clk_dp) begin
    committed_before <= rst_dp ? 1'b0 : committed_early;
    run_early_before <= rst_dp ? 1'b0 : run_early;
    if (!rst_dp) begin
      if (committed_early && !committed_before) begin
        commit_cycle <= cycle;
        if (!primed || !settings_valid) fail("start committed without primed and settings");
      end
      if (run_early && !committed_early) fail("run without a commit");
      if (run_early && !run_early_before && cycle - commit_cycle != COMMIT_CYCLES)
        fail($sformatf("run %0d cycles after the commit, not %0d", cycle - commit_cycle, COMMIT_CYCLES));
    end
  end

  task automatic clocks(input longint count);
    repeat (count) @(posedge clk_dp);
  endtask

  task automatic pulse();
    @(negedge clk_dp);
    frame_sync_sampled = 1'b1;
    pulse_cycle = cycle;
    fork
      begin
        clocks(20);
        @(negedge clk_dp);
        frame_sync_sampled = 1'b0;
      end
    join_none
  endtask

  // wait for the next boundary and return its cycle
  task automatic next_boundary(output longint at);
    do @(posedge clk_dp); while (!frame_boundary);
    at = cycle;
  endtask

  task automatic restart();
    @(negedge clk_dp);
    rst_dp = 1'b1;
    clocks(4);
    @(negedge clk_dp);
    rst_dp = 1'b0;
    last_ce = -1;
    last_boundary = -1;
    first_boundary = -1;
    clocks(5);
  endtask

  // pulse that arrives exactly on the grid for the frame starting at 'boundary'
  task automatic pulse_for(input longint boundary);
    while (cycle < boundary - latency - 1) @(posedge clk_dp);
    pulse();
  endtask

  longint at;
  longint expected;

  initial begin
    clocks(3);
    @(negedge clk_dp);
    rst_dp = 1'b0;
    clocks(50);
    if (sample_ce || frame_boundary || run) fail("activity before the first pulse");

    // alignment and latency
    pulse();
    next_boundary(at);
    latency = int'(at - pulse_cycle);
    $display("tb_frame_timing: latency from sampled pulse to frame start %0d cycles", latency);
    if (run) fail("run without primed");

    // start at the first boundary after priming
    clocks(1000);
    primed = 1'b1;
    clocks(1000);
    settings_valid = 1'b1;
    expected = at + FRAME;
    pulse_for(expected);
    next_boundary(at);
    if (at != expected) fail("second frame not on the grid");
    if (!run) fail("run did not rise at the first boundary after priming");
    if (frame_count != 0) fail("first played frame is not frame 0");
    if (missing_seen != 0 || slip_request) fail("missing pulse or slip on a clean start");

    // a missing pulse is bridged
    expected = at + FRAME;
    next_boundary(at);
    clocks(2);
    if (at != expected) fail("bridged frame not on the grid");
    if (missing_seen != 1) fail($sformatf("%0d missing pulses reported, expected 1", missing_seen));
    if (!run || slip_request) fail("bridging stopped playout");
    if (frame_count != 1) fail("frame count did not step over the bridged boundary");

    // an early pulse is a slip
    pulse_for(at + FRAME - 5);
    clocks(latency + 2);
    if (!slip_request) fail("early pulse not taken as a slip");
    if (run) fail("run still high after a slip");
    clocks(10);
    if (missing_seen != 1) fail("early pulse reported missing at its due point");

    // restart and the same latency after a reset at another phase
    restart();
    if (slip_request || run) fail("slip or run survived the reset");
    clocks(12345);
    pulse();
    next_boundary(at);
    if (int'(at - pulse_cycle) != latency) fail("latency changed across a reset");
    expected = at + FRAME;
    pulse_for(expected);
    next_boundary(at);
    if (!run) fail("run did not rise after the restart");

    // a late pulse: the boundary passes without it, then the pulse is a slip
    missing_seen = 0;
    pulse_for(at + FRAME + 4);
    clocks(latency + 2);
    if (missing_seen != 1) fail("late pulse: the boundary before it was not reported missing");
    if (!slip_request) fail("late pulse not taken as a slip");

    // a line held high through reset is not an edge
    restart();
    @(negedge clk_dp);
    frame_sync_sampled = 1'b1;
    rst_dp = 1'b1;
    clocks(3);
    @(negedge clk_dp);
    rst_dp = 1'b0;
    clocks(100);
    if (sample_ce) fail("a line held high through reset was taken as a pulse");
    @(negedge clk_dp);
    frame_sync_sampled = 1'b0;
    clocks(10);
    pulse();
    next_boundary(at);
    if (int'(at - pulse_cycle) != latency) fail("latency after a held line differs");

    // primed after the commit point: the start moves to the next boundary
    restart();
    primed = 1'b0;
    pulse();
    next_boundary(at);
    expected = at + FRAME;
    pulse_for(expected);
    while (cycle < expected - COMMIT_CYCLES / 2) @(posedge clk_dp);
    primed = 1'b1;
    next_boundary(at);
    if (run) fail("run rose at a boundary whose commit point passed before primed");
    expected = at + FRAME;
    pulse_for(expected);
    next_boundary(at);
    if (!run) fail("run did not rise at the boundary after a late priming");

    if (errors == 0) $display("tb_frame_timing: PASS (%0d boundaries checked)", boundaries);
    else $display("tb_frame_timing: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("tb_frame_timing: FAIL (time-out)");
    $finish;
  end

endmodule
