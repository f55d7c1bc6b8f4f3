// Self-check of the memory side: memory_top, two SDRAM models and models of the
// clusters' rings and descriptor queues. Every descriptor queue word and ring word of
// every grid is compared with the reference walk of make_content.py at the moment
// the grid's written count steps.
`timescale 1ns/1ps

`ifndef BOARD_FLIGHT
`define BOARD_FLIGHT 0.5
`endif
`ifndef MEM_READ_PHASE
`define MEM_READ_PHASE 0.75
`endif

module memory_selfcheck_tb #(parameter int SLOT_BITS = 2);

  localparam int STREAMS = 12;
  localparam int MAX_GRIDS = 256;
  localparam int POOL_WORDS = 1 << 20;
  localparam real CLK_SYS_HALF = 4.0;
  localparam real CLK_DP_HALF = 1000.0 / 92.16 / 2.0;

  string content_dir;
  string mode;
  bit load_mode;
  int wait_bound;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // clocks and reset

  logic clk_sys = 1'b0;
  logic clk_mem_read = 1'b0;
  logic clk_dp = 1'b0;
  logic rst_sys = 1'b1;

  always #(CLK_SYS_HALF) clk_sys = !clk_sys;
  always @(clk_sys) clk_mem_read <= #(`MEM_READ_PHASE) clk_sys;
  always #(CLK_DP_HALF) clk_dp = !clk_dp;

  // ---------------------------------------------------------------------------
  // unit under test

  wire sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0] sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [3:0] sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0] sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [3:0] sdram_b_dqm;
  wire [31:0] sdram_b_dq;

  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [23:0] host_wr_addr = '0;
  logic [63:0] host_wr_data = '0;
  logic host_wr_last = 1'b0;
  logic write_hold = 1'b0;
  logic write_held;
  logic host_rd_valid = 1'b0;
  logic host_rd_ready;
  logic [23:0] host_rd_addr = '0;
  logic [7:0] host_rd_len = '0;
  logic host_rd_data_valid;
  logic [63:0] host_rd_data;
  logic host_rd_data_last;

  logic replay_enable = 1'b0;
  logic [26:0] playlist_base = '0;
  logic base_update = 1'b0;
  logic [7:0] playing_frame_gray = '0;
  logic dp_flush = 1'b0;
  logic dp_flush_done;
  logic stats_clear = 1'b0;

  logic [3:0] ring_wr_en;
  logic [3:0][1:0] ring_wr_stream;
  logic [3:0][9:0] ring_wr_addr;
  logic [3:0][31:0] ring_wr_data;
  logic [3:0] desc_wr_en;
  logic [3:0][1:0] desc_wr_stream;
  logic [3:0][6:0] desc_wr_addr;
  logic [3:0][31:0] desc_wr_data;
  logic [3:0][2:0][2:0] grids_written_gray;
  logic [3:0][2:0][2:0] grids_released_gray;

  logic init_done;
  logic [15:0] worst_wait;
  logic [15:0] row_crossings;
  logic [31:0] busy_cycles;
  logic [31:0] window_cycles;
  logic [7:0] swap_frame;
  logic swap_pending;
  logic [11:0] walks_parked;

  memory_top #(.SLOT_BITS(SLOT_BITS)) dut (.*);

  // board, command lines delayed by the flight time, DQ flight inside the models
  wire a_clk, a_cke, a_cs_n, a_ras_n, a_cas_n, a_we_n;
  wire [1:0] a_ba;
  wire [12:0] a_addr;
  wire [3:0] a_dqm;
  wire b_clk, b_cke, b_cs_n, b_ras_n, b_cas_n, b_we_n;
  wire [1:0] b_ba;
  wire [12:0] b_addr;
  wire [3:0] b_dqm;

  // transport delays, see ecp5_io_cells.sv
  logic [24:0] a_lines;
  logic [24:0] b_lines;

  always @(sdram_a_clk or sdram_a_cke or sdram_a_cs_n or sdram_a_ras_n or sdram_a_cas_n or sdram_a_we_n
           or sdram_a_ba or sdram_a_addr or sdram_a_dqm)
    a_lines <= #(`BOARD_FLIGHT) {sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n,
                                  sdram_a_we_n, sdram_a_ba, sdram_a_addr, sdram_a_dqm};
  always @(sdram_b_clk or sdram_b_cke or sdram_b_cs_n or sdram_b_ras_n or sdram_b_cas_n or sdram_b_we_n
           or sdram_b_ba or sdram_b_addr or sdram_b_dqm)
    b_lines <= #(`BOARD_FLIGHT) {sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n,
                                  sdram_b_we_n, sdram_b_ba, sdram_b_addr, sdram_b_dqm};

  assign {a_clk, a_cke, a_cs_n, a_ras_n, a_cas_n, a_we_n, a_ba, a_addr, a_dqm} = a_lines;
  assign {b_clk, b_cke, b_cs_n, b_ras_n, b_cas_n, b_we_n, b_ba, b_addr, b_dqm} = b_lines;

  sdram_model #(.NAME("sdram_a"), .DQ_FLIGHT(`BOARD_FLIGHT)) chip_a (
    .clk(a_clk), .cke(a_cke), .cs_n(a_cs_n), .ras_n(a_ras_n), .cas_n(a_cas_n), .we_n(a_we_n),
    .ba(a_ba), .addr(a_addr), .dqm(a_dqm), .dq(sdram_a_dq));

  sdram_model #(.NAME("sdram_b"), .DQ_FLIGHT(`BOARD_FLIGHT)) chip_b (
    .clk(b_clk), .cke(b_cke), .cs_n(b_cs_n), .ras_n(b_ras_n), .cas_n(b_cas_n), .we_n(b_we_n),
    .ba(b_ba), .addr(b_addr), .dqm(b_dqm), .dq(sdram_b_dq));

  // flat views of the cluster ports
  wire [7:0] ring_stream_flat = ring_wr_stream;
  wire [39:0] ring_addr_flat = ring_wr_addr;
  wire [127:0] ring_data_flat = ring_wr_data;
  wire [7:0] desc_stream_flat = desc_wr_stream;
  wire [27:0] desc_addr_flat = desc_wr_addr;
  wire [127:0] desc_data_flat = desc_wr_data;
  wire [35:0] written_flat = grids_written_gray;
  logic [35:0] released_flat = '0;

  assign grids_released_gray = released_flat;

  // ---------------------------------------------------------------------------
  // expected grids, list 0 with the swap, list 1 after a restart, list 2 of the
  // first playlist alone

  bit [31:0] expected_desc [0:2][0:STREAMS-1][0:MAX_GRIDS-1][0:19];
  int expected_offset [0:2][0:STREAMS-1][0:MAX_GRIDS-1];
  int expected_words [0:2][0:STREAMS-1][0:MAX_GRIDS-1];
  int expected_frame [0:2][0:STREAMS-1][0:MAX_GRIDS-1];
  int expected_samples [0:2][0:STREAMS-1][0:MAX_GRIDS-1];
  int expected_count [0:2][0:STREAMS-1];
  bit [31:0] pool [0:POOL_WORDS-1];
  int pool_used = 0;
  int base_a;
  int base_b;
  int expected_swap_frame;

  task automatic read_expected(input int list, input string path);
    int fd;
    int code;
    string keyword;
    int stream;
    int count;
    int frame;
    int words;
    int samples;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    for (int s = 0; s < STREAMS; s++) begin
      code = $fscanf(fd, "%s %d %d", keyword, stream, count);
      if (code != 3 || keyword != "stream" || stream != s) begin
        $display("FAIL bad stream header in %s", path);
        $fatal(1);
      end
      expected_count[list][s] = count < MAX_GRIDS ? count : MAX_GRIDS;
      for (int k = 0; k < count; k++) begin
        bit [31:0] value;
        code = $fscanf(fd, "%s %d %d %d", keyword, frame, words, samples);
        if (code != 4 || keyword != "grid") begin
          $display("FAIL bad grid header in %s", path);
          $fatal(1);
        end
        for (int w = 0; w < 20; w++) begin
          code = $fscanf(fd, "%h", value);
          if (k < MAX_GRIDS) expected_desc[list][s][k][w] = value;
        end
        if (k < MAX_GRIDS) begin
          expected_offset[list][s][k] = pool_used;
          expected_words[list][s][k] = words;
          expected_frame[list][s][k] = frame;
          expected_samples[list][s][k] = samples;
        end
        for (int w = 0; w < words; w++) begin
          code = $fscanf(fd, "%h", value);
          if (k < MAX_GRIDS) begin
            pool[pool_used] = value;
            pool_used++;
          end
        end
      end
    end
    $fclose(fd);
  endtask

  task automatic read_config(input string path);
    int fd;
    int code;
    string key;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    code = $fscanf(fd, "%s %h", key, base_a);
    code = $fscanf(fd, "%s %h", key, base_b);
    code = $fscanf(fd, "%s %d", key, expected_swap_frame);
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------------------
  // cluster models on clk_sys

  bit [31:0] ring_mem [0:STREAMS-1][0:1023];
  bit [31:0] desc_mem [0:STREAMS-1][0:3][0:31];
  bit ring_busy [0:STREAMS-1][0:1023];
  bit entry_busy [0:STREAMS-1][0:3];
  int ring_pointer [0:STREAMS-1];
  int grid_start [0:STREAMS-1][0:7];
  int grid_words [0:STREAMS-1][0:7];
  int written [0:STREAMS-1];
  int released_seen [0:STREAMS-1];
  int checked [0:STREAMS-1];
  int active_list = 0;
  int grid_errors = 0;
  int unchecked = 0;
  int overwrites = 0;
  int frame_errors = 0;
  int writes_after_flush = 0;
  int playing_frame = 0;
  bit flush_quiet = 1'b0;

  // Stream 7 has short frames, so its walk runs ahead of playout and takes the
  // new playlist at its first slot after the swap is latched. Stream 5 joins with
  // the swap, and this bench releases its grids at once instead of holding them
  // until the swap frame, so it runs ahead as well.
  bit short_frames [0:STREAMS-1];
  bit runs_ahead [0:STREAMS-1];
  int switch_grid [0:STREAMS-1];
  bit swap_latched = 1'b0;

  function automatic int from_gray(input bit [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  task automatic clear_cluster_models();
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < 1024; i++) ring_busy[s][i] = 1'b0;
      for (int e = 0; e < 4; e++) entry_busy[s][e] = 1'b0;
      ring_pointer[s] = 0;
      written[s] = 0;
      released_seen[s] = 0;
      checked[s] = 0;
      switch_grid[s] = -1;
    end
  endtask

  function automatic bit descriptor_matches(input int list, input int s, input int entry, input int k);
    for (int w = 0; w < 20; w++)
      if (desc_mem[s][entry][w] != expected_desc[list][s][k][w]) return 1'b0;
    return 1'b1;
  endfunction

  // check of one grid when its written count steps
  task automatic check_grid(input int s);
    int k;
    int entry;
    int words;
    int bad;
    int list;
    int index;
    k = checked[s];
    entry = k % 4;
    words = (((desc_mem[s][entry][2] & 32'hFFF) > 1536 ? 1536 : (desc_mem[s][entry][2] & 32'hFFF)) + 3) / 4;
    bad = 0;
    list = active_list;
    index = k;
    if (short_frames[s] && active_list == 0) begin
      if (switch_grid[s] < 0 && swap_latched && descriptor_matches(1, s, entry, 0)) switch_grid[s] = k;
      // list 2 holds whole loops of the first playlist
      list = switch_grid[s] < 0 ? 2 : 1;
      index = switch_grid[s] < 0 ? k % expected_count[2][s] : k - switch_grid[s];
    end
    if (index < expected_count[list][s]) begin
      for (int w = 0; w < 20; w++)
        if (desc_mem[s][entry][w] != expected_desc[list][s][index][w]) begin
          bad++;
          if (grid_errors < 3) $display("  desc word %0d: %h, expected %h", w, desc_mem[s][entry][w],
                                        expected_desc[list][s][index][w]);
        end
      if (words != expected_words[list][s][index]) bad++;
      for (int i = 0; i < expected_words[list][s][index]; i++)
        if (ring_mem[s][(ring_pointer[s] + i) % 1024] != pool[expected_offset[list][s][index] + i]) begin
          bad++;
          if (grid_errors < 3 && bad < 24) $display("  ring word %0d at %0d: %h, expected %h", i,
                                        (ring_pointer[s] + i) % 1024, ring_mem[s][(ring_pointer[s] + i) % 1024],
                                        pool[expected_offset[list][s][index] + i]);
        end
      if (!runs_ahead[s] && expected_frame[list][s][index] > playing_frame + 1) begin
        frame_errors++;
        $display("frame limit: stream %0d grid %0d of frame %0d while playing %0d",
                 s, k, expected_frame[list][s][index], playing_frame);
      end
      if (bad != 0) begin
        grid_errors++;
        if (grid_errors < 10) $display("grid mismatch: stream %0d grid %0d, %0d words differ", s, k, bad);
      end
    end else begin
      unchecked++;
    end
    grid_start[s][written[s] % 8] = ring_pointer[s];
    grid_words[s][written[s] % 8] = words;
    for (int i = 0; i < words; i++) ring_busy[s][(ring_pointer[s] + i) % 1024] = 1'b1;
    entry_busy[s][entry] = 1'b1;
    ring_pointer[s] = (ring_pointer[s] + words) % 1024;
    written[s]++;
    checked[s]++;
  endtask

  bit [2:0] written_gray_q [0:STREAMS-1];
  bit [2:0] released_gray_q [0:STREAMS-1];

  always @(posedge clk_sys) begin
    for (int c = 0; c < 4; c++) begin
      int s;
      int word;
      int entry;
      if (ring_wr_en[c]) begin
        s = 3 * c + ring_stream_flat[2*c +: 2];
        word = ring_addr_flat[10*c +: 10];
        if (flush_quiet) writes_after_flush++;
        if (ring_busy[s][word]) begin
          overwrites++;
          if (overwrites < 10) $display("ring overwrite: stream %0d word %0d", s, word);
        end
        ring_mem[s][word] = ring_data_flat[32*c +: 32];
      end
      if (desc_wr_en[c]) begin
        s = 3 * c + desc_stream_flat[2*c +: 2];
        entry = desc_addr_flat[7*c+5 +: 2];
        word = desc_addr_flat[7*c +: 5];
        if (flush_quiet) writes_after_flush++;
        if (entry_busy[s][entry]) begin
          overwrites++;
          if (overwrites < 10) $display("queue overwrite: stream %0d entry %0d", s, entry);
        end
        desc_mem[s][entry][word] = desc_data_flat[32*c +: 32];
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      bit [2:0] gray;
      gray = written_flat[3*s +: 3];
      // Counts return to zero while a flush drains the runs in flight and when the
      // memory side is reset. The ring write ports are held in reset meanwhile.
      if (gray != written_gray_q[s] && !rst_sys && !dp_flush) begin
        if (from_gray(gray) != (from_gray(written_gray_q[s]) + 1) % 8) begin
          grid_errors++;
          $display("written count of stream %0d jumped", s);
        end
        check_grid(s);
      end
      written_gray_q[s] = rst_sys ? 3'd0 : gray;

      // free the ring words of released grids
      gray = released_flat[3*s +: 3];
      if (gray != released_gray_q[s]) begin
        int r;
        r = released_seen[s];
        for (int i = 0; i < grid_words[s][r % 8]; i++) ring_busy[s][(grid_start[s][r % 8] + i) % 1024] = 1'b0;
        entry_busy[s][r % 4] = 1'b0;
        released_seen[s]++;
      end
      released_gray_q[s] = gray;
    end
  end

  // ---------------------------------------------------------------------------
  // playout model on clk_dp: releases grids and counts frames

  bit release_run = 1'b0;
  int interval [0:STREAMS-1];
  int dp_cycle = 0;
  int next_release [0:STREAMS-1];
  int released [0:STREAMS-1];
  int underruns = 0;
  bit late [0:STREAMS-1];
  bit [2:0] written_sync1 [0:STREAMS-1];
  bit [2:0] written_sync2 [0:STREAMS-1];
  int frame_cycles = 46080;
  int next_frame = 0;

  task automatic start_playout();
    for (int s = 0; s < STREAMS; s++) begin
      released[s] = 0;
      late[s] = 1'b0;
      next_release[s] = dp_cycle + (load_mode ? 1000 + 700 * (s % 3) : interval[s]);
    end
    next_frame = dp_cycle + 1000 + frame_cycles;
    release_run = 1'b1;
  endtask

  always @(posedge clk_dp) begin
    dp_cycle++;
    for (int s = 0; s < STREAMS; s++) begin
      written_sync1[s] <= written_flat[3*s +: 3];
      written_sync2[s] <= written_sync1[s];
    end
    if (release_run) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (interval[s] != 0 && dp_cycle >= next_release[s]) begin
          if (from_gray(written_sync2[s]) != released[s] % 8) begin
            int k;
            bit frame_end;
            bit [2:0] count;
            k = released[s];
            frame_end = desc_mem[s][k % 4][3][0];
            released[s]++;
            count = 3'(released[s]);
            released_flat[3*s +: 3] <= count ^ (count >> 1);
            if (load_mode) begin
              next_release[s] += 3 * (k < expected_count[0][s] ? expected_samples[0][s][k] : 548);
            end else begin
              next_release[s] += interval[s];
              if (s == 0 && frame_end) begin
                playing_frame++;
                playing_frame_gray <= 8'(playing_frame) ^ (8'(playing_frame) >> 1);
              end
            end
            late[s] = 1'b0;
          end else if (load_mode && !late[s]) begin
            late[s] = 1'b1;
            underruns++;
            if (underruns < 10) $display("late grid: stream %0d grid %0d at %0.1f us", s, released[s], $realtime / 1000.0);
          end
        end
      end
      if (load_mode && dp_cycle >= next_frame) begin
        playing_frame++;
        playing_frame_gray <= 8'(playing_frame) ^ (8'(playing_frame) >> 1);
        next_frame += frame_cycles;
      end
    end
  end

  task automatic reset_playout();
    release_run = 1'b0;
    @(posedge clk_dp);
    playing_frame = 0;
    playing_frame_gray <= '0;
    released_flat <= '0;
    @(posedge clk_dp);
  endtask

  // ---------------------------------------------------------------------------
  // host port

  // Handshakes are driven and sampled on the falling edge, where no register of the
  // unit changes, so the result does not depend on the simulator's process order.
  task automatic host_write(input int word_addr, input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_sys);
      host_wr_valid = 1'b1;
      host_wr_addr = 24'(word_addr);
      host_wr_data = {32'(seed * 7919 + i), 32'(i * 104729 + seed)};
      host_wr_last = i == count - 1;
      while (!host_wr_ready) @(negedge clk_sys);
      @(posedge clk_sys);
    end
    @(negedge clk_sys);
    host_wr_valid = 1'b0;
    host_wr_last = 1'b0;
  endtask

  bit [63:0] read_back [0:255];
  int read_count;

  task automatic host_read(input int word_addr, input int count);
    read_count = 0;
    @(negedge clk_sys);
    host_rd_valid = 1'b1;
    host_rd_addr = 24'(word_addr);
    host_rd_len = 8'(count - 1);
    while (!host_rd_ready) @(negedge clk_sys);
    @(posedge clk_sys);
    @(negedge clk_sys);
    host_rd_valid = 1'b0;
    while (read_count < count) @(posedge clk_sys);
  endtask

  bit read_last_seen;

  always @(posedge clk_sys) begin
    if (host_rd_data_valid) begin
      read_back[read_count % 256] = host_rd_data;
      read_count++;
      read_last_seen = host_rd_data_last;
    end
  end

  function automatic int host_mismatches(input int word_addr, input int count, input int seed);
    int bad;
    bad = 0;
    for (int i = 0; i < count; i++) begin
      bit [63:0] value;
      value = {32'(seed * 7919 + i), 32'(i * 104729 + seed)};
      if (read_back[i] != value || chip_a.peek(word_addr + i) != value[31:0]
          || chip_b.peek(word_addr + i) != value[63:32]) begin
        bad++;
        if (bad < 4) $display("host word %0d: read %h, chips %h %h, written %h", i, read_back[i],
                              chip_b.peek(word_addr + i), chip_a.peek(word_addr + i), value);
      end
    end
    return bad;
  endfunction

  // upload traffic at 1 Gb/s, 32 words every 256 cycles
  bit uploads_on = 1'b0;
  int upload_bursts = 0;

  initial begin
    forever begin
      @(posedge clk_sys);
      if (uploads_on) begin
        fork
          begin
            host_write(24'h400000 + 32 * (upload_bursts % 4096), 32, upload_bursts);
          end
          begin
            repeat (256) @(posedge clk_sys);
          end
        join
        upload_bursts++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // sequence

  task automatic wait_frame(input int frame, input int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (playing_frame < frame && $realtime < limit) @(posedge clk_sys);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  task automatic restart_checks(input string name);
    int errors_before;
    errors_before = grid_errors + overwrites + frame_errors;
    active_list = 1;
    clear_cluster_models();
    start_playout();
    wait_frame(3, 2000);
    check(playing_frame >= 3, {name, ": replay runs again"});
    check(checked[0] >= 8 && checked[4] >= 4 && checked[5] >= 4 && checked[1] == 0,
          {name, ": walks start again from the newest base"});
    check(grid_errors + overwrites + frame_errors == errors_before, {name, ": grids after the restart match"});
  endtask

  initial begin
    if (!$value$plusargs("content=%s", content_dir)) content_dir = ".";
    if (!$value$plusargs("mode=%s", mode)) mode = "functional";
    if (!$value$plusargs("wait_bound=%d", wait_bound)) wait_bound = 1200;
    load_mode = mode != "functional";
    read_config({content_dir, "/config.txt"});
    read_expected(0, {content_dir, "/expected_swap.txt"});
    if (!load_mode) begin
      read_expected(1, {content_dir, "/expected_restart.txt"});
      read_expected(2, {content_dir, "/expected_old.txt"});
    end
    chip_a.load_hex({content_dir, "/content.hex"}, 1'b0);
    chip_b.load_hex({content_dir, "/content.hex"}, 1'b1);
    clear_cluster_models();
    for (int s = 0; s < STREAMS; s++) begin
      written_gray_q[s] = '0;
      released_gray_q[s] = '0;
      interval[s] = load_mode ? 1 : 0;
    end
    if (!load_mode) begin
      interval[0] = 300;
      interval[1] = 750;
      interval[4] = 500;
      interval[5] = 750;
      interval[7] = 100;
      short_frames[7] = 1'b1;
      runs_ahead[5] = 1'b1;
      runs_ahead[7] = 1'b1;
    end

    playlist_base = 27'(base_a);
    #100;
    @(posedge clk_sys);
    rst_sys <= 1'b0;
    wait (init_done);
    check($realtime > 199000.0 && $realtime < 202000.0, "initialization waits 200 us");
    replay_enable <= 1'b1;

    if (load_mode) begin
      // prime, then measure two frames at full load with uploads
      wait_cycles(8000);
      start_playout();
      uploads_on = 1'b1;
      stats_clear <= 1'b1;
      @(posedge clk_sys);
      stats_clear <= 1'b0;
      wait_frame(3, 5000);
      uploads_on = 1'b0;
      $display("worst grid wait %0d cycles, busy %0d of %0d cycles (%0.1f%%), %0d upload bursts",
               worst_wait, busy_cycles, window_cycles, 100.0 * busy_cycles / window_cycles, upload_bursts);
      check(playing_frame >= 3, "full load runs three frames");
      check(underruns == 0, "no grid is late at full load");
      check(worst_wait <= wait_bound, $sformatf("worst grid wait within %0d cycles", wait_bound));
      check(busy_cycles <= 0.7 * window_cycles, "SDRAM busy at most 70% with 1 Gb/s uploads");
      check(upload_bursts * 256 * 8 >= 0.95 * window_cycles, "uploads keep 1 Gb/s");
      check(grid_errors == 0 && overwrites == 0, "grids at full load match the reference");
    end else begin
      wait_cycles(2000);
      start_playout();

      // host write across a row end during replay, then read back
      host_write(24'h1001F0, 100, 5);
      host_read(24'h1001F0, 100);
      check(host_mismatches(24'h1001F0, 100, 5) == 0 && read_last_seen, "host write and read back");

      // swap late in playing frame 1, taken at frame 3
      wait_frame(1, 2000);
      wait_cycles(400);
      playlist_base <= 27'(base_b);
      base_update <= 1'b1;
      swap_latched = 1'b1;
      @(posedge clk_sys);
      base_update <= 1'b0;
      wait_cycles(4);
      check(swap_pending && swap_frame == 8'(expected_swap_frame), "swap frame latched as playing + 2");
      wait_frame(6, 3000);
      check(playing_frame >= 6, "replay reaches frame 6");
      check(!swap_pending, "swap completes on every walk");
      check(checked[0] >= 25 && checked[1] >= 6 && checked[4] >= 12 && checked[5] >= 4 && checked[7] >= 7,
            "every stream passes the swap frame");
      check(grid_errors == 0, "every queue and ring word matches the reference");
      check(overwrites == 0, "no write into a ring word or queue entry still in use");
      check(frame_errors == 0, "no walk with exact frames runs more than one frame ahead");
      check(switch_grid[7] > 0 && checked[7] > switch_grid[7] + 4,
            "the stream with short frames keeps fetching and takes the new playlist");
      $display("worst grid wait %0d cycles, busy %0d of %0d cycles", worst_wait, busy_cycles, window_cycles);

      // flush in mid-traffic
      dp_flush <= 1'b1;
      fork
        begin
          wait (dp_flush_done);
        end
        begin
          wait_cycles(2000);
        end
      join_any
      check(dp_flush_done, "flush done within 2,000 cycles");
      flush_quiet = 1'b1;
      reset_playout();
      wait_cycles(50);
      flush_quiet = 1'b0;
      check(writes_after_flush == 0, "no ring write after flush done");
      dp_flush <= 1'b0;
      restart_checks("flush");

      // memory reset alone in mid-traffic, a host write waits in the first cycle after it
      rst_sys <= 1'b1;
      reset_playout();
      wait_cycles(10);
      @(posedge clk_sys);
      rst_sys <= 1'b0;
      host_write(24'h200000, 8, 9);
      wait (init_done);
      check($realtime > 0.0, "memory reset reinitializes without the power-up wait");
      host_read(24'h200000, 8);
      check(host_mismatches(24'h200000, 8, 9) == 0, "host write from the first cycle after reset");
      restart_checks("memory reset");
    end

    check(grid_errors == 0 && overwrites == 0 && frame_errors == 0, "no grid error in the whole run");
    check(chip_a.error_count == 0 && chip_b.error_count == 0, "no SDRAM timing violation");
    check(chip_a.refresh_count > 0, "refresh runs under load");
    $display("row crossings %0d", row_crossings);
    $display("memory_selfcheck %s: %0d passed, %0d failed", mode, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  // +progress prints the simulated time every 10 us
  initial begin
    if ($test$plusargs("progress"))
      forever begin
        #10000;
        $display("progress %0.1f us", $realtime / 1000.0);
      end
  end

  // limit of simulated time
  initial begin
    #60000000;
    $display("FAIL time-out");
    $fatal(1);
  end

endmodule
