// Behavioral EHXPLLL for simulation: locks after LOCK_EDGES steady input edges, runs
// free at its last frequency when the input stops, and stops while RST is high
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter int LOCK_EDGES = 64
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  realtime last_edge = 0;
  realtime period_in = 0;
  int steady = 0;
  logic running = 1'b0;
  logic reset_seen;

  assign reset_seen = PLLRST_ENA == "ENABLED" ? RST : 1'b0;

  // input watch
  always @(posedge CLKI or posedge reset_seen) begin
    if (reset_seen) begin
      steady = 0;
      LOCK = 1'b0;
      running = 1'b0;
    end else begin
      if (last_edge > 0) begin
        if (period_in > 0 && ($realtime - last_edge) > 0.99 * period_in && ($realtime - last_edge) < 1.01 * period_in)
          steady = steady + 1;
        else
          steady = 0;
        period_in = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (steady >= LOCK_EDGES) begin
        LOCK = 1'b1;
        running = 1'b1;
      end else if (steady == 0) begin
        LOCK = 1'b0;
      end
    end
  end

  // loss of input drops lock, but the VCO keeps running
  always begin
    #(100);
    if (LOCK && $realtime - last_edge > 3 * period_in) begin
      LOCK = 1'b0;
      steady = 0;
    end
  end

  // LOCK is unknown at time zero and falls 1 ns later, so that a reset
  // synchronizer fed from it sees the edge once every process is waiting.
  initial begin
    LOCK = 1'bx;
    #1 LOCK = 1'b0;
  end

  function automatic realtime output_period(input int divider);
    return period_in * CLKI_DIV * divider / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic realtime output_delay(input int cphase, input int fphase);
    return period_in * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV) * ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0);
  endfunction

  // one generator per output, started at a locked input edge
  realtime delay_os, delay_os2, delay_os3;

  always begin
    CLKOP = 1'b0;
    wait (running);
    while (running) begin
      CLKOP = 1'b1;
      #(output_period(CLKOP_DIV) / 2);
      CLKOP = 1'b0;
      #(output_period(CLKOP_DIV) / 2);
    end
  end

  always begin
    CLKOS = 1'b0;
    wait (running && CLKOS_ENABLE == "ENABLED");
    delay_os = output_delay(CLKOS_CPHASE, CLKOS_FPHASE);
    while (delay_os < 0) delay_os = delay_os + output_period(CLKOS_DIV);
    #(delay_os);
    while (running) begin
      CLKOS = 1'b1;
      #(output_period(CLKOS_DIV) / 2);
      CLKOS = 1'b0;
      #(output_period(CLKOS_DIV) / 2);
    end
  end

  always begin
    CLKOS2 = 1'b0;
    wait (running && CLKOS2_ENABLE == "ENABLED");
    delay_os2 = output_delay(CLKOS2_CPHASE, CLKOS2_FPHASE);
    while (delay_os2 < 0) delay_os2 = delay_os2 + output_period(CLKOS2_DIV);
    #(delay_os2);
    while (running) begin
      CLKOS2 = 1'b1;
      #(output_period(CLKOS2_DIV) / 2);
      CLKOS2 = 1'b0;
      #(output_period(CLKOS2_DIV) / 2);
    end
  end

  always begin
    CLKOS3 = 1'b0;
    wait (running && CLKOS3_ENABLE == "ENABLED");
    delay_os3 = output_delay(CLKOS3_CPHASE, CLKOS3_FPHASE);
    while (delay_os3 < 0) delay_os3 = delay_os3 + output_period(CLKOS3_DIV);
    #(delay_os3);
    while (running) begin
      CLKOS3 = 1'b1;
      #(output_period(CLKOS3_DIV) / 2);
      CLKOS3 = 1'b0;
      #(output_period(CLKOS3_DIV) / 2);
    end
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
