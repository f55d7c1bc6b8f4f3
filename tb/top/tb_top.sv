// Top-level testbench: dursey_top on its board, compared at the LVDS pins with the model
`timescale 1ns/1ps

module tb_top;

  import top_bench_pkg::*;

  localparam int STREAMS = 12;
  localparam int FRAME_PERIODS = 307200;
  localparam logic [17:0] FRAME_NORMAL = 18'b111111111000000000;
  localparam logic [17:0] FRAME_START = 18'b111000000000000000;
  localparam logic [17:0] CLOCK_BITS = 18'b101010101010101010;
  localparam real BOARD_FLIGHT = 0.5;

  // Periods that start this long before a bench event may be cut short by it.
  localparam real CUT_MARGIN = 40.0;

  // board clocks and tester
  logic clk_ref;
  logic clk_osc;
  logic rgmii_rxc;
  logic frame_sync;

  clock_sources clocks (.clk_ref, .clk_osc, .clk_phy_rx(rgmii_rxc));

  frame_sync_gen tester (.clk_ref, .frame_sync);

  // device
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

  assign phy_mdio = 1'bz;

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

  // SDRAMs behind their board traces
  logic board_a_clk, board_a_cke, board_a_cs_n, board_a_ras_n, board_a_cas_n, board_a_we_n;
  logic [1:0] board_a_ba;
  logic [12:0] board_a_addr;
  logic [3:0] board_a_dqm;
  logic board_b_clk, board_b_cke, board_b_cs_n, board_b_ras_n, board_b_cas_n, board_b_we_n;
  logic [1:0] board_b_ba;
  logic [12:0] board_b_addr;
  logic [3:0] board_b_dqm;

  assign #(BOARD_FLIGHT) {board_a_clk, board_a_cke, board_a_cs_n, board_a_ras_n, board_a_cas_n,
                          board_a_we_n, board_a_ba, board_a_addr, board_a_dqm} =
      {sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
       sdram_a_ba, sdram_a_addr, sdram_a_dqm};
  assign #(BOARD_FLIGHT) {board_b_clk, board_b_cke, board_b_cs_n, board_b_ras_n, board_b_cas_n,
                          board_b_we_n, board_b_ba, board_b_addr, board_b_dqm} =
      {sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
       sdram_b_ba, sdram_b_addr, sdram_b_dqm};

  sdram_model #(.NAME("sdram_a"), .DQ_FLIGHT(BOARD_FLIGHT)) sdram_a (
    .clk(board_a_clk), .cke(board_a_cke), .cs_n(board_a_cs_n), .ras_n(board_a_ras_n),
    .cas_n(board_a_cas_n), .we_n(board_a_we_n), .ba(board_a_ba), .addr(board_a_addr),
    .dqm(board_a_dqm), .dq(sdram_a_dq)
  );

  sdram_model #(.NAME("sdram_b"), .DQ_FLIGHT(BOARD_FLIGHT)) sdram_b (
    .clk(board_b_clk), .cke(board_b_cke), .cs_n(board_b_cs_n), .ras_n(board_b_ras_n),
    .cas_n(board_b_cas_n), .we_n(board_b_we_n), .ba(board_b_ba), .addr(board_b_addr),
    .dqm(board_b_dqm), .dq(sdram_b_dq)
  );

  // DAC board receivers
  logic [1:0] rx_locked;
  int rx_periods [2];
  logic [7:0][17:0] rx_data [2];
  logic [17:0] rx_frame [2];
  logic [17:0] rx_clock [2];
  int rx_misframes [2];
  int rx_early_ones [2];
  realtime rx_start [2];

  // The receivers cost more simulation time than the device, so a script can
  // stop watching during long stretches with nothing to compare. Their clock
  // pins are then held low, and the checker takes up the period count from
  // the reference when watching resumes.
  bit watching = 1'b1;
  wire left_clock_seen = watching && left_clk;
  wire right_clock_seen = watching && right_clk;

  lvds_receiver left_receiver (
    .data_pins(left_data), .clock_pin(left_clock_seen), .frame_pin(left_frame),
    .locked(rx_locked[0]), .periods(rx_periods[0]), .data_word(rx_data[0]),
    .frame_word(rx_frame[0]), .clock_word(rx_clock[0]), .misframes(rx_misframes[0]),
    .early_ones(rx_early_ones[0]), .period_start(rx_start[0])
  );

  lvds_receiver right_receiver (
    .data_pins(right_data), .clock_pin(right_clock_seen), .frame_pin(right_frame),
    .locked(rx_locked[1]), .periods(rx_periods[1]), .data_word(rx_data[1]),
    .frame_word(rx_frame[1]), .clock_word(rx_clock[1]), .misframes(rx_misframes[1]),
    .early_ones(rx_early_ones[1]), .period_start(rx_start[1])
  );

  // case settings
  string case_name = "tb_top";
  int dump_periods = 0;
  int dump_file [2] = '{0, 0};
  string vectors = ".";
  real max_us = 60000.0;

  // expected vectors
  int expected_count = 0;
  bit vectors_ok = 1'b0;
  // Flat arrays, stream s at s * expected_count and pair p of side d at
  // (10 * d + p) * expected_count. Verilator 5.046 drops writes made inside
  // a function to an unpacked array of dynamic arrays.
  bit [23:0] stream_expected [];
  bit [17:0] pair_expected [];
  string pair_names [10] = '{"data0", "data1", "data2", "data3", "data4", "data5", "data6",
                             "data7", "frame", "clock"};
  string side_names [2] = '{"left", "right"};

  function automatic bit read_scenario(input string path, output int samples);
    int fd;
    string line;
    string word;
    int value;
    samples = -1;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      word = word_at(line, 0);
      if (word == "samples" && $sscanf(word_at(line, 1), "%d", value) == 1) samples = value;
    end
    $fclose(fd);
    return samples > 0;
  endfunction

  function automatic bit load_streams(input int stream);
    int fd;
    int code;
    int lines;
    logic [11:0] i;
    logic [11:0] q;
    string path;
    string line;
    path = $sformatf("%s/stream_%02d.hex", vectors, stream);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line == "\n" || line == "") continue;
      code = $sscanf(line, "%h %h", i, q);
      if (code != 2 || lines >= expected_count) begin
        fail($sformatf("%s: unparsed or extra line %0d", path, lines + 1));
        $fclose(fd);
        return 1'b0;
      end
      stream_expected[stream * expected_count + lines] = {i, q};
      lines++;
    end
    $fclose(fd);
    if (lines != expected_count) begin
      fail($sformatf("%s holds %0d samples, %0d expected", path, lines, expected_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_pairs(input int side, input int pair);
    int fd;
    int lines;
    string path;
    string line;
    logic [17:0] bits;
    bit good;
    path = $sformatf("%s/lvds_%s_%s.txt", vectors, side_names[side], pair_names[pair]);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line == "\n" || line == "") continue;
      good = line.len() >= 18 && lines < expected_count;
      bits = '0;
      for (int b = 0; b < 18 && good; b++) begin
        if (line[b] == "1") bits[17 - b] = 1'b1;
        else if (line[b] != "0") good = 1'b0;
      end
      if (!good) begin
        fail($sformatf("%s: unparsed or extra line %0d", path, lines + 1));
        $fclose(fd);
        return 1'b0;
      end
      pair_expected[(10 * side + pair) * expected_count + lines] = bits;
      lines++;
    end
    $fclose(fd);
    if (lines != expected_count) begin
      fail($sformatf("%s holds %0d periods, %0d expected", path, lines, expected_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_vectors();
    bit good;
    if (!read_scenario({vectors, "/scenario.txt"}, expected_count)) begin
      fail($sformatf("no sample count in %s/scenario.txt", vectors));
      return;
    end
    stream_expected = new[STREAMS * expected_count];
    pair_expected = new[20 * expected_count];
    good = 1'b1;
    for (int s = 0; s < STREAMS && good; s++) good = load_streams(s);
    for (int side = 0; side < 2 && good; side++)
      for (int pair = 0; pair < 10 && good; pair++) good = load_pairs(side, pair);
    vectors_ok = good;
    if (good) note($sformatf("loaded %0d sample periods of every stream and pair from %s",
                             expected_count, vectors));
  endtask

  // Checker. Each side runs its own state from the received periods: muted
  // (zeros), playing (compared with the model from the last frame start) or
  // stopping (a bench event allows the outputs to end and go to zeros).
  typedef enum int {MUTED, PLAYING} run_state_t;

  run_state_t run_state [2] = '{MUTED, MUTED};
  longint period_index [2] = '{0, 0};
  int starts [2] = '{0, 0};
  longint compared [2] = '{0, 0};
  longint compared_run [2] = '{0, 0};
  int misframe_base [2] = '{0, 0};
  int resync [2] = '{0, 0};
  bit alignment_free [2] = '{1'b0, 1'b0};
  longint start_reference [2] = '{0, 0};
  bit mute_armed [2] = '{1'b0, 1'b0};
  realtime mute_from [2] = '{0.0, 0.0};
  realtime mute_deadline [2] = '{0.0, 0.0};
  bit clock_stopped_since_start = 1'b0;

  // A datapath restart stops the forwarded clock, so the bit grid of the
  // previous run is only expected to hold when the clock never paused.
  bit clock_gap_seen [2] = '{1'b0, 1'b0};

  // A side muted by a stopped clock leaves the receiver inside a period,
  // which completes with the first bits after the clock returns.
  bit stop_cut [2] = '{1'b0, 1'b0};
  realtime stop_edge [2] = '{0.0, 0.0};
  longint start_bits_left [$];
  longint start_bits_right [$];
  int data_failures [2] = '{0, 0};

  // Only the first sample mismatches are printed, so each stream's count
  // and first mismatch are kept for the summary.
  int stream_failures [STREAMS] = '{default: 0};
  longint stream_first_period [STREAMS] = '{default: 0};
  int stream_first_start [STREAMS] = '{default: 0};
  int muted_failures [2] = '{0, 0};
  int muted_intervals [2] = '{0, 0};

  function automatic logic [17:0] pair_bits(input int side, input int pair, input longint k);
    return pair_expected[(10 * side + pair) * expected_count + k];
  endfunction

  function automatic logic [23:0] stream_sample(input int stream, input longint k);
    return stream_expected[stream * expected_count + k];
  endfunction

  function automatic string sample_text(input logic [23:0] word);
    return $sformatf("%03x %03x", word[23:12], word[11:0]);
  endfunction

  // bits from the reference edge that launched the pulse behind this start
  function automatic longint latency_bits(input realtime marker);
    int last;
    realtime delta;
    last = -1;
    for (int k = 0; k < tester.launch_history.size(); k++)
      if (tester.launch_history[k] < marker) last = k;
    if (last < 0) return -1;
    delta = marker - tester.launch_history[last];
    return longint'($floor(delta * 18.0 / tester.launch_period[last] + 0.5));
  endfunction

  task automatic record_start(input int side, input realtime marker);
    longint bits;
    longint first;
    longint other;
    int count;
    starts[side]++;
    bits = latency_bits(marker);
    if (side == 0) start_bits_left.push_back(bits);
    else start_bits_right.push_back(bits);
    count = side == 0 ? start_bits_left.size() : start_bits_right.size();
    first = side == 0 ? start_bits_left[0] : start_bits_right[0];
    note($sformatf("%s: playout start %0d, frame marker %0d bits after the launching reference edge, pulse %0.3f ns after it",
                   side_names[side], starts[side], bits, tester.offset_ns));
    if (bits < 0) fail($sformatf("%s: playout started with no frame-sync pulse before it",
                                 side_names[side]));
    else if (count > 1)
      check(bits == first,
            $sformatf("%s: start %0d has its frame marker %0d bits after the pulse, start 1 had %0d",
                      side_names[side], starts[side], bits, first));
    if (start_bits_left.size() == start_bits_right.size()) begin
      other = side == 0 ? start_bits_right[count - 1] : start_bits_left[count - 1];
      check(bits >= 0 && other >= 0 && bits - other < 18 && other - bits < 18,
            $sformatf("start %0d: left and right frame markers %0d bits apart, more than one sample",
                      starts[side], bits - other));
      if (bits != other)
        note($sformatf("start %0d: left and right frame markers differ by %0d bits", starts[side],
                       bits - other));
    end
  endtask

  task automatic compare_period(input int side, input logic [7:0][17:0] data,
                                input logic [17:0] frame, input logic [17:0] clock);
    longint k;
    logic [17:0] expected_frame;
    logic [143:0] word;
    k = period_index[side];
    expected_frame = (k % FRAME_PERIODS == 0) ? FRAME_START : FRAME_NORMAL;
    if (vectors_ok && k < expected_count) expected_frame = pair_bits(side, 8, k);
    if (frame === expected_frame) pass();
    else fail_sample($sformatf("%s: frame pair %b in period %0d of start %0d, expected %b",
                               side_names[side], frame, k, starts[side], expected_frame));
    if (clock === CLOCK_BITS) pass();
    else fail_sample($sformatf("%s: forwarded clock %b in period %0d", side_names[side], clock, k));
    if (!vectors_ok || k >= expected_count) return;
    if (vectors_ok && k < expected_count)
      if (clock === pair_bits(side, 9, k)) pass();
      else fail_sample($sformatf("%s: forwarded clock differs from the model in period %0d",
                                 side_names[side], k));

    for (int d = 0; d < 8; d++) word[18 * d +: 18] = data[d];
    if (k < dump_periods && dump_file[side] != 0) begin
      $fwrite(dump_file[side], "%0d", k);
      for (int t = 0; t < 6; t++) $fwrite(dump_file[side], " %s", sample_text(word[24 * t +: 24]));
      $fwrite(dump_file[side], "\n");
    end
    for (int d = 0; d < 8; d++) begin
      if (data[d] === pair_bits(side, d, k)) pass();
      else begin
        data_failures[side]++;
        fail_sample($sformatf("%s: data%0d %b in period %0d of start %0d, model %b", side_names[side], d,
                       data[d], k, starts[side], pair_bits(side, d, k)));
      end
    end
    for (int t = 0; t < 6; t++) begin
      int stream;
      stream = 6 * side + t;
      if (word[24 * t +: 24] === stream_sample(stream, k)) pass();
      else begin
        if (stream_failures[stream] == 0) begin
          stream_first_period[stream] = k;
          stream_first_start[stream] = starts[side];
        end
        stream_failures[stream]++;
        fail_sample($sformatf("stream %0d sample %0d of start %0d: %s, model %s", stream, k, starts[side],
                              sample_text(word[24 * t +: 24]), sample_text(stream_sample(stream, k))));
      end
    end
    compared[side]++;
    compared_run[side]++;
  endtask

  task automatic take_period(input int side);
    logic [7:0][17:0] data;
    logic [17:0] frame;
    logic [17:0] clock;
    realtime start;
    bit zero;
    bit cut;
    data = rx_data[side];
    frame = rx_frame[side];
    clock = rx_clock[side];
    start = rx_start[side];
    zero = data === '0 && frame === '0;
    cut = mute_armed[side] && start > mute_from[side] - CUT_MARGIN;

    // The first period after watching resumes may be cut. A muted side needs
    // no such care, because its receiver realigns on the next frame marker.
    if (resync[side] > 0) begin
      resync[side]--;
      if (run_state[side] == PLAYING) return;
    end
    if (stop_cut[side]) begin
      stop_cut[side] = 1'b0;
      if (start < stop_edge[side]) return;
    end

    // A run that should have stopped is failed once, and the period is then
    // taken as muted, so a frame marker in it still starts the next run.
    if (run_state[side] == PLAYING && cut && start > mute_deadline[side] && !zero) begin
      fail($sformatf("%s: outputs not muted %0.3f us after the event", side_names[side],
                     (start - mute_from[side]) / 1000.0));
      run_state[side] = MUTED;
      mute_armed[side] = 1'b0;
      muted_failures[side]++;
      if (frame !== FRAME_START) return;
    end

    if (run_state[side] == PLAYING) begin
      if (cut) begin
        if (zero) begin
          note($sformatf("%s: muted after %0d periods of start %0d", side_names[side],
                         period_index[side], starts[side]));
          run_state[side] = MUTED;
          mute_armed[side] = 1'b0;
          muted_intervals[side]++;
        end
      end else if (frame === '0) begin
        fail($sformatf("%s: outputs went quiet in period %0d of start %0d with no cause",
                       side_names[side], period_index[side], starts[side]));
        run_state[side] = MUTED;
      end else begin
        if (alignment_free[side]) begin
          period_index[side] = clocks.reference_edges - start_reference[side];
          alignment_free[side] = 1'b0;
        end else begin
          check(rx_misframes[side] == misframe_base[side],
                $sformatf("%s: receiver lost frame alignment in period %0d", side_names[side],
                          period_index[side]));
        end
        misframe_base[side] = rx_misframes[side];
        compare_period(side, data, frame, clock);
        period_index[side]++;
      end
      return;
    end

    // muted
    if (frame === FRAME_START) begin
      if (mute_armed[side]) begin
        fail($sformatf("%s: playout started again before the expected mute", side_names[side]));
        mute_armed[side] = 1'b0;
      end
      if (!clock_stopped_since_start && !clock_gap_seen[side] && !alignment_free[side])
        check(rx_misframes[side] == misframe_base[side],
              $sformatf("%s: frame marker off the bit grid of the previous run", side_names[side]));
      clock_gap_seen[side] = 1'b0;
      misframe_base[side] = rx_misframes[side];
      alignment_free[side] = 1'b0;
      run_state[side] = PLAYING;
      start_reference[side] = clocks.reference_edges;
      period_index[side] = 0;
      compared_run[side] = 0;
      record_start(side, start);
      compare_period(side, data, frame, clock);
      period_index[side] = 1;
    end else if (!zero) begin
      if (!(mute_armed[side] && start < mute_deadline[side])) begin
        muted_failures[side]++;
        fail_sample($sformatf("%s: data %h frame %b while muted", side_names[side], data, frame));
      end
    end
  endtask

  always @(rx_periods[0]) take_period(0);
  always @(rx_periods[1]) take_period(1);

  // forwarded clock activity
  realtime last_clock_edge [2] = '{0.0, 0.0};

  always @(left_clk) begin
    if ($realtime - last_clock_edge[0] > 10.0) clock_gap_seen[0] = 1'b1;
    last_clock_edge[0] = $realtime;
  end

  always @(right_clk) begin
    if ($realtime - last_clock_edge[1] > 10.0) clock_gap_seen[1] = 1'b1;
    last_clock_edge[1] = $realtime;
  end

  // A reset of clk_dp stops the edge clock and clears every output cell at
  // once, so a side muted that way delivers no zero period to its receiver.
  // Once the deadline has passed, a side whose forwarded clock has stopped
  // is taken as muted if all its pins read zero, and fails otherwise.
  function automatic bit side_pins_zero(input int side);
    if (side == 0) return left_data === '0 && left_frame === 1'b0 && left_clk === 1'b0;
    return right_data === '0 && right_frame === 1'b0 && right_clk === 1'b0;
  endfunction

  initial forever begin
    #50;
    for (int side = 0; side < 2; side++) begin
      if (run_state[side] != PLAYING || !mute_armed[side] || $realtime < mute_deadline[side]
          || $realtime - last_clock_edge[side] < 20.0) continue;
      if (side_pins_zero(side)) begin
        note($sformatf("%s: muted with the forwarded clock stopped after %0d periods of start %0d",
                       side_names[side], period_index[side], starts[side]));
        muted_intervals[side]++;
      end else begin
        fail($sformatf("%s: forwarded clock stopped %0.3f us after the event with data %h frame %b",
                       side_names[side], (last_clock_edge[side] - mute_from[side]) / 1000.0,
                       side == 0 ? left_data : right_data, side == 0 ? left_frame : right_frame));
        muted_failures[side]++;
      end
      run_state[side] = MUTED;
      mute_armed[side] = 1'b0;
      stop_cut[side] = 1'b1;
      stop_edge[side] = last_clock_edge[side];
    end
  end

  // periods since the last start, counted by the receiver or, while it is
  // not watching, from the reference
  function automatic longint elapsed(input int side);
    if (run_state[side] != PLAYING) return -1;
    return watching && !alignment_free[side] ? period_index[side]
                                              : clocks.reference_edges - start_reference[side];
  endfunction

  task automatic arm_mute(input realtime from, input realtime deadline);
    for (int side = 0; side < 2; side++) begin
      if (run_state[side] == PLAYING) begin
        mute_armed[side] = 1'b1;
        mute_from[side] = from;
        mute_deadline[side] = deadline;
      end
    end
  endtask

  // uploads that must have reached the SDRAMs
  task automatic check_uploads();
    bit [63:0] expected [int unsigned];
    bit skip [int unsigned];
    int verified;
    int bad;
    verified = 0;
    bad = 0;
    for (int k = 0; k < upload_count; k++) begin
      bit risky;
      risky = 1'b0;
      foreach (memory_reset_time[r])
        if (upload_end[k] > memory_reset_time[r] - 5000.0 && upload_time[k] < memory_reset_time[r] + 2000.0)
          risky = 1'b1;
      for (int w = 0; w < upload_words[k]; w++) begin
        expected[upload_start[k] + w] = memory_pattern(upload_start[k] + w, upload_seed[k]);
        skip[upload_start[k] + w] = risky;
      end
    end
    foreach (expected[word]) begin
      bit [63:0] stored;
      if (skip[word]) continue;
      stored = {sdram_b.peek(word), sdram_a.peek(word)};
      verified++;
      if (stored !== expected[word]) begin
        bad++;
        if (bad <= 5) fail($sformatf("uploaded SDRAM word %06x holds %016x, host wrote %016x", word,
                                     stored, expected[word]));
      end
    end
    if (bad > 5) fail($sformatf("%0d more uploaded words wrong", bad - 5));
    check(verified > 0, "no uploaded word to verify");
    if (bad == 0) pass();
    note($sformatf("uploads: %0d bursts, %0d words verified, %0d wrong", upload_count, verified, bad));
  endtask

`ifndef GATE_NETLIST
  // pulse placement against clk_ctl
  // These reach into the device, so they exist only in the RTL bench. The
  // edge counts of the reference and clk_ctl are noted every millisecond, and
  // a placed start takes both periods over the window since the older note.
  longint control_edges = 0;
  realtime control_last_edge = 0.0;
  longint window_reference_edges = 0;
  realtime window_reference_time = 0.0;
  longint window_control_edges = 0;
  realtime window_control_time = 0.0;
  longint note_reference_edges = 0;
  realtime note_reference_time = 0.0;
  longint note_control_edges = 0;
  realtime note_control_time = 0.0;

  always @(posedge dut.clk_ctl) begin
    control_edges++;
    control_last_edge = $realtime;
  end

  initial forever begin
    #1.0e6;
    window_reference_edges = note_reference_edges;
    window_reference_time = note_reference_time;
    window_control_edges = note_control_edges;
    window_control_time = note_control_time;
    note_reference_edges = tester.edge_count;
    note_reference_time = tester.previous_edge;
    note_control_edges = control_edges;
    note_control_time = control_last_edge;
  end

  // slip_request rises one reference period after the edge that launches
  // the pulse: the I/O flop takes the pulse at the next clk_dp edge, and
  // frame timing needs two more.
  real placed_lead = -1.0;

  task automatic start_placed(input int first, input int shift, input real target);
    longint edges_now;
    realtime reference_now;
    longint control_now;
    realtime control_time;
    real reference_period;
    real control_period;
    int best;
    real best_error;
    edges_now = tester.edge_count;
    reference_now = tester.previous_edge;
    control_now = control_edges;
    control_time = control_last_edge;
    if (window_control_edges == 0 || reference_now - window_reference_time < 0.9e6) begin
      fail("fs_start_placed: less than a millisecond of clock edges noted");
      return;
    end
    reference_period = (reference_now - window_reference_time)
                       / real'(edges_now - window_reference_edges);
    control_period = (control_time - window_control_time) / real'(control_now - window_control_edges);

    // A delay one period longer moves the lead by the reference period
    // modulo clk_ctl, about 0.55 ns, so 32 delays cover every phase.
    if (first < 1) first = 1;
    best = first;
    best_error = 1.0e9;
    for (int delay = first; delay < first + 32; delay++) begin
      realtime slip_rise;
      real cycles;
      real lead;
      slip_rise = reference_now + real'(delay + FRAME_PERIODS + shift + 1) * reference_period;
      cycles = (slip_rise - control_time) / control_period;
      lead = (1.0 - (cycles - $floor(cycles))) * control_period;
      if ((lead > target ? lead - target : target - lead) < best_error) begin
        best = delay;
        best_error = lead > target ? lead - target : target - lead;
        placed_lead = lead;
      end
    end
    tester.start(best);
    note($sformatf("frame-sync train started after %0d periods, so the pulse moved by %0d raises slip_request %0.3f ns before a clk_ctl edge (periods %0.6f and %0.6f ns)",
                   best, shift, placed_lead, reference_period, control_period));
  endtask

  // slip restart against the pulse
  realtime pulse_sampled_at = -1.0;
  realtime status_edge_at = -1.0;
  realtime slip_request_at = -1.0;
  realtime slip_control_edge_at = -1.0;
  realtime restart_at = -1.0;

  // A pulse one period early has its due point at clk_dp edge 3 after the
  // edge that samples it, sets missing_pulse at edge 5, and dp_status, which
  // the restart does not reset, takes it at edge 6. Only a restart after
  // that edge lets a trial see the due point judged.
  always @(posedge dut.frame_sync_sampled) begin
    pulse_sampled_at = $realtime;
    status_edge_at = -1.0;
    repeat (6) @(posedge dut.clk_dp);
    status_edge_at = $realtime;
  end

  always @(posedge dut.slip_request) begin
    slip_request_at = $realtime;
    @(posedge dut.clk_ctl);
    slip_control_edge_at = $realtime;
  end

  always @(posedge dut.rst_dp) restart_at = $realtime;

  task automatic check_restart_late();
    if (pulse_sampled_at < 0.0 || status_edge_at < pulse_sampled_at
        || restart_at < pulse_sampled_at || slip_request_at < pulse_sampled_at) begin
      fail("no slip and datapath reset after the last frame-sync pulse");
      return;
    end
    note($sformatf("datapath reset %0.3f ns after the pulse was sampled, clk_dp edge 6 at %0.3f ns, first clk_ctl edge %0.3f ns after slip_request rose",
                   restart_at - pulse_sampled_at, status_edge_at - pulse_sampled_at,
                   slip_control_edge_at - slip_request_at));
    check(restart_at > status_edge_at,
          $sformatf("datapath reset %0.3f ns after the pulse was sampled, before clk_dp edge 6 at %0.3f ns, so a missing pulse judged at the due point never reaches dp_status and the trial cannot see it",
                    restart_at - pulse_sampled_at, status_edge_at - pulse_sampled_at));
  endtask
