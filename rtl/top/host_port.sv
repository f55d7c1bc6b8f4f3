// Ethernet host port, not built yet: holds the PHY in reset and requests nothing
module host_port (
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

  // PHY held in reset, transmit pins low, MDIO released
  assign phy_reset_n = 1'b0;
  assign rgmii_txc = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = '0;
  assign phy_mdc = 1'b0;
  assign phy_mdio = 1'bz;

  // no requests
  assign reg_req = 1'b0;
  assign reg_we = 1'b0;
  assign reg_addr = '0;
  assign reg_wdata = '0;
  assign host_wr_valid = 1'b0;
  assign host_wr_addr = '0;
  assign host_wr_data = '0;
  assign host_wr_last = 1'b0;
  assign host_rd_valid = 1'b0;
  assign host_rd_addr = '0;
  assign host_rd_len = '0;
  assign eth_rx_events = '0;
  assign host_active = 1'b0;

  logic unused_inputs;
  assign unused_inputs = ^{clk_sys, rst_host, clk_sys_90, rst_eth_rx, rgmii_rxc, rgmii_rx_ctl, rgmii_rxd, phy_mdio,
                           reg_ack, reg_rdata, reg_error, host_wr_ready, host_rd_ready,
                           host_rd_data_valid, host_rd_data, host_rd_data_last, memory_in_reset,
                           host_session};

endmodule
