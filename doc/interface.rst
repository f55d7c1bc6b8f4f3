Interface
=========

The FPGA meets the outside world through 156 pins in seven banks of the
LFE5U-85F: twenty LVDS output pairs to the DAC board, the DAC reference,
the RGMII port of the Ethernet PHY, two SDRAMs, the oscillator, the
tester's frame-sync input and four status outputs. The host sees the
device through the register map below, which it reaches with the host
protocol. The pin table, the clock table and the PLL table are the only
source of ``constraints/dursey.lpf``, which ``scripts/gen_lpf.py`` writes
from them. ``scripts/check_constraints.py`` checks the LPF and the PLL
modules against these tables and against the Trellis database of the
LFE5U-85F in the CABGA554 package.


Ports
-----

The left connector carries streams 0 to 5 and the right one streams 6 to
11, as the specification's LVDS output frame describes. Every LVDS port is
the true side of a pair. Its complement ball is in the pin table and is
not a port of the design.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 16 7 6 10 6 7 12 36

   * - Port
     - Direction
     - Width
     - I/O standard
     - Bank
     - Ball
     - Clock domain
     - Meaning
   * - ``clk_ref``
     - in
     - 1
     - LVDS
     - 6
     - W2
     - ``clk_ref``
     - 30.72 MHz reference from the DAC board, on the lower-left PLL input
   * - ``left_data``
     - out
     - 8
     - LVDS
     - 6
     - pin table
     - ``eclk_left``
     - data pairs of the left connector at 552.96 Mb/s
   * - ``left_clk``
     - out
     - 1
     - LVDS
     - 6
     - V4
     - ``eclk_left``
     - forwarded 276.48 MHz clock of the left connector
   * - ``left_frame``
     - out
     - 1
     - LVDS
     - 6
     - W4
     - ``eclk_left``
     - frame pair of the left connector
   * - ``right_data``
     - out
     - 8
     - LVDS
     - 3
     - pin table
     - ``eclk_right``
     - data pairs of the right connector
   * - ``right_clk``
     - out
     - 1
     - LVDS
     - 3
     - V23
     - ``eclk_right``
     - forwarded clock of the right connector
   * - ``right_frame``
     - out
     - 1
     - LVDS
     - 3
     - W23
     - ``eclk_right``
     - frame pair of the right connector
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS25
     - 3
     - K24
     - ``clk_sys_90``
     - RGMII transmit clock, 125 MHz at 90 degrees to the data less two delay taps, through a 0-tap DELAYG in the I/O cell. The PHY must not delay it again
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - LVCMOS25
     - 3
     - L24
     - ``clk_sys``
     - RGMII transmit control, through a 2-tap DELAYG in the I/O cell
   * - ``rgmii_txd``
     - out
     - 4
     - LVCMOS25
     - 3
     - pin table
     - ``clk_sys``
     - RGMII transmit data, through a 2-tap DELAYG in the I/O cell
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS25
     - 3
     - H25
     - ``clk_eth_rx``
     - RGMII receive clock from the PHY, on a primary clock pin
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - LVCMOS25
     - 3
     - H26
     - ``clk_eth_rx``
     - RGMII receive control, through a 39-tap DELAYG in the I/O cell
   * - ``rgmii_rxd``
     - in
     - 4
     - LVCMOS25
     - 3
     - pin table
     - ``clk_eth_rx``
     - RGMII receive data, through a 39-tap DELAYG in the I/O cell
   * - ``phy_mdc``
     - out
     - 1
     - LVCMOS25
     - 3
     - P21
     - ``clk_sys``
     - PHY management clock
   * - ``phy_mdio``
     - inout
     - 1
     - LVCMOS25
     - 3
     - N23
     - ``clk_sys``
     - PHY management data, with the internal pull-up on
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS25
     - 3
     - R21
     - ``clk_sys``
     - PHY reset, active low
   * - ``clk_osc``
     - in
     - 1
     - LVCMOS33
     - 7
     - C2
     - ``clk_osc``
     - 25 MHz oscillator, on the upper-left PLL input
   * - ``sdram_a_clk``
     - out
     - 1
     - LVCMOS33
     - 0
     - B4
     - ``clk_sys``
     - SDRAM A clock
   * - ``sdram_a_cke``, ``sdram_a_cs_n``, ``sdram_a_ras_n``, ``sdram_a_cas_n``, ``sdram_a_we_n``
     - out
     - 1 each
     - LVCMOS33
     - 0
     - pin table
     - ``clk_sys``
     - SDRAM A command
   * - ``sdram_a_ba``
     - out
     - 2
     - LVCMOS33
     - 7
     - pin table
     - ``clk_sys``
     - SDRAM A bank address
   * - ``sdram_a_addr``
     - out
     - 13
     - LVCMOS33
     - 7
     - pin table
     - ``clk_sys``
     - SDRAM A address
   * - ``sdram_a_dqm``
     - out
     - 4
     - LVCMOS33
     - 0
     - pin table
     - ``clk_sys``
     - SDRAM A byte masks
   * - ``sdram_a_dq``
     - inout
     - 32
     - LVCMOS33
     - 7 and 0
     - pin table
     - ``clk_sys`` out, ``clk_mem_read`` in
     - SDRAM A data, bytes 0 to 3 of each 64-bit word
   * - ``sdram_b_clk``
     - out
     - 1
     - LVCMOS33
     - 1
     - B23
     - ``clk_sys``
     - SDRAM B clock
   * - ``sdram_b_cke``, ``sdram_b_cs_n``, ``sdram_b_ras_n``, ``sdram_b_cas_n``, ``sdram_b_we_n``
     - out
     - 1 each
     - LVCMOS33
     - 1
     - pin table
     - ``clk_sys``
     - SDRAM B command
   * - ``sdram_b_ba``
     - out
     - 2
     - LVCMOS33
     - 2
     - pin table
     - ``clk_sys``
     - SDRAM B bank address
   * - ``sdram_b_addr``
     - out
     - 13
     - LVCMOS33
     - 2
     - pin table
     - ``clk_sys``
     - SDRAM B address
   * - ``sdram_b_dqm``
     - out
     - 4
     - LVCMOS33
     - 1
     - pin table
     - ``clk_sys``
     - SDRAM B byte masks
   * - ``sdram_b_dq``
     - inout
     - 32
     - LVCMOS33
     - 2 and 1
     - pin table
     - ``clk_sys`` out, ``clk_mem_read`` in
     - SDRAM B data, bytes 4 to 7 of each 64-bit word
   * - ``frame_sync``
     - in
     - 1
     - LVCMOS33
     - 4
     - AA22
     - ``clk_dp``
     - frame-sync pulse from the tester, rising edge, with the internal pull-down on
   * - ``status_ref_ok``
     - out
     - 1
     - LVCMOS33
     - 4
     - AB24
     - ``clk_ctl``
     - high while the DAC reference is in band and the DAC PLL is locked
   * - ``status_playing``
     - out
     - 1
     - LVCMOS33
     - 4
     - AA24
     - ``clk_ctl``
     - high while playout runs and the outputs are not muted
   * - ``status_fault``
     - out
     - 1
     - LVCMOS33
     - 4
     - AB25
     - ``clk_ctl``
     - high while any fault bit of ``EVENTS`` or ``STREAM_STATUS`` is set
   * - ``status_host``
     - out
     - 1
     - LVCMOS33
     - 4
     - AA25
     - ``clk_sys``
     - host activity, driven by the host port

