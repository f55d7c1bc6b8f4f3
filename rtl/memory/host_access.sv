// Host port side of the SDRAM controller.
// Writes are staged in a two-slot buffer of 32 words and handed to the controller as
// runs that break only at 64-byte boundaries and row ends, so a replay read sees each
// aligned 64-byte block either old or new. Reads are split into runs of at most 32
// words within a row and wait until every accepted write has reached the SDRAM.
module host_access (
  input  logic clk_sys,
  input  logic rst_sys,
  input  logic init_done,

  // host write port
  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [23:0] host_wr_addr,
  input  logic [63:0] host_wr_data,
  input  logic        host_wr_last,

  // memory reset handshake, writes refused and then every taken word written
  input  logic        write_hold,
  output logic        write_held,

  // host read port
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [23:0] host_rd_addr,
  input  logic [7:0]  host_rd_len,
  output logic        host_rd_data_valid,
  output logic [63:0] host_rd_data,
  output logic        host_rd_data_last,

  // to sdram_ctrl
  output logic        host_read_valid,
  input  logic        host_read_ready,
  output logic [23:0] host_read_addr,
  output logic [4:0]  host_read_len,
  output logic        host_read_last,
  output logic        host_write_valid,
  input  logic        host_write_ready,
  output logic [23:0] host_write_addr,
  output logic [4:0]  host_write_len,
  output logic        host_write_slot,
  input  logic        host_write_done,
  input  logic        wbuf_read,
  input  logic [5:0]  wbuf_addr,
  output logic [63:0] wbuf_data,
  input  logic        rd_valid,
  input  logic        rd_host,
  input  logic        rd_last,
  input  logic        rd_last_run,
  input  logic [63:0] rd_data
);

  logic fill_slot;
  logic [5:0] fill_count;
  logic [23:0] fill_start;
  logic [23:0] next_addr;
  logic in_burst;
  logic [1:0] slot_full;
  logic [1:0][23:0] slot_addr;
  logic [1:0][4:0] slot_len;
  logic write_head;
  logic write_active;

  logic wr_accept;
  logic [23:0] word_addr;
  logic [23:0] word_next;
  logic [5:0] count_next;
  logic close_run;
  logic next_row_end;
  logic next_block_end;
  logic fill_late;
  logic fill_last;

  assign host_wr_ready = init_done && !slot_full[fill_slot] && !write_hold;
  assign wr_accept = host_wr_valid && host_wr_ready;
  assign word_addr = in_burst ? next_addr : host_wr_addr;
  assign word_next = word_addr + 24'd1;
  assign count_next = fill_count + 6'd1;
  // Inside a burst the row and block ends of the next word are known a cycle early,
  // and the fill flags (count at least 24, count 31) are kept beside the count.
  assign close_run = host_wr_last || (in_burst ? next_row_end : host_wr_addr[8:0] == 9'h1FF)
                     || ((in_burst ? next_block_end : host_wr_addr[2:0] == 3'h7) && fill_late)
                     || fill_last;

  // Write buffer, two slots of 32 words in block RAMs with their output registers,
  // and a register behind them that can sit near the PHY's write stage. That makes
  // three cycles, so each word is read a cycle before the controller asks for it. The
  // controller reads a run's words in consecutive cycles from word 0 of the head slot,
  // which is the next word after a read and word 0 of the head slot otherwise.
  // The block reads only while a run is taken (write_active). The head slot is then
  // full and never written, and the controller's first access comes two cycles after
  // it takes the run, so word 0 is read in time.
  logic buffer_read;
  logic [5:0] buffer_address;
  logic [63:0] buffer_q;

  assign buffer_read = write_active;
  assign buffer_address = wbuf_read ? {wbuf_addr[5], wbuf_addr[4:0] + 5'd1} : {write_head, 5'd0};

  block_ram_registered #(.DEPTH(64), .WIDTH(64)) buffer (
    .clk(clk_sys),
    .write_enable(wr_accept),
    .write_address({fill_slot, fill_count[4:0]}),
    .write_data(host_wr_data),
    .read_enable(buffer_read),
    .read_address(buffer_address),
    .output_enable(1'b1),
    .read_data(buffer_q)
  );

  always_ff @(posedge clk_sys) wbuf_data <= buffer_q;

`ifndef SYNTHESIS
  // read-ahead check
  logic ahead_read;
  logic [5:0] ahead_address;

  always @(posedge clk_sys) begin
    ahead_read <= buffer_read;
    ahead_address <= buffer_address;
    if (wbuf_read && !(ahead_read && ahead_address == wbuf_addr))
      $error("host_access: write buffer word %0d asked for, word %0d read ahead", wbuf_addr, ahead_address);
  end
`endif

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      fill_slot <= 1'b0;
      fill_count <= '0;
      fill_start <= '0;
      next_addr <= '0;
      next_row_end <= 1'b0;
      next_block_end <= 1'b0;
      fill_late <= 1'b0;
      fill_last <= 1'b0;
      in_burst <= 1'b0;
      slot_full <= '0;
      slot_addr <= '0;
      slot_len <= '0;
      write_head <= 1'b0;
      write_active <= 1'b0;
    end else begin
      if (wr_accept) begin
        in_burst <= !host_wr_last;
        next_addr <= word_next;
        next_row_end <= word_addr[8:0] == 9'h1FE;
        next_block_end <= word_addr[2:0] == 3'h6;
        if (fill_count == 6'd0) fill_start <= word_addr;
        if (close_run) begin
          slot_full[fill_slot] <= 1'b1;
          slot_addr[fill_slot] <= fill_count == 6'd0 ? word_addr : fill_start;
          slot_len[fill_slot] <= fill_count[4:0];
          fill_slot <= !fill_slot;
          fill_count <= '0;
          fill_late <= 1'b0;
          fill_last <= 1'b0;
        end else begin
          fill_count <= count_next;
          fill_late <= count_next >= 6'd24;
          fill_last <= count_next == 6'd31;
        end
      end

      if (host_write_valid && host_write_ready) write_active <= 1'b1;
      if (host_write_done) begin
        slot_full[write_head] <= 1'b0;
        write_head <= !write_head;
        write_active <= 1'b0;
      end
    end
  end

  // A write answered OK has its last word in a full slot, so a memory reset waits
  // until both slots are written. Words of a write cut short by the hold stay in
  // the fill slot and are dropped with the reset, since that write is refused.
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) write_held <= 1'b0;
    else write_held <= write_hold && slot_full == 2'b00;

  assign host_write_valid = slot_full[write_head] && !write_active;
  assign host_write_addr = slot_addr[write_head];
  assign host_write_len = slot_len[write_head];
  assign host_write_slot = write_head;

  // reads, the run length is registered in two steps ahead of the request
  logic read_busy;
  logic [23:0] read_addr;
  logic [8:0] read_left;
  logic writes_drained;
  logic [9:0] row_left;
  logic [5:0] left_words;
  logic [5:0] run_words;
  logic [1:0] words_ready;

  assign host_rd_ready = init_done && !read_busy;

  assign host_read_valid = read_busy && writes_drained && words_ready[1];
  assign host_read_addr = read_addr;
  assign host_read_len = 5'(run_words - 6'd1);
  assign host_read_last = read_left == 9'(run_words);

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      read_busy <= 1'b0;
      read_addr <= '0;
      read_left <= '0;
      row_left <= '0;
      left_words <= '0;
      run_words <= '0;
      words_ready <= '0;
      writes_drained <= 1'b0;
    end else begin
      // A write accepted before a read request is seen here before the request is
      // ready, because words_ready follows the request by two cycles.
      writes_drained <= slot_full == 2'b00 && fill_count == 6'd0 && !in_burst;

      // run length, the row end and the words left first, then the smaller of them
      row_left <= 10'd512 - {1'b0, read_addr[8:0]};
      left_words <= read_left < 9'd32 ? read_left[5:0] : 6'd32;
      run_words <= row_left < 10'(left_words) ? row_left[5:0] : left_words;
      words_ready <= {words_ready[0], read_busy};

      if (host_rd_valid && host_rd_ready) begin
        read_busy <= 1'b1;
        read_addr <= host_rd_addr;
        read_left <= {1'b0, host_rd_len} + 9'd1;
        words_ready <= '0;
      end else if (host_read_valid && host_read_ready) begin
        read_addr <= read_addr + 24'(run_words);
        read_left <= read_left - 9'(run_words);
        words_ready <= '0;
        if (read_left == 9'(run_words)) read_busy <= 1'b0;
      end
    end
  end

  assign host_rd_data_valid = rd_valid && rd_host;
  assign host_rd_data = rd_data;
  assign host_rd_data_last = rd_valid && rd_host && rd_last && rd_last_run;

endmodule
