// Symbol scheduler
//
// A head symbol is admitted only if its stream buffer will have room for it
// when the engine writes it, IFFT_LATENCY cycles after its start. We keep that
// room exact with a forecast walker per stream, which steps through the
// admitted symbols' prefix and body the same way playout will, but
// IFFT_LATENCY + 1 cycles earlier, and credits one word for every body sample.
// The forecast starts when the start is committed, COMMIT_LEAD samples before
// playout, so heads can be admitted ahead of the launch. Among the admissible
// streams the one with the fewest samples left to play is started, ties going
// to the lowest stream.
module symbol_scheduler
  import dursey_pkg::*;
#(
  parameter int COMMIT_LEAD = COMMIT_SAMPLES
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [2:0]             stream_parked,
  input  logic                   sample_ce,
  input  logic                   committed,
  input  logic                   run,

  input  logic [2:0]             head_valid,
  input  playout_params_t [2:0]  head_params,
  input  logic                   ready_next,
  output logic                   start,
  output logic [1:0]             start_stream,

  input  logic [2:0]             written,

  output logic                   launch,
  output logic                   running,
  output logic                   primed,
  input  logic [2:0]             playing,
  input  logic [2:0]             playout_ready,
  output logic [2:0]             parked_idle,
  input  logic [2:0]             start_held,
  input  logic                   frame_ahead,

  output logic [2:0]             entry_valid,
  output playout_params_t [2:0]  entry_params,
  output logic [2:0][14:0]       entry_start,
  input  logic [2:0]             entry_pop,

  output logic [2:0][4:0]        faults
);

  // The forecast's lead over playout in samples, the samples whose words are
  // credited at the forecast start, and the clock phase of the forecast step.
  // A word read in sample period j counts as free from cycle
  // 3 (j + 1) - IFFT_LATENCY, counted from launch. The room runs one cycle
  // ahead of that, so that the choice registered a cycle before its start
  // still sees the room of the start cycle.
  localparam int FORECAST = IFFT_LATENCY + 1;
  localparam int LEAD = (FORECAST + 1) / 3;
  localparam int PREWALK = LEAD - COMMIT_LEAD;
  localparam int STEP_PHASE = (3 - (FORECAST + 1) % 3) % 3;
  localparam logic [9:0] PREWALK_COUNT = 10'(PREWALK);
  localparam logic [14:0] LAST_POSITION = 15'(SUBFRAME_SAMPLES - 1);
  localparam int ENTRY_BITS = 2 + 8 + 8 + 16 + 1 + 16 + 1;

  localparam logic [1:0] WALK_NONE = 2'd0;
  localparam logic [1:0] WALK_PREFIX = 2'd1;
  localparam logic [1:0] WALK_BODY = 2'd2;

  // sample phase
  logic ce_d1;
  logic ce_d2;
  logic step_tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ce_d1 <= 1'b0;
      ce_d2 <= 1'b0;
    end else begin
      ce_d1 <= sample_ce;
      ce_d2 <= ce_d1;
    end

  assign step_tick = STEP_PHASE == 0 ? sample_ce : STEP_PHASE == 1 ? ce_d1 : ce_d2;

  // forecast start, launch, and the forecast position shared by the walkers
  // after the forecast start
  logic        forecasting;
  logic        forecast_start;
  logic [14:0] forecast_position;
  logic        forecast_step;
  logic        tick_next;
  logic        tick_running;

  assign forecast_start = sample_ce & committed & primed & ~forecasting;
  assign launch = sample_ce & run & primed & ~running;
  assign forecast_step = forecasting & step_tick;

  // The running credit reaches the room adder from a register. With
  // STEP_PHASE 0 the next tick is taken from ce_d2, which holds only while
  // sample_ce comes every third cycle.
  assign tick_next = STEP_PHASE == 0 ? ce_d2 : STEP_PHASE == 1 ? sample_ce : ce_d1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tick_running <= 1'b0;
    else
      tick_running <= (forecasting | forecast_start) & tick_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      forecasting <= 1'b0;
      running <= 1'b0;
      forecast_position <= 15'(PREWALK);
    end else begin
      if (forecast_start)
        forecasting <= 1'b1;
      if (launch)
        running <= 1'b1;
      if (forecast_step)
        forecast_position <= forecast_position == LAST_POSITION ? 15'd0
                           : forecast_position + 15'd1;
    end

  logic [2:0] admit;

  // choice
  // The mapper raises ready_next a cycle before it can take a start, so the
  // choice is made one cycle ahead and only its register reaches the front.
  // The room runs a cycle ahead, so the bits registered here hold the room of
  // the start cycle and an admission still falls on its exact cycle. A
  // forecast start in the choice cycle adds its credit, which only the start
  // copy sees. Each stream's fit is kept as the largest size that fits.
  // After a start the choice stalls two cycles, until the room, queue and
  // deadline registers have the admission.
  logic [2:0][1:0]  fit_level;
  logic [2:0][1:0]  fit_level_next;
  logic [2:0][1:0]  start_fit_level;
  logic [2:0][1:0]  start_fit_level_next;
  logic [2:0]       fits;
  logic [2:0]       choose;
  logic             choice;
  logic [2:0][12:0] backlog;
  logic             before_01;
  logic             before_02;
  logic             before_12;
  logic             start_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fit_level <= '0;
      start_fit_level <= '0;
      before_01 <= 1'b0;
      before_02 <= 1'b0;
      before_12 <= 1'b0;
    end else begin
      fit_level <= fit_level_next;
      start_fit_level <= start_fit_level_next;
      before_01 <= backlog[0] <= backlog[1];
      before_02 <= backlog[0] <= backlog[2];
      before_12 <= backlog[1] <= backlog[2];
    end

  // sizes are multiples of 512 words, so only the count of 512-word blocks matters
  function automatic logic [1:0] level_of_blocks(input logic [3:0] blocks);
    return |blocks[3:2] ? 2'd3 : blocks[1] ? 2'd2 : blocks[0] ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] level_of_size(input logic [1:0] size);
    case (size)
      SIZE_512: return 2'd1;
      SIZE_1024: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  for (genvar t = 0; t < 3; t++) begin : g_fits
    assign fits[t] = head_valid[t]
                     & (forecast_start ? start_fit_level[t] : fit_level[t])
                       >= level_of_size(head_params[t].size);
  end

  assign choose[0] = fits[0] & (~fits[1] | before_01) & (~fits[2] | before_02);
  assign choose[1] = fits[1] & ~choose[0] & (~fits[2] | before_12);
  assign choose[2] = fits[2] & ~choose[0] & ~choose[1];
  assign choice = ready_next & |fits & ~start & ~start_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start <= 1'b0;
      start_stream <= 2'd0;
      admit <= 3'b000;
      start_hold <= 1'b0;
    end else begin
      start <= choice;
      if (choice)
        start_stream <= choose[1] ? 2'd1 : choose[2] ? 2'd2 : 2'd0;
      admit <= choice ? choose : 3'b000;
      start_hold <= start;
    end

  // symbols admitted and not yet in their buffers
  logic [4:0] in_flight;
  logic [1:0] written_count;

  assign written_count = 2'(written[0]) + 2'(written[1]) + 2'(written[2]);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_flight <= 5'd0;
    else
      in_flight <= in_flight + 5'(start) - 5'(written_count);

  // per stream
  logic [2:0] stream_full;
  logic [2:0] walk_settled;

  for (genvar t = 0; t < 3; t++) begin : g_stream
    logic [11:0] head_points;
    logic [12:0] room;
    logic [3:0]  blocks_next;
    logic        room_fits;
    logic [9:0]  credit;
    logic [4:0]  write_pointer;
    logic [3:0]  walk_pointer;
    logic [4:0]  read_pointer;
    logic        queue_full;
    logic [3:0]  start_blocks;
    logic        open;
    logic        walk_waiting;
    logic        walk_advance;
    logic        entry_pop_taken;

    // admission
    assign head_points = 12'(size_points(head_params[t].size));

    assign room_fits = level_of_blocks(room[12:9]) >= level_of_size(head_params[t].size);
    assign queue_full = write_pointer[3:0] == read_pointer[3:0]
                        && write_pointer[4] != read_pointer[4];
    // A parked stream is still admitted, so that the grids fetched before its
    // walk parked all play.
    assign open = ~queue_full;
    assign start_blocks = 4'((room + 13'(credit)) >> 9);
    assign fit_level_next[t] = open ? level_of_blocks(blocks_next) : 2'd0;
    assign start_fit_level_next[t] = open ? level_of_blocks(start_blocks) : 2'd0;
    assign stream_full[t] = parked_idle[t] | ~|room[12:9] | (head_valid[t] & ~room_fits);

    // playout queue, without the fault bits, which are reported on admission
    logic [ENTRY_BITS-1:0] entry_memory [0:15];
    logic [ENTRY_BITS-1:0] entry_word;
    logic [9:0]            shape_memory [0:15];
    logic [14:0]           start_memory [0:15];

    always_ff @(posedge clk)
      if (admit[t]) begin
        entry_memory[write_pointer[3:0]] <= {head_params[t].size, head_params[t].cp_len,
                                             head_params[t].window_len,
                                             head_params[t].output_gain,
                                             head_params[t].phase_enable,
                                             head_params[t].phase_offset,
                                             head_params[t].frame_end};
        shape_memory[write_pointer[3:0]] <= {head_params[t].size, head_params[t].cp_len};
      end

    assign entry_word = entry_memory[read_pointer[3:0]];
    assign entry_start[t] = start_memory[read_pointer[3:0]];

    always_comb begin
      entry_params[t] = '0;
      {entry_params[t].size, entry_params[t].cp_len, entry_params[t].window_len,
       entry_params[t].output_gain, entry_params[t].phase_enable,
       entry_params[t].phase_offset, entry_params[t].frame_end} = entry_word;
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        write_pointer <= 5'd0;
        read_pointer <= 5'd0;
      end else begin
        if (admit[t])
          write_pointer <= write_pointer + 5'd1;
        if (entry_pop_taken)
          read_pointer <= read_pointer + 5'd1;
      end

    // entries admitted and not yet walked, and walked and not yet popped
    // Both flags are registers kept equal to a pointer compare, because the
    // compares fed the walker's own take decision, through the playout's
    // start_held and entry_pop, in the same cycle. Neither distance can reach
    // 17, so the walk pointer needs no wrap bit and a distance of exactly one
    // is seen modulo 16.
    assign entry_pop_taken = entry_pop[t] && entry_valid[t];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        walk_waiting <= 1'b0;
        entry_valid[t] <= 1'b0;
      end else begin
        if (admit[t] && !walk_advance)
          walk_waiting <= 1'b1;
        else if (walk_advance && !admit[t] && write_pointer[3:0] == walk_pointer + 4'd1)
          walk_waiting <= 1'b0;
        if (walk_advance && !entry_pop_taken)
          entry_valid[t] <= 1'b1;
        else if (entry_pop_taken && !walk_advance && walk_pointer == read_pointer[3:0] + 4'd1)
          entry_valid[t] <= 1'b0;
      end

`ifndef SYNTHESIS
    // both flags against counts of their own
    int waiting_count;
    int walked_count;

    always @(posedge clk or posedge rst)
      if (rst) begin
        waiting_count <= 0;
        walked_count <= 0;
      end else begin
        if (walk_waiting != (waiting_count != 0) || entry_valid[t] != (walked_count != 0))
          $error("symbol_scheduler: stream %0d walk_waiting %0b with %0d waiting, entry_valid %0b with %0d walked",
                 t, walk_waiting, waiting_count, entry_valid[t], walked_count);
        waiting_count <= waiting_count + int'(admit[t]) - int'(walk_advance);
        walked_count <= walked_count + int'(walk_advance) - int'(entry_pop_taken);
      end
`endif

    // forecast walker
    // Before the forecast start it runs ahead over the first PREWALK samples as
    // soon as their symbols are admitted, holding the words it frees in
    // credit. From the forecast start it steps once per sample, IFFT_LATENCY
    // cycles ahead of playout.
    logic [1:0]  walk_mode;
    logic [10:0] walk_left;
    logic [1:0]  walk_size;
    logic [9:0]  prewalk;
    logic [9:0]  walk_shape;
    logic        walk_step;
    logic        walk_take;
    logic        walk_credit;

    assign walk_shape = shape_memory[walk_pointer];
    assign walk_step = forecasting ? step_tick
                     : prewalk != PREWALK_COUNT && (walk_mode != WALK_NONE || walk_waiting);
    // A stream that starts again after it was parked takes its first symbol
    // only on the forecast step of a frame start, so it plays in step.
    assign walk_take = walk_mode == WALK_NONE && walk_waiting
                       && (!running || !start_held[t] || frame_ahead);
    assign walk_credit = walk_step && walk_mode == WALK_BODY;
    assign walk_advance = walk_step && walk_mode == WALK_NONE && walk_take;
    assign walk_settled[t] = parked_idle[t] | prewalk == PREWALK_COUNT;

    always_ff @(posedge clk)
      if (walk_step && walk_take)
        start_memory[walk_pointer] <= forecasting ? forecast_position : 15'(prewalk);

    // parked with nothing left for the walker
    assign parked_idle[t] = stream_parked[t] && !head_valid[t] && !walk_waiting
                            && walk_mode == WALK_NONE;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        walk_mode <= WALK_NONE;
        walk_left <= 11'd0;
        walk_size <= SIZE_512;
        walk_pointer <= 4'd0;
        prewalk <= 10'd0;
      end else if (walk_step) begin
        if (!forecasting)
          prewalk <= prewalk + 10'd1;
        case (walk_mode)
          WALK_NONE:
            if (walk_take) begin
              walk_mode <= WALK_PREFIX;
              walk_left <= 11'(walk_shape[7:0]) - 11'd1;
              walk_size <= walk_shape[9:8];
              walk_pointer <= walk_pointer + 4'd1;
            end
          WALK_PREFIX:
            if (walk_left == 11'd1) begin
              walk_mode <= WALK_BODY;
              walk_left <= 11'(size_points(walk_size));
            end else begin
              walk_left <= walk_left - 11'd1;
            end
          default:
            if (walk_left == 11'd1)
              walk_mode <= WALK_NONE;
            else
              walk_left <= walk_left - 11'd1;
        endcase
      end

    // room at the first write, and the deadline
    // The start credit, an admission and a running credit go into the room
    // through one adder. No symbol is admitted in the forecast start cycle,
    // because every stream is full in the cycle before it, and the running credit
    // starts later. N has no bits below 9, so N + cp_len is a plain OR.
    logic        played;
    logic        increment;
    logic [12:0] room_change;
    logic [12:0] room_next;
    logic [3:0]  head_blocks;
    logic [12:0] head_length;

    assign played = sample_ce & (running | launch) & playing[t];
    assign increment = tick_running & walk_mode == WALK_BODY;
    assign head_blocks = 4'(head_points[11:9]);
    assign head_length = 13'(head_points) | 13'(head_params[t].cp_len);

    assign room_change = forecast_start ? 13'(credit)
                       : {admit[t] ? 4'd0 - head_blocks : 4'd0, 8'd0, increment};
    assign room_next = room + room_change;
    assign blocks_next = room_next[12:9];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        room <= 13'(BUFFER_WORDS);
        credit <= 10'd0;
        backlog[t] <= 13'd0;
      end else begin
        room <= room_next;
        backlog[t] <= backlog[t] - 13'(played) + (admit[t] ? head_length : 13'd0);
        if (forecast_start)
          credit <= 10'd0;
        else if (walk_credit)
          credit <= credit + 10'd1;
      end

    // descriptor faults, one pulse on admission
    always_ff @(posedge clk or posedge rst)
      if (rst)
        faults[t] <= 5'd0;
      else
        faults[t] <= admit[t] ? head_params[t].faults : 5'd0;
  end

`ifndef SYNTHESIS
  // Frame timing launches exactly COMMIT_LEAD samples after the forecast start.
  int forecast_cycles;

  always @(posedge clk or posedge rst)
    if (rst) begin
      forecast_cycles <= 0;
    end else begin
      if (forecast_start)
        forecast_cycles <= 1;
      else if (forecasting)
        forecast_cycles <= forecast_cycles + 1;
      if (launch && !(forecast_start || forecasting))
        $error("symbol_scheduler: launch without a forecast start");
      else if (launch && (forecast_start ? 0 : forecast_cycles) != 3 * COMMIT_LEAD)
        $error("symbol_scheduler: launch %0d cycles after the forecast start, not %0d",
               forecast_start ? 0 : forecast_cycles, 3 * COMMIT_LEAD);
    end
`endif

  // priming
  always_ff @(posedge clk or posedge rst)
    if (rst)
      primed <= 1'b0;
    else if (&stream_full && &walk_settled && &playout_ready && in_flight == 5'd0)
      primed <= 1'b1;

endmodule