The status pins are meant for LEDs and for the test rack, and carry no
timing. ``status_fault`` ignores ``EVENTS`` bit 5 (restart), because a
restart on its own is normal operation.


Pins and banks
--------------

Each side's ten LVDS output pairs sit on A/B pairs of one 2.5 V bank, so
one edge clock serves each side. LVDS outputs exist only on the A pin of
an A/B pair in banks 2, 3, 6 and 7, and the B pin then carries the
complement and is used by nothing else. The DAC reference arrives as an
LVDS pair on the lower-left PLL input (W2 and W3) with the on-chip
100-ohm termination, and the 25 MHz oscillator uses the upper-left PLL
input (C2), whose complement C1 is left unused to keep SDRAM switching off
the oscillator input. ``rgmii_rxc`` uses the primary clock pin H25. The
PLL inputs of the other corners and the remaining primary clock pins are
left free. Bank 8 holds the configuration flash and none of our pins.

.. list-table:: Bank plan
   :header-rows: 1

   * - Bank
     - VCCIO (V)
     - Contents
     - Pins used
   * - 6
     - 2.5
     - DAC reference, left connector (streams 0 to 5)
     - 11 of 48, with 11 complements
   * - 3
     - 2.5
     - right connector (streams 6 to 11), RGMII, MDC, MDIO and PHY reset
     - 25 of 48, with 10 complements
   * - 7
     - 3.3
     - 25 MHz oscillator, SDRAM A address, bank address and data bits 0 to 14
     - 31 of 32
   * - 0
     - 3.3
     - SDRAM A clock, command, byte masks and data bits 15 to 31
     - 27 of 32
   * - 2
     - 3.3
     - SDRAM B address, bank address and data bits 0 to 14
     - 30 of 32
   * - 1
     - 3.3
     - SDRAM B clock, command, byte masks and data bits 15 to 31
     - 27 of 40
   * - 4
     - 3.3
     - frame-sync input and status outputs
     - 5 of 14
   * - 8
     - 3.3
     - configuration flash
     - none

The pin tables give every bit of every port. The ball, bank and
complement come from the Trellis database (``iodb.json`` of the
LFE5U-85F, package CABGA554). The settings column is copied into the
``IOBUF`` line of the LPF as it stands. Drive strength is set only on
3.3 V pins, because the bitstream tools ignore it on 2.5 V pins, which
therefore keep the default drive.

.. csv-table:: DAC reference and left connector pins
   :header: "Pin", "Direction", "Ball", "Complement", "Bank", "VCCIO (V)", "I/O standard", "Settings"
   :widths: 22, 8, 7, 9, 6, 8, 11, 29

   "clk_ref", "in", "W2", "W3", "6", "2.5", "LVDS", "DIFFRESISTOR=100"
   "left_data[0]", "out", "L2", "M1", "6", "2.5", "LVDS", ""
   "left_data[1]", "out", "N1", "N2", "6", "2.5", "LVDS", ""
   "left_data[2]", "out", "P4", "P5", "6", "2.5", "LVDS", ""
   "left_data[3]", "out", "R4", "T5", "6", "2.5", "LVDS", ""
   "left_clk", "out", "V4", "U5", "6", "2.5", "LVDS", ""
   "left_frame", "out", "W4", "V6", "6", "2.5", "LVDS", ""
   "left_data[4]", "out", "T3", "U3", "6", "2.5", "LVDS", ""
   "left_data[5]", "out", "P2", "P1", "6", "2.5", "LVDS", ""
   "left_data[6]", "out", "V1", "U2", "6", "2.5", "LVDS", ""
   "left_data[7]", "out", "V3", "W1", "6", "2.5", "LVDS", ""

.. csv-table:: Right connector pins
   :header: "Pin", "Direction", "Ball", "Complement", "Bank", "VCCIO (V)", "I/O standard", "Settings"
   :widths: 22, 8, 7, 9, 6, 8, 11, 29

   "right_data[0]", "out", "L25", "M26", "3", "2.5", "LVDS", ""
   "right_data[1]", "out", "N26", "N25", "3", "2.5", "LVDS", ""
   "right_data[2]", "out", "P23", "P22", "3", "2.5", "LVDS", ""
   "right_data[3]", "out", "R23", "T22", "3", "2.5", "LVDS", ""
   "right_clk", "out", "V23", "U22", "3", "2.5", "LVDS", ""
   "right_frame", "out", "W23", "V21", "3", "2.5", "LVDS", ""
   "right_data[4]", "out", "T24", "U24", "3", "2.5", "LVDS", ""
   "right_data[5]", "out", "P25", "P26", "3", "2.5", "LVDS", ""
   "right_data[6]", "out", "V26", "U25", "3", "2.5", "LVDS", ""
   "right_data[7]", "out", "V24", "W26", "3", "2.5", "LVDS", ""

.. csv-table:: Ethernet PHY pins
   :header: "Pin", "Direction", "Ball", "Complement", "Bank", "VCCIO (V)", "I/O standard", "Settings"
   :widths: 22, 8, 7, 9, 6, 8, 11, 29

   "rgmii_rxc", "in", "H25", "", "3", "2.5", "LVCMOS25", ""
   "rgmii_rx_ctl", "in", "H26", "", "3", "2.5", "LVCMOS25", ""
   "rgmii_rxd[0]", "in", "H24", "", "3", "2.5", "LVCMOS25", ""
   "rgmii_rxd[1]", "in", "J24", "", "3", "2.5", "LVCMOS25", ""
   "rgmii_rxd[2]", "in", "K25", "", "3", "2.5", "LVCMOS25", ""
   "rgmii_rxd[3]", "in", "J26", "", "3", "2.5", "LVCMOS25", ""
   "rgmii_txc", "out", "K24", "", "3", "2.5", "LVCMOS25", "SLEWRATE=FAST"
   "rgmii_tx_ctl", "out", "L24", "", "3", "2.5", "LVCMOS25", "SLEWRATE=FAST"
   "rgmii_txd[0]", "out", "K26", "", "3", "2.5", "LVCMOS25", "SLEWRATE=FAST"
   "rgmii_txd[1]", "out", "L26", "", "3", "2.5", "LVCMOS25", "SLEWRATE=FAST"
   "rgmii_txd[2]", "out", "N24", "", "3", "2.5", "LVCMOS25", "SLEWRATE=FAST"
   "rgmii_txd[3]", "out", "M24", "", "3", "2.5", "LVCMOS25", "SLEWRATE=FAST"
   "phy_mdc", "out", "P21", "", "3", "2.5", "LVCMOS25", "SLEWRATE=SLOW"
   "phy_mdio", "inout", "N23", "", "3", "2.5", "LVCMOS25", "SLEWRATE=SLOW PULLMODE=UP"
   "phy_reset_n", "out", "R21", "", "3", "2.5", "LVCMOS25", "SLEWRATE=SLOW"

