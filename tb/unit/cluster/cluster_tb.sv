// One cluster fed by the ring writer, every output sample against the model
module cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dursey_pkg::*;

  int max_reports = 12;
  localparam int OFFSET_SEARCH = 8;

  // clocks and resets
  logic clk_sys = 1'b0;
  logic clk_dp = 1'b0;
  logic rst_sys = 1'b1;
  logic rst_dp = 1'b1;

  always #4ns clk_sys = ~clk_sys;

  initial begin
    #1.3ns;
    forever #5.4253ns clk_dp = ~clk_dp;
  end

  // cluster and ring writer
  logic ring_wr_en;
  logic [1:0] ring_wr_stream;
  logic [9:0] ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic desc_wr_en;
  logic [1:0] desc_wr_stream;
  logic [6:0] desc_wr_addr;
  logic [31:0] desc_wr_data;
  logic [2:0][2:0] grids_written_gray;
  logic [2:0][2:0] grids_released_gray;

  logic sample_ce = 1'b0;
  logic committed = 1'b0;
  logic run = 1'b0;
  logic [14:0] subframe_pos = '0;
  logic frame_boundary = 1'b0;
  logic [2:0][31:0] phase_increment = '0;
  logic factor_restart = 1'b0;
  logic [2:0] stream_enable = 3'b111;
  logic [2:0] stream_parked = 3'b000;

  logic [2:0][11:0] sample_i;
  logic [2:0][11:0] sample_q;
  logic primed;
  logic [2:0][7:0] status;

  cluster dut (
    .clk_sys, .rst_sys, .clk_dp, .rst_dp,
    .ring_wr_en, .ring_wr_stream, .ring_wr_addr, .ring_wr_data,
    .desc_wr_en, .desc_wr_stream, .desc_wr_addr, .desc_wr_data,
    .grids_written_gray, .grids_released_gray,
    .sample_ce, .committed, .run, .subframe_pos, .frame_boundary, .phase_increment, .stream_enable, .stream_parked,
    .phase_increment_next(phase_increment), .increment_switch(1'b0), .factor_restart,
    .sample_i, .sample_q, .primed, .status
  );

  // Grids come from the ring writer, whose fetch latency is random, or with
  // +grid_wait or +grid_arrival_dp from a source that times every grid. The
  // ring writer keeps running when its outputs are not used.
  bit fixed_supply = 1'b0;
  int release_delay = 0;
  int queue_entries = 4;
  int grid_wait = 0;
  real arrival_ns = 0.0;
  int held_stream = -1;
  int held_grid = -1;
  real held_ns = 0.0;
  int pipe_stages = 2;

  logic writer_ring_wr_en;
  logic [1:0] writer_ring_wr_stream;
  logic [9:0] writer_ring_wr_addr;
  logic [31:0] writer_ring_wr_data;
  logic writer_desc_wr_en;
  logic [1:0] writer_desc_wr_stream;
  logic [6:0] writer_desc_wr_addr;
  logic [31:0] writer_desc_wr_data;
  logic [2:0][2:0] writer_grids_written_gray;
  logic writer_loaded;
  int writer_grids_written [3];
  int writer_grids_released [3];
  int writer_longest_wait;
  int writer_protocol_errors;

  ring_writer writer (
    .clk_sys, .rst_sys,
    .ring_wr_en(writer_ring_wr_en), .ring_wr_stream(writer_ring_wr_stream),
    .ring_wr_addr(writer_ring_wr_addr), .ring_wr_data(writer_ring_wr_data),
    .desc_wr_en(writer_desc_wr_en), .desc_wr_stream(writer_desc_wr_stream),
    .desc_wr_addr(writer_desc_wr_addr), .desc_wr_data(writer_desc_wr_data),
    .grids_written_gray(writer_grids_written_gray), .grids_released_gray,
    .loaded(writer_loaded), .grids_written(writer_grids_written),
    .grids_released(writer_grids_released), .longest_wait(writer_longest_wait),
    .protocol_errors(writer_protocol_errors)
  );

  logic supply_ring_wr_en;
  logic [1:0] supply_ring_wr_stream;
  logic [9:0] supply_ring_wr_addr;
  logic [31:0] supply_ring_wr_data;
  logic supply_desc_wr_en;
  logic [1:0] supply_desc_wr_stream;
  logic [6:0] supply_desc_wr_addr;
  logic [31:0] supply_desc_wr_data;
  logic [2:0][2:0] supply_grids_written_gray;
  logic supply_loaded;
  int supply_grids_written [3];
  int supply_grids_released [3];
  int supply_longest_wait;
  int supply_shortest_wait;
  real supply_longest_release_ns;
  real supply_shortest_release_ns;
  real supply_held_release_ns;
  int supply_late_grids;
  int supply_protocol_errors;

  grid_supply supply (
    .clk_sys, .rst_sys, .enable(fixed_supply), .release_delay, .queue_entries, .grid_wait, .arrival_ns,
    .held_stream, .held_grid, .held_ns, .pipe_stages,
    .ring_wr_en(supply_ring_wr_en), .ring_wr_stream(supply_ring_wr_stream),
    .ring_wr_addr(supply_ring_wr_addr), .ring_wr_data(supply_ring_wr_data),
    .desc_wr_en(supply_desc_wr_en), .desc_wr_stream(supply_desc_wr_stream),
    .desc_wr_addr(supply_desc_wr_addr), .desc_wr_data(supply_desc_wr_data),
    .grids_written_gray(supply_grids_written_gray), .grids_released_gray,
    .loaded(supply_loaded), .grids_written(supply_grids_written),
    .grids_released(supply_grids_released), .longest_wait(supply_longest_wait),
    .shortest_wait(supply_shortest_wait), .longest_release_ns(supply_longest_release_ns),
    .shortest_release_ns(supply_shortest_release_ns), .held_release_ns(supply_held_release_ns),
    .late_grids(supply_late_grids), .protocol_errors(supply_protocol_errors)
  );

  assign ring_wr_en = fixed_supply ? supply_ring_wr_en : writer_ring_wr_en;
  assign ring_wr_stream = fixed_supply ? supply_ring_wr_stream : writer_ring_wr_stream;
  assign ring_wr_addr = fixed_supply ? supply_ring_wr_addr : writer_ring_wr_addr;
  assign ring_wr_data = fixed_supply ? supply_ring_wr_data : writer_ring_wr_data;
  assign desc_wr_en = fixed_supply ? supply_desc_wr_en : writer_desc_wr_en;
  assign desc_wr_stream = fixed_supply ? supply_desc_wr_stream : writer_desc_wr_stream;
  assign desc_wr_addr = fixed_supply ? supply_desc_wr_addr : writer_desc_wr_addr;
  assign desc_wr_data = fixed_supply ? supply_desc_wr_data : writer_desc_wr_data;
  assign grids_written_gray = fixed_supply ? supply_grids_written_gray : writer_grids_written_gray;

  logic loaded;
  int grids_written [3];
  int grids_released [3];
  int longest_wait;
  int protocol_errors;

  always_comb begin
    loaded = fixed_supply ? supply_loaded : writer_loaded;
    longest_wait = fixed_supply ? supply_longest_wait : writer_longest_wait;
    protocol_errors = fixed_supply ? supply_protocol_errors : writer_protocol_errors;
    for (int t = 0; t < 3; t++) begin
      grids_written[t] = fixed_supply ? supply_grids_written[t] : writer_grids_written[t];
      grids_released[t] = fixed_supply ? supply_grids_released[t] : writer_grids_released[t];
    end
  end

  // vectors
  string name;
  logic [23:0] expected [3][$];
  logic [7:0] expect_status [3];
  int samples;
  int symbol_start [3][$];
  int symbol_size [3][$];

  int passed = 0;
  int failed = 0;

  task automatic report(input string message);
    failed++;
    if (failed <= max_reports) $display("%s: %s", name, message);
  endtask

  task automatic finish_run();
    $display("%s: %0d passed, %0d failed", name, passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  endtask

  task automatic fail_setup(input string message);
    report(message);
    finish_run();
  endtask

  task automatic read_vectors(input string directory);
    int handle;
    int line;
    string text;
    logic [15:0] i;
    logic [15:0] q;
    logic [35:0] increment;
    logic [11:0] status_bits;
    int start;
    int cp;
    int size;

    handle = $fopen({directory, "/config.hex"}, "r");
    if (handle == 0) fail_setup({"cannot open ", directory, "/config.hex"});
    for (int t = 0; t < 3; t++) begin
      if ($fgets(text, handle) <= 0 || $sscanf(text, "%h %h", increment, status_bits) != 2
          || $isunknown({increment, status_bits}) || increment > 36'hffffffff || status_bits > 12'hff)
        fail_setup($sformatf("config.hex line %0d does not parse", t + 1));
      phase_increment[t] = increment[31:0];
      expect_status[t] = status_bits[7:0];
    end
    $fclose(handle);

    for (int t = 0; t < 3; t++) begin
      automatic string file = $sformatf("%s/expect_%0d.hex", directory, t);
      handle = $fopen(file, "r");
      if (handle == 0) fail_setup({"cannot open ", file});
      line = 0;
      while ($fgets(text, handle) > 0) begin
        line++;
        if ($sscanf(text, "%h %h", i, q) != 2 || $isunknown({i, q}) || i > 16'hfff || q > 16'hfff)
          fail_setup($sformatf("expect_%0d.hex line %0d does not parse", t, line));
        // Queues in an array are pushed through constant indices, because a
        // push through a variable index lands in the wrong queue in the
        // simulator release we use (5.046).
        case (t)
          0: expected[0].push_back({i[11:0], q[11:0]});
          1: expected[1].push_back({i[11:0], q[11:0]});
          default: expected[2].push_back({i[11:0], q[11:0]});
        endcase
      end
      $fclose(handle);

      file = $sformatf("%s/starts_%0d.txt", directory, t);
      handle = $fopen(file, "r");
      if (handle == 0) fail_setup({"cannot open ", file});
      line = 0;
      while ($fgets(text, handle) > 0) begin
        line++;
        if ($sscanf(text, "%d %d %d", start, cp, size) != 3)
          fail_setup($sformatf("starts_%0d.txt line %0d does not parse", t, line));
        case (t)
          0: begin symbol_start[0].push_back(start); symbol_size[0].push_back(size); end
          1: begin symbol_start[1].push_back(start); symbol_size[1].push_back(size); end
          default: begin symbol_start[2].push_back(start); symbol_size[2].push_back(size); end
        endcase
      end
      $fclose(handle);
    end

    samples = expected[0].size();
    if (samples == 0) fail_setup("no expected samples");
    if (expected[1].size() != samples || expected[2].size() != samples)
      fail_setup("expected streams differ in length");
  endtask

  // Frame timing as the frame-timing unit gives it: a sample enable one
  // cycle in three, the subframe position, and the frame boundary on the
  // enable of a frame's first sample. The start is committed COMMIT_SAMPLES
  // samples ahead of the first boundary after primed, and run rises with it.
  localparam int FRAME = FRAME_SAMPLES;
  int first_boundary;
  int sample_count;
  int phase = 0;
  longint dp_cycle = 0;
  longint run_cycle = -1;
  int enables_since_run = 0;

  // +restart_at_run restarts the factor jobs as run rises, which leaves
  // them outstanding at launch and must fail.
  bit restart_at_run;

  always @(posedge clk_dp) begin
    dp_cycle <= dp_cycle + 1;
    factor_restart <= 1'b0;
    if (rst_dp) begin
      phase <= 0;
      sample_ce <= 1'b0;
      frame_boundary <= 1'b0;
    end else begin
      automatic int next_phase = phase == 2 ? 0 : phase + 1;
      automatic bit next_ce = next_phase == 0;
      automatic int next_count = sample_count + int'(next_ce);
      phase <= next_phase;
      sample_ce <= next_ce;
      if (next_ce) begin
        sample_count <= next_count;
        subframe_pos <= 15'(next_count % SUBFRAME_SAMPLES);
        frame_boundary <= next_count % FRAME == 0;
        if ((next_count + COMMIT_SAMPLES) % FRAME == 0 && primed && !committed)
          committed <= 1'b1;
        if (next_count % FRAME == 0 && committed && !run) begin
          run <= 1'b1;
          run_cycle <= dp_cycle + 1;
          factor_restart <= restart_at_run;
        end
      end else begin
        frame_boundary <= 1'b0;
      end
    end
  end

  // Output check. Playout launches on the enable at which run rises, and
  // the values present on the enable of sample period m belong to sample
  // m - PLAYOUT_DELAY, as the cluster section of the specification gives
  // them. Another delay can be tried with +output_delay for diagnosis only.
  localparam int PLAYOUT_DELAY = 5;
  int output_delay = PLAYOUT_DELAY;

  // With +expect_underrun the grid source is slowed until the streams starve,
  // and the check is that every stream that strays from the model says so.
  // +underrun_streams=MASK names the streams that must underrun. Those
  // must match the model up to their first underrun, and the others must
  // match it throughout.
  bit expect_underrun;
  logic [2:0] underrun_mask = '0;
  logic [2:0] judged = 3'b111;
  int underrun_sample [3];
  int stream_wrong [3];
  int stream_passed [3];
  int first_error [3];
  logic [23:0] seen [3][$];
  bit window_done = 1'b0;

  always @(posedge clk_dp) begin
    if (run && sample_ce) begin
      if (enables_since_run >= output_delay && enables_since_run < samples + output_delay) begin
        automatic int k = enables_since_run - output_delay;
        for (int t = 0; t < 3; t++) begin
          automatic logic [23:0] got = {sample_i[t], sample_q[t]};
          automatic logic [23:0] want;
          case (t)
            0: want = expected[0][k];
            1: want = expected[1][k];
            default: want = expected[2][k];
          endcase
          case (t)
            0: seen[0].push_back(got);
            1: seen[1].push_back(got);
            default: seen[2].push_back(got);
          endcase
          if (got === want) begin
            if (judged[t]) passed++;
            stream_passed[t]++;
          end else begin
            if (first_error[t] < 0) first_error[t] = k;
            stream_wrong[t]++;
            if (judged[t])
              report($sformatf("stream %0d sample %0d is %03h %03h, expected %03h %03h", t, k,
                               got[23:12], got[11:0], want[23:12], want[11:0]));
          end
        end
        if (k == samples - 1) window_done = 1'b1;
      end
      enables_since_run <= enables_since_run + 1;
    end
  end

  // Status bits are one-cycle pulses, so they are gathered on every clk_dp
  // cycle from reset to the end of the compared samples.
  logic [7:0] status_seen [3];

  always @(posedge clk_dp) begin
    if (!rst_dp && !window_done) begin
      for (int t = 0; t < 3; t++) begin
        if (status[t][STATUS_UNDERRUN] && !status_seen[t][STATUS_UNDERRUN]) begin
          underrun_sample[t] = run ? enables_since_run : -1;
          if (judged[t])
            report($sformatf("stream %0d underrun %0d sample enables after run", t, enables_since_run));
        end
        status_seen[t] |= status[t];
      end
    end
  end

  // release times, for the margin that the ports show
  longint release_cycle [3][$];
  logic [2:0][2:0] released_last = '0;

  always @(posedge clk_dp) begin
    if (!rst_dp) begin
      for (int t = 0; t < 3; t++)
        if (grids_released_gray[t] != released_last[t]) begin
          case (t)
            0: release_cycle[0].push_back(dp_cycle);
            1: release_cycle[1].push_back(dp_cycle);
            default: release_cycle[2].push_back(dp_cycle);
          endcase
        end
      released_last <= grids_released_gray;
    end
  end

  // A symbol's last write falls between release + IFFT_LATENCY - N and
  // release + IFFT_LATENCY plus the mapper's own pipeline, because the grid
  // is released somewhere inside the symbol's N input cycles.
  task automatic report_margins();
    longint lowest_low = longint'(1) << 40;
    longint lowest_high = longint'(1) << 40;
    int worst_stream = -1;
    int worst_symbol = -1;
    longint last_high = longint'(1) << 40;
    for (int t = 0; t < 3; t++) begin
      automatic longint stream_last = longint'(1) << 40;
      automatic int count = release_cycle[t].size();
      for (int k = 0; k < count; k++) begin
        automatic longint start;
        automatic longint released;
        automatic longint high;
        automatic longint low;
        automatic int size;
        case (t)
          0: begin start = symbol_start[0][k]; size = symbol_size[0][k]; released = release_cycle[0][k]; end
          1: begin start = symbol_start[1][k]; size = symbol_size[1][k]; released = release_cycle[1][k]; end
          default: begin start = symbol_start[2][k]; size = symbol_size[2][k]; released = release_cycle[2][k]; end
        endcase
        if (start >= samples) continue;
        high = run_cycle + 3 * start - (released + IFFT_LATENCY);
        low = high - size;
        stream_last = high;
        if (high < lowest_high) begin
          lowest_high = high;
          lowest_low = low;
          worst_stream = t;
          worst_symbol = k;
        end
      end
      if (stream_last < last_high) last_high = stream_last;
    end
    if (worst_stream >= 0)
      $display("%s: tightest symbol stream %0d symbol %0d: margin between %0d and %0d clk_dp cycles (not observable exactly at the ports)",
               name, worst_stream, worst_symbol, lowest_low, lowest_high);

    // A margin that shrinks from the start to the end of the run shows a
    // grid supply slower than playout.
    if (worst_stream >= 0)
      $display("%s: last released symbols: least upper margin %0d clk_dp cycles", name, last_high);
  endtask

  // On mismatches, look for a constant output delay over the first symbols.
  task automatic report_offset();
    for (int t = 0; t < 3; t++)
      if (first_error[t] >= 0)
        for (int shift = -OFFSET_SEARCH; shift <= OFFSET_SEARCH; shift++) begin
          automatic int matched = 0;
          automatic int span = samples < 4096 ? samples - 2 * OFFSET_SEARCH : 4096;
          for (int k = OFFSET_SEARCH; k < OFFSET_SEARCH + span; k++) begin
            automatic logic [23:0] want;
            automatic logic [23:0] got;
            case (t)
              0: begin want = expected[0][k]; got = seen[0][k + shift]; end
              1: begin want = expected[1][k]; got = seen[1][k + shift]; end
              default: begin want = expected[2][k]; got = seen[2][k + shift]; end
            endcase
            if (want == got) matched++;
          end
          if (shift != 0 && matched > span - span / 100)
            $display("%s: stream %0d output matches the model in %0d of %0d samples %0d sample enables later",
                     name, t, matched, span, shift);
        end
  endtask

  // Timed grid source. +grid_wait counts every grid a wait in clk_sys cycles
  // after its ring has room, the memory side's form of the bound.
  // +grid_arrival_dp instead puts every count on the cluster's port a time in
  // clk_dp cycles after the release that gave the grid room, the cluster
  // section's form of the tolerance, and +held_arrival_dp does so for the
  // held grid alone.
  localparam real DP_NS = 1000.0 / 92.16;
  localparam int HELD_WINDOW = 16384;

  function automatic real percent_of(input real value, input string name);
    real percent = 100.0;
    void'($value$plusargs({name, "=%f"}, percent));
    return value * percent / 100.0;
  endfunction

  task automatic set_grid_supply();
    real arrival_dp;
    void'($value$plusargs("pipe_stages=%d", pipe_stages));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($value$plusargs("queue_entries=%d", queue_entries));
    if ($value$plusargs("grid_wait=%d", grid_wait)) fixed_supply = 1'b1;
    if ($value$plusargs("grid_arrival_dp=%f", arrival_dp)) begin
      if (fixed_supply) fail_setup("+grid_wait and +grid_arrival_dp both given");
      fixed_supply = 1'b1;
      arrival_ns = percent_of(arrival_dp, "grid_percent") * DP_NS;
    end
    if ($value$plusargs("held_arrival_dp=%f", arrival_dp)) begin
      automatic int symbols = 0;
      void'($value$plusargs("held_stream=%d", held_stream));
      void'($value$plusargs("held_grid=%d", held_grid));
      case (held_stream)
        0: symbols = symbol_start[0].size();
        1: symbols = symbol_start[1].size();
        2: symbols = symbol_start[2].size();
        default: symbols = 0;
      endcase
      if (!fixed_supply || held_grid < 0 || held_grid >= symbols)
        fail_setup("a held grid needs +grid_wait or +grid_arrival_dp, +held_stream and +held_grid");
      held_ns = percent_of(arrival_dp, "held_percent") * DP_NS;

      // compare up to a window past the held symbol
      if (!$test$plusargs("compare_samples=")) begin
        automatic int window = 0;
        case (held_stream)
          0: window = symbol_start[0][held_grid] + HELD_WINDOW;
          1: window = symbol_start[1][held_grid] + HELD_WINDOW;
          default: window = symbol_start[2][held_grid] + HELD_WINDOW;
        endcase
        if (window < samples) samples = window;
      end
    end
    if (!fixed_supply) return;
    if ((arrival_ns == 0.0 && grid_wait < 1) || pipe_stages < 0 || release_delay < 0 || queue_entries < 1
        || queue_entries > 4)
      fail_setup($sformatf("grid wait %0d, %0d stages, release delay %0d or %0d queue entries out of range",
                           grid_wait, pipe_stages, release_delay, queue_entries));
    if (arrival_ns > 0.0)
      $display("%s: every grid counted at the port %.1f clk_dp cycles (%.2f us) after the release that gave it room",
               name, arrival_ns / DP_NS, arrival_ns / 1000.0);
    else
      $display("%s: every grid counted %0d clk_sys cycles (%.2f us) after its ring has room, seen by the cluster %0d stages later",
               name, grid_wait, grid_wait * 0.008, pipe_stages);
    $display("%s: room %0d clk_sys cycles after the release flops, %0d grids in flight per stream at most",
             name, release_delay, queue_entries);
    if (held_stream >= 0)
      $display("%s: stream %0d grid %0d held to %.1f clk_dp cycles (%.2f us) from its release to its count at the port",
               name, held_stream, held_grid, held_ns / DP_NS, held_ns / 1000.0);
  endtask

  // The source must keep to the times it was given, or the case says nothing.
  task automatic check_grid_supply();
    string held_note = "";
    if (!fixed_supply) return;
    if (held_stream >= 0) held_note = ", held grid left out";
    $display("%s: room to count at the port from %0d to %0d clk_sys cycles, %0d grids late for their words",
             name, supply_shortest_wait, supply_longest_wait, supply_late_grids);
    if (supply_shortest_release_ns >= 0.0)
      $display("%s: release to count at the port from %.1f to %.1f clk_dp cycles%s", name,
               supply_shortest_release_ns / DP_NS, supply_longest_release_ns / DP_NS, held_note);
    if (supply_late_grids != 0)
      report($sformatf("%0d grids counted late because their words were not yet written", supply_late_grids));
    if (arrival_ns == 0.0 && held_stream < 0 && supply_longest_wait > grid_wait + pipe_stages)
      report($sformatf("a grid reached the port %0d clk_sys cycles after its room, beyond %0d", supply_longest_wait,
                       grid_wait + pipe_stages));
    if (arrival_ns > 0.0 && (supply_longest_release_ns < arrival_ns - 0.5 || supply_longest_release_ns > arrival_ns + 8.5))
      report($sformatf("longest release to count %.1f clk_dp cycles, set %.1f", supply_longest_release_ns / DP_NS,
                       arrival_ns / DP_NS));
    if (held_stream >= 0) begin
      $display("%s: held grid counted at the port %.1f clk_dp cycles after its release", name,
               supply_held_release_ns / DP_NS);
      if (supply_held_release_ns < held_ns - 0.5 || supply_held_release_ns > held_ns + 8.5)
        report($sformatf("held grid counted %.1f clk_dp cycles after its release, set %.1f",
                         supply_held_release_ns / DP_NS, held_ns / DP_NS));
    end
  endtask

  // factor job lead
  // A set committed for a frame boundary reaches the cluster 1,024 samples
  // before it, so every rotation factor must be worked out at most 701
  // samples ahead of its symbol, as the scheduler's walker shows a symbol
  // to playout only that far ahead. At launch no job may be outstanding.
  // +lead_limit lowers the limit to see the check fail.
  int lead_limit = 701;
  int worst_lead = -1;
  int lead_jobs = 0;
  int lead_failures = 0;

  always @(posedge clk_dp) begin
    automatic logic [2:0] request = dut.u_playout.factor_request;
    automatic int pick = request[0] ? 0 : request[1] ? 1 : 2;
    automatic int lead;
    if (dut.u_playout.launch && |request) begin
      lead_failures++;
      report($sformatf("launch with rotation factors outstanding (request %03b)", request));
    end
    if (dut.u_playout.running && dut.u_playout.u_factor.state == 0 && |request
        && !dut.u_playout.factor_restart) begin
      lead = (int'(dut.u_playout.factor_start[pick]) - int'(dut.u_playout.position) + SUBFRAME_SAMPLES)
             % SUBFRAME_SAMPLES;
      lead_jobs++;
      if (lead > worst_lead) worst_lead = lead;
      if (lead > lead_limit) begin
        lead_failures++;
        report($sformatf("stream %0d rotation factor worked out %0d samples ahead of its symbol, limit %0d",
                         pick, lead, lead_limit));
      end
    end
  end

  task automatic check_lead();
    $display("%s: factor jobs %0d, longest lead %0d samples (limit %0d)", name, lead_jobs,
             worst_lead, lead_limit);
    if (lead_jobs == 0) report("no factor job seen while running");
    else if (lead_failures == 0) passed++;
  endtask

  // run control
  int limit_samples;
  int compare_samples;

  initial begin
    string directory;

    if (!$value$plusargs("name=%s", name)) name = "tb-cluster";
    void'($value$plusargs("max_reports=%d", max_reports));
    void'($value$plusargs("lead_limit=%d", lead_limit));
    restart_at_run = $test$plusargs("restart_at_run");
    expect_underrun = $test$plusargs("expect_underrun");
    if ($value$plusargs("output_delay=%d", output_delay))
      $display("%s: output delay %0d sample enables instead of %0d, for diagnosis only", name,
               output_delay, PLAYOUT_DELAY);
    if (!$value$plusargs("vectors=%s", directory)) fail_setup("+vectors=DIR is missing");
    if (!$value$plusargs("first_boundary=%d", first_boundary)) first_boundary = 16384;
    for (int t = 0; t < 3; t++) begin
      first_error[t] = -1;
      underrun_sample[t] = -1;
    end
    if (expect_underrun) judged = '0;
    if ($value$plusargs("underrun_streams=%b", underrun_mask)) begin
      if (!expect_underrun || underrun_mask == '0) fail_setup("+underrun_streams needs +expect_underrun and a stream");
      judged = ~underrun_mask;
    end
    read_vectors(directory);
    if ($value$plusargs("compare_samples=%d", compare_samples)) begin
      if (compare_samples < 1 || compare_samples > samples)
        fail_setup($sformatf("+compare_samples=%0d is outside the %0d samples of the vectors", compare_samples, samples));
      samples = compare_samples;
    end
    set_grid_supply();
    sample_count = FRAME - first_boundary;
    $display("%s: %0d samples per stream, first frame boundary %0d samples after reset", name,
             samples, first_boundary);

    repeat (10) @(posedge clk_sys);
    rst_sys <= 1'b0;
    @(posedge clk_dp);
    rst_dp <= 1'b0;

    wait (run);
    $display("%s: primed and running at clk_dp cycle %0d", name, run_cycle);
    wait (window_done);
    repeat (4) @(posedge clk_dp);

    for (int t = 0; t < 3; t++) begin
      $display("%s: stream %0d: %0d of %0d samples match, status %02h, %0d grids written, %0d released",
               name, t, stream_passed[t], samples, status_seen[t], grids_written[t], grids_released[t]);
      if (underrun_mask[t]) begin
        // The first wrong sample is the first one of the symbol that underran,
        // or the first idle one, and the pulse comes with that sample's read.
        if (!status_seen[t][STATUS_UNDERRUN])
          report($sformatf("stream %0d does not underrun", t));
        else if (first_error[t] >= 0 && first_error[t] < underrun_sample[t] - 1)
          report($sformatf("stream %0d strays from the model at sample %0d, before its underrun at %0d",
                           t, first_error[t], underrun_sample[t]));
        else
          passed++;
        if (status_seen[t][STATUS_UNDERRUN])
          $display("%s: stream %0d: first underrun at sample %0d, first sample off the model %0d",
                   name, t, underrun_sample[t], first_error[t]);
      end else if (!judged[t]) begin
        if (stream_wrong[t] != 0 && !status_seen[t][STATUS_UNDERRUN])
          report($sformatf("stream %0d strays from the model from sample %0d without an underrun",
                           t, first_error[t]));
        else if (stream_wrong[t] != 0)
          passed++;
      end else if (status_seen[t] != expect_status[t]) begin
        report($sformatf("stream %0d status %02h, expected %02h", t, status_seen[t], expect_status[t]));
      end
    end
    if (expect_underrun && stream_wrong[0] + stream_wrong[1] + stream_wrong[2] == 0)
      report("the slowed grid source starved no stream");
    if (protocol_errors != 0) report($sformatf("%0d ring protocol errors", protocol_errors));
    check_grid_supply();
    $display("%s: longest grid wait %0d clk_sys cycles from ring room to grids_written", name,
             longest_wait);
    report_margins();
    report_offset();
    check_lead();
    finish_run();
  end

  // Priming may miss the first boundary, and the next one is a frame later.
  initial begin
    wait (loaded);
    limit_samples = first_boundary + FRAME + samples + 4096;
    wait (dp_cycle > 3 * longint'(limit_samples));
    if (!run) fail_setup(primed ? "never started" : "never primed");
    fail_setup("time-out before the end of the compared samples");
  end

endmodule
