// Per-symbol rotation factor (fc, fs) from phase word, sine table and gain
//
// One shift-and-add engine serves the three streams in turn. It forms the
// phase word f * n + phase_offset * 2^16 in 15 steps, looks up sine and
// cosine in the quarter-wave table and then multiplies each by the output
// gain in 16 steps. A symbol is queued about 700 samples before it plays and
// the whole job takes about 50 cycles, so no multiplier block is needed.
module playout_factor
  import dursey_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [2:0]       request,
  input  logic [2:0][31:0] increment,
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
    LOOK_SIN,
    LOOK_COS,
    TAKE_SIN,
    TAKE_COS,
    GAIN_COS,
    GAIN_SIN
  } state_t;

  state_t       state;
  logic [1:0]   stream;
  logic [4:0]   step;
  logic [31:0]  step_increment;
  logic [14:0]  multiplier_n;
  logic [15:0]  multiplier_gain;
  logic         enable;
  logic [32:0]  accumulator;
  logic [11:0]  phase;
  logic [17:0]  sine;
  logic [17:0]  cosine;

  // stream choice
  logic [1:0] pick;

  assign pick = request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;

  // shared adder
  logic [33:0] addend;
  logic [33:0] sum;

  logic        next_n_bit;
  logic        next_gain_bit;

  assign next_n_bit = multiplier_n[14];
  assign next_gain_bit = multiplier_gain[15];

  always_comb
    case (state)
      THETA: addend = next_n_bit ? {2'b00, step_increment} : 34'd0;
      GAIN_COS: addend = next_gain_bit ? 34'(signed'(cosine)) : 34'd0;
      GAIN_SIN: addend = next_gain_bit ? 34'(signed'(sine)) : 34'd0;
      default: addend = '0;
    endcase

  assign sum = {accumulator, 1'b0} + addend;

  // quarter-wave lookup
  logic [11:0] look_phase;
  logic [10:0] look_angle;
  logic [9:0]  look_mirror;
  logic [9:0]  rom_addr;
  logic [17:0] rom_data;
  logic [17:0] rom_word;
  logic        look_top;
  logic        look_negative;
  logic        take_top;
  logic        take_negative;
  logic [17:0] magnitude;
  logic [17:0] table_value;

  assign look_phase = state == LOOK_SIN ? phase : phase + 12'd1024;
  assign look_angle = look_phase[10:0];
  assign look_mirror = 10'd0 - look_angle[9:0];
  assign rom_addr = look_angle[10] ? look_mirror[9:0] : look_angle[9:0];

  sine_table u_sine (
    .clk  (clk),
    .addr (rom_addr),
    .data (rom_data)
  );

  // The table holds round(131072 sin) unclamped. Only the positive side is
  // clamped to 131071, so S(3072) stays at -131072 as the spec's table has it.
  // The block RAM output is registered before the sign and clamp, because
  // its clock-to-output delay alone is half the cycle.
  always_ff @(posedge clk) begin
    look_top <= look_angle == 11'd1024;
    look_negative <= look_phase[11];
    take_top <= look_top;
    take_negative <= look_negative;
    rom_word <= rom_data;
  end

  assign magnitude = take_top ? 18'd131072 : rom_word;
  assign table_value = take_negative ? -magnitude
                     : magnitude > 18'd131071 ? 18'd131071 : magnitude;

  // sequencing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      stream <= 2'd0;
      step <= 5'd0;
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
          if (step == 5'd0)
            state <= LOOK_SIN;
          else
            step <= step - 5'd1;
        LOOK_SIN:
          state <= LOOK_COS;
        LOOK_COS:
          state <= TAKE_SIN;
        TAKE_SIN:
          state <= TAKE_COS;
        TAKE_COS: begin
          step <= 5'd15;
          state <= GAIN_COS;
        end
        GAIN_COS:
          if (step == 5'd0) begin
            step <= 5'd15;
            state <= GAIN_SIN;
          end else begin
            step <= step - 5'd1;
          end
        default:
          if (step == 5'd0) begin
            done[stream] <= 1'b1;
            state <= IDLE;
          end else begin
            step <= step - 5'd1;
          end
      endcase
    end

  // operands and results
  logic [16:0] rounded;
  logic [14:0] start_sample;
  logic [7:0]  start_cp;
  logic [15:0] body_sum;

  assign rounded = sum[33:17] + 17'(sum[16]);

  // first body sample of the stream, modulo one subframe
  assign body_sum = 16'(start_sample) + 16'(start_cp);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step_increment <= increment[pick];
        start_sample <= symbol_start[pick];
        start_cp <= cp_len[pick];
        multiplier_gain <= gain[pick];
        enable <= phase_enable[pick];
        accumulator <= {16'd0, phase_offset[pick], 1'b0};
      end
      PREPARE:
        multiplier_n <= body_sum >= 16'(SUBFRAME_SAMPLES) ? 15'(body_sum - 16'(SUBFRAME_SAMPLES))
                                                          : body_sum[14:0];
      THETA: begin
        accumulator <= sum[32:0];
        multiplier_n <= {multiplier_n[13:0], 1'b0};
        if (step == 5'd0)
          phase <= enable ? sum[31:20] + 12'(sum[19]) : 12'd0;
      end
      TAKE_SIN:
        sine <= table_value;
      TAKE_COS: begin
        cosine <= table_value;
        accumulator <= '0;
      end
      GAIN_COS: begin
        accumulator <= sum[32:0];
        multiplier_gain <= {multiplier_gain[14:0], 1'b0};
        if (step == 5'd0) begin
          factor_cos <= rounded;
          accumulator <= '0;
          multiplier_gain <= gain[stream];
        end
      end
      GAIN_SIN: begin
        accumulator <= sum[32:0];
        multiplier_gain <= {multiplier_gain[14:0], 1'b0};
        if (step == 5'd0)
          factor_sin <= rounded;
      end
      default: ;
    endcase
  end

endmodule