.. csv-table:: Oscillator and SDRAM A pins
   :header: "Pin", "Direction", "Ball", "Complement", "Bank", "VCCIO (V)", "I/O standard", "Settings"
   :widths: 22, 8, 7, 9, 6, 8, 11, 29

   "clk_osc", "in", "C2", "", "7", "3.3", "LVCMOS33", ""
   "sdram_a_addr[0]", "out", "C4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[1]", "out", "C3", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[2]", "out", "D4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[3]", "out", "D3", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[4]", "out", "B1", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[5]", "out", "B3", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[6]", "out", "D2", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[7]", "out", "E1", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[8]", "out", "E3", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[9]", "out", "D1", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[10]", "out", "F2", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[11]", "out", "F1", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_addr[12]", "out", "E4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_ba[0]", "out", "F3", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_ba[1]", "out", "F5", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[0]", "inout", "F4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[1]", "inout", "H5", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[2]", "inout", "H6", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[3]", "inout", "J6", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[4]", "inout", "K6", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[5]", "inout", "H4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[6]", "inout", "L5", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[7]", "inout", "K5", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[8]", "inout", "J4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[9]", "inout", "M6", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[10]", "inout", "M4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[11]", "inout", "K4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[12]", "inout", "L4", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[13]", "inout", "N6", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[14]", "inout", "N5", "", "7", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_clk", "out", "B4", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_cke", "out", "A4", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_cs_n", "out", "D5", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_ras_n", "out", "C5", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_cas_n", "out", "E6", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_we_n", "out", "D6", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dqm[0]", "out", "C6", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dqm[1]", "out", "B6", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dqm[2]", "out", "A5", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dqm[3]", "out", "A6", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[15]", "inout", "A8", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[16]", "inout", "A9", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[17]", "inout", "B8", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[18]", "inout", "C8", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[19]", "inout", "E8", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[20]", "inout", "D8", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[21]", "inout", "D9", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[22]", "inout", "C9", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[23]", "inout", "E10", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[24]", "inout", "D10", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[25]", "inout", "C10", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[26]", "inout", "B10", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[27]", "inout", "A10", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[28]", "inout", "A11", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[29]", "inout", "C11", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[30]", "inout", "B11", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_a_dq[31]", "inout", "E11", "", "0", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"

.. csv-table:: SDRAM B pins
   :header: "Pin", "Direction", "Ball", "Complement", "Bank", "VCCIO (V)", "I/O standard", "Settings"
   :widths: 22, 8, 7, 9, 6, 8, 11, 29

   "sdram_b_addr[0]", "out", "C23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[1]", "out", "C24", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[2]", "out", "D23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[3]", "out", "D24", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[4]", "out", "B26", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[5]", "out", "B24", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[6]", "out", "D25", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[7]", "out", "E26", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[8]", "out", "E24", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[9]", "out", "D26", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[10]", "out", "F25", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[11]", "out", "F26", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_addr[12]", "out", "E23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_ba[0]", "out", "F24", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_ba[1]", "out", "F22", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[0]", "inout", "F23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[1]", "inout", "H22", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[2]", "inout", "H21", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[3]", "inout", "J21", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[4]", "inout", "K21", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[5]", "inout", "H23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[6]", "inout", "L22", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[7]", "inout", "K22", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[8]", "inout", "J23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[9]", "inout", "M21", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[10]", "inout", "M23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[11]", "inout", "K23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[12]", "inout", "L23", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[13]", "inout", "N21", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[14]", "inout", "N22", "", "2", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_clk", "out", "B23", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_cke", "out", "A23", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_cs_n", "out", "D22", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_ras_n", "out", "C22", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_cas_n", "out", "E21", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_we_n", "out", "D21", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dqm[0]", "out", "C21", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dqm[1]", "out", "B21", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dqm[2]", "out", "A22", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dqm[3]", "out", "A21", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[15]", "inout", "A19", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[16]", "inout", "A18", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[17]", "inout", "B19", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[18]", "inout", "C19", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[19]", "inout", "D19", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[20]", "inout", "E19", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[21]", "inout", "D18", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[22]", "inout", "C18", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[23]", "inout", "E17", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[24]", "inout", "D17", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[25]", "inout", "C17", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[26]", "inout", "B17", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[27]", "inout", "A17", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[28]", "inout", "A16", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[29]", "inout", "C16", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[30]", "inout", "B16", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"
   "sdram_b_dq[31]", "inout", "E16", "", "1", "3.3", "LVCMOS33", "DRIVE=8 SLEWRATE=FAST"

.. csv-table:: Tester and status pins
   :header: "Pin", "Direction", "Ball", "Complement", "Bank", "VCCIO (V)", "I/O standard", "Settings"
   :widths: 22, 8, 7, 9, 6, 8, 11, 29

   "frame_sync", "in", "AA22", "", "4", "3.3", "LVCMOS33", "PULLMODE=DOWN"
   "status_ref_ok", "out", "AB24", "", "4", "3.3", "LVCMOS33", "DRIVE=4 SLEWRATE=SLOW"
   "status_playing", "out", "AA24", "", "4", "3.3", "LVCMOS33", "DRIVE=4 SLEWRATE=SLOW"
   "status_fault", "out", "AB25", "", "4", "3.3", "LVCMOS33", "DRIVE=4 SLEWRATE=SLOW"
   "status_host", "out", "AA25", "", "4", "3.3", "LVCMOS33", "DRIVE=4 SLEWRATE=SLOW"

LVDS connector timing
~~~~~~~~~~~~~~~~~~~~~

Each connector carries its eight data pairs and its frame pair with a
forwarded clock pair (``left_clk``, ``right_clk``) at 276.48 MHz. The clock
is edge aligned. It changes level at every bit boundary of the data and
frame pairs, so both of its edges are used, and a rising edge starts the
first bit of every sample period. The DAC board therefore samples each bit
at a delay after the clock edge, nominally a quarter of the clock period.
Times below are taken at the connector, between the differential crossings
of each pair and of the clock pair of the same connector.

.. list-table:: LVDS connector timing, every pair against its connector's forwarded clock
   :header-rows: 1

   * - Figure
     - Value (ps)
     - Note
   * - bit period
     - 1,808
     - 552.96 Mb/s
   * - data and frame transitions around each clock edge, grade 8
     - -266 to 266
     - transmitter budget, DAC connector timing of the specification
   * - the same at grade 7
     - -312 to 312
     - as above
   * - receiver window, data and frame stable
     - 550 to 1,250 after every clock edge, rising and falling
     - fixed here, the DAC board must sample inside it
   * - nominal sampling point
     - 904 after every clock edge
     - a quarter of the clock period
   * - offset of the sample boundaries between the two connectors
     - at most 3,160
     - the requirement is one sample, 32,552

