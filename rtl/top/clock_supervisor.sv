// DAC reference supervision on clk_ctl. The reference is divided by 4 in its
// own domain and the resulting square wave is synchronized into clk_ctl, where
// a stall timer catches a stopped reference within a microsecond and a window
// counter checks its frequency against the oscillator-derived clk_ctl. The DAC
// PLL is held in reset while the reference is bad, and clk_dp is declared good
// only after the PLL has stayed locked for SETTLE_CYCLES.
module clock_supervisor #(
  parameter int WINDOW_CYCLES = 65536,
  parameter int EDGES_LOW = 2003,
  parameter int EDGES_HIGH = 2023,
  parameter int STALL_CYCLES = 40,
  parameter int SETTLE_CYCLES = 131072,
  parameter int PLL_RESET_DELAY = 64
) (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        dac_pll_locked,
  output logic        dac_pll_reset,
  output logic        reference_ok,
  output logic        dac_locked,
  output logic        dp_clock_ok,
  output logic [15:0] reference_edges,
  output logic        event_lost,
  output logic        event_out_of_band,
  output logic        event_unlock
);

  // divide the reference by 4
  // clk_ref keeps at most four registers, two here and two in its reset
  // synchronizer, because nextpnr promotes a clock with five or more to a
  // global network, and with a ninth global it silently leaves clk_dp off
  // the clock tree. The band is counted in edges of the reference over 16.
  logic [1:0] divider;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) divider <= '0;
    else divider <= {divider[0], ~divider[1]};

  logic toggle;
  logic toggle_previous;

  cdc_sync toggle_sync (
    .clk(clk_ctl), .rst(rst_ctl), .level_in(divider[1]), .level_out(toggle)
  );

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) toggle_previous <= 1'b0;
    else toggle_previous <= toggle;

  wire transition = toggle ^ toggle_previous;
  wire rising = toggle && !toggle_previous;

  // stall timer
  localparam int STALL_BITS = $clog2(STALL_CYCLES + 1);
  logic [STALL_BITS-1:0] stall;
  logic active;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) stall <= STALL_BITS'(STALL_CYCLES);
    else if (transition) stall <= '0;
    else if (stall != STALL_BITS'(STALL_CYCLES)) stall <= stall + 1'b1;

  assign active = stall != STALL_BITS'(STALL_CYCLES);

  // frequency window
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);
  logic [WINDOW_BITS-1:0] window;
  logic [15:0] edges;
  logic clean;
  logic in_band;
  wire window_end = window == WINDOW_BITS'(WINDOW_CYCLES - 1);
  wire edges_in_band = edges >= 16'(4 * EDGES_LOW) && edges <= 16'(4 * EDGES_HIGH + 3);

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      window <= '0;
      edges <= '0;
      clean <= 1'b1;
      in_band <= 1'b0;
      reference_edges <= '0;
      event_out_of_band <= 1'b0;
    end else begin
      event_out_of_band <= 1'b0;
      if (window_end) begin
        window <= '0;
        edges <= 16'(rising);
        clean <= active;
        in_band <= clean && active && edges_in_band;
        reference_edges <= {2'b00, edges[15:2]};
        event_out_of_band <= clean && active && !edges_in_band;
      end else begin
        window <= window + 1'b1;
        if (rising && edges != 16'hffff) edges <= edges + 16'd1;
        if (!active) clean <= 1'b0;
      end
    end

  assign reference_ok = active && in_band;

  // DAC PLL reset, after the mute has reached the pins
  localparam int DELAY_BITS = $clog2(PLL_RESET_DELAY + 1);
  logic [DELAY_BITS-1:0] bad_time;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      bad_time <= DELAY_BITS'(PLL_RESET_DELAY);
      dac_pll_reset <= 1'b1;
    end else begin
      if (reference_ok) bad_time <= '0;
      else if (bad_time != DELAY_BITS'(PLL_RESET_DELAY)) bad_time <= bad_time + 1'b1;
      dac_pll_reset <= !reference_ok && bad_time == DELAY_BITS'(PLL_RESET_DELAY);
    end

  // lock and settle
  cdc_sync lock_sync (
    .clk(clk_ctl), .rst(rst_ctl), .level_in(dac_pll_locked), .level_out(dac_locked)
  );

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  logic [SETTLE_BITS-1:0] settle;
  logic active_previous;
  logic locked_previous;

  // The PLL drops lock a few reference periods after the reference stops,
  // well before the stall timer can tell. A lock loss is therefore judged
  // only after the stall timer and the toggle synchronizer have had time to
  // see a reference that stopped just before it, and is dropped if
  // reference_ok falls in that time.
  localparam int UNLOCK_HOLD = STALL_CYCLES + 8;
  localparam int UNLOCK_BITS = $clog2(UNLOCK_HOLD + 1);
  logic [UNLOCK_BITS-1:0] unlock_wait;
  logic unlock_seen;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      settle <= '0;
      dp_clock_ok <= 1'b0;
      active_previous <= 1'b0;
      locked_previous <= 1'b0;
      event_lost <= 1'b0;
      event_unlock <= 1'b0;
      unlock_wait <= '0;
      unlock_seen <= 1'b0;
    end else begin
      if (!reference_ok || !dac_locked || dac_pll_reset) settle <= '0;
      else if (settle != SETTLE_BITS'(SETTLE_CYCLES)) settle <= settle + 1'b1;
      dp_clock_ok <= reference_ok && dac_locked && !dac_pll_reset
                     && settle == SETTLE_BITS'(SETTLE_CYCLES);
      active_previous <= active;
      locked_previous <= dac_locked;
      event_lost <= active_previous && !active;
      event_unlock <= 1'b0;

      // lock loss, judged after the hold
      if (!reference_ok || dac_pll_reset) unlock_seen <= 1'b0;
      else if (locked_previous && !dac_locked) begin
        unlock_seen <= 1'b1;
        unlock_wait <= '0;
      end else if (unlock_seen) begin
        if (unlock_wait == UNLOCK_BITS'(UNLOCK_HOLD)) begin
          unlock_seen <= 1'b0;
          event_unlock <= 1'b1;
        end else unlock_wait <= unlock_wait + 1'b1;
      end
    end

endmodule
