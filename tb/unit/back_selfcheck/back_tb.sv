// Back-of-cluster self-check bench with stand-ins for the front and the engine
`timescale 1ns/1ps

module back_tb;
  import dursey_pkg::*;

  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_EVENTS = 64;

  // scenario
  string scenario_path;
  string log_path;
  int    log_file;
  int    end_sample;
  int    launch_delay;
  int    mapper_delay;
  int    symbol_count [3];
  int    frame_marks [MAX_EVENTS];
  int    frame_mark_count;
  int    reset_sample;
  logic  launch_offset_setting;
  logic [2:0]       enable_setting;
  logic [2:0][31:0] increment_setting;

  playout_params_t  playlist [3][MAX_SYMBOLS];
  int               amplitude_shift [3][MAX_SYMBOLS];
  longint           hold_until [3][MAX_SYMBOLS];

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // sample enable, one cycle in three
  logic [1:0] ce_count = 2'd0;
  logic sample_ce;
  always @(posedge clk) ce_count <= ce_count == 2'd2 ? 2'd0 : ce_count + 2'd1;
  assign sample_ce = ce_count == 2'd0;

  // data of body sample n of symbol k of stream t
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [35:0] body_word(input int t, input int k, input int n, input int shift);
    logic [31:0] seed;
    logic [31:0] a;
    logic [31:0] b;
    logic signed [17:0] re;
    logic signed [17:0] im;
    seed = (32'(t) << 28) ^ (32'(k) << 12) ^ 32'(n);
    a = mix(seed);
    b = mix(seed ^ 32'h5bd1e995);
    re = signed'(a[17:0]) >>> shift;
    im = signed'(b[17:0]) >>> shift;
    return {re, im};
  endfunction

  // front stand-in
  logic [2:0]            head_valid;
  playout_params_t [2:0] head_params;
  int                    head_index [3];
  int                    head_serial [3];
  logic                  ready_next;
  logic                  start;
  logic [1:0]            start_stream;

  always_comb
    for (int t = 0; t < 3; t++) begin
      head_params[t] = playlist[t][head_index[t]];
      head_valid[t] = symbol_count[t] > 0 && enable_setting[t]
                      && cycle >= hold_until[t][head_index[t]];
    end

  // mapper stand-in
  // A start in cycle c puts its points on cycles c + mapper_delay onwards,
  // one per cycle, and the mapper takes the next start once the last point
  // of the current symbol is due, so back-to-back symbols have no gap.
  int         job_stream [16];
  int         job_serial [16];
  int         job_shift [16];
  logic [1:0] job_size [16];
  longint     job_first [16];
  int         job_write;
  int         job_read;
  longint     map_busy_until;
  int         map_left;
  int         map_stream;
  int         map_serial;
  int         map_shift;
  int         map_point;
  logic [1:0] map_size;
  logic [35:0] map_word;

  logic        in_valid;
  logic        in_first;
  logic [17:0] in_re;
  logic [17:0] in_im;
  logic [1:0]  in_size;
  logic [1:0]  in_stream;

  assign ready_next = !rst && cycle + 1 >= map_busy_until;

  always @(posedge clk) begin
    in_valid <= 1'b0;
    in_first <= 1'b0;
    if (rst) begin
      for (int t = 0; t < 3; t++) begin
        head_index[t] <= 0;
        head_serial[t] <= 0;
      end
      map_busy_until <= 0;
      map_left = 0;
      job_write = 0;
      job_read = 0;
    end else begin
      if (start) begin
        job_stream[job_write % 16] = start_stream;
        job_serial[job_write % 16] = head_serial[start_stream];
        job_shift[job_write % 16] = amplitude_shift[start_stream][head_index[start_stream]];
        job_size[job_write % 16] = head_params[start_stream].size;
        job_first[job_write % 16] = cycle + mapper_delay;
        job_write = job_write + 1;
        map_busy_until <= cycle + size_points(head_params[start_stream].size);
        head_serial[start_stream] <= head_serial[start_stream] + 1;
        head_index[start_stream] <= head_index[start_stream] + 1 == symbol_count[start_stream]
                                    ? 0 : head_index[start_stream] + 1;
        $fdisplay(log_file, "A %0d %0d %0d", cycle, start_stream, head_serial[start_stream]);
      end

      // points are registered, so a point due in cycle c is set up at the end of c - 1
      if (map_left == 0 && job_read != job_write && job_first[job_read % 16] <= cycle + 1) begin
        map_stream = job_stream[job_read % 16];
        map_serial = job_serial[job_read % 16];
        map_shift = job_shift[job_read % 16];
        map_size = job_size[job_read % 16];
        map_left = size_points(map_size);
        map_point = 0;
        job_read = job_read + 1;
        in_first <= 1'b1;
      end
      if (map_left > 0) begin
        map_word = body_word(map_stream, map_serial, map_point, map_shift);
        in_valid <= 1'b1;
        in_re <= map_word[35:18];
        in_im <= map_word[17:0];
        in_size <= map_size;
        in_stream <= 2'(map_stream);
        map_left = map_left - 1;
        map_point = map_point + 1;
      end
    end
  end

  // engine stand-in, a pure delay of IFFT_LATENCY cycles
  logic [41:0] delay_line [IFFT_LATENCY];
  int          delay_pointer = 0;
  logic        out_valid;
  logic        out_first;
  logic [17:0] out_re;
  logic [17:0] out_im;
  logic [1:0]  out_size;
  logic [1:0]  out_stream;

  initial
    for (int i = 0; i < IFFT_LATENCY; i++)
      delay_line[i] = '0;

  // The entry written at cycle c is presented at cycle c + IFFT_LATENCY.
  always @(posedge clk)
    if (rst) begin
      for (int i = 0; i < IFFT_LATENCY; i++)
        delay_line[i] <= '0;
    end else begin
      delay_line[delay_pointer] <= {in_valid, in_first, in_re, in_im, in_size, in_stream};
      delay_pointer <= delay_pointer == IFFT_LATENCY - 1 ? 0 : delay_pointer + 1;
    end

  assign {out_valid, out_first, out_re, out_im, out_size, out_stream} = delay_line[delay_pointer];

  // units under test
  logic                  committed;
  logic                  run;
  logic                  launch;
  logic                  running;
  logic                  primed;
  logic [2:0]            playing;
  logic [2:0]            playout_ready;
  logic [2:0]            parked_idle;
  logic [2:0]            start_held;
  logic                  frame_ahead;
  logic [2:0]            entry_valid;
  playout_params_t [2:0] entry_params;
  logic [2:0][14:0]      entry_start;
  logic [2:0]            entry_pop;
  logic [2:0][4:0]       faults;
  logic [2:0]            written;
  logic                  rd_en;
  logic [2:0][11:0]      rd_addr;
  logic [2:0][35:0]      rd_data;
  logic                  frame_boundary;
  logic [2:0][11:0]      sample_i;
  logic [2:0][11:0]      sample_q;
  logic [2:0]            frame_error;
  logic [2:0]            underrun;

  symbol_scheduler u_scheduler (
    .clk           (clk),
    .rst           (rst),
    .stream_parked (~enable_setting),
    .sample_ce     (sample_ce),
    .committed     (committed),
    .run           (run),
    .head_valid    (head_valid),
    .head_params   (head_params),
    .ready_next    (ready_next),
    .start         (start),
    .start_stream  (start_stream),
    .written       (written),
    .launch        (launch),
    .running       (running),
    .primed        (primed),
    .playing       (playing),
    .playout_ready (playout_ready),
    .parked_idle   (parked_idle),
    .start_held    (start_held),
    .frame_ahead   (frame_ahead),
    .entry_valid   (entry_valid),
    .entry_params  (entry_params),
    .entry_start   (entry_start),
    .entry_pop     (entry_pop),
    .faults        (faults)
  );

  stream_buffers u_buffers (
    .clk       (clk),
    .rst       (rst),
    .wr_valid  (out_valid),
    .wr_first  (out_first),
    .wr_re     (out_re),
    .wr_im     (out_im),
    .wr_size   (out_size),
    .wr_stream (out_stream),
    .written   (written),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  playout u_playout (
    .clk               (clk),
    .rst               (rst),
    .sample_ce         (sample_ce),
    .launch            (launch),
    .running           (running),
    .launch_offset     (launch_offset_setting),
    .frame_boundary    (frame_boundary),
    .stream_enable     (enable_setting),
    .phase_increment   (increment_setting),
    .phase_increment_next (increment_setting),
    .increment_switch  (1'b0),
    .factor_restart    (1'b0),
    .entry_valid       (entry_valid),
    .entry_params      (entry_params),
    .entry_start       (entry_start),
    .entry_pop         (entry_pop),
    .written           (written),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .playing           (playing),
    .playout_ready     (playout_ready),
    .parked_idle       (parked_idle),
    .start_held        (start_held),
    .frame_ahead       (frame_ahead),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .frame_error       (frame_error),
    .underrun          (underrun)
  );

  // launch control: the start is committed launch_delay samples after
  // primed, and run follows COMMIT_SAMPLES samples later, as in frame timing
  int     primed_samples;
  int     committed_samples;
  longint launch_cycle;
  int     tick_index;

  always @(posedge clk) begin
    if (rst) begin
      committed <= 1'b0;
      run <= 1'b0;
      primed_samples <= 0;
      committed_samples <= 0;
    end else if (sample_ce && primed && !running) begin
      if (!committed) begin
        primed_samples <= primed_samples + 1;
        if (primed_samples + 1 >= launch_delay)
          committed <= 1'b1;
      end else begin
        committed_samples <= committed_samples + 1;
        if (committed_samples + 1 >= COMMIT_SAMPLES)
          run <= 1'b1;
      end
    end
  end

  always @* begin
    frame_boundary = 1'b0;
    for (int i = 0; i < frame_mark_count; i++)
      if (sample_ce && (running || launch) && tick_index == frame_marks[i])
        frame_boundary = 1'b1;
  end

  // event log
  logic       primed_seen;

  always @(posedge clk) begin
    if (rst) begin
      tick_index <= 0;
      primed_seen <= 1'b0;
    end else begin
      if (primed && !primed_seen) begin
        primed_seen <= 1'b1;
        $fdisplay(log_file, "P %0d %0d %0d %0d", cycle, u_scheduler.g_stream[0].room,
                  u_scheduler.g_stream[1].room, u_scheduler.g_stream[2].room);
      end
      if (launch) begin
        launch_cycle <= cycle;
        $fdisplay(log_file, "L %0d", cycle);
      end
      if (sample_ce && (running || launch))
        tick_index <= tick_index + 1;
      // outputs change on the edge that ends a sample_ce cycle
      if (sample_ce && running)
        $fdisplay(log_file, "O %0d %0d %0d %0d %0d %0d %0d", tick_index,
                  $signed(sample_i[0]), $signed(sample_q[0]), $signed(sample_i[1]),
                  $signed(sample_q[1]), $signed(sample_i[2]), $signed(sample_q[2]));
      for (int t = 0; t < 3; t++) begin
        if (faults[t] != 5'd0)
          $fdisplay(log_file, "Q %0d %0d %0d", cycle, t, faults[t]);
        if (written[t])
          $fdisplay(log_file, "W %0d %0d", cycle, t);
        // event pulses follow the tick that raised them by one cycle
        if (underrun[t])
          $fdisplay(log_file, "U %0d %0d %0d", cycle, t, tick_index - 1);
        if (frame_error[t])
          $fdisplay(log_file, "F %0d %0d %0d", cycle, t, tick_index - 1);
      end
      if (sample_ce && (running || launch)) begin
        if (u_playout.g_stream[0].first)
          $fdisplay(log_file, "B %0d 0 %0d %0d %0d", cycle, tick_index,
                    u_playout.g_stream[0].symbol_ready, u_playout.g_stream[0].next_ready);
        if (u_playout.g_stream[1].first)
          $fdisplay(log_file, "B %0d 1 %0d %0d %0d", cycle, tick_index,
                    u_playout.g_stream[1].symbol_ready, u_playout.g_stream[1].next_ready);
        if (u_playout.g_stream[2].first)
          $fdisplay(log_file, "B %0d 2 %0d %0d %0d", cycle, tick_index,
                    u_playout.g_stream[2].symbol_ready, u_playout.g_stream[2].next_ready);
      end
    end
  end

  // no unknown control output once reset is released, seen by a four-state simulator
  // Each signal is tested alone, because Icarus misjudges $isunknown on one wide
  // concatenation of packed arrays.
  logic control_unknown;

  always @* begin
    control_unknown = $isunknown(start) || $isunknown(start_stream) || $isunknown(primed)
                      || $isunknown(launch) || $isunknown(running) || $isunknown(faults)
                      || $isunknown(written) || $isunknown(underrun) || $isunknown(frame_error)
                      || $isunknown(sample_i) || $isunknown(sample_q) || $isunknown(entry_pop)
                      || $isunknown(entry_valid) || $isunknown(playing)
                      || $isunknown(playout_ready) || $isunknown(rd_en) || $isunknown(rd_addr);
  end

  always @(posedge clk)
    if (!rst && control_unknown) begin
      $fdisplay(log_file, "E %0d unknown-control", cycle);
      $fclose(log_file);
      $finish;
    end

  // factor readiness when a symbol begins
  always @(posedge clk)
    if (!rst) begin
      if (u_playout.g_stream[0].begin_symbol && !u_playout.g_stream[0].next_ready)
        $fdisplay(log_file, "E %0d 0 factor-late", cycle);
      if (u_playout.g_stream[1].begin_symbol && !u_playout.g_stream[1].next_ready)
        $fdisplay(log_file, "E %0d 1 factor-late", cycle);
      if (u_playout.g_stream[2].begin_symbol && !u_playout.g_stream[2].next_ready)
        $fdisplay(log_file, "E %0d 2 factor-late", cycle);
    end

  // scenario file
  task automatic read_scenario();
    int file;
    int code;
    string key;
    int t;
    int values [12];
    playout_params_t entry;
    file = $fopen(scenario_path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", scenario_path);
    for (int s = 0; s < 3; s++)
      symbol_count[s] = 0;
    frame_mark_count = 0;
    reset_sample = -1;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", key);
      if (code != 1)
        break;
      if (key == "end") begin
        code = $fscanf(file, "%d", end_sample);
      end else if (key == "launch") begin
        code = $fscanf(file, "%d", launch_delay);
      end else if (key == "mapper") begin
        code = $fscanf(file, "%d", mapper_delay);
      end else if (key == "reset") begin
        code = $fscanf(file, "%d", reset_sample);
      end else if (key == "offset") begin
        code = $fscanf(file, "%d", values[0]);
        launch_offset_setting = values[0][0];
      end else if (key == "frame") begin
        code = $fscanf(file, "%d", values[0]);
        frame_marks[frame_mark_count] = values[0];
        frame_mark_count++;
      end else if (key == "stream") begin
        code = $fscanf(file, "%d %d %d", t, values[0], values[1]);
        enable_setting[t] = values[0][0];
        increment_setting[t] = 32'(values[1]);
      end else if (key == "symbol") begin
        code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", t, values[0], values[1],
                       values[2], values[3], values[4], values[5], values[6], values[7],
                       values[8], values[9]);
        if (code != 11)
          $fatal(1, "bad symbol line in %s", scenario_path);
        entry = '0;
        entry.size = values[0][1:0];
        entry.cp_len = values[1][7:0];
        entry.window_len = values[2][7:0];
        entry.output_gain = values[3][15:0];
        entry.phase_enable = values[4][0];
        entry.phase_offset = values[5][15:0];
        entry.frame_end = values[6][0];
        entry.faults = values[7][4:0];
        playlist[t][symbol_count[t]] = entry;
        amplitude_shift[t][symbol_count[t]] = values[8];
        hold_until[t][symbol_count[t]] = longint'(values[9]);
        symbol_count[t]++;
      end else begin
        $fatal(1, "unknown key %s in %s", key, scenario_path);
      end
    end
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_path))
      $fatal(1, "no +scenario given");
    if (!$value$plusargs("log=%s", log_path))
      $fatal(1, "no +log given");
    enable_setting = '0;
    increment_setting = '0;
    launch_offset_setting = 1'b0;
    read_scenario();
    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "cannot open %s", log_path);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    if (reset_sample >= 0) begin
      wait (running && tick_index == reset_sample);
      @(posedge clk);
      rst <= 1'b1;
      $fdisplay(log_file, "R %0d", cycle);
      repeat (5) @(posedge clk);
      rst <= 1'b0;
    end
    wait (running && tick_index >= end_sample);
    @(posedge clk);
    $fdisplay(log_file, "X %0d", cycle);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $fatal(1, "time-out");
  end

endmodule