The window is the middle 700 ps of the bit. The 550 ps ahead of it cover
the latest transition, 266 ps at grade 8 and 312 ps at grade 7. The 558 ps
after it cover the earliest transition of the next bit and 100 ps of error
in the bit period (assumed, PLL jitter and duty cycle). Our side keeps at
least 146 ps of margin at either end at both grades. The DAC board's share
is the 700 ps window itself. The setup and hold of its receivers, the error
of its clock delay and its own skew between the connector and the receivers
must add up to no more than 700 ps, for example 200 ps of setup, 200 ps of
hold and 150 ps of delay error either way (assumed, typical of an LVDS
receiver sampling on a clock delayed by a quarter period). The transmitter
figures rest on assumed package and board skews of 50 ps each, which the
specification lists with the rest of the budget.

Frame-sync input timing
~~~~~~~~~~~~~~~~~~~~~~~

The tester's pulse on ``frame_sync`` is taken by a flop in its I/O cell on
``clk_dp``, which the DAC PLL makes from ``clk_ref`` at three times its
frequency. A reference period therefore holds three capture edges, and the
latency from the pulse to the connectors stays the same only if the pulse
always rises between the same two of them, clear of the flop's setup and
hold. The tester must launch the pulse from the DAC reference and deliver
it inside the window below. Times are taken at the connectors, from the
differential crossing of ``clk_ref`` at the DAC connector to the 1.5 V
crossing of ``frame_sync`` at the tester connector.

.. list-table:: Frame-sync pulse at the connectors, against the rising edge of ``clk_ref``
   :header-rows: 1

   * - Figure
     - Value
     - Note
   * - rising edge of ``frame_sync`` after the rising edge of ``clk_ref`` that launches it
     - 3.0 to 9.0 ns
     - fixed here, the tester must deliver it
   * - the same as setup and hold against ``clk_ref``
     - setup 23.55 ns before the next rising edge, hold 3.0 ns after the launching one
     - reference period 32.55 ns
   * - high time and low time of the pulse
     - at least 22 ns each
     - two ``clk_dp`` periods
   * - pulse period
     - 307,200 reference periods (10 ms)
     - a pulse off this grid is a slip

The window comes from the capture window that the frame-sync sampling
section of the specification derives from the routed delays. An edge that
reaches the ``frame_sync`` ball 1.92 to 10.41 ns after a rising edge of
``clk_ref`` at its ball is taken at grade 7 by the ``clk_dp`` edge one period
after the one aligned with that reference edge (1.90 to 10.53 ns at grade 8).
Our board may move ``frame_sync`` against ``clk_ref`` by up to 0.5 ns either
way between the connectors and the balls (assumed), so the connectors may
carry the edge from 2.42 to 9.91 ns after the reference edge. The stated
window keeps 0.58 ns of that at its early end and 0.91 ns at its late end at
grade 7, and 0.60 and 1.03 ns at grade 8. A tester that launches the pulse on
a rising reference edge with a delay of 3 to 9 ns, cable included, meets it.
A pulse sent 5 ns after the reference edge, for example, is then taken by the
same ``clk_dp`` edge after every reset, relock and numerology change, and
the top-level testbench, whose clocks and pins have no delay, sees the frame
marker 1,742 bit periods after that reference edge with the pulse at either
end of the window.


Clocks
------

The DAC reference drives the datapath, the output gearing and frame
timing. The oscillator drives the SDRAMs, the host port and the
registers. ``rgmii_rxc`` clocks only the receive side of the host port.
The constraint column says which ``FREQUENCY`` line the LPF carries. The
edge clocks and output clocks of the two sides are derived by nextpnr from
``eclk_source`` through each side's ``ECLKSYNCB`` and ``CLKDIVF``, so they
carry no line of their own.

.. csv-table:: Clock table
   :header: "Clock", "Frequency (MHz)", "Source", "Constraint"
   :widths: 24, 14, 42, 20

   "clk_ref", "30.72", "DAC reference pin", "PORT clk_ref"
   "clk_osc", "25", "oscillator pin", "PORT clk_osc"
   "clk_eth_rx", "125", "RXC from the PHY", "PORT rgmii_rxc"
   "clk_dp", "92.16", "pll_dac CLKOP", "NET clk_dp"
   "eclk_source", "276.48", "pll_dac CLKOS", "NET eclk_source"
   "eclk_left, eclk_right", "276.48", "eclk_source through each side's ECLKSYNCB", "derived"
   "clk_out_left, clk_out_right", "138.24", "CLKDIVF by 2 from each edge clock", "derived"
   "clk_sys", "125", "pll_sys CLKOP", "NET clk_sys"
   "clk_sys_90", "125", "pll_sys CLKOS", "NET clk_sys_90"
   "clk_mem_read", "125", "pll_sys CLKOS2", "NET clk_mem_read"
   "clk_ctl", "62.5", "pll_sys CLKOS3", "NET clk_ctl"

The host port runs the PHY at 1000 Mb/s only, so ``rgmii_rxc`` is always
125 MHz while the link is up and stopped while it is down.


PLL settings
------------

Both PLLs are ``EHXPLLL`` with internal feedback from ``CLKOP``. The
table gives every parameter and attribute that ``rtl/top/pll_dac.sv`` and
``rtl/top/pll_sys.sv`` set. A parameter marked "not set" keeps the
primitive's default because its output is disabled.

.. csv-table:: PLL parameters
   :header: "Parameter", "pll_dac", "pll_sys"
   :widths: 40, 30, 30

   "CLKI_DIV", "1", "1"
   "CLKFB_DIV", "3", "5"
   "FEEDBK_PATH", "INT_OP", "INT_OP"
   "CLKOP_ENABLE", "ENABLED", "ENABLED"
   "CLKOP_DIV", "6", "4"
   "CLKOP_CPHASE", "5", "3"
   "CLKOP_FPHASE", "0", "0"
   "CLKOS_ENABLE", "ENABLED", "ENABLED"
   "CLKOS_DIV", "2", "4"
   "CLKOS_CPHASE", "1", "4"
   "CLKOS_FPHASE", "0", "0"
   "CLKOS2_ENABLE", "DISABLED", "ENABLED"
   "CLKOS2_DIV", "not set", "4"
   "CLKOS2_CPHASE", "not set", "3"
   "CLKOS2_FPHASE", "not set", "3"
   "CLKOS3_ENABLE", "DISABLED", "ENABLED"
   "CLKOS3_DIV", "not set", "8"
   "CLKOS3_CPHASE", "not set", "7"
   "CLKOS3_FPHASE", "not set", "0"
   "OUTDIVIDER_MUXA", "DIVA", "DIVA"
   "OUTDIVIDER_MUXB", "DIVB", "DIVB"
   "OUTDIVIDER_MUXC", "DIVC", "DIVC"
   "OUTDIVIDER_MUXD", "DIVD", "DIVD"
   "PLLRST_ENA", "ENABLED", "DISABLED"
   "INTFB_WAKE", "DISABLED", "DISABLED"
   "STDBY_ENABLE", "DISABLED", "DISABLED"
   "DPHASE_SOURCE", "DISABLED", "DISABLED"
   "PLL_LOCK_MODE", "0", "0"
   "ICP_CURRENT", "12", "12"
   "LPF_RESISTOR", "8", "8"
   "MFG_ENABLE_FILTEROPAMP", "1", "1"
   "MFG_GMCREF_SEL", "2", "2"

