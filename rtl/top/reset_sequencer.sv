// Reset sequencing on clk_ctl. Every domain reset is asserted at once and
// released through its own synchronizer, and the clk_ctl end of each crossing
// (the link resets) is released only after the far end is out of reset. The
// datapath branch restarts on a reference loss, a slip, a memory reset, a
// restart command or replay being disabled. Before it releases clk_dp it
// waits for the grid fetch to report itself flushed, which needs only clk_sys.
module reset_sequencer #(
  parameter int HOLD_CYCLES = 16,
  parameter int STEP_CYCLES = 8
) (
  input  logic       clk_ctl,
  input  logic       sys_pll_locked,
  output logic       rst_ctl,

  input  logic       clk_ref,
  output logic       rst_ref,
  input  logic       clk_sys,
  output logic       rst_mem,
  output logic       rst_host,
  output logic       rst_ring,
  input  logic       clk_eth_rx,
  output logic       rst_eth_rx,
  input  logic       clk_dp,
  output logic       rst_dp,

  output logic       rst_mem_link,
  output logic       rst_host_link,
  output logic       rst_dp_link,
  output logic       host_reset_active,

  input  logic       dp_clock_ok,
  input  logic       replay_enable,
  input  logic       restart_request,
  input  logic       memory_reset_request,
  input  logic       host_reset_request,
  output logic       write_hold,
  input  logic       write_held,

  input  logic       slip_request,
  input  logic       settings_valid,
  input  logic       dp_flush_done,
  output logic       dp_flush,

  output logic [2:0] dp_state,
  output logic       event_slip,
  output logic       event_restart
);

  localparam int TIMER_BITS = $clog2(HOLD_CYCLES + STEP_CYCLES + 1);
  localparam logic [TIMER_BITS-1:0] HOLD_TIME = TIMER_BITS'(HOLD_CYCLES);
  localparam logic [TIMER_BITS-1:0] STEP_TIME = TIMER_BITS'(STEP_CYCLES);
  localparam logic [TIMER_BITS-1:0] BRANCH_TIME = TIMER_BITS'(HOLD_CYCLES + STEP_CYCLES);

  // power-on
  cdc_reset ctl_reset (.clk(clk_ctl), .reset_request(!sys_pll_locked), .rst(rst_ctl));
  cdc_reset #(.STAGES(2)) ref_reset (.clk(clk_ref), .reset_request(rst_ctl), .rst(rst_ref));

  // host and memory branches
  logic [TIMER_BITS-1:0] host_timer;
  logic [TIMER_BITS-1:0] memory_timer;
  logic hold_host;
  logic hold_memory;
  logic memory_held;
  logic memory_waiting;
  logic hold_writes;
  logic write_held_seen;
  logic memory_start;

  // A memory reset from the registers first holds the host write port and waits
  // until the memory side reports both write slots empty, because a write is
  // answered OK once its last word is in a slot. The hold stays on through the
  // reset. A request that finds the memory side held in reset already only
  // restarts its timer.
  assign memory_start = (memory_reset_request && memory_held) || (memory_waiting && write_held_seen);

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      memory_waiting <= 1'b0;
      hold_writes <= 1'b1;
    end else begin
      if (memory_start) memory_waiting <= 1'b0;
      else if (memory_reset_request) memory_waiting <= 1'b1;
      hold_writes <= memory_waiting || memory_held;
    end

  cdc_sync write_hold_sync (
    .clk(clk_sys), .rst(rst_mem), .level_in(hold_writes), .level_out(write_hold)
  );

  cdc_sync write_held_sync (
    .clk(clk_ctl), .rst(rst_mem_link), .level_in(write_held), .level_out(write_held_seen)
  );

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      host_timer <= BRANCH_TIME;
      memory_timer <= BRANCH_TIME;
    end else begin
      if (host_reset_request) host_timer <= BRANCH_TIME;
      else if (host_timer != 0) host_timer <= host_timer - 1'b1;
      if (memory_start) memory_timer <= BRANCH_TIME;
      else if (memory_timer != 0) memory_timer <= memory_timer - 1'b1;
    end

  // host_reset_active copies rst_host_link and memory_held copies hold_memory for
  // logic that samples them, since a flop that is both an asynchronous reset and
  // sampled data is a hazard.
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      hold_host <= 1'b1;
      hold_memory <= 1'b1;
      memory_held <= 1'b1;
      rst_host_link <= 1'b1;
      rst_mem_link <= 1'b1;
      host_reset_active <= 1'b1;
    end else begin
      hold_host <= host_reset_request || host_timer > STEP_TIME;
      hold_memory <= memory_start || memory_timer > STEP_TIME;
      memory_held <= memory_start || memory_timer > STEP_TIME;
      rst_host_link <= host_reset_request || host_timer != 0;
      rst_mem_link <= memory_start || memory_timer != 0;
      host_reset_active <= host_reset_request || host_timer != 0;
    end

  wire memory_busy = memory_reset_request || memory_waiting || memory_timer != 0;

  // datapath branch
  typedef enum logic [2:0] {
    DP_HOLD = 3'd0,
    DP_RING = 3'd1,
    DP_DATAPATH = 3'd2,
    DP_LINK = 3'd3,
    DP_RUN = 3'd4
  } dp_step_t;

  dp_step_t step;
  logic [TIMER_BITS-1:0] step_timer;
  logic hold_ring;
  logic hold_dp;
  logic flush;
  logic slip_seen;
  logic settings_seen;
  logic flush_done_seen;

  cdc_sync slip_sync (
    .clk(clk_ctl), .rst(rst_dp_link), .level_in(slip_request), .level_out(slip_seen)
  );

  cdc_sync settings_sync (
    .clk(clk_ctl), .rst(rst_dp_link), .level_in(settings_valid), .level_out(settings_seen)
  );

  cdc_sync flush_done_sync (
    .clk(clk_ctl), .rst(rst_ctl), .level_in(dp_flush_done), .level_out(flush_done_seen)
  );

  wire stop = !dp_clock_ok || !replay_enable || memory_busy || restart_request || slip_seen;
  wire step_done = step_timer == STEP_TIME;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      step <= DP_HOLD;
      step_timer <= '0;
      hold_ring <= 1'b1;
      hold_dp <= 1'b1;
      rst_dp_link <= 1'b1;
      flush <= 1'b1;
      event_slip <= 1'b0;
      event_restart <= 1'b0;
    end else begin
      event_slip <= 1'b0;
      event_restart <= 1'b0;
      if (step != DP_HOLD && stop) begin
        step <= DP_HOLD;
        step_timer <= '0;
        hold_ring <= 1'b1;
        hold_dp <= 1'b1;
        rst_dp_link <= 1'b1;
        flush <= 1'b1;
        event_slip <= slip_seen;
        event_restart <= 1'b1;
      end else begin
        if (step_timer != BRANCH_TIME) step_timer <= step_timer + 1'b1;
        case (step)
          DP_HOLD:
            // the minimum hold covers the round trip of dp_flush and its answer
            if (step_timer >= HOLD_TIME && !stop && flush_done_seen) begin
              step <= DP_RING;
              step_timer <= '0;
              hold_ring <= 1'b0;
            end
          DP_RING:
            if (step_done) begin
              step <= DP_DATAPATH;
              step_timer <= '0;
              hold_dp <= 1'b0;
            end
          DP_DATAPATH:
            if (step_done) begin
              step <= DP_LINK;
              step_timer <= '0;
              rst_dp_link <= 1'b0;
            end
          DP_LINK:
            if (settings_seen) begin
              step <= DP_RUN;
              flush <= 1'b0;
            end
          default: ;
        endcase
      end
    end

  assign dp_state = step;

  // domain resets
  cdc_reset memory_reset (.clk(clk_sys), .reset_request(hold_memory), .rst(rst_mem));
  cdc_reset host_reset (.clk(clk_sys), .reset_request(hold_host), .rst(rst_host));
  cdc_reset eth_rx_reset (.clk(clk_eth_rx), .reset_request(hold_host), .rst(rst_eth_rx));
  cdc_reset datapath_reset (.clk(clk_dp), .reset_request(hold_dp), .rst(rst_dp));

  // The ring write ports take the memory reset as well, so they are never
  // released ahead of the fetch that drives them. dp_flush is reset by
  // rst_ring and therefore stays high until those ports are out of reset.
  cdc_reset ring_reset (.clk(clk_sys), .reset_request(hold_ring || hold_memory), .rst(rst_ring));

  cdc_sync #(.RESET_VALUE(1'b1)) flush_sync (
    .clk(clk_sys), .rst(rst_ring), .level_in(flush), .level_out(dp_flush)
  );

endmodule
