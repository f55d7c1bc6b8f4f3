// Playout stage and its factor engine before and after retiming, in lockstep on random inputs
`timescale 1ns/1ps

module playout_lockstep_tb;
  import dursey_pkg::*;
  import retime_draw::*;

  localparam string UNIT = "playout";
  localparam string count_names [9] = '{"factor jobs", "take_next applied", "take_next changes increment",
                                         "symbols begun", "rotations with a nonzero factor",
                                         "nonzero output samples", "underruns", "launches", "resets"};
  longint unsigned counts [9];

  `include "lockstep.svh"

  logic                  rst = 1'b1;
  logic                  sample_ce = 1'b0;
  logic                  launch = 1'b0;
  logic                  running = 1'b0;
  logic                  launch_offset = 1'b0;
  logic                  frame_boundary = 1'b0;
  logic [2:0]            stream_enable = '1;
  logic [2:0][31:0]      phase_increment = '0;
  logic [2:0][31:0]      phase_increment_next = '0;
  logic                  increment_switch = 1'b0;
  logic                  factor_restart = 1'b0;
  logic [2:0]            entry_valid = '0;
  playout_params_t [2:0] entry_params = '0;
  logic [2:0][14:0]      entry_start = '0;
  logic [2:0]            written = '0;
  logic [2:0][35:0]      rd_data = '0;
  logic [2:0]            parked_idle = '0;

  logic [2:0]       earlier_entry_pop;
  logic             earlier_rd_en;
  logic [2:0][11:0] earlier_rd_addr;
  logic [2:0]       earlier_playing;
  logic [2:0]       earlier_playout_ready;
  logic [2:0]       earlier_start_held;
  logic             earlier_frame_ahead;
  logic [2:0][11:0] earlier_sample_i;
  logic [2:0][11:0] earlier_sample_q;
  logic [2:0]       earlier_frame_error;
  logic [2:0]       earlier_underrun;

  logic [2:0]       retimed_entry_pop;
  logic             retimed_rd_en;
  logic [2:0][11:0] retimed_rd_addr;
  logic [2:0]       retimed_playing;
  logic [2:0]       retimed_playout_ready;
  logic [2:0]       retimed_start_held;
  logic             retimed_frame_ahead;
  logic [2:0][11:0] retimed_sample_i;
  logic [2:0][11:0] retimed_sample_q;
  logic [2:0]       retimed_frame_error;
  logic [2:0]       retimed_underrun;

  earlier_playout earlier (
    .clk, .rst, .sample_ce, .launch, .running, .launch_offset, .frame_boundary, .stream_enable,
    .phase_increment, .phase_increment_next, .increment_switch, .factor_restart,
    .entry_valid, .entry_params, .entry_start, .entry_pop(earlier_entry_pop),
    .written, .rd_en(earlier_rd_en), .rd_addr(earlier_rd_addr), .rd_data,
    .playing(earlier_playing), .playout_ready(earlier_playout_ready), .parked_idle,
    .start_held(earlier_start_held), .frame_ahead(earlier_frame_ahead),
    .sample_i(earlier_sample_i), .sample_q(earlier_sample_q),
    .frame_error(earlier_frame_error), .underrun(earlier_underrun)
  );

  playout retimed (
    .clk, .rst, .sample_ce, .launch, .running, .launch_offset, .frame_boundary, .stream_enable,
    .phase_increment, .phase_increment_next, .increment_switch, .factor_restart,
    .entry_valid, .entry_params, .entry_start, .entry_pop(retimed_entry_pop),
    .written, .rd_en(retimed_rd_en), .rd_addr(retimed_rd_addr), .rd_data,
    .playing(retimed_playing), .playout_ready(retimed_playout_ready), .parked_idle,
    .start_held(retimed_start_held), .frame_ahead(retimed_frame_ahead),
    .sample_i(retimed_sample_i), .sample_q(retimed_sample_q),
    .frame_error(retimed_frame_error), .underrun(retimed_underrun)
  );

  logic [2:0] begin_now;

  for (genvar t = 0; t < 3; t++) begin : g_probe
    assign begin_now[t] = retimed.g_stream[t].begin_symbol;
  end

  // prefix lengths of the specification's tables, or any
  function automatic logic [7:0] draw_cp();
    case (draw.below(10))
      0: return 8'd36;
      1: return 8'd52;
      2: return 8'd72;
      3: return 8'd88;
      4: return 8'd128;
      5: return 8'd144;
      6: return 8'd160;
      7: return 8'(1 + draw.below(3));
      default: return 8'(draw.word());
    endcase
  endfunction

  function automatic playout_params_t draw_params();
    playout_params_t params;
    params = playout_params_t'($bits(playout_params_t)'({draw.word(), draw.word()}));
    params.size = draw.below(4) == 0 ? SIZE_512 : 2'(draw.below(4));
    params.cp_len = draw_cp();
    params.phase_enable = draw.chance(900_000);
    params.frame_end = draw.chance(100_000);
    return params;
  endfunction

  // Each stream's entries follow each other in the subframe, so that symbols
  // play back to back. Some start a few samples off or anywhere.
  logic [14:0] planned [3];

  function automatic logic [14:0] after(input logic [14:0] stamp, input int unsigned samples);
    return 15'((int'(stamp) + samples) % SUBFRAME_SAMPLES);
  endfunction

  // A stamp that the position has passed would wait a whole subframe, so it
  // is moved to about where the scheduler's walker would put it.
  function automatic logic [14:0] draw_start(input int t);
    int unsigned lead;
    lead = (int'(planned[t]) + SUBFRAME_SAMPLES - int'(retimed.position)) % SUBFRAME_SAMPLES;
    if (lead > SUBFRAME_SAMPLES / 2)
      planned[t] = after(retimed.position, 600 + draw.below(200));
    case (draw.below(20))
      0: return 15'(draw.word());
      1, 2: return after(planned[t], draw.below(4));
      default: return planned[t];
    endcase
  endfunction

  typedef struct {
    longint unsigned due;
    int stream;
  } pending_t;

  pending_t pending [$];
  int unsigned ce_phase = 0;
  int unsigned ce_mode = 2;

  always @(posedge clk) begin
    same("entry_pop", earlier_entry_pop, retimed_entry_pop);
    same("rd_en", earlier_rd_en, retimed_rd_en);
    same("rd_addr", earlier_rd_addr, retimed_rd_addr);
    same("playing", earlier_playing, retimed_playing);
    same("playout_ready", earlier_playout_ready, retimed_playout_ready);
    same("start_held", earlier_start_held, retimed_start_held);
    same("frame_ahead", earlier_frame_ahead, retimed_frame_ahead);
    same("sample_i", earlier_sample_i, retimed_sample_i);
    same("sample_q", earlier_sample_q, retimed_sample_q);
    same("frame_error", earlier_frame_error, retimed_frame_error);
    same("underrun", earlier_underrun, retimed_underrun);

    if (!rst) begin
      counts[0] += longint'(retimed.factor_done != 3'b000);
      if (retimed.u_factor.state == 4'd1 && !factor_restart && retimed.u_factor.enable
          && retimed.u_factor.take_next) begin
        counts[1]++;
        counts[2] += longint'(retimed.u_factor.increment_after != retimed.u_factor.step_increment);
      end
      for (int t = 0; t < 3; t++) begin
        counts[3] += longint'(begin_now[t]);
        counts[5] += longint'(sample_ce && retimed_sample_i[t] != '0);
        counts[6] += longint'(retimed_underrun[t]);
      end
      counts[4] += longint'(!retimed.s1_zero && retimed.s1_cos != '0 && retimed.s1_sin != '0);
      counts[7] += longint'(launch);
    end
    finish_cycle();

    // inputs for the next cycle
    begin
      bit reset_next;
      reset_next = next_reset(10);
      counts[8] += longint'(reset_next && !rst);
      rst <= reset_next;
      if (reset_next) begin
        pending.delete();
        for (int t = 0; t < 3; t++)
          planned[t] = '0;
      end
      if (reset_next && !rst) begin
        ce_mode = draw.below(6);
        if (draw.chance(900_000))
          entry_valid <= '0;
      end
      if (reset_next)
        running <= 1'b0;
      else if (launch && !rst)
        running <= 1'b1;
      else if (draw.chance(2))
        running <= 1'b0;
    end

    begin
      bit ce_next;
      ce_phase = draw.chance(20) ? draw.below(3) : (ce_phase + 1) % 3;
      ce_next = ce_mode == 0 ? 1'b1 : ce_mode == 1 ? draw.chance(500_000) : ce_phase == 0;
      sample_ce <= ce_next;
      launch <= !running && !launch && (ce_next || draw.chance(1_000)) && draw.chance(3_000);
      launch_offset <= draw.chance(200_000);
      frame_boundary <= ce_next && draw.chance(1_000);
    end

    factor_restart <= draw.chance(500);
    if (draw.chance(1_000))
      increment_switch <= !increment_switch;
    rd_data <= {draw.word(), draw.word(), draw.word(), draw.word()};

    // the scheduler's queue, with the engine's written pulse for each popped entry
    begin
      logic [2:0] pulse;
      pulse = '0;
      for (int i = 0; i < pending.size(); i++)
        if (pending[i].due <= cycle && !pulse[pending[i].stream]) begin
          pulse[pending[i].stream] = 1'b1;
          pending.delete(i);
          i--;
        end
      if (draw.chance(20))
        pulse[draw.below(3)] = 1'b1;
      written <= pulse;
    end

    for (int t = 0; t < 3; t++) begin
      if (retimed_entry_pop[t] && !rst) begin
        planned[t] = after(entry_start[t], size_points(entry_params[t].size) + int'(entry_params[t].cp_len));
        if (draw.chance(950_000))
          pending.push_back('{cycle + draw.below(1500), t});
        entry_params[t] <= draw_params();
        entry_start[t] <= draw_start(t);
        if (draw.chance(100_000))
          entry_valid[t] <= 1'b0;
      end else if (!entry_valid[t] && draw.chance(5_000)) begin
        entry_valid[t] <= 1'b1;
        entry_params[t] <= draw_params();
        entry_start[t] <= draw_start(t);
      end else if (entry_valid[t] && draw.chance(20)) begin
        entry_valid[t] <= 1'b0;
      end
      if (draw.chance(50))
        stream_enable[t] <= !stream_enable[t];
      if (draw.chance(200))
        parked_idle[t] <= !parked_idle[t];
      if (draw.chance(1_000))
        phase_increment[t] <= draw.word();
      if (draw.chance(1_000))
        phase_increment_next[t] <= draw.word();
    end
  end

endmodule
