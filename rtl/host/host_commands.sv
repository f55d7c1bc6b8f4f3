// Command pipeline of the host port on clk_sys.
// Parse takes the next published frame only after the previous one has
// committed, reads its headers and decides from E, the session and the reply
// store how the command is handled. Execute releases the command's slot and
// makes the register or SDRAM access, and commit fills the slot, steps E,
// queues the reply and frees the frame in the receive FIFO.
module host_commands #(
  parameter int FIFO_WORDS = 1536
) (
  input  logic        clk_sys,
  input  logic        rst_host,

  // receive FIFO
  output logic [10:0] fifo_read_address,
  input  logic [31:0] fifo_read_data,
  input  logic [7:0]  frames_written,
  output logic        fifo_free,
  output logic [10:0] fifo_free_words,

  // register bus
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack_sync,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  // SDRAM host port
  output logic        host_wr_valid,
  input  logic        host_wr_ready,
  output logic [23:0] host_wr_addr,
  output logic [63:0] host_wr_data,
  output logic        host_wr_last,
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [23:0] host_rd_addr,
  output logic [7:0]  host_rd_len,
  input  logic        host_rd_data_valid,
  input  logic [63:0] host_rd_data,
  input  logic        host_rd_data_last,
  input  logic        memory_in_reset,

  input  logic [31:0] session,
  output logic [31:0] expected,

  // reply queue to the sender
  output logic        reply_valid,
  input  logic        reply_take,
  output logic        reply_arp,
  output logic        reply_stored,
  output logic [1:0]  reply_slot,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [7:0]  reply_opcode,
  output logic [7:0]  reply_status,
  output logic [10:0] reply_length,
  output logic [31:0] reply_sequence,
  output logic [31:0] reply_sum,
  input  logic        sender_busy,
  input  logic [1:0]  sender_slot,

  // reply store data
  input  logic [8:0]  store_read_address,
  output logic [63:0] store_read_data,

  output logic        command_done
);

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'd1;
  localparam logic [7:0] STATUS_NOT_READY = 8'd2;
  localparam logic [7:0] STATUS_AHEAD = 8'd3;
  localparam logic [7:0] STATUS_STALE = 8'd4;
  localparam logic [7:0] STATUS_SESSION = 8'd5;
  localparam logic [7:0] STATUS_VERSION = 8'd6;

  function automatic logic [10:0] address_step(input logic [10:0] address);
    return address == 11'(FIFO_WORDS - 1) ? 11'd0 : address + 11'd1;
  endfunction

  // checksum of one 64-bit word, byte 0 in the high half of the first term
  function automatic logic [17:0] word_sum(input logic [63:0] data);
    logic [17:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++) sum = sum + 18'({data[16*i +: 8], data[16*i+8 +: 8]});
    return sum;
  endfunction

  typedef enum logic [4:0] {
    WAIT_FRAME, HEADER, DECIDE, INTERLOCK, EXECUTE,
    REGISTER_REQUEST, REGISTER_RELEASE,
    WRITE_LOW, WRITE_HIGH, WRITE_OFFER,
    READ_REQUEST, READ_DATA,
    REPLY, FREE
  } state_t;
  state_t state;

  // FIFO reader
  logic [10:0] record_address;
  logic [7:0] frames_taken;
  logic [4:0] header_cycle;
  logic data_ready;
  logic advance;

  // parsed fields
  logic frame_arp;
  logic [10:0] record_words;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] udp_length;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic [7:0] opcode;
  logic [7:0] version;
  logic [15:0] length;
  logic [31:0] sequence_number;
  logic [31:0] command_session;
  logic [31:0] address;

  // command rules
  wire [15:0] payload = udp_length - 16'd8;
  wire register_command = opcode == 8'd1 || opcode == 8'd2;
  wire memory_command = opcode == 8'd3 || opcode == 8'd4;
  wire register_ok = length == 16'd4 && address[1:0] == 2'd0 && address < 32'h1000
                     && payload == (opcode == 8'd2 ? 16'd20 : 16'd16);
  wire memory_ok = length >= 16'd8 && length <= 16'd1024 && length[2:0] == 3'd0 && address[2:0] == 3'd0
                   && 33'(address) + 33'(length) <= 33'h0800_0000
                   && payload == (opcode == 8'd3 ? length + 16'd16 : 16'd16);
  wire command_bad = !(register_command && register_ok) && !(memory_command && memory_ok);
  wire [31:0] distance = sequence_number - expected;
  wire [1:0] slot = sequence_number[1:0];

  // reply store
  logic [3:0] slot_valid;
  logic [31:0] slot_tag [4];
  logic [7:0] slot_opcode [4];
  logic [7:0] slot_status [4];
  logic [10:0] slot_length [4];
  logic [31:0] slot_sum [4];
  logic [63:0] store [512];
  logic store_write;
  logic [8:0] store_write_address;
  logic [63:0] store_write_data;

  always_ff @(posedge clk_sys) begin
    if (store_write) store[store_write_address] <= store_write_data;
    store_read_data <= store[store_read_address];
  end

  // reply queue of two
  logic [1:0] queue_count;
  logic queue_head;
  logic queue_arp [2];
  logic queue_stored [2];
  logic [1:0] queue_slot [2];
  logic [47:0] queue_mac [2];
  logic [31:0] queue_ip [2];
  logic [15:0] queue_port [2];
  logic [7:0] queue_opcode [2];
  logic [7:0] queue_status [2];
  logic [10:0] queue_length [2];
  logic [31:0] queue_sequence [2];
  logic [31:0] queue_sum [2];

  wire queue_tail = queue_head ^ queue_count[0];
  assign reply_valid = queue_count != 2'd0;
  assign reply_arp = queue_arp[queue_head];
  assign reply_stored = queue_stored[queue_head];
  assign reply_slot = queue_slot[queue_head];
  assign reply_mac = queue_mac[queue_head];
  assign reply_ip = queue_ip[queue_head];
  assign reply_port = queue_port[queue_head];
  assign reply_opcode = queue_opcode[queue_head];
  assign reply_status = queue_status[queue_head];
  assign reply_length = queue_length[queue_head];
  assign reply_sequence = queue_sequence[queue_head];
  assign reply_sum = queue_sum[queue_head];

  // a slot is busy while a reply from it is queued or going out
  logic slot_busy;

  always_comb begin
    slot_busy = sender_busy && sender_slot == slot;
    for (int e = 0; e < 2; e++)
      if ((e == 0 ? queue_count != 2'd0 : queue_count == 2'd2)
          && queue_stored[queue_head ^ 1'(e)] && queue_slot[queue_head ^ 1'(e)] == slot)
        slot_busy = 1'b1;
  end

  // reply being prepared
  logic pending_arp;
  logic [7:0] pending_opcode;
  logic pending_stored;
  logic pending_commit;
  logic [7:0] pending_status;
  logic [10:0] pending_length;
  logic [31:0] pending_sum;
  logic [7:0] word_count;

  wire [7:0] memory_words = length[10:3];

  always_ff @(posedge clk_sys or posedge rst_host)
    if (rst_host) begin
      state <= WAIT_FRAME;
      record_address <= '0;
      frames_taken <= '0;
      header_cycle <= '0;
      data_ready <= 1'b0;
      fifo_read_address <= '0;
      fifo_free <= 1'b0;
      fifo_free_words <= '0;
      frame_arp <= 1'b0;
      record_words <= '0;
      source_mac <= '0;
      source_ip <= '0;
      source_port <= '0;
      udp_length <= '0;
      arp_mac <= '0;
      arp_ip <= '0;
      opcode <= '0;
      version <= '0;
      length <= '0;
      sequence_number <= '0;
      command_session <= '0;
      address <= '0;
      expected <= '0;
      slot_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        slot_tag[s] <= '0;
        slot_opcode[s] <= '0;
        slot_status[s] <= '0;
        slot_length[s] <= '0;
        slot_sum[s] <= '0;
      end
      store_write <= 1'b0;
      store_write_address <= '0;
      store_write_data <= '0;
      queue_count <= '0;
      queue_head <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        queue_arp[e] <= 1'b0;
        queue_stored[e] <= 1'b0;
        queue_slot[e] <= '0;
        queue_mac[e] <= '0;
        queue_ip[e] <= '0;
        queue_port[e] <= '0;
        queue_opcode[e] <= '0;
        queue_status[e] <= '0;
        queue_length[e] <= '0;
        queue_sequence[e] <= '0;
        queue_sum[e] <= '0;
      end
      pending_arp <= 1'b0;
      pending_opcode <= '0;
      pending_stored <= 1'b0;
      pending_commit <= 1'b0;
      pending_status <= '0;
      pending_length <= '0;
      pending_sum <= '0;
      word_count <= '0;
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      host_wr_valid <= 1'b0;
      host_wr_addr <= '0;
      host_wr_data <= '0;
      host_wr_last <= 1'b0;
      host_rd_valid <= 1'b0;
      host_rd_addr <= '0;
      host_rd_len <= '0;
      command_done <= 1'b0;
    end else begin
      data_ready <= !advance;
      fifo_free <= 1'b0;
      store_write <= 1'b0;
      command_done <= 1'b0;
      if (advance) fifo_read_address <= address_step(fifo_read_address);

      if (reply_take) begin
        queue_head <= !queue_head;
        queue_count <= queue_count - 2'd1;
      end

      case (state)
        WAIT_FRAME: begin
          header_cycle <= '0;
          if (frames_written != frames_taken) state <= HEADER;
        end

        // word j of the record is on the read port in cycle j + 1
        HEADER: begin
          header_cycle <= header_cycle + 5'd1;
          case (header_cycle)
            5'd1: begin
              frame_arp <= fifo_read_data[31];
              record_words <= fifo_read_data[21:11];
            end
            5'd4: source_mac[47:16] <= {fifo_read_data[7:0], fifo_read_data[15:8], fifo_read_data[23:16],
                                        fifo_read_data[31:24]};
            5'd5: source_mac[15:0] <= {fifo_read_data[7:0], fifo_read_data[15:8]};
            5'd8: arp_mac[47:16] <= {fifo_read_data[7:0], fifo_read_data[15:8], fifo_read_data[23:16],
                                     fifo_read_data[31:24]};
            5'd9: begin
              arp_mac[15:0] <= {fifo_read_data[7:0], fifo_read_data[15:8]};
              arp_ip[31:16] <= {fifo_read_data[23:16], fifo_read_data[31:24]};
              source_ip <= {fifo_read_data[7:0], fifo_read_data[15:8], fifo_read_data[23:16],
                            fifo_read_data[31:24]};
            end
            5'd10: arp_ip[15:0] <= {fifo_read_data[7:0], fifo_read_data[15:8]};
            5'd11: source_port <= {fifo_read_data[7:0], fifo_read_data[15:8]};
            5'd12: udp_length <= {fifo_read_data[7:0], fifo_read_data[15:8]};
            5'd13: begin
              opcode <= fifo_read_data[7:0];
              version <= fifo_read_data[15:8];
              length <= fifo_read_data[31:16];
            end
            5'd14: sequence_number <= fifo_read_data;
            5'd15: command_session <= fifo_read_data;
            5'd16: begin
              address <= fifo_read_data;
              state <= DECIDE;
            end
            default: ;
          endcase
        end

        DECIDE: begin
          pending_arp <= frame_arp;
          pending_opcode <= opcode;
          pending_stored <= 1'b0;
          pending_commit <= 1'b0;
          pending_length <= '0;
          pending_sum <= '0;
          state <= REPLY;
          if (frame_arp) ;
          else if (version != 8'd1) pending_status <= STATUS_VERSION;
          else if (command_session != session || command_session == 32'd0) pending_status <= STATUS_SESSION;
          else if (distance == 32'd0) state <= INTERLOCK;
          else if (distance[31] && distance >= 32'hFFFF_FFFC) begin
            if (slot_valid[slot] && slot_tag[slot] == sequence_number) begin
              pending_stored <= 1'b1;
              pending_opcode <= slot_opcode[slot];
              pending_status <= slot_status[slot];
              pending_length <= slot_length[slot];
              pending_sum <= slot_sum[slot];
            end else begin
              pending_status <= STATUS_STALE;
            end
          end else if (distance[31]) pending_status <= STATUS_STALE;
          else pending_status <= STATUS_AHEAD;
        end

        // The slot is released before any access, so a copy of the command
        // four places earlier can never get a part-written slot.
        INTERLOCK:
          if (!slot_busy) begin
            slot_valid[slot] <= 1'b0;
            state <= EXECUTE;
          end

        EXECUTE: begin
          pending_status <= STATUS_OK;
          pending_stored <= 1'b1;
          pending_commit <= 1'b1;
          word_count <= '0;
          if (command_bad) begin
            pending_status <= STATUS_BAD_COMMAND;
            state <= REPLY;
          end else if (memory_command && memory_in_reset) begin
            pending_status <= STATUS_NOT_READY;
            pending_stored <= 1'b0;
            pending_commit <= 1'b0;
            state <= REPLY;
          end else if (register_command) begin
            reg_we <= opcode == 8'd2;
            reg_addr <= address[11:0];
            reg_wdata <= fifo_read_data;
            state <= REGISTER_REQUEST;
          end else if (opcode == 8'd3) begin
            state <= WRITE_LOW;
          end else begin
            host_rd_valid <= 1'b1;
            host_rd_addr <= address[26:3];
            host_rd_len <= memory_words - 8'd1;
            pending_length <= length[10:0];
            state <= READ_REQUEST;
          end
        end

        // four-phase register access
        REGISTER_REQUEST: begin
          reg_req <= 1'b1;
          if (reg_req && reg_ack_sync) begin
            reg_req <= 1'b0;
            if (reg_error) pending_status <= STATUS_BAD_COMMAND;
            else if (!reg_we) begin
              pending_length <= 11'd4;
              pending_sum <= 32'({reg_rdata[7:0], reg_rdata[15:8]}) + 32'({reg_rdata[23:16], reg_rdata[31:24]});
              store_write <= 1'b1;
              store_write_address <= {slot, 7'd0};
              store_write_data <= {32'd0, reg_rdata};
            end
            state <= REGISTER_RELEASE;
          end
        end

        REGISTER_RELEASE:
          if (!reg_ack_sync) state <= REPLY;

        // memory write, two FIFO words per SDRAM word
        WRITE_LOW:
          if (memory_in_reset) begin
            pending_status <= STATUS_NOT_READY;
            pending_stored <= 1'b0;
            pending_commit <= 1'b0;
            state <= REPLY;
          end else if (data_ready) begin
            host_wr_data[31:0] <= fifo_read_data;
            state <= WRITE_HIGH;
          end

        WRITE_HIGH:
          if (data_ready) begin
            host_wr_data[63:32] <= fifo_read_data;
            host_wr_valid <= 1'b1;
            host_wr_addr <= address[26:3] + 24'(word_count);
            host_wr_last <= word_count == memory_words - 8'd1;
            state <= WRITE_OFFER;
          end

        WRITE_OFFER:
          if (memory_in_reset) begin
            host_wr_valid <= 1'b0;
            host_wr_last <= 1'b0;
            pending_status <= STATUS_NOT_READY;
            pending_stored <= 1'b0;
            pending_commit <= 1'b0;
            state <= REPLY;
          end else if (host_wr_ready) begin
            host_wr_valid <= 1'b0;
            host_wr_last <= 1'b0;
            word_count <= word_count + 8'd1;
            if (host_wr_last) state <= REPLY;
            else state <= WRITE_LOW;
          end

        // memory read into the slot
        READ_REQUEST:
          if (memory_in_reset) begin
            host_rd_valid <= 1'b0;
            pending_status <= STATUS_NOT_READY;
            pending_stored <= 1'b0;
            pending_commit <= 1'b0;
            pending_length <= '0;
            state <= REPLY;
          end else if (host_rd_ready) begin
            host_rd_valid <= 1'b0;
            state <= READ_DATA;
          end

        READ_DATA:
          if (memory_in_reset) begin
            pending_status <= STATUS_NOT_READY;
            pending_stored <= 1'b0;
            pending_commit <= 1'b0;
            pending_length <= '0;
            pending_sum <= '0;
            state <= REPLY;
          end else if (host_rd_data_valid) begin
            store_write <= 1'b1;
            store_write_address <= {slot, word_count[6:0]};
            store_write_data <= host_rd_data;
            pending_sum <= pending_sum + 32'(word_sum(host_rd_data));
            word_count <= word_count + 8'd1;
            if (host_rd_data_last) state <= REPLY;
          end

        // commit, once the sender's queue has room
        REPLY:
          if (queue_count != 2'd2 || reply_take) begin
            queue_arp[queue_tail] <= pending_arp;
            queue_stored[queue_tail] <= pending_stored;
            queue_slot[queue_tail] <= slot;
            queue_mac[queue_tail] <= pending_arp ? arp_mac : source_mac;
            queue_ip[queue_tail] <= pending_arp ? arp_ip : source_ip;
            queue_port[queue_tail] <= source_port;
            queue_opcode[queue_tail] <= pending_opcode;
            queue_status[queue_tail] <= pending_status;
            queue_length[queue_tail] <= pending_status == STATUS_OK ? pending_length : 11'd0;
            queue_sequence[queue_tail] <= sequence_number;
            queue_sum[queue_tail] <= pending_status == STATUS_OK ? pending_sum : 32'd0;
            queue_count <= queue_count + 2'd1 - 2'(reply_take);
            if (reply_take) queue_head <= !queue_head;
            if (pending_commit) begin
              slot_valid[slot] <= 1'b1;
              slot_tag[slot] <= sequence_number;
              slot_opcode[slot] <= opcode;
              slot_status[slot] <= pending_status;
              slot_length[slot] <= pending_status == STATUS_OK ? pending_length : 11'd0;
              slot_sum[slot] <= pending_status == STATUS_OK ? pending_sum : 32'd0;
              expected <= expected + 32'd1;
            end
            state <= FREE;
          end

        FREE: begin
          fifo_free <= 1'b1;
          fifo_free_words <= record_words;
          frames_taken <= frames_taken + 8'd1;
          command_done <= 1'b1;
          state <= WAIT_FRAME;
        end

        default: state <= WAIT_FRAME;
      endcase

      // The next record starts where this one ends, and the read port needs
      // one cycle on the new address before HEADER samples it.
      if (state == FREE) begin
        record_address <= 11'(({1'b0, record_address} + {1'b0, record_words}) >= 12'(FIFO_WORDS)
                              ? {1'b0, record_address} + {1'b0, record_words} - 12'(FIFO_WORDS)
                              : {1'b0, record_address} + {1'b0, record_words});
        fifo_read_address <= 11'(({1'b0, record_address} + {1'b0, record_words}) >= 12'(FIFO_WORDS)
                                 ? {1'b0, record_address} + {1'b0, record_words} - 12'(FIFO_WORDS)
                                 : {1'b0, record_address} + {1'b0, record_words});
      end
    end

  always_comb begin
    advance = 1'b0;
    case (state)
      HEADER: advance = header_cycle < 5'd16;
      WRITE_LOW: advance = data_ready && !memory_in_reset;
      WRITE_HIGH: advance = data_ready;
      default: ;
    endcase
  end

endmodule
