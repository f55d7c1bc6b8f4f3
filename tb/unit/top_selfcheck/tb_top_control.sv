// dursey_top with stand-ins for the clusters, the memory side and the LVDS sides,
// with frames shortened to 960 samples: start-up, register access, missing pulse,
// commit, reference loss and return, slip, out-of-band reference, memory and host
// resets, replay off
`timescale 1ns / 1ps
module tb_top_control;

  localparam int FRAME_REF = 960;
  localparam realtime REF_HALF = 16.272;
  localparam realtime MUTE_LIMIT = 750.0;

  // board
  logic virtual_ref = 1'b0;
  logic ref_enable = 1'b1;
  realtime ref_half = REF_HALF;
  logic clk_osc = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic frame_sync = 1'b0;

  always #(ref_half) virtual_ref = !virtual_ref;
  always #20 clk_osc = !clk_osc;
  always #4 rgmii_rxc = !rgmii_rxc;

  wire clk_ref = virtual_ref && ref_enable;

  wire [7:0] left_data, right_data;
  wire left_clk, left_frame, right_clk, right_frame;
  wire rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_mdio, phy_reset_n;
  wire [3:0] rgmii_txd;
  wire sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0] sdram_a_ba, sdram_b_ba;
  wire [12:0] sdram_a_addr, sdram_b_addr;
  wire [3:0] sdram_a_dqm, sdram_b_dqm;
  wire [31:0] sdram_a_dq, sdram_b_dq;
  wire status_ref_ok, status_playing, status_fault, status_host;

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

  // short supervision windows: 1,024 clk_ctl cycles hold 31.5 divided reference edges
  defparam dut.supervisor.WINDOW_CYCLES = 1024;
  defparam dut.supervisor.EDGES_LOW = 30;
  defparam dut.supervisor.EDGES_HIGH = 33;
  defparam dut.supervisor.SETTLE_CYCLES = 2048;
  defparam dut.timing.FRAME_SAMPLES = 960;
  defparam dut.timing.SUBFRAME_SAMPLES = 96;

  // settings as every cluster's own copy sees them
  logic [11:0][31:0] phase_increment;
  logic [11:0] stream_enable;

  assign phase_increment = {dut.g_cluster[3].cluster_phase_increment, dut.g_cluster[2].cluster_phase_increment,
                            dut.g_cluster[1].cluster_phase_increment, dut.g_cluster[0].cluster_phase_increment};
  assign stream_enable = {dut.g_cluster[3].cluster_stream_enable, dut.g_cluster[2].cluster_stream_enable,
                          dut.g_cluster[1].cluster_stream_enable, dut.g_cluster[0].cluster_stream_enable};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("tb_top_control: FAIL at %0t: %s", $realtime, message);
  endtask

  // tester: one pulse per frame of reference cycles, 3 ns after a reference edge
  int ref_count = 0;
  int frame_ref = FRAME_REF;
  logic skip_pulse = 1'b0;
  realtime pulse_time = 0;
  int pulses = 0;

  always @(posedge virtual_ref) begin
    ref_count = ref_count + 1;
    if (ref_count >= frame_ref) begin
      ref_count = 0;
      frame_ref = FRAME_REF;
      if (skip_pulse) begin
        skip_pulse = 1'b0;
      end else begin
        fork
          begin
            #3 frame_sync = 1'b1;
            pulse_time = $realtime;
            pulses++;
            #200 frame_sync = 1'b0;
          end
        join_none
      end
    end
  end

  // register access through the bus-functional host port
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] unused_read;
    logic error;
    logic completed;
    dut.host.access(1'b1, address, data, unused_read, error, completed);
    if (!completed) fail($sformatf("write to 0x%03h cut short", address));
    else if (error !== expect_error) fail($sformatf("write to 0x%03h answered error=%0b", address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    logic completed;
    dut.host.access(1'b0, address, 32'd0, data, error, completed);
    if (!completed) fail($sformatf("read of 0x%03h cut short", address));
    else if (error !== expect_error) fail($sformatf("read of 0x%03h answered error=%0b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  // monitors
  realtime latency = -1;
  int starts = 0;
  int run_drops = 0;
  realtime last_ref_edge = 0;
  realtime mute_time = 0;
  logic previous_run = 1'b0;

  always @(posedge clk_ref) last_ref_edge = $realtime;

  always @(posedge dut.clk_dp) begin
    if (dut.frame_boundary && !dut.rst_dp && pulse_time > 0 && $realtime - pulse_time < 1000) begin
      if (latency < 0) latency = $realtime - pulse_time;
      else if ($realtime - pulse_time > latency + 0.001 || $realtime - pulse_time < latency - 0.001)
        fail($sformatf("frame start %0.3f ns after the pulse, first start was %0.3f ns", $realtime - pulse_time, latency));
    end
  end

  always @(dut.run) begin
    if (dut.run === 1'b1 && previous_run !== 1'b1) starts++;
    if (dut.run !== 1'b1 && previous_run === 1'b1) begin
      run_drops++;
      mute_time = $realtime;
    end
    previous_run = dut.run;
  end

  // release order and joint assertion of the crossing resets
  always @(negedge dut.rst_dp) if (dut.rst_ring !== 1'b0) fail("clk_dp released before the ring side");
  always @(negedge dut.rst_dp_link) if (dut.rst_dp !== 1'b0) fail("clk_ctl link released before clk_dp");
  always @(posedge dut.rst_dp) begin
    #0.001;
    if (dut.rst_ring !== 1'b1 || dut.rst_dp_link !== 1'b1) fail("clk_dp reset without its crossing partners");
  end
  always @(negedge dut.dp_flush)
    if (dut.settings_valid !== 1'b1 || dut.rst_dp !== 1'b0) fail("flush ended before the settings were taken");

  // frame in which the datapath took the last settings
  logic [7:0] taken_frame;
  always @(posedge dut.clk_dp) if (dut.settings_taken) taken_frame <= dut.frame_count[7:0];

  // settings change only at a frame boundary while playing
  logic [11:0][31:0] previous_phase;
  logic previous_boundary;
  always @(posedge dut.clk_dp) begin
    if (dut.run && !dut.rst_dp && phase_increment !== previous_phase && !previous_boundary)
      fail("phase increments changed away from a frame boundary");
    previous_phase <= phase_increment;
    previous_boundary <= dut.frame_boundary;
  end

  task automatic wait_for_run(input string what);
    realtime start;
    start = $realtime;
    while (dut.run !== 1'b1 && $realtime - start < 2e6) @(posedge dut.clk_ctl);
    if (dut.run !== 1'b1) fail($sformatf("%s: playout did not start", what));
    else $display("tb_top_control: %s: playing after %0.1f us", what, ($realtime - start) / 1000.0);
  endtask

  task automatic wait_frames(input int count);
    repeat (count) begin
      @(posedge frame_sync);
    end
    #2000;
  endtask

  logic [31:0] expected_phase [12];

  task automatic check_settings(input string what);
    for (int s = 0; s < 12; s++)
      if (phase_increment[s] !== expected_phase[s])
        fail($sformatf("%s: stream %0d phase increment 0x%08h, expected 0x%08h", what, s, phase_increment[s], expected_phase[s]));
    if (stream_enable !== 12'hfff) fail($sformatf("%s: stream enables 0x%03h", what, stream_enable));
  endtask

  logic [31:0] value;
  realtime lost_at;
  int drops;
  int memory_resets = 0;
  int host_resets = 0;

  always @(posedge dut.rst_mem) memory_resets++;
  always @(posedge dut.rst_host) host_resets++;

  initial begin
    // power-up and identification
    wait (dut.rst_host === 1'b0);
    #100;
    expect_register(12'h000, 32'hffffffff, 32'h44555253, "ID");
    expect_register(12'h004, 32'hffffffff, 32'h00010001, "VERSION");
    read_register(12'h3f0, value, 1'b1);
    read_register(12'h002, value, 1'b1);
    write_register(12'h000, 32'h1, 1'b1);
    expect_register(12'h010, 32'h0000_0718, 32'h0, "STATUS before replay");

    // settings and base before replay
    for (int s = 0; s < 12; s++) begin
      expected_phase[s] = 32'h10000000 + s;
      write_register(12'h100 + 12'(4 * s), expected_phase[s]);
    end
    write_register(12'h080, 32'hfff);
    write_register(12'h00c, 32'h1);
    expect_register(12'h028, 32'h100, 32'h100, "settings busy while the datapath is down");
    write_register(12'h020, 32'h0012_3457);
    expect_register(12'h020, 32'hffffffff, 32'h0012_3450, "PLAYLIST_BASE");

    // replay on
    write_register(12'h008, 32'h1);
    wait_for_run("first start");
    check_settings("first start");
    #1000;
    expect_register(12'h010, 32'h0000_071f, 32'h0000_041f, "STATUS while playing");
    expect_register(12'h028, 32'h100, 32'h0, "settings taken");

    // a missing pulse is bridged
    drops = run_drops;
    skip_pulse = 1'b1;
    wait_frames(2);
    if (run_drops != drops) fail("playout stopped over a missing pulse");
    expect_register(12'h03c, 32'hffffffff, 32'd1, "MISSING_COUNT");
    expect_register(12'h014, 32'h30, 32'h10, "EVENTS after a missing pulse");
    write_register(12'h014, 32'h10);
    expect_register(12'h014, 32'h3f, 32'h0, "EVENTS after clearing");

    // commit while playing
    expected_phase[3] = 32'habcd0000;
    write_register(12'h10c, expected_phase[3]);
    write_register(12'h00c, 32'h1);
    value = 32'h100;
    while (value[8]) read_register(12'h028, value);
    check_settings("commit while playing");
    if (value[7:0] !== taken_frame) fail($sformatf("settings_frame %0d, but the datapath took the commit in frame %0d", value[7:0], taken_frame));

    // reference loss at an arbitrary point of a frame, and return
    #(12345.0);
    drops = run_drops;
    @(negedge virtual_ref);
    ref_enable = 1'b0;
    lost_at = last_ref_edge;
    #(MUTE_LIMIT + 5);
    if (run_drops == drops) fail("outputs not muted after a reference loss");
    else if (mute_time - lost_at > MUTE_LIMIT) fail($sformatf("muted %0.1f ns after the last reference edge", mute_time - lost_at));
    #2000;
    if (dut.dac_pll_reset !== 1'b1) fail("DAC PLL not held in reset during the loss");
    expect_register(12'h000, 32'hffffffff, 32'h44555253, "ID during the loss");
    expect_register(12'h014, 32'h3f, 32'h21, "EVENTS after the loss");
    expect_register(12'h010, 32'h0000_0708, 32'h0, "STATUS during the loss");
    #200000;
    @(negedge virtual_ref);
    ref_enable = 1'b1;
    wait_for_run("return of the reference");
    check_settings("return of the reference");
    expect_register(12'h038, 32'hffffffff, 32'd1, "RELOCK_COUNT");

    // slip: the tester moves its frame grid 100 reference cycles earlier
    drops = run_drops;
    frame_ref = FRAME_REF - 100;
    wait (run_drops != drops);
    wait_for_run("slip");
    expect_register(12'h034, 32'hffffffff, 32'd1, "SLIP_COUNT");
    expect_register(12'h014, 32'h08, 32'h08, "EVENTS after the slip");

    // memory reset restarts the datapath but not the host port
    drops = run_drops;
    write_register(12'h00c, 32'h4);
    #2000;
    if (memory_resets != 2) fail($sformatf("%0d memory resets seen, expected 2", memory_resets));
    if (run_drops == drops) fail("memory reset did not restart the datapath");
    wait_for_run("memory reset");
    expect_register(12'h020, 32'hffffffff, 32'h0012_3450, "PLAYLIST_BASE after the memory reset");

    // host reset leaves playout alone, and the first access after it works
    drops = run_drops;
    begin
      logic error;
      logic completed;
      dut.host.access(1'b1, 12'h00c, 32'h8, value, error, completed);
    end
    wait (dut.rst_host === 1'b1);
    wait (dut.rst_host === 1'b0);
    expect_register(12'h000, 32'hffffffff, 32'h44555253, "ID right after the host reset");
    if (host_resets != 2) fail($sformatf("%0d host resets seen, expected 2", host_resets));
    if (run_drops != drops) fail("host reset stopped playout");

    // a reference 10% fast is out of band
    drops = run_drops;
    @(negedge virtual_ref);
    ref_half = REF_HALF * 0.9;
    #300000;
    if (run_drops == drops) fail("fast reference not caught");
    expect_register(12'h014, 32'h02, 32'h02, "EVENTS after the fast reference");
    @(negedge virtual_ref);
    ref_half = REF_HALF;
    wait_for_run("reference back in band");

    // a lock loss with the reference running is an unlock
    write_register(12'h014, 32'h3f);
    drops = run_drops;
    force dut.dac_pll_locked = 1'b0;
    #300;
    release dut.dac_pll_locked;
    #3000;
    if (run_drops == drops) fail("lock loss did not restart the datapath");
    expect_register(12'h014, 32'h3f, 32'h24, "EVENTS after a lock loss");
    wait_for_run("lock loss");

    // replay off mutes and holds the datapath
    drops = run_drops;
    write_register(12'h008, 32'h0);
    #1000;
    if (run_drops == drops) fail("replay off did not mute");
    #1000000;
    if (dut.rst_dp !== 1'b1) fail("datapath not held in reset with replay off");

    $display("tb_top_control: %0d starts, %0d tester pulses, %0d register accesses, frame start %0.3f ns after the pulse",
             starts, pulses, dut.host.accesses, latency);
    if (errors == 0) $display("tb_top_control: PASS");
    else $display("tb_top_control: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_top_control: FAIL (time-out)");
    $finish;
  end

endmodule
