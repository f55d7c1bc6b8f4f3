// Clock, plusargs, output compare and result lines of a lockstep bench.
// The including module sets UNIT and declares the names and values of its counts.

  logic clk = 1'b0;
  always #5ns clk = !clk;

  int unsigned seed = 1;
  longint unsigned cycles = 100_000;
  longint unsigned cycle = 0;
  bit differs = 1'b0;
  Draw draw;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    draw = new(seed);
  end

  // Both copies must agree on every output in every cycle. Values are read
  // before the edge, so an output that follows an input combinationally is
  // compared with the inputs of its own cycle.
  task automatic same(input string name, input logic [511:0] earlier_value, input logic [511:0] retimed_value);
    if (earlier_value != retimed_value) begin
      $display("%s seed %0d cycle %0d: %s differs, earlier %0h, retimed %0h",
               UNIT, seed, cycle, name, earlier_value, retimed_value);
      differs = 1'b1;
    end
  endtask

  task automatic finish_cycle();
    if (differs)
      $fatal(1, "%s seed %0d: outputs differ at cycle %0d", UNIT, seed, cycle);
    cycle++;
    if (cycle == cycles) begin
      foreach (count_names[i])
        $display("%s seed %0d count %s: %0d", UNIT, seed, count_names[i], counts[i]);
      $display("%s seed %0d: %0d cycles, no output differs", UNIT, seed, cycle);
      $finish;
    end
  endtask

  // resets at random points, one to three cycles long
  int unsigned reset_left = 3;

  function automatic bit next_reset(input int unsigned per_million);
    if (reset_left == 0 && draw.chance(per_million))
      reset_left = 1 + draw.below(3);
    if (reset_left != 0) begin
      reset_left--;
      return 1'b1;
    end
    return 1'b0;
  endfunction
