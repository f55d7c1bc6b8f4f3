// Factor engine before and after retiming, in lockstep on random inputs
`timescale 1ns/1ps

module factor_lockstep_tb;
  import dursey_pkg::*;
  import retime_draw::*;

  localparam string UNIT = "playout_factor";
  localparam string count_names [7] = '{"jobs", "switch picks with stamp below 16384",
                                         "switch picks with stamp from 16384", "take_next applied",
                                         "take_next changes increment", "restarts in a job", "resets"};
  longint unsigned counts [7];

  `include "lockstep.svh"

  logic             rst = 1'b1;
  logic [2:0]       request = '0;
  logic             restart = 1'b0;
  logic [2:0][31:0] increment = '0;
  logic [2:0][31:0] increment_next = '0;
  logic             increment_switch = 1'b0;
  logic [2:0][14:0] symbol_start = '0;
  logic [2:0][7:0]  cp_len = '0;
  logic [2:0][15:0] phase_offset = '0;
  logic [2:0]       phase_enable = '0;
  logic [2:0][15:0] gain = '0;

  logic [2:0]  earlier_done;
  logic [16:0] earlier_factor_cos;
  logic [16:0] earlier_factor_sin;
  logic [2:0]  retimed_done;
  logic [16:0] retimed_factor_cos;
  logic [16:0] retimed_factor_sin;

  earlier_playout_factor earlier (
    .clk, .rst, .request, .restart, .increment, .increment_next, .increment_switch,
    .symbol_start, .cp_len, .phase_offset, .phase_enable, .gain,
    .done(earlier_done), .factor_cos(earlier_factor_cos), .factor_sin(earlier_factor_sin)
  );

  playout_factor retimed (
    .clk, .rst, .request, .restart, .increment, .increment_next, .increment_switch,
    .symbol_start, .cp_len, .phase_offset, .phase_enable, .gain,
    .done(retimed_done), .factor_cos(retimed_factor_cos), .factor_sin(retimed_factor_sin)
  );

  // stamps near the switch point and the subframe end, or anywhere
  function automatic logic [14:0] draw_stamp();
    case (draw.below(4))
      0: return 15'(16384 - 4 + draw.below(8));
      1: return 15'(SUBFRAME_SAMPLES - 300 + draw.below(300));
      default: return 15'(draw.word());
    endcase
  endfunction

  always @(posedge clk) begin
    same("done", earlier_done, retimed_done);
    same("factor_cos", earlier_factor_cos, retimed_factor_cos);
    same("factor_sin", earlier_factor_sin, retimed_factor_sin);

    // counts, from the retimed copy
    if (!rst) begin
      counts[0] += longint'(retimed_done != 3'b000);
      if (retimed.state == 4'd0 && |request && !restart && increment_switch) begin
        counts[1] += longint'(!symbol_start[retimed.pick][14]);
        counts[2] += longint'(symbol_start[retimed.pick][14]);
      end
      if (retimed.state == 4'd1 && !restart && retimed.enable && retimed.take_next) begin
        counts[3]++;
        counts[4] += longint'(retimed.increment_after != retimed.step_increment);
      end
      counts[5] += longint'(restart && retimed.state != 4'd0);
    end
    finish_cycle();

    // inputs for the next cycle
    begin
      bit reset_next;
      reset_next = next_reset(50);
      counts[6] += longint'(reset_next && !rst);
      rst <= reset_next;
    end
    restart <= draw.chance(2_000);
    if (draw.chance(5_000))
      increment_switch <= !increment_switch;
    for (int t = 0; t < 3; t++) begin
      if (draw.chance(60_000))
        request[t] <= !request[t];
      if (draw.chance(10_000))
        increment[t] <= draw.word();
      if (draw.chance(10_000))
        increment_next[t] <= draw.word();
      if (draw.chance(50_000))
        symbol_start[t] <= draw_stamp();
      if (draw.chance(50_000))
        cp_len[t] <= 8'(draw.word());
      if (draw.chance(50_000))
        phase_offset[t] <= 16'(draw.word());
      if (draw.chance(20_000))
        phase_enable[t] <= draw.chance(900_000);
      if (draw.chance(50_000))
        gain[t] <= 16'(draw.word());
    end
  end

endmodule
