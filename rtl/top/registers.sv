// Control and status registers on clk_ctl. The host port reaches them through
// a four-phase handshake on held data. Stream settings are written into a
// pending set and handed to clk_dp as a whole on a commit, where they are taken
// at a frame boundary. The playlist base is handed to clk_sys on every write.
// Both transfers are repeated after the far domain comes out of reset, so a
// restart needs no host action. Status from clk_dp and clk_sys arrives as
// snapshots, whose events set sticky bits and counters here.
module registers (
  input  logic                                  clk_ctl,
  input  logic                                  rst_ctl,
  input  logic                                  rst_host_link,
  input  logic                                  rst_mem_link,
  input  logic                                  rst_dp_link,
  input  logic                                  host_reset_active,

  input  logic                                  reg_req,
  input  logic                                  reg_we,
  input  logic [11:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,
  output logic                                  reg_error,

  output logic                                  replay_enable,
  output logic                                  restart_request,
  output logic                                  memory_reset_request,
  output logic                                  host_reset_request,
  output logic                                  measure_clear,

  output logic                                  base_valid,
  output logic [26:0]                           base_data,
  input  logic                                  base_ready,

  output logic                                  settings_valid,
  output logic [dursey_pkg::STREAMS*33-1:0]     settings_data,
  input  logic                                  settings_ready,

  input  logic                                  dp_snapshot_valid,
  input  logic [dursey_pkg::STREAMS*8+58:0]     dp_snapshot_data,
  output logic                                  dp_delivered_sequence,
  input  logic                                  memory_snapshot_valid,
  input  logic [105:0]                          memory_snapshot_data,
  input  logic                                  host_snapshot_valid,
  input  logic [15:0]                           host_snapshot_data,
  output logic [31:0]                           host_session,

  input  logic                                  reference_ok,
  input  logic                                  dac_locked,
  input  logic                                  dp_clock_ok,
  input  logic [15:0]                           reference_edges,
  input  logic [2:0]                            dp_state,
  input  logic                                  event_lost,
  input  logic                                  event_out_of_band,
  input  logic                                  event_unlock,
  input  logic                                  event_slip,
  input  logic                                  event_restart,
  output logic                                  fault
);

  import dursey_pkg::*;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_VERSION = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_COMMAND = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_EVENTS = 10'h005;
  localparam logic [9:0] ADDR_REFERENCE = 10'h006;
  localparam logic [9:0] ADDR_PLAYLIST_BASE = 10'h008;
  localparam logic [9:0] ADDR_PLAYLIST_SWAP = 10'h009;
  localparam logic [9:0] ADDR_SETTINGS_STATUS = 10'h00a;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h00c;
  localparam logic [9:0] ADDR_SLIP_COUNT = 10'h00d;
  localparam logic [9:0] ADDR_RELOCK_COUNT = 10'h00e;
  localparam logic [9:0] ADDR_MISSING_COUNT = 10'h00f;
  localparam logic [9:0] ADDR_GRID_WAIT = 10'h010;
  localparam logic [9:0] ADDR_SDRAM_BUSY = 10'h011;
  localparam logic [9:0] ADDR_SDRAM_WINDOW = 10'h012;
  localparam logic [9:0] ADDR_ROW_CROSSINGS = 10'h013;
  localparam logic [9:0] ADDR_ETH_RX_FRAMES = 10'h014;
  localparam logic [9:0] ADDR_ETH_RX_DROPPED = 10'h015;
  localparam logic [9:0] ADDR_ETH_RX_FCS_ERRORS = 10'h016;
  localparam logic [9:0] ADDR_ETH_RX_OVERFLOW = 10'h017;
  localparam logic [9:0] ADDR_HOST_SESSION = 10'h018;
  localparam logic [9:0] ADDR_STREAM_ENABLE = 10'h020;
  localparam logic [9:0] ADDR_OUTPUT_EVENTS = 10'h021;
  localparam logic [9:0] ADDR_PHASE_INCREMENT = 10'h040;
  localparam logic [9:0] ADDR_STREAM_STATUS = 10'h060;

  localparam logic [31:0] DEVICE_ID = 32'h4455_5253;
  localparam logic [31:0] MAP_VERSION = 32'h0001_0001;

  // bus slave
  logic request;
  wire access = request && !reg_ack;
  wire write = access && reg_we;
  wire [9:0] word = reg_addr[11:2];
  wire aligned = reg_addr[1:0] == 2'b00;
  wire in_phase = word >= ADDR_PHASE_INCREMENT && word < ADDR_PHASE_INCREMENT + 10'(STREAMS);
  wire in_status = word >= ADDR_STREAM_STATUS && word < ADDR_STREAM_STATUS + 10'(STREAMS);
  wire [3:0] stream_index = 4'(word[4:0]);

  cdc_sync request_sync (
    .clk(clk_ctl), .rst(rst_host_link), .level_in(reg_req), .level_out(request)
  );

  // stored state
  logic [31:0] pending_phase [STREAMS];
  logic [STREAMS-1:0] pending_enable;
  logic [31:0] committed_phase [STREAMS];
  logic [STREAMS-1:0] committed_enable;
  logic [26:0] playlist_base;
  logic [5:0] events;
  logic [STREAMS-1:0][7:0] stream_status;
  logic [31:0] slip_count;
  logic [31:0] relock_count;
  logic [31:0] missing_count;
  logic [7:0] settings_frame;
  logic [31:0] frame_count;
  logic playing;
  logic primed;
  logic swap_pending;
  logic [7:0] swap_frame;
  logic [15:0] grid_wait;
  logic [15:0] row_crossings;
  logic [31:0] sdram_busy;
  logic [31:0] sdram_window;
  logic sdram_ready;
  logic [1:0] side_ready;
  logic [1:0][5:0] output_events;
  logic [3:0][31:0] eth_counts;
  logic settings_busy;
  logic base_busy;

  // read side
  logic [31:0] read_value;
  logic read_hit;
  logic write_hit;

  always_comb begin
    read_value = '0;
    read_hit = 1'b1;
    write_hit = 1'b0;
    case (word)
      ADDR_ID: read_value = DEVICE_ID;
      ADDR_VERSION: read_value = MAP_VERSION;
      ADDR_CONTROL: begin
        read_value = {31'd0, replay_enable};
        write_hit = 1'b1;
      end
      ADDR_COMMAND: write_hit = 1'b1;
      ADDR_STATUS:
        read_value = {18'd0, side_ready, sdram_ready, dp_state, swap_pending, base_busy, settings_busy,
                      primed, playing, dp_clock_ok, dac_locked, reference_ok};
      ADDR_EVENTS: begin
        read_value = {26'd0, events};
        write_hit = 1'b1;
      end
      ADDR_REFERENCE: read_value = {16'd0, reference_edges};
      ADDR_PLAYLIST_BASE: begin
        read_value = {5'd0, playlist_base};
        write_hit = 1'b1;
      end
      ADDR_PLAYLIST_SWAP: read_value = {23'd0, swap_pending, swap_frame};
      ADDR_SETTINGS_STATUS: read_value = {23'd0, settings_busy, settings_frame};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_SLIP_COUNT: read_value = slip_count;
      ADDR_RELOCK_COUNT: read_value = relock_count;
      ADDR_MISSING_COUNT: read_value = missing_count;
      ADDR_GRID_WAIT: read_value = {16'd0, grid_wait};
      ADDR_SDRAM_BUSY: read_value = sdram_busy;
      ADDR_SDRAM_WINDOW: read_value = sdram_window;
      ADDR_ROW_CROSSINGS: read_value = {16'd0, row_crossings};
      ADDR_ETH_RX_FRAMES: read_value = eth_counts[0];
      ADDR_ETH_RX_DROPPED: read_value = eth_counts[1];
      ADDR_ETH_RX_FCS_ERRORS: read_value = eth_counts[2];
      ADDR_ETH_RX_OVERFLOW: read_value = eth_counts[3];
      ADDR_HOST_SESSION: read_value = host_session;
      ADDR_OUTPUT_EVENTS: begin
        read_value = {18'd0, output_events[1], 2'd0, output_events[0]};
        write_hit = 1'b1;
      end
      ADDR_STREAM_ENABLE: begin
        read_value = {20'd0, pending_enable};
        write_hit = 1'b1;
      end
      default:
        if (in_phase || in_status) begin
          for (int s = 0; s < STREAMS; s++)
            if (stream_index == 4'(s))
              read_value = in_phase ? pending_phase[s] : {24'd0, stream_status[s]};
          write_hit = 1'b1;
        end else begin
          read_hit = 1'b0;
        end
    endcase
  end

  wire accepted = aligned && (reg_we ? write_hit : read_hit);
  wire write_ok = write && accepted;

  always_ff @(posedge clk_ctl or posedge rst_host_link)
    if (rst_host_link) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_we || !accepted ? 32'd0 : read_value;
      reg_error <= !accepted;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end

  // control and commands
  logic commit_command;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      replay_enable <= 1'b0;
      commit_command <= 1'b0;
      restart_request <= 1'b0;
      memory_reset_request <= 1'b0;
      host_reset_request <= 1'b0;
      measure_clear <= 1'b0;
    end else begin
      if (write_ok && word == ADDR_CONTROL) replay_enable <= reg_wdata[0];
      commit_command <= write_ok && word == ADDR_COMMAND && reg_wdata[0];
      restart_request <= write_ok && word == ADDR_COMMAND && reg_wdata[1];
      memory_reset_request <= write_ok && word == ADDR_COMMAND && reg_wdata[2];
      host_reset_request <= write_ok && word == ADDR_COMMAND && reg_wdata[3];
      measure_clear <= write_ok && word == ADDR_COMMAND && reg_wdata[4];
    end

  // pending stream settings
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      for (int s = 0; s < STREAMS; s++) pending_phase[s] <= '0;
      pending_enable <= '1;
    end else if (write_ok) begin
      if (word == ADDR_STREAM_ENABLE) pending_enable <= reg_wdata[STREAMS-1:0];
      for (int s = 0; s < STREAMS; s++)
        if (in_phase && stream_index == 4'(s)) pending_phase[s] <= reg_wdata;
    end

  // datapath snapshot fields, laid out by dp_status
  wire [STREAMS*8-1:0] snapshot_status = dp_snapshot_data[STREAMS*8+57:58];
  wire [11:0] snapshot_side_events = dp_snapshot_data[57:46];
  wire snapshot_missing = dp_snapshot_data[43];
  wire snapshot_taken = dp_snapshot_data[42];
  wire snapshot_sequence = dp_snapshot_data[STREAMS*8+58];

  // A datapath restart can repeat a snapshot that was already counted, so
  // its events are taken only when its sequence bit is new.
  wire snapshot_events = dp_snapshot_valid && snapshot_sequence != dp_delivered_sequence;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) dp_delivered_sequence <= 1'b0;
    else if (dp_snapshot_valid) dp_delivered_sequence <= snapshot_sequence;

  // settings hand-over to clk_dp
  logic commit_queued;
  logic settings_resend;
  logic settings_send;
  wire settings_start = !settings_send && settings_ready && (commit_queued || settings_resend);

  // The committed set is the held word of the handshake and must not change
  // until settings_ready returns, so it is loaded only at settings_start.
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      for (int s = 0; s < STREAMS; s++) committed_phase[s] <= '0;
      committed_enable <= '1;
      commit_queued <= 1'b0;
    end else begin
      if (settings_start && commit_queued) begin
        for (int s = 0; s < STREAMS; s++) committed_phase[s] <= pending_phase[s];
        committed_enable <= pending_enable;
      end
      if (commit_command) commit_queued <= 1'b1;
      else if (settings_start) commit_queued <= 1'b0;
    end

  // Busy lasts until the snapshot that reports the take has arrived, so that
  // settings_frame is already up to date when busy falls.
  logic settings_unreported;

  always_ff @(posedge clk_ctl or posedge rst_dp_link)
    if (rst_dp_link) begin
      settings_resend <= 1'b1;
      settings_send <= 1'b0;
      settings_unreported <= 1'b0;
    end else begin
      if (settings_start) begin
        settings_resend <= 1'b0;
        settings_send <= 1'b1;
      end else if (settings_valid && settings_ready) begin
        settings_send <= 1'b0;
      end
      if (settings_start) settings_unreported <= 1'b1;
      else if (dp_snapshot_valid && snapshot_taken) settings_unreported <= 1'b0;
    end

  assign settings_valid = settings_send;
  assign settings_busy = commit_queued || settings_resend || settings_send || !settings_ready
                         || settings_unreported;

  always_comb
    for (int s = 0; s < STREAMS; s++)
      settings_data[33*s +: 33] = {committed_enable[s], committed_phase[s]};

  // playlist base hand-over to clk_sys
  logic base_dirty;
  logic base_resend;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      playlist_base <= '0;
      base_dirty <= 1'b0;
    end else begin
      if (write_ok && word == ADDR_PLAYLIST_BASE) begin
        playlist_base <= {reg_wdata[26:3], 3'b000};
        base_dirty <= 1'b1;
      end else if (base_valid && base_ready) begin
        base_dirty <= 1'b0;
      end
    end

  always_ff @(posedge clk_ctl or posedge rst_mem_link)
    if (rst_mem_link) base_resend <= 1'b1;
    else if (base_valid && base_ready) base_resend <= 1'b0;

  assign base_valid = base_dirty || base_resend;
  assign base_data = playlist_base;
  assign base_busy = base_valid || !base_ready;

  // datapath snapshot
  always_ff @(posedge clk_ctl or posedge rst_dp_link)
    if (rst_dp_link) begin
      frame_count <= '0;
      playing <= 1'b0;
      primed <= 1'b0;
      side_ready <= '0;
    end else if (dp_snapshot_valid) begin
      frame_count <= dp_snapshot_data[33:2];
      playing <= dp_snapshot_data[1];
      primed <= dp_snapshot_data[0];
      side_ready <= dp_snapshot_data[45:44];
    end

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) settings_frame <= '0;
    else if (dp_snapshot_valid && snapshot_taken) settings_frame <= dp_snapshot_data[41:34];

  // memory snapshot
  always_ff @(posedge clk_ctl or posedge rst_mem_link)
    if (rst_mem_link) begin
      sdram_ready <= 1'b0;
      swap_pending <= 1'b0;
      swap_frame <= '0;
      grid_wait <= '0;
      row_crossings <= '0;
      sdram_busy <= '0;
      sdram_window <= '0;
    end else if (memory_snapshot_valid) begin
      row_crossings <= memory_snapshot_data[105:90];
      sdram_ready <= memory_snapshot_data[89];
      swap_pending <= memory_snapshot_data[88];
      swap_frame <= memory_snapshot_data[87:80];
      grid_wait <= memory_snapshot_data[79:64];
      sdram_busy <= memory_snapshot_data[63:32];
      sdram_window <= memory_snapshot_data[31:0];
    end

  // host port counters
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) eth_counts <= '0;
    else if (host_snapshot_valid)
      for (int e = 0; e < 4; e++) eth_counts[e] <= eth_counts[e] + 32'(host_snapshot_data[4*e +: 4]);

  // Session number for the host port: bits 31:16 count the port resets since
  // configuration and bits 15:0 come from a free-running counter. The value is
  // fixed on the first cycle of each port reset, long before the port leaves
  // it. These flops start from their configuration values and take no reset,
  // because the count must survive rst_ctl.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] free_count = '0;
  logic [15:0] port_resets = '0;
  logic host_reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  wire [15:0] next_port_resets = port_resets == 16'hffff ? 16'd1 : port_resets + 16'd1;

  always_ff @(posedge clk_ctl) begin
    free_count <= free_count + 16'd1;
    host_reset_seen <= host_reset_active;
    if (host_reset_active && !host_reset_seen) begin
      port_resets <= next_port_resets;
      host_session <= {next_port_resets, free_count};
    end
  end

  // sticky events; an event in the cycle of a clear is kept
  wire [5:0] event_set = {
    event_restart,
    snapshot_events && snapshot_missing,
    event_slip,
    event_unlock,
    event_out_of_band,
    event_lost
  };
  wire [5:0] event_clear = write_ok && word == ADDR_EVENTS ? reg_wdata[5:0] : 6'd0;
  wire clear_outputs = write_ok && word == ADDR_OUTPUT_EVENTS;
  wire [5:0] left_clear = clear_outputs ? reg_wdata[5:0] : 6'd0;
  wire [5:0] right_clear = clear_outputs ? reg_wdata[13:8] : 6'd0;
  wire [11:0] output_set = snapshot_events ? snapshot_side_events : 12'd0;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      events <= '0;
      output_events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      output_events[0] <= (output_events[0] & ~left_clear) | output_set[5:0];
      output_events[1] <= (output_events[1] & ~right_clear) | output_set[11:6];
    end

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      stream_status <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        logic [7:0] clear;
        clear = write_ok && in_status && stream_index == 4'(s) ? reg_wdata[7:0] : 8'd0;
        stream_status[s] <= (stream_status[s] & ~clear)
                            | (snapshot_events ? snapshot_status[8*s +: 8] : 8'd0);
      end
    end

  // counters
  logic dp_clock_ok_previous;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      slip_count <= '0;
      relock_count <= '0;
      missing_count <= '0;
      dp_clock_ok_previous <= 1'b0;
    end else begin
      dp_clock_ok_previous <= dp_clock_ok;
      if (event_slip) slip_count <= slip_count + 32'd1;
      if (dp_clock_ok_previous && !dp_clock_ok) relock_count <= relock_count + 32'd1;
      if (snapshot_events && snapshot_missing) missing_count <= missing_count + 32'd1;
    end

  // a restart of an output side alone is no fault
  assign fault = |events[4:0] || |stream_status || |output_events[0][5:1] || |output_events[1][5:1];

endmodule
