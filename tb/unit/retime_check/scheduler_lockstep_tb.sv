// Symbol scheduler before and after retiming, in lockstep on random inputs
`timescale 1ns/1ps

module scheduler_lockstep_tb;
  import dursey_pkg::*;
  import retime_draw::*;

  localparam string UNIT = "symbol_scheduler";
  localparam string count_names [14] = '{"admissions", "launches", "walk takes", "walk_waiting changes",
                                          "entry_valid changes", "takes held to a frame start",
                                          "admit and take together", "admit and take of the one waiting",
                                          "pop and take together", "pop of the one walked and take",
                                          "queue full cycles", "pops", "parked idle cycles", "resets"};
  longint unsigned counts [14];

  `include "lockstep.svh"

  logic                  rst = 1'b1;
  logic [2:0]            stream_parked = '0;
  logic                  sample_ce = 1'b0;
  logic                  run = 1'b0;
  logic [2:0]            head_valid = '0;
  playout_params_t [2:0] head_params = '0;
  logic                  ready_next = 1'b0;
  logic [2:0]            written = '0;
  logic [2:0]            playing = '0;
  logic [2:0]            playout_ready = '1;
  logic [2:0]            start_held = '0;
  logic                  frame_ahead = 1'b0;
  logic [2:0]            entry_pop = '0;

  logic                  earlier_start;
  logic [1:0]            earlier_start_stream;
  logic                  earlier_launch;
  logic                  earlier_running;
  logic                  earlier_primed;
  logic [2:0]            earlier_parked_idle;
  logic [2:0]            earlier_entry_valid;
  playout_params_t [2:0] earlier_entry_params;
  logic [2:0][14:0]      earlier_entry_start;
  logic [2:0][4:0]       earlier_faults;

  logic                  retimed_start;
  logic [1:0]            retimed_start_stream;
  logic                  retimed_launch;
  logic                  retimed_running;
  logic                  retimed_primed;
  logic [2:0]            retimed_parked_idle;
  logic [2:0]            retimed_entry_valid;
  playout_params_t [2:0] retimed_entry_params;
  logic [2:0][14:0]      retimed_entry_start;
  logic [2:0][4:0]       retimed_faults;

  earlier_symbol_scheduler earlier (
    .clk, .rst, .stream_parked, .sample_ce, .run, .head_valid, .head_params, .ready_next,
    .start(earlier_start), .start_stream(earlier_start_stream), .written,
    .launch(earlier_launch), .running(earlier_running), .primed(earlier_primed), .playing,
    .playout_ready, .parked_idle(earlier_parked_idle), .start_held, .frame_ahead,
    .entry_valid(earlier_entry_valid), .entry_params(earlier_entry_params),
    .entry_start(earlier_entry_start), .entry_pop, .faults(earlier_faults)
  );

  // With no commit lead and the commit tied to run, the forecast starts at the
  // launch, as it did before the commit was added.
  symbol_scheduler #(.COMMIT_LEAD(0)) retimed (
    .clk, .rst, .stream_parked, .sample_ce, .committed(run), .run, .head_valid, .head_params, .ready_next,
    .start(retimed_start), .start_stream(retimed_start_stream), .written,
    .launch(retimed_launch), .running(retimed_running), .primed(retimed_primed), .playing,
    .playout_ready, .parked_idle(retimed_parked_idle), .start_held, .frame_ahead,
    .entry_valid(retimed_entry_valid), .entry_params(retimed_entry_params),
    .entry_start(retimed_entry_start), .entry_pop, .faults(retimed_faults)
  );

  // walker state, from the copy that shows it directly
  logic [2:0] take_now;
  logic [2:0] waiting_now;
  logic [2:0] admit_now;
  logic [2:0] queue_full;
  logic [2:0] near_take;
  logic [2:0] one_waiting;
  logic [2:0] one_walked;
  logic [2:0] take_soon;
  logic [2:0] walk_none;
  logic [2:0] walk_step;
  logic [2:0] step_before = '0;
  int unsigned ce_mode = 2;

  for (genvar t = 0; t < 3; t++) begin : g_probe
    logic body_end;

    assign take_now[t] = retimed.g_stream[t].walk_advance;
    assign waiting_now[t] = retimed.g_stream[t].walk_waiting;
    assign queue_full[t] = earlier.g_stream[t].queue_full;
    assign walk_none[t] = retimed.g_stream[t].walk_mode == 2'd0;
    assign walk_step[t] = retimed.g_stream[t].walk_step;
    assign body_end = retimed.g_stream[t].walk_mode == 2'd2 && retimed.g_stream[t].walk_left < 11'd4;
    assign one_waiting[t] = 5'(earlier.g_stream[t].write_pointer - earlier.g_stream[t].walk_pointer) == 5'd1;
    assign one_walked[t] = 5'(earlier.g_stream[t].walk_pointer - earlier.g_stream[t].read_pointer) == 5'd1;
    assign near_take[t] = (walk_none[t] && waiting_now[t]) || body_end;

    // A choice in the next cycle admits in the cycle after it. The walker
    // steps in every cycle before launch and with an enable in every cycle,
    // and otherwise every third cycle.
    assign take_soon[t] = one_waiting[t]
                          && (ce_mode == 0 || !retimed_running
                              ? retimed.g_stream[t].walk_mode == 2'd2 && retimed.g_stream[t].walk_left == 11'd2
                              : walk_none[t] && step_before[t] && !start_held[t]);
  end

  assign admit_now = retimed.admit;

  function automatic playout_params_t draw_params();
    playout_params_t params;
    params = playout_params_t'($bits(playout_params_t)'({draw.word(), draw.word()}));
    case (draw.below(20))
      0: params.size = 2'd3;
      1, 2, 3, 4: params.size = SIZE_2048;
      5, 6, 7, 8, 9: params.size = SIZE_1024;
      default: params.size = SIZE_512;
    endcase
    if (draw.chance(200_000))
      params.cp_len = 8'(1 + draw.below(4));
    params.frame_end = draw.chance(100_000);
    if (!draw.chance(100_000))
      params.faults = '0;
    return params;
  endfunction

  // written pulses follow each start after a random engine time
  typedef struct {
    longint unsigned due;
    logic [1:0] stream;
  } pending_t;

  pending_t pending [$];
  int unsigned ce_phase = 0;
  int unsigned ready_mode = 0;
  int unsigned pop_mode [3] = '{1, 1, 1};

  logic [2:0] waiting_before = '0;
  logic [2:0] valid_before = '0;

  always @(posedge clk) begin
    same("start", earlier_start, retimed_start);
    same("start_stream", earlier_start_stream, retimed_start_stream);
    same("launch", earlier_launch, retimed_launch);
    same("running", earlier_running, retimed_running);
    same("primed", earlier_primed, retimed_primed);
    same("parked_idle", earlier_parked_idle, retimed_parked_idle);
    same("entry_valid", earlier_entry_valid, retimed_entry_valid);
    same("entry_params", earlier_entry_params, retimed_entry_params);
    same("entry_start", earlier_entry_start, retimed_entry_start);
    same("faults", earlier_faults, retimed_faults);

    if (!rst) begin
      for (int t = 0; t < 3; t++) begin
        counts[0] += longint'(admit_now[t]);
        counts[2] += longint'(take_now[t]);
        counts[3] += longint'(waiting_now[t] != waiting_before[t]);
        counts[4] += longint'(retimed_entry_valid[t] != valid_before[t]);
        counts[5] += longint'(take_now[t] && retimed_running && start_held[t] && frame_ahead);
        counts[6] += longint'(take_now[t] && admit_now[t]);
        counts[7] += longint'(take_now[t] && admit_now[t] && one_waiting[t]);
        counts[8] += longint'(take_now[t] && entry_pop[t] && retimed_entry_valid[t]);
        counts[9] += longint'(take_now[t] && entry_pop[t] && one_walked[t]);
        counts[10] += longint'(queue_full[t]);
        counts[11] += longint'(entry_pop[t] && retimed_entry_valid[t]);
        counts[12] += longint'(retimed_parked_idle[t]);
      end
      counts[1] += longint'(retimed_launch);
    end
    waiting_before <= waiting_now;
    step_before <= walk_step;
    valid_before <= retimed_entry_valid;
    finish_cycle();

    // inputs for the next cycle
    begin
      bit reset_next;
      reset_next = next_reset(50);
      counts[13] += longint'(reset_next && !rst);
      rst <= reset_next;
      if (reset_next)
        pending.delete();
      if (reset_next && !rst)
        ce_mode = draw.below(5);
    end

    // The sample enable comes every third cycle as in the cluster, in every
    // cycle to run the walkers three times as fast, or at random.
    ce_phase = draw.chance(20) ? draw.below(3) : (ce_phase + 1) % 3;
    sample_ce <= ce_mode == 0 ? 1'b1 : ce_mode == 1 ? draw.chance(500_000) : ce_phase == 0;
    if (draw.chance(run ? 5 : 300))
      run <= !run;
    // In one mode the mapper holds off while a walker has one symbol
    // waiting and is ready as it takes it, so that an admission meets a take.
    if (draw.chance(100))
      ready_mode = draw.below(2);
    if (ready_mode == 1 && |one_waiting)
      ready_next <= |take_soon;
    else
      ready_next <= draw.chance(500_000);
    frame_ahead <= draw.chance(3_000);

    // the front takes the head of the started stream, and the ring shows the next one
    if (retimed_start && !rst) begin
      pending.push_back('{cycle + 40 + draw.below(2500), retimed_start_stream});
      head_params[retimed_start_stream] <= draw_params();
      if (draw.chance(300_000))
        head_valid[retimed_start_stream] <= 1'b0;
    end

    // one pulse per stream and cycle, as the engine writes one symbol at a time
    begin
      logic [2:0] pulse;
      pulse = '0;
      for (int i = 0; i < pending.size(); i++)
        if (pending[i].due <= cycle && !pulse[pending[i].stream]) begin
          pulse[pending[i].stream] = 1'b1;
          pending.delete(i);
          i--;
        end
      if (draw.chance(10))
        pulse[draw.below(3)] = 1'b1;
      written <= pulse;
    end

    for (int t = 0; t < 3; t++) begin
      if (draw.chance(30_000))
        head_valid[t] <= !head_valid[t];
      if (draw.chance(5_000))
        head_params[t] <= draw_params();
      if (draw.chance(200))
        stream_parked[t] <= !stream_parked[t];
      if (draw.chance(10_000))
        playing[t] <= !playing[t];
      if (draw.chance(playout_ready[t] ? 500 : 20_000))
        playout_ready[t] <= !playout_ready[t];
      if (draw.chance(2_500))
        start_held[t] <= !start_held[t];

      // Stretches without pops fill the queue. The last mode pops as the
      // walker nears its next take, so that a pop and a take meet.
      if (draw.chance(300))
        pop_mode[t] = draw.below(5);
      case (pop_mode[t])
        0: entry_pop[t] <= 1'b0;
        1: entry_pop[t] <= draw.chance(10_000);
        2: entry_pop[t] <= draw.chance(100_000);
        3: entry_pop[t] <= draw.chance(400_000);
        default: entry_pop[t] <= near_take[t] && draw.chance(500_000);
      endcase
    end
  end

endmodule