`endif

  // bench actions from the host script

  int awaited_starts = 0;

  function automatic bit number_of(input string token, output real value);
    return token.len() > 0 && $sscanf(token, "%f", value) == 1;
  endfunction

  task automatic run_action(input string line);
    string tokens [6];
    real value [6];
    int count;
    realtime deadline;
    for (int i = 0; i < 6; i++) value[i] = 0.0;
    count = word_count(line);
    for (int i = 0; i < 6; i++) tokens[i] = word_at(line, i);
    for (int i = 1; i < count; i++) void'(number_of(tokens[i], value[i]));

    case (tokens[0])
      "ref_stop": begin
        clocks.stop_reference();
        while ($realtime - clocks.last_reference_edge < 2.0 * clocks.reference_period) #5;
        clock_stopped_since_start = 1'b1;
        arm_mute(clocks.last_reference_edge, clocks.last_reference_edge + 750.0);
        note("reference stopped");
      end
      "ref_start": begin
        clocks.start_reference();
        note("reference running");
      end
      "ref_scale": clocks.scale_reference(value[1]);
      "dac_unlock": begin
`ifdef GATE_NETLIST
        dut.\dac_pll.pll .lose_lock();
`else
        dut.dac_pll.pll.lose_lock();
`endif
        arm_mute($realtime, $realtime + 2000.0);
        note("DAC PLL out of lock with the reference running");
      end
      "ref_ppm": clocks.set_reference(value[1], value[2]);
      "osc_ppm": clocks.set_oscillator(value[1], value[2]);
      "osc_stop": begin
        memory_reset_time.push_back($realtime);
        clocks.stop_oscillator();
        #(value[1] * 1000.0);
        clocks.start_oscillator();
        note("oscillator running again");
      end
      "fs_start": tester.start(int'(value[1]));
      "fs_stop": tester.stop();
      "fs_skip": tester.skip_next();
      "fs_shift": tester.shift_next(int'(value[1]));
      "fs_offset": tester.set_offset(value[1]);
`ifdef GATE_NETLIST
      "fs_start_placed", "check_restart_late":
        fail($sformatf("%s reaches into the RTL and has no netlist form", tokens[0]));
`else
      "fs_start_placed": start_placed(int'(value[1]), int'(value[2]), value[3]);
      "check_restart_late": check_restart_late();
`endif
      "wait_pulse": begin
        int seen;
        seen = tester.pulses;
        deadline = $realtime + value[1] * 1000.0;
        while (tester.pulses == seen && $realtime < deadline) #20;
        check(tester.pulses != seen, "no frame-sync pulse before the time-out");
      end
      "expect_mute": arm_mute($realtime, $realtime + value[1] * 1000.0);
      "wait_start": begin
        awaited_starts++;
        deadline = $realtime + value[1] * 1000.0;
        while ((starts[0] < awaited_starts || starts[1] < awaited_starts) && $realtime < deadline)
          #100;
        check(starts[0] >= awaited_starts && starts[1] >= awaited_starts,
              $sformatf("playout start %0d not seen within %0.0f us (left %0d, right %0d starts)",
                        awaited_starts, value[1], starts[0], starts[1]));
        if (starts[0] >= awaited_starts && starts[1] >= awaited_starts)
          clock_stopped_since_start = 1'b0;
        awaited_starts = starts[0] > starts[1] ? starts[0] : starts[1];
      end
      "wait_periods", "wait_vectors": begin
        if (tokens[0] == "wait_vectors") begin
          value[2] = value[1];
          value[1] = expected_count;
          check(vectors_ok, "no vectors to wait for");
        end
        deadline = $realtime + value[2] * 1000.0;
        while ((elapsed(0) < longint'(value[1]) || elapsed(1) < longint'(value[1]))
               && $realtime < deadline)
          #100;
        check(elapsed(0) >= longint'(value[1]) && elapsed(1) >= longint'(value[1]),
              $sformatf("playout did not reach period %0.0f within %0.0f us (left %0d, right %0d)",
                        value[1], value[2], elapsed(0), elapsed(1)));
      end
      "watch": begin
        if (tokens[1] == "off") begin
          watching = 1'b0;
        end else if (tokens[1] == "on") begin
          if (!watching) begin
            resync = '{1, 1};
            alignment_free = '{1'b1, 1'b1};
          end
          watching = 1'b1;
        end else begin
          fail($sformatf("bad bench action: %s", line));
        end
      end
      "wait_pulse_near": begin
        deadline = $realtime + value[2] * 1000.0;
        while ((tester.periods_to_next() < 0
                || tester.periods_to_next() * clocks.reference_period > value[1] * 1000.0)
               && $realtime < deadline)
          #1000;
        check(tester.periods_to_next() >= 0
              && tester.periods_to_next() * clocks.reference_period <= value[1] * 1000.0,
              "no frame-sync pulse due before the time-out");
      end
      "check_muted":
        check(run_state[0] == MUTED && run_state[1] == MUTED, "outputs are not muted");
      "check_playing":
        check(run_state[0] == PLAYING && run_state[1] == PLAYING, "outputs are not playing");
      "check_clock": begin
        bit running;
        running = $realtime - last_clock_edge[0] < 10.0 && $realtime - last_clock_edge[1] < 10.0;
        if (tokens[1] == "running") check(running, "forwarded clocks are not running");
        else check($realtime - last_clock_edge[0] > 1000.0 && $realtime - last_clock_edge[1] > 1000.0,
                   "forwarded clocks still run");
      end
      "check_pin": begin
        logic level;
        case (tokens[1])
          "status_ref_ok": level = status_ref_ok;
          "status_playing": level = status_playing;
          "status_fault": level = status_fault;
          "status_host": level = status_host;
          default: level = 1'bx;
        endcase
        check(level === (value[2] != 0.0), $sformatf("pin %s is %b", tokens[1], level));
      end
      "check_uploads": begin
        #20000;
        check_uploads();
      end
      default: fail($sformatf("unknown bench action: %s", line));
    endcase
  endtask

  initial begin
    forever begin
      while (action_done == action_posted) #20;
      run_action(action_line);
      action_done++;
    end
  end

  // run
  initial begin
    real value;
    $timeformat(-6, 3, " us", 0);
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("vectors=%s", vectors)) ;
    if ($value$plusargs("max_us=%f", value)) max_us = value;
    // +dump_periods=N writes the first N periods of each run, as received,
    // to received_left.txt and received_right.txt in the vector directory
    if ($value$plusargs("dump_periods=%d", dump_periods) && dump_periods > 0)
      for (int side = 0; side < 2; side++)
        dump_file[side] = $fopen($sformatf("%s/received_%s.txt", vectors, side_names[side]), "w");
    if ($value$plusargs("fs_offset_ns=%f", value)) ;
    else begin
      // a delay anywhere in the window of the interface document
      tester.set_offset(3.0 + $urandom_range(6000, 0) / 1000.0);
    end
    note($sformatf("case %s, vectors %s, frame-sync pulse %0.3f ns after its reference edge",
                   case_name, vectors, tester.offset_ns));

    sdram_a.load_hex({vectors, "/sdram.hex"}, 1'b0);
    sdram_b.load_hex({vectors, "/sdram.hex"}, 1'b1);
    load_vectors();

    fork
      wait (script_finished);
      #(max_us * 1000.0);
    join_any
    if (!script_finished) fail($sformatf("time-out after %0.0f us of simulated time", max_us));
    #1000;
    finish_run();
  end

  task automatic finish_run();
    check(sdram_a.error_count == 0, $sformatf("sdram_a reported %0d errors", sdram_a.error_count));
    check(sdram_b.error_count == 0, $sformatf("sdram_b reported %0d errors", sdram_b.error_count));
    for (int side = 0; side < 2; side++) begin
      check(rx_early_ones[side] == 0,
            $sformatf("%s: %0d bits seen before the first frame marker", side_names[side],
                      rx_early_ones[side]));
      check(compared[side] > 0, $sformatf("%s: no sample period compared", side_names[side]));
      note($sformatf("%s: %0d starts, %0d sample periods compared, %0d data mismatches", side_names[side],
                     starts[side], compared[side], data_failures[side]));
    end
    for (int stream = 0; stream < STREAMS; stream++)
      if (stream_failures[stream] != 0)
        note($sformatf("stream %0d: %0d sample mismatches, the first in period %0d of start %0d", stream,
                       stream_failures[stream], stream_first_period[stream], stream_first_start[stream]));
    $display("%s: %0d passed, %0d failed", case_name, passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "%s failed", case_name);
    $finish;
  endtask

endmodule
