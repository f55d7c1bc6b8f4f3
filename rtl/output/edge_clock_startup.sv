// Edge clock and clk_out of one side, and their start-up.
//
// The edge clock stays stopped until the first frame sync after a reset. The
// divider is released while it is stopped and STOP at a fixed count after the
// frame sync, so clk_out comes up on the same clk_dp edges every time. A probe
// sampled on clk_out confirms which edges those are, and a wrong answer
// repeats the start-up with the release moved by one clk_dp cycle.
module edge_clock_startup #(
  parameter bit BRIDGE = 1'b0
) (
  input  logic       clk_dp,
  input  logic       rst_dp,
  input  logic       fs_event,
  input  logic       eclk_pll,

  output logic       eclk,
  output logic       clk_out,
  output logic       rst_out,
  output logic       gear_reset,

  output logic [2:0] group_phase,
  output logic       ready,
  output logic       restart,
  output logic       slip
);

  localparam int RESET_LEAD = 8;
  localparam int START_COUNT = 16;
  localparam int RETRY_CYCLES = 128;
  localparam int OUT_RELEASE_DELAY = 4;
  localparam int CHECK_DELAY = 96;
  localparam int MAX_ATTEMPTS = 15;

  // group phase
  logic aligned;
  logic sync_slip;

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      group_phase <= 3'd0;
      aligned <= 1'b0;
    end else begin
      if (fs_event) group_phase <= 3'd1;
      else if (group_phase == 3'd5) group_phase <= 3'd0;
      else group_phase <= group_phase + 3'd1;
      if (fs_event) aligned <= 1'b1;
    end
  end

  assign sync_slip = fs_event && aligned && group_phase != 3'd0;

  // start-up sequence
  //
  // Counts are clk_dp cycles after the one with fs_event. Each step loads a
  // down-counter, and a count loaded at edge E with value V acts at edge
  // E + V + 1. The divider reset is released at 8, STOP at 16 (requested at
  // 15 and copied to the STOP pin register), the clk_out reset at 20, and the
  // check is read at 112. A retry releases STOP 128 cycles after the previous
  // one, plus or minus one.
  localparam int LOAD_RESET = START_COUNT - RESET_LEAD - 2;
  localparam int LOAD_STOP = RESET_LEAD - 2;
  localparam int LOAD_OUT = OUT_RELEASE_DELAY;
  localparam int LOAD_CHECK = CHECK_DELAY - OUT_RELEASE_DELAY - 1;
  localparam int LOAD_RETRY = RETRY_CYCLES - CHECK_DELAY - RESET_LEAD - 1;

  typedef enum logic [2:0] {
    WAIT_SYNC,
    RELEASE_RESET,
    RELEASE_STOP,
    RELEASE_OUT,
    CHECK,
    RUNNING
  } state_t;

  state_t state;
  logic [7:0] countdown;
  logic [3:0] attempt;
  logic stop;
  logic stop_pin;
  logic divider_reset;
  logic out_hold;
  logic parity_good_sync;
  logic parity_fault_sync;
  logic step_due;

  assign step_due = countdown == 8'd0;

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      state <= WAIT_SYNC;
      countdown <= '0;
      attempt <= '0;
      stop <= 1'b1;
      divider_reset <= 1'b1;
      out_hold <= 1'b1;
      ready <= 1'b0;
      restart <= 1'b0;
      slip <= 1'b0;
    end else begin
      restart <= 1'b0;
      slip <= sync_slip;
      if (!step_due) countdown <= countdown - 8'd1;

      if ((state == WAIT_SYNC && fs_event) || sync_slip) begin
        state <= RELEASE_RESET;
        countdown <= 8'(LOAD_RESET);
        attempt <= '0;
        stop <= 1'b1;
        divider_reset <= 1'b1;
        out_hold <= 1'b1;
        ready <= 1'b0;
      end else if (step_due) begin
        case (state)
          RELEASE_RESET: begin
            divider_reset <= 1'b0;
            countdown <= 8'(LOAD_STOP);
            state <= RELEASE_STOP;
          end
          RELEASE_STOP: begin
            stop <= 1'b0;
            countdown <= 8'(LOAD_OUT);
            state <= RELEASE_OUT;
          end
          RELEASE_OUT: begin
            out_hold <= 1'b0;
            countdown <= 8'(LOAD_CHECK);
            state <= CHECK;
          end
          CHECK: begin
            if (parity_good_sync) begin
              state <= RUNNING;
              ready <= 1'b1;
            end else begin
              // The next attempt releases one clk_dp cycle off the even grid,
              // which moves the first divided edge by an odd number of
              // edge-clock periods and so flips a parity that comes out
              // wrong every time.
              stop <= 1'b1;
              divider_reset <= 1'b1;
              out_hold <= 1'b1;
              restart <= 1'b1;
              attempt <= attempt + 4'd1;
              countdown <= attempt[0] ? 8'(LOAD_RETRY - 1) : 8'(LOAD_RETRY + 1);
              if (attempt == 4'(MAX_ATTEMPTS - 1)) state <= WAIT_SYNC;
              else state <= RELEASE_RESET;
            end
          end
          RUNNING: begin
            if (parity_fault_sync) begin
              state <= WAIT_SYNC;
              stop <= 1'b1;
              divider_reset <= 1'b1;
              out_hold <= 1'b1;
              ready <= 1'b0;
              restart <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // The STOP pin register is the only load of the request, so the flow can
  // place it next to its ECLKSYNCB. The right bank's ECLKSYNCB sits at the
  // bridge on the left edge, far from the rest of the right side.
  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) stop_pin <= 1'b1;
    else stop_pin <= stop;
  end

  assign gear_reset = divider_reset;

  // clocking primitives
  logic eclk_feed;

  if (BRIDGE) begin : g_bridge
    // The right bank is reached from the lower-left PLL only through the
    // edge-clock bridge. Its second input is left open because nextpnr cannot
    // route a constant onto it.
    /* verilator lint_off PINCONNECTEMPTY */
    ECLKBRIDGECS bridge (
      .CLK0(eclk_pll),
      .CLK1(),
      .SEL(1'b0),
      .ECSOUT(eclk_feed)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end else begin : g_direct
    assign eclk_feed = eclk_pll;
  end

  ECLKSYNCB eclk_sync (
    .ECLKI(eclk_feed),
    .STOP(stop_pin),
    .ECLKO(eclk)
  );

  CLKDIVF #(
    .DIV("2.0")
  ) divider (
    .CLKI(eclk),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(clk_out)
  );

  // clk_out reset
  logic [1:0] out_reset_pipe;

  always_ff @(posedge clk_out or posedge out_hold) begin
    if (out_hold) out_reset_pipe <= 2'b11;
    else out_reset_pipe <= {out_reset_pipe[0], 1'b0};
  end

  assign rst_out = out_reset_pipe[1];

  // Parity probe. It is launched on the falling edge of clk_dp, halfway
  // between two edge-clock edges, so clk_out samples it 1.81 ns from any
  // change whatever the start-up did.
  logic parity_probe;

  always_ff @(negedge clk_dp or posedge rst_dp) begin
    if (rst_dp) parity_probe <= 1'b0;
    else parity_probe <= !group_phase[0];
  end

  // parity check on clk_out
  logic [1:0] probe_sample;
  logic [2:0] history;
  logic [2:0] fill;
  logic [4:0] good_run;
  logic parity_good;
  logic parity_fault;
  logic ones_is_one;

  // With clk_out rising on odd counts the probe shows one 1 in every three
  // clk_out samples, and with clk_out rising on even counts two.
  assign ones_is_one = (history == 3'b001) || (history == 3'b010) || (history == 3'b100);

  always_ff @(posedge clk_out or posedge rst_out) begin
    if (rst_out) begin
      probe_sample <= '0;
      history <= '0;
      fill <= '0;
      good_run <= '0;
      parity_good <= 1'b0;
      parity_fault <= 1'b0;
    end else begin
      probe_sample <= {probe_sample[0], parity_probe};
      history <= {history[1:0], probe_sample[1]};
      if (fill != 3'd5) fill <= fill + 3'd1;

      if (fill == 3'd5) begin
        if (!ones_is_one) good_run <= '0;
        else if (good_run != 5'd31) good_run <= good_run + 5'd1;
        if (good_run == 5'd31 && ones_is_one) parity_good <= 1'b1;
        if (parity_good && !ones_is_one) begin
          parity_good <= 1'b0;
          parity_fault <= 1'b1;
        end
      end
    end
  end

  // results back to clk_dp
  logic [1:0] good_pipe;
  logic [1:0] fault_pipe;

  always_ff @(posedge clk_dp or posedge rst_dp) begin
    if (rst_dp) begin
      good_pipe <= '0;
      fault_pipe <= '0;
    end else begin
      good_pipe <= {good_pipe[0], parity_good};
      fault_pipe <= {fault_pipe[0], parity_fault};
    end
  end

  assign parity_good_sync = good_pipe[1];
  assign parity_fault_sync = fault_pipe[1];

endmodule
