// Host computer and Ethernet PHY on the device's RGMII pins, driven by a script
`timescale 1ns/1ps

// The model plays both ends of the link that the board holds: a PHY strapped
// for 1000 Mb/s full duplex with its receive clock delay on and its transmit
// delay off, and a host that speaks ARP and the command protocol over
// UDP/IPv4 by the host rules of the specification. Commands go through a
// window of four with time-outs, resends and session changes, or, in raw
// mode, exactly as a case script writes them. The probe inputs watch the
// port's own register and SDRAM buses for the protocol cases' monitors.
module rgmii_host #(
  parameter logic [47:0] DEVICE_MAC = 48'h02_00_00_00_00_01,
  parameter logic [31:0] DEVICE_IP = 32'hC0_A8_01_02,
  parameter logic [15:0] DEVICE_PORT = 16'd20480,
  parameter logic [47:0] HOST_MAC = 48'h02_00_00_00_00_A0,
  parameter logic [31:0] HOST_IP = 32'hC0_A8_01_0A,
  parameter logic [15:0] HOST_PORT = 16'd49200
) (
  output logic        rgmii_rxc,
  output logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_rxd,
  input  logic        rgmii_txc,
  input  logic        rgmii_tx_ctl,
  input  logic [3:0]  rgmii_txd,
  input  logic        phy_reset_n,
  input  logic        phy_mdc,

  input  logic        probe_clk_sys,
  input  logic        probe_rst_eth_rx,
  input  logic        probe_reg_req,
  input  logic        probe_reg_we,
  input  logic [11:0] probe_reg_addr,
  input  logic        probe_wr_valid,
  input  logic        probe_wr_ready,
  input  logic [23:0] probe_wr_addr,
  input  logic        probe_wr_last,
  input  logic        probe_rd_valid,
  input  logic        probe_rd_ready,
  input  logic [23:0] probe_rd_addr
);

  import top_bench_pkg::*;

  // protocol constants
  localparam int OP_REG_READ = 1;
  localparam int OP_REG_WRITE = 2;
  localparam int OP_MEM_WRITE = 3;
  localparam int OP_MEM_READ = 4;

  localparam int ST_OK = 0;
  localparam int ST_BAD_COMMAND = 1;
  localparam int ST_NOT_READY = 2;
  localparam int ST_AHEAD = 3;
  localparam int ST_STALE = 4;
  localparam int ST_SESSION = 5;
  localparam int ST_VERSION = 6;

  localparam int WINDOW = 4;
  localparam int MAX_DATA = 1024;

  // Figures of the RGMII section of the specification: what our pins give
  // the PHY around TXC, and the PHY's own receive clock delay.
  localparam real TX_SETUP = 1.2;
  localparam real TX_HOLD = 1.2;
  localparam real RX_CLOCK_DELAY = 2.0;
  localparam real PHY_RESET_LOW_US = 10000.0;

  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;

  function automatic string status_name(input int status);
    case (status)
      ST_OK: return "OK";
      ST_BAD_COMMAND: return "BAD_COMMAND";
      ST_NOT_READY: return "NOT_READY";
      ST_AHEAD: return "AHEAD";
      ST_STALE: return "STALE";
      ST_SESSION: return "SESSION";
      ST_VERSION: return "VERSION";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic int status_code(input string name);
    for (int s = 0; s <= ST_VERSION; s++) if (status_name(s) == name) return s;
    return -1;
  endfunction

  // Fault switches, each of which must make a case fail. They stand for a
  // wrong answer of the device that the checks have to catch.
  string fault = "";

  // +host_fault takes a comma-separated list
  function automatic bit fault_on(input string name);
    string list;
    list = {",", fault, ","};
    for (int i = 0; i + name.len() + 2 <= list.len(); i++)
      if (list.substr(i, i + name.len() + 1) == {",", name, ","}) return 1'b1;
    return 1'b0;
  endfunction

  // settings
  real phy_ppm = -100.0;
  real link_delay_us = 20.0;
  real tx_sample_delay = 0.0;
  real reply_timeout_us = 1000.0;

  initial begin
    real value;
    if ($value$plusargs("host_fault=%s", fault)) ;
    if ($value$plusargs("phy_ppm=%f", value)) phy_ppm = value;
    if ($value$plusargs("phy_link_us=%f", value)) link_delay_us = value;
    // a PHY strapped with its transmit delay on samples about 2 ns late
    if ($value$plusargs("phy_tx_delay=%f", value)) tx_sample_delay = value;
    if ($value$plusargs("host_timeout_us=%f", value)) reply_timeout_us = value;
  end


  // PHY reset and link

  bit link_up = 1'b0;
  realtime reset_released_at = -1.0;
  int phy_reset_falls = 0;

  always @(phy_reset_n) begin
    if (phy_reset_n === 1'b1) begin
      if (reset_released_at < 0.0) reset_released_at = $realtime;
    end else if ($realtime > 0.0 && reset_released_at >= 0.0) begin
      phy_reset_falls++;
      fail($sformatf("phy: phy_reset_n fell again at %0.3f us, the port must not reset the PHY",
                     $realtime / 1000.0));
    end
  end

  always @(phy_mdc)
    if ($realtime > 0.0 && phy_mdc !== 1'b0) fail("phy: phy_mdc left low, MDIO is not used");

  // Receive clock. It is stopped while the PHY is held in reset and for the
  // link time after it, and runs off nominal by phy_ppm from then on.
  realtime rx_half_period;

  initial begin
    realtime next_edge;
    rgmii_rxc = 1'b0;
    rx_half_period = 4.0 / (1.0 + phy_ppm * 1.0e-6);
    // +phy_skip_reset brings the link up without waiting for phy_reset_n,
    // for quick reruns while debugging. The link step then fails.
    if (!$test$plusargs("phy_skip_reset")) wait (phy_reset_n === 1'b1);
    #(link_delay_us * 1000.0);
    rx_half_period = 4.0 / (1.0 + phy_ppm * 1.0e-6);
    next_edge = $realtime;

    // The receive reset of the port is released only once RXC runs, so
    // frames from the line pass 2 us after the clock starts.
    fork
      begin
        #2000;
        link_up = 1'b1;
        note($sformatf("phy: link up, phy_reset_n released at %0.3f us", reset_released_at / 1000.0));
      end
    join_none
    forever begin
      next_edge = next_edge + rx_half_period;
      #(next_edge - $realtime);
      rgmii_rxc = !rgmii_rxc;
    end
  end


  // Frames to the device. Each queued frame is a run of bytes from the
  // destination address to the FCS, and the PHY adds preamble and SFD.
  // Frames leave back to back with the shortest gap of 12 byte times.

  byte unsigned out_bytes [$];
  int out_lengths [$];
  int out_error_byte [$];
  int out_start_mode [$];
  int out_preamble [$];
  int out_lead [$];
  int out_serial [$];

  localparam int START_ANY = 0;
  localparam int START_DURING_RESET = 1;
  localparam int START_AFTER_RESET = 2;

  // Preamble bytes ahead of the SFD for the frames queued from now on, and
  // an optional first byte in front of them (-1 for none). A PHY may lose
  // any number of preamble bytes, so 0 puts RX_CTL's rise on the SFD.
  int preamble_bytes = 7;
  int lead_byte = -1;

  int frames_queued = 0;
  int frames_started = 0;
  int frames_ended = 0;
  int last_started_serial = 0;
  realtime frame_start_time [int];
  realtime frame_end_time [int];

  function automatic int queue_frame(input byte unsigned bytes [$], input int error_byte,
                                     input int start_mode);
    frames_queued++;
    foreach (bytes[i]) out_bytes.push_back(bytes[i]);
    out_lengths.push_back(bytes.size());
    out_error_byte.push_back(error_byte);
    out_start_mode.push_back(start_mode);
    out_preamble.push_back(preamble_bytes);
    out_lead.push_back(lead_byte);
    out_serial.push_back(frames_queued);
    return frames_queued;
  endfunction

  // A byte goes on the pins a quarter period ahead of the rising edge that
  // takes its low nibble, so that data sit centred between the RXC edges
  // as the PHY's receive clock delay puts them. Between frames the pins
  // carry the in-band status: link up, 125 MHz, full duplex.
  localparam logic [3:0] IN_BAND_STATUS = 4'hD;

  task automatic low_slot();
    @(negedge rgmii_rxc);
    #(RX_CLOCK_DELAY);
  endtask

  task automatic put_low(input byte unsigned value, input bit valid);
    rgmii_rxd = valid ? value[3:0] : IN_BAND_STATUS;
    rgmii_rx_ctl = valid;
  endtask

  task automatic put_high(input byte unsigned value, input bit valid, input bit error);
    @(posedge rgmii_rxc);
    #(RX_CLOCK_DELAY);
    rgmii_rxd = valid ? value[7:4] : IN_BAND_STATUS;
    rgmii_rx_ctl = valid ^ error;
  endtask

  task automatic idle_byte();
    low_slot();
    put_low(8'h00, 1'b0);
    put_high(8'h00, 1'b0, 1'b0);
  endtask

  // The driver sleeps while nothing is queued, so the model costs nothing
  // on RXC between frames. A frame timed against a port reset waits, byte
  // by byte, for the receive reset to be high, or for its first low slot
  // after the reset has ended.
  initial begin
    byte unsigned frame_now [$];
    int error_byte;
    int serial;
    int mode;
    bit reset_was_high;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = IN_BAND_STATUS;
    wait (link_up);
    forever begin
      wait (frames_queued != frames_started);
      mode = out_start_mode[0];
      reset_was_high = 1'b0;
      forever begin
        low_slot();
        if (mode == START_ANY || (mode == START_DURING_RESET && probe_rst_eth_rx === 1'b1)
            || (mode == START_AFTER_RESET && probe_rst_eth_rx === 1'b0 && reset_was_high)) break;
        reset_was_high = probe_rst_eth_rx === 1'b1;
        put_low(8'h00, 1'b0);
        put_high(8'h00, 1'b0, 1'b0);
      end

      frame_now.delete();
      if (out_lead[0] >= 0) frame_now.push_back(8'(out_lead[0]));
      for (int i = 0; i < out_preamble[0]; i++) frame_now.push_back(8'h55);
      frame_now.push_back(8'hD5);
      error_byte = out_error_byte[0] < 0 ? -1 : out_error_byte[0] + frame_now.size();
      for (int i = 0; i < out_lengths[0]; i++) frame_now.push_back(out_bytes.pop_front());
      serial = out_serial[0];
      void'(out_lengths.pop_front());
      void'(out_error_byte.pop_front());
      void'(out_start_mode.pop_front());
      void'(out_preamble.pop_front());
      void'(out_lead.pop_front());
      void'(out_serial.pop_front());
      frames_started++;
      last_started_serial = serial;
      frame_start_time[serial] = $realtime;

      foreach (frame_now[i]) begin
        if (i > 0) low_slot();
        put_low(frame_now[i], 1'b1);
        put_high(frame_now[i], 1'b1, i == error_byte);
      end
      low_slot();
      put_low(8'h00, 1'b0);
      frame_end_time[serial] = $realtime;
      frames_ended++;
      put_high(8'h00, 1'b0, 1'b0);
      repeat (11) idle_byte();
    end
  end

  task automatic wait_started(input int serial);
    while (frames_started < serial || last_started_serial < serial) #20;
  endtask

  task automatic wait_sent(input int serial);
    while (!frame_end_time.exists(serial)) #20;
  endtask


  // Frames from the device. The PHY takes the low nibble and TX_EN on the
  // rising TXC edge and the high nibble and TX_EN xor TX_ER on the falling
  // one, exactly at the edge because its transmit delay is off. The model
  // follows TXC only from the rise of TX_CTL to the end of the frame, and
  // checks that TXD and TX_CTL hold still around every sampling edge.

  realtime last_frame_edge = -1000.0;
  realtime abort_allowed_until = -1.0;
  int tx_timing_failures = 0;
  bit tx_frame_error = 1'b0;
  byte unsigned tx_frame [$];
  int tx_gap_failures = 0;

  function automatic logic [4:0] tx_pins();
    return {rgmii_tx_ctl, rgmii_txd};
  endfunction

  function automatic void tx_timing(input bit good, input string what);
    if (good) return;
    tx_timing_failures++;
    if (tx_timing_failures <= 5)
      fail($sformatf("phy: TXD or TX_CTL moved within %0.1f ns %s the sampling edge", TX_SETUP, what));
  endfunction

  // One sampling edge. The pins are read again just inside TX_HOLD after
  // it, and just inside TX_SETUP ahead of the next edge, and must not have
  // moved. The clk_sys phases need not be 4 ns each, so the early read is
  // timed from the length that the same phase had one cycle before.
  realtime tx_edge_time [2] = '{-100.0, -100.0};
  realtime tx_phase [2] = '{0.0, 0.0};
  bit have_early = 1'b0;
  logic [4:0] early_value;

  task automatic tx_edge(input bit rising, output logic [4:0] value);
    realtime now;
    if (rising) @(posedge rgmii_txc);
    else @(negedge rgmii_txc);
    now = $realtime;
    if (now - tx_edge_time[!rising] < 10.0) tx_phase[!rising] = now - tx_edge_time[!rising];
    tx_edge_time[rising] = now;
    if (tx_sample_delay > 0.0) #(tx_sample_delay);
    value = tx_pins();
    if (have_early) tx_timing(value === early_value, "before");
    have_early = 1'b0;
    #(TX_HOLD - 0.01);
    tx_timing(tx_pins() === value, "after");
    if (tx_phase[rising] > TX_HOLD + TX_SETUP) begin
      #(tx_phase[rising] - TX_HOLD - TX_SETUP + 0.02);
      early_value = tx_pins();
      have_early = 1'b1;
    end
  endtask

  initial begin
    logic [4:0] rise;
    logic [4:0] fall;
    int gap;
    realtime first_edge;
    forever begin
      @(posedge rgmii_tx_ctl);
      if (!link_up) continue;
      tx_frame.delete();
      tx_frame_error = 1'b0;
      have_early = 1'b0;
      tx_edge(1'b1, rise);
      first_edge = tx_edge_time[1];
      gap = int'((first_edge - last_frame_edge) / 8.0 + 0.5);
      if (gap < 12 && tx_gap_failures < 5 && $realtime > abort_allowed_until) begin
        tx_gap_failures++;
        fail($sformatf("phy: frame from the device after a gap of %0d bytes", gap));
      end
      while (rise[4] === 1'b1) begin
        tx_edge(1'b0, fall);
        tx_frame.push_back({fall[3:0], rise[3:0]});
        if (fall[4] !== 1'b1) tx_frame_error = 1'b1;
        tx_edge(1'b1, rise);
      end
      last_frame_edge = tx_edge_time[1];
      take_tx_frame();
    end
  end


  // frame codec

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input byte unsigned value);
    crc = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // ones' complement sum of 16-bit big-endian words from byte first on
  function automatic logic [31:0] sum_words(input byte unsigned bytes [$], input int first,
                                            input int count, input logic [31:0] sum);
    for (int i = 0; i < count; i += 2) begin
      sum += {bytes[first + i], i + 1 < count ? bytes[first + i + 1] : 8'h00};
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  byte unsigned build [$];

  function automatic void put8(input logic [7:0] value);
    build.push_back(value);
  endfunction

  function automatic void put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endfunction

  function automatic void put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endfunction

  function automatic void put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endfunction

  function automatic void put32_le(input logic [31:0] value);
    for (int i = 0; i < 4; i++) put8(value[8 * i +: 8]);
  endfunction

  function automatic void pad_and_fcs(input bit wrong_fcs);
    logic [31:0] crc;
    while (build.size() < 60) put8(8'h00);
    crc = 32'hFFFFFFFF;
    foreach (build[i]) crc = crc_byte(crc, build[i]);
    crc = ~crc;
    if (wrong_fcs) crc = crc ^ 32'h0000_0100;
    put32_le(crc);
  endfunction

  // Command data sources. Data byte i of a memory command at byte address
  // a comes from the image of the model, the host pattern of top_bench_pkg,
  // or (P + i) mod 256 as in the protocol cases.
  localparam int DATA_NONE = 0;
  localparam int DATA_VALUE = 1;
  localparam int DATA_IMAGE = 2;
  localparam int DATA_PATTERN = 3;
  localparam int DATA_RAMP = 4;

  logic [63:0] image [int unsigned];

  function automatic logic [7:0] data_byte(input int kind, input logic [31:0] parameter_value,
                                           input logic [31:0] address, input int index);
    logic [31:0] byte_address;
    logic [63:0] word;
    byte_address = address + index;
    case (kind)
      DATA_VALUE: return parameter_value[8 * (index % 4) +: 8];
      DATA_IMAGE: begin
        word = image.exists(byte_address >> 3) ? image[byte_address >> 3] : 64'd0;
        if (fault_on("upload") && (byte_address >> 3) == 32'h8030 && byte_address[2:0] == 3'd2)
          word = ~word;
        return word[8 * byte_address[2:0] +: 8];
      end
      DATA_PATTERN: begin
        word = memory_pattern(byte_address >> 3, parameter_value);
        return word[8 * byte_address[2:0] +: 8];
      end
      DATA_RAMP: return 8'(parameter_value + index);
      default: return 8'h00;
    endcase
  endfunction

  // frame faults the receive checks must drop
  localparam int FRAME_GOOD = 0;
  localparam int FRAME_BAD_FCS = 1;
  localparam int FRAME_BAD_PORT = 2;
  localparam int FRAME_RX_ERROR = 3;
  localparam int FRAME_ZERO_CHECKSUM = 4;
  localparam int FRAME_BAD_VERSION = 5;

  logic [15:0] ip_identification = 16'h1000;

  // A command frame in build[]. The UDP checksum is computed unless the
  // frame carries the zero that means none.
  function automatic void build_command(input int opcode, input int version, input int length_field,
                                        input logic [31:0] sequence_number, input logic [31:0] session,
                                        input logic [31:0] address, input int data_count,
                                        input int data_kind, input logic [31:0] data_parameter,
                                        input int frame_kind);
    int udp_length;
    int ip_length;
    logic [31:0] sum;
    logic [15:0] checksum;
    build.delete();
    udp_length = 8 + 16 + data_count;
    ip_length = 20 + udp_length;

    put48(DEVICE_MAC);
    put48(HOST_MAC);
    put16(16'h0800);

    put8(8'h45);
    put8(8'h00);
    put16(16'(ip_length));
    put16(ip_identification);
    ip_identification++;
    put16(16'h4000);
    put8(8'd64);
    put8(8'd17);
    put16(16'h0000);
    put32(HOST_IP);
    put32(DEVICE_IP);
    checksum = ~fold(sum_words(build, 14, 20, 32'd0));
    build[24] = checksum[15:8];
    build[25] = checksum[7:0];

    put16(HOST_PORT);
    put16(frame_kind == FRAME_BAD_PORT ? DEVICE_PORT + 16'd1 : DEVICE_PORT);
    put16(16'(udp_length));
    put16(16'h0000);

    put8(8'(opcode));
    put8(8'(frame_kind == FRAME_BAD_VERSION ? 2 : version));
    put8(length_field[7:0]);
    put8(length_field[15:8]);
    put32_le(sequence_number);
    put32_le(session);
    put32_le(address);
    for (int i = 0; i < data_count; i++) put8(data_byte(data_kind, data_parameter, address, i));

    sum = {16'd0, HOST_IP[31:16]} + {16'd0, HOST_IP[15:0]} + {16'd0, DEVICE_IP[31:16]}
          + {16'd0, DEVICE_IP[15:0]} + 32'd17 + udp_length;
    checksum = ~fold(sum_words(build, 34, udp_length, sum));
    if (checksum == 16'h0000) checksum = 16'hFFFF;
    if (frame_kind == FRAME_ZERO_CHECKSUM) checksum = 16'h0000;
    build[40] = checksum[15:8];
    build[41] = checksum[7:0];
    pad_and_fcs(frame_kind == FRAME_BAD_FCS);
  endfunction

  function automatic void build_arp_request(input logic [31:0] target_ip);
    build.delete();
    put48(48'hFFFF_FFFF_FFFF);
    put48(HOST_MAC);
    put16(16'h0806);
    put16(16'd1);
    put16(16'h0800);
    put8(8'd6);
    put8(8'd4);
    put16(16'd1);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(48'd0);
    put32(target_ip);
    pad_and_fcs(1'b0);
  endfunction


  // Replies. Every reply frame is checked field by field against the
  // protocol section and the reply header is handed to the host side.

  int replies_total = 0;
  int frames_from_device = 0;
  int arp_replies = 0;
  int aborted_frames = 0;

  // fields of the last reply
  int reply_opcode;
  int reply_status;
  int reply_length;
  logic [31:0] reply_sequence;
  logic [31:0] reply_session;
  logic [31:0] reply_ack;
  byte unsigned reply_data [$];

  function automatic logic [15:0] get16(input byte unsigned bytes [$], input int at);
    return {bytes[at], bytes[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input byte unsigned bytes [$], input int at);
    return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input byte unsigned bytes [$], input int at);
    return {get16(bytes, at), get32(bytes, at + 2)};
  endfunction

  function automatic logic [31:0] get32_le(input byte unsigned bytes [$], input int at);
    return {bytes[at + 3], bytes[at + 2], bytes[at + 1], bytes[at]};
  endfunction

  function automatic bit expect_field(input bit condition, input string what);
    if (condition) pass();
    else fail($sformatf("reply frame: %s", what));
    return condition;
  endfunction

  // Returns 1 for a good command reply, with its fields set above.
  function automatic bit parse_reply(input byte unsigned bytes [$]);
    int ip_length;
    int udp_length;
    int payload;
    logic [31:0] sum;
    bit good;
    good = 1'b1;

    good &= expect_field(get48(bytes, 0) == HOST_MAC,
                         $sformatf("destination %012x, not the host's", get48(bytes, 0)));
    good &= expect_field(get48(bytes, 6) == DEVICE_MAC,
                         $sformatf("source %012x, not the device's", get48(bytes, 6)));
    if (get16(bytes, 12) == 16'h0806) begin
      good &= expect_field(bytes.size() == 64, $sformatf("ARP reply of %0d bytes", bytes.size()));
      good &= expect_field(get16(bytes, 14) == 16'd1 && get16(bytes, 16) == 16'h0800
                           && bytes[18] == 8'd6 && bytes[19] == 8'd4 && get16(bytes, 20) == 16'd2,
                           "ARP reply header is not Ethernet, IPv4, 6, 4, operation 2");
      good &= expect_field(get48(bytes, 22) == DEVICE_MAC && get32(bytes, 28) == DEVICE_IP,
                           "ARP reply does not give the device's addresses");
      good &= expect_field(get48(bytes, 32) == HOST_MAC && get32(bytes, 38) == HOST_IP,
                           "ARP reply is not addressed to the requester");
      if (good) arp_replies++;
      return 1'b0;
    end
    if (!expect_field(get16(bytes, 12) == 16'h0800,
                      $sformatf("EtherType %04x", get16(bytes, 12)))) return 1'b0;

    ip_length = get16(bytes, 16);
    good &= expect_field(bytes[14] == 8'h45 && bytes[15] == 8'h00,
                         $sformatf("IPv4 version, header length and DSCP %02x %02x", bytes[14], bytes[15]));
    good &= expect_field(ip_length >= 20 + 8 + 16 && 14 + ip_length + 4 <= bytes.size(),
                         $sformatf("IPv4 total length %0d in a frame of %0d bytes", ip_length, bytes.size()));
    if (!good) return 1'b0;
    good &= expect_field(bytes.size() == (14 + ip_length < 60 ? 60 : 14 + ip_length) + 4,
                         $sformatf("frame of %0d bytes for an IPv4 length of %0d", bytes.size(), ip_length));
    good &= expect_field(get16(bytes, 18) == 16'h0000 && get16(bytes, 20) == 16'h4000,
                         $sformatf("identification %04x and flags %04x, 0 and DF expected", get16(bytes, 18),
                                   get16(bytes, 20)));
    good &= expect_field(bytes[22] == 8'd64 && bytes[23] == 8'd17,
                         $sformatf("TTL %0d and protocol %0d", bytes[22], bytes[23]));
    good &= expect_field(fold(sum_words(bytes, 14, 20, 32'd0)) == 16'hFFFF, "IPv4 header checksum");
    good &= expect_field(get32(bytes, 26) == DEVICE_IP && get32(bytes, 30) == HOST_IP,
                         $sformatf("IPv4 addresses %08x to %08x", get32(bytes, 26), get32(bytes, 30)));
    udp_length = get16(bytes, 38);
    good &= expect_field(get16(bytes, 34) == DEVICE_PORT && get16(bytes, 36) == HOST_PORT,
                         $sformatf("UDP ports %0d to %0d", get16(bytes, 34), get16(bytes, 36)));
    good &= expect_field(udp_length == ip_length - 20,
                         $sformatf("UDP length %0d in an IPv4 length of %0d", udp_length, ip_length));
    if (!good) return 1'b0;
    sum = {16'd0, DEVICE_IP[31:16]} + {16'd0, DEVICE_IP[15:0]} + {16'd0, HOST_IP[31:16]}
          + {16'd0, HOST_IP[15:0]} + 32'd17 + udp_length;
    good &= expect_field(get16(bytes, 40) != 16'h0000 && fold(sum_words(bytes, 34, udp_length, sum)) == 16'hFFFF,
                         $sformatf("UDP checksum %04x", get16(bytes, 40)));

    payload = udp_length - 8;
    reply_opcode = bytes[42];
    reply_status = bytes[43];
    reply_length = {bytes[45], bytes[44]};
    reply_sequence = get32_le(bytes, 46);
    reply_session = get32_le(bytes, 50);
    reply_ack = get32_le(bytes, 54);
    reply_data.delete();
    for (int i = 16; i < payload; i++) reply_data.push_back(bytes[42 + i]);
    good &= expect_field(reply_length == payload - 16,
                         $sformatf("reply length %0d with %0d data bytes", reply_length, payload - 16));
    good &= expect_field(reply_length == 0 || reply_status == ST_OK,
                         $sformatf("%0d data bytes with status %s", reply_length, status_name(reply_status)));
    good &= expect_field(reply_status <= ST_VERSION, $sformatf("unknown status %0d", reply_status));
    return good;
  endfunction

  // A conditional between string literals of unequal length pads the shorter
  // one, so the word is chosen by if.
  function automatic string verdict(input bit good);
    if (good) return "good";
    return "bad";
  endfunction

  task automatic take_tx_frame();
    byte unsigned body [$];
    logic [31:0] crc;
    bit preamble_good;
    preamble_good = tx_frame.size() >= 8;
    for (int i = 0; i < 7 && preamble_good; i++) preamble_good = tx_frame[i] == 8'h55;
    if (preamble_good) preamble_good = tx_frame[7] == 8'hD5;
    for (int i = 8; i < tx_frame.size(); i++) body.push_back(tx_frame[i]);
    frames_from_device++;
    if (fault_on("reply_fcs") && frames_from_device == 5 && body.size() > 20) body[20] = body[20] ^ 8'h01;
    crc = 32'hFFFFFFFF;
    foreach (body[i]) crc = crc_byte(crc, body[i]);
    if (!preamble_good || tx_frame_error || crc != FCS_RESIDUE || body.size() < 64) begin
      if ($realtime <= abort_allowed_until) begin
        aborted_frames++;
        note($sformatf("phy: frame of %0d bytes cut short by the port reset", tx_frame.size()));
        return;
      end
      fail($sformatf("phy: bad frame from the device: %0d bytes, preamble and SFD %0s, TX_ER %0d, FCS residue %08x",
                     tx_frame.size(), verdict(preamble_good), tx_frame_error, crc));
      return;
    end
    pass();
    replies_total++;
    if (parse_reply(body)) take_reply();
  endtask


  // Host side. Commands are kept in arrays indexed by a command number.
  // The engine gives them sequence numbers, sends them through the window,
  // retires them by the host rules and sends again after a time-out, on
  // AHEAD, on NOT_READY and after a session change.

  localparam int STATE_QUEUED = 0;
  localparam int STATE_SENT = 1;
  localparam int STATE_RETIRED = 2;

  int cmd_opcode [$];
  logic [31:0] cmd_address [$];
  int cmd_length [$];
  int cmd_data_kind [$];
  logic [31:0] cmd_data_parameter [$];
  logic [31:0] cmd_sequence [$];
  int cmd_state [$];
  int cmd_want_status [$];
  int cmd_status [$];
  bit cmd_reply_seen [$];
  logic [31:0] cmd_read_value [$];
  bit cmd_resets_port [$];
  realtime cmd_sent_at [$];
  realtime cmd_hold_until [$];
  int cmd_sends [$];

  int active [$];
  logic [31:0] session = 32'd0;
  logic [31:0] sessions_left [$];
  logic [31:0] next_sequence = 32'd0;
  bit flooding = 1'b0;
  bit raw_mode = 1'b0;

  // statistics since the last mark
  int command_frames = 0;
  int good_frames = 0;
  int bad_fcs_frames = 0;
  int bad_header_frames = 0;
  int timeouts = 0;
  int resent_frames = 0;
  int ahead_replies = 0;
  int not_ready_replies = 0;
  int session_changes = 0;
  int readback_words = 0;
  int readback_errors = 0;
  logic [31:0] last_ahead_ack = 32'd0;
  bit ahead_resent = 1'b0;
  realtime ahead_resent_at = 0.0;

  function automatic int add_command(input int opcode, input logic [31:0] address, input int length,
                                     input int data_kind, input logic [31:0] data_parameter,
                                     input int want_status, input bit resets_port);
    int id;
    id = cmd_opcode.size();
    cmd_opcode.push_back(opcode);
    cmd_address.push_back(address);
    cmd_length.push_back(length);
    cmd_data_kind.push_back(data_kind);
    cmd_data_parameter.push_back(data_parameter);
    cmd_sequence.push_back(next_sequence);
    next_sequence++;
    cmd_state.push_back(STATE_QUEUED);
    cmd_want_status.push_back(want_status);
    cmd_status.push_back(-1);
    cmd_reply_seen.push_back(1'b0);
    cmd_read_value.push_back(32'd0);
    cmd_resets_port.push_back(resets_port);
    cmd_sent_at.push_back(0.0);
    cmd_hold_until.push_back(0.0);
    cmd_sends.push_back(0);
    active.push_back(id);
    return id;
  endfunction

  // payload bytes that a command carries
  function automatic int data_count(input int id);
    if (cmd_opcode[id] == OP_REG_WRITE) return 4;
    if (cmd_opcode[id] == OP_MEM_WRITE) return cmd_length[id];
    return 0;
  endfunction

  function automatic int send_command_frame(input int opcode, input logic [31:0] address,
                                            input int length, input int data_kind,
                                            input logic [31:0] data_parameter,
                                            input logic [31:0] sequence_number,
                                            input logic [31:0] frame_session, input int count,
                                            input int frame_kind, input int start_mode);
    int serial;
    build_command(opcode, 1, length, sequence_number, frame_session, address, count, data_kind,
                  data_parameter, frame_kind);
    serial = queue_frame(build, frame_kind == FRAME_RX_ERROR ? 30 : -1, start_mode);
    command_frames++;
    if (frame_kind == FRAME_BAD_FCS || frame_kind == FRAME_RX_ERROR) bad_fcs_frames++;
    else if (frame_kind == FRAME_BAD_PORT) bad_header_frames++;
    else good_frames++;
    return serial;
  endfunction

  function automatic void send_engine_command(input int id);
    void'(send_command_frame(cmd_opcode[id], cmd_address[id], cmd_length[id], cmd_data_kind[id],
                             cmd_data_parameter[id], cmd_sequence[id], session, data_count(id),
                             FRAME_GOOD, START_ANY));
    if (cmd_sends[id] > 0) resent_frames++;
    cmd_sends[id]++;
    cmd_state[id] = STATE_SENT;
    cmd_sent_at[id] = $realtime;
  endfunction

  function automatic int active_index(input logic [31:0] sequence_number);
    foreach (active[i]) if (cmd_sequence[active[i]] == sequence_number) return i;
    return -1;
  endfunction

  function automatic void retire(input int index);
    cmd_state[active[index]] = STATE_RETIRED;
    active.delete(index);
  endfunction

  // recently retired commands of this session, for their own late replies
  int retired_ids [$];

  function automatic int retired_id(input logic [31:0] sequence_number);
    foreach (retired_ids[i])
      if (cmd_sequence[retired_ids[i]] == sequence_number) return retired_ids[i];
    return -1;
  endfunction

  function automatic void note_retired(input int id);
    retired_ids.push_back(id);
    if (retired_ids.size() > 64) void'(retired_ids.pop_front());
  endfunction

  // Read data of an own reply: the register value, or a memory read that
  // is compared word by word with the source that wrote it.
  function automatic void take_read_data(input int id);
    logic [63:0] word;
    logic [63:0] expected;
    logic [31:0] address;
    if (cmd_opcode[id] == OP_REG_READ) begin
      if (reply_data.size() == 4) cmd_read_value[id] = get32_le(reply_data, 0);
      else fail($sformatf("host: register read %03x answered with %0d bytes", cmd_address[id],
                          reply_data.size()));
      return;
    end
    if (reply_data.size() != cmd_length[id]) begin
      fail($sformatf("host: memory read of %0d bytes at %07x answered with %0d", cmd_length[id],
                     cmd_address[id], reply_data.size()));
      return;
    end
    for (int w = 0; w < cmd_length[id] / 8; w++) begin
      address = cmd_address[id] + 8 * w;
      for (int b = 0; b < 8; b++) begin
        word[8 * b +: 8] = reply_data[8 * w + b];
        expected[8 * b +: 8] = data_byte(cmd_data_kind[id], cmd_data_parameter[id], address, b);
      end
      if (fault_on("readback") && readback_words == 100) expected = ~expected;
      readback_words++;
      if (word !== expected) begin
        readback_errors++;
        if (readback_errors <= 5)
          fail($sformatf("host: memory word at %07x reads %016x, %016x was written", address, word, expected));
      end else begin
        pass();
      end
    end
  endfunction

  function automatic void adopt_session();
    logic [31:0] number;
    if (session != 32'd0) sessions_left.push_back(session);
    note($sformatf("host: session %08x, ack %0d, %0d commands renumbered", reply_session, reply_ack,
                   active.size()));
    session = reply_session;
    session_changes++;
    retired_ids.delete();
    for (int i = active.size() - 1; i >= 0; i--)
      if (cmd_resets_port[active[i]]) begin
        cmd_status[active[i]] = ST_OK;
        retire(i);
      end
    number = reply_ack;
    foreach (active[i]) begin
      cmd_sequence[active[i]] = number;
      cmd_state[active[i]] = STATE_QUEUED;
      number++;
    end
    next_sequence = number;
  endfunction

  function automatic bit session_left(input logic [31:0] number);
    foreach (sessions_left[i]) if (sessions_left[i] == number) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_reply();
    int index;
    int id;
    if (raw_mode) begin
      raw_take();
      return;
    end
    if (reply_session != session) begin
      if (session_left(reply_session)) return;
      if (reply_status != ST_SESSION)
        fail($sformatf("host: %s reply to %0d from unknown session %08x", status_name(reply_status),
                       reply_sequence, reply_session));
      adopt_session();
      return;
    end

    // A cumulative ack retires every write below it.
    for (int i = active.size() - 1; i >= 0; i--) begin
      id = active[i];
      if ($signed(reply_ack - cmd_sequence[id]) > 0 && cmd_sends[id] > 0
          && cmd_opcode[id] != OP_REG_READ && cmd_opcode[id] != OP_MEM_READ) begin
        note_retired(id);
        retire(i);
      end
    end

    index = active_index(reply_sequence);
    id = index >= 0 ? active[index] : retired_id(reply_sequence);
    case (reply_status)
      ST_OK, ST_BAD_COMMAND: begin
        if (id < 0) return;
        if (!cmd_reply_seen[id]) begin
          cmd_reply_seen[id] = 1'b1;
          cmd_status[id] = reply_status;
          if (fault_on("opcode")) reply_opcode = reply_opcode ^ 1;
          check(reply_opcode == cmd_opcode[id], $sformatf("host: reply to %0d carries opcode %0d, the command %0d",
                                                          reply_sequence, reply_opcode, cmd_opcode[id]));
          check(reply_status == cmd_want_status[id] || cmd_resets_port[id],
                $sformatf("host: command %0d (opcode %0d at %07x) answered %s, %s expected", reply_sequence,
                          cmd_opcode[id], cmd_address[id], status_name(reply_status),
                          status_name(cmd_want_status[id])));
          if (reply_status == ST_OK && (cmd_opcode[id] == OP_REG_READ || cmd_opcode[id] == OP_MEM_READ))
            take_read_data(id);
        end
        if (index >= 0) begin
          note_retired(id);
          retire(index);
        end
      end
      ST_NOT_READY: begin
        not_ready_replies++;
        if (index >= 0) begin
          cmd_state[id] = STATE_QUEUED;
          cmd_hold_until[id] = $realtime + 5000.0;
        end
      end
      ST_AHEAD: begin
        ahead_replies++;
        // A burst of AHEAD replies to one gap sends the window again once,
        // and again only if the gap is still there 20 us later.
        if (!ahead_resent || reply_ack != last_ahead_ack || $realtime - ahead_resent_at > 20000.0) begin
          foreach (active[i])
            if ($signed(cmd_sequence[active[i]] - reply_ack) >= 0) cmd_state[active[i]] = STATE_QUEUED;
          last_ahead_ack = reply_ack;
          ahead_resent = 1'b1;
          ahead_resent_at = $realtime;
        end
      end
      ST_STALE: begin
        if (index >= 0)
          fail($sformatf("host: STALE reply to outstanding command %0d, the window was broken",
                         reply_sequence));
      end
      default:
        fail($sformatf("host: %s reply to %0d in the current session", status_name(reply_status),
                       reply_sequence));
    endcase
  endfunction

  // Sender. A command goes out when the window allows it, or at once while
  // flooding. After a time-out every sent command in the window goes
  // again, lowest first.
  initial begin
    bit timed_out;
    forever begin
      #100;
      if (raw_mode || !link_up) continue;
      if (active.size() > 0 && ahead_resent && $signed(cmd_sequence[active[0]] - last_ahead_ack) > 0)
        ahead_resent = 1'b0;
      timed_out = 1'b0;
      foreach (active[i]) begin
        int id;
        id = active[i];
        if (cmd_state[id] == STATE_SENT && $realtime - cmd_sent_at[id] > reply_timeout_us * 1000.0
            && cmd_sequence[id] - cmd_sequence[active[0]] < WINDOW)
          timed_out = 1'b1;
      end
      if (timed_out) begin
        timeouts++;
        note($sformatf("host: time-out, %0d commands from %0d sent again", active.size(),
                       cmd_sequence[active[0]]));
        foreach (active[i])
          if (cmd_state[active[i]] == STATE_SENT) cmd_state[active[i]] = STATE_QUEUED;
      end
      foreach (active[i]) begin
        int id;
        id = active[i];
        if (cmd_state[id] != STATE_QUEUED || $realtime < cmd_hold_until[id]) continue;
        if (flooding && cmd_sends[id] > 0) continue;
        if (!flooding && cmd_sequence[id] - cmd_sequence[active[0]] >= WINDOW) break;
        send_engine_command(id);
      end
    end
  end

  // One command through the engine. The caller waits for its retirement,
  // and for its own reply where the status or data matter.
  localparam realtime COMMAND_PATIENCE = 20.0e6;

  task automatic submit(input int opcode, input logic [31:0] address, input int length,
                        input int data_kind, input logic [31:0] data_parameter, input int want_status,
                        input bit resets_port, output int id);
    while (!flooding && active.size() >= WINDOW) #50;
    id = add_command(opcode, address, length, data_kind, data_parameter, want_status, resets_port);
  endtask

  task automatic wait_command(input int id, input bit own_reply, output bit done);
    realtime deadline;
    deadline = $realtime + COMMAND_PATIENCE;
    while ((cmd_state[id] != STATE_RETIRED || (own_reply && !cmd_reply_seen[id])) && $realtime < deadline)
      #50;
    done = cmd_state[id] == STATE_RETIRED && (!own_reply || cmd_reply_seen[id]);
    if (!done)
      fail($sformatf("host: command %0d (opcode %0d at %07x) not answered in %0.0f us", cmd_sequence[id],
                     cmd_opcode[id], cmd_address[id], COMMAND_PATIENCE / 1000.0));
  endtask

  task automatic register_read(input int address, input bit refused, output logic [31:0] value,
                               output bit done);
    int id;
    submit(OP_REG_READ, address, 4, DATA_NONE, 32'd0, refused ? ST_BAD_COMMAND : ST_OK, 1'b0, id);
    wait_command(id, 1'b1, done);
    value = cmd_read_value[id];
    done = done && cmd_status[id] == ST_OK;
  endtask

  task automatic register_write(input int address, input logic [31:0] value, input bit refused);
    int id;
    bit done;
    submit(OP_REG_WRITE, address, 4, DATA_VALUE, value, refused ? ST_BAD_COMMAND : ST_OK, 1'b0, id);
    wait_command(id, 1'b1, done);
  endtask

  function automatic void mark_statistics();
    command_frames = 0;
    good_frames = 0;
    bad_fcs_frames = 0;
    bad_header_frames = 0;
    timeouts = 0;
    resent_frames = 0;
    ahead_replies = 0;
    not_ready_replies = 0;
  endfunction


  // Raw mode: frames go out exactly as the case writes them, and every reply
  // is kept in arrival order for the case's expect steps.

  int raw_status [$];
  logic [31:0] raw_sequence [$];
  logic [31:0] raw_ack [$];
  logic [31:0] raw_session [$];
  int raw_data_start [$];
  int raw_data_length [$];
  byte unsigned raw_data [$];
  logic [31:0] raw_current = 32'd0;
  logic [31:0] raw_previous = 32'd0;

  // the expected number implied by the last reply taken
  logic [31:0] raw_next = 32'd0;

  function automatic void raw_take();
    raw_status.push_back(reply_status);
    raw_sequence.push_back(reply_sequence);
    raw_ack.push_back(reply_ack);
    raw_session.push_back(reply_session);
    raw_data_start.push_back(raw_data.size());
    raw_data_length.push_back(reply_data.size());
    foreach (reply_data[i]) raw_data.push_back(reply_data[i]);
  endfunction

  function automatic void raw_pop();
    raw_next = raw_ack[0];
    void'(raw_status.pop_front());
    void'(raw_sequence.pop_front());
    void'(raw_ack.pop_front());
    void'(raw_session.pop_front());
    void'(raw_data_start.pop_front());
    void'(raw_data_length.pop_front());
  endfunction


  // Monitors on the port's register bus and SDRAM host ports

  // expected number for the bench top to force after the next port reset
  bit preset_request = 1'b0;
  logic [31:0] preset_value = 32'd0;

  int monitor_reg_reads [int];
  int monitor_reg_writes [int];
  int monitor_mem_writes [int];
  int monitor_mem_reads [int];
  int monitor_burst_words [int];
  logic previous_req = 1'b0;
  bit burst_open = 1'b0;
  logic [23:0] burst_first;
  int burst_words = 0;

  always @(posedge probe_clk_sys) begin
    if (probe_reg_req === 1'b1 && previous_req !== 1'b1) begin
      if (probe_reg_we === 1'b1) monitor_reg_writes[probe_reg_addr] = monitor_reg_writes.exists(probe_reg_addr)
                                                                     ? monitor_reg_writes[probe_reg_addr] + 1 : 1;
      else monitor_reg_reads[probe_reg_addr] = monitor_reg_reads.exists(probe_reg_addr)
                                               ? monitor_reg_reads[probe_reg_addr] + 1 : 1;
    end
    previous_req = probe_reg_req;
    if (probe_wr_valid === 1'b1 && probe_wr_ready === 1'b1) begin
      if (!burst_open) begin
        burst_open = 1'b1;
        burst_first = probe_wr_addr;
        burst_words = 0;
      end
      burst_words++;
      if (probe_wr_last === 1'b1) begin
        burst_open = 1'b0;
        monitor_mem_writes[burst_first * 8] = monitor_mem_writes.exists(burst_first * 8)
                                              ? monitor_mem_writes[burst_first * 8] + 1 : 1;
        monitor_burst_words[burst_first * 8] = burst_words;
      end
    end
    if (probe_rd_valid === 1'b1 && probe_rd_ready === 1'b1)
      monitor_mem_reads[probe_rd_addr * 8] = monitor_mem_reads.exists(probe_rd_addr * 8)
                                             ? monitor_mem_reads[probe_rd_addr * 8] + 1 : 1;
  end

  function automatic void monitor_clear();
    monitor_reg_reads.delete();
    monitor_reg_writes.delete();
    monitor_mem_writes.delete();
    monitor_mem_reads.delete();
    monitor_burst_words.delete();
  endfunction


  // script

  string lines [$];
  string vectors = ".";
  string saved_names [$];
  logic [31:0] saved_values [$];

  function automatic string directory(input string path);
    for (int i = path.len() - 1; i >= 0; i--) if (path[i] == "/") return path.substr(0, i);
    return "";
  endfunction

  function automatic string expand(input string text);
    string result;
    int i;
    result = "";
    i = 0;
    while (i < text.len()) begin
      if (i + 8 <= text.len() && text.substr(i, i + 7) == "$VECTORS") begin
        result = {result, vectors};
        i += 8;
      end else begin
        result = {result, text.substr(i, i)};
        i++;
      end
    end
    return result;
  endfunction

  // the comment dropped, tabs and line ends turned into spaces
  function automatic string clean(input string text);
    string kept;
    string character;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      character = text.substr(i, i);
      if (character == "#") break;
      if (character == "\t" || character == "\n" || character == "\015") character = " ";
      kept = {kept, character};
    end
    return kept;
  endfunction

  function automatic bit load_script(input string path, input int depth);
    int fd;
    string line;
    string target;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("host: cannot open script %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line = clean(line);
      if (word_count(line) == 0) continue;
      if (word_at(line, 0) == "include") begin
        target = expand(word_at(line, 1));
        if (target.len() > 0 && target[0] != "/") target = {directory(path), target};
        if (depth > 4 || !load_script(target, depth + 1)) begin
          $fclose(fd);
          return 1'b0;
        end
      end else begin
        lines.push_back(line);
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit is_digits(input string token, input int first, input bit hex);
    if (first >= token.len()) return 1'b0;
    for (int i = first; i < token.len(); i++)
      if (!((token[i] >= "0" && token[i] <= "9") || token[i] == "_"
            || (hex && ((token[i] >= "a" && token[i] <= "f") || (token[i] >= "A" && token[i] <= "F")))))
        return 1'b0;
    return 1'b1;
  endfunction

  // decimal, 0x hexadecimal, or rand:LOW:HIGH drawn from the run's seed
  function automatic bit is_number(input string token);
    int colon;
    if (token.len() > 5 && token.substr(0, 4) == "rand:") begin
      colon = -1;
      for (int i = 5; i < token.len(); i++) if (token[i] == ":") colon = i;
      return colon > 5 && is_number(token.substr(5, colon - 1))
             && is_number(token.substr(colon + 1, token.len() - 1));
    end
    if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X"))
      return is_digits(token, 2, 1'b1);
    return is_digits(token, 0, 1'b0);
  endfunction

  function automatic longint number_value(input string token);
    longint value;
    int colon;
    value = 0;
    if (token.len() > 5 && token.substr(0, 4) == "rand:") begin
      for (int i = 5; i < token.len(); i++) if (token[i] == ":") colon = i;
      return $urandom_range(int'(number_value(token.substr(colon + 1, token.len() - 1))),
                            int'(number_value(token.substr(5, colon - 1))));
    end
    if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X"))
      void'($sscanf(token.substr(2, token.len() - 1), "%h", value));
    else
      void'($sscanf(token, "%d", value));
    return value;
  endfunction

  // register names of the interface document, PHASE_INCREMENT_07 or
  // PHASE_INCREMENT[7] for a per-stream one, or an address
  function automatic int register_of(input string token);
    string name;
    name = token;
    if (name.len() > 4 && name[name.len() - 1] == "]") begin
      for (int i = 0; i < name.len(); i++)
        if (name[i] == "[") begin
          int stream;
          stream = int'(number_value(name.substr(i + 1, name.len() - 2)));
          name = $sformatf("%s_%02d", name.substr(0, i - 1), stream);
          break;
        end
    end
    if (register_address(name) >= 0) return register_address(name);
    if (is_number(name) && number_value(name) >= 0 && number_value(name) < 4096) return int'(number_value(name));
    return -1;
  endfunction

  // rand: tokens are drawn once per line, so the log shows the values
  function automatic string draw(input string text);
    string result;
    string token;
    int count;
    count = word_count(text);
    result = "";
    for (int i = 0; i < count; i++) begin
      token = word_at(text, i);
      if (token.len() > 5 && token.substr(0, 4) == "rand:" && is_number(token))
        token = $sformatf("%0d", number_value(token));
      result = i == 0 ? token : {result, " ", token};
    end
    return result;
  endfunction

  int script_errors = 0;

  function automatic void script_error(input int index, input string message);
    script_errors++;
    fail($sformatf("host: script line %0d (%s): %s", index + 1, lines[index], message));
  endfunction

  // option=value words of a line
  function automatic string option(input string text, input string name);
    string token;
    for (int i = 1; i < word_count(text); i++) begin
      token = word_at(text, i);
      if (token.len() > name.len() + 1 && token.substr(0, name.len()) == {name, "="})
        return token.substr(name.len() + 1, token.len() - 1);
    end
    return "";
  endfunction

  // image of the model's sdram.hex, words in address order
  function automatic bit load_image(input string path);
    int fd;
    string token;
    logic [63:0] word;
    int unsigned address;
    image.delete();
    address = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("host: cannot open %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      token = "";
      if ($fscanf(fd, "%s", token) != 1) break;
      if (token[0] == "@") begin
        void'($sscanf(token.substr(1, token.len() - 1), "%h", address));
      end else if (token.len() == 16 && $sscanf(token, "%h", word) == 1) begin
        image[address] = word;
        address++;
      end else begin
        fail($sformatf("host: unparsed word %s in %s", token, path));
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    return image.size() > 0;
  endfunction

  // runs of the image cut into commands of at most 1,024 bytes
  int unsigned piece_word [$];
  int piece_words [$];

  function automatic void cut_image();
    int unsigned word;
    int unsigned previous;
    piece_word.delete();
    piece_words.delete();
    if (!image.first(word)) return;
    previous = word;
    piece_word.push_back(word);
    piece_words.push_back(1);
    while (image.next(word)) begin
      if (word == previous + 1 && piece_words[piece_words.size() - 1] < MAX_DATA / 8)
        piece_words[piece_words.size() - 1]++;
      else begin
        piece_word.push_back(word);
        piece_words.push_back(1);
      end
      previous = word;
    end
  endfunction

  task automatic wait_idle();
    realtime deadline;
    deadline = $realtime + COMMAND_PATIENCE;
    while (active.size() > 0 && $realtime < deadline) #100;
    if (active.size() > 0) fail($sformatf("host: %0d commands still outstanding", active.size()));
  endtask

  // background uploads of the host pattern and register traffic
  bit uploads_running = 1'b0;
  bit uploads_busy = 1'b0;
  int unsigned uploads_first;
  int unsigned uploads_span;
  real uploads_mbps;
  int unsigned uploaded_next = 0;
  realtime uploads_started;
  realtime uploads_stopped;
  longint uploads_bytes = 0;

  task automatic upload_loop();
    int id;
    int unsigned offset;
    realtime start;
    uploads_busy = 1'b1;
    start = $realtime;
    uploads_started = start;
    uploads_bytes = 0;
    offset = uploaded_next;
    while (uploads_running && offset + 128 <= uploads_span) begin
      submit(OP_MEM_WRITE, (uploads_first + offset) * 8, MAX_DATA, DATA_PATTERN, 32'h5EED0001, ST_OK,
             1'b0, id);
      upload_start.push_back(uploads_first + offset);
      upload_words.push_back(128);
      upload_seed.push_back(32'h5EED0001);
      upload_time.push_back($realtime);
      upload_end.push_back($realtime);
      upload_count++;
      offset += 128;
      uploads_bytes += MAX_DATA;
      if (uploads_mbps > 0.0)
        while (uploads_running && $realtime < start + uploads_bytes * 8.0 * 1000.0 / uploads_mbps) #100;
    end
    uploaded_next = offset;
    wait_idle();
    uploads_stopped = $realtime;
    uploads_busy = 1'b0;
  endtask

  bit traffic_running = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_reads = 0;
  int traffic_writes = 0;

  // Reads of a register that must hold a value, or, with a write address,
  // a write of a fresh value and a read that must return it.
  task automatic traffic_loop(input int address, input logic [31:0] value, input bit writes);
    logic [31:0] data;
    logic [31:0] written;
    bit done;
    traffic_busy = 1'b1;
    while (traffic_running) begin
      if (writes) begin
        written = $urandom();
        register_write(address, written, 1'b0);
        traffic_writes++;
      end else begin
        written = value;
      end
      register_read(address, 1'b0, data, done);
      traffic_reads++;
      if (fault_on("traffic") && traffic_reads == 3) written = ~written;
      if (done) check(data === written, $sformatf("host: background read of %03x gave %08x, %08x expected",
                                                  address, data, written));
      #(1000.0 * $urandom_range(20, 1));
    end
    traffic_busy = 1'b0;
  endtask

  // receive counters of the device against the frames sent since the mark
  logic [31:0] counter_mark [4];

  task automatic read_counters(input bit checking, output logic [31:0] values [4]);
    bit done;
    for (int i = 0; i < 4; i++) begin
      register_read(REG_ETH_RX_FRAMES + 4 * i, 1'b0, values[i], done);
      if (fault_on("counter") && checking && i == 0) values[i]++;
    end
  endtask

  task automatic run_line(input int index, output bit stop);
    string text;
    string command;
    longint value [10];
    bit numeric [10];
    int count;
    int address;
    logic [31:0] data;
    logic [31:0] mask;
    bit done;
    realtime deadline;
    int id;

    stop = 1'b0;
    text = draw(lines[index]);
    count = word_count(text);
    for (int i = 0; i < 10; i++) begin
      numeric[i] = is_number(word_at(text, i));
      value[i] = numeric[i] ? number_value(word_at(text, i)) : 0;
    end
    command = word_at(text, 0);
    note($sformatf("script: %s", text));

    // link and ARP
    if (command == "link") begin
      deadline = $realtime + value[1] * 1000.0;
      while (!link_up && $realtime < deadline) #1000;
      check(link_up, $sformatf("host: link not up within %0d us", value[1]));
      if (link_up)
        check(reset_released_at >= PHY_RESET_LOW_US * 1000.0 * 0.999,
              $sformatf("phy: phy_reset_n released after %0.3f us, %0.0f us expected", reset_released_at / 1000.0,
                        PHY_RESET_LOW_US));

    end else if (command == "arp" || command == "arp_ignored") begin
      int replies_before;
      replies_before = arp_replies;
      build_arp_request(command == "arp" ? DEVICE_IP : value[1][31:0]);
      void'(queue_frame(build, -1, START_ANY));
      if (command == "arp") good_frames++;
      deadline = $realtime + 20000.0;
      while (arp_replies == replies_before && $realtime < deadline) #100;
      if (command == "arp") check(arp_replies == replies_before + 1, "host: no ARP reply within 20 us");
      else check(arp_replies == replies_before, "host: ARP reply to a request for another address");

    // engine commands
    end else if (command == "connect") begin
      session = 32'd0;
      register_read(REG_ID, 1'b0, data, done);
      check(done && data == 32'h44555253, $sformatf("host: ID reads %08x on connecting", data));
      check(session != 32'd0, "host: no session after connecting");

    end else if (command == "write" || command == "write_refused") begin
      address = register_of(word_at(text, 1));
      if (count != 3 || address < 0 || !numeric[2]) begin
        script_error(index, "expects a register and a value");
        return;
      end
      register_write(address, value[2][31:0], command == "write_refused");

    end else if (command == "write_reset") begin
      address = register_of(word_at(text, 1));
      if (count != 3 || address < 0 || !numeric[2]) begin
        script_error(index, "expects a register and a value");
        return;
      end
      abort_allowed_until = $realtime + 30000.0;
      submit(OP_REG_WRITE, address, 4, DATA_VALUE, value[2][31:0], ST_OK, 1'b1, id);
      wait_command(id, 1'b0, done);

    end else if (command == "read" || command == "read_refused") begin
      address = register_of(word_at(text, 1));
      mask = count == 4 ? value[3][31:0] : 32'hFFFF_FFFF;
      if (address < 0 || (command == "read" && (count < 3 || count > 4 || !numeric[2]))
          || (command == "read_refused" && count != 2)) begin
        script_error(index, "expects a register, a value and an optional mask");
        return;
      end
      register_read(address, command == "read_refused", data, done);
      if (command == "read" && done) begin
        if (fault_on("register") && (address == REG_VERSION || address == REG_ID)) data = ~data;
        check((data & mask) === (value[2][31:0] & mask),
              $sformatf("host: %s reads %08x, expected %08x under mask %08x", word_at(text, 1), data,
                        value[2][31:0], mask));
      end

    end else if (command == "poll") begin
      address = register_of(word_at(text, 1));
      if (count != 5 || address < 0 || !numeric[2] || !numeric[3] || !numeric[4]) begin
        script_error(index, "expects a register, a value, a mask and a time-out in us");
        return;
      end
      mask = value[3][31:0];
      deadline = $realtime + value[4] * 1000.0;
      do begin
        register_read(address, 1'b0, data, done);
        if (!done || (data & mask) !== (value[2][31:0] & mask)) #2000;
      end while ((!done || (data & mask) !== (value[2][31:0] & mask)) && $realtime < deadline);
      check(done && (data & mask) === (value[2][31:0] & mask),
            $sformatf("host: %s reads %08x after %0d us, waited for %08x under %08x", word_at(text, 1), data,
                      value[4], value[2][31:0], mask));

    end else if (command == "save" || command == "check") begin
      int found;
      address = register_of(word_at(text, 1));
      if (address < 0 || (command == "save" && count != 3 && count != 4)
          || (command == "check" && ((count != 4 && count != 5) || !numeric[3]))) begin
        script_error(index, "expects a register, a name and numbers");
        return;
      end
      mask = 32'hFFFF_FFFF;
      if (command == "save" && count == 4) mask = value[3][31:0];
      if (command == "check" && count == 5) mask = value[4][31:0];
      register_read(address, 1'b0, data, done);
      if (!done) return;
      if (command == "save") begin
        saved_names.push_back(word_at(text, 2));
        saved_values.push_back(data & mask);
        note($sformatf("host: %s = %0d (0x%08x)", word_at(text, 2), data & mask, data & mask));
      end else begin
        found = -1;
        foreach (saved_names[i]) if (saved_names[i] == word_at(text, 2)) found = i;
        if (found < 0) begin
          script_error(index, "names no saved value");
          return;
        end
        check((data & mask) === ((saved_values[found] + value[3][31:0]) & mask),
              $sformatf("host: %s reads %08x, expected %s + %0d under %08x", word_at(text, 1), data,
                        word_at(text, 2), value[3], mask));
      end

    end else if (command == "write_saved") begin
      int found;
      address = register_of(word_at(text, 1));
      found = -1;
      foreach (saved_names[i]) if (saved_names[i] == word_at(text, 2)) found = i;
      if (count != 3 || address < 0 || found < 0) begin
        script_error(index, "expects a register and a saved name");
        return;
      end
      register_write(address, saved_values[found], 1'b0);

    end else if (command == "session") begin
      register_read(REG_HOST_SESSION, 1'b0, data, done);
      check(done && data === session, $sformatf("host: HOST_SESSION reads %08x, the replies carry %08x",
                                                data, session));

    end else if (command == "program") begin
      program_registers(expand(word_at(text, 1)));

    end else if (command == "status") begin
      check_stream_status(expand(word_at(text, 1)));

    end else if (command == "upload") begin
      int unsigned total;
      realtime start;
      if (count != 2 || !load_image(expand(word_at(text, 1)))) begin
        script_error(index, "expects a readable image file");
        return;
      end
      cut_image();
      start = $realtime;
      total = 0;
      foreach (piece_word[k]) begin
        submit(OP_MEM_WRITE, piece_word[k] * 8, piece_words[k] * 8, DATA_IMAGE, 32'd0, ST_OK, 1'b0, id);
        total += piece_words[k];
      end
      wait_idle();
      note($sformatf("host: uploaded %0d words in %0d commands in %0.1f us, %0.0f Mb/s", total,
                     piece_word.size(), ($realtime - start) / 1000.0, 64.0 * total / (($realtime - start) / 1000.0)));

    end else if (command == "readback") begin
      int every;
      int reads;
      int errors_before;
      if (count != 3 || !numeric[2] || value[2] < 1 || image.size() == 0) begin
        script_error(index, "expects the uploaded image file and a spacing");
        return;
      end
      every = int'(value[2]);
      errors_before = readback_errors;
      reads = 0;
      foreach (piece_word[k]) begin
        if (k % every != 0) continue;
        submit(OP_MEM_READ, piece_word[k] * 8, piece_words[k] * 8, DATA_IMAGE, 32'd0, ST_OK, 1'b0, id);
        reads++;
      end
      wait_idle();
      note($sformatf("host: %0d reads of the image, %0d words compared in all, %0d wrong", reads,
                     readback_words, readback_errors - errors_before));

    end else if (command == "uploads") begin
      if (count == 2 && (word_at(text, 1) == "stop" || word_at(text, 1) == "wait")) begin
        if (word_at(text, 1) == "stop") uploads_running = 1'b0;
        while (uploads_busy) #100;
        note($sformatf("host: uploads of %0d bytes from %0.3f to %0.3f us, %0.1f Mb/s", uploads_bytes,
                       uploads_started / 1000.0, uploads_stopped / 1000.0,
                       uploads_bytes * 8.0 * 1000.0 / (uploads_stopped - uploads_started)));
      end else if ((count == 3 || count == 4) && numeric[1] && numeric[2] && value[2] >= 128
                   && (count == 3 || numeric[3])) begin
        uploads_first = value[1];
        uploads_span = value[2];
        uploads_mbps = count == 4 ? value[3] : 0.0;
        uploaded_next = 0;
        uploads_running = 1'b1;
        fork
          upload_loop();
        join_none
        #1;
      end else begin
        script_error(index, "expects stop, or a word address, a span of 128 words or more and Mb/s");
      end

    end else if (command == "uploads_rate") begin
      real rate;
      rate = uploads_bytes * 8.0 * 1000.0 / (uploads_stopped - uploads_started);
      check(rate >= value[1], $sformatf("host: uploads ran at %0.1f Mb/s, below %0d Mb/s", rate, value[1]));

    end else if (command == "verify_uploads") begin
      int errors_before;
      int words_before;
      errors_before = readback_errors;
      words_before = readback_words;
      for (int unsigned offset = 0; offset < uploaded_next; offset += 128)
        submit(OP_MEM_READ, (uploads_first + offset) * 8, MAX_DATA, DATA_PATTERN, 32'h5EED0001, ST_OK,
               1'b0, id);
      wait_idle();
      check(readback_words - words_before == uploaded_next,
            $sformatf("host: %0d uploaded words read back, %0d uploaded", readback_words - words_before,
                      uploaded_next));
      note($sformatf("host: %0d uploaded words read back, %0d wrong", readback_words - words_before,
                     readback_errors - errors_before));

    end else if (command == "traffic") begin
      if (count == 2 && word_at(text, 1) == "stop") begin
        traffic_running = 1'b0;
        while (traffic_busy) #100;
        note($sformatf("host: background traffic of %0d reads and %0d writes", traffic_reads, traffic_writes));
      end else if (count == 3 && register_of(word_at(text, 1)) >= 0 && (numeric[2] || word_at(text, 2) == "written")) begin
        traffic_running = 1'b1;
        fork
          traffic_loop(register_of(word_at(text, 1)), value[2][31:0], word_at(text, 2) == "written");
        join_none
        #1;
      end else begin
        script_error(index, "expects stop, or a register and its value or \"written\"");
      end

    end else if (command == "flood") begin
      // Rounds of a 1,024-byte memory write and two 1,024-byte reads of it,
      // sent back to back past the window. The reads' replies take the
      // sender 17.7 us a round against 10.2 us of frames coming in.
      int unsigned first;
      if (count != 3 || !numeric[1] || !numeric[2]) begin
        script_error(index, "expects a count of rounds and a word address");
        return;
      end
      first = value[2];
      wait_idle();
      monitor_clear();
      flooding = 1'b1;
      for (int round = 0; round < value[1]; round++) begin
        submit(OP_MEM_WRITE, (first + 128 * round) * 8, MAX_DATA, DATA_PATTERN, 32'hF100D000 + round, ST_OK,
               1'b0, id);
        for (int r = 0; r < 2; r++)
          submit(OP_MEM_READ, (first + 128 * round) * 8, MAX_DATA, DATA_PATTERN, 32'hF100D000 + round, ST_OK,
                 1'b0, id);
      end
      #200;
      while (active.size() > 0 && cmd_sends[active[active.size() - 1]] == 0) #100;
      flooding = 1'b0;
      wait_idle();
      for (int round = 0; round < value[1]; round++) begin
        address = (first + 128 * round) * 8;
        check(monitor_mem_writes.exists(address) && monitor_mem_writes[address] == 1
              && monitor_burst_words[address] == 128,
              $sformatf("host: memory write at %07x reached the SDRAM port %0d times, the last with %0d words",
                        address, monitor_mem_writes.exists(address) ? monitor_mem_writes[address] : 0,
                        monitor_burst_words.exists(address) ? monitor_burst_words[address] : 0));
      end

    end else if (command == "bad_frame") begin
      int kind;
      kind = word_at(text, 1) == "fcs" ? FRAME_BAD_FCS : word_at(text, 1) == "port" ? FRAME_BAD_PORT
             : word_at(text, 1) == "rx_er" ? FRAME_RX_ERROR : -1;
      if (count != 2 || kind < 0) begin
        script_error(index, "expects fcs, port or rx_er");
        return;
      end
      wait_sent(send_command_frame(OP_REG_READ, REG_ID, 4, DATA_NONE, 0, next_sequence, session, 0, kind,
                                   START_ANY));
      #5000;

    end else if (command == "rx_counters") begin
      logic [31:0] now [4];
      int frames;
      int overflow;
      if (count != 2 || (word_at(text, 1) != "mark" && word_at(text, 1) != "clean"
                         && word_at(text, 1) != "overflow")) begin
        script_error(index, "expects mark, clean or overflow");
        return;
      end
      wait_idle();
      if (word_at(text, 1) == "mark") begin
        read_counters(1'b0, counter_mark);
        mark_statistics();
        return;
      end
      read_counters(1'b1, now);
      frames = now[0] - counter_mark[0];
      overflow = now[3] - counter_mark[3];
      note($sformatf("host: %0d frames sent (%0d to pass, %0d with a bad FCS or RX_ER, %0d with a bad header), device counts %0d passed, %0d dropped, %0d FCS errors, %0d overflows",
                     command_frames, good_frames, bad_fcs_frames, bad_header_frames, frames,
                     now[1] - counter_mark[1], now[2] - counter_mark[2], overflow));
      note($sformatf("host: %0d time-outs, %0d frames sent again, %0d AHEAD, %0d NOT_READY", timeouts,
                     resent_frames, ahead_replies, not_ready_replies));
      check(frames + overflow == good_frames,
            $sformatf("host: ETH_RX_FRAMES and ETH_RX_OVERFLOW grew by %0d and %0d, %0d good frames sent",
                      frames, overflow, good_frames));
      check(now[1] - counter_mark[1] == bad_header_frames,
            $sformatf("host: ETH_RX_DROPPED grew by %0d, %0d frames with a bad header sent",
                      now[1] - counter_mark[1], bad_header_frames));
      check(now[2] - counter_mark[2] == bad_fcs_frames,
            $sformatf("host: ETH_RX_FCS_ERRORS grew by %0d, %0d frames with a bad FCS sent",
                      now[2] - counter_mark[2], bad_fcs_frames));
      if (word_at(text, 1) == "clean") begin
        check(overflow == 0, $sformatf("host: %0d frames dropped for want of FIFO room", overflow));
        check(timeouts == 0 && ahead_replies == 0 && resent_frames == 0,
              $sformatf("host: %0d time-outs, %0d AHEAD replies and %0d frames sent again", timeouts,
                        ahead_replies, resent_frames));
      end else begin
        check(overflow > 0, "host: the flood overflowed no frame");
        check(resent_frames > 0, "host: no frame had to be sent again");
      end
      counter_mark = now;
      mark_statistics();

    // raw protocol steps
    end else if (command == "raw") begin
      wait_idle();
      // Leaving raw mode, the engine takes the device's session from the
      // SESSION reply to its next command.
      raw_mode = word_at(text, 1) == "on";
      raw_current = session;
      raw_next = next_sequence;
      raw_previous = sessions_left.size() > 0 ? sessions_left[sessions_left.size() - 1] : 32'd0;
      if (!raw_mode) session = 32'd0;
      raw_status.delete();
      raw_data.delete();

    end else if (command == "sync") begin
      raw_sync(START_ANY);

    end else if (command == "send" || command == "send_during_reset" || command == "send_after_reset") begin
      raw_send(index, text, command == "send_during_reset" ? START_DURING_RESET
                            : command == "send_after_reset" ? START_AFTER_RESET : START_ANY);

    end else if (command == "expect") begin
      raw_expect(index, text);

    end else if (command == "expect_none") begin
      #(value[1] * 1000.0);
      check(raw_status.size() == 0, $sformatf("host: %0d unexpected replies, the first %s to %0d",
                                              raw_status.size(),
                                              raw_status.size() > 0 ? status_name(raw_status[0]) : "",
                                              raw_status.size() > 0 ? raw_sequence[0] : 0));
      while (raw_status.size() > 0) raw_pop();

    end else if (command == "settle") begin
      if (count != 2 || !numeric[1]) begin
        script_error(index, "expects the sequence number of the reset command");
        return;
      end
      raw_settle(value[1][31:0]);

    end else if (command == "reset_port") begin
      raw_reset_port();

    end else if (command == "sync_after_reset") begin
      raw_sync(START_AFTER_RESET);

    end else if (command == "preset") begin
      // preset register A V, or preset expected N for the next reset
      if (count != 3 && count != 4) begin
        script_error(index, "expects register A V or expected N");
        return;
      end
      if (word_at(text, 1) == "expected") begin
        preset_value = number_value(word_at(text, 2));
        preset_request = 1'b1;
        raw_reset_port();
        note($sformatf("host: expected number forced to %08x after the reset", preset_value));
      end else if (word_at(text, 1) == "register" && register_of(word_at(text, 2)) >= 0 && numeric[3]) begin
        raw_reset_port();
        raw_sync(START_ANY);
        void'(send_command_frame(OP_REG_WRITE, register_of(word_at(text, 2)), 4, DATA_VALUE, value[3][31:0],
                                 raw_next, raw_current, 4, FRAME_GOOD, START_ANY));
        raw_wait_reply();
        check(raw_status.size() > 0 && raw_status[0] == ST_OK, "host: preset write not answered OK");
        if (raw_status.size() > 0) raw_pop();
        raw_reset_port();
        monitor_clear();
      end else begin
        script_error(index, "expects register A V or expected N");
      end

    end else if (command == "preamble") begin
      if (count < 2 || count > 3 || !numeric[1] || value[1] > 7 || (count == 3 && !numeric[2])) begin
        script_error(index, "expects a count of 0 to 7 and an optional first byte");
        return;
      end
      preamble_bytes = int'(value[1]);
      lead_byte = count == 3 ? int'(value[2][7:0]) : -1;

    end else if (command == "monitor") begin
      monitor_clear();

    end else if (command == "expect_monitor") begin
      raw_monitor(index, text);

    // bench and flow
    end else if (command == "tb") begin
      if (count < 2) begin
        script_error(index, "expects an action");
        return;
      end
      action_line = word_at(text, 1);
      for (int i = 2; i < count; i++) action_line = {action_line, " ", word_at(text, i)};
      action_posted++;
      while (action_done != action_posted) #20;

    end else if (command == "wait_us") begin
      if (count != 2 || !numeric[1]) begin
        script_error(index, "expects a time in us");
        return;
      end
      #(value[1] * 1000.0);

    end else if (command == "limit") begin
      address = register_of(word_at(text, 1));
      mask = count == 4 ? value[3][31:0] : 32'hFFFF_FFFF;
      if (address < 0 || count < 3 || count > 4 || !numeric[2]) begin
        script_error(index, "expects a register, a limit and an optional mask");
        return;
      end
      register_read(address, 1'b0, data, done);
      data = data & mask;
      note($sformatf("host: %s = %0d, limit %0d", word_at(text, 1), data, value[2]));
      check(done && data <= value[2], $sformatf("host: %s = %0d, above the limit of %0d", word_at(text, 1),
                                                data, value[2]));

    end else if (command == "fraction") begin
      logic [31:0] window;
      real share;
      address = register_of(word_at(text, 1));
      if (address < 0 || register_of(word_at(text, 2)) < 0 || count != 4 || !numeric[3]) begin
        script_error(index, "expects a count register, a window register and a percentage");
        return;
      end
      register_read(address, 1'b0, data, done);
      register_read(register_of(word_at(text, 2)), 1'b0, window, done);
      share = window != 0 ? 100.0 * data / window : 100.0;
      note($sformatf("host: %s = %0d of %s = %0d, %0.1f%%, limit %0d%%", word_at(text, 1), data,
                     word_at(text, 2), window, share, value[3]));
      check(window > 0 && share <= value[3], $sformatf("host: %s is %0.1f%% of %s, above %0d%%",
                                                       word_at(text, 1), share, word_at(text, 2), value[3]));

    end else if (command == "log") begin

    end else if (command == "finish") begin
      stop = 1'b1;

    end else begin
      script_error(index, "unknown command");
    end
  endtask

  task automatic program_registers(input string path);
    int fd;
    string line;
    string name;
    logic [31:0] value;
    int loaded;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("host: cannot open register file %s", path));
      return;
    end
    loaded = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (word_count(line) == 0) continue;
      name = word_at(line, 0);
      if (word_count(line) != 2 || $sscanf(word_at(line, 1), "%h", value) != 1) begin
        fail($sformatf("host: unparsed line in %s: %s", path, line));
        continue;
      end
      loaded++;
      if (name == "RUN") begin
        register_write(REG_COMMAND, COMMAND_COMMIT, 1'b0);
        register_write(REG_CONTROL, value, 1'b0);
      end else if (register_address(name) < 0) begin
        fail($sformatf("host: unknown register %s in %s", name, path));
      end else begin
        register_write(register_address(name), value, 1'b0);
      end
    end
    $fclose(fd);
    check(loaded == 14, $sformatf("host: %s holds %0d registers, 14 expected", path, loaded));
  endtask

  task automatic check_stream_status(input string path);
    int fd;
    string line;
    int stream;
    int found;
    int position;
    logic [31:0] expected;
    logic [31:0] data;
    bit done;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("host: cannot open scenario file %s", path));
      return;
    end
    found = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (word_at(line, 0) != "stream" || $sscanf(word_at(line, 1), "%d", stream) != 1) continue;
      position = -1;
      for (int i = 0; i + 1 < word_count(line); i++) if (word_at(line, i) == "status") position = i + 1;
      if (position < 0 || $sscanf(word_at(line, position), "%h", expected) != 1 || stream < 0 || stream > 11) begin
        fail($sformatf("host: unparsed line in %s: %s", path, line));
        continue;
      end
      found++;
      register_read(REG_STREAM_STATUS + 4 * stream, 1'b0, data, done);
      if (done)
        check(data[6:0] === expected[6:0], $sformatf("host: STREAM_STATUS[%0d] reads %02x, model %02x", stream,
                                                     data[7:0], expected[7:0]));
    end
    $fclose(fd);
    check(found == 12, $sformatf("host: %s gives %0d streams, 12 expected", path, found));
  endtask


  // raw steps of the protocol cases

  task automatic raw_wait_reply();
    realtime deadline;
    deadline = $realtime + 100000.0;
    while (raw_status.size() == 0 && $realtime < deadline) #100;
  endtask

  // send a register read of ID with session 0 and take its SESSION reply
  task automatic raw_sync(input int start_mode);
    void'(send_command_frame(OP_REG_READ, REG_ID, 4, DATA_NONE, 0, 32'd0, 32'd0, 0, FRAME_GOOD, start_mode));
    raw_wait_reply();
    // behind a reset command, its own reply may come first
    while (start_mode == START_AFTER_RESET && raw_status.size() > 0 && raw_status[0] == ST_OK
           && raw_session[0] == raw_current) begin
      raw_pop();
      raw_wait_reply();
    end
    if (raw_status.size() == 0) begin
      fail("host: no reply to sync");
      return;
    end
    check(raw_status[0] == ST_SESSION && raw_session[0] != 32'd0,
          $sformatf("host: sync answered %s with session %08x", status_name(raw_status[0]), raw_session[0]));
    if (raw_session[0] != raw_current) begin
      raw_previous = raw_current;
      raw_current = raw_session[0];
    end
    note($sformatf("host: sync, session %08x, ack %0d", raw_current, raw_ack[0]));
    raw_pop();
  endtask

  // After COMMAND.host_reset the reply to that command may come or be lost.
  // A frame sent behind it that arrives after the reset may be answered
  // SESSION by the new session, and nothing else may come. A forced
  // expected number is in place by the end.
  task automatic raw_settle(input logic [31:0] reset_number);
    #20000;
    while (preset_request) #100;
    while (raw_status.size() > 0) begin
      check((raw_status[0] == ST_OK && raw_sequence[0] == reset_number && raw_session[0] == raw_current)
            || (raw_status[0] == ST_SESSION && raw_session[0] != raw_current),
            $sformatf("host: %s reply to %0d around the port reset", status_name(raw_status[0]), raw_sequence[0]));
      raw_pop();
    end
  endtask

  // A sync first gives the session and the number that the reset command
  // must carry to be executed.
  task automatic raw_reset_port();
    logic [31:0] number;
    raw_sync(START_ANY);
    number = raw_next;
    abort_allowed_until = $realtime + 30000.0;
    void'(send_command_frame(OP_REG_WRITE, REG_COMMAND, 4, DATA_VALUE, COMMAND_HOST_RESET, number, raw_current, 4,
                             FRAME_GOOD, START_ANY));
    raw_settle(number);
  endtask

  // OP is read A, write A V, memread A L or memwrite A L P
  task automatic raw_send(input int index, input string text, input int start_mode);
    int opcode;
    int kind;
    logic [31:0] address;
    int length;
    logic [31:0] parameter_value;
    logic [31:0] frame_session;
    string operation;
    int copies;
    int serial;
    if (word_count(text) < 3 || !is_number(word_at(text, 1))) begin
      script_error(index, "expects a sequence number and an operation");
      return;
    end
    operation = word_at(text, 2);
    address = register_of(word_at(text, 3));
    if (operation == "memread" || operation == "memwrite") address = number_value(word_at(text, 3));
    length = 4;
    kind = DATA_NONE;
    parameter_value = 0;
    case (operation)
      "reset": begin
        opcode = OP_REG_WRITE;
        address = REG_COMMAND;
        kind = DATA_VALUE;
        parameter_value = COMMAND_HOST_RESET;
        abort_allowed_until = $realtime + 30000.0;
      end
      "read": opcode = OP_REG_READ;
      "write": begin
        opcode = OP_REG_WRITE;
        kind = DATA_VALUE;
        parameter_value = number_value(word_at(text, 4));
      end
      "memread": begin
        opcode = OP_MEM_READ;
        length = int'(number_value(word_at(text, 4)));
      end
      "memwrite": begin
        opcode = OP_MEM_WRITE;
        length = int'(number_value(word_at(text, 4)));
        kind = DATA_RAMP;
        parameter_value = number_value(word_at(text, 5));
      end
      default: begin
        script_error(index, "unknown operation");
        return;
      end
    endcase
    frame_session = option(text, "session") == "previous" ? raw_previous : raw_current;
    copies = option(text, "copies") != "" ? int'(number_value(option(text, "copies"))) : 1;
    for (int k = 0; k < copies; k++)
      serial = send_command_frame(opcode, address, length, kind, parameter_value,
                                  number_value(word_at(text, 1)), frame_session,
                                  opcode == OP_REG_WRITE ? 4 : opcode == OP_MEM_WRITE ? length : 0,
                                  FRAME_GOOD, start_mode);
    wait_started(serial);
  endtask

  // expect N STATUS ack=M[..K] [data=V | data=pattern P] [session=new]
  task automatic raw_expect(input int index, input string text);
    realtime deadline;
    int status;
    string ack_text;
    string data_text;
    longint ack_low;
    longint ack_high;
    bit good;
    int data_at;
    status = status_code(word_at(text, 2));
    ack_text = option(text, "ack");
    if (word_count(text) < 4 || !is_number(word_at(text, 1)) || status < 0 || ack_text == "") begin
      script_error(index, "expects a number, a status and an ack");
      return;
    end
    ack_low = -1;
    for (int i = 0; i + 1 < ack_text.len(); i++)
      if (ack_text.substr(i, i + 1) == "..") begin
        ack_low = number_value(ack_text.substr(0, i - 1));
        ack_high = number_value(ack_text.substr(i + 2, ack_text.len() - 1));
      end
    if (ack_low < 0) begin
      ack_low = number_value(ack_text);
      ack_high = ack_low;
    end
    deadline = $realtime + 100000.0;
    while (raw_status.size() == 0 && $realtime < deadline) #100;
    if (raw_status.size() == 0) begin
      fail($sformatf("host: script line %0d: no reply within 100 us", index + 1));
      return;
    end
    good = raw_sequence[0] == number_value(word_at(text, 1))[31:0] && raw_status[0] == status
           && ack_in_range(raw_ack[0], ack_low[31:0], ack_high[31:0]);
    if (option(text, "session") == "new") good &= raw_session[0] != raw_current;
    else good &= raw_session[0] == raw_current;
    data_text = "";
    data_at = 0;
    for (int i = 1; i < word_count(text); i++)
      if (word_at(text, i).len() > 5 && word_at(text, i).substr(0, 4) == "data=") begin
        data_text = word_at(text, i);
        data_at = i;
      end
    if (data_text == "data=pattern") begin
      int errors;
      int first_wrong;
      logic [7:0] start;
      errors = 0;
      first_wrong = -1;
      start = 8'(number_value(word_at(text, data_at + 1)));
      for (int i = 0; i < raw_data_length[0]; i++)
        if (raw_data[raw_data_start[0] + i] != 8'(start + i)) begin
          errors++;
          if (first_wrong < 0) first_wrong = i;
        end
      if (errors > 0)
        note($sformatf("host: %0d of %0d data bytes differ from the pattern, the first at byte %0d", errors,
                       raw_data_length[0], first_wrong));
      good &= raw_data_length[0] > 0 && errors == 0;
    end else if (data_text != "") begin
      logic [31:0] expected;
      expected = number_value(data_text.substr(5, data_text.len() - 1));
      good &= raw_data_length[0] == 4
              && {raw_data[raw_data_start[0] + 3], raw_data[raw_data_start[0] + 2], raw_data[raw_data_start[0] + 1],
                  raw_data[raw_data_start[0]]} == expected;
    end else begin
      good &= raw_data_length[0] == 0;
    end
    if (fault_on("protocol") && index == 20) good = !good;
    check(good, $sformatf("host: script line %0d (%s): reply %0d %s ack=%0d session %08x with %0d data bytes",
                          index + 1, lines[index], raw_sequence[0], status_name(raw_status[0]), raw_ack[0],
                          raw_session[0], raw_data_length[0]));
    if (option(text, "session") == "new" && raw_session[0] != raw_current) begin
      raw_previous = raw_current;
      raw_current = raw_session[0];
    end
    raw_pop();
  endtask

  function automatic bit ack_in_range(input logic [31:0] ack, input logic [31:0] low, input logic [31:0] high);
    return ack - low <= high - low;
  endfunction

  // expect_monitor register-reads|register-writes|memory-writes|memory-reads A K
  task automatic raw_monitor(input int index, input string text);
    string kind;
    int address;
    int seen;
    kind = word_at(text, 1);
    if (word_count(text) != 4 || !is_number(word_at(text, 3))) begin
      script_error(index, "expects a kind, an address and a count");
      return;
    end
    if (kind == "register-reads" || kind == "register-writes") address = register_of(word_at(text, 2));
    else address = int'(number_value(word_at(text, 2)));
    case (kind)
      "register-reads": seen = monitor_reg_reads.exists(address) ? monitor_reg_reads[address] : 0;
      "register-writes": seen = monitor_reg_writes.exists(address) ? monitor_reg_writes[address] : 0;
      "memory-writes": seen = monitor_mem_writes.exists(address) ? monitor_mem_writes[address] : 0;
      "memory-reads": seen = monitor_mem_reads.exists(address) ? monitor_mem_reads[address] : 0;
      default: begin
        script_error(index, "unknown monitor");
        return;
      end
    endcase
    if (fault_on("monitor")) seen++;
    check(seen == number_value(word_at(text, 3)),
          $sformatf("host: %0d %s at %03x seen, %0d expected", seen, kind, address, number_value(word_at(text, 3))));
  endtask


  // repeat blocks, nested
  int loop_start [$];
  int loop_left [$];

  initial begin
    string path;
    int index;
    bit stop;
    longint count;

    $timeformat(-6, 3, " us", 0);
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    if (!$value$plusargs("host_script=%s", path)) begin
      fail("host: no +host_script given");
      script_finished = 1'b1;
    end else if (!load_script(path, 0)) begin
      script_finished = 1'b1;
    end else begin
      index = 0;
      stop = 1'b0;
      while (index < lines.size() && !stop) begin
        if (word_at(lines[index], 0) == "repeat") begin
          count = is_number(word_at(lines[index], 1)) ? number_value(word_at(lines[index], 1)) : 0;
          if (count < 1) begin
            script_error(index, "expects a count");
            break;
          end
          loop_start.push_back(index + 1);
          loop_left.push_back(int'(count));
          index++;
        end else if (word_at(lines[index], 0) == "end") begin
          if (loop_left.size() == 0) begin
            script_error(index, "end without repeat");
            break;
          end
          loop_left[loop_left.size() - 1]--;
          if (loop_left[loop_left.size() - 1] > 0) begin
            index = loop_start[loop_start.size() - 1];
          end else begin
            void'(loop_left.pop_back());
            void'(loop_start.pop_back());
            index++;
          end
        end else begin
          run_line(index, stop);
          index++;
        end
      end
      if (loop_left.size() != 0 && !stop) fail("host: repeat without end");
      if (!stop) fail("host: the script ended without finish");
      uploads_running = 1'b0;
      traffic_running = 1'b0;
      while (uploads_busy || traffic_busy) #100;
      if (!raw_mode) wait_idle();
      check(tx_timing_failures == 0, $sformatf("phy: %0d TXC timing failures", tx_timing_failures));
      note($sformatf("host: %0d replies, %0d ARP replies, %0d frames cut short by port resets", replies_total,
                     arp_replies, aborted_frames));
      note("script: done");
      script_finished = 1'b1;
    end
  end

endmodule
