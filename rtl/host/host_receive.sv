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

  wire full = write_count - released_count >= 12'(FIFO_WORDS);
  wire [1:0] ip_lane = position[1:0] - 2'd2;
  wire [15:0] checksum_term = position[0] ? {8'd0, rx_byte} : {rx_byte, 8'd0};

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
  logic [10:0] udp_left;
  logic [31:0] ip_sum;
  logic [31:0] udp_sum;

  // end of frame
  logic [17:0] ip_fold;
  logic [17:0] udp_fold;
  logic crc_ok;
  logic [10:0] frame_bytes;

  wire [15:0] ip_final = ip_fold[15:0] + 16'(ip_fold[16]);
  wire [15:0] udp_final = udp_fold[15:0] + 16'(udp_fold[16]);
  wire unused_fold = ^{ip_fold[17], udp_fold[17]};
  wire length_ok = frame_bytes >= 11'd64 && !long_frame;
  wire mac_ok = mac_ours || (mac_broadcast && type_arp);
  wire ip_length_ok = total_length >= 16'd28 && 17'(total_length) + 17'd18 <= 17'(frame_bytes);
  wire ip_header_ok = ip_ok && ip_length_ok && ip_final == 16'hFFFF;
  wire udp_ok = udp_port_ok && udp_length == total_length - 16'd20 && (udp_checksum_zero || udp_final == 16'hFFFF);
  wire size_ok = udp_length >= 16'd24;
  wire command_ok = type_ip && ip_header_ok && udp_ok && size_ok;
  wire addressed = crc_ok && length_ok && mac_ok && (type_ip || (type_arp && arp_ok));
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
      udp_left <= '0;
      ip_sum <= '0;
      udp_sum <= '0;
      ip_fold <= '0;
      udp_fold <= '0;
      crc_ok <= 1'b0;
      frame_bytes <= '0;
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

      case (state)
        // The I/O cells and the byte register delay the line by three cycles,
        // so a frame seen in the first three cycles after the reset started
        // during it and is skipped whole.
        WAIT_IDLE:
          if (rx_valid) state <= DISCARD;
          else if (settle == 2'd2) state <= IDLE;
          else settle <= settle + 2'd1;

        IDLE:
          if (rx_valid && rx_byte == 8'h55) state <= PREAMBLE;
          else if (rx_valid) state <= DISCARD;

        PREAMBLE:
          if (!rx_valid) state <= IDLE;
          else if (rx_byte == 8'hD5) begin
            state <= DATA;
            position <= '0;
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
          end else if (rx_byte != 8'h55) state <= DISCARD;

        DATA:
          if (rx_valid) begin
            crc <= crc_byte(crc, rx_byte);
            if (rx_error) line_error <= 1'b1;
            if (position == 11'd1518) long_frame <= 1'b1;
            else position <= position + 11'd1;

            // FIFO words, two bytes of padding ahead of the frame
            assembly[8*lane +: 8] <= rx_byte;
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
            if (position < 11'd6) begin
              if (rx_byte != MAC_ADDRESS[47 - 8*position[2:0] -: 8]) mac_ours <= 1'b0;
              if (rx_byte != 8'hFF) mac_broadcast <= 1'b0;
            end
            if (position == 11'd12 || position == 11'd14 || position == 11'd38) high_byte <= rx_byte;
            if (position == 11'd13) begin
              type_ip <= {high_byte, rx_byte} == 16'h0800;
              type_arp <= {high_byte, rx_byte} == 16'h0806;
            end

            // ARP request for our address
            case (position)
              11'd14, 11'd17, 11'd20: if (rx_byte != 8'h00) arp_ok <= 1'b0;
              11'd15, 11'd21: if (rx_byte != 8'h01) arp_ok <= 1'b0;
              11'd16: if (rx_byte != 8'h08) arp_ok <= 1'b0;
              11'd18: if (rx_byte != 8'h06) arp_ok <= 1'b0;
              11'd19: if (rx_byte != 8'h04) arp_ok <= 1'b0;
              11'd38, 11'd39, 11'd40, 11'd41:
                if (rx_byte != IP_ADDRESS[31 - 8*ip_lane -: 8]) arp_ok <= 1'b0;
              default: ;
            endcase

            // IPv4 header
            case (position)
              11'd14: if (rx_byte != 8'h45) ip_ok <= 1'b0;
              11'd16: total_length[15:8] <= rx_byte;
              11'd17: total_length[7:0] <= rx_byte;
              11'd20: if (rx_byte[5:0] != 6'd0) ip_ok <= 1'b0;
              11'd21: if (rx_byte != 8'h00) ip_ok <= 1'b0;
              11'd23: if (rx_byte != 8'd17) ip_ok <= 1'b0;
              11'd30, 11'd31, 11'd32, 11'd33:
                if (rx_byte != IP_ADDRESS[31 - 8*ip_lane -: 8]) ip_ok <= 1'b0;
              default: ;
            endcase
            if (position >= 11'd14 && position < 11'd34) ip_sum <= ip_sum + 32'(checksum_term);

            // UDP header and the addresses of the pseudo header
            case (position)
              11'd36: if (rx_byte != UDP_PORT[15:8]) udp_port_ok <= 1'b0;
              11'd37: if (rx_byte != UDP_PORT[7:0]) udp_port_ok <= 1'b0;
              11'd39: begin
                udp_length <= {high_byte, rx_byte};
                udp_left <= 11'({high_byte, rx_byte} - 16'd6);
              end
              11'd40: udp_checksum_zero <= rx_byte == 8'h00;
              11'd41: if (rx_byte != 8'h00) udp_checksum_zero <= 1'b0;
              default: ;
            endcase
            if (position >= 11'd26 && position < 11'd40) udp_sum <= udp_sum + 32'(checksum_term);
            else if (position >= 11'd40 && udp_left != 11'd0) begin
              udp_sum <= udp_sum + 32'(checksum_term);
              udp_left <= udp_left - 11'd1;
            end
          end else begin
            state <= FLUSH;
            frame_bytes <= position;
            crc_ok <= crc == CRC_RESIDUE && !line_error;
            ip_fold <= 18'(ip_sum[15:0]) + 18'(ip_sum[31:16]);
            udp_fold <= 18'(udp_sum[15:0]) + 18'(udp_sum[31:16]) + 18'd17 + 18'(udp_length);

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

        FLUSH: begin
          state <= DECIDE;
          ip_fold <= 18'(ip_fold[15:0]) + 18'(ip_fold[17:16]);
          udp_fold <= 18'(udp_fold[15:0]) + 18'(udp_fold[17:16]);
        end

        DECIDE: begin
          if (rx_valid) state <= DISCARD;
          else state <= IDLE;
          if (accepted) begin
            fifo_write <= 1'b1;
            fifo_write_address <= record_address;
            fifo_write_data <= {type_arp, 8'd0, 12'(write_count - record_count), frame_bytes};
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
