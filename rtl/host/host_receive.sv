// Receive side of the host port on clk_eth_rx.
// Each frame is checked byte by byte as it arrives and written into the receive
// FIFO at the same time. When the frame ends, a good frame gets its record word
// and is published by one step of the Gray frame count, and a frame that failed
// a check is taken back by rewinding the write pointer.
module host_receive #(
  parameter logic [47:0] MAC_ADDRESS = 48'h0200_0000_0001,
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0102,
  parameter logic [15:0] UDP_PORT = 16'h5000,
  parameter int FIFO_WORDS = 1536
) (
  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx,

  input  logic [7:0]  rx_byte,
  input  logic        rx_valid,
  input  logic        rx_error,
  // high with an rx_byte of 0xD5 and of 0x55
  input  logic        rx_sfd,
  input  logic        rx_preamble,

  output logic        fifo_write,
  output logic [10:0] fifo_write_address,
  output logic [31:0] fifo_write_data,
  output logic [7:0]  frames_gray,
  input  logic [11:0] released_count,

  output logic        frame_passed,
  output logic        frame_dropped,
  output logic        frame_fcs_error,
  output logic        frame_overflow
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'd0);
    return next;
  endfunction

  function automatic logic [10:0] address_step(input logic [10:0] address);
    return address == 11'(FIFO_WORDS - 1) ? 11'd0 : address + 11'd1;
  endfunction

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, DATA, DISCARD, FLUSH, DECIDE} state_t;
  state_t state;
  logic [1:0] settle;

  // frame position and assembly
  logic [10:0] position;
  logic [1:0] lane;
  logic [31:0] assembly;
  logic [31:0] crc;
  logic [10:0] record_address;
  logic [10:0] write_address;
  logic [11:0] record_count;
  logic [11:0] write_count;
  logic [7:0] frames;

  logic full;
  wire [15:0] checksum_term = position[0] ? {8'd0, rx_byte} : {rx_byte, 8'd0};

  // One-hot header position: at[k] is set while byte k is expected. The
  // windows mark the bytes that go into the IPv4 sum, the pseudo header and
  // the UDP datagram.
  logic [41:0] at;
  logic ip_window;
  logic pseudo_window;
  logic udp_window;

  // header fields and check results
  logic mac_ours;
  logic mac_broadcast;
  logic type_ip;
  logic type_arp;
  logic arp_ok;
  logic ip_ok;
  logic udp_port_ok;
  logic udp_checksum_zero;
  logic long_frame;
  logic overflow;
  logic line_error;
  logic [7:0] high_byte;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [16:0] ip_end;
  logic ip_long_enough;
  logic [15:0] udp_length_expected;
  logic udp_length_ok;
  logic udp_size_ok;
  logic [10:0] udp_left;
  logic [31:0] ip_sum;
  logic [31:0] udp_sum;

  // checksum folds
  logic [17:0] ip_fold;
  logic [17:0] ip_fold_final;
  logic ip_checksum_ok;
  logic [16:0] udp_base;
  logic [16:0] udp_part;
  logic [17:0] udp_fold;
  logic [17:0] udp_fold_final;
  logic udp_checksum_ok;

  // end of frame
  logic crc_ok;
  logic [10:0] frame_bytes;
  logic length_ok;
  logic addressed;
  logic command_ok;
  logic [11:0] record_words;

  wire mac_ok = mac_ours || (mac_broadcast && type_arp);
  wire ip_length_ok = ip_long_enough && ip_end <= 17'(frame_bytes);
  wire ip_header_ok = ip_ok && ip_length_ok && ip_checksum_ok;
  wire udp_ok = udp_port_ok && udp_length_ok && (udp_checksum_zero || udp_checksum_ok);
  wire accepted = addressed && (type_arp || command_ok) && !overflow;

  always_ff @(posedge clk_eth_rx or posedge rst_eth_rx)
    if (rst_eth_rx) begin
      state <= WAIT_IDLE;
      settle <= '0;
      position <= '0;
      lane <= '0;
      assembly <= '0;
      crc <= '1;
      record_address <= '0;
      write_address <= '0;
      record_count <= '0;
      write_count <= '0;
      frames <= '0;
      frames_gray <= '0;
      fifo_write <= 1'b0;
      fifo_write_address <= '0;
      fifo_write_data <= '0;
      at <= '0;
      ip_window <= 1'b0;
      pseudo_window <= 1'b0;
      udp_window <= 1'b0;
      mac_ours <= 1'b0;
      mac_broadcast <= 1'b0;
      type_ip <= 1'b0;
      type_arp <= 1'b0;
      arp_ok <= 1'b0;
      ip_ok <= 1'b0;
      udp_port_ok <= 1'b0;
      udp_checksum_zero <= 1'b0;
      long_frame <= 1'b0;
      overflow <= 1'b0;
      line_error <= 1'b0;
      high_byte <= '0;
      total_length <= '0;
      udp_length <= '0;
      ip_end <= '0;
      ip_long_enough <= 1'b0;
      udp_length_expected <= '0;
      udp_length_ok <= 1'b0;
      udp_size_ok <= 1'b0;
      udp_left <= '0;
      ip_sum <= '0;
      udp_sum <= '0;
      full <= 1'b0;
      ip_fold <= '0;
      ip_fold_final <= '0;
      ip_checksum_ok <= 1'b0;
      udp_base <= '0;
      udp_part <= '0;
      udp_fold <= '0;
      udp_fold_final <= '0;
      udp_checksum_ok <= 1'b0;
      crc_ok <= 1'b0;
      frame_bytes <= '0;
      length_ok <= 1'b0;
      addressed <= 1'b0;
      command_ok <= 1'b0;
      record_words <= '0;
      frame_passed <= 1'b0;
      frame_dropped <= 1'b0;
      frame_fcs_error <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      fifo_write <= 1'b0;
      frame_passed <= 1'b0;
      frame_dropped <= 1'b0;
      frame_fcs_error <= 1'b0;
      frame_overflow <= 1'b0;

      // FIFO room, one cycle behind write_count. Words are written at most
      // every fourth cycle, so the flag has caught up whenever it is used.
      full <= write_count - released_count >= 12'(FIFO_WORDS);

      // The folds run all the time. A frame that passes its length checks
      // ends its UDP sum at least four bytes ahead of its end, so the flags
      // are settled by the end of the frame.
      ip_fold <= 18'(ip_sum[15:0]) + 18'(ip_sum[31:16]);
      ip_fold_final <= 18'(ip_fold[15:0]) + 18'(ip_fold[17:16]);
      ip_checksum_ok <= ip_fold_final == 18'h0_FFFF;
      udp_base <= 17'd17 + 17'(udp_length);
      udp_part <= 17'(udp_sum[15:0]) + 17'(udp_sum[31:16]);
      udp_fold <= 18'(udp_part) + 18'(udp_base);
      udp_fold_final <= 18'(udp_fold[15:0]) + 18'(udp_fold[17:16]);
      udp_checksum_ok <= udp_fold_final == 18'h0_FFFF;

      case (state)
        // The I/O cells and the byte register delay the line by three cycles,
        // so a frame seen in the first three cycles after the reset started
        // during it and is skipped whole.
        WAIT_IDLE:
          if (rx_valid) state <= DISCARD;
          else if (settle == 2'd2) state <= IDLE;
          else settle <= settle + 2'd1;

        // The PHY may drop every preamble octet, so an SFD that comes first
        // starts the frame as well.
        IDLE, PREAMBLE:
          if (!rx_valid) state <= IDLE;
          else if (rx_sfd) begin
            state <= DATA;
            position <= '0;
            at <= 42'd1;
            ip_window <= 1'b0;
            pseudo_window <= 1'b0;
            udp_window <= 1'b0;
            lane <= 2'd2;
            crc <= '1;
            mac_ours <= 1'b1;
            mac_broadcast <= 1'b1;
            type_ip <= 1'b0;
            type_arp <= 1'b0;
            arp_ok <= 1'b1;
            ip_ok <= 1'b1;
            udp_port_ok <= 1'b1;
            udp_checksum_zero <= 1'b0;
            long_frame <= 1'b0;
            line_error <= 1'b0;
            ip_sum <= '0;
            udp_sum <= '0;
            udp_left <= '0;

            // room for the record word
            overflow <= full;
            write_count <= record_count + 12'd1;
            write_address <= address_step(record_address);
          end else if (rx_preamble) state <= PREAMBLE;
          else state <= DISCARD;

        DATA:
          if (rx_valid) begin
            crc <= crc_byte(crc, rx_byte);
            if (rx_error) line_error <= 1'b1;
            if (position == 11'd1518) long_frame <= 1'b1;
            else position <= position + 11'd1;
            at <= at << 1;

            // FIFO words, two bytes of padding ahead of the frame
            case (lane)
              2'd0: assembly[7:0] <= rx_byte;
              2'd1: assembly[15:8] <= rx_byte;
              2'd2: assembly[23:16] <= rx_byte;
              default: assembly[31:24] <= rx_byte;
            endcase
            lane <= lane + 2'd1;
            if (lane == 2'd3 && !long_frame && !overflow) begin
              if (full) overflow <= 1'b1;
              else begin
                fifo_write <= 1'b1;
                fifo_write_address <= write_address;
                fifo_write_data <= {rx_byte, assembly[23:0]};
                write_address <= address_step(write_address);
                write_count <= write_count + 12'd1;
              end
            end

            // Ethernet header
            for (int k = 0; k < 6; k++)
              if (at[k]) begin
                if (rx_byte != MAC_ADDRESS[47 - 8*k -: 8]) mac_ours <= 1'b0;
                if (rx_byte != 8'hFF) mac_broadcast <= 1'b0;
              end
            if (at[12] || at[14] || at[38]) high_byte <= rx_byte;
            if (at[13]) begin
              type_ip <= {high_byte, rx_byte} == 16'h0800;
              type_arp <= {high_byte, rx_byte} == 16'h0806;
            end

            // ARP request for our address
            if ((at[14] || at[17] || at[20]) && rx_byte != 8'h00) arp_ok <= 1'b0;
            if ((at[15] || at[21]) && rx_byte != 8'h01) arp_ok <= 1'b0;
            if (at[16] && rx_byte != 8'h08) arp_ok <= 1'b0;
            if (at[18] && rx_byte != 8'h06) arp_ok <= 1'b0;
            if (at[19] && rx_byte != 8'h04) arp_ok <= 1'b0;
            for (int k = 0; k < 4; k++)
              if (at[38 + k] && rx_byte != IP_ADDRESS[31 - 8*k -: 8]) arp_ok <= 1'b0;

            // IPv4 header
            if (at[14] && rx_byte != 8'h45) ip_ok <= 1'b0;
            if (at[16]) total_length[15:8] <= rx_byte;
            if (at[17]) total_length[7:0] <= rx_byte;
            if (at[18]) begin
              ip_end <= 17'(total_length) + 17'd18;
              ip_long_enough <= total_length >= 16'd28;
              udp_length_expected <= total_length - 16'd20;
            end
            if (at[20] && rx_byte[5:0] != 6'd0) ip_ok <= 1'b0;
            if (at[21] && rx_byte != 8'h00) ip_ok <= 1'b0;
            if (at[23] && rx_byte != 8'd17) ip_ok <= 1'b0;
            for (int k = 0; k < 4; k++)
              if (at[30 + k] && rx_byte != IP_ADDRESS[31 - 8*k -: 8]) ip_ok <= 1'b0;
            if (ip_window) ip_sum <= ip_sum + 32'(checksum_term);
            if (at[13]) ip_window <= 1'b1;
            if (at[33]) ip_window <= 1'b0;

            // UDP header and the addresses of the pseudo header
            if (at[36] && rx_byte != UDP_PORT[15:8]) udp_port_ok <= 1'b0;
            if (at[37] && rx_byte != UDP_PORT[7:0]) udp_port_ok <= 1'b0;
            if (at[39]) begin
              udp_length <= {high_byte, rx_byte};
              udp_left <= 11'({high_byte, rx_byte} - 16'd6);
            end
            if (at[40]) begin
              udp_checksum_zero <= rx_byte == 8'h00;
              udp_length_ok <= udp_length == udp_length_expected;
              udp_size_ok <= udp_length >= 16'd24;
            end
            if (at[41] && rx_byte != 8'h00) udp_checksum_zero <= 1'b0;
            if (pseudo_window) udp_sum <= udp_sum + 32'(checksum_term);
            else if (udp_window && udp_left != 11'd0) begin
              udp_sum <= udp_sum + 32'(checksum_term);
              udp_left <= udp_left - 11'd1;
            end
            if (at[25]) pseudo_window <= 1'b1;
            if (at[39]) begin
              pseudo_window <= 1'b0;
              udp_window <= 1'b1;
            end
          end else begin
            state <= FLUSH;
            frame_bytes <= position;
            crc_ok <= crc == CRC_RESIDUE && !line_error;

            // last partial word
            if (lane != 2'd0 && !long_frame && !overflow) begin
              if (full) overflow <= 1'b1;
              else begin
                fifo_write <= 1'b1;
                fifo_write_address <= write_address;
                fifo_write_data <= assembly;
                write_address <= address_step(write_address);
                write_count <= write_count + 12'd1;
              end
            end
          end

        DISCARD: if (!rx_valid) state <= IDLE;

        // check results, registered ahead of the verdict
        FLUSH: begin
          state <= DECIDE;
          length_ok <= frame_bytes >= 11'd64 && !long_frame;
          addressed <= crc_ok && frame_bytes >= 11'd64 && !long_frame && mac_ok
                       && (type_ip || (type_arp && arp_ok));
          command_ok <= type_ip && ip_header_ok && udp_ok && udp_size_ok;
          record_words <= write_count - record_count;
        end

        DECIDE: begin
          if (rx_valid) state <= DISCARD;
          else state <= IDLE;
          if (accepted) begin
            fifo_write <= 1'b1;
            fifo_write_address <= record_address;
            fifo_write_data <= {type_arp, 8'd0, record_words, frame_bytes};
            record_address <= write_address;
            record_count <= write_count;
            frames <= frames + 8'd1;
            frames_gray <= (frames + 8'd1) ^ ((frames + 8'd1) >> 1);
          end

          // the counter of the first check that failed
          if (accepted) frame_passed <= 1'b1;
          else if (!length_ok) frame_dropped <= 1'b1;
          else if (!crc_ok) frame_fcs_error <= 1'b1;
          else if (!addressed) ;
          else if (type_ip && !command_ok) frame_dropped <= 1'b1;
          else frame_overflow <= 1'b1;
        end

        default: state <= WAIT_IDLE;
      endcase
    end

endmodule
