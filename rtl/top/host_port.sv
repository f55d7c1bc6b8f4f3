// Ethernet host port: ARP and the command protocol over UDP/IPv4 on RGMII
module host_port #(
  parameter logic [47:0] MAC_ADDRESS = 48'h0200_0000_0001,
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0102,
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int ACTIVITY_BITS = 22
) (
  input  logic        clk_sys,
  input  logic        rst_host,
  input  logic        clk_sys_90,
  input  logic        rst_eth_rx,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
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

  logic [7:0] pin_byte;
  logic pin_valid;
  logic pin_error;
  logic [7:0] rx_byte;
  logic rx_valid;
  logic rx_error;
  logic [7:0] tx_byte;
  logic tx_enable;

  host_rgmii rgmii (
    .clk_sys, .clk_sys_90, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rx_byte(pin_byte), .rx_valid(pin_valid), .rx_error(pin_error), .tx_byte, .tx_enable
  );

  // The RGMII cells sit on the right edge and the receiver near the top
  // middle, so the received bytes take two registers on the way. The release
  // of the receiver's reset is delayed by the same two cycles, so a frame
  // that began at the pins during the reset still reaches the receiver
  // during it and is dropped, exactly as without the stages. The SFD and
  // preamble compares are made at the first stage and travel with the byte,
  // so the receiver's state logic starts from one flag each instead of from
  // the byte beside the pins.
  logic [1:0][9:0] rx_stage;
  logic rx_sfd;
  logic rx_preamble;
  logic [1:0] rx_reset_stages;

  always_ff @(posedge rgmii_rxc) begin
    rx_stage <= {rx_stage[0], pin_byte, pin_valid, pin_error};
    rx_sfd <= rx_stage[0][9:2] == 8'hD5;
    rx_preamble <= rx_stage[0][9:2] == 8'h55;
  end

  always_ff @(posedge rgmii_rxc or posedge rst_eth_rx)
    if (rst_eth_rx) rx_reset_stages <= '1;
    else rx_reset_stages <= {rx_reset_stages[0], 1'b0};

  assign {rx_byte, rx_valid, rx_error} = rx_stage[1];
  wire rst_receiver = rx_reset_stages[1];

  host_core #(
    .MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
    .ACTIVITY_BITS(ACTIVITY_BITS)
  ) core (
    .clk_sys, .rst_host, .clk_eth_rx(rgmii_rxc), .rst_eth_rx(rst_receiver),
    .rx_byte, .rx_valid, .rx_error, .rx_sfd, .rx_preamble, .tx_byte, .tx_enable, .phy_reset_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .host_wr_valid, .host_wr_ready, .host_wr_addr, .host_wr_data, .host_wr_last,
    .host_rd_valid, .host_rd_ready, .host_rd_addr, .host_rd_len,
    .host_rd_data_valid, .host_rd_data, .host_rd_data_last,
    .memory_in_reset, .host_session, .eth_rx_events, .host_active
  );

  // management interface unused, the PHY runs from its straps
  assign phy_mdc = 1'b0;
  assign phy_mdio = 1'bz;

endmodule
