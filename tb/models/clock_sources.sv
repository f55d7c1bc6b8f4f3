// Board clocks: DAC reference, 25 MHz oscillator and PHY receive clock
`timescale 1ns/1ps

module clock_sources (
  output logic clk_ref,
  output logic clk_osc,
  output logic clk_phy_rx
);

  localparam real REFERENCE_MHZ = 30.72;
  localparam real OSCILLATOR_MHZ = 25.0;
  localparam real PHY_MHZ = 125.0;

  // Offsets in ppm, drift in ppm per ms. A drifting clock turns round at
  // the limit, so a long run stays inside its band.
  real reference_ppm = 0.0;
  real reference_drift = 0.0;
  real reference_scale = 1.0;
  real oscillator_ppm = 0.0;
  real oscillator_drift = 0.0;
  real drift_limit = 100.0;
  real phy_ppm = 25.0;

  bit reference_running = 1'b1;
  bit oscillator_running = 1'b1;
  realtime last_reference_edge = 0.0;
  realtime reference_period = 1000.0 / 30.72;
  realtime reference_stopped_at = 0.0;
  int reference_edges = 0;

  initial begin
    real value;
    if ($value$plusargs("ref_ppm=%f", value)) reference_ppm = value;
    if ($value$plusargs("ref_drift=%f", value)) reference_drift = value;
    if ($value$plusargs("osc_ppm=%f", value)) oscillator_ppm = value;
    if ($value$plusargs("osc_drift=%f", value)) oscillator_drift = value;
    if ($value$plusargs("drift_limit=%f", value)) drift_limit = value;
  end

  function automatic real folded_ppm(input real offset, input real drift);
    real value;
    real span;
    value = offset + drift * ($realtime / 1.0e6);
    if (drift == 0.0 || drift_limit <= 0.0) return value;
    span = 4.0 * drift_limit;
    value = value + drift_limit;
    value = value - span * $floor(value / span);
    if (value > 2.0 * drift_limit) value = span - value;
    return value - drift_limit;
  endfunction

  function automatic real half_period(input real mhz, input real ppm, input real scale);
    return 500.0 / (mhz * scale * (1.0 + ppm * 1.0e-6));
  endfunction

  // reference, stops after a whole period
  initial begin
    realtime next_edge;
    clk_ref = 1'b0;
    next_edge = 0.0;
    forever begin
      if (!reference_running && !clk_ref) begin
        reference_stopped_at = $realtime;
        wait (reference_running);
        next_edge = $realtime;
      end
      next_edge = next_edge + half_period(REFERENCE_MHZ,
                                          folded_ppm(reference_ppm, reference_drift),
                                          reference_scale);
      #(next_edge - $realtime);
      clk_ref = !clk_ref;
      if (clk_ref) begin
        if (reference_edges > 0 && $realtime - last_reference_edge < 40.0)
          reference_period = $realtime - last_reference_edge;
        last_reference_edge = $realtime;
        reference_edges++;
      end
    end
  end

  // oscillator
  initial begin
    realtime next_edge;
    clk_osc = 1'b0;
    next_edge = 0.0;
    forever begin
      if (!oscillator_running && !clk_osc) begin
        wait (oscillator_running);
        next_edge = $realtime;
      end
      next_edge = next_edge + half_period(OSCILLATOR_MHZ,
                                          folded_ppm(oscillator_ppm, oscillator_drift), 1.0);
      #(next_edge - $realtime);
      clk_osc = !clk_osc;
    end
  end

  // PHY receive clock at 1 Gb/s
  initial begin
    realtime next_edge;
    clk_phy_rx = 1'b0;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + half_period(PHY_MHZ, phy_ppm, 1.0);
      #(next_edge - $realtime);
      clk_phy_rx = !clk_phy_rx;
    end
  end

  task automatic set_reference(input real ppm, input real drift);
    reference_ppm = ppm;
    reference_drift = drift;
  endtask

  task automatic set_oscillator(input real ppm, input real drift);
    oscillator_ppm = ppm;
    oscillator_drift = drift;
  endtask

  task automatic stop_reference();
    reference_running = 1'b0;
  endtask

  task automatic start_reference();
    reference_running = 1'b1;
  endtask

  task automatic stop_oscillator();
    oscillator_running = 1'b0;
  endtask

  task automatic start_oscillator();
    oscillator_running = 1'b1;
  endtask

  // A scale of 1.01 puts the reference 1% high, outside the supervisor's band.
  task automatic scale_reference(input real scale);
    reference_scale = scale;
  endtask

endmodule
