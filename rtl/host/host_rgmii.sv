// RGMII I/O cells: delayed DDR capture on RXC, delayed DDR launch on clk_sys, TXC from clk_sys_90
module host_rgmii (
  input  logic       clk_sys,
  input  logic       clk_sys_90,

  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic [7:0] rx_byte,
  output logic       rx_valid,
  output logic       rx_error,
  input  logic [7:0] tx_byte,
  input  logic       tx_enable
);

  // receive, low nibble and RX_DV on the rising edge
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic rise_control;
  logic fall_control;

  logic [3:0] delayed_data;
  logic delayed_control;

  // RXC reaches the IDDRX1F cells through the primary clock tree, about a
  // nanosecond after the data, which would use up the hold time that the PHY's
  // receive delay gives. Every input therefore passes a DELAYG of 39 taps, the
  // SCLK_CENTERED setting that cancels that tree. The taps are given as a user
  // value because read_slang writes DEL_VALUE = 0 beside a named mode and
  // nextpnr then packs the 0. The simulation models have no DELAYG, so
  // simulation and lint see the delay cells as wires.
`ifdef SYNTHESIS
  localparam int RX_DELAY_TAPS = 39;

  for (genvar i = 0; i < 4; i++) begin : g_rxd_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxd_delay (.A(rgmii_rxd[i]), .Z(delayed_data[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_ctl_delay (.A(rgmii_rx_ctl), .Z(delayed_control));
`else
  assign delayed_data = rgmii_rxd;
  assign delayed_control = rgmii_rx_ctl;
`endif

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_cell (.D(delayed_data[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end

  IDDRX1F rx_ctl_cell (.D(delayed_control), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise_control), .Q1(fall_control));

  always_ff @(posedge rgmii_rxc) begin
    rx_byte <= {fall_data, rise_data};
    rx_valid <= rise_control;
    rx_error <= rise_control ^ fall_control;
  end

  // transmit, TXC rises a quarter period after the data
  logic [3:0] launched_data;
  logic launched_control;
  logic launched_clock;

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_cell (.SCLK(clk_sys), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i+4]), .Q(launched_data[i]));
  end

  ODDRX1F tx_ctl_cell (.SCLK(clk_sys), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(launched_control));
  ODDRX1F txc_cell (.SCLK(clk_sys_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(launched_clock));

  // The PLL phase moves TXC in fine steps of 0.25 ns, too coarse to centre it in
  // the PHY's window, so the data outputs are held back by two more delay
  // taps than TXC. TXC passes a delay cell of 0 taps so that the insertion
  // delay of the delay line, which the timing database lacks, is the same on
  // all six outputs and cancels.
`ifdef SYNTHESIS
  localparam int TX_DATA_TAPS = 2;
  localparam int TX_CLOCK_TAPS = 0;

  for (genvar i = 0; i < 4; i++) begin : g_txd_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TX_DATA_TAPS)) txd_delay (.A(launched_data[i]), .Z(rgmii_txd[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TX_DATA_TAPS)) tx_ctl_delay (.A(launched_control), .Z(rgmii_tx_ctl));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TX_CLOCK_TAPS)) txc_delay (.A(launched_clock), .Z(rgmii_txc));
`else
  assign rgmii_txd = launched_data;
  assign rgmii_tx_ctl = launched_control;
  assign rgmii_txc = launched_clock;
`endif

endmodule
