// Prefix, phase and window playout stage
//
// Each stream walks its symbols in real time, one sample per sample_ce: the
// last cp_len words of the body, then the whole body. The three stream
// buffers are read together on sample_ce and their words go one after
// another through a shared rotator and window blender, so the datapath
// serves every stream once in three cycles. The rotation factor of a symbol
// is worked out by playout_factor while the symbol waits in its stream's
// next-symbol registers, about 700 samples before it plays. Every address
// and count that depends on the symbol's size is formed from those
// registers, so the walk only loads registers when a symbol begins.
module playout
  import dursey_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   sample_ce,
  input  logic                   launch,
  input  logic                   running,
  input  logic                   launch_offset,
  input  logic                   frame_boundary,
  input  logic [2:0]             stream_enable,
  input  logic [2:0][31:0]       phase_increment,
  input  logic [2:0][31:0]       phase_increment_next,
  input  logic                   increment_switch,
  input  logic                   factor_restart,

  input  logic [2:0]             entry_valid,
  input  playout_params_t [2:0]  entry_params,
  input  logic [2:0][14:0]       entry_start,
  output logic [2:0]             entry_pop,

  input  logic [2:0]             written,
  output logic                   rd_en,
  output logic [2:0][11:0]       rd_addr,
  input  logic [2:0][35:0]       rd_data,

  output logic [2:0]             playing,
  output logic [2:0]             playout_ready,
  input  logic [2:0]             parked_idle,
  output logic [2:0]             start_held,
  output logic                   frame_ahead,

  output logic [2:0][11:0]       sample_i,
  output logic [2:0][11:0]       sample_q,

  output logic [2:0]             frame_error,
  output logic [2:0]             underrun
);

  localparam logic [14:0] LAST_POSITION = 15'(SUBFRAME_SAMPLES - 1);
  localparam logic [3:0] LAST_SUBFRAME = 4'(FRAME_SAMPLES / SUBFRAME_SAMPLES - 1);

  localparam logic [1:0] PLAY_NONE = 2'd0;
  localparam logic [1:0] PLAY_PREFIX = 2'd1;
  localparam logic [1:0] PLAY_BODY = 2'd2;

  // sample tick and lanes
  logic       tick;
  logic       ce_d1;
  logic       ce_d2;
  logic [1:0] lane;

  assign tick = sample_ce & (running | launch);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ce_d1 <= 1'b0;
      ce_d2 <= 1'b0;
    end else begin
      ce_d1 <= sample_ce;
      ce_d2 <= ce_d1;
    end

  // The buffer words reach playout two cycles after sample_ce, so the
  // streams enter the datapath in the second, third and fourth cycle after
  // it. Stream 2 is served after the next tick and takes its control from
  // a copy held one cycle longer.
  assign lane = ce_d2 ? 2'd0 : ce_d1 ? 2'd2 : 2'd1;

  // sample position from launch, modulo one subframe, and the one after it
  logic [14:0] position;
  logic [14:0] position_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position <= 15'd0;
      position_next <= 15'd1;
    end else if (tick) begin
      position <= position_next;
      position_next <= position_next == LAST_POSITION ? 15'd0 : position_next + 15'd1;
    end

  // frame start of the scheduler's forecast walker
  // The walker steps two cycles after each tick and runs WALK_LEAD samples
  // ahead, so frame_ahead is set on the tick of the sample WALK_LEAD before
  // a frame start. WALK_LEAD must follow the scheduler's LEAD.
  localparam int WALK_LEAD = (IFFT_LATENCY + 2) / 3;
  localparam logic [14:0] AHEAD_POSITION = 15'(SUBFRAME_SAMPLES - WALK_LEAD);

  logic [3:0] subframe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      subframe <= 4'd0;
      frame_ahead <= 1'b0;
    end else if (tick) begin
      if (position == LAST_POSITION)
        subframe <= subframe == LAST_SUBFRAME ? 4'd0 : subframe + 4'd1;
      frame_ahead <= position == AHEAD_POSITION && subframe == LAST_SUBFRAME;
    end

  // rotation factor engine
  logic [2:0]       factor_request;
  logic [2:0][14:0] factor_start;
  logic [2:0][7:0]  factor_cp;
  logic [2:0][15:0] factor_phase_offset;
  logic [2:0]       factor_phase_enable;
  logic [2:0][15:0] factor_gain;
  logic [2:0]       factor_done;
  logic [16:0]      factor_cos;
  logic [16:0]      factor_sin;

  playout_factor u_factor (
    .clk          (clk),
    .rst          (rst),
    .restart      (factor_restart),
    .request      (factor_request),
    .increment    (phase_increment),
    .increment_next (phase_increment_next),
    .increment_switch (increment_switch),
    .symbol_start (factor_start),
    .cp_len       (factor_cp),
    .phase_offset (factor_phase_offset),
    .phase_enable (factor_phase_enable),
    .gain         (factor_gain),
    .done         (factor_done),
    .factor_cos   (factor_cos),
    .factor_sin   (factor_sin)
  );

  // per-sample control for the datapath, taken on every tick
  logic [2:0]        info_zero;
  logic [2:0]        info_blend;
  logic [2:0]        info_suffix;
  logic [2:0]        info_save;
  logic [2:0][7:0]   info_window;
  logic [2:0][6:0]   info_index;
  logic [2:0]        info_slot;

  // rotation factors, two slots per stream
  // Each popped entry takes the other slot of its stream, and its factor is
  // written there, so the slot of the symbol that plays is left alone
  // until the symbol after next is popped.
  logic [33:0] factor_memory [0:7];
  logic [2:0]  entry_slot;
  logic [1:0]  done_stream;

  assign done_stream = factor_done[1] ? 2'd1 : factor_done[2] ? 2'd2 : 2'd0;

  always_ff @(posedge clk)
    if (|factor_done)
      factor_memory[{done_stream, entry_slot[done_stream]}] <= {factor_cos, factor_sin};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      entry_slot <= 3'b000;
    else
      entry_slot <= entry_slot ^ entry_pop;

  assign rd_en = sample_ce;

  for (genvar t = 0; t < 3; t++) begin : g_stream
    // next symbol
    logic        next_valid;
    logic        next_ready;
    logic [1:0]  next_size;
    logic [7:0]  next_cp;
    logic [7:0]  next_window;
    logic        next_frame_end;
    logic [14:0] next_start;
    logic [15:0] next_gain;
    logic        next_phase_enable;
    logic [15:0] next_phase_offset;

    // Until launch the next-symbol registers keep the symbol that has begun,
    // so a restart can run its job again into the slot it plays from.
    logic redo;

    assign entry_pop[t] = entry_valid[t] & ~next_valid & (running | ~playing[t]);

    assign factor_request[t] = (next_valid | redo) & ~next_ready;
    assign factor_start[t] = next_start;
    assign factor_cp[t] = next_cp;
    assign factor_phase_offset[t] = next_phase_offset;
    assign factor_phase_enable[t] = next_phase_enable;
    assign factor_gain[t] = next_gain;

    // current symbol and walk state
    logic [1:0]  mode;
    logic [10:0] offset;
    logic        phase_last;
    logic [7:0]  prefix_stop;
    logic [10:0] body_stop;
    logic [11:0] addr;
    logic [11:0] body_base;
    logic [11:0] write_base;
    logic        first;
    logic [7:0]  cur_window;
    logic        cur_frame_end;
    logic        cur_slot;
    logic        skip;
    logic        use_suffix;
    logic        prev_played;
    logic        prev_frame_end;
    logic [5:0]  pending;
    logic        symbol_ready;
    logic        at_end;
    logic        begin_symbol;
    logic        resting;

    assign symbol_ready = ~pending[5] & |pending[4:0];
    assign at_end = mode == PLAY_NONE || (mode == PLAY_BODY && phase_last);

    // buffer addresses of the next symbol
    // They follow next_* and write_base by two cycles. A symbol begins
    // later than that, because its rotation factor alone takes 53 cycles.
    logic [11:0] next_write_end;
    logic [11:0] next_prefix_addr;

    always_ff @(posedge clk) begin
      next_write_end <= write_base + 12'(size_points(next_size));
      next_prefix_addr <= next_write_end - 12'(next_cp);
    end

    // A symbol starts on the tick that ends the previous one, or while idle,
    // when its walker stamp says so. Before launch this sets up the first
    // symbol of every stream at position 0. The stamp compares are
    // registered a cycle early, as position moves only on ticks. The idle
    // start waits for the cycle before sample_ce so that its compare has
    // seen the position of the last tick.
    logic match_tick;
    logic match_idle;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        match_tick <= 1'b0;
        match_idle <= 1'b0;
      end else begin
        match_tick <= next_valid && next_start == position_next;
        match_idle <= next_valid && next_ready && next_start == position;
      end

    assign begin_symbol = next_valid && (tick ? at_end && match_tick
                                              : (ce_d2 || !running) && mode == PLAY_NONE && match_idle);

    assign playing[t] = mode != PLAY_NONE;
    assign playout_ready[t] = resting | playing[t];
    assign start_held[t] = resting & ~next_valid & ~entry_valid[t];
    assign rd_addr[t] = addr;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        next_valid <= 1'b0;
        next_ready <= 1'b0;
        redo <= 1'b0;
      end else begin
        if (entry_pop[t]) begin
          next_valid <= 1'b1;
          next_ready <= 1'b0;
        end else if (begin_symbol) begin
          next_valid <= 1'b0;
        end
        if (factor_done[t]) begin
          next_ready <= 1'b1;
          redo <= 1'b0;
        end
        // The idle start compare is a cycle old, so a symbol can still begin
        // just after a restart, and its job is then run again.
        if (factor_restart) begin
          next_ready <= 1'b0;
          redo <= begin_symbol || (!next_valid && mode != PLAY_NONE);
        end else if (begin_symbol && !next_ready && !running) begin
          redo <= 1'b1;
        end
      end

    always_ff @(posedge clk) begin
      if (entry_pop[t]) begin
        next_size <= entry_params[t].size;
        next_cp <= entry_params[t].cp_len;
        next_window <= entry_params[t].window_len;
        next_frame_end <= entry_params[t].frame_end;
        next_start <= entry_start[t];
        next_gain <= entry_params[t].output_gain;
        next_phase_enable <= entry_params[t].phase_enable;
        next_phase_offset <= entry_params[t].phase_offset;
      end
    end

    // walk
    // phase_last marks the last sample of the prefix or the body. It is set
    // one step ahead from the stop counts, so no size decode sits between
    // the offset and the address.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        mode <= PLAY_NONE;
        offset <= 11'd0;
        phase_last <= 1'b0;
        prefix_stop <= 8'd0;
        body_stop <= 11'd0;
        addr <= 12'd0;
        body_base <= 12'd0;
        write_base <= 12'd0;
        first <= 1'b0;
      end else if (begin_symbol) begin
        mode <= PLAY_PREFIX;
        offset <= 11'd0;
        phase_last <= next_cp == 8'd1;
        prefix_stop <= next_cp - 8'd2;
        body_stop <= 11'(size_points(next_size) - 2);
        addr <= next_prefix_addr;
        body_base <= write_base;
        write_base <= next_write_end;
        first <= 1'b1;
      end else if (tick) begin
        first <= 1'b0;
        case (mode)
          PLAY_PREFIX:
            if (phase_last) begin
              mode <= PLAY_BODY;
              offset <= 11'd0;
              phase_last <= 1'b0;
              addr <= body_base;
            end else begin
              offset <= offset + 11'd1;
              phase_last <= offset[7:0] == prefix_stop;
              addr <= addr + 12'd1;
            end
          PLAY_BODY:
            if (phase_last) begin
              mode <= PLAY_NONE;
            end else begin
              offset <= offset + 11'd1;
              phase_last <= offset == body_stop;
              addr <= addr + 12'd1;
            end
          default: ;
        endcase
      end

    always_ff @(posedge clk)
      if (begin_symbol) begin
        cur_window <= next_window;
        cur_frame_end <= next_frame_end;
        cur_slot <= entry_slot[t];
      end

    // A stream rests from when its walk is parked and nothing of it is left
    // until its next symbol begins, and it is not judged while it rests.
    always_ff @(posedge clk or posedge rst)
      if (rst)
        resting <= 1'b0;
      else if (begin_symbol)
        resting <= 1'b0;
      else if (parked_idle[t] && !entry_valid[t] && !next_valid && mode == PLAY_NONE)
        resting <= 1'b1;

    // written symbols, and one-cycle underrun and frame-length events
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pending <= 6'd0;
        skip <= 1'b0;
        use_suffix <= 1'b0;
        prev_played <= 1'b0;
        prev_frame_end <= 1'b1;
        underrun[t] <= 1'b0;
        frame_error[t] <= 1'b0;
      end else begin
        pending <= pending + 6'(written[t]) - 6'(tick & first);
        underrun[t] <= 1'b0;
        frame_error[t] <= 1'b0;
        if (tick) begin
          if (first) begin
            skip <= ~symbol_ready;
            use_suffix <= prev_played;
            prev_played <= symbol_ready;
            if (!symbol_ready)
              underrun[t] <= 1'b1;
          end
          // A resting stream counts as at a frame end, so that it can start
          // again on a frame boundary.
          if (mode == PLAY_NONE) begin
            prev_played <= 1'b0;
            prev_frame_end <= resting;
            if (!resting)
              underrun[t] <= 1'b1;
          end
          if (mode == PLAY_BODY && phase_last)
            prev_frame_end <= cur_frame_end;
          if (frame_boundary && !resting && !(first && prev_frame_end))
            frame_error[t] <= 1'b1;
          // a stream listed again that misses its first frame boundary
          if (frame_boundary && resting && !parked_idle[t])
            underrun[t] <= 1'b1;
          // Phases count from launch, so a launch off a subframe start
          // puts every symbol of the stream on the wrong phase.
          if (launch && launch_offset && !resting)
            frame_error[t] <= 1'b1;
        end
      end

    // control for the datapath
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        info_zero[t] <= 1'b1;
        info_blend[t] <= 1'b0;
        info_suffix[t] <= 1'b0;
        info_save[t] <= 1'b0;
      end else if (tick) begin
        info_zero[t] <= ~stream_enable[t] | mode == PLAY_NONE | (first ? ~symbol_ready : skip);
        info_blend[t] <= mode == PLAY_PREFIX && offset < 11'(cur_window);
        info_suffix[t] <= first ? prev_played : use_suffix;
        info_save[t] <= mode == PLAY_BODY && offset < 11'(SUFFIX_SAMPLES);
      end

    always_ff @(posedge clk)
      if (tick) begin
        info_window[t] <= cur_window | offset[7:0];
        info_index[t] <= offset[6:0];
        info_slot[t] <= cur_slot;
      end
  end

  // control of stream 2, one cycle late
  logic       late_zero;
  logic       late_blend;
  logic       late_suffix;
  logic       late_save;
  logic [7:0] late_window;
  logic [6:0] late_index;
  logic       late_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_zero <= 1'b1;
      late_blend <= 1'b0;
      late_suffix <= 1'b0;
      late_save <= 1'b0;
    end else begin
      late_zero <= info_zero[2];
      late_blend <= info_blend[2];
      late_suffix <= info_suffix[2];
      late_save <= info_save[2];
    end

  always_ff @(posedge clk) begin
    late_window <= info_window[2];
    late_index <= info_index[2];
    late_slot <= info_slot[2];
  end

  logic [2:0]      serve_zero;
  logic [2:0]      serve_blend;
  logic [2:0]      serve_suffix;
  logic [2:0]      serve_save;
  logic [2:0][7:0] serve_window;
  logic [2:0][6:0] serve_index;
  logic [2:0]      serve_slot;

  assign serve_zero = {late_zero, info_zero[1:0]};
  assign serve_blend = {late_blend, info_blend[1:0]};
  assign serve_suffix = {late_suffix, info_suffix[1:0]};
  assign serve_save = {late_save, info_save[1:0]};
  assign serve_window = {late_window, info_window[1:0]};
  assign serve_index = {late_index, info_index[1:0]};
  assign serve_slot = {late_slot, info_slot[1:0]};

  // stage 1, lane select
  logic               s1_zero;
  logic               s1_blend;
  logic               s1_suffix;
  logic               s1_save;
  logic [1:0]         s1_lane;
  logic [7:0]         s1_window;
  logic [6:0]         s1_index;
  logic signed [16:0] s1_cos;
  logic signed [16:0] s1_sin;

  // Every product has its own copy of its buffer word, so that each register
  // can be placed beside its own multiplier. The keep stops Yosys from
  // merging the copies again.
  (* keep *) logic signed [17:0] s1_x_cos_word;
  (* keep *) logic signed [17:0] s1_y_sin_word;
  (* keep *) logic signed [17:0] s1_y_cos_word;
  (* keep *) logic signed [17:0] s1_x_sin_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_zero <= 1'b1;
      s1_blend <= 1'b0;
      s1_suffix <= 1'b0;
      s1_save <= 1'b0;
      s1_lane <= 2'd0;
    end else begin
      s1_zero <= serve_zero[lane];
      s1_blend <= serve_blend[lane];
      s1_suffix <= serve_suffix[lane];
      // The suffix is saved under the enable mask too, so that a stream
      // switched on blends its first symbol with the true suffix. A suffix
      // saved from a symbol played as zeros is never used.
      s1_save <= serve_save[lane];
      s1_lane <= lane;
    end

  logic [35:0] lane_word;

  assign lane_word = rd_data[lane];

  always_ff @(posedge clk) begin
    s1_window <= serve_window[lane];
    s1_index <= serve_index[lane];
    {s1_cos, s1_sin} <= factor_memory[{lane, serve_slot[lane]}];
  end

  (* keep *) always_ff @(posedge clk) begin
    s1_x_cos_word <= lane_word[35:18];
    s1_x_sin_word <= lane_word[35:18];
    s1_y_sin_word <= lane_word[17:0];
    s1_y_cos_word <= lane_word[17:0];
  end

  // stage 2, rotation products
  logic               s2_zero;
  logic               s2_blend;
  logic               s2_suffix;
  logic               s2_save;
  logic [1:0]         s2_lane;
  logic [7:0]         s2_window;
  logic [6:0]         s2_index;
  logic signed [34:0] s2_x_cos;
  logic signed [34:0] s2_y_sin;
  logic signed [34:0] s2_y_cos;
  logic signed [34:0] s2_x_sin;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_zero <= 1'b1;
      s2_blend <= 1'b0;
      s2_suffix <= 1'b0;
      s2_save <= 1'b0;
      s2_lane <= 2'd0;
    end else begin
      s2_zero <= s1_zero;
      s2_blend <= s1_blend;
      s2_suffix <= s1_suffix;
      s2_save <= s1_save;
      s2_lane <= s1_lane;
    end

  always_ff @(posedge clk) begin
    s2_window <= s1_window;
    s2_index <= s1_index;
    s2_x_cos <= s1_x_cos_word * s1_cos;
    s2_y_sin <= s1_y_sin_word * s1_sin;
    s2_y_cos <= s1_y_cos_word * s1_cos;
    s2_x_sin <= s1_x_sin_word * s1_sin;
  end

  // stage 3, rotation sums
  logic               s3_zero;
  logic               s3_blend;
  logic               s3_suffix;
  logic               s3_save;
  logic [1:0]         s3_lane;
  logic [7:0]         s3_window;
  logic [6:0]         s3_index;
  logic signed [35:0] s3_sum_i;
  logic signed [35:0] s3_sum_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s3_zero <= 1'b1;
      s3_blend <= 1'b0;
      s3_suffix <= 1'b0;
      s3_save <= 1'b0;
      s3_lane <= 2'd0;
    end else begin
      s3_zero <= s2_zero;
      s3_blend <= s2_blend;
      s3_suffix <= s2_suffix;
      s3_save <= s2_save;
      s3_lane <= s2_lane;
    end

  always_ff @(posedge clk) begin
    s3_window <= s2_window;
    s3_index <= s2_index;
    s3_sum_i <= 36'(s2_x_cos) + 36'(s2_y_sin);
    s3_sum_q <= 36'(s2_y_cos) - 36'(s2_x_sin);
  end

  // suffix store and window table, read from stage 3
  // Reads and writes of one stream's suffix are a symbol apart, so a
  // same-cycle collision cannot happen. An unused suffix or weight is
  // cleared by the block RAM's output reset, so the block RAM output goes
  // straight into the stage 5 registers.
  (* no_rw_check *)
  logic [33:0] suffix_memory [0:511];
  logic [33:0] suffix_data;
  logic [15:0] window_data;

  always_ff @(posedge clk)
    if (!s3_suffix)
      suffix_data <= '0;
    else
      suffix_data <= suffix_memory[{s3_lane, s3_index}];

  window_table u_window (
    .clk   (clk),
    .clear (~s3_blend),
    .addr  (s3_window),
    .data  (window_data)
  );

  // stage 4, rounded and saturated rotation
  logic               s4_zero;
  logic               s4_blend;
  logic               s4_save;
  logic [1:0]         s4_lane;
  logic [6:0]         s4_index;
  logic signed [16:0] s4_r_i;
  logic signed [16:0] s4_r_q;

  function automatic logic signed [16:0] round_rotation(input logic signed [35:0] value);
    logic signed [24:0] rounded;
    rounded = 25'(value >>> 12) + 25'(value[11]);
    if (rounded > 25'sd65535)
      return 17'sd65535;
    if (rounded < -25'sd65536)
      return -17'sd65536;
    return 17'(rounded);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s4_zero <= 1'b1;
      s4_blend <= 1'b0;
      s4_save <= 1'b0;
      s4_lane <= 2'd0;
    end else begin
      s4_zero <= s3_zero;
      s4_blend <= s3_blend;
      s4_save <= s3_save;
      s4_lane <= s3_lane;
    end

  always_ff @(posedge clk) begin
    s4_index <= s3_index;
    s4_r_i <= round_rotation(s3_sum_i);
    s4_r_q <= round_rotation(s3_sum_q);
  end

  always_ff @(posedge clk)
    if (s4_save)
      suffix_memory[{s4_lane, s4_index}] <= {s4_r_i, s4_r_q};

  // stage 5, suffix and weight
  logic               s5_zero;
  logic [1:0]         s5_lane;
  logic signed [16:0] s5_r_i;
  logic signed [16:0] s5_r_q;
  logic signed [16:0] s5_s_i;
  logic signed [16:0] s5_s_q;
  logic        [15:0] s5_weight;
  logic               s5_blend;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s5_zero <= 1'b1;
      s5_lane <= 2'd0;
    end else begin
      s5_zero <= s4_zero;
      s5_lane <= s4_lane;
    end

  always_ff @(posedge clk) begin
    s5_r_i <= s4_r_i;
    s5_r_q <= s4_r_q;
    s5_s_i <= suffix_data[33:17];
    s5_s_q <= suffix_data[16:0];
    s5_weight <= window_data;
    s5_blend <= s4_blend;
  end

  // stage 6, difference
  logic               s6_zero;
  logic [1:0]         s6_lane;
  logic signed [16:0] s6_base_i;
  logic signed [16:0] s6_base_q;
  logic signed [17:0] s6_diff_i;
  logic signed [17:0] s6_diff_q;
  logic signed [16:0] s6_weight;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s6_zero <= 1'b1;
      s6_lane <= 2'd0;
    end else begin
      s6_zero <= s5_zero;
      s6_lane <= s5_lane;
    end

  always_ff @(posedge clk) begin
    s6_base_i <= s5_blend ? s5_s_i : s5_r_i;
    s6_base_q <= s5_blend ? s5_s_q : s5_r_q;
    s6_diff_i <= 18'(s5_r_i) - 18'(s5_s_i);
    s6_diff_q <= 18'(s5_r_q) - 18'(s5_s_q);
    s6_weight <= signed'({1'b0, s5_weight});
  end

  // stage 7, blend products
  logic               s7_zero;
  logic [1:0]         s7_lane;
  logic signed [16:0] s7_base_i;
  logic signed [16:0] s7_base_q;
  logic signed [34:0] s7_product_i;
  logic signed [34:0] s7_product_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s7_zero <= 1'b1;
      s7_lane <= 2'd0;
    end else begin
      s7_zero <= s6_zero;
      s7_lane <= s6_lane;
    end

  always_ff @(posedge clk) begin
    s7_base_i <= s6_base_i;
    s7_base_q <= s6_base_q;
    s7_product_i <= s6_diff_i * s6_weight;
    s7_product_q <= s6_diff_q * s6_weight;
  end

  // stage 8, blended sample
  logic               s8_zero;
  logic [1:0]         s8_lane;
  logic signed [18:0] s8_o_i;
  logic signed [18:0] s8_o_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s8_zero <= 1'b1;
      s8_lane <= 2'd0;
    end else begin
      s8_zero <= s7_zero;
      s8_lane <= s7_lane;
    end

  always_ff @(posedge clk) begin
    s8_o_i <= 19'(s7_base_i) + 19'(s7_product_i >>> 16) + 19'(s7_product_i[15]);
    s8_o_q <= 19'(s7_base_q) + 19'(s7_product_q >>> 16) + 19'(s7_product_q[15]);
  end

  // stage 9, output rounding per stream
  function automatic logic [11:0] round_output(input logic signed [18:0] value);
    logic signed [14:0] rounded;
    rounded = 15'(value >>> 5) + 15'(value[4]);
    if (rounded > 15'sd2047)
      return 12'h7ff;
    if (rounded < -15'sd2048)
      return 12'h800;
    return rounded[11:0];
  endfunction

  // Stream 2 leaves stage 8 in the sample_ce cycle itself, so its rounding
  // goes straight into the output register. That takes back the cycle of
  // the register behind the buffers.
  logic [1:0][11:0] result_i;
  logic [1:0][11:0] result_q;
  logic [11:0]      final_i;
  logic [11:0]      final_q;

  assign final_i = s8_zero ? 12'd0 : round_output(s8_o_i);
  assign final_q = s8_zero ? 12'd0 : round_output(s8_o_q);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_i <= '0;
      result_q <= '0;
    end else if (s8_lane != 2'd2) begin
      result_i[s8_lane[0]] <= final_i;
      result_q[s8_lane[0]] <= final_q;
    end

  // outputs, all three streams of one sample period together
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (sample_ce) begin
      sample_i <= {final_i, result_i};
      sample_q <= {final_q, result_q};
    end

endmodule