The phase-detector frequency is the input divided by ``CLKI_DIV``, the
VCO runs at ``CLKFB_DIV`` times that times ``CLKOP_DIV``, and each output
is the VCO divided by its own divider. An output's phase is the delay
``(CPHASE + FPHASE / 8)`` VCO periods, less the same for ``CLKOP``, taken
modulo the shorter of the two output periods. The table gives it in
degrees of the output's own period and in ns. The dividers are 1 to 128,
``CPHASE`` 0 to 127 and ``FPHASE`` 0 to 7. ``CLKOP`` has ``CPHASE`` equal
to its divider less one, which is zero degrees.

The system PLL's VCO runs at 500 MHz, so a coarse phase step is 2 ns (90
degrees of a 125 MHz output) and a fine step 0.25 ns. An output divider of
``N`` is taken to be high for ``N / 2`` VCO periods, rounded down, which is
how the bench's PLL model runs it. With dividers of 4 and 8 every system
PLL output then has a 50% duty cycle. Release 1.0 ran the VCO at 625 MHz
and divided it by 5, so those outputs were high for 3.2 ns of every 8 ns,
which the RGMII transmit budget of release 1.0 did not allow for.

.. csv-table:: PLL frequencies and phases
   :header: "Quantity", "pll_dac", "pll_sys"
   :widths: 20, 40, 40

   "input", "clk_ref, 30.72 MHz", "clk_osc, 25 MHz"
   "PFD", "30.72 MHz", "25 MHz"
   "VCO", "552.96 MHz", "500 MHz"
   "CLKOP", "clk_dp, 92.16 MHz, 0 degrees, 0 ns", "clk_sys, 125 MHz, 0 degrees, 0 ns"
   "CLKOS", "eclk_source, 276.48 MHz, 0 degrees, 0 ns", "clk_sys_90, 125 MHz, 90 degrees, 2 ns"
   "CLKOS2", "not used", "clk_mem_read, 125 MHz, 33.75 degrees, 0.75 ns"
   "CLKOS3", "not used", "clk_ctl, 62.5 MHz, 0 degrees, 0 ns"

Every third ``eclk_source`` edge coincides with a ``clk_dp`` edge, and
every second ``clk_sys`` edge with a ``clk_ctl`` edge. The output gearing
relies on the first. The crossings between ``clk_sys`` and ``clk_ctl``
do not rely on the second and are synchronized as if the clocks were
unrelated.

``scripts/check_constraints.py`` does the arithmetic above for both PLLs:
every field in its range, the input, phase-detector, VCO and output
frequencies inside the data-sheet limits, and every output's frequency and
phase against this table. ``ecppll`` confirms the DAC PLL as well
(``ecppll -i 30.72 -o 92.16 --clkout1 276.48 --internal_feedback``). It
picks ``CLKI_DIV`` 5 and ``CLKFB_DIV`` 15, which reach the same VCO
frequency through a 6.144 MHz phase detector. We use 1 and 3 instead
because the noise of the phase detector then reaches ``clk_dp`` multiplied
by 3 and not by 15, which lowers the jitter of the edge clock. ``ecppll``
also counts ``CPHASE`` from its own origin, so the check compares the phase
offsets between outputs and not the raw values. For 25 MHz in and 125 MHz
out, ``ecppll`` picks a 625 MHz VCO and has no option to force another, so
the system PLL is checked by the arithmetic alone.

The read-capture phase of ``clk_mem_read`` (33.75 degrees, 0.75 ns after
``clk_sys``, three fine steps) is set by the SDRAM read timing of the
memory side at grade 7, where 0.75 ns is the one point of the 0.25 ns grid
inside the read data window (``flow/sdram_phy_report.py``). Changing
it means changing this table and ``rtl/top/pll_sys.sv`` together, and the
constraints check fails until both agree.


Registers
---------

The registers are 32 bits wide at byte addresses, and the host reaches
them with the register commands of the specification's Host protocol
section. Bits not listed read as zero and are ignored on writes. An
access to an address that is not in the map, or not a multiple of 4, or
a write to a read-only register, does nothing and is answered with an
error. A read never changes anything. The registers are reset only when
the system PLL loses lock or the FPGA is configured, so a datapath
restart, a memory reset or a host port reset leaves them as they were.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 20 8 12 51

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x44555253
     - device identifier, "DURS" in ASCII
   * - 0x004
     - ``VERSION``
     - RO
     - 0x00010001
     - register map version 1.1 (major in bits 31:16, minor in 15:0); 1.1 adds ``ROW_CROSSINGS``
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``replay_enable``
   * - 0x00C
     - ``COMMAND``
     - W
     - 0
     - one-shot commands, reads as zero
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - live state of clocks and playout
   * - 0x014
     - ``EVENTS``
     - W1C
     - 0
     - sticky events
   * - 0x018
     - ``REFERENCE``
     - RO
     - 0
     - bits 15:0 count of the last reference measurement
   * - 0x020
     - ``PLAYLIST_BASE``
     - RW
     - 0
     - bits 26:3 byte address of the playlist table, bits 2:0 read as zero
   * - 0x024
     - ``PLAYLIST_SWAP``
     - RO
     - 0
     - bit 8 ``swap_pending``, bits 7:0 ``swap_frame``
   * - 0x028
     - ``SETTINGS_STATUS``
     - RO
     - 0
     - bit 8 ``settings_busy``, bits 7:0 ``settings_frame``
   * - 0x030
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames started since playout started, the first frame being 0
   * - 0x034
     - ``SLIP_COUNT``
     - RO
     - 0
     - frame-sync slips, each of which restarted playout
   * - 0x038
     - ``RELOCK_COUNT``
     - RO
     - 0
     - losses of the datapath clock (reference lost, out of band or DAC PLL unlocked)
   * - 0x03C
     - ``MISSING_COUNT``
     - RO
     - 0
     - frame boundaries bridged without a frame-sync pulse
   * - 0x040
     - ``GRID_WAIT_WORST``
     - RO
     - 0
     - bits 15:0 longest grid wait in ``clk_sys`` cycles since ``measure_clear``, from the moment the ring has room for a grid to the grid's written step, the quantity that the memory side's grid wait bound limits
   * - 0x044
     - ``SDRAM_BUSY``
     - RO
     - 0
     - ``clk_sys`` cycles in which the SDRAM channel was busy, since ``measure_clear``
   * - 0x048
     - ``SDRAM_WINDOW``
     - RO
     - 0
     - ``clk_sys`` cycles counted since ``measure_clear``, taken with ``SDRAM_BUSY``
   * - 0x04C
     - ``ROW_CROSSINGS``
     - RO
     - 0
     - bits 15:0 symbol records read across an SDRAM row end since ``measure_clear``, saturating at 65,535
   * - 0x050
     - ``ETH_RX_FRAMES``
     - RO
     - 0
     - received frames that passed every check
   * - 0x054
     - ``ETH_RX_DROPPED``
     - RO
     - 0
     - received frames dropped by a header check
   * - 0x058
     - ``ETH_RX_FCS_ERRORS``
     - RO
     - 0
     - received frames with a bad FCS
   * - 0x05C
     - ``ETH_RX_OVERFLOW``
     - RO
     - 0
     - received frames dropped for want of FIFO room
   * - 0x060
     - ``HOST_SESSION``
     - RO
     - see text
     - session number of the host port
   * - 0x080
     - ``STREAM_ENABLE``
     - RW
     - 0xFFF
     - bit ``s`` enables stream ``s`` (pending set)
   * - 0x084
     - ``OUTPUT_EVENTS``
     - W1C
     - 0
     - sticky events of the left (bits 5:0) and right (bits 13:8) LVDS sides
   * - 0x100 + 4 s
     - ``PHASE_INCREMENT[s]``
     - RW
     - 0
     - phase increment ``f`` of stream ``s`` (pending set), s = 0 to 11
   * - 0x180 + 4 s
     - ``STREAM_STATUS[s]``
     - W1C
     - 0
     - sticky status bits of stream ``s``, s = 0 to 11

