// Host port testbench: RGMII PHY, register slave and SDRAM host-port models
`timescale 1ns/1ps

module host_tb;

  localparam logic [47:0] DEVICE_MAC = 48'h0200_0000_0001;
  localparam logic [31:0] DEVICE_IP = 32'hC0A8_0102;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_00AA;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0101;
  localparam logic [15:0] HOST_PORT = 16'hC001;
  localparam logic [31:0] DEVICE_ID = 32'h4455_5253;

  typedef byte unsigned bytes_t[$];

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%0.1f ns: FAIL %s", $realtime, what);
    end
  endfunction

  // clocks, RXC slightly slow against clk_sys
  logic clk_sys = 1'b0;
  logic clk_sys_90 = 1'b0;
  logic clk_ctl = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #4 clk_sys = !clk_sys;
  always @(clk_sys) clk_sys_90 <= #2 clk_sys;
  initial begin
    #3;
    forever #8 clk_ctl = !clk_ctl;
  end
  initial begin
    #1.3;
    forever #4.0008 rgmii_rxc = !rgmii_rxc;
  end

  // resets and the session number of the register block
  logic rst_host = 1'b1;
  logic rst_eth_rx = 1'b1;
  logic rst_link = 1'b1;
  logic rst_mem = 1'b1;
  logic [15:0] port_resets = 16'd1;
  logic [31:0] host_session = {16'd1, 16'h2A7C};

  always @(posedge rst_host) begin
    port_resets = port_resets == 16'hFFFF ? 16'd1 : port_resets + 16'd1;
    host_session = {port_resets, 16'($urandom)};
  end

  task automatic port_reset_on();
    rst_host = 1'b1;
    rst_eth_rx = 1'b1;
    rst_link = 1'b1;
  endtask

  // Each reset is released just after an edge of its clock, as a reset
  // synchronizer would, so the first edge that sees it low is the next one.
  task automatic port_reset_off();
    fork
      begin
        @(posedge clk_sys);
        #0.5 rst_host = 1'b0;
      end
      begin
        @(posedge rgmii_rxc);
        #0.5 rst_eth_rx = 1'b0;
      end
      begin
        @(posedge clk_ctl);
        #0.5 rst_link = 1'b0;
      end
    join
  endtask

  // device
  logic rgmii_txc;
  logic rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic phy_mdc;
  wire phy_mdio;
  logic phy_reset_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic host_wr_valid;
  logic host_wr_ready;
  logic [23:0] host_wr_addr;
  logic [63:0] host_wr_data;
  logic host_wr_last;
  logic host_rd_valid;
  logic host_rd_ready;
  logic [23:0] host_rd_addr;
  logic [7:0] host_rd_len;
  logic host_rd_data_valid;
  logic [63:0] host_rd_data;
  logic host_rd_data_last;
  logic [3:0] eth_rx_events;
  logic host_active;

  host_port #(.PHY_RESET_CYCLES(64), .ACTIVITY_BITS(6)) dut (
    .clk_sys, .rst_host, .clk_sys_90, .rst_eth_rx,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid, .host_rd_data, .host_rd_data_last,
    .memory_in_reset(rst_mem), .host_session, .eth_rx_events, .host_active
  );

  // receive counters
  int rx_counts [4];

  always @(posedge clk_sys)
    for (int e = 0; e < 4; e++) if (eth_rx_events[e] === 1'b1) rx_counts[e]++;

  // register slave on clk_ctl, as the register block answers
  event host_reset_command;
  logic [31:0] registers [1024];
  int register_reads [int];
  int register_writes [int];
  logic [1:0] request_sync;
  logic [44:0] request_held;

  localparam logic [11:0] REG_COMMAND = 12'h008;

  function automatic bit register_known(input logic [11:0] address, input logic write);
    if (address[1:0] != 2'd0) return 1'b0;
    if (address == 12'h000) return !write;
    if (address == REG_COMMAND) return write;
    return address >= 12'h100 && address < 12'h130;
  endfunction

  always @(posedge clk_ctl or posedge rst_link)
    if (rst_link) begin
      request_sync <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], reg_req};
      if (request_sync[1] && !reg_ack) begin
        request_held <= {reg_we, reg_addr, reg_wdata};
        reg_ack <= 1'b1;
        reg_error <= !register_known(reg_addr, reg_we);
        reg_rdata <= '0;
        if (register_known(reg_addr, reg_we)) begin
          if (reg_we) begin
            if (reg_addr == REG_COMMAND && reg_wdata[3]) -> host_reset_command;
            registers[reg_addr[11:2]] <= reg_wdata;
            register_writes[int'(reg_addr)] = register_writes.exists(int'(reg_addr))
                                              ? register_writes[int'(reg_addr)] + 1 : 1;
          end else begin
            reg_rdata <= reg_addr == 12'h000 ? DEVICE_ID : registers[reg_addr[11:2]];
            register_reads[int'(reg_addr)] = register_reads.exists(int'(reg_addr))
                                             ? register_reads[int'(reg_addr)] + 1 : 1;
          end
        end
      end else if (!request_sync[1]) begin
        reg_ack <= 1'b0;
      end
      if (reg_ack && request_sync[1])
        check(request_held == {reg_we, reg_addr, reg_wdata}, "register request held until acknowledged");
    end

  // SDRAM host port model, ready and read data with random gaps
  logic [63:0] sdram [int];
  int memory_writes [longint];
  bit write_burst;
  logic [23:0] write_next;
  bit read_active;
  int read_delay;
  int read_left;
  logic [23:0] read_address;

  always @(posedge clk_sys or posedge rst_mem)
    if (rst_mem) begin
      host_wr_ready <= 1'b0;
      host_rd_ready <= 1'b0;
      host_rd_data_valid <= 1'b0;
      host_rd_data <= '0;
      host_rd_data_last <= 1'b0;
      write_burst = 1'b0;
      read_active = 1'b0;
    end else begin
      host_wr_ready <= $urandom_range(3) != 0;
      host_rd_ready <= $urandom_range(3) != 0 && !read_active;
      host_rd_data_valid <= 1'b0;
      host_rd_data_last <= 1'b0;

      if (host_wr_valid && host_wr_ready) begin
        if (!write_burst) begin
          memory_writes[longint'(host_wr_addr) * 8] = memory_writes.exists(longint'(host_wr_addr) * 8)
                                                      ? memory_writes[longint'(host_wr_addr) * 8] + 1 : 1;
        end else begin
          check(host_wr_addr == write_next, "memory write burst is contiguous");
        end
        sdram[int'(host_wr_addr)] = host_wr_data;
        write_next = host_wr_addr + 24'd1;
        write_burst = !host_wr_last;
      end

      if (host_rd_valid && host_rd_ready && !read_active) begin
        read_active = 1'b1;
        read_address = host_rd_addr;
        read_left = int'(host_rd_len) + 1;
        read_delay = 6 + $urandom_range(10);
      end else if (read_active) begin
        if (read_delay > 0) read_delay--;
        else if ($urandom_range(4) != 0) begin
          host_rd_data_valid <= 1'b1;
          host_rd_data <= sdram.exists(int'(read_address)) ? sdram[int'(read_address)] : 64'hDEAD_BEEF_DEAD_BEEF;
          read_address = read_address + 24'd1;
          read_left--;
          if (read_left == 0) begin
            host_rd_data_last <= 1'b1;
            read_active = 1'b0;
          end
        end
      end
    end

  // CRC-32 and Internet checksum
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'd0);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t data, input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = 0; i < data.size(); i += 2)
      sum += {16'(data[i]) << 8} | (i + 1 < data.size() ? 32'(data[i+1]) : 32'd0);
    while (sum[31:16] != 16'd0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic void put32_le(ref bytes_t data, input logic [31:0] value);
    for (int i = 0; i < 4; i++) data.push_back(value[8*i +: 8]);
  endfunction

  // frame builder; a fault number changes one field after the checksums
  localparam int FAULT_NONE = 0;
  localparam int FAULT_IP_CHECKSUM = 1;
  localparam int FAULT_UDP_CHECKSUM = 2;
  localparam int FAULT_UDP_CHECKSUM_ZERO = 3;
  localparam int FAULT_PORT = 4;
  localparam int FAULT_MAC = 5;
  localparam int FAULT_IP_DESTINATION = 6;
  localparam int FAULT_FRAGMENT = 7;
  localparam int FAULT_VLAN = 8;
  localparam int FAULT_BROADCAST = 9;
  localparam int FAULT_UDP_LENGTH = 10;

  function automatic bytes_t udp_frame(input bytes_t payload, input int fault);
    bytes_t frame;
    bytes_t ip;
    bytes_t udp;
    logic [15:0] checksum;
    logic [31:0] destination = fault == FAULT_IP_DESTINATION ? DEVICE_IP + 1 : DEVICE_IP;

    put16(udp, HOST_PORT);
    put16(udp, fault == FAULT_PORT ? 16'h5001 : 16'h5000);
    put16(udp, 16'(8 + payload.size()));
    put16(udp, 16'd0);
    foreach (payload[i]) udp.push_back(payload[i]);
    checksum = ~ones_sum(udp, 32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(destination[31:16])
                              + 32'(destination[15:0]) + 32'd17 + 32'(udp.size()));
    if (checksum == 16'd0) checksum = 16'hFFFF;
    if (fault == FAULT_UDP_CHECKSUM) checksum ^= 16'h0100;
    if (fault == FAULT_UDP_CHECKSUM_ZERO) checksum = 16'd0;
    udp[6] = checksum[15:8];
    udp[7] = checksum[7:0];
    if (fault == FAULT_UDP_LENGTH) udp[5] = udp[5] + 8'd2;

    put16(ip, 16'h4500);
    put16(ip, 16'(20 + udp.size()));
    put16(ip, 16'h1234);
    put16(ip, fault == FAULT_FRAGMENT ? 16'h2000 : 16'h4000);
    put16(ip, 16'h4011);
    put16(ip, 16'd0);
    put32(ip, HOST_IP);
    put32(ip, destination);
    checksum = ~ones_sum(ip, 32'd0);
    if (fault == FAULT_IP_CHECKSUM) checksum ^= 16'h0001;
    ip[10] = checksum[15:8];
    ip[11] = checksum[7:0];

    put48(frame, fault == FAULT_MAC ? DEVICE_MAC + 48'd1 : fault == FAULT_BROADCAST ? '1 : DEVICE_MAC);
    put48(frame, HOST_MAC);
    if (fault == FAULT_VLAN) put32(frame, 32'h8100_0005);
    put16(frame, 16'h0800);
    foreach (ip[i]) frame.push_back(ip[i]);
    foreach (udp[i]) frame.push_back(udp[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t command_payload(input logic [7:0] opcode, input logic [7:0] version,
                                             input logic [15:0] length, input logic [31:0] sequence_number,
                                             input logic [31:0] session, input logic [31:0] address,
                                             input bytes_t data);
    bytes_t payload;
    payload.push_back(opcode);
    payload.push_back(version);
    payload.push_back(length[7:0]);
    payload.push_back(length[15:8]);
    put32_le(payload, sequence_number);
    put32_le(payload, session);
    put32_le(payload, address);
    foreach (data[i]) payload.push_back(data[i]);
    return payload;
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target);
    bytes_t frame;
    put48(frame, '1);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'd1);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'd1);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, '0);
    put32(frame, target);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // PHY receive model: frames leave back to back with the shortest gap
  bytes_t phy_frames [$];
  bit phy_bad_fcs [$];
  bytes_t phy_leads [$];
  int phy_started = 0;
  int phy_finished = 0;
  int phy_queued = 0;

  function automatic int phy_send(input bytes_t frame, input bit bad_fcs = 1'b0,
                                  input bytes_t lead = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55});
    phy_frames.push_back(frame);
    phy_bad_fcs.push_back(bad_fcs);
    phy_leads.push_back(lead);
    phy_queued++;
    return phy_queued;
  endfunction

  initial begin
    bytes_t frame;
    bytes_t wire_bytes;
    logic [31:0] fcs;
    bit bad_fcs;
    forever begin
      wait (phy_frames.size() != 0);
      frame = phy_frames.pop_front();
      bad_fcs = phy_bad_fcs.pop_front();
      fcs = crc32(frame) ^ (bad_fcs ? 32'h0000_0100 : 32'd0);
      wire_bytes = phy_leads.pop_front();
      wire_bytes.push_back(8'hD5);
      foreach (frame[i]) wire_bytes.push_back(frame[i]);
      for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
      @(negedge rgmii_rxc);
      phy_started++;
      foreach (wire_bytes[i]) begin
        if (i != 0) @(negedge rgmii_rxc);
        #1 rgmii_rxd = wire_bytes[i][3:0];
        rgmii_rx_ctl = 1'b1;
        @(posedge rgmii_rxc);
        #1 rgmii_rxd = wire_bytes[i][7:4];
      end
      @(negedge rgmii_rxc);
      #1 rgmii_rx_ctl = 1'b0;
      rgmii_rxd = '0;
      phy_finished++;
      repeat (11) @(negedge rgmii_rxc);
    end
  end

  // PHY transmit model
  bytes_t replies [$];
  bytes_t tx_bytes;
  logic [3:0] tx_low;
  logic tx_enable_rise;
  bit tx_in_frame = 1'b0;

  always @(posedge rgmii_txc) begin
    tx_low = rgmii_txd;
    tx_enable_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    if (tx_enable_rise === 1'b1) begin
      check(rgmii_tx_ctl === 1'b1, "TX_CTL carries no transmit error");
      tx_bytes.push_back({rgmii_txd, tx_low});
      tx_in_frame = 1'b1;
    end else if (tx_in_frame) begin
      bytes_t frame;
      bit preamble_ok;
      preamble_ok = tx_bytes.size() >= 72;
      tx_in_frame = 1'b0;
      for (int i = 0; i < 7 && preamble_ok; i++) if (tx_bytes[i] != 8'h55) preamble_ok = 1'b0;
      if (preamble_ok && tx_bytes[7] != 8'hD5) preamble_ok = 1'b0;
      check(preamble_ok, $sformatf("reply preamble and SFD, at least 64 bytes (%0d bytes, %p)", tx_bytes.size(),
                                   tx_bytes[0:9]));
      if (preamble_ok) begin
        frame = tx_bytes[8:$];
        check(crc32(frame) == 32'h2144_DF1C, "reply FCS");
        replies.push_back(frame[0:$-4]);
      end
      tx_bytes = {};
    end

  // reply decoding
  typedef struct {
    bit arp;
    logic [7:0] opcode;
    logic [7:0] status;
    logic [15:0] length;
    logic [31:0] sequence_number;
    logic [31:0] session;
    logic [31:0] ack;
    bytes_t data;
  } reply_t;

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    return {data[at], data[at+1], data[at+2], data[at+3]};
  endfunction

  function automatic logic [31:0] get32_le(input bytes_t data, input int at);
    return {data[at+3], data[at+2], data[at+1], data[at]};
  endfunction

  function automatic reply_t decode(input bytes_t frame);
    reply_t reply;
    bytes_t ip;
    bytes_t udp;
    int udp_length;
    reply.arp = 1'b0;
    check({frame[0], frame[1], get32(frame, 2)} == HOST_MAC, "reply to the host's MAC");
    check({frame[6], frame[7], get32(frame, 8)} == DEVICE_MAC, "reply from the device's MAC");
    if ({frame[12], frame[13]} == 16'h0806) begin
      reply.arp = 1'b1;
      check(get32(frame, 14) == 32'h0001_0800 && get32(frame, 18) == 32'h0604_0002, "ARP reply header");
      check({frame[22], frame[23], get32(frame, 24)} == DEVICE_MAC && get32(frame, 28) == DEVICE_IP,
            "ARP reply sender");
      check({frame[32], frame[33], get32(frame, 34)} == HOST_MAC && get32(frame, 38) == HOST_IP,
            "ARP reply target");
      return reply;
    end
    check({frame[12], frame[13]} == 16'h0800, "reply EtherType");
    ip = frame[14:33];
    check(ip[0] == 8'h45 && ip[1] == 8'h00 && {ip[4], ip[5], ip[6], ip[7]} == 32'h0000_4000
          && ip[8] == 8'd64 && ip[9] == 8'd17, "reply IPv4 header fields");
    check(ones_sum(ip, 0) == 16'hFFFF, "reply IPv4 header checksum");
    check(get32(ip, 12) == DEVICE_IP && get32(ip, 16) == HOST_IP, "reply IPv4 addresses");
    udp_length = int'({frame[38], frame[39]});
    check({ip[2], ip[3]} == 16'(20 + udp_length), "reply IPv4 total length");
    check(14 + 20 + udp_length <= frame.size(), "reply frame holds the datagram");
    udp = frame[34:34+udp_length-1];
    check({udp[0], udp[1]} == 16'h5000 && {udp[2], udp[3]} == HOST_PORT, "reply UDP ports");
    check(ones_sum(udp, 32'(DEVICE_IP[31:16]) + 32'(DEVICE_IP[15:0]) + 32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0])
                   + 32'd17 + 32'(udp_length)) == 16'hFFFF && {udp[6], udp[7]} != 16'd0, "reply UDP checksum");
    reply.opcode = udp[8];
    reply.status = udp[9];
    reply.length = {udp[11], udp[10]};
    reply.sequence_number = get32_le(udp, 12);
    reply.session = get32_le(udp, 16);
    reply.ack = get32_le(udp, 20);
    check(udp_length == 24 + int'(reply.length), "reply length field matches the datagram");
    for (int i = 24; i < udp_length; i++) reply.data.push_back(udp[i]);
    return reply;
  endfunction

  task automatic next_reply(output reply_t reply, output bit arrived, input int timeout_ns = 200_000);
    int waited = 0;
    while (replies.size() == 0 && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    arrived = replies.size() != 0;
    if (arrived) reply = decode(replies.pop_front());
  endtask

  // host side of the protocol
  logic [31:0] session_current = '0;
  logic [31:0] session_previous = '0;
  int sent_opcode [longint];
  int sent_length [longint];
  int last_frame_of [longint];

  task automatic send_command(input logic [31:0] sequence_number, input int opcode, input logic [31:0] address,
                              input int value, input int pattern, input logic [31:0] session, input int copies = 1,
                              input int fault = FAULT_NONE, input int version = 1);
    bytes_t data;
    bytes_t frame;
    int length = 4;
    int id;
    if (opcode == 2) for (int i = 0; i < 4; i++) data.push_back(value[8*i +: 8]);
    if (opcode == 3 || opcode == 4) length = value;
    if (opcode == 3) for (int i = 0; i < length; i++) data.push_back(8'((pattern + i) % 256));
    frame = udp_frame(command_payload(8'(opcode), 8'(version), 16'(length), sequence_number, session, address, data),
                      fault);
    for (int c = 0; c < copies; c++) id = phy_send(frame);
    sent_opcode[longint'(sequence_number)] = opcode;
    sent_length[longint'(sequence_number)] = length;
    last_frame_of[longint'(sequence_number)] = id;
    wait (phy_started >= id);
  endtask

  task automatic expect_reply(input logic [31:0] sequence_number, input int status, input logic [31:0] ack_low,
                              input logic [31:0] ack_high, input int data_kind, input int data,
                              input bit new_session, output reply_t reply);
    bit arrived;
    string what = $sformatf("reply to %0d", sequence_number);
    next_reply(reply, arrived);
    check(arrived, {what, " arrived"});
    if (!arrived) return;
    check(!reply.arp, {what, " is not an ARP reply"});
    check(reply.sequence_number == sequence_number, $sformatf("%s: sequence %0d", what, reply.sequence_number));
    check(int'(reply.status) == status, $sformatf("%s: status %0d, expected %0d", what, reply.status, status));
    check(reply.ack - ack_low <= ack_high - ack_low,
          $sformatf("%s: ack %0d, expected %0d..%0d", what, reply.ack, ack_low, ack_high));
    if (new_session) check(reply.session != session_current && reply.session != 32'd0, {what, ": new session"});
    else check(reply.session == session_current, $sformatf("%s: session %h", what, reply.session));
    if (sent_opcode.exists(longint'(sequence_number)))
      check(int'(reply.opcode) == sent_opcode[longint'(sequence_number)], {what, ": opcode"});
    case (data_kind)
      0: check(reply.length == 16'd0, {what, ": no data"});
      1: check(reply.length == 16'd4 && get32_le(reply.data, 0) == 32'(data),
               $sformatf("%s: data %h, expected %h", what, reply.length == 16'd4 ? get32_le(reply.data, 0) : 0, data));
      default: begin
        bit match = reply.length == 16'(sent_length[longint'(sequence_number)]);
        foreach (reply.data[i]) if (reply.data[i] != 8'((data + i) % 256)) match = 1'b0;
        check(match, $sformatf("%s: data pattern %0d", what, data));
      end
    endcase
  endtask

  task automatic sync();
    reply_t reply;
    send_command(32'd0, 1, 32'h000, 4, 0, 32'd0);
    expect_reply(32'd0, 5, 32'd0, 32'hFFFF_FFFF, 0, 0, 1'b1, reply);
    session_previous = session_current;
    session_current = reply.session;
  endtask

  task automatic port_pulse();
    port_reset_on();
    repeat (16) @(posedge clk_sys);
    port_reset_off();
  endtask

  // COMMAND.host_reset resets the port at once, as the register block does,
  // so the reply to the command that carried it is lost
  always @(host_reset_command) port_pulse();

  // protocol test case
  task automatic play_case(input string path);
    int file;
    int code;
    string step;
    int number [7];
    reply_t reply;
    bit done = 1'b0;
    file = $fopen(path, "r");
    check(file != 0, {"case script opens: ", path});
    if (file == 0) return;
    while (!done) begin
      code = $fscanf(file, "%s", step);
      if (code != 1) break;
      case (step)
        "P": begin
          code = $fscanf(file, "%d %d", number[0], number[1]);
          registers[number[0] / 4] = number[1];
        end
        "E": begin
          code = $fscanf(file, "%d", number[0]);
          @(posedge clk_sys);
          force dut.core.commands.expected = number[0];
          @(posedge clk_sys);
          release dut.core.commands.expected;
        end
        "Y": sync();
        "S": begin
          code = $fscanf(file, "%d %d %d %d %d %d %d", number[0], number[1], number[2], number[3], number[4],
                         number[5], number[6]);
          send_command(number[0], number[1], number[2], number[3], number[4],
                       number[5] != 0 ? session_previous : session_current, number[6]);
        end
        "X": begin
          code = $fscanf(file, "%d %d %d %d %d %d %d", number[0], number[1], number[2], number[3], number[4],
                         number[5], number[6]);
          expect_reply(number[0], number[1], number[2], number[3], number[4], number[5], number[6] != 0, reply);
        end
        "R": begin
          code = $fscanf(file, "%d %d", number[0], number[1]);
          case (number[0])
            0: port_pulse();
            1: port_reset_on();
            2: port_reset_off();
            default: begin
              int target = last_frame_of[longint'(number[1])];
              while (phy_finished < target) @(posedge rgmii_rxc);
              port_pulse();
            end
          endcase
        end
        "M": begin
          code = $fscanf(file, "%d", number[0]);
          @(posedge clk_sys);
          #0.5 rst_mem = number[0] != 0;
          @(posedge clk_sys);
        end
        "C": begin
          int seen;
          code = $fscanf(file, "%d %d %d", number[0], number[1], number[2]);
          case (number[0])
            1: seen = register_reads.exists(number[1]) ? register_reads[number[1]] : 0;
            2: seen = register_writes.exists(number[1]) ? register_writes[number[1]] : 0;
            default: seen = memory_writes.exists(longint'(number[1])) ? memory_writes[longint'(number[1])] : 0;
          endcase
          check(seen == number[2], $sformatf("check %0d at %h: %0d seen, %0d expected", number[0], number[1],
                                             seen, number[2]));
        end
        "W": begin
          code = $fscanf(file, "%d", number[0]);
          #(1000.0 * number[0]);
        end
        "Q": done = 1'b1;
        default: begin
          check(1'b0, {"known script step ", step});
          done = 1'b1;
        end
      endcase
    end
    $fclose(file);
    check(done, "case script ends with its last step");
  endtask

  // directed tests of the receive checks, commands and ARP
  task automatic send_raw(input bytes_t frame, input bit bad_fcs = 1'b0,
                          input bytes_t lead = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55});
    int id = phy_send(frame, bad_fcs, lead);
    wait (phy_started >= id);
  endtask

  task automatic expect_silence(input string what);
    reply_t reply;
    bit arrived;
    next_reply(reply, arrived, 20_000);
    check(!arrived, {what, ": no reply"});
  endtask

  task automatic directed();
    reply_t reply;
    bit arrived;
    bytes_t frame;
    int counts [4];
    logic [31:0] sequence_number;
    bytes_t no_data;

    registers[64] = 32'h11;
    sync();
    check(session_current[31:16] == port_resets, "session carries the reset count");

    // register commands
    send_command(0, 2, 32'h104, 32'hCAFE_F00D, 0, session_current);
    expect_reply(0, 0, 1, 1, 0, 0, 1'b0, reply);
    check(registers[65] == 32'hCAFE_F00D, "register write reached the register block");
    send_command(1, 1, 32'h104, 4, 0, session_current);
    expect_reply(1, 0, 2, 2, 1, 32'hCAFE_F00D, 1'b0, reply);
    send_command(2, 1, 32'h000, 4, 0, session_current);
    expect_reply(2, 0, 3, 3, 1, DEVICE_ID, 1'b0, reply);

    // memory commands of several sizes
    sequence_number = 3;
    for (int k = 0; k < 4; k++) begin
      int size = k == 0 ? 8 : k == 1 ? 16 : k == 2 ? 1016 : 1024;
      send_command(sequence_number, 3, 32'h0004_0000 + 32'(k) * 32'h1000, size, 17 * k + 3, session_current);
      expect_reply(sequence_number, 0, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
      sequence_number++;
      send_command(sequence_number, 4, 32'h0004_0000 + 32'(k) * 32'h1000, size, 0, session_current);
      expect_reply(sequence_number, 0, sequence_number + 1, sequence_number + 1, 2, 17 * k + 3, 1'b0, reply);
      sequence_number++;
    end
    check(memory_writes.exists(64'h0004_3000) && memory_writes[64'h0004_3000] == 1, "one burst per memory write");

    // A stored reply of E - 4 still going out when E takes its slot. The
    // repeat is sent with the queue empty, so only the slot interlock holds E.
    send_command(sequence_number, 4, 32'h0004_3000, 1024, 0, session_current);
    expect_reply(sequence_number, 0, sequence_number + 1, sequence_number + 1, 2, 54, 1'b0, reply);
    for (int i = 1; i <= 3; i++) begin
      send_command(sequence_number + i, 1, 32'h104, 4, 0, session_current);
      expect_reply(sequence_number + i, 0, sequence_number + i + 1, sequence_number + i + 1, 1, 32'hCAFE_F00D, 1'b0,
                   reply);
    end
    send_command(sequence_number, 4, 32'h0004_3000, 1024, 0, session_current);
    send_command(sequence_number + 4, 4, 32'h0004_2000, 1016, 0, session_current);
    expect_reply(sequence_number, 0, sequence_number + 4, sequence_number + 5, 2, 54, 1'b0, reply);
    expect_reply(sequence_number + 4, 0, sequence_number + 5, sequence_number + 5, 2, 37, 1'b0, reply);
    sequence_number += 5;

    // bad commands take a number and a stored reply
    send_command(sequence_number, 9, 32'h100, 4, 0, session_current);
    expect_reply(sequence_number, 1, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
    sequence_number++;
    send_command(sequence_number, 1, 32'h102, 4, 0, session_current);
    expect_reply(sequence_number, 1, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
    sequence_number++;
    send_command(sequence_number, 2, 32'h800, 32'h5, 0, session_current);
    expect_reply(sequence_number, 1, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
    sequence_number++;
    send_command(sequence_number, 2, 32'h000, 32'h5, 0, session_current);
    expect_reply(sequence_number, 1, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
    sequence_number++;
    send_command(sequence_number, 3, 32'h0800_0000 - 32'd8, 16, 0, session_current);
    expect_reply(sequence_number, 1, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
    sequence_number++;
    send_command(sequence_number, 4, 32'h100, 12, 0, session_current);
    expect_reply(sequence_number, 1, sequence_number + 1, sequence_number + 1, 0, 0, 1'b0, reply);
    sequence_number++;
    send_command(sequence_number - 1, 4, 32'h100, 12, 0, session_current);
    expect_reply(sequence_number - 1, 1, sequence_number, sequence_number, 0, 0, 1'b0, reply);
    send_command(sequence_number, 1, 32'h100, 4, 0, session_current, 1, FAULT_NONE, 2);
    expect_reply(sequence_number, 6, sequence_number, sequence_number, 0, 0, 1'b0, reply);
    check(!register_writes.exists(32'h800) && !register_writes.exists(32'h000), "refused writes have no effect");

    // receive checks: each bad frame is dropped and counted, a good one follows
    for (int fault = 1; fault <= 10; fault++) begin
      counts = rx_counts;
      frame = udp_frame(command_payload(8'd1, 8'd1, 16'd4, sequence_number, session_current, 32'h100, no_data), fault);
      send_raw(frame);
      if (fault == FAULT_UDP_CHECKSUM_ZERO) begin
        expect_reply(sequence_number, 0, sequence_number + 1, sequence_number + 1, 1, 32'h11, 1'b0, reply);
        sequence_number++;
      end else begin
        expect_silence($sformatf("frame fault %0d", fault));
      end
      #2000;
      check(rx_counts[0] - counts[0] == (fault == FAULT_UDP_CHECKSUM_ZERO ? 1 : 0),
            $sformatf("frame fault %0d: passed count", fault));
      check(rx_counts[1] - counts[1] == (fault inside {FAULT_MAC, FAULT_VLAN, FAULT_BROADCAST,
                                                      FAULT_UDP_CHECKSUM_ZERO} ? 0 : 1),
            $sformatf("frame fault %0d: dropped count", fault));
    end

    counts = rx_counts;
    frame = udp_frame(command_payload(8'd1, 8'd1, 16'd4, sequence_number, session_current, 32'h100, no_data), 0);
    send_raw(frame, 1'b1);
    expect_silence("bad FCS");
    frame = frame[0:40];
    send_raw(frame);
    expect_silence("short frame");
    frame = udp_frame(command_payload(8'd1, 8'd1, 16'd4, sequence_number, session_current, 32'h100, no_data), 0);
    frame = frame[0:49];
    frame[17] = 8'd36;
    frame[39] = 8'd16;
    frame[24] = 8'd0;
    frame[25] = 8'd0;
    begin
      bytes_t header = frame[14:33];
      logic [15:0] checksum = ~ones_sum(header, 0);
      frame[24] = checksum[15:8];
      frame[25] = checksum[7:0];
    end
    frame[40] = 8'd0;
    frame[41] = 8'd0;
    while (frame.size() < 60) frame.push_back(8'd0);
    send_raw(frame);
    expect_silence("payload below 16 bytes");
    repeat (1600) frame.push_back(8'd0);
    send_raw(frame);
    expect_silence("frame above 1,518 bytes");
    #2000;
    check(rx_counts[2] - counts[2] == 1, "FCS error counted");
    check(rx_counts[1] - counts[1] == 3, "short, small and long frames counted as dropped");
    check(rx_counts[0] == counts[0], "no bad frame passed");

    // ARP
    send_raw(arp_request(DEVICE_IP));
    next_reply(reply, arrived);
    check(arrived && reply.arp, "ARP request answered");
    send_raw(arp_request(DEVICE_IP + 1));
    expect_silence("ARP request for another address");

    // Preambles of seven octets down to none are taken, and a frame whose
    // first octet is neither preamble nor SFD is dropped.
    for (int octets = 6; octets >= 0; octets--) begin
      bytes_t lead;
      repeat (octets) lead.push_back(8'h55);
      frame = udp_frame(command_payload(8'd1, 8'd1, 16'd4, sequence_number, session_current, 32'h104, no_data), 0);
      send_raw(frame, 1'b0, lead);
      next_reply(reply, arrived);
      check(arrived && !reply.arp && reply.sequence_number == sequence_number,
            $sformatf("frame with %0d preamble octets answered", octets));
      sequence_number++;
    end
    begin
      bytes_t lead = '{8'h5D, 8'h55, 8'h55};
      frame = udp_frame(command_payload(8'd1, 8'd1, 16'd4, sequence_number, session_current, 32'h104, no_data), 0);
      send_raw(frame, 1'b0, lead);
      expect_silence("frame led by another octet");
    end

    // still in step after all of it
    send_command(sequence_number, 1, 32'h104, 4, 0, session_current);
    expect_reply(sequence_number, 0, sequence_number + 1, sequence_number + 1, 1, 32'hCAFE_F00D, 1'b0, reply);
  endtask

  initial begin
    string path;
    string mode;
    if (!$value$plusargs("mode=%s", mode)) mode = "directed";
    repeat (20) @(posedge clk_ctl);
    @(posedge clk_sys);
    #0.5 rst_mem = 1'b0;
    port_reset_off();
    repeat (10) @(posedge clk_sys);
    if (mode == "case") begin
      if ($value$plusargs("script=%s", path)) play_case(path);
      else check(1'b0, "+script given");
    end else begin
      directed();
    end
    #20000;
    check(replies.size() == 0, "no reply left over");
    $display("host_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    check(1'b0, "time-out");
    $display("host_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
