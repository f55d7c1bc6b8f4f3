// Host port logic behind the RGMII I/O cells: receive, FIFO, commands and sender
module host_core #(
  parameter logic [47:0] MAC_ADDRESS = 48'h0200_0000_0001,
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0102,
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int ACTIVITY_BITS = 22
) (
  input  logic        clk_sys,
  input  logic        rst_host,
  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx,

  input  logic [7:0]  rx_byte,
  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic        rx_sfd,
  input  logic        rx_preamble,
  output logic [7:0]  tx_byte,
  output logic        tx_enable,
  output logic        phy_reset_n,

  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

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
  input  logic [31:0] host_session,
  output logic [3:0]  eth_rx_events,
  output logic        host_active
);

  localparam logic [15:0] UDP_PORT = 16'h5000;
  localparam int FIFO_WORDS = 1536;

  // receive side
  logic fifo_write;
  logic [10:0] fifo_write_address;
  logic [31:0] fifo_write_data;
  logic [7:0] frames_gray;
  logic [11:0] released_count;
  logic [3:0] rx_events;

  host_receive #(
    .MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT), .FIFO_WORDS(FIFO_WORDS)
  ) receive (
    .clk_eth_rx, .rst_eth_rx, .rx_byte, .rx_valid, .rx_error, .rx_sfd, .rx_preamble,
    .fifo_write, .fifo_write_address, .fifo_write_data, .frames_gray, .released_count,
    .frame_passed(rx_events[0]), .frame_dropped(rx_events[1]), .frame_fcs_error(rx_events[2]),
    .frame_overflow(rx_events[3])
  );

  for (genvar e = 0; e < 4; e++) begin : g_event
    cdc_pulse event_crossing (
      .source_clk(clk_eth_rx), .source_rst(rst_eth_rx), .source_pulse(rx_events[e]),
      .target_clk(clk_sys), .target_rst(rst_host), .target_pulse(eth_rx_events[e])
    );
  end

  // receive FIFO
  logic [10:0] fifo_read_address;
  logic [31:0] fifo_read_data;
  logic [7:0] frames_written;
  logic fifo_free;
  logic [10:0] fifo_free_words;

  host_fifo #(.FIFO_WORDS(FIFO_WORDS)) fifo (
    .clk_eth_rx, .rst_eth_rx, .write(fifo_write), .write_address(fifo_write_address),
    .write_data(fifo_write_data), .frames_gray, .released_count,
    .clk_sys, .rst_host, .read_address(fifo_read_address), .read_data(fifo_read_data), .frames_written,
    .free(fifo_free), .free_words(fifo_free_words)
  );

  // register answer and session
  logic reg_ack_sync;
  logic [31:0] session;

  cdc_sync ack_sync (.clk(clk_sys), .rst(rst_host), .level_in(reg_ack), .level_out(reg_ack_sync));

  always_ff @(posedge clk_sys or posedge rst_host)
    if (rst_host) session <= '0;
    else session <= host_session;

  // commands
  logic [31:0] expected;
  logic reply_valid;
  logic reply_take;
  logic reply_arp;
  logic reply_stored;
  logic [1:0] reply_slot;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [7:0] reply_opcode;
  logic [7:0] reply_status;
  logic [10:0] reply_length;
  logic [31:0] reply_sequence;
  logic [31:0] reply_sum;
  logic sender_busy;
  logic [1:0] sender_slot;
  logic [8:0] store_read_address;
  logic [63:0] store_read_data;
  logic command_done;
  logic frame_sent;

  host_commands #(.FIFO_WORDS(FIFO_WORDS)) commands (
    .clk_sys, .rst_host,
    .fifo_read_address, .fifo_read_data, .frames_written, .fifo_free, .fifo_free_words,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack_sync, .reg_rdata, .reg_error,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid, .host_rd_data, .host_rd_data_last, .memory_in_reset,
    .session, .expected,
    .reply_valid, .reply_take, .reply_arp, .reply_stored, .reply_slot, .reply_mac, .reply_ip, .reply_port,
    .reply_opcode, .reply_status, .reply_length, .reply_sequence, .reply_sum, .sender_busy, .sender_slot,
    .store_read_address, .store_read_data, .command_done
  );

  // sender
  host_transmit #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT)) transmit (
    .clk_sys, .rst_host,
    .reply_valid, .reply_take, .reply_arp, .reply_stored, .reply_slot, .reply_mac, .reply_ip, .reply_port,
    .reply_opcode, .reply_status, .reply_length, .reply_sequence, .reply_sum, .sender_busy, .sender_slot,
    .expected, .session, .store_read_address, .store_read_data, .tx_byte, .tx_enable, .frame_sent
  );

  // The PHY is reset once after configuration and not by a port reset, which
  // would drop the link for the seconds that autonegotiation takes.
  /* verilator lint_off PROCASSINIT */
  logic [20:0] phy_wait = '0;
  /* verilator lint_on PROCASSINIT */

  // registered, so that the compare cannot glitch on the pin
  /* verilator lint_off PROCASSINIT */
  logic phy_released = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sys) begin
    if (phy_wait != 21'(PHY_RESET_CYCLES)) phy_wait <= phy_wait + 21'd1;
    phy_released <= phy_wait == 21'(PHY_RESET_CYCLES);
  end

  assign phy_reset_n = phy_released;

  // activity light
  logic [ACTIVITY_BITS-1:0] activity;

  always_ff @(posedge clk_sys or posedge rst_host)
    if (rst_host) activity <= '0;
    else if (command_done || frame_sent) activity <= '1;
    else if (activity != '0) activity <= activity - 1'b1;

  assign host_active = activity != '0;

endmodule