``COMMAND`` bits act once for each write with the bit set:

.. list-table:: COMMAND
   :header-rows: 1

   * - Bit
     - Name
     - Action
   * - 0
     - ``commit``
     - hands the pending stream settings to the datapath
   * - 1
     - ``restart``
     - restarts the datapath as after a relock
   * - 2
     - ``memory_reset``
     - stops host writes and waits until every write answered ``OK`` is in the SDRAM (about 2 us at most), then resets the SDRAM controller and grid fetch, and restarts the datapath. The command is answered at once. A memory write that has not had its last word taken when the writes stop is answered ``NOT_READY``.
   * - 3
     - ``host_reset``
     - resets the host port
   * - 4
     - ``measure_clear``
     - clears the memory side's measurements

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``reference_ok``
     - the DAC reference toggles and its last measurement was in band
   * - 1
     - ``dac_locked``
     - the DAC PLL reports lock
   * - 2
     - ``dp_clock_ok``
     - the DAC PLL has been locked on a good reference for the settling time
   * - 3
     - ``playing``
     - playout runs and the outputs are not muted
   * - 4
     - ``primed``
     - every cluster has primed its stream buffers
   * - 5
     - ``settings_busy``
     - the committed settings have not yet been taken by the datapath
   * - 6
     - ``base_busy``
     - a playlist base write has not yet reached the grid fetch
   * - 7
     - ``swap_pending``
     - the grid fetch holds a new playlist base that has not yet been taken
   * - 10:8
     - ``dp_step``
     - datapath restart step: 0 held in reset, 1 to 3 releasing, 4 running
   * - 11
     - ``sdram_ready``
     - the SDRAM controller has initialized the SDRAMs
   * - 13:12
     - ``side_ready``
     - the right (bit 13) and left (bit 12) LVDS sides run their edge clocks

.. list-table:: EVENTS
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``reference_lost``
     - the DAC reference stopped toggling
   * - 1
     - ``reference_out_of_band``
     - a reference measurement fell outside its band
   * - 2
     - ``dac_unlock``
     - the DAC PLL lost lock and the reference stayed good for 48 ``clk_ctl`` cycles after it (0.8 us), so a reference that stops sets ``reference_lost`` alone
   * - 3
     - ``slip``
     - a frame-sync pulse arrived off the frame grid
   * - 4
     - ``missing_pulse``
     - a frame boundary passed without a frame-sync pulse
   * - 5
     - ``restart``
     - a datapath that had left ``dp_step`` 0 was stopped, for any reason and clearing ``replay_enable`` included. The first start after configuration or a system PLL loss of lock does not set it

``OUTPUT_EVENTS`` holds, for each side, bit 0 ``restart`` (the side
restarted its edge clock), 1 ``slip`` (a frame sync fell off the side's
gearing grid), 2 ``misaligned``, 3 ``underrun``, 4 ``realign`` and 5
``frame_mismatch``, as the LVDS sides define them. Every bit but
``restart`` counts as a fault for ``status_fault``.

``STREAM_STATUS[s]`` holds the per-stream status bits of the
microarchitecture (0 ``bad_size``, 1 ``bad_grid``, 2 ``bad_segment``, 3
``overlap``, 4 ``bad_window``, 5 ``frame_length``, 6 ``underrun``, 7
reserved). A bit is set when the cluster raises it, and a bit that the
cluster holds high is set once and stays cleared after the host clears
it until the cluster raises it again.

The reference measurement counts the rising edges of the DAC reference
divided by 16 over 65,536 ``clk_ctl`` cycles (1.049 ms), so 30.72 MHz
reads as 2,013. The band is 2,003 to 2,023, which is 0.5% either way.

Replay and restart
~~~~~~~~~~~~~~~~~~

The datapath runs only while ``replay_enable`` is set. Setting it starts
the datapath from the start of the playlist: the grid fetch fills the
rings, the clusters prime, and playout starts at the first frame boundary
whose start, 32 samples ahead, comes after priming. Clearing it mutes the outputs at once and holds the
datapath in reset. After a reference loss, a slip, a ``restart`` or a
``memory_reset``, the datapath restarts the same way on its own while
``replay_enable`` stays set. Playout always restarts from the start of
the playlist at the base most recently written.

Stream settings
~~~~~~~~~~~~~~~

``PHASE_INCREMENT[s]`` and ``STREAM_ENABLE`` are written into a pending
set that the datapath does not see. Writing ``COMMAND.commit`` copies the
whole pending set into the committed set and hands it to the datapath.
While playing, a set that reaches the datapath before the last 1,024
samples (33.3 us) of a frame is taken at the end of that frame, and one
that arrives later is taken at the end of the next frame. A datapath that
is stopped, which means priming or primed and waiting for the frame-sync
pulse, takes it at once. Once the start has been committed, 32 samples
before its boundary, the datapath counts as playing, so a set that arrives
then is taken at the end of the first frame played. A datapath held in reset (replay off, reference
bad or restarting) takes it when it next starts. All twelve streams
therefore change in the same frame. After every datapath restart the
committed set is handed over again before priming, so the settings
survive a relock.

Every symbol is rotated with the increment of the set in force at its
first sample. The symbol that starts on the boundary where a set is taken
therefore already has the new increment, and a symbol that started before
it keeps the old one to its end. Because the rotation factors of the
primed symbols are worked out again after a take while stopped, a start
is never committed within 255 ``clk_dp`` cycles (2.77 us) of such a take. A set
taken that close to the frame-sync pulse's start boundary, as a commit in
the pulse's lead always is, moves the start to the next pulse, one frame
later.

