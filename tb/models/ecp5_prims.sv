// Behavioural models of the ECP5 clocking and I/O primitives used by the design

// The timescale is set here so that Icarus runs the models in nanoseconds
// whatever the file order. Verilator then needs --timescale 1ns/1ps, or it
// flags every design module without one.
`timescale 1ns/1ps

// The models keep the vendor port and parameter lists and are written as
// timed testbench code, so these style warnings do not apply to them.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off SYNCASYNCNET */

// Routed delays of control inputs that the device samples on an edge clock
// (ECLKSYNCB STOP, CLKDIVF RST) are drawn at random from a range given by
// plusargs, so a testbench can place the release anywhere on the edge-clock
// grid. The ranges stand for routed delay plus clock skew, in picoseconds.
// Each change takes a delay drawn before it, the first one at time zero and
// every later one right after the change before. A delay drawn inside the
// process that uses it is not used by Verilator 5.046, which takes the value
// drawn on the previous change instead, so the first change after time zero
// arrived with no delay at all.
package ecp5_prims_pkg;

  function automatic realtime plusarg_delay(input string name, input int default_min_ps,
                                            input int default_max_ps);
    int min_ps;
    int max_ps;
    if (!$value$plusargs({name, "_min_ps=%d"}, min_ps)) min_ps = default_min_ps;
    if (!$value$plusargs({name, "_max_ps=%d"}, max_ps)) max_ps = default_max_ps;
    if (max_ps < min_ps) max_ps = min_ps;
    return $urandom_range(max_ps, min_ps) / 1000.0;
  endfunction

endpackage


// PLL
//
// Outputs are phase-locked to CLKI once the reference has been steady for a
// random number of phase-detector cycles (+pll_lock_min, +pll_lock_max). The
// output dividers share one VCO tick count, so the phases between outputs are
// those that CPHASE sets, and the feedback output rises on the reference edge.
// A divider of N is high for N / 2 VCO periods, rounded down, and low for the
// rest, so an odd divider gives less than half (2 of 5 periods, 40/60).
// Before lock, and after the reference stops, the VCO runs free about 0.4 %
// fast from a random tick count, so every output starts at a random phase.
// FPHASE is modelled on CLKOS to CLKOS3. Dynamic phase shift, trim and
// standby are not modelled. The
// ENCLKO* inputs are ignored, because they act only when dynamic clock
// enables are selected, which no instance here does.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_CPHASE =
      (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_CPHASE :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE : CLKOP_CPHASE;
  localparam integer TICKS_PER_PFD = CLKFB_DIV * FEEDBACK_DIV;

  // phase of each output in VCO ticks, zero degrees at CPHASE = DIV - 1
  localparam integer DELAY_OP = CLKOP_CPHASE - (CLKOP_DIV - 1);
  localparam integer DELAY_OS = CLKOS_CPHASE - (CLKOS_DIV - 1);
  localparam integer DELAY_OS2 = CLKOS2_CPHASE - (CLKOS2_DIV - 1);
  localparam integer DELAY_OS3 = CLKOS3_CPHASE - (CLKOS3_DIV - 1);
  localparam integer DELAY_FB = FEEDBACK_CPHASE - (FEEDBACK_DIV - 1);

  // reference watch
  int tick_count;
  realtime tick_period;
  logic raw_op, raw_os, raw_os2, raw_os3;
  realtime last_edge;
  realtime ref_period;
  int steady_edges;
  int pfd_count;
  int lock_target;
  int lock_min;
  int lock_max;
  logic locked;
  logic vco_running;
  event pfd_edge;

  initial begin
    last_edge = 0.0;
    ref_period = 0.0;
    steady_edges = 0;
    pfd_count = 0;
    locked = 1'b0;
    vco_running = 1'b0;
    if (!$value$plusargs("pll_lock_min=%d", lock_min)) lock_min = 20;
    if (!$value$plusargs("pll_lock_max=%d", lock_max)) lock_max = 200;
    lock_target = $urandom_range(lock_max, lock_min);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      locked = 1'b0;
      vco_running <= 1'b0;
      steady_edges = 0;
      pfd_count = 0;
      lock_target = $urandom_range(lock_max, lock_min);
    end else begin
      realtime period;
      period = $realtime - last_edge;
      if (last_edge > 0.0 && ref_period > 0.0 && period > 0.999 * ref_period
          && period < 1.001 * ref_period)
        steady_edges = steady_edges + 1;
      else
        steady_edges = 0;
      // The first edge has no period before it, and time zero is no edge.
      if (last_edge > 0.0) ref_period = period;
      last_edge = $realtime;
      vco_running <= 1'b1;

      pfd_count = (pfd_count + 1) % CLKI_DIV;
      if (pfd_count == 0) begin
        if (!locked && steady_edges >= lock_target * CLKI_DIV) begin
          locked = 1'b1;
          tick_count = DELAY_FB;
        end
        ->pfd_edge;
      end
    end
  end

  // The lock is lost when the reference has been silent for two periods.
  always begin
    if (locked && ref_period > 0.0) begin
      #(ref_period);
      if ($realtime - last_edge > 2.0 * ref_period) begin
        locked <= 1'b0;
        steady_edges = 0;
        lock_target = $urandom_range(lock_max, lock_min);
      end
    end else begin
      @(locked);
    end
  end

  // A loss of lock with the reference running on, as supply noise can
  // cause. The VCO runs free and locks again as after a start.
  task automatic lose_lock();
    locked <= 1'b0;
    steady_edges = 0;
    lock_target = $urandom_range(lock_max, lock_min);
  endtask

  // VCO ticks
  initial begin
    tick_count = $urandom_range(4095, 0);
    tick_period = 0.0;
    raw_op = 1'b0;
    raw_os = 1'b0;
    raw_os2 = 1'b0;
    raw_os3 = 1'b0;
  end

  function automatic logic divider_level(input int count, input int delay, input int divide);
    int position;
    position = (count - delay) % divide;
    if (position < 0) position = position + divide;
    return position < divide / 2;
  endfunction

  task automatic tick();
    raw_op = divider_level(tick_count, DELAY_OP, CLKOP_DIV);
    raw_os = divider_level(tick_count, DELAY_OS, CLKOS_DIV);
    raw_os2 = divider_level(tick_count, DELAY_OS2, CLKOS2_DIV);
    raw_os3 = divider_level(tick_count, DELAY_OS3, CLKOS3_DIV);
    tick_count = tick_count + 1;
    if (tick_count >= 1 << 30) tick_count = tick_count - TICKS_PER_PFD * (1 << 20);
  endtask

  // Locked ticks are laid out from each phase-detector edge, so rounding
  // never accumulates and coinciding output edges fall on the same step.
  always @(pfd_edge) begin
    if (locked) begin
      realtime anchor;
      realtime spacing;
      anchor = $realtime;
      spacing = ref_period * CLKI_DIV / TICKS_PER_PFD;
      tick_period = spacing;
      for (int k = 0; k < TICKS_PER_PFD; k++) begin
        if (k > 0) #(anchor + k * spacing - $realtime);
        if (!locked || RST) break;
        tick();
      end
    end
  end

  always begin
    if (!locked && vco_running && !RST) begin
      if (tick_period == 0.0 && ref_period > 0.0)
        tick_period = ref_period * CLKI_DIV / TICKS_PER_PFD;
      if (tick_period > 0.0) begin
        #(tick_period * 0.996);
        if (!locked && !RST) tick();
      end else begin
        @(posedge CLKI);
      end
    end else begin
      @(locked or vco_running or RST);
    end
  end

  // Fine phase delays an output by FPHASE eighths of a VCO period. Outputs
  // without fine phase follow the dividers directly, so edges that coincide
  // stay in one time step.
  logic fine_os;
  logic fine_os2;
  logic fine_os3;

  if (CLKOS_FPHASE == 0) begin : g_os_coarse
    assign fine_os = raw_os;
  end else begin : g_os_fine
    always @(raw_os) fine_os <= #(CLKOS_FPHASE * tick_period / 8.0) raw_os;
  end

  if (CLKOS2_FPHASE == 0) begin : g_os2_coarse
    assign fine_os2 = raw_os2;
  end else begin : g_os2_fine
    always @(raw_os2) fine_os2 <= #(CLKOS2_FPHASE * tick_period / 8.0) raw_os2;
  end

  if (CLKOS3_FPHASE == 0) begin : g_os3_coarse
    assign fine_os3 = raw_os3;
  end else begin : g_os3_fine
    always @(raw_os3) fine_os3 <= #(CLKOS3_FPHASE * tick_period / 8.0) raw_os3;
  end

  // outputs
  assign CLKOP = raw_op && CLKOP_ENABLE == "ENABLED" && !RST;
  assign CLKOS = fine_os && CLKOS_ENABLE == "ENABLED" && !RST;
  assign CLKOS2 = fine_os2 && CLKOS2_ENABLE == "ENABLED" && !RST;
  assign CLKOS3 = fine_os3 && CLKOS3_ENABLE == "ENABLED" && !RST;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? raw_os :
                    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? raw_os2 :
                    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? raw_os3 : raw_op;

  wire unused_inputs = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                         STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

  initial begin
    if (CLKOP_FPHASE != 0)
      $display("EHXPLLL model %m: FPHASE of CLKOP is ignored");
    if (CLKOP_DIV < 2 || CLKOS_DIV < 2 || CLKOS2_DIV < 2 || CLKOS3_DIV < 2)
      $fatal(1, "EHXPLLL model %m: output dividers below 2 are not modelled");
  end

endmodule


// Edge-clock gate
//
// STOP is taken while ECLKI is low, so the output never glitches. With the
// release arriving between two edges, the first edge after it passes.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  logic stop_arrived;
  logic enable;
  realtime stop_delay;

  initial begin
    stop_arrived = 1'b1;
    enable = 1'b0;
    stop_delay = ecp5_prims_pkg::plusarg_delay("stop_delay", 500, 3000);
  end

  always @(STOP) begin
    stop_arrived <= #(stop_delay) STOP;
    stop_delay = ecp5_prims_pkg::plusarg_delay("stop_delay", 500, 3000);
  end

  always @(ECLKI or stop_arrived)
    if (ECLKI !== 1'b1) enable = (stop_arrived === 1'b0);

  assign ECLKO = ECLKI & enable;

endmodule


// Edge-clock bridge
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign #(0.3) ECSOUT = (SEL === 1'b1) ? CLK1 : CLK0;

endmodule


// Edge-clock divider
//
// The divider starts on the first CLKI edge after RST is seen low, and that
// edge raises CDIVX. A rising ALIGNWD holds the count for one CLKI period.
// CDIVX follows CLKI by 0.1 ns.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  localparam integer HALF = (DIV == "4.0") ? 2 : 1;

  logic reset_arrived;
  logic divided;
  logic align_last;
  int count;
  realtime reset_delay;

  initial begin
    reset_arrived = 1'b1;
    divided = 1'b0;
    align_last = 1'b0;
    count = 0;
    reset_delay = ecp5_prims_pkg::plusarg_delay("divider_reset_delay", 500, 3000);
    if (DIV != "2.0" && DIV != "4.0") $fatal(1, "CLKDIVF model %m: DIV %s is not modelled", DIV);
  end

  always @(RST) begin
    reset_arrived <= #(reset_delay) RST;
    reset_delay = ecp5_prims_pkg::plusarg_delay("divider_reset_delay", 500, 3000);
  end

  always @(posedge CLKI or posedge reset_arrived) begin
    if (reset_arrived) begin
      divided <= 1'b0;
      count <= 0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) begin
        count <= count;
      end else if (count == 0) begin
        divided <= !divided;
        count <= HALF - 1;
      end else begin
        count <= count - 1;
      end
    end
  end

  assign #(0.1) CDIVX = divided;

  wire unused_gsr = (GSR == "ENABLED");

endmodule


// Four-bit output gearing, D0 leaves first
//
// The word taken on a SCLK edge is loaded into the edge-clock register on the
// next ECLK edge, the one on which SCLK falls, and shifted out from there on
// both ECLK edges. RST clears the cell and the pin at once.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output Q
);

  logic [3:0] held;
  logic [3:0] word;
  logic second_half;
  logic q;

  initial begin
    held = 4'b0;
    word = 4'b0;
    second_half = 1'b0;
    q = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) held <= 4'b0;
    else held <= {D3, D2, D1, D0};

  always @(ECLK or posedge RST) begin
    if (RST) begin
      word <= 4'b0;
      second_half <= 1'b0;
      q <= 1'b0;
    end else if (ECLK === 1'b1) begin
      if (SCLK === 1'b1) begin
        word <= held;
        q <= held[0];
        second_half <= 1'b0;
      end else begin
        q <= word[2];
        second_half <= 1'b1;
      end
    end else if (ECLK === 1'b0) begin
      q <= second_half ? word[3] : word[1];
    end
  end

  assign Q = q;

  wire unused_gsr = (GSR == "ENABLED");

endmodule


// Two-bit output register, D0 on the high phase of SCLK
module ODDRX1F #(
  parameter GSR = "ENABLED",
  parameter real CLOCK_TO_PAD = 3.5
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic low_phase_bit;
  logic q;

  initial begin
    low_phase_bit = 1'b0;
    q = 1'b0;
  end

  always @(SCLK or posedge RST) begin
    if (RST) begin
      low_phase_bit <= 1'b0;
      q <= 1'b0;
    end else if (SCLK === 1'b1) begin
      q <= D0;
      low_phase_bit <= D1;
    end else if (SCLK === 1'b0) begin
      q <= low_phase_bit;
    end
  end

  // Q follows the cell CLOCK_TO_PAD ns later, in two transport stages so
  // that no stage holds two pending changes of a forwarded clock.
  logic halfway;
  logic pad;

  always @(q) halfway <= #(CLOCK_TO_PAD / 2.0) q;
  always @(halfway) pad <= #(CLOCK_TO_PAD / 2.0) halfway;

  assign Q = pad;

  wire unused_gsr = (GSR == "ENABLED");

endmodule


// Two-bit input register
//
// Q0 is the bit taken on a rising SCLK edge and Q1 the bit taken on the
// falling edge after it. Both are presented together on the next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  logic rising_bit;
  logic falling_bit;
  logic q0;
  logic q1;

  initial begin
    rising_bit = 1'b0;
    falling_bit = 1'b0;
    q0 = 1'b0;
    q1 = 1'b0;
  end

  always @(SCLK or posedge RST) begin
    if (RST) begin
      rising_bit <= 1'b0;
      falling_bit <= 1'b0;
      q0 <= 1'b0;
      q1 <= 1'b0;
    end else if (SCLK === 1'b1) begin
      q0 <= rising_bit;
      q1 <= falling_bit;
      rising_bit <= D;
    end else if (SCLK === 1'b0) begin
      falling_bit <= D;
    end
  end

  assign Q0 = q0;
  assign Q1 = q1;

  wire unused_gsr = (GSR == "ENABLED");

endmodule


// Glitch-free clock enable on the primary network
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  logic enable;

  initial enable = 1'b0;

  always @(CLKI or CE)
    if (CLKI !== 1'b1) enable = (CE !== 1'b0);

  assign CLKO = CLKI & enable;

endmodule


// I/O cell registers. SP is the clock enable. The BX and DX cells set or
// clear asynchronously, the IX and JX cells synchronously and ahead of SP.
module IFS1P3BX #(parameter GSR = "ENABLED") (input PD, input D, input SP, input SCLK, output logic Q);
  always @(posedge SCLK or posedge PD) if (PD) Q <= 1'b1; else if (SP) Q <= D;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output logic Q);
  always @(posedge SCLK or posedge CD) if (CD) Q <= 1'b0; else if (SP) Q <= D;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output logic Q);
  always @(posedge SCLK) if (CD) Q <= 1'b0; else if (SP) Q <= D;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module IFS1P3JX #(parameter GSR = "ENABLED") (input PD, input D, input SP, input SCLK, output logic Q);
  always @(posedge SCLK) if (PD) Q <= 1'b1; else if (SP) Q <= D;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED", parameter real CLOCK_TO_PAD = 3.5)
  (input PD, input D, input SP, input SCLK, output logic Q);
  logic state;
  always @(posedge SCLK or posedge PD) if (PD) state <= 1'b1; else if (SP) state <= D;
  always @(state) Q <= #(CLOCK_TO_PAD) state;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED", parameter real CLOCK_TO_PAD = 3.5)
  (input CD, input D, input SP, input SCLK, output logic Q);
  logic state;
  always @(posedge SCLK or posedge CD) if (CD) state <= 1'b0; else if (SP) state <= D;
  always @(state) Q <= #(CLOCK_TO_PAD) state;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED", parameter real CLOCK_TO_PAD = 3.5)
  (input CD, input D, input SP, input SCLK, output logic Q);
  logic state;
  always @(posedge SCLK) if (CD) state <= 1'b0; else if (SP) state <= D;
  always @(state) Q <= #(CLOCK_TO_PAD) state;
  wire unused_gsr = (GSR == "ENABLED");
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED", parameter real CLOCK_TO_PAD = 3.5)
  (input PD, input D, input SP, input SCLK, output logic Q);
  logic state;
  always @(posedge SCLK) if (PD) state <= 1'b1; else if (SP) state <= D;
  always @(state) Q <= #(CLOCK_TO_PAD) state;
  wire unused_gsr = (GSR == "ENABLED");
endmodule


// I/O buffers
module OB (
  input  I,
  output O
);
  assign O = I;
endmodule

module IB (
  input  I,
  output O
);
  assign O = I;
endmodule

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign B = (T === 1'b1) ? 1'bz : I;
  assign O = B;
endmodule

module OLVDS (
  input  A,
  output Z,
  output ZN
);
  assign Z = A;
  assign ZN = !A;
endmodule

module ILVDS (
  input  A,
  input  AN,
  output Z
);
  assign Z = A;
  wire unused_complement = AN;
endmodule

/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on LATCH */
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on SYNCASYNCNET */
