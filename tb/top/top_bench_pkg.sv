// Shared state of the top-level testbench: register map, verdicts and bench actions
`timescale 1ns/1ps

package top_bench_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_EVENTS = 12'h014;
  localparam logic [11:0] REG_REFERENCE = 12'h018;
  localparam logic [11:0] REG_PLAYLIST_BASE = 12'h020;
  localparam logic [11:0] REG_PLAYLIST_SWAP = 12'h024;
  localparam logic [11:0] REG_SETTINGS_STATUS = 12'h028;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h030;
  localparam logic [11:0] REG_SLIP_COUNT = 12'h034;
  localparam logic [11:0] REG_RELOCK_COUNT = 12'h038;
  localparam logic [11:0] REG_MISSING_COUNT = 12'h03C;
  localparam logic [11:0] REG_GRID_WAIT_WORST = 12'h040;
  localparam logic [11:0] REG_SDRAM_BUSY = 12'h044;
  localparam logic [11:0] REG_SDRAM_WINDOW = 12'h048;
  localparam logic [11:0] REG_ETH_RX_FRAMES = 12'h050;
  localparam logic [11:0] REG_ETH_RX_DROPPED = 12'h054;
  localparam logic [11:0] REG_ETH_RX_FCS_ERRORS = 12'h058;
  localparam logic [11:0] REG_ETH_RX_OVERFLOW = 12'h05C;
  localparam logic [11:0] REG_HOST_SESSION = 12'h060;
  localparam logic [11:0] REG_STREAM_ENABLE = 12'h080;
  localparam logic [11:0] REG_OUTPUT_EVENTS = 12'h084;
  localparam logic [11:0] REG_PHASE_INCREMENT = 12'h100;
  localparam logic [11:0] REG_STREAM_STATUS = 12'h180;

  localparam logic [31:0] COMMAND_COMMIT = 32'h01;
  localparam logic [31:0] COMMAND_RESTART = 32'h02;
  localparam logic [31:0] COMMAND_MEMORY_RESET = 32'h04;
  localparam logic [31:0] COMMAND_HOST_RESET = 32'h08;
  localparam logic [31:0] COMMAND_MEASURE_CLEAR = 32'h10;

  // Names accepted by the host script, with an optional two-digit stream
  // suffix for the per-stream registers (PHASE_INCREMENT_07).
  function automatic int register_address(input string name);
    string base;
    int stream;
    stream = -1;
    base = name;
    if (name.len() > 3 && name[name.len() - 3] == "_"
        && name[name.len() - 2] >= "0" && name[name.len() - 2] <= "9"
        && name[name.len() - 1] >= "0" && name[name.len() - 1] <= "9") begin
      stream = (name[name.len() - 2] - "0") * 10 + (name[name.len() - 1] - "0");
      base = name.substr(0, name.len() - 4);
    end
    if (stream >= 12) return -1;
    if (stream >= 0) begin
      if (base == "PHASE_INCREMENT") return REG_PHASE_INCREMENT + 4 * stream;
      if (base == "STREAM_STATUS") return REG_STREAM_STATUS + 4 * stream;
      return -1;
    end
    if (base == "ID") return REG_ID;
    if (base == "VERSION") return REG_VERSION;
    if (base == "CONTROL") return REG_CONTROL;
    if (base == "COMMAND") return REG_COMMAND;
    if (base == "STATUS") return REG_STATUS;
    if (base == "EVENTS") return REG_EVENTS;
    if (base == "REFERENCE") return REG_REFERENCE;
    if (base == "PLAYLIST_BASE") return REG_PLAYLIST_BASE;
    if (base == "PLAYLIST_SWAP") return REG_PLAYLIST_SWAP;
    if (base == "SETTINGS_STATUS") return REG_SETTINGS_STATUS;
    if (base == "FRAME_COUNT") return REG_FRAME_COUNT;
    if (base == "SLIP_COUNT") return REG_SLIP_COUNT;
    if (base == "RELOCK_COUNT") return REG_RELOCK_COUNT;
    if (base == "MISSING_COUNT") return REG_MISSING_COUNT;
    if (base == "GRID_WAIT_WORST") return REG_GRID_WAIT_WORST;
    if (base == "SDRAM_BUSY") return REG_SDRAM_BUSY;
    if (base == "SDRAM_WINDOW") return REG_SDRAM_WINDOW;
    if (base == "ETH_RX_FRAMES") return REG_ETH_RX_FRAMES;
    if (base == "ETH_RX_DROPPED") return REG_ETH_RX_DROPPED;
    if (base == "ETH_RX_FCS_ERRORS") return REG_ETH_RX_FCS_ERRORS;
    if (base == "ETH_RX_OVERFLOW") return REG_ETH_RX_OVERFLOW;
    if (base == "HOST_SESSION") return REG_HOST_SESSION;
    if (base == "STREAM_ENABLE") return REG_STREAM_ENABLE;
    if (base == "OUTPUT_EVENTS") return REG_OUTPUT_EVENTS;
    return -1;
  endfunction

  // Words of a line split on spaces. $sscanf is not used for this because
  // simulators disagree on its count when a line has fewer words than the format.
  function automatic int word_count(input string text);
    int count;
    bit in_word;
    count = 0;
    in_word = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\015") in_word = 1'b0;
      else if (!in_word) begin
        in_word = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string word_at(input string text, input int index);
    int count;
    int start;
    bit in_word;
    bit blank;
    count = -1;
    start = 0;
    in_word = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      blank = text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\015";
      if (!blank && !in_word) begin
        in_word = 1'b1;
        count++;
        start = i;
      end else if (blank && in_word) begin
        in_word = 1'b0;
        if (count == index) return text.substr(start, i - 1);
      end
    end
    if (in_word && count == index) return text.substr(start, text.len() - 1);
    return "";
  endfunction

  // Times are printed with %t, so every bench top sets $timeformat to
  // microseconds. Simulators disagree on the time unit inside a package.

  // verdicts
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int report_limit = 400;
  int samples_reported = 0;
  int sample_report_limit = 30;

  function automatic void pass();
    passed++;
  endfunction

  function automatic void fail(input string message);
    failed++;
    if (reported < report_limit) $display("FAIL %t: %s", $realtime, message);
    else if (reported == report_limit) $display("FAIL: further failures not shown");
    reported++;
  endfunction

  // sample and bit mismatches come in thousands, so only the first are shown
  function automatic void fail_sample(input string message);
    failed++;
    if (samples_reported < sample_report_limit)
      $display("FAIL %t: %s", $realtime, message);
    else if (samples_reported == sample_report_limit)
      $display("FAIL: further sample mismatches not shown");
    samples_reported++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) pass();
    else fail(message);
  endfunction

  function automatic void note(input string message);
    $display("%t: %s", $realtime, message);
  endfunction

  // Bench actions. The host script hands a line to the bench and waits until
  // action_done has caught up with action_posted.
  string action_line = "";
  int action_posted = 0;
  int action_done = 0;

  // the script has reached its end
  bit script_finished = 1'b0;

  // host memory writes whose every word was accepted, for the final check
  int upload_count = 0;
  int unsigned upload_start [$];
  int unsigned upload_words [$];
  int unsigned upload_seed [$];
  realtime upload_time [$];
  realtime upload_end [$];

  // host commands that may lose writes in flight
  realtime memory_reset_time [$];

  // pattern written by the host memory commands
  function automatic logic [63:0] memory_pattern(input int unsigned word, input int unsigned seed);
    logic [31:0] low;
    logic [31:0] high;
    low = word * 32'h9E3779B1 + seed;
    high = ~(word ^ (seed * 32'h85EBCA77));
    return {high, low};
  endfunction

endpackage