Two enables decide what a stream does. The enable flag of its playlist
table entry decides whether it is fetched at all, and its
``STREAM_ENABLE`` bit only whether its samples reach the output:

.. list-table::
   :header-rows: 1

   * - Playlist flag
     - ``STREAM_ENABLE`` bit
     - The stream
   * - set
     - set
     - is fetched, computed and played
   * - set
     - clear
     - is fetched and computed exactly as if enabled, so it stays in step, and plays zeros
   * - clear
     - set or clear
     - is never fetched, plays zeros, and priming does not wait for it

An enable change applies from the second sample of the frame where the
set is taken, so the first sample is still played with the old enable.
A stream switched on by a commit therefore plays its playlist in step
with the others from that frame. ``STREAM_STATUS`` reports underruns and
frame-length faults of every stream whose playlist flag is set, whatever
its ``STREAM_ENABLE`` bit. A stream whose flag a playlist swap clears
plays every symbol fetched for the old playlist and then zeros, and is no
longer judged once it has nothing left to play. A stream whose flag a
swap sets starts its first symbol at the first sample of the swap frame,
in step with the others, or at the next frame boundary with an underrun
if its first symbol is not ready by then.

``SETTINGS_STATUS.settings_frame`` gives ``FRAME_COUNT`` bits 7:0 of the
frame where the datapath last took the committed set, which is 0 after a
restart because the set is then taken before playout starts.
``settings_busy`` is set from a commit until the datapath has taken it,
and also while the datapath is down, until the committed set has been
handed over again.

Playlist base
~~~~~~~~~~~~~

A write to ``PLAYLIST_BASE`` is handed to the grid fetch at once. The
fetch latches the playing frame ``P`` when the base arrives and takes the
new base for every stream in frame ``P + 2``, which it reports in
``PLAYLIST_SWAP.swap_frame`` while ``swap_pending`` is set. The frame is
counted as in ``FRAME_COUNT`` bits 7:0. The host must write the base at
least one frame before the frame where it wants the swap.

Counters
~~~~~~~~

The counters wrap at 2^32 and are cleared only with the other registers,
so a host port reset does not clear the receive counters.
``FRAME_COUNT`` reads zero while the datapath is not playing, and the
measurements of the memory side read zero while the memory side is in
reset. ``GRID_WAIT_WORST``, ``ROW_CROSSINGS``, ``SDRAM_BUSY`` and
``SDRAM_WINDOW`` are measured by the memory side, and ``measure_clear``
restarts all four. The busy
fraction is ``SDRAM_BUSY / SDRAM_WINDOW``, and both are taken in the same
``clk_sys`` cycle.

``HOST_SESSION`` is the session number of the host port, as the Host
protocol section of the specification defines it. Bits 31:16 count the
host port resets since configuration, from 1 and wrapping from 65,535 to
1. That count is kept through a system PLL loss of lock and is cleared
only by configuration. Bits 15:0 are a free-running ``clk_ctl`` count
taken when the port reset begins, so the number is settled before the
port leaves its reset.


SDRAM content
-------------

The content that the host loads follows the memory map and content format
of the specification. The grid wait bound of the memory side, and with it
the clusters' margin against underrun, also needs the host to keep the
rules below. The device plays content that breaks them, as the table says.

.. list-table:: Host rules for replayed content
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - When content breaks it
   * - Every symbol record, from its descriptor to the end of its padding,
       lies within one SDRAM row, a 4,096-byte block at a multiple of 4,096
       bytes. A record takes at most 1,616 bytes, so the host can always
       start a record that would cross a row end at the next row instead.
     - The fetch reads the record in one more run and plays it correctly.
       The wait bound rises from 4,461 to 5,257 ``clk_sys`` cycles, which
       still leaves the clusters a margin. ``ROW_CROSSINGS`` counts every
       such record as it is read.
   * - ``grid_bytes`` is the count that the segments imply, and no two
       segments use one subcarrier.
     - The symbol's status bit ``bad_grid`` or ``overlap`` is set, and the
       fetch still moves the stated bytes, up to 1,536. The bound assumes
       at most 384 grid bytes per 512 points, so it no longer holds.
   * - While replay runs, the host's SDRAM traffic, writes and reads
       together, stays below 1 Gb/s.
     - The host takes up to one run in five while grids wait, and the bound
       no longer holds.

``ROW_CROSSINGS`` is a count rather than a sticky bit. A record that loops
is read again on every pass, and the count tells a single stray record from
content that breaks the rule throughout. It restarts with the other
measurements. After loading new content the host writes
``COMMAND.measure_clear``, lets the playlist run for at least one loop and
reads the register. A non-zero count means that some records cross a row
end. Replay goes on correctly, but the grid wait is then covered only by
the larger bound, so the host should move each such record to the start of
the next row and load the content again.

When a bound no longer holds, a grid can reach its cluster too late. The
stream then plays zeros for the symbol and sets ``STREAM_STATUS`` bit 6
(``underrun``). If no symbol at all was ready when the previous one ended,
the stream is also shifted against frame sync, and bit 5
(``frame_length``) follows at the next frame boundary.


When requests meet
------------------

.. list-table:: Outcome of requests that meet on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host write to SDRAM content that is being replayed
     - A replay read is one run of the grid fetch, of at most 32 words. The fetch reads a symbol record in such runs from the record's start, the first run reaching 32 words or the row end. The words that one run reads of an aligned 64-byte block of a host write are either all old or all new. A block that two runs share, which a record that does not start on a 64-byte boundary has, can be seen partly old and partly new, each word being either the old or the new one. For example, a record at byte address 0x12350 ends a run with word 0x24C9 and starts the next with word 0x24CA, so a rewrite of the block of words 0x24C8 to 0x24CF that lands between the two runs is seen two words old and six new. Which one each block or word shows, and the order between blocks, is free.
   * - ``PLAYLIST_BASE`` written near a frame boundary
     - Every stream swaps in the same frame, the playing frame plus two as latched by the grid fetch. A write less than about 1 us before a boundary may be latched in either frame, so the swap lands in the frame after the write plus two or plus three. ``swap_frame`` tells which.
   * - ``PLAYLIST_BASE`` written twice before the first swap
     - The earlier base is played from its own swap frame. The later base, the newest of those written meanwhile, is taken as a new swap with its own ``swap_frame`` as soon as the first swap completes. For example, two writes in frame 0 give ``PLAYLIST_SWAP`` 0x102, the earlier playlist is played from frame 2, and ``PLAYLIST_SWAP`` then reads 0x103. ``swap_pending`` stays set until the later swap completes, except for one ``clk_sys`` cycle between the two swaps, which a status snapshot can catch and then show as clear for one snapshot period (about 0.1 us). The host keeps every content that it has written until ``swap_pending`` clears.
   * - ``PHASE_INCREMENT`` or ``STREAM_ENABLE`` written while a commit is on its way to the datapath
     - The write changes only the pending set and takes effect with the next commit. The set on its way is held apart and does not change.
   * - ``commit`` written while the previous commit still waits for its frame boundary
     - The second commit waits until the first is taken, then copies the pending set as it is at that moment, and is taken at a later boundary. Every commit is taken in a frame of its own, and ``settings_frame`` shows the last.
   * - ``commit`` written about 33 us before a frame boundary
     - A set that reaches the datapath before the frame's last 1,024 samples is taken at that boundary, and a later one at the next boundary. The crossing adds well under 0.1 us, so a commit written within about 0.1 us of that point may be taken at either, for all streams alike. ``settings_frame`` tells which.
   * - An event and its write-one-to-clear in the same ``clk_ctl`` cycle
     - The event wins and the bit stays set.
   * - A repeated command, or two commands to one register inside the host's window
     - The host port executes commands once each, in sequence order, as the Host protocol section of the specification requires. A repeated command gets the stored reply and no second register access. Of two writes the later wins, and a read between them returns the first write's value.
   * - Register access while the datapath restarts or the reference is lost
     - The registers stay reachable. ``FRAME_COUNT`` and ``STATUS.playing`` read zero, and a commit waits in ``settings_busy`` until the datapath is back.
   * - ``COMMAND.host_reset``
     - The host port resets at once, so the reply to the command that carried it can be lost. The host then sees a new session number.


