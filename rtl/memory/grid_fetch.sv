// Grid fetch: twelve playlist walks feeding the clusters' grid rings.
// A small engine runs one operation every six cycles (pick, read, two prepare
// steps, execute, settle) on one stream's walk state: issue a run, take in a table,
// slot or descriptor word, complete a grid or return a released grid's ring words.
// Runs go out in deadline order, fewest playout samples queued first, and land in a
// staging buffer that two drains empty into the rings of two clusters at once.
module grid_fetch #(
  // staging slots of 32 words, half of them at most for one cluster
  parameter int SLOT_BITS = 2
) (
  input  logic clk_sys,
  input  logic rst_sys,

  // control
  input  logic        replay_enable,
  // byte address, the low three bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [26:0] playlist_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        base_update,
  input  logic [7:0]  playing_frame_gray,
  input  logic        dp_flush,
  output logic        dp_flush_done,
  input  logic        stats_clear,

  // runs to sdram_ctrl
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [23:0] fetch_addr,
  output logic [4:0]  fetch_len,
  output logic [5+SLOT_BITS:0] fetch_tag,

  // read data from sdram_ctrl
  input  logic        rd_valid,
  input  logic        rd_host,
  input  logic [5+SLOT_BITS:0] rd_tag,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [63:0] rd_data,

  // cluster write ports
  output logic [3:0]            ring_wr_en,
  output logic [3:0][1:0]       ring_wr_stream,
  output logic [3:0][9:0]       ring_wr_addr,
  output logic [3:0][31:0]      ring_wr_data,
  output logic [3:0]            desc_wr_en,
  output logic [3:0][1:0]       desc_wr_stream,
  output logic [3:0][6:0]       desc_wr_addr,
  output logic [3:0][31:0]      desc_wr_data,
  output logic [3:0][2:0][2:0]  grids_written_gray,
  input  logic [3:0][2:0][2:0]  grids_released_gray,

  // status
  output logic [15:0] worst_wait,
  output logic [15:0] row_crossings,
  output logic [7:0]  swap_frame,
  output logic        swap_pending,
  output logic [11:0] walks_parked
);

  localparam int STREAMS = 12;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int CLUSTER_SLOTS = SLOTS / 2;
  localparam int CLUSTER_BITS = SLOT_BITS - 1;
  localparam int MAX_GRID_WORDS = 384;

  // walk phases
  typedef logic [3:0] phase_t;
  localparam phase_t P_IDLE = 4'd0;
  localparam phase_t P_TABLE = 4'd1;
  localparam phase_t P_TABLE_WAIT = 4'd2;
  localparam phase_t P_SLOT = 4'd3;
  localparam phase_t P_SLOT_WAIT = 4'd4;
  localparam phase_t P_HEAD = 4'd5;
  localparam phase_t P_HEAD_WAIT = 4'd6;
  localparam phase_t P_BODY = 4'd7;
  localparam phase_t P_COMPLETE_WAIT = 4'd8;
  localparam phase_t P_PARKED = 4'd9;

  // run kinds in the tag
  localparam logic [1:0] RUN_TABLE = 2'd0;
  localparam logic [1:0] RUN_SLOT = 2'd1;
  localparam logic [1:0] RUN_RECORD = 2'd2;

  // words taken in by the receive side
  localparam logic [1:0] INFO_TABLE = 2'd0;
  localparam logic [1:0] INFO_SLOT = 2'd1;
  localparam logic [1:0] INFO_SIZE = 2'd2;
  localparam logic [1:0] INFO_GRID = 2'd3;

  // engine operations
  typedef logic [2:0] op_t;
  localparam op_t OP_NONE = 3'd0;
  localparam op_t OP_COMPLETE = 3'd1;
  localparam op_t OP_INFO = 3'd2;
  localparam op_t OP_RELEASE = 3'd3;
  localparam op_t OP_REBASE = 3'd4;
  localparam op_t OP_ISSUE = 3'd5;

  typedef struct packed {
    logic [23:0] slot_list;
    logic [15:0] slot_last;
    logic [15:0] slot_index;
    logic [23:0] record_addr;
    logic [5:0]  head_words;
    logic [23:0] next_record;
    logic [9:0]  record_left;
    logic [9:0]  record_issued;
    logic [7:0]  symbols_left;
    logic        slot_eof;
    logic [8:0]  grid_words;
    logic [11:0] samples;
    logic [10:0] free_words;
    logic [2:0]  in_flight;
    logic [9:0]  write_pointer;
    logic [19:0] next_start;
    logic [19:0] carried_start;
  } walk_context_t;

  // words of a full run from the record address, 32 or up to the row end
  function automatic logic [5:0] run_head(input logic [8:0] addr);
    if (addr[8:5] == 4'hF && addr[4:0] != 5'd0) return 6'd32 - {1'b0, addr[4:0]};
    return 6'd32;
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray3(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [7:0] from_gray8(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // N + CP of a symbol from descriptor word 0, bad codes count as 2,048 + 144
  function automatic logic [11:0] symbol_samples(input logic [3:0] size_and_cp);
    case (size_and_cp)
      4'b0000: return 12'd548;
      4'b0100: return 12'd564;
      4'b1000: return 12'd640;
      4'b0001: return 12'd1096;
      4'b0101: return 12'd1112;
      4'b0110: return 12'd2208;
      default: return 12'd2192;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // crossings from clk_dp, two flops on Gray counts

  logic [7:0] frame_sync1;
  logic [7:0] frame_sync2;
  logic [7:0] frame_copy;
  logic [7:0] frame_limit;
  logic rebase_window;
  logic late_window;
  logic [7:0] frame_difference;

  assign frame_difference = frame_copy - swap_frame;
  logic [35:0] released_sync1;
  logic [35:0] released_sync2;
  logic [2:0] released_seen [STREAMS];

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      frame_sync1 <= '0;
      frame_sync2 <= '0;
      frame_copy <= '0;
      frame_limit <= 8'd2;
      rebase_window <= 1'b0;
      late_window <= 1'b0;
      released_sync1 <= '0;
      released_sync2 <= '0;
    end else begin
      frame_sync1 <= playing_frame_gray;
      frame_sync2 <= frame_sync1;
      frame_copy <= from_gray8(frame_sync2);
      frame_limit <= frame_copy + 8'd2;
      // playing copy at least F - 1, and at least F
      rebase_window <= !frame_difference[7] || frame_difference == 8'hFF;
      late_window <= !frame_difference[7];
      released_sync1 <= grids_released_gray;
      released_sync2 <= released_sync1;
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) released_seen[s] = from_gray3(released_sync2[3*s +: 3]);
  end

  // ---------------------------------------------------------------------------
  // flush

  localparam logic [1:0] F_RUN = 2'd0;
  localparam logic [1:0] F_DRAIN = 2'd1;
  localparam logic [1:0] F_DONE = 2'd2;

  logic [1:0] flush_state;
  logic [1:0] flush_next;
  logic [5:0] outstanding;
  logic taken;
  logic run_enable;

  // Clearing repeats in every cycle of a flush, so read data still arriving while
  // the burst in flight finishes is cleared away too. The clear reaches most of
  // the fetch, so it comes from several kept copies of one register.
  (* keep *) logic clear_engine;
  (* keep *) logic clear_streams;
  (* keep *) logic clear_slots;
  (* keep *) logic clear_drains;
  (* keep *) logic clear_ports;
  logic clear_all;

  assign clear_all = clear_engine;
  assign dp_flush_done = flush_state == F_DONE;

  always_comb begin
    flush_next = flush_state;
    case (flush_state)
      F_RUN: if (dp_flush) flush_next = F_DRAIN;
      F_DRAIN: if (outstanding == 6'd0 && !taken && !fetch_valid) flush_next = F_DONE;
      default: if (!dp_flush) flush_next = F_RUN;
    endcase
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      flush_state <= F_RUN;
      clear_engine <= 1'b0;
      clear_streams <= 1'b0;
      clear_slots <= 1'b0;
      clear_drains <= 1'b0;
      clear_ports <= 1'b0;
      run_enable <= 1'b0;
    end else begin
      flush_state <= flush_next;
      clear_engine <= flush_next != F_RUN;
      clear_streams <= flush_next != F_RUN;
      clear_slots <= flush_next != F_RUN;
      clear_drains <= flush_next != F_RUN;
      clear_ports <= flush_next != F_RUN;
      run_enable <= replay_enable && flush_next == F_RUN && !dp_flush;
    end
  end

  // ---------------------------------------------------------------------------
  // per-stream state

  // Ring free words, grids in flight and the write pointer live in the context
  // memory; room says whether the ring takes any grid and a queue entry is free.
  phase_t phase [STREAMS];
  logic [7:0] walk_frame [STREAMS];
  logic [STREAMS-1:0] walk_base;
  logic [STREAMS-1:0] room;
  logic [STREAMS-1:0] frame_open;
  logic [STREAMS-1:0] counters_valid;
  logic [13:0] queued_samples [STREAMS];
  logic [2:0] written_count [STREAMS];
  logic [2:0] written_gray [STREAMS];
  logic [2:0] released_count [STREAMS];
  logic [STREAMS-1:0] waiting;
  logic [19:0] wait_start [STREAMS];
  logic [STREAMS-1:0] next_marked;
  logic [STREAMS-1:0] carried;

  walk_context_t context_mem [0:15];
  logic [20:0] grid_queue [0:63];

  logic [35:0] written_flat;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) written_flat[3*s +: 3] = written_gray[s];
  end

  assign grids_written_gray = written_flat;

  // playlist bases, the newest is current_base
  logic [23:0] base_words [2];
  logic current_base;
  logic base_loaded;
  logic deferred;
  logic [23:0] deferred_base;
  logic walks_started;
  logic all_on_current;

  // ---------------------------------------------------------------------------
  // staging slots

  logic [SLOTS-1:0] slot_busy;
  logic [5:0] slot_arrived [SLOTS];
  logic [3:0] slot_stream [SLOTS];
  logic [1:0] slot_local [SLOTS];
  logic [4:0] slot_len [SLOTS];
  logic [1:0] slot_entry [SLOTS];
  logic [8:0] slot_grid_words [SLOTS];
  logic [SLOTS-1:0] slot_frame_end;
  logic [SLOTS-1:0] slot_last;
  // word 0 or word 1 of the record opens the run
  logic [SLOTS-1:0] slot_at_word0;
  logic [SLOTS-1:0] slot_at_word1;
  // grid bytes that end within the run, for a run that holds word 1
  logic [SLOTS-1:0] slot_covers;
  logic [12:0] slot_cover_bytes [SLOTS];
  // first 32-bit word of the run in the record, its ring address and ring index
  logic [10:0] slot_first_word [SLOTS];
  logic [9:0] slot_first_ring [SLOTS];
  logic [10:0] slot_first_index [SLOTS];

  // per-cluster order of slots
  logic [SLOT_BITS-1:0] cluster_queue [4][CLUSTER_SLOTS];
  logic [CLUSTER_BITS-1:0] cluster_head [4];
  logic [CLUSTER_BITS:0] cluster_count [4];
  logic [3:0] cluster_full;

  logic any_slot_free;
  logic [SLOT_BITS-1:0] free_slot;

  always_comb begin
    any_slot_free = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        any_slot_free = 1'b1;
        free_slot = SLOT_BITS'(i);
      end
    end
    for (int c = 0; c < 4; c++) cluster_full[c] = cluster_count[c] == (CLUSTER_BITS+1)'(CLUSTER_SLOTS);
  end

  // Registered for fanout. Slots are taken only in the execute step, and the next
  // operation samples eligibility two cycles after this register has seen it.
  logic [3:0] cluster_slot_ok;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) cluster_slot_ok <= '0;
    else for (int c = 0; c < 4; c++) cluster_slot_ok[c] <= any_slot_free && !cluster_full[c];
  end

  // ---------------------------------------------------------------------------
  // candidates, registered every cycle

  // engine step in execution and its stream, one-hot
  logic exec;
  logic [STREAMS-1:0] op_select;
  logic [STREAMS-1:0] exec_select;

  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] release_flag;
  logic [STREAMS-1:0] rebase_flag;

  // Walks at the swap frame and on the current base, one cycle late. In the cycle
  // after a swap is latched they still compare with the old values, so slot
  // reads are held and a swap cannot complete in that cycle.
  logic [STREAMS-1:0] at_swap_frame;
  logic base_seen;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      at_swap_frame <= '0;
      all_on_current <= 1'b1;
      base_seen <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) at_swap_frame[s] <= walk_frame[s] == swap_frame;
      all_on_current <= walk_base == {STREAMS{current_base}};
      base_seen <= current_base;
    end
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      eligible <= '0;
      release_flag <= '0;
      rebase_flag <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        logic slot_ok;
        logic behind_swap;
        slot_ok = cluster_slot_ok[s / 3];
        behind_swap = swap_pending && walk_base[s] != current_base;
        case (phase[s])
          P_TABLE: eligible[s] <= run_enable;
          P_SLOT: eligible[s] <= run_enable && !(behind_swap && at_swap_frame[s])
                                 && base_seen == current_base;
          P_HEAD: eligible[s] <= run_enable && room[s] && slot_ok;
          P_BODY: eligible[s] <= run_enable && slot_ok;
          default: eligible[s] <= 1'b0;
        endcase
        release_flag[s] <= released_seen[s] != released_count[s] && !clear_all;
        // A parked walk takes the new base one frame ahead of the swap frame, and not
        // in the cycle after the swap is latched, when rebase_window is stale. A walk
        // that entered the swap frame on the old base before the swap was latched,
        // or while its operation was in flight, waits at its slot read and takes the
        // new base at once.
        rebase_flag[s] <= behind_swap
                          && ((phase[s] == P_PARKED && rebase_window && base_seen == current_base)
                              || (phase[s] == P_SLOT && at_swap_frame[s]));
      end
    end
  end

  // Lowest pending release and rebase. The flags lag the state by two cycles, so
  // the stream that the engine executes now or executed in the last cycle is left
  // out until its flags have caught up.
  logic any_release;
  logic [3:0] release_stream;
  logic any_rebase;
  logic [3:0] rebase_stream;
  logic [STREAMS-1:0] executed;
  logic [STREAMS-1:0] hold_back;

  assign hold_back = executed | exec_select;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      executed <= '0;
      any_release <= 1'b0;
      release_stream <= '0;
      any_rebase <= 1'b0;
      rebase_stream <= '0;
    end else begin
      executed <= exec_select;
      any_release <= (release_flag & ~hold_back) != '0;
      any_rebase <= (rebase_flag & ~hold_back) != '0;
      for (int s = STREAMS - 1; s >= 0; s--) begin
        if (release_flag[s] && !hold_back[s]) release_stream <= 4'(s);
        if (rebase_flag[s] && !hold_back[s]) rebase_stream <= 4'(s);
      end
    end
  end

  // deadline order, 12 -> 6 -> 3 -> 2 -> 1 with a register at each level, keys in
  // units of 32 samples and ties to the lower stream
  logic [5:0] pair_valid;
  logic [8:0] pair_key [6];
  logic [3:0] pair_stream [6];
  logic [2:0] group_valid;
  logic [8:0] group_key [3];
  logic [3:0] group_stream [3];
  logic first_valid;
  logic [8:0] first_key;
  logic [3:0] first_stream;
  logic third_valid;
  logic [8:0] third_key;
  logic [3:0] third_stream;
  logic winner_valid;
  logic [3:0] winner;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      pair_valid <= '0;
      group_valid <= '0;
      for (int i = 0; i < 6; i++) begin
        pair_key[i] <= '0;
        pair_stream[i] <= '0;
      end
      for (int g = 0; g < 3; g++) begin
        group_key[g] <= '0;
        group_stream[g] <= '0;
      end
      first_valid <= 1'b0;
      first_key <= '0;
      first_stream <= '0;
      third_valid <= 1'b0;
      third_key <= '0;
      third_stream <= '0;
      winner_valid <= 1'b0;
      winner <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        logic take_second;
        take_second = eligible[2*i+1]
                      && (!eligible[2*i] || queued_samples[2*i+1][13:5] < queued_samples[2*i][13:5]);
        pair_valid[i] <= eligible[2*i] || eligible[2*i+1];
        pair_key[i] <= take_second ? queued_samples[2*i+1][13:5] : queued_samples[2*i][13:5];
        pair_stream[i] <= take_second ? 4'(2*i+1) : 4'(2*i);
      end
      for (int g = 0; g < 3; g++) begin
        logic take_second;
        take_second = pair_valid[2*g+1] && (!pair_valid[2*g] || pair_key[2*g+1] < pair_key[2*g]);
        group_valid[g] <= pair_valid[2*g] || pair_valid[2*g+1];
        group_key[g] <= take_second ? pair_key[2*g+1] : pair_key[2*g];
        group_stream[g] <= take_second ? pair_stream[2*g+1] : pair_stream[2*g];
      end
      begin
        logic take_1;
        logic take_2;
        take_1 = group_valid[1] && (!group_valid[0] || group_key[1] < group_key[0]);
        first_valid <= group_valid[0] || group_valid[1];
        first_key <= take_1 ? group_key[1] : group_key[0];
        first_stream <= take_1 ? group_stream[1] : group_stream[0];
        third_valid <= group_valid[2];
        third_key <= group_key[2];
        third_stream <= group_stream[2];
        take_2 = third_valid && (!first_valid || third_key < first_key);
        winner_valid <= first_valid || third_valid;
        winner <= take_2 ? third_stream : first_stream;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // engine

  // info words in a small LUT memory, completions in registers
  logic [46:0] info_mem [0:15];
  logic [3:0] info_write;
  logic [3:0] info_read;
  logic [46:0] info_head;
  logic info_any;
  logic [3:0] complete_queue [4];
  logic [1:0] complete_read;
  logic [2:0] complete_count;

  assign info_head = info_mem[info_read];

  // registered, a pop is always followed by five steps before the next pick
  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) info_any <= 1'b0;
    else info_any <= info_write != info_read && !clear_all;
  end

  logic [19:0] now;
  logic [19:0] now_before;
  logic [2:0] step;
  op_t op;
  logic [3:0] op_stream;
  logic op_base_index;
  logic [1:0] op_cluster;
  logic [1:0] op_local;
  logic [5:0] op_queue_addr;
  logic op_complete;
  logic op_rebase;
  logic op_table;
  logic op_slot;
  logic op_grid;
  logic op_size;
  logic op_release;
  logic [40:0] op_payload;
  logic request_busy;

  // Operation priority: complete, info, release, rebase, issue. The choice is
  // registered in every cycle, and the settle step after each execute step makes
  // sure that the choice taken has seen that operation's result.
  op_t pick_op;
  logic [3:0] pick_stream;
  op_t chosen_op;
  logic [3:0] chosen_stream;
  logic [1:0] chosen_kind;
  logic [40:0] chosen_payload;

  always_comb begin
    pick_op = OP_NONE;
    pick_stream = '0;
    if (complete_count != 3'd0) begin
      pick_op = OP_COMPLETE;
      pick_stream = complete_queue[complete_read];
    end else if (info_any) begin
      pick_op = OP_INFO;
      pick_stream = info_head[44:41];
    end else if (any_release) begin
      pick_op = OP_RELEASE;
      pick_stream = release_stream;
    end else if (any_rebase) begin
      pick_op = OP_REBASE;
      pick_stream = rebase_stream;
    end else if (winner_valid && !request_busy && run_enable) begin
      pick_op = OP_ISSUE;
      pick_stream = winner;
    end
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      chosen_op <= OP_NONE;
      chosen_stream <= '0;
      chosen_kind <= '0;
      chosen_payload <= '0;
    end else begin
      chosen_op <= clear_all || step != 3'd5 && step != 3'd0 ? OP_NONE : pick_op;
      chosen_stream <= pick_stream;
      chosen_kind <= info_head[46:45];
      chosen_payload <= info_head[40:0];
    end
  end

  logic info_pop;
  logic complete_pop;
  logic take_op;

  assign take_op = step == 3'd0 && !clear_all && chosen_op != OP_NONE;
  assign complete_pop = take_op && chosen_op == OP_COMPLETE;
  assign info_pop = take_op && chosen_op == OP_INFO;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      step <= '0;
      op <= OP_NONE;
      op_stream <= '0;
      op_base_index <= 1'b0;
      op_queue_addr <= '0;
      op_complete <= 1'b0;
      op_rebase <= 1'b0;
      op_table <= 1'b0;
      op_slot <= 1'b0;
      op_grid <= 1'b0;
      op_size <= 1'b0;
      op_release <= 1'b0;
      op_select <= '0;
      op_cluster <= '0;
      op_local <= '0;
      op_payload <= '0;
    end else if (clear_all) begin
      step <= '0;
      op <= OP_NONE;
    end else if (step == 3'd0) begin
      if (take_op) step <= 3'd1;
      op <= chosen_op;
      op_stream <= chosen_stream;
      op_base_index <= walk_base[chosen_stream];
      op_queue_addr <= {chosen_stream, released_count[chosen_stream][1:0]};
      op_complete <= chosen_op == OP_COMPLETE;
      op_rebase <= chosen_op == OP_REBASE;
      op_table <= chosen_op == OP_INFO && chosen_kind == INFO_TABLE;
      op_slot <= chosen_op == OP_INFO && chosen_kind == INFO_SLOT;
      op_grid <= chosen_op == OP_INFO && chosen_kind == INFO_GRID;
      op_size <= chosen_op == OP_INFO && chosen_kind == INFO_SIZE;
      op_release <= chosen_op == OP_RELEASE;
      for (int s = 0; s < STREAMS; s++) op_select[s] <= chosen_stream == 4'(s);
      op_cluster <= chosen_stream >= 4'd9 ? 2'd3 : chosen_stream >= 4'd6 ? 2'd2 : chosen_stream >= 4'd3 ? 2'd1 : 2'd0;
      op_local <= chosen_stream == 4'd0 || chosen_stream == 4'd3 || chosen_stream == 4'd6 || chosen_stream == 4'd9 ? 2'd0
                : chosen_stream == 4'd1 || chosen_stream == 4'd4 || chosen_stream == 4'd7 || chosen_stream == 4'd10 ? 2'd1
                : 2'd2;
      op_payload <= chosen_payload;
    end else begin
      step <= step == 3'd5 ? 3'd0 : step + 3'd1;
    end
  end

  // read: the stream's context and registers
  walk_context_t ctx;
  phase_t r_phase;
  logic [7:0] r_frame;
  logic r_frame_open;
  logic r_on_current;
  logic r_counters_valid;
  logic [13:0] r_queued;
  logic [2:0] r_written;
  logic [19:0] r_wait_start;
  logic r_waiting;
  logic r_carried;
  logic r_next_marked;
  logic r_eligible;
  logic [23:0] r_table_base;
  logic [20:0] r_queue_entry;
  logic [9:0] r_record_words;
  logic [8:0] r_grid_words;
  logic [15:0] r_slot_last;
  logic [11:0] r_samples;

  always_ff @(posedge clk_sys) begin
    if (step == 3'd1) begin
      ctx <= context_mem[op_stream];
      r_phase <= phase[op_stream];
      r_frame <= walk_frame[op_stream];
      r_frame_open <= frame_open[op_stream];
      r_on_current <= op_base_index == current_base;
      r_counters_valid <= counters_valid[op_stream];
      r_queued <= queued_samples[op_stream];
      r_written <= written_count[op_stream];
      r_wait_start <= wait_start[op_stream];
      r_waiting <= waiting[op_stream];
      r_carried <= carried[op_stream];
      r_next_marked <= next_marked[op_stream];
      r_eligible <= eligible[op_stream];
      r_table_base <= base_words[op_base_index];
      r_queue_entry <= grid_queue[op_queue_addr];
      // 10 + ceil(grid_bytes / 8) in one sum
      r_record_words <= 10'(({1'b0, op_payload[11:0]} + 13'd87) >> 3);
      r_grid_words <= op_payload[11:0] > 12'd1536 ? 9'd384 : 9'((op_payload[11:0] + 12'd3) >> 2);
      r_slot_last <= op_payload[39:24] - 16'd1;
      r_samples <= symbol_samples(op_payload[3:0]);
    end
  end

  // prepare, first step: single sums and compares from the registered values
  logic [10:0] q_free;
  logic [2:0] q_in_flight;
  logic [9:0] q_pointer;
  logic [10:0] q_free_complete;
  logic [10:0] q_free_release;
  logic [5:0] q_head_words;
  logic [5:0] q_body_words;
  logic q_body_last;
  logic [23:0] q_record_start;
  logic [7:0] q_frame_after;
  logic [10:0] q_first_word;
  logic [10:0] q_first_index;
  logic [10:0] q_issued_less;
  logic [9:0] q_record_left;
  logic q_record_more;
  logic q_slot_end;
  logic [7:0] q_symbols_next;
  logic q_swap_frame;
  logic q_head_known;
  logic q_table_enabled;

  logic [13:0] p_queued_complete;
  logic [13:0] p_queued_release;
  logic [9:0] p_pointer_complete;
  logic q_slot_wrap;
  logic [15:0] q_slot_plus1;
  logic [23:0] q_addr_head;
  logic [23:0] q_addr_short;
  logic [9:0] q_issued_head;
  logic [9:0] q_issued_short;
  logic [9:0] q_left_head;
  logic [7:0] q_slot_symbols;
  logic [2:0] q_in_flight_up;
  logic [2:0] q_in_flight_down;

  // one-hot updates of the context, each set for one operation only
  logic u_complete_more;
  logic u_complete_end;
  logic u_issue_head;
  logic u_body_short;
  logic u_body_long;
  logic u_keep_record;
  logic u_keep_left;
  logic u_keep_symbols;
  logic u_keep_index;
  logic u_keep_counts;
  logic [19:0] p_wait;
  logic [19:0] p_start;
  logic [23:0] p_table_addr;
  logic [23:0] p_slot_addr;
  logic [CLUSTER_BITS-1:0] p_tail;
  logic p_issue;
  logic [SLOT_BITS-1:0] p_slot;

  always_ff @(posedge clk_sys) begin
    if (step == 3'd2) begin
      logic [10:0] free;
      logic [9:0] pointer;
      logic row_end_near;
      logic body_short;
      logic [10:0] first_word;

      free = r_counters_valid ? ctx.free_words : 11'd1024;
      pointer = r_counters_valid ? ctx.write_pointer : 10'd0;
      q_free <= free;
      q_in_flight <= r_counters_valid ? ctx.in_flight : 3'd0;
      q_pointer <= pointer;
      q_free_complete <= free - 11'(ctx.grid_words);
      q_free_release <= free + 11'(r_queue_entry[20:12]);
      p_queued_complete <= r_queued + 14'(ctx.samples);
      p_queued_release <= r_queued - 14'(r_queue_entry[11:0]);
      p_pointer_complete <= pointer + 10'(ctx.grid_words);

      // run length: 32 words, less at a row end or at the end of the record, which
      // falls within the run when fewer words are left than the run can take
      row_end_near = !ctx.head_words[5];
      body_short = ctx.record_left < 10'(ctx.head_words);
      q_head_words <= ctx.head_words;
      q_body_words <= body_short ? ctx.record_left[5:0] : ctx.head_words;
      q_body_last <= ctx.record_left <= 10'(ctx.head_words);

      // sums for the next context, ready before the operation is known
      q_slot_symbols <= op_payload[31:24] == 8'd0 ? 8'd1 : op_payload[31:24];
      q_in_flight_up <= (r_counters_valid ? ctx.in_flight : 3'd0) + 3'd1;
      q_in_flight_down <= (r_counters_valid ? ctx.in_flight : 3'd0) - 3'd1;

      begin
        logic issue;
        logic complete_more;
        logic complete_end;
        logic issue_head;
        logic issue_body;
        issue = op == OP_ISSUE && r_eligible;
        complete_more = op_complete && ctx.symbols_left != 8'd1;
        complete_end = op_complete && ctx.symbols_left == 8'd1;
        issue_head = issue && r_phase == P_HEAD;
        issue_body = issue && r_phase == P_BODY;
        u_complete_more <= complete_more;
        u_complete_end <= complete_end;
        u_issue_head <= issue_head;
        u_body_short <= issue_body && body_short;
        u_body_long <= issue_body && !body_short;
        u_keep_record <= !(complete_more || op_slot || issue_head || issue_body);
        u_keep_left <= !(op_grid || issue_body);
        u_keep_symbols <= !(complete_more || op_slot);
        u_keep_index <= !(complete_end || op_table);
        u_keep_counts <= !(op_complete || op_release);
      end
      q_addr_head <= {ctx.record_addr[23:5] + 19'd1, row_end_near ? 5'd0 : ctx.record_addr[4:0]};
      q_addr_short <= ctx.record_addr + 24'(ctx.record_left[5:0]);
      q_issued_head <= ctx.record_issued + 10'(ctx.head_words);
      q_issued_short <= ctx.record_issued + 10'(ctx.record_left[5:0]);
      q_left_head <= ctx.record_left - 10'(ctx.head_words);
      q_record_start <= ctx.record_addr - 24'(ctx.record_issued);
      q_slot_wrap <= ctx.slot_index == ctx.slot_last;
      q_slot_plus1 <= ctx.slot_index + 16'd1;
      // A walk's frame stops at playout + 2, so a stream whose frames are short
      // keeps fetching with its frame held there. A stream with exact frames is
      // never that far ahead, so its frame always moves at its end-of-frame slot.
      q_frame_after <= r_frame + 8'(ctx.slot_eof && r_frame_open);

      p_start <= r_carried ? ctx.carried_start : r_wait_start;
      p_table_addr <= r_table_base + 24'({op_stream, 1'b0});
      p_slot_addr <= ctx.slot_list + 24'(ctx.slot_index);

      q_issued_less <= {1'b0, ctx.record_issued} - 11'd10;
      q_record_left <= r_record_words - ctx.record_issued;
      q_record_more <= r_record_words > ctx.record_issued;
      q_slot_end <= ctx.symbols_left == 8'd1;
      q_head_known <= ctx.record_issued != 10'd0 || ctx.record_addr[8:0] != 9'h1FF;
      q_table_enabled <= op_payload[40] && op_payload[39:24] != 16'd0;
      q_symbols_next <= ctx.symbols_left - 8'd1;

      // The walk's frame against the swap frame is settled here, a step before the
      // phase decision that uses it: at or past the swap frame, or one frame short
      // of it at an end-of-frame slot.
      begin
        logic [7:0] difference;
        difference = r_frame - swap_frame;
        q_swap_frame <= !difference[7] || (ctx.slot_eof && difference == 8'hFF);
      end

      first_word = {ctx.record_issued, 1'b0};
      q_first_word <= first_word;
      q_first_index <= first_word >= 11'd20 ? first_word - 11'd20 : 11'd0;

      // head and count move together when a drain starts, so the tail holds
      p_tail <= cluster_head[op_cluster] + cluster_count[op_cluster][CLUSTER_BITS-1:0];

      // The winner may be a few cycles old, so its eligibility is read again in the
      // read step. The flags have caught up with the previous operation by then,
      // with no cycle to spare. Only the engine takes slots.
      p_issue <= op == OP_ISSUE && r_eligible;
      p_slot <= free_slot;
    end
  end

  // prepare, second step: every decision and next value of the operation, so that
  // the execute step only writes registers
  walk_context_t next_ctx;
  logic set_phase;
  phase_t new_phase;
  logic set_frame;
  logic [7:0] new_frame;
  logic set_base;
  logic do_complete;
  logic do_release;
  logic do_issue;
  logic [23:0] issue_addr;
  logic [4:0] issue_len;
  logic [1:0] issue_kind;
  logic alloc_last;
  logic alloc_frame_end;
  logic [13:0] new_queued;
  logic new_room;
  logic [20:0] new_entry;
  logic alloc_covers;
  logic [12:0] alloc_cover_bytes;
  logic [10:0] alloc_first_word;
  logic [10:0] alloc_first_index;
  logic [9:0] alloc_first_ring;
  logic alloc_at_word0;
  logic alloc_at_word1;
  logic [8:0] alloc_grid_words;
  logic mark_next;
  logic row_cross;

  always_ff @(posedge clk_sys) begin
    if (step == 3'd3) begin
      logic complete;
      logic issue_body;
      logic swap_here;
      logic [10:0] covered_words;
      logic grid_known;
      logic release_needed;
      walk_context_t next;

      complete = op_complete;
      issue_body = p_issue && r_phase == P_BODY;

      // A release matters to the grid after the one in progress only if the ring had
      // no room for that grid before it. The grid in progress counts with its length
      // once its descriptor is in, and as empty before, so a wait never starts late.
      grid_known = r_phase == P_BODY || r_phase == P_COMPLETE_WAIT;
      release_needed = op_release
                       && !(q_in_flight <= 3'd2
                            && (grid_known ? q_free_complete : q_free) >= 11'(MAX_GRID_WORDS));
      mark_next <= release_needed;
      row_cross <= op_grid && 11'(q_record_start[8:0]) + 11'(r_record_words) > 11'd512;
      swap_here = swap_pending && !r_on_current
                  && (q_swap_frame || late_window);

      do_complete <= complete;
      do_release <= op_release;
      do_issue <= p_issue;
      set_base <= op_rebase || (complete && q_slot_end && swap_here);
      set_frame <= op_rebase || (complete && q_slot_end);
      new_frame <= op_rebase ? swap_frame : q_frame_after;

      // phase, each candidate prepared on its own and one picked by operation
      begin
        phase_t complete_phase;
        phase_t issue_phase;
        complete_phase = !q_slot_end ? P_HEAD : swap_here ? P_TABLE : P_SLOT;
        case (r_phase)
          P_TABLE: issue_phase = P_TABLE_WAIT;
          P_SLOT: issue_phase = P_SLOT_WAIT;
          P_HEAD: issue_phase = q_head_known ? P_HEAD_WAIT : P_HEAD;
          default: issue_phase = q_body_last ? P_COMPLETE_WAIT : P_BODY;
        endcase
        set_phase <= op_complete || op_rebase || op_table || op_slot || op_grid || p_issue;
        new_phase <= ({4{op_complete}} & complete_phase)
                     | ({4{op_rebase}} & P_TABLE)
                     | ({4{op_table}} & (q_table_enabled ? P_SLOT : P_PARKED))
                     | ({4{op_slot}} & P_HEAD)
                     | ({4{op_grid}} & (q_record_more ? P_BODY : P_COMPLETE_WAIT))
                     | ({4{p_issue}} & issue_phase);
      end

      // counts of the ring, the queue and the deadline key
      new_queued <= complete ? p_queued_complete : op_release ? p_queued_release : r_queued;
      new_room <= complete ? q_in_flight != 3'd3 && q_free_complete >= 11'(MAX_GRID_WORDS)
                : op_release ? q_free_release >= 11'(MAX_GRID_WORDS)
                : q_in_flight < 3'd4 && q_free >= 11'(MAX_GRID_WORDS);
      new_entry <= {ctx.grid_words, ctx.samples};

      // context, every field an AND-OR of its one-hot updates
      next = ctx;
      next.free_words = ({11{op_complete}} & q_free_complete) | ({11{op_release}} & q_free_release)
                        | ({11{u_keep_counts}} & q_free);
      next.in_flight = ({3{op_complete}} & q_in_flight_up) | ({3{op_release}} & q_in_flight_down)
                       | ({3{u_keep_counts}} & q_in_flight);
      next.write_pointer = op_complete ? p_pointer_complete : q_pointer;
      next.record_addr = ({24{u_keep_record}} & ctx.record_addr)
                         | ({24{u_complete_more}} & ctx.next_record)
                         | ({24{op_slot}} & op_payload[23:0])
                         | ({24{u_issue_head || u_body_long}} & q_addr_head)
                         | ({24{u_body_short}} & q_addr_short);
      next.record_issued = ({10{u_keep_record}} & ctx.record_issued)
                           | ({10{u_issue_head || u_body_long}} & q_issued_head)
                           | ({10{u_body_short}} & q_issued_short);
      next.record_left = ({10{u_keep_left}} & ctx.record_left)
                         | ({10{op_grid && q_record_more}} & q_record_left)
                         | ({10{u_body_long}} & q_left_head);
      next.symbols_left = ({8{u_keep_symbols}} & ctx.symbols_left)
                          | ({8{u_complete_more}} & q_symbols_next)
                          | ({8{op_slot}} & q_slot_symbols);
      next.slot_index = ({16{u_keep_index}} & ctx.slot_index)
                        | ({16{u_complete_end && !q_slot_wrap}} & q_slot_plus1);
      if (op_table) begin
        next.slot_list = op_payload[23:0];
        next.slot_last = r_slot_last;
      end
      if (op_slot) next.slot_eof = op_payload[32];
      if (op_size) next.samples = r_samples;
      if (complete) next.carried_start = r_next_marked ? ctx.next_start : p_start;
      p_wait <= now - p_start;
      if (op_grid) begin
        next.grid_words = r_grid_words;
        next.next_record = q_record_start + 24'(r_record_words);
      end
      next_ctx <= next;

      // run request and staging slot
      issue_kind <= r_phase == P_TABLE ? RUN_TABLE : r_phase == P_SLOT ? RUN_SLOT : RUN_RECORD;
      issue_addr <= r_phase == P_TABLE ? p_table_addr : r_phase == P_SLOT ? p_slot_addr : ctx.record_addr;
      issue_len <= r_phase == P_HEAD ? 5'(q_head_words - 6'd1) : r_phase == P_BODY ? 5'(q_body_words - 6'd1) : 5'd0;
      alloc_last <= issue_body && q_body_last;
      alloc_frame_end <= q_slot_end && ctx.slot_eof;
      alloc_at_word0 <= ctx.record_issued == 10'd0;
      alloc_at_word1 <= ctx.record_issued == 10'd1;
      alloc_grid_words <= ctx.grid_words;
      // A first run ends the record when the grid ends within its words past the
      // descriptor: grid_bytes <= 8 (run end - 10).
      covered_words = q_issued_less + 11'(q_head_words);
      alloc_covers <= !covered_words[10];
      alloc_cover_bytes <= {covered_words[9:0], 3'b000};
      alloc_first_word <= q_first_word;
      alloc_first_index <= q_first_index;
      alloc_first_ring <= q_pointer + 10'(q_first_index);
    end
  end

  // Execute pulses, high in step 4 only. A flush clears every register they write,
  // with priority.
  logic [SLOTS-1:0] alloc_slot;
  logic [3:0] alloc_cluster;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      exec <= 1'b0;
      exec_select <= '0;
      alloc_slot <= '0;
      alloc_cluster <= '0;
    end else begin
      exec <= step == 3'd3;
      exec_select <= step == 3'd3 ? op_select : '0;
      for (int i = 0; i < SLOTS; i++)
        alloc_slot[i] <= step == 3'd3 && p_issue && (r_phase == P_HEAD || r_phase == P_BODY) && p_slot == SLOT_BITS'(i);
      for (int c = 0; c < 4; c++)
        alloc_cluster[c] <= step == 3'd3 && p_issue && (r_phase == P_HEAD || r_phase == P_BODY) && op_cluster == 2'(c);
    end
  end

  // the length of the next run is derived on the way into the context, where
  // there is time for it
  walk_context_t stored_ctx;

  always_comb begin
    stored_ctx = next_ctx;
    stored_ctx.head_words = run_head(next_ctx.record_addr[8:0]);
    if (mark_next) stored_ctx.next_start = now;
  end

  always_ff @(posedge clk_sys) begin
    if (exec) context_mem[op_stream] <= stored_ctx;
    if (exec && do_complete) grid_queue[{op_stream, r_written[1:0]}] <= new_entry;
  end

  // ---------------------------------------------------------------------------
  // per-stream registers

  // A stream wants a grid while its ring takes one and its walk is active. The
  // flag is registered from registered terms, so room lags by one cycle and the
  // walk's phase by two. A fresh wait therefore takes the time of
  // the cycle before, which is when room was first seen. A wait ends as soon as the
  // stream stops wanting, which undoes a start on a stale term.
  logic [STREAMS-1:0] wants_grid;
  logic [STREAMS-1:0] walk_active;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      frame_open <= '0;
      walk_active <= '0;
      wants_grid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        frame_open[s] <= walk_frame[s] != frame_limit;
        walk_active[s] <= phase[s] != P_IDLE && phase[s] != P_PARKED;
      end
      wants_grid <= {STREAMS{run_enable}} & room & walk_active;
    end
  end

  logic [2:0] op_written_next;

  assign op_written_next = r_written + 3'd1;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      now <= '0;
      now_before <= '0;
      worst_wait <= '0;
      row_crossings <= '0;
    end else begin
      now <= now + 20'd1;
      now_before <= now;
      if (stats_clear) worst_wait <= '0;
      else if (exec && do_complete && r_waiting && p_wait > 20'(worst_wait))
        worst_wait <= p_wait > 20'hFFFF ? 16'hFFFF : p_wait[15:0];
      if (stats_clear) row_crossings <= '0;
      else if (exec && row_cross && row_crossings != 16'hFFFF) row_crossings <= row_crossings + 16'd1;
    end
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      for (int s = 0; s < STREAMS; s++) begin
        phase[s] <= P_IDLE;
        walk_frame[s] <= '0;
        queued_samples[s] <= '0;
        written_count[s] <= '0;
        written_gray[s] <= '0;
        released_count[s] <= '0;
        wait_start[s] <= '0;
      end
      walk_base <= '0;
      room <= '1;
      counters_valid <= '0;
      waiting <= '0;
      next_marked <= '0;
      carried <= '0;
    end else if (clear_streams) begin
      for (int s = 0; s < STREAMS; s++) begin
        phase[s] <= P_IDLE;
        walk_frame[s] <= '0;
        queued_samples[s] <= '0;
        written_count[s] <= '0;
        written_gray[s] <= '0;
        released_count[s] <= released_seen[s];
      end
      walk_base <= '0;
      room <= '1;
      counters_valid <= '0;
      waiting <= '0;
      next_marked <= '0;
      carried <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        logic selected;
        selected = exec_select[s];

        // walks start together
        if (phase[s] == P_IDLE && run_enable) begin
          phase[s] <= P_TABLE;
          walk_frame[s] <= '0;
          walk_base[s] <= current_base;
        end

        if (selected && set_phase) phase[s] <= new_phase;
        if (selected && set_frame) walk_frame[s] <= new_frame;
        if (selected && set_base) walk_base[s] <= current_base;

        if (selected) begin
          counters_valid[s] <= 1'b1;
          queued_samples[s] <= new_queued;
          room[s] <= new_room;
        end

        if (selected && do_complete) begin
          written_count[s] <= op_written_next;
          written_gray[s] <= to_gray(op_written_next);
        end

        if (selected && do_release) released_count[s] <= released_count[s] + 3'd1;

        // Grid wait, from the moment the ring has room to the written step. The next
        // grid's room can come before this step, so its wait goes on from the last
        // release it needed, or from this grid's own start if it needed none. That
        // start is carried in the walk context.
        if (!wants_grid[s]) begin
          waiting[s] <= 1'b0;
        end else if (selected && do_complete) begin
          carried[s] <= waiting[s] && r_waiting;
        end else if (!waiting[s]) begin
          waiting[s] <= 1'b1;
          wait_start[s] <= now_before;
          carried[s] <= 1'b0;
          next_marked[s] <= 1'b0;
        end
        if (selected && mark_next) next_marked[s] <= 1'b1;
      end
    end
  end

  // Parked after the table read, listed once it reads a slot. The value holds
  // while a walk re-reads its table at a swap, and a flush clears it, because
  // no walk is known to be parked before its first table read. A park is
  // exported only after two to four microseconds (two wraps of park_timer), by
  // when the cluster has the head of every grid written before it, so the
  // cluster never takes a parked stream for drained while a grid is on its
  // way. Listing is exported at once.
  logic [STREAMS-1:0] parked;
  logic [STREAMS-1:0] park_armed;
  logic [7:0] park_timer;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      parked <= '0;
    end else if (clear_streams) begin
      parked <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++)
        if (exec_select[s] && set_phase && new_phase == P_PARKED) parked[s] <= 1'b1;
        else if (exec_select[s] && set_phase && new_phase == P_SLOT) parked[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      park_timer <= '0;
      park_armed <= '0;
      walks_parked <= '0;
    end else begin
      park_timer <= park_timer + 8'd1;
      for (int s = 0; s < STREAMS; s++)
        if (!parked[s]) begin
          park_armed[s] <= 1'b0;
          walks_parked[s] <= 1'b0;
        end else if (park_timer == 8'd0) begin
          park_armed[s] <= 1'b1;
          walks_parked[s] <= park_armed[s];
        end
    end
  end

  // ---------------------------------------------------------------------------
  // playlist base and swap frame

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      base_words[0] <= '0;
      base_words[1] <= '0;
      current_base <= 1'b0;
      base_loaded <= 1'b0;
      swap_pending <= 1'b0;
      swap_frame <= '0;
      deferred <= 1'b0;
      deferred_base <= '0;
      walks_started <= 1'b0;
    end else begin
      base_loaded <= 1'b1;
      if (!base_loaded) base_words[current_base] <= playlist_base[26:3];

      if (clear_all) walks_started <= 1'b0;
      else if (run_enable) walks_started <= 1'b1;

      if (clear_all) begin
        // a restart takes the newest base at once
        if (base_update) base_words[current_base] <= playlist_base[26:3];
        else if (deferred) base_words[current_base] <= deferred_base;
        if (swap_pending || deferred) swap_frame <= '0;
        swap_pending <= 1'b0;
        deferred <= 1'b0;
      end else if (!walks_started) begin
        if (base_update) base_words[current_base] <= playlist_base[26:3];
      end else if (swap_pending) begin
        // one swap at a time, the newest later base waits for it
        if (base_update) begin
          deferred <= 1'b1;
          deferred_base <= playlist_base[26:3];
        end
        if (all_on_current && base_seen == current_base) swap_pending <= 1'b0;
      end else if (base_update || deferred) begin
        base_words[!current_base] <= base_update ? playlist_base[26:3] : deferred_base;
        current_base <= !current_base;
        swap_pending <= 1'b1;
        swap_frame <= frame_copy + 8'd2;
        deferred <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // run request

  // read data, two register stages ahead of the receive side
  logic        in_valid;
  logic        rx_valid;
  logic        rx_last;
  logic [5+SLOT_BITS:0] in_tag;
  logic        in_first;
  logic        in_last;
  logic [63:0] in_data;

  assign request_busy = fetch_valid;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      fetch_valid <= 1'b0;
      fetch_addr <= '0;
      fetch_len <= '0;
      fetch_tag <= '0;
      outstanding <= '0;
      taken <= 1'b0;
    end else begin
      taken <= fetch_valid && fetch_ready;
      if (fetch_valid && fetch_ready) fetch_valid <= 1'b0;
      if (exec && do_issue) begin
        fetch_valid <= 1'b1;
        fetch_addr <= issue_addr;
        fetch_len <= issue_len;
        fetch_tag <= {issue_kind, op_stream, p_slot};
      end
      if (flush_state != F_RUN) fetch_valid <= 1'b0;
      outstanding <= outstanding + 6'(taken) - 6'(rx_valid && rx_last);
    end
  end

  // ---------------------------------------------------------------------------
  // receive side

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      in_valid <= 1'b0;
      in_tag <= '0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= rd_valid && !rd_host;
      in_tag <= rd_tag;
      in_first <= rd_first;
      in_last <= rd_last;
    end
  end

  // The slot's cover fields are set at issue, long before its data returns, so
  // they are selected by the tag as the word comes in.
  logic        in_covers;
  logic [12:0] in_cover_bytes;

  always_ff @(posedge clk_sys) begin
    in_data <= rd_data;
    in_covers <= slot_covers[rd_tag[SLOT_BITS-1:0]];
    in_cover_bytes <= slot_cover_bytes[rd_tag[SLOT_BITS-1:0]];
  end

  logic [4:0] receive_index;
  logic [4:0] word_index;
  logic [1:0] in_kind;
  logic [3:0] in_stream;
  logic [SLOT_BITS-1:0] in_slot;

  assign {in_kind, in_stream, in_slot} = in_tag;
  assign word_index = in_first ? 5'd0 : receive_index;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) receive_index <= '0;
    else if (in_valid) receive_index <= word_index + 5'd1;
  end

  // second stage: the word's place in its run and its record
  logic [1:0] rx_kind;
  logic [3:0] rx_stream;
  logic [SLOT_BITS-1:0] rx_slot;
  logic [4:0] rx_index;
  logic rx_word0;
  logic rx_word1;
  logic [63:0] rx_data;
  logic record_word;
  logic [8:0] arrived_grid_words;
  logic arrived_last;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      rx_valid <= 1'b0;
      rx_last <= 1'b0;
      rx_kind <= '0;
      rx_stream <= '0;
      rx_slot <= '0;
      rx_index <= '0;
      rx_word0 <= 1'b0;
      rx_word1 <= 1'b0;
    end else begin
      rx_valid <= in_valid;
      rx_last <= in_last;
      rx_kind <= in_kind;
      rx_stream <= in_stream;
      rx_slot <= in_slot;
      rx_index <= word_index;
      rx_word0 <= slot_at_word0[in_slot] && word_index == 5'd0;
      rx_word1 <= (slot_at_word0[in_slot] && word_index == 5'd1) || (slot_at_word1[in_slot] && word_index == 5'd0);
    end
  end

  // grid length decoded a stage early
  always_ff @(posedge clk_sys) begin
    rx_data <= in_data;
    arrived_grid_words <= in_data[11:0] > 12'd1536 ? 9'd384 : 9'((in_data[11:0] + 12'd3) >> 2);
    arrived_last <= in_covers && {1'b0, in_data[11:0]} <= in_cover_bytes;
  end

  assign record_word = rx_valid && rx_kind == RUN_RECORD;

  logic info_push;
  logic [46:0] info_word;

  always_comb begin
    info_push = 1'b0;
    info_word = '0;
    if (rx_valid) begin
      case (rx_kind)
        RUN_TABLE: begin
          info_push = 1'b1;
          info_word = {INFO_TABLE, rx_stream, rx_data[48], rx_data[47:32], rx_data[26:3]};
        end
        RUN_SLOT: begin
          info_push = 1'b1;
          info_word = {INFO_SLOT, rx_stream, 8'd0, rx_data[40], rx_data[39:32], rx_data[26:3]};
        end
        default: begin
          if (rx_word0) begin
            info_push = 1'b1;
            info_word = {INFO_SIZE, rx_stream, 37'd0, rx_data[3:0]};
          end else if (rx_word1) begin
            info_push = 1'b1;
            info_word = {INFO_GRID, rx_stream, 29'd0, rx_data[11:0]};
          end
        end
      endcase
    end
  end

  // staging buffer, low and high halves of each word
  logic [31:0] stage_low_out;
  logic [31:0] stage_high_out;
  logic [31:0] stage_low_post;
  logic [31:0] stage_high_post;
  logic [SLOT_BITS+4:0] low_read_addr;
  logic [SLOT_BITS+4:0] high_read_addr;

  block_ram_registered #(.DEPTH(SLOTS*32), .WIDTH(32)) stage_low (
    .clk(clk_sys), .write_enable(record_word), .write_address({rx_slot, rx_index}), .write_data(rx_data[31:0]),
    .read_enable(1'b1), .read_address(low_read_addr), .output_enable(1'b1), .read_data(stage_low_out));
  block_ram_registered #(.DEPTH(SLOTS*32), .WIDTH(32)) stage_high (
    .clk(clk_sys), .write_enable(record_word), .write_address({rx_slot, rx_index}), .write_data(rx_data[63:32]),
    .read_enable(1'b1), .read_address(high_read_addr), .output_enable(1'b1), .read_data(stage_high_out));

  always_ff @(posedge clk_sys) begin
    stage_low_post <= stage_low_out;
    stage_high_post <= stage_high_out;
  end

  // ---------------------------------------------------------------------------
  // event queues

  logic [1:0] complete_push;
  logic [3:0] complete_stream [2];

  always_ff @(posedge clk_sys) begin
    if (info_push) info_mem[info_write] <= info_word;
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      info_write <= '0;
      info_read <= '0;
      for (int i = 0; i < 4; i++) complete_queue[i] <= '0;
      complete_read <= '0;
      complete_count <= '0;
    end else if (clear_all) begin
      info_write <= '0;
      info_read <= '0;
      complete_read <= '0;
      complete_count <= '0;
    end else begin
      if (info_push) info_write <= info_write + 4'd1;
      if (info_pop) info_read <= info_read + 4'd1;

      begin
        logic [1:0] tail;
        tail = complete_read + complete_count[1:0];
        for (int d = 0; d < 2; d++) begin
          if (complete_push[d]) begin
            complete_queue[tail] <= complete_stream[d];
            tail = tail + 2'd1;
          end
        end
        if (complete_pop) complete_read <= complete_read + 2'd1;
        complete_count <= complete_count + 3'(complete_push[0]) + 3'(complete_push[1]) - 3'(complete_pop);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // drains

  logic cycle_parity;
  logic [1:0] drain_active;
  logic [SLOT_BITS-1:0] drain_slot [2];
  logic [1:0] drain_cluster [2];
  logic [1:0] drain_local [2];
  logic [3:0] drain_stream [2];
  logic [1:0] drain_entry [2];
  logic [1:0] drain_frame_end;
  logic [5:0] drain_half [2];
  logic [5:0] drain_last_half [2];
  logic [10:0] drain_word [2];
  logic [10:0] drain_index [2];
  logic [9:0] drain_ring [2];

  // second stage, in the cycle after the buffer read
  logic [1:0] out_valid;
  logic [1:0] out_ring;
  logic [1:0] out_low;
  logic [1:0] out_word3;
  logic [1:0] out_final;
  logic [1:0] out_complete;
  logic [1:0] out_frame_end;
  logic [1:0] out_cluster [2];
  logic [1:0] out_local [2];
  logic [9:0] out_addr [2];
  logic [SLOT_BITS-1:0] out_slot [2];
  logic [3:0] out_stream [2];

  logic [1:0] drain_start;
  logic [1:0] drain_read;
  logic [SLOT_BITS+4:0] drain_read_addr [2];
  logic [1:0] last_half;

  // Drain d serves clusters d and d + 2, so the two drains never meet on a cluster.
  // Each picks two cycles ahead, alternating between its clusters whose oldest
  // slot has data. Only the drain itself takes slots from its clusters.
  logic [3:0] cluster_ready;
  logic [SLOT_BITS-1:0] head_slot [4];
  logic [1:0] pick_ready;
  logic [1:0] pick_upper;
  logic [SLOT_BITS-1:0] pick_slot [2];
  logic [1:0] drain_pointer;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      cluster_ready <= '0;
      for (int c = 0; c < 4; c++) head_slot[c] <= '0;
      pick_ready <= '0;
      pick_upper <= '0;
      for (int d = 0; d < 2; d++) pick_slot[d] <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        head_slot[c] <= cluster_queue[c][cluster_head[c]];
        cluster_ready[c] <= cluster_count[c] != '0
                            && slot_arrived[cluster_queue[c][cluster_head[c]]] != 6'd0 && !clear_drains;
      end
      for (int d = 0; d < 2; d++) begin
        logic upper;
        upper = cluster_ready[d+2] && (!cluster_ready[d] || drain_pointer[d]);
        pick_ready[d] <= (cluster_ready[d] || cluster_ready[d+2]) && !clear_drains;
        pick_upper[d] <= upper;
        pick_slot[d] <= upper ? head_slot[d+2] : head_slot[d];
      end
    end
  end

  // The low half of a word is read only on the drain's own parity and waits for its
  // word to arrive, the high half follows on the next cycle. Whether the next word
  // has arrived is registered a cycle ahead: arrival only grows, and the word to
  // read next only moves when the drain reads. The word count it is compared with,
  // (drain_half + 1) / 2, is kept in a register of its own beside drain_half.
  logic [1:0] next_arrived;
  logic [5:0] drain_next_word [2];

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      next_arrived <= '0;
    end else begin
      for (int d = 0; d < 2; d++)
        next_arrived[d] <= slot_arrived[drain_slot[d]] > drain_next_word[d];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_sys)
    for (int d = 0; d < 2; d++)
      if (drain_next_word[d] != 6'((drain_half[d] + 6'd1) >> 1))
        $error("grid_fetch: drain %0d next word %0d at half %0d", d, drain_next_word[d], drain_half[d]);
`endif

  // The grid length of a drain's slot, one cycle behind the slot's field. A first
  // run learns it with word 1 and needs it from word 10 on, so the copy is never
  // stale when it is used.
  logic [8:0] drain_grid_words [2];

  always_ff @(posedge clk_sys) begin
    for (int d = 0; d < 2; d++)
      drain_grid_words[d] <= slot_grid_words[drain_start[d] ? pick_slot[d] : drain_slot[d]];
  end

  for (genvar d = 0; d < 2; d++) begin : gen_drain_read
    logic low_turn;
    assign low_turn = cycle_parity == 1'(d);
    assign drain_start[d] = !drain_active[d] && low_turn && pick_ready[d];
    assign drain_read[d] = drain_active[d] && (drain_half[d][0] || (low_turn && next_arrived[d]));
    assign drain_read_addr[d] = {drain_slot[d], drain_half[d][5:1]};
    assign last_half[d] = drain_half[d] == drain_last_half[d];
  end

  assign low_read_addr = cycle_parity ? drain_read_addr[1] : drain_read_addr[0];
  assign high_read_addr = cycle_parity ? drain_read_addr[0] : drain_read_addr[1];

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      cycle_parity <= 1'b0;
      drain_pointer <= '0;
      drain_active <= '0;
      drain_frame_end <= '0;
      out_valid <= '0;
      out_ring <= '0;
      out_low <= '0;
      out_word3 <= '0;
      out_final <= '0;
      out_complete <= '0;
      out_frame_end <= '0;
      for (int d = 0; d < 2; d++) begin
        drain_slot[d] <= '0;
        drain_cluster[d] <= '0;
        drain_local[d] <= '0;
        drain_stream[d] <= '0;
        drain_entry[d] <= '0;
        drain_half[d] <= '0;
        drain_next_word[d] <= '0;
        drain_last_half[d] <= '0;
        drain_word[d] <= '0;
        drain_index[d] <= '0;
        drain_ring[d] <= '0;
        out_cluster[d] <= '0;
        out_local[d] <= '0;
        out_addr[d] <= '0;
        out_slot[d] <= '0;
        out_stream[d] <= '0;
      end
    end else begin
      cycle_parity <= !cycle_parity;
      for (int d = 0; d < 2; d++) begin
        logic in_descriptor;
        in_descriptor = drain_word[d] < 11'd20;

        out_valid[d] <= 1'b0;
        out_final[d] <= 1'b0;
        out_complete[d] <= 1'b0;

        if (clear_drains) begin
          drain_active[d] <= 1'b0;
        end else if (drain_start[d]) begin
          logic [SLOT_BITS-1:0] slot;
          slot = pick_slot[d];
          drain_active[d] <= 1'b1;
          drain_slot[d] <= slot;
          drain_cluster[d] <= {pick_upper[d], 1'(d)};
          drain_pointer[d] <= !pick_upper[d];
          drain_local[d] <= slot_local[slot];
          drain_stream[d] <= slot_stream[slot];
          drain_entry[d] <= slot_entry[slot];
          drain_frame_end[d] <= slot_frame_end[slot];
          drain_half[d] <= '0;
          drain_next_word[d] <= '0;
          drain_last_half[d] <= {slot_len[slot], 1'b1};
          drain_word[d] <= slot_first_word[slot];
          drain_index[d] <= slot_first_index[slot];
          drain_ring[d] <= slot_first_ring[slot];
        end else if (drain_read[d]) begin
          drain_half[d] <= drain_half[d] + 6'd1;
          drain_next_word[d] <= 6'((6'(drain_half[d] + 6'd1) + 6'd1) >> 1);
          drain_word[d] <= drain_word[d] + 11'd1;
          if (!in_descriptor) begin
            drain_index[d] <= drain_index[d] + 11'd1;
            drain_ring[d] <= drain_ring[d] + 10'd1;
          end
          if (last_half[d]) drain_active[d] <= 1'b0;

          // words past the grid (padding or the next record) are dropped
          out_valid[d] <= in_descriptor || drain_index[d] < 11'(drain_grid_words[d]);
          out_ring[d] <= !in_descriptor;
          out_low[d] <= !drain_half[d][0];
          out_word3[d] <= drain_word[d] == 11'd3;
          out_final[d] <= last_half[d];
          out_complete[d] <= last_half[d] && slot_last[drain_slot[d]];
          out_frame_end[d] <= drain_frame_end[d];
          out_cluster[d] <= drain_cluster[d];
          out_local[d] <= drain_local[d];
          out_addr[d] <= in_descriptor ? {3'd0, drain_entry[d], drain_word[d][4:0]} : drain_ring[d];
          out_slot[d] <= drain_slot[d];
          out_stream[d] <= drain_stream[d];
        end
      end
    end
  end

  // third stage, in step with the block RAM output registers
  logic [1:0] late_valid;
  logic [1:0] late_ring;
  logic [1:0] late_low;
  logic [1:0] late_word3;
  logic [1:0] late_final;
  logic [1:0] late_complete;
  logic [1:0] late_frame_end;
  logic [1:0] late_cluster [2];
  logic [1:0] late_local [2];
  logic [9:0] late_addr [2];
  logic [SLOT_BITS-1:0] late_slot [2];
  logic [3:0] late_stream [2];

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      late_valid <= '0;
      late_ring <= '0;
      late_low <= '0;
      late_word3 <= '0;
      late_final <= '0;
      late_complete <= '0;
      late_frame_end <= '0;
      for (int d = 0; d < 2; d++) begin
        late_cluster[d] <= '0;
        late_local[d] <= '0;
        late_addr[d] <= '0;
        late_slot[d] <= '0;
        late_stream[d] <= '0;
      end
    end else begin
      late_valid <= out_valid;
      late_ring <= out_ring;
      late_low <= out_low;
      late_word3 <= out_word3;
      late_final <= out_final;
      late_complete <= out_complete;
      late_frame_end <= out_frame_end;
      for (int d = 0; d < 2; d++) begin
        late_cluster[d] <= out_cluster[d];
        late_local[d] <= out_local[d];
        late_addr[d] <= out_addr[d];
        late_slot[d] <= out_slot[d];
        late_stream[d] <= out_stream[d];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      complete_push[d] = late_complete[d] && !clear_ports;
      complete_stream[d] = late_stream[d];
    end
  end

  // fourth stage, in step with the second data register. A grid's completion is
  // pushed a stage earlier, and its operation takes more than six cycles before
  // the written count steps, so the last word still reaches the port first.
  logic [1:0] post_valid;
  logic [1:0] post_ring;
  logic [1:0] post_low;
  logic [1:0] post_word3;
  logic [1:0] post_frame_end;
  logic [1:0] post_cluster [2];
  logic [1:0] post_local [2];
  logic [9:0] post_addr [2];

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      post_valid <= '0;
      post_ring <= '0;
      post_low <= '0;
      post_word3 <= '0;
      post_frame_end <= '0;
      for (int d = 0; d < 2; d++) begin
        post_cluster[d] <= '0;
        post_local[d] <= '0;
        post_addr[d] <= '0;
      end
    end else begin
      post_valid <= late_valid;
      post_ring <= late_ring;
      post_low <= late_low;
      post_word3 <= late_word3;
      post_frame_end <= late_frame_end;
      for (int d = 0; d < 2; d++) begin
        post_cluster[d] <= late_cluster[d];
        post_local[d] <= late_local[d];
        post_addr[d] <= late_addr[d];
      end
    end
  end

  // cluster port registers, shared by the ring and descriptor ports of a cluster
  logic [3:0] port_ring;
  logic [3:0] port_desc;
  logic [1:0] port_stream [4];
  logic [9:0] port_addr [4];
  logic [31:0] port_data [4];
  logic [31:0] drain_value [2];

  always_comb begin
    for (int d = 0; d < 2; d++)
      drain_value[d] = post_word3[d] ? {31'd0, post_frame_end[d]} : (post_low[d] ? stage_low_post : stage_high_post);
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      port_ring <= '0;
      port_desc <= '0;
      for (int c = 0; c < 4; c++) begin
        port_stream[c] <= '0;
        port_addr[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic from_second;
        logic hit;
        from_second = post_valid[1] && post_cluster[1] == 2'(c);
        hit = (post_valid[0] && post_cluster[0] == 2'(c)) || from_second;
        port_ring[c] <= hit && !clear_ports && post_ring[from_second];
        port_desc[c] <= hit && !clear_ports && !post_ring[from_second];
        if (hit) begin
          port_stream[c] <= post_local[from_second];
          port_addr[c] <= post_addr[from_second];
        end
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    for (int c = 0; c < 4; c++)
      port_data[c] <= (post_valid[1] && post_cluster[1] == 2'(c)) ? drain_value[1] : drain_value[0];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ring_wr_en[c] = port_ring[c];
      desc_wr_en[c] = port_desc[c];
      ring_wr_stream[c] = port_stream[c];
      desc_wr_stream[c] = port_stream[c];
      ring_wr_addr[c] = port_addr[c];
      desc_wr_addr[c] = port_addr[c][6:0];
      ring_wr_data[c] = port_data[c];
      desc_wr_data[c] = port_data[c];
    end
  end

  // ---------------------------------------------------------------------------
  // slot bookkeeping

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      slot_busy <= '0;
      slot_frame_end <= '0;
      slot_last <= '0;
      slot_at_word0 <= '0;
      slot_at_word1 <= '0;
      slot_covers <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_arrived[i] <= '0;
        slot_stream[i] <= '0;
        slot_local[i] <= '0;
        slot_len[i] <= '0;
        slot_entry[i] <= '0;
        slot_grid_words[i] <= '0;
        slot_cover_bytes[i] <= '0;
        slot_first_word[i] <= '0;
        slot_first_ring[i] <= '0;
        slot_first_index[i] <= '0;
      end
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < CLUSTER_SLOTS; i++) cluster_queue[c][i] <= '0;
        cluster_head[c] <= '0;
        cluster_count[c] <= '0;
      end
    end else if (clear_slots) begin
      slot_busy <= '0;
      for (int i = 0; i < SLOTS; i++) slot_arrived[i] <= '0;
      for (int c = 0; c < 4; c++) begin
        cluster_head[c] <= '0;
        cluster_count[c] <= '0;
      end
    end else begin
      // allocation at issue
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc_slot[i]) begin
          slot_busy[i] <= 1'b1;
          slot_arrived[i] <= '0;
          slot_stream[i] <= op_stream;
          slot_local[i] <= op_local;
          slot_len[i] <= issue_len;
          slot_entry[i] <= r_written[1:0];
          slot_grid_words[i] <= alloc_grid_words;
          slot_frame_end[i] <= alloc_frame_end;
          slot_last[i] <= alloc_last;
          slot_at_word0[i] <= alloc_at_word0;
          slot_at_word1[i] <= alloc_at_word1;
          slot_covers[i] <= alloc_covers;
          slot_cover_bytes[i] <= alloc_cover_bytes;
          slot_first_word[i] <= alloc_first_word;
          slot_first_ring[i] <= alloc_first_ring;
          slot_first_index[i] <= alloc_first_index;
        end
      end
      for (int c = 0; c < 4; c++)
        if (alloc_cluster[c]) cluster_queue[c][p_tail] <= p_slot;

      // data arrival, the grid length comes with word 1 of the record
      if (record_word) begin
        slot_arrived[rx_slot] <= 6'(rx_index) + 6'd1;
        if (rx_word1) begin
          slot_grid_words[rx_slot] <= arrived_grid_words;
          slot_last[rx_slot] <= arrived_last;
        end
      end

      for (int c = 0; c < 4; c++) begin
        logic [CLUSTER_BITS:0] count;
        count = cluster_count[c];
        if (alloc_cluster[c]) count = count + 1'b1;
        // cluster c is drained only by drain c mod 2
        if (drain_start[c % 2] && pick_upper[c % 2] == (c >= 2)) begin
          count = count - 1'b1;
          cluster_head[c] <= cluster_head[c] + 1'b1;
        end
        cluster_count[c] <= count;
      end

      // a slot is free once its last half has left the buffer
      for (int d = 0; d < 2; d++)
        if (late_final[d]) slot_busy[late_slot[d]] <= 1'b0;
    end
  end

endmodule
