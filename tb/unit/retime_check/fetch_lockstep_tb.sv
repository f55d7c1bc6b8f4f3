// Grid fetch before and after retiming, in lockstep on random inputs
`timescale 1ns/1ps

module fetch_lockstep_tb;
  import retime_draw::*;

  localparam string UNIT = "grid_fetch";
  localparam string count_names [14] = '{"runs issued", "grids completed", "drain reads", "drain waits for a word",
                                          "next_arrived rises", "swap decisions", "swap decisions at the swap frame",
                                          "decided by the end-of-frame term", "walks moved at a completion",
                                          "base updates", "flushes", "ring writes", "stray read words", "resets"};
  longint unsigned counts [14];

  `include "lockstep.svh"

  localparam int SLOT_BITS = 2;
  localparam int TAG_BITS = 6 + SLOT_BITS;

  logic                     rst_sys = 1'b1;
  logic                     replay_enable = 1'b0;
  logic [26:0]              playlist_base = '0;
  logic                     base_update = 1'b0;
  logic [7:0]               playing_frame_gray = '0;
  logic                     dp_flush = 1'b0;
  logic                     stats_clear = 1'b0;
  logic                     fetch_ready = 1'b0;
  logic                     rd_valid = 1'b0;
  logic                     rd_host = 1'b0;
  logic [TAG_BITS-1:0]      rd_tag = '0;
  logic                     rd_first = 1'b0;
  logic                     rd_last = 1'b0;
  logic [63:0]              rd_data = '0;
  logic [3:0][2:0][2:0]     grids_released_gray = '0;

  logic                     earlier_dp_flush_done;
  logic                     earlier_fetch_valid;
  logic [23:0]              earlier_fetch_addr;
  logic [4:0]               earlier_fetch_len;
  logic [TAG_BITS-1:0]      earlier_fetch_tag;
  logic [3:0]               earlier_ring_wr_en;
  logic [3:0][1:0]          earlier_ring_wr_stream;
  logic [3:0][9:0]          earlier_ring_wr_addr;
  logic [3:0][31:0]         earlier_ring_wr_data;
  logic [3:0]               earlier_desc_wr_en;
  logic [3:0][1:0]          earlier_desc_wr_stream;
  logic [3:0][6:0]          earlier_desc_wr_addr;
  logic [3:0][31:0]         earlier_desc_wr_data;
  logic [3:0][2:0][2:0]     earlier_grids_written_gray;
  logic [15:0]              earlier_worst_wait;
  logic [15:0]              earlier_row_crossings;
  logic [7:0]               earlier_swap_frame;
  logic                     earlier_swap_pending;
  logic [11:0]              earlier_walks_parked;

  logic                     retimed_dp_flush_done;
  logic                     retimed_fetch_valid;
  logic [23:0]              retimed_fetch_addr;
  logic [4:0]               retimed_fetch_len;
  logic [TAG_BITS-1:0]      retimed_fetch_tag;
  logic [3:0]               retimed_ring_wr_en;
  logic [3:0][1:0]          retimed_ring_wr_stream;
  logic [3:0][9:0]          retimed_ring_wr_addr;
  logic [3:0][31:0]         retimed_ring_wr_data;
  logic [3:0]               retimed_desc_wr_en;
  logic [3:0][1:0]          retimed_desc_wr_stream;
  logic [3:0][6:0]          retimed_desc_wr_addr;
  logic [3:0][31:0]         retimed_desc_wr_data;
  logic [3:0][2:0][2:0]     retimed_grids_written_gray;
  logic [15:0]              retimed_worst_wait;
  logic [15:0]              retimed_row_crossings;
  logic [7:0]               retimed_swap_frame;
  logic                     retimed_swap_pending;
  logic [11:0]              retimed_walks_parked;

  earlier_grid_fetch #(.SLOT_BITS(SLOT_BITS)) earlier (
    .clk_sys(clk), .rst_sys, .replay_enable, .playlist_base, .base_update, .playing_frame_gray,
    .dp_flush, .dp_flush_done(earlier_dp_flush_done), .stats_clear,
    .fetch_valid(earlier_fetch_valid), .fetch_ready, .fetch_addr(earlier_fetch_addr),
    .fetch_len(earlier_fetch_len), .fetch_tag(earlier_fetch_tag),
    .rd_valid, .rd_host, .rd_tag, .rd_first, .rd_last, .rd_data,
    .ring_wr_en(earlier_ring_wr_en), .ring_wr_stream(earlier_ring_wr_stream),
    .ring_wr_addr(earlier_ring_wr_addr), .ring_wr_data(earlier_ring_wr_data),
    .desc_wr_en(earlier_desc_wr_en), .desc_wr_stream(earlier_desc_wr_stream),
    .desc_wr_addr(earlier_desc_wr_addr), .desc_wr_data(earlier_desc_wr_data),
    .grids_written_gray(earlier_grids_written_gray), .grids_released_gray,
    .worst_wait(earlier_worst_wait), .row_crossings(earlier_row_crossings),
    .swap_frame(earlier_swap_frame), .swap_pending(earlier_swap_pending),
    .walks_parked(earlier_walks_parked)
  );

  grid_fetch #(.SLOT_BITS(SLOT_BITS)) retimed (
    .clk_sys(clk), .rst_sys, .replay_enable, .playlist_base, .base_update, .playing_frame_gray,
    .dp_flush, .dp_flush_done(retimed_dp_flush_done), .stats_clear,
    .fetch_valid(retimed_fetch_valid), .fetch_ready, .fetch_addr(retimed_fetch_addr),
    .fetch_len(retimed_fetch_len), .fetch_tag(retimed_fetch_tag),
    .rd_valid, .rd_host, .rd_tag, .rd_first, .rd_last, .rd_data,
    .ring_wr_en(retimed_ring_wr_en), .ring_wr_stream(retimed_ring_wr_stream),
    .ring_wr_addr(retimed_ring_wr_addr), .ring_wr_data(retimed_ring_wr_data),
    .desc_wr_en(retimed_desc_wr_en), .desc_wr_stream(retimed_desc_wr_stream),
    .desc_wr_addr(retimed_desc_wr_addr), .desc_wr_data(retimed_desc_wr_data),
    .grids_written_gray(retimed_grids_written_gray), .grids_released_gray,
    .worst_wait(retimed_worst_wait), .row_crossings(retimed_row_crossings),
    .swap_frame(retimed_swap_frame), .swap_pending(retimed_swap_pending),
    .walks_parked(retimed_walks_parked)
  );

  // Read data words shaped by the run kind in the tag, so that walks read
  // enabled tables, slots of a few symbols and grids of any length.
  function automatic logic [63:0] draw_word(input logic [1:0] kind);
    logic [63:0] word;
    word = {draw.word(), draw.word()};
    case (kind)
      2'd0: begin
        word[48] = draw.chance(950_000);
        word[47:32] = draw.chance(50_000) ? 16'd0 : 16'(1 + draw.below(4));
      end
      2'd1: begin
        word[40] = draw.chance(300_000);
        word[39:32] = draw.chance(30_000) ? 8'd0 : 8'(1 + draw.below(3));
      end
      2'd2:
        case (draw.below(10))
          0, 1, 2, 3, 4: word[11:0] = 12'(draw.below(200));
          5, 6, 7, 8: word[11:0] = 12'(draw.below(1536));
          default: ;
        endcase
      default: ;
    endcase
    return word;
  endfunction

  // the SDRAM side: runs answered in order after a random latency
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int words;
    longint unsigned due;
  } run_t;

  run_t runs [$];
  int sent = 0;
  logic [2:0] released [12];
  logic [7:0] playing_frame = '0;
  bit flush_seen = 1'b0;
  int unsigned flush_hold = 0;

  logic [1:0] arrived_before = '0;

  always @(posedge clk) begin
    same("dp_flush_done", earlier_dp_flush_done, retimed_dp_flush_done);
    same("fetch_valid", earlier_fetch_valid, retimed_fetch_valid);
    same("fetch_addr", earlier_fetch_addr, retimed_fetch_addr);
    same("fetch_len", earlier_fetch_len, retimed_fetch_len);
    same("fetch_tag", earlier_fetch_tag, retimed_fetch_tag);
    same("ring_wr_en", earlier_ring_wr_en, retimed_ring_wr_en);
    same("ring_wr_stream", earlier_ring_wr_stream, retimed_ring_wr_stream);
    same("ring_wr_addr", earlier_ring_wr_addr, retimed_ring_wr_addr);
    same("ring_wr_data", earlier_ring_wr_data, retimed_ring_wr_data);
    same("desc_wr_en", earlier_desc_wr_en, retimed_desc_wr_en);
    same("desc_wr_stream", earlier_desc_wr_stream, retimed_desc_wr_stream);
    same("desc_wr_addr", earlier_desc_wr_addr, retimed_desc_wr_addr);
    same("desc_wr_data", earlier_desc_wr_data, retimed_desc_wr_data);
    same("grids_written_gray", earlier_grids_written_gray, retimed_grids_written_gray);
    same("worst_wait", earlier_worst_wait, retimed_worst_wait);
    same("row_crossings", earlier_row_crossings, retimed_row_crossings);
    same("swap_frame", earlier_swap_frame, retimed_swap_frame);
    same("swap_pending", earlier_swap_pending, retimed_swap_pending);
    same("walks_parked", earlier_walks_parked, retimed_walks_parked);

    if (!rst_sys) begin
      bit decision;
      counts[0] += longint'(retimed_fetch_valid && fetch_ready);
      counts[1] += longint'(retimed.exec && retimed.do_complete);
      for (int d = 0; d < 2; d++) begin
        counts[2] += longint'(retimed.drain_read[d]);
        counts[3] += longint'(retimed.drain_active[d] && !retimed.drain_half[d][0]
                              && retimed.cycle_parity == 1'(d) && !retimed.next_arrived[d]);
        counts[4] += longint'(retimed.next_arrived[d] && !arrived_before[d]);
      end
      decision = retimed.step == 3'd3 && retimed.op_complete && retimed.q_slot_end
                 && retimed_swap_pending && !retimed.r_on_current;
      counts[5] += longint'(decision);
      counts[6] += longint'(decision && retimed.q_swap_frame);
      counts[7] += longint'(decision && !retimed.late_window && !earlier.q_frame_ahead
                            && earlier.ctx.slot_eof && earlier.q_frame_behind_one);
      counts[8] += longint'(retimed.exec && retimed.do_complete && retimed.set_base);
      counts[9] += longint'(base_update);
      for (int c = 0; c < 4; c++)
        counts[11] += longint'(retimed_ring_wr_en[c]);
    end
    arrived_before <= retimed.next_arrived;
    finish_cycle();

    // inputs for the next cycle
    begin
      bit reset_next;
      reset_next = next_reset(10);
      counts[13] += longint'(reset_next && !rst_sys);
      rst_sys <= reset_next;
      if (reset_next) begin
        runs.delete();
        sent = 0;
        playing_frame = '0;
        foreach (released[s])
          released[s] = '0;
      end
    end

    if (draw.chance(replay_enable ? 10 : 2_000))
      replay_enable <= !replay_enable;
    stats_clear <= draw.chance(50);
    base_update <= draw.chance(100);
    if (draw.chance(200_000))
      playlist_base <= {draw.word(), 3'b000};

    // A flush is held until the fetch reports it done, now and then a little
    // longer or dropped early. The clusters restart with it.
    if (!dp_flush && draw.chance(20)) begin
      dp_flush <= 1'b1;
      flush_seen = 1'b0;
      flush_hold = draw.below(20);
      counts[10]++;
      playing_frame = '0;
      foreach (released[s])
        released[s] = '0;
    end else if (dp_flush) begin
      if (retimed_dp_flush_done)
        flush_seen = 1'b1;
      if ((flush_seen && flush_hold == 0) || draw.chance(200))
        dp_flush <= 1'b0;
      else if (flush_seen)
        flush_hold--;
    end

    if (draw.chance(250))
      playing_frame++;
    if (draw.chance(2))
      playing_frame = 8'(draw.word());
    playing_frame_gray <= to_gray8(playing_frame);

    // releases follow the written counts, one grid at a time
    for (int s = 0; s < 12; s++) begin
      if (released[s] != from_gray3(retimed_grids_written_gray[s / 3][s % 3]) && draw.chance(3_000))
        released[s] = released[s] + 3'd1;
      if (draw.chance(2))
        released[s] = 3'(draw.below(8));
      grids_released_gray[s / 3][s % 3] <= released[s] ^ (released[s] >> 1);
    end

    fetch_ready <= draw.chance(600_000);
    if (retimed_fetch_valid && fetch_ready && !rst_sys)
      runs.push_back('{retimed_fetch_tag, int'(retimed_fetch_len) + 1, cycle + 6 + draw.below(40)});

    rd_valid <= 1'b0;
    rd_host <= 1'b0;
    rd_first <= 1'b0;
    rd_last <= 1'b0;
    if (runs.size() != 0 && runs[0].due <= cycle && !draw.chance(100_000)) begin
      rd_valid <= 1'b1;
      rd_tag <= runs[0].tag;
      rd_first <= sent == 0;
      rd_last <= sent == runs[0].words - 1;
      rd_data <= draw_word(runs[0].tag[TAG_BITS-1 -: 2]);
      sent++;
      if (sent == runs[0].words) begin
        sent = 0;
        void'(runs.pop_front());
      end
    end else if (draw.chance(20_000)) begin
      rd_valid <= 1'b1;
      rd_host <= 1'b1;
      rd_tag <= TAG_BITS'(draw.word());
      rd_data <= {draw.word(), draw.word()};
    end else if (draw.chance(20)) begin
      counts[12]++;
      rd_valid <= 1'b1;
      rd_tag <= TAG_BITS'(draw.word());
      rd_first <= draw.chance(500_000);
      rd_last <= draw.chance(500_000);
      rd_data <= draw_word(2'(draw.below(4)));
    end
  end

endmodule