Outputs while muted
-------------------

The outputs are muted while the datapath is not playing: before the
first playout start, while priming, during a restart and while
``replay_enable`` is clear. Every data pair and the frame pair then send
zeros, and the forwarded clock runs as long as the edge clock runs. A
datapath restart stops the edge clocks, so every pin, the forwarded clock
included, is held at zero until the LVDS sides start their edge clocks at
the first frame-sync pulse after it. When
the DAC reference stops, the outputs carry undefined data for at most
0.75 us, which the reference supervisor needs to see the loss, and zeros
after that. A reference that keeps toggling at the wrong frequency is
seen at the end of its measurement window, up to 2.1 ms later. The DAC PLL is put in reset 64 ``clk_ctl`` cycles (1.02 us) after
that, and the forwarded clock stops until the reference is back. The status pins keep working throughout.


Host port
---------

The host port (``rtl/top/host_port.sv`` and ``rtl/host/``) implements
the protocol of the specification's host-protocol section over RGMII at
1000 Mb/s. MDIO is not used and stays released, so the PHY must be
strapped for 1000 Mb/s with its receive clock delay on and its transmit
clock delay off. ``phy_reset_n`` is held low
for 10 ms after ``clk_sys`` starts, once after configuration, and driven
from a register. The parameters ``MAC_ADDRESS``,
``IP_ADDRESS``, ``PHY_RESET_CYCLES`` and ``ACTIVITY_BITS`` of
``host_port`` set the device's addresses, that reset time and the activity
pin's hold time. The top-level testbench replaces the port with a
bus-functional model of the same name and ports, which plays a script of
register and memory accesses, and the port has a testbench of its own
(``make host-selfcheck``).

.. list-table:: Ports of ``host_port``
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Direction
     - Width
     - Clock domain
     - Meaning
   * - ``clk_sys``, ``rst_host``
     - in
     - 1 each
     - ``clk_sys``
     - clock and reset of the port
   * - ``clk_sys_90``
     - in
     - 1
     - ``clk_sys_90``
     - copy of ``clk_sys`` at 90 degrees for ``rgmii_txc``
   * - ``rst_eth_rx``
     - in
     - 1
     - ``clk_eth_rx``
     - reset of the receive side, released on ``rgmii_rxc``
   * - ``rgmii_*``, ``phy_*``
     - as the top-level ports
     -
     -
     - RGMII, management and PHY reset pins
   * - ``reg_req``
     - out
     - 1
     - ``clk_sys``
     - register request
   * - ``reg_we``
     - out
     - 1
     - ``clk_sys``
     - write when high, read when low
   * - ``reg_addr``
     - out
     - 12
     - ``clk_sys``
     - register byte address
   * - ``reg_wdata``
     - out
     - 32
     - ``clk_sys``
     - write data
   * - ``reg_ack``
     - in
     - 1
     - ``clk_ctl``
     - register acknowledge, to be synchronized by the port
   * - ``reg_rdata``
     - in
     - 32
     - ``clk_ctl``
     - read data, held while ``reg_ack`` is high
   * - ``reg_error``
     - in
     - 1
     - ``clk_ctl``
     - the access was refused, held while ``reg_ack`` is high
   * - ``host_wr_valid``, ``host_wr_addr`` (24), ``host_wr_data`` (64), ``host_wr_last``
     - out
     -
     - ``clk_sys``
     - SDRAM write port of the memory side, 64-bit words
   * - ``host_wr_ready``
     - in
     - 1
     - ``clk_sys``
     - write accepted
   * - ``host_rd_valid``, ``host_rd_addr`` (24), ``host_rd_len`` (8)
     - out
     -
     - ``clk_sys``
     - SDRAM read request of the memory side
   * - ``host_rd_ready``, ``host_rd_data_valid``, ``host_rd_data`` (64), ``host_rd_data_last``
     - in
     -
     - ``clk_sys``
     - read request accepted, read data, one ``clk_sys`` cycle later than the memory side gives it because the top level registers it on the way
   * - ``memory_in_reset``
     - in
     - 1
     - ``clk_sys``
     - the memory side is in reset, so a memory command is answered ``NOT_READY``
   * - ``host_session``
     - in
     - 32
     - ``clk_ctl``
     - session number, unchanged from the start of a port reset until the next
   * - ``eth_rx_events``
     - out
     - 4
     - ``clk_sys``
     - one-cycle pulses that count a received frame (bit 0), a dropped frame (1), an FCS error (2) and an overflow (3)
   * - ``host_active``
     - out
     - 1
     - ``clk_sys``
     - drives ``status_host``

A register access is a four-phase handshake on held data across
``clk_sys`` and ``clk_ctl``:

.. list-table:: Register access
   :header-rows: 1
   :widths: 8 92

   * - Step
     - What happens
   * - 1
     - The port sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req`` one cycle later or in the same cycle, all from flops. They must not change until step 4.
   * - 2
     - The registers see ``reg_req`` through two flops, perform the access in one ``clk_ctl`` cycle and raise ``reg_ack`` with ``reg_rdata`` and ``reg_error``, which hold while ``reg_ack`` is high. A write has taken effect when ``reg_ack`` rises.
   * - 3
     - The port sees ``reg_ack`` through two flops of its own, takes ``reg_rdata`` and ``reg_error`` and lowers ``reg_req``.
   * - 4
     - The registers lower ``reg_ack`` when they see ``reg_req`` low. The port may start the next access once it sees ``reg_ack`` low.

An access takes about 12 ``clk_ctl`` and ``clk_sys`` cycles together,
some 150 ns. The SDRAM ports follow the valid and ready rules of the
memory side's section of the specification.
