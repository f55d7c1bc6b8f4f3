// lvds_side on both sides against the LVDS output frame, seen through the DAC-board receiver
module framer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SIDES = 2;
  localparam int PAIRS = 8;
  localparam int MAX_REPORTS = 12;
  localparam logic [17:0] FRAME_PATTERN = 18'b111111111000000000;
  localparam logic [17:0] FRAME_START_PATTERN = 18'b111000000000000000;
  localparam logic [17:0] CLOCK_PATTERN = 18'b101010101010101010;

  // Most frames are far shorter than the device's 307,200 samples so that one
  // run sees several frame starts, and one has the full length. Every length
  // is a multiple of four, as the device's is. A frame of 4k + 2 samples makes
  // the framer drop its last gearing group with an underrun, which a real
  // frame never meets.
  typedef struct packed {
    int samples;
    bit playing;
    int mute_at;
  } frame_plan_t;

  localparam int FRAME_COUNT = 9;
  localparam frame_plan_t FRAMES [FRAME_COUNT] = '{
    '{1536, 1'b0, -1},
    '{2048, 1'b1, -1},
    '{1540, 1'b1, -1},
    '{4000, 1'b1, 1000},
    '{1024, 1'b0, -1},
    '{3072, 1'b1, -1},
    '{307200, 1'b1, -1},
    '{6144, 1'b1, -1},
    '{1000, 1'b0, -1}
  };
  localparam int PLAYED_FRAME_STARTS = 6;
  localparam int TAIL_SAMPLES = 400;

  // Inputs change this long after a clk_dp edge. The PLL model makes its
  // clocks in timed code, and a change in the same time step as the edge
  // could be seen by some flops on that edge.
  localparam realtime DRIVE_DELAY = 1ns;

  // DAC PLL from the 30.72 MHz reference, as in the interface PLL table
  logic clk_ref = 1'b0;
  logic pll_reset = 1'b1;
  logic clk_dp;
  logic eclk_pll;
  logic pll_locked;

  always #16.276 clk_ref = ~clk_ref;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED"),
    .PLLRST_ENA("ENABLED")
  ) pll (
    .CLKI(clk_ref), .CLKFB(1'b0), .RST(pll_reset), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_dp), .CLKOS(eclk_pll), .CLKOS2(), .CLKOS3(), .LOCK(pll_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // units under test and receivers
  logic rst_dp = 1'b1;
  logic sample_ce = 1'b0;
  logic fs_event = 1'b0;
  logic frame_first = 1'b0;
  logic mute = 1'b1;
  logic [143:0] sample_word [SIDES];

  logic ready [SIDES];
  logic restart [SIDES];
  logic slip [SIDES];
  logic misaligned [SIDES];
  logic underrun [SIDES];
  logic realign [SIDES];
  logic frame_mismatch [SIDES];
  logic [7:0] data_pins [SIDES];
  logic clock_pin [SIDES];
  logic frame_pin [SIDES];

  logic locked [SIDES];
  int periods [SIDES];
  logic [7:0][17:0] data_word [SIDES];
  logic [17:0] frame_word [SIDES];
  logic [17:0] clock_word [SIDES];
  int misframes [SIDES];
  int early_ones [SIDES];
  realtime period_start [SIDES];

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    lvds_side #(.SIDE(side)) framer (
      .clk_dp, .rst_dp, .eclk_pll,
      .sample_ce, .sample_word(sample_word[side]), .frame_first, .mute, .fs_event,
      .ready(ready[side]), .restart(restart[side]), .slip(slip[side]),
      .misaligned(misaligned[side]), .underrun(underrun[side]), .realign(realign[side]),
      .frame_mismatch(frame_mismatch[side]),
      .data_pins(data_pins[side]), .clock_pin(clock_pin[side]), .frame_pin(frame_pin[side])
    );

    lvds_receiver receiver (
      .data_pins(data_pins[side]), .clock_pin(clock_pin[side]), .frame_pin(frame_pin[side]),
      .locked(locked[side]), .periods(periods[side]), .data_word(data_word[side]),
      .frame_word(frame_word[side]), .clock_word(clock_word[side]),
      .misframes(misframes[side]), .early_ones(early_ones[side]),
      .period_start(period_start[side])
    );
  end

  // vectors, one entry per sample period
  logic [1:0][143:0] vector_word[$];
  logic [1:0][7:0][17:0] expect_bits[$];
  int vector_samples;

  int passed = 0;
  int failed = 0;

  task automatic report(input string message);
    failed++;
    if (failed <= MAX_REPORTS) $display("tb-framer: %0t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("tb-framer: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  endtask

  task automatic fail_setup(input string message);
    report(message);
    finish_run();
  endtask

  // Files of a kind are read in lockstep, a line of each per sample period.
  task automatic read_vectors(input string directory);
    int stream_file [12];
    int pair_file [2][8];
    int line;
    string text;
    string name;
    logic [15:0] i;
    logic [15:0] q;
    logic [17:0] bits;
    logic [1:0][143:0] words;
    logic [1:0][7:0][17:0] pairs;
    int ended;

    for (int stream = 0; stream < 12; stream++) begin
      name = $sformatf("%s/stream_%02d.hex", directory, stream);
      stream_file[stream] = $fopen(name, "r");
      if (stream_file[stream] == 0) fail_setup({"cannot open ", name});
    end
    for (int side = 0; side < SIDES; side++)
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (side == 0) name = $sformatf("%s/lvds_left_data%0d.txt", directory, pair);
        else name = $sformatf("%s/lvds_right_data%0d.txt", directory, pair);
        pair_file[side][pair] = $fopen(name, "r");
        if (pair_file[side][pair] == 0) fail_setup({"cannot open ", name});
      end

    line = 0;
    forever begin
      line++;
      ended = 0;
      for (int stream = 0; stream < 12; stream++) begin
        if ($fgets(text, stream_file[stream]) <= 0) begin
          ended++;
          continue;
        end
        if ($sscanf(text, "%h %h", i, q) != 2 || $isunknown({i, q}) || i > 16'hfff || q > 16'hfff)
          fail_setup($sformatf("stream_%02d.hex line %0d does not parse", stream, line));
        words[stream / 6][24 * (stream % 6) +: 24] = {i[11:0], q[11:0]};
      end
      for (int side = 0; side < SIDES; side++)
        for (int pair = 0; pair < PAIRS; pair++) begin
          if ($fgets(text, pair_file[side][pair]) <= 0) begin
            ended++;
            continue;
          end
          if (text.len() < 18 || $sscanf(text, "%b", bits) != 1 || $isunknown(bits))
            fail_setup($sformatf("side %0d data%0d line %0d does not parse", side, pair, line));
          pairs[side][pair] = bits;
        end
      if (ended == 28) break;
      if (ended != 0) fail_setup($sformatf("vector files end at different lines near line %0d", line));

      // The model's pair bits must follow the frame layout too, so that a
      // mistake in either shows up here and not as a framer fault.
      for (int side = 0; side < SIDES; side++)
        for (int pair = 0; pair < PAIRS; pair++)
          if (pairs[side][pair] != words[side][18 * pair +: 18])
            fail_setup($sformatf("line %0d: model bits of side %0d data%0d differ from the frame layout",
                                 line, side, pair));
      vector_word.push_back(words);
      expect_bits.push_back(pairs);
    end
    vector_samples = vector_word.size();
    if (vector_samples < 4096) fail_setup($sformatf("only %0d vector lines", vector_samples));
  endtask

  // Drive plan, one entry per sample period. The word of entry n is taken
  // on the n-th sample enable, and fs_event comes with the sample enable
  // ahead of a frame's first word.
  int plan_vector[$];
  bit plan_first[$];
  bit plan_muted[$];
  bit plan_fs[$];
  int played_words = 0;

  task automatic build_plan();
    plan_vector.push_back(-1);
    plan_first.push_back(1'b0);
    plan_muted.push_back(1'b1);
    plan_fs.push_back(1'b1);
    foreach (FRAMES[f]) begin
      for (int k = 0; k < FRAMES[f].samples; k++) begin
        automatic bit muted = !FRAMES[f].playing || (FRAMES[f].mute_at >= 0 && k >= FRAMES[f].mute_at);
        plan_vector.push_back(plan_vector.size() % vector_samples);
        plan_first.push_back(k == 0);
        plan_muted.push_back(muted);
        plan_fs.push_back(k == FRAMES[f].samples - 1);
        if (!muted) played_words++;
      end
    end
    for (int k = 0; k < TAIL_SAMPLES; k++) begin
      plan_vector.push_back(-1);
      plan_first.push_back(1'b0);
      plan_muted.push_back(1'b1);
      plan_fs.push_back(1'b0);
    end
  endtask

  function automatic logic [143:0] side_word(input int side, input int vector);
    if (vector < 0) return '0;
    return vector_word[vector][side];
  endfunction

  // driver
  int first_played = -1;
  int entry = 0;
  realtime fs_time [$];
  bit plan_done = 1'b0;

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) fail_setup("+vectors=DIR is missing");
    read_vectors(directory);
    build_plan();
    first_played = 0;
    while (plan_muted[first_played] || !plan_first[first_played]) first_played++;
    $display("tb-framer: %0d sample periods planned, %0d of them playing", plan_vector.size(),
             played_words);

    foreach (sample_word[side]) sample_word[side] = '0;
    #200ns;
    pll_reset = 1'b0;
    wait (pll_locked);
    repeat (20) @(posedge clk_dp);
    #(DRIVE_DELAY) rst_dp = 1'b0;
    repeat (50) @(posedge clk_dp);

    #(DRIVE_DELAY);
    foreach (sample_word[side]) sample_word[side] = side_word(side, plan_vector[0]);
    frame_first = plan_first[0];
    while (entry < plan_vector.size()) begin
      sample_ce = 1'b1;
      fs_event = plan_fs[entry];
      mute = plan_muted[entry];
      @(posedge clk_dp);
      if (fs_event) fs_time.push_back($realtime);
      entry++;
      #(DRIVE_DELAY);
      sample_ce = 1'b0;
      fs_event = 1'b0;
      if (entry < plan_vector.size()) begin
        foreach (sample_word[side]) sample_word[side] = side_word(side, plan_vector[entry]);
        frame_first = plan_first[entry];
      end
      repeat (2) @(posedge clk_dp);
      #(DRIVE_DELAY);
    end
    plan_done = 1'b1;
  end

  // flags on clk_dp
  int underrun_cycles [SIDES];
  int flag_cycles [SIDES][6];
  bit was_ready [SIDES];
  bit ready_seen [SIDES];
  int ready_drops [SIDES];

  always @(posedge clk_dp) begin
    for (int side = 0; side < SIDES; side++) begin
      if (ready_seen[side] && was_ready[side] && !ready[side]) ready_drops[side]++;
      was_ready[side] = ready[side];
      if (ready[side]) ready_seen[side] = 1'b1;
      if (ready_seen[side] && !plan_done && underrun[side]) begin
        if (underrun_cycles[side] == 0)
          report($sformatf("side %0d raises underrun in steady state", side));
        underrun_cycles[side]++;
      end
      if (!rst_dp && !plan_done) begin
        flag_cycles[side][0] += int'(restart[side]);
        flag_cycles[side][1] += int'(slip[side]);
        flag_cycles[side][2] += int'(misaligned[side]);
        flag_cycles[side][3] += int'(realign[side]);
        flag_cycles[side][4] += int'(frame_mismatch[side]);
        flag_cycles[side][5] += int'(underrun[side]);
      end
    end
  end

  // checks per received sample period
  int checked [SIDES];
  int frame_starts [SIDES];
  realtime latency_min [SIDES];
  realtime latency_max [SIDES];

  task automatic check_period(input int side);
    int n = first_played + periods[side] - 1;
    logic [17:0] expect_frame;
    bit good = 1'b1;

    if (n >= plan_vector.size() - TAIL_SAMPLES / 2) return;
    checked[side]++;

    if (clock_word[side] != CLOCK_PATTERN) begin
      report($sformatf("side %0d period %0d: clock pair %b", side, n, clock_word[side]));
      good = 1'b0;
    end

    if (plan_muted[n]) begin
      if (frame_word[side] != 0 || data_word[side] != 0) begin
        report($sformatf("side %0d period %0d: muted, but frame %b data %h", side, n,
                         frame_word[side], data_word[side]));
        good = 1'b0;
      end
    end else begin
      expect_frame = plan_first[n] ? FRAME_START_PATTERN : FRAME_PATTERN;
      if (frame_word[side] != expect_frame) begin
        report($sformatf("side %0d period %0d: frame pair %b, expected %b", side, n,
                         frame_word[side], expect_frame));
        good = 1'b0;
      end
      for (int pair = 0; pair < PAIRS; pair++)
        if (data_word[side][pair] != expect_bits[plan_vector[n]][side][pair]) begin
          report($sformatf("side %0d period %0d (vector line %0d): data%0d %b, expected %b", side, n,
                           plan_vector[n] + 1, pair, data_word[side][pair],
                           expect_bits[plan_vector[n]][side][pair]));
          good = 1'b0;
        end
      if (plan_first[n]) begin
        automatic int frame = 0;
        automatic realtime latency;
        for (int k = 0; k < n; k++) frame += int'(plan_fs[k]);
        latency = period_start[side] - fs_time[frame - 1];
        if (frame_starts[side] == 0 || latency < latency_min[side]) latency_min[side] = latency;
        if (frame_starts[side] == 0 || latency > latency_max[side]) latency_max[side] = latency;
        frame_starts[side]++;
      end
    end
    if (good) passed++;
  endtask

  for (genvar side = 0; side < SIDES; side++) begin : g_check
    always @(periods[side]) if (periods[side] > 0) check_period(side);
  end

  // end of run
  initial begin
    wait (plan_done);
    repeat (200) @(posedge clk_dp);
    for (int side = 0; side < SIDES; side++) begin
      automatic int expected = plan_vector.size() - TAIL_SAMPLES / 2 - first_played;
      $display("tb-framer: side %0d: %0d periods checked, %0d frame starts, latency from fs_event %.3f to %.3f ns",
               side, checked[side], frame_starts[side], latency_min[side], latency_max[side]);
      $display("tb-framer: side %0d: flag cycles restart %0d slip %0d misaligned %0d realign %0d frame_mismatch %0d underrun %0d",
               side, flag_cycles[side][0], flag_cycles[side][1], flag_cycles[side][2],
               flag_cycles[side][3], flag_cycles[side][4], flag_cycles[side][5]);
      if (!ready_seen[side]) report($sformatf("side %0d never raised ready", side));
      if (!locked[side]) report($sformatf("side %0d: the receiver never found the frame pair", side));
      if (ready_drops[side] != 0) report($sformatf("side %0d dropped ready %0d times", side, ready_drops[side]));
      if (early_ones[side] != 0)
        report($sformatf("side %0d sent %0d ones before the first frame", side, early_ones[side]));
      if (misframes[side] != 0)
        report($sformatf("side %0d frame pair rose %0d times off a period boundary", side, misframes[side]));
      if (checked[side] != expected)
        report($sformatf("side %0d: %0d periods checked, %0d expected", side, checked[side], expected));
      if (frame_starts[side] != PLAYED_FRAME_STARTS)
        report($sformatf("side %0d: %0d frame starts played, %0d expected", side, frame_starts[side],
                         PLAYED_FRAME_STARTS));
      if (latency_max[side] - latency_min[side] > 0.1ns)
        report($sformatf("side %0d: frame start latency moves by %.3f ns", side,
                         latency_max[side] - latency_min[side]));
    end
    finish_run();
  end

  initial begin
    #40ms;
    fail_setup("time-out");
  end

endmodule
