// ifft_engine against the bit-exact model's ifft vectors
module ifft_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dursey_pkg::*;

  localparam int MAX_REPORTS = 10;
  localparam int CYCLE_LIMIT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [17:0] in_re = '0;
  logic [17:0] in_im = '0;
  logic [1:0] in_size = '0;
  logic [10:0] in_scale = '0;
  logic [1:0] in_stream = '0;

  logic out_valid;
  logic out_first;
  logic [17:0] out_re;
  logic [17:0] out_im;
  logic [1:0] out_size;
  logic [1:0] out_stream;

  ifft_engine dut (
    .clk, .rst,
    .in_valid, .in_first, .in_re, .in_im, .in_size, .in_scale, .in_stream,
    .out_valid, .out_first, .out_re, .out_im, .out_size, .out_stream
  );

  always #5 clk = ~clk;

  // Inputs change this long after a clock edge, so that no process can see
  // them change in the time step of the edge.
  localparam realtime DRIVE_DELAY = 1ns;

  // vectors
  typedef struct {
    int first_line;
    int size_code;
    int points;
    logic [10:0] scale;
  } symbol_t;

  logic [17:0] point_re[$];
  logic [17:0] point_im[$];
  logic [1:0] expect_size[$];
  logic [17:0] expect_re[$];
  logic [17:0] expect_im[$];
  symbol_t symbols[$];

  task automatic fail_setup(input string message);
    $display("tb-ifft: %s", message);
    $display("tb-ifft: 0 passed, 1 failed");
    $fatal(1);
  endtask

  task automatic read_vectors(input string directory);
    int handle;
    int line;
    string text;
    logic [3:0] first;
    logic [3:0] size;
    logic [11:0] scale;
    logic [19:0] re;
    logic [19:0] im;

    handle = $fopen({directory, "/ifft_in.hex"}, "r");
    if (handle == 0) fail_setup({"cannot open ", directory, "/ifft_in.hex"});
    line = 0;
    while ($fgets(text, handle) > 0) begin
      line++;
      if ($sscanf(text, "%h %h %h %h %h", first, size, scale, re, im) != 5
          || $isunknown({first, size, scale, re, im})
          || first > 1 || size > 2 || scale > 12'h7ff || re > 20'h3ffff || im > 20'h3ffff)
        fail_setup($sformatf("ifft_in.hex line %0d does not parse", line));
      if (first == 1) symbols.push_back('{point_re.size(), int'(size), 0, scale[10:0]});
      else if (symbols.size() == 0 || symbols[$].size_code != int'(size))
        fail_setup($sformatf("ifft_in.hex line %0d breaks a symbol", line));
      symbols[$].points++;
      point_re.push_back(re[17:0]);
      point_im.push_back(im[17:0]);
    end
    $fclose(handle);

    handle = $fopen({directory, "/ifft_out.hex"}, "r");
    if (handle == 0) fail_setup({"cannot open ", directory, "/ifft_out.hex"});
    line = 0;
    while ($fgets(text, handle) > 0) begin
      line++;
      if ($sscanf(text, "%h %h %h", size, re, im) != 3 || $isunknown({size, re, im})
          || size > 2 || re > 20'h3ffff || im > 20'h3ffff)
        fail_setup($sformatf("ifft_out.hex line %0d does not parse", line));
      expect_size.push_back(size[1:0]);
      expect_re.push_back(re[17:0]);
      expect_im.push_back(im[17:0]);
    end
    $fclose(handle);

    if (symbols.size() == 0) fail_setup("no symbols in ifft_in.hex");
    if (expect_re.size() != point_re.size()) fail_setup("ifft_in.hex and ifft_out.hex differ in length");
    foreach (symbols[k])
      if (symbols[k].points != size_points(2'(symbols[k].size_code)))
        fail_setup($sformatf("symbol %0d has %0d points", k, symbols[k].points));
  endtask

  // scoreboard
  typedef struct {
    int symbol;
    longint first_cycle;
    int stream;
  } flight_t;

  flight_t pending[$];
  flight_t flight[$];
  int out_index;
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int latency_checked = 0;
  int symbols_completed = 0;
  int symbols_dropped = 0;

  task automatic report(input string message);
    failed++;
    if (failed <= MAX_REPORTS) $display("tb-ifft: cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (out_valid) report("out_valid during reset");
      symbols_dropped += pending.size() + flight.size();
      pending.delete();
      flight.delete();
      out_index = 0;
    end else begin
      if (in_valid && in_first) begin
        if (pending.size() == 0) begin
          report("in_first with no symbol pending");
        end else begin
          automatic flight_t entry = pending.pop_front();
          entry.first_cycle = cycle;
          flight.push_back(entry);
        end
      end

      if (flight.size() > 0 && cycle == flight[0].first_cycle + IFFT_LATENCY + out_index) begin
        automatic symbol_t symbol = symbols[flight[0].symbol];
        automatic int line = symbol.first_line + out_index;
        automatic bit good = 1'b1;
        if (!out_valid) begin
          report($sformatf("symbol %0d sample %0d missing (out_valid low)", flight[0].symbol, out_index));
          good = 1'b0;
        end else begin
          if (out_first != (out_index == 0)) begin
            report($sformatf("symbol %0d sample %0d out_first %0d", flight[0].symbol, out_index, out_first));
            good = 1'b0;
          end
          if (out_size != expect_size[line]) begin
            report($sformatf("symbol %0d sample %0d out_size %0d, expected %0d",
                             flight[0].symbol, out_index, out_size, expect_size[line]));
            good = 1'b0;
          end
          if (out_stream != 2'(flight[0].stream)) begin
            report($sformatf("symbol %0d sample %0d out_stream %0d, expected %0d",
                             flight[0].symbol, out_index, out_stream, flight[0].stream));
            good = 1'b0;
          end
          if (out_re != expect_re[line] || out_im != expect_im[line]) begin
            report($sformatf("symbol %0d (size code %0d) sample %0d is %05h %05h, expected %05h %05h",
                             flight[0].symbol, symbol.size_code, out_index, out_re, out_im,
                             expect_re[line], expect_im[line]));
            good = 1'b0;
          end
        end
        if (good) passed++;
        if (out_index == 0 && out_valid && out_first) latency_checked++;
        out_index = out_index + 1;
        if (out_index == symbol.points) begin
          void'(flight.pop_front());
          out_index = 0;
          symbols_completed++;
        end
      end else if (out_valid) begin
        report($sformatf("out_valid with no sample due (out_first %0d)", out_first));
      end
    end
  end

  // driver
  int seed;
  int gap_percent;
  int symbols_sent = 0;
  int gaps = 0;
  int resets = 0;
  bit driver_done = 1'b0;
  int gapless_pairs[3][3];

  task automatic drive_symbol(input int index, input int points = -1);
    automatic symbol_t symbol = symbols[index];
    automatic int stream = $urandom_range(0, 2);
    if (points < 0) points = symbol.points;
    for (int p = 0; p < points; p++) begin
      in_valid = 1'b1;
      in_first = p == 0;
      in_size = 2'(symbol.size_code);
      in_re = point_re[symbol.first_line + p];
      in_im = point_im[symbol.first_line + p];

      // scale and stream are only valid with in_first, so they carry noise elsewhere
      in_scale = p == 0 ? symbol.scale : 11'($urandom);
      in_stream = p == 0 ? 2'(stream) : 2'($urandom);
      if (p == 0) pending.push_back('{index, 0, stream});
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    symbols_sent++;
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_size = 2'($urandom);
      in_scale = 11'($urandom);
      in_stream = 2'($urandom);
      in_re = 18'($urandom);
      in_im = 18'($urandom);
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  // Reset with noise on every input, in_valid included, because no point
  // may be taken while the engine is in reset. The caller drives the next
  // point in the first cycle after the release.
  task automatic reset_engine(input int cycles);
    rst = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      in_valid = 1'($urandom);
      in_first = 1'($urandom);
      in_size = 2'($urandom);
      in_scale = 11'($urandom);
      in_stream = 2'($urandom);
      in_re = 18'($urandom);
      in_im = 18'($urandom);
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    rst = 1'b0;
    resets++;
  endtask

  // Idle lengths either side of the pipeline's span, so both partly filled
  // and fully drained pipelines see a new symbol.
  function automatic int gap_length(input int kind);
    case (kind % 4)
      0: return 1;
      1: return $urandom_range(2, 64);
      2: return $urandom_range(IFFT_LATENCY - 16, IFFT_LATENCY + 16);
      default: return $urandom_range(65, 3 * IFFT_LATENCY);
    endcase
  endfunction

  initial begin
    string directory;
    int previous;

    if (!$value$plusargs("vectors=%s", directory)) fail_setup("+vectors=DIR is missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap_percent=%d", gap_percent)) gap_percent = 30;
    void'($urandom(seed));
    read_vectors(directory);
    $display("tb-ifft: %0d symbols, %0d points, IFFT_LATENCY %0d", symbols.size(),
             point_re.size(), IFFT_LATENCY);

    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    rst = 1'b0;

    // every symbol back to back, then again with idle cycles between some
    previous = -1;
    foreach (symbols[k]) begin
      if (previous >= 0) gapless_pairs[symbols[previous].size_code][symbols[k].size_code]++;
      drive_symbol(k);
      previous = k;
    end
    previous = -1;
    foreach (symbols[k]) begin
      if ($urandom_range(0, 99) < gap_percent) begin
        idle(gap_length(gaps));
        gaps++;
        previous = -1;
      end
      if (previous >= 0) gapless_pairs[symbols[previous].size_code][symbols[k].size_code]++;
      drive_symbol(k);
      previous = k;
    end

    // a reset in the middle of a symbol, and one while only outputs are due
    for (int k = 0; k < 3; k++) drive_symbol(k);
    drive_symbol(3, symbols[3].points / 2);
    reset_engine(3);
    for (int k = 4; k < 8; k++) drive_symbol(k);
    idle(1000);
    reset_engine(1);
    for (int k = 8; k < 11; k++) drive_symbol(k);
    idle(IFFT_LATENCY + 2100);
    driver_done = 1'b1;
  end

  // end of run
  initial begin
    wait (driver_done);
    wait (pending.size() == 0 && flight.size() == 0);
    repeat (IFFT_LATENCY + 64) @(posedge clk);
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++)
        if (gapless_pairs[a][b] == 0)
          report($sformatf("size codes %0d then %0d never ran back to back", a, b));
    if (symbols_completed + symbols_dropped != symbols_sent)
      report($sformatf("%0d symbols sent, %0d came out and %0d were cut by a reset", symbols_sent,
                       symbols_completed, symbols_dropped));
    if (passed == 0) report("no sample compared");
    $display("tb-ifft: %0d symbols driven, %0d idle gaps, %0d resets, %0d symbols cut by them",
             symbols_sent, gaps, resets, symbols_dropped);
    $display("tb-ifft: %0d symbols came out, %0d latencies checked", symbols_completed,
             latency_checked);
    $display("tb-ifft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    wait (cycle == CYCLE_LIMIT);
    report($sformatf("time-out with %0d symbols still in flight", flight.size()));
    $display("tb-ifft: %0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
