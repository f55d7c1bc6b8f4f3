// Per-symbol rotation factor (fc, fs) from phase word, sine table and gain
//
// One shift-and-add engine serves the three streams in turn. It forms the
// phase word f * n + phase_offset * 2^16 in 15 steps, looks up sine and
// cosine in the quarter-wave table and then multiplies each by the output
// gain in 16 steps. The 34-bit adder is split at bit 20 with a registered
// carry, and the upper half runs each step one cycle after the lower half,
// so neither half carries through more than 21 bits in a cycle. A symbol is
// queued about 700 samples before it plays and a job takes 53 cycles.
//
// A committed set that is not yet in force reaches us as increment_next,
// and while increment_switch is high the next frame boundary is the next
// subframe start. A symbol whose stamp is below 16,384 then starts after
// that boundary and takes the new increment. Both increments are captured
// with the stream pick and the choice between them is made in the next
// cycle, because the stamp test behind the pick does not fit in one. A
// restart drops the job in progress, because its increment is no longer in
// force.
module playout_factor
  import dursey_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [2:0]       request,
  input  logic             restart,
  input  logic [2:0][31:0] increment,
  input  logic [2:0][31:0] increment_next,
  input  logic             increment_switch,
  input  logic [2:0][14:0] symbol_start,
  input  logic [2:0][7:0]  cp_len,
  input  logic [2:0][15:0] phase_offset,
  input  logic [2:0]       phase_enable,
  input  logic [2:0][15:0] gain,

  output logic [2:0]       done,
  output logic [16:0]      factor_cos,
  output logic [16:0]      factor_sin
);

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    THETA,
    PHASE,
    LOOK_DIRECT,
    LOOK_MIRROR,
    GAIN_DIRECT,
    GAIN_MIRROR,
    FINISH
  } state_t;

  state_t       state;
  logic [1:0]   stream;
  logic [4:0]   step;
  logic [31:0]  step_increment;
  logic [14:0]  multiplier_n;
  logic [15:0]  multiplier_gain;
  logic         enable;

  // stream choice
  logic [1:0] pick;

  assign pick = request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;

  // table values as the gain steps add them
  // A negative value is added as its one's complement with a carry into the
  // bit that the doubling leaves free at the bottom, so no negation sits
  // between the table word and the adder.
  logic [17:0] direct_word;
  logic [17:0] mirror_word;
  logic        direct_negative;
  logic        mirror_negative;
  logic        mirror_top;
  logic        gain_direct;
  logic        gain_negative;
  logic        gain_top;
  logic        gain_active;

  logic [17:0] gain_magnitude;
  logic [33:0] gain_value;

  assign gain_magnitude = gain_top ? 18'd131072 : gain_direct ? direct_word : mirror_word;

  // The table holds round(131072 sin) unclamped. Only the positive side is
  // clamped to 131071, so S(3072) stays at -131072 as the spec's table has it.
  always_comb
    if (gain_negative)
      gain_value = ~34'(gain_magnitude);
    else
      gain_value = 34'(gain_magnitude[17] ? 18'd131071 : gain_magnitude);

  // lower half of the adder
  logic [19:0] low;
  logic [19:0] low_addend;
  logic        low_carry_in;
  logic [20:0] low_sum;
  logic [13:0] high_addend;
  logic        adding;
  logic        theta_bit;
  logic        gain_bit;

  assign theta_bit = state == THETA && multiplier_n[14];
  assign gain_bit = gain_active && multiplier_gain[15];

  always_comb begin
    low_addend = '0;
    high_addend = '0;
    low_carry_in = 1'b0;
    if (theta_bit) begin
      low_addend = step_increment[19:0];
      high_addend = {2'b00, step_increment[31:20]};
    end else if (gain_bit) begin
      low_addend = gain_value[19:0];
      high_addend = gain_value[33:20];
      low_carry_in = gain_negative;
    end
  end

  assign adding = state == THETA || gain_active;
  assign low_sum = {1'b0, low[18:0], low_carry_in} + {1'b0, low_addend};

  // upper half, one step behind
  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_THETA = 2'd1;
  localparam logic [1:0] END_DIRECT = 2'd2;
  localparam logic [1:0] END_MIRROR = 2'd3;

  logic        high_step;
  logic [1:0]  high_end;
  logic [13:0] high_pending;
  logic        high_shift;
  logic        high_carry;
  logic [12:0] high;
  logic [13:0] high_sum;
  logic [2:0]  result_low;
  logic        last_step;

  assign last_step = step == 5'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      high_step <= 1'b0;
      high_end <= END_NONE;
    end else begin
      high_step <= adding;
      high_end <= !adding || !last_step ? END_NONE
                : state == THETA ? END_THETA
                : state == GAIN_DIRECT ? END_DIRECT : END_MIRROR;
    end

  always_ff @(posedge clk) begin
    high_pending <= high_addend;
    high_shift <= low[19];
    high_carry <= low_sum[20];
    if (adding && last_step)
      result_low <= low_sum[19:17];
  end

  assign high_sum = {high, high_shift} + high_pending + 14'(high_carry);

  // The upper half restarts from zero after the last step of every product.
  always_ff @(posedge clk)
    high <= high_step && high_end == END_NONE ? high_sum[12:0] : 13'd0;

  // sine table, addressed from registers
  // Of sine and cosine one is read at the phase's own quarter-wave index p
  // and the other at 1024 - p, so the direct read needs no arithmetic and
  // the mirrored index is formed while the direct one is read.
  logic [9:0]  rom_addr;
  logic [17:0] rom_data;
  logic [11:0] phase;
  logic [9:0]  mirror_index;

  assign mirror_index = 10'd0 - phase[9:0];

  sine_table u_sine (
    .clk  (clk),
    .addr (rom_addr),
    .data (rom_data)
  );

  // The block RAM output goes straight into a register, because its
  // clock-to-output delay alone is most of the cycle.
  always_ff @(posedge clk) begin
    if (high_end == END_THETA) begin
      phase <= high_sum[11:0];
      rom_addr <= high_sum[9:0];
    end else if (state == LOOK_DIRECT) begin
      rom_addr <= mirror_index;
    end
    if (state == LOOK_DIRECT) begin
      direct_negative <= phase[11] ^ phase[10];
      mirror_negative <= phase[11];
      mirror_top <= phase[9:0] == 10'd0;
    end
    if (state == LOOK_MIRROR)
      direct_word <= rom_data;
    if (state == GAIN_DIRECT && step == 5'd15)
      mirror_word <= rom_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gain_active <= 1'b0;
      gain_direct <= 1'b0;
      gain_negative <= 1'b0;
      gain_top <= 1'b0;
    end else if (restart) begin
      gain_active <= 1'b0;
    end else if (state == LOOK_MIRROR) begin
      gain_active <= 1'b1;
      gain_direct <= 1'b1;
      gain_negative <= direct_negative;
      gain_top <= 1'b0;
    end else if (state == GAIN_DIRECT && last_step) begin
      gain_direct <= 1'b0;
      gain_negative <= mirror_negative;
      gain_top <= mirror_top;
    end else if (state == GAIN_MIRROR && last_step) begin
      gain_active <= 1'b0;
    end

  // sequencing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      stream <= 2'd0;
      step <= 5'd0;
      done <= 3'b000;
    end else if (restart) begin
      state <= IDLE;
      done <= 3'b000;
    end else begin
      done <= 3'b000;
      case (state)
        IDLE:
          if (|request) begin
            stream <= pick;
            state <= PREPARE;
          end
        PREPARE: begin
          step <= 5'd14;
          state <= THETA;
        end
        THETA:
          if (last_step)
            state <= PHASE;
          else
            step <= step - 5'd1;
        PHASE:
          state <= LOOK_DIRECT;
        LOOK_DIRECT:
          state <= LOOK_MIRROR;
        LOOK_MIRROR: begin
          step <= 5'd15;
          state <= GAIN_DIRECT;
        end
        GAIN_DIRECT:
          if (last_step) begin
            step <= 5'd15;
            state <= GAIN_MIRROR;
          end else begin
            step <= step - 5'd1;
          end
        GAIN_MIRROR:
          if (last_step)
            state <= FINISH;
          else
            step <= step - 5'd1;
        default: begin
          done[stream] <= 1'b1;
          state <= IDLE;
        end
      endcase
    end

  // operands and lower half
  logic [2:0]  early_stamp;
  logic        take_next;
  logic [31:0] increment_after;
  logic [14:0] start_sample;
  logic [7:0]  start_cp;
  logic [15:0] body_sum;

  // first body sample of the stream, modulo one subframe
  assign body_sum = 16'(start_sample) + 16'(start_cp);

  assign early_stamp = {!symbol_start[2][14], !symbol_start[1][14], !symbol_start[0][14]};

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step_increment <= increment[pick];
        increment_after <= increment_next[pick];
        take_next <= increment_switch && early_stamp[pick];
        start_sample <= symbol_start[pick];
        start_cp <= cp_len[pick];
        multiplier_gain <= gain[pick];
        enable <= phase_enable[pick];
        low <= {3'd0, phase_offset[pick], 1'b0};
      end
      PREPARE: begin
        // Half a table step, 2^19 after the 15 doublings, rounds the phase
        // index. A disabled phase runs the steps with no product bits.
        if (enable) begin
          multiplier_n <= body_sum >= 16'(SUBFRAME_SAMPLES) ? 15'(body_sum - 16'(SUBFRAME_SAMPLES))
                                                            : body_sum[14:0];
          low <= low + 20'd16;
        end else begin
          multiplier_n <= '0;
          low <= '0;
        end
        if (take_next)
          step_increment <= increment_after;
      end
      THETA: begin
        low <= low_sum[19:0];
        multiplier_n <= {multiplier_n[13:0], 1'b0};
      end
      LOOK_MIRROR:
        // 2^16 after the 16 doublings rounds the product at bit 17
        low <= 20'd1;
      GAIN_DIRECT: begin
        low <= last_step ? 20'd1 : low_sum[19:0];
        multiplier_gain <= last_step ? gain[stream] : {multiplier_gain[14:0], 1'b0};
      end
      GAIN_MIRROR: begin
        low <= low_sum[19:0];
        multiplier_gain <= {multiplier_gain[14:0], 1'b0};
      end
      default: ;
    endcase
  end

  // results, sine or cosine first by the quarter of the phase
  always_ff @(posedge clk) begin
    if (high_end == END_DIRECT) begin
      if (phase[10])
        factor_cos <= {high_sum, result_low};
      else
        factor_sin <= {high_sum, result_low};
    end
    if (high_end == END_MIRROR) begin
      if (phase[10])
        factor_sin <= {high_sum, result_low};
      else
        factor_cos <= {high_sum, result_low};
    end
  end

endmodule
