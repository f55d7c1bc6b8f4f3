Hand-off for the board and host software
========================================

Release 2.0 runs on the LFE5U-85F in the CABGA554 package at speed grade 7
(release 1.0 closed at speed grade 8 with the same pins, rates and clocks).
The FPGA takes the DAC board's 30.72 MHz reference and the tester's
frame-sync pulse, holds its content in two x32 SDR SDRAMs, talks to the host
through an RGMII Ethernet PHY and sends twelve streams to the two DAC
connectors on twenty LVDS pairs. This document gathers what the board team
and the host software team need to build around it. The exact pins, clocks,
PLL settings and registers are defined in ``doc/interface.rst`` and the
formats and rules in ``doc/specification.rst``. Where the two say more, we
point to them rather than repeat them.

The figures below come from run 20 (``make full`` on a clean clone of
commit ``f1f8167``, ``runs/pnr-20-grade7.md``), which closes the final RTL
at grade 7 on seed 3, now the committed seed, and on every other seed that
finished placement.


Pins and banks
--------------

Each DAC connector gets its ten LVDS output pairs from one 2.5 V bank, bank
6 on the left and bank 3 on the right, so one edge clock serves each side.
The DAC reference comes in on the lower-left PLL input of bank 6, and the
Ethernet PHY shares bank 3 with the right connector at 2.5 V. The two
SDRAMs sit in the 3.3 V banks along the top, SDRAM A on the left half and
SDRAM B on the right half, and the tester and status pins in bank 4. Every
port is placed by ``constraints/dursey.lpf``, which ``scripts/gen_lpf.py``
writes from the pin tables of the interface document.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO (V)
     - Contents
     - Pins used
   * - 6
     - left, lower
     - 2.5
     - DAC reference, left connector (streams 0 to 5)
     - 11, with 11 complements
   * - 3
     - right, lower
     - 2.5
     - right connector (streams 6 to 11), RGMII, MDC, MDIO, PHY reset
     - 25, with 10 complements
   * - 7
     - left, upper
     - 3.3
     - 25 MHz oscillator, SDRAM A address, bank address, data bits 14 to 0
     - 31
   * - 0
     - top, left
     - 3.3
     - SDRAM A clock, command, byte masks, data bits 31 to 15
     - 27
   * - 2
     - right, upper
     - 3.3
     - SDRAM B address, bank address, data bits 14 to 0
     - 30
   * - 1
     - top, right
     - 3.3
     - SDRAM B clock, command, byte masks, data bits 31 to 15
     - 27
   * - 4
     - bottom
     - 3.3
     - frame-sync input, status outputs
     - 5
   * - 8
     - bottom
     - 3.3
     - configuration flash
     - none of ours

In the tables below a differential pin is given as its true ball and its
complement (``L2/M1``). LVDS outputs exist only on the A pin of an A/B pair,
and the B pin carries the complement and can be used for nothing else. The
reference input has the on-chip 100-ohm termination, so the board needs no
resistor across W2 and W3. The oscillator's complement ball C1 is left
unused to keep SDRAM switching away from the clock input. Drive strength is
set only on 3.3 V pins, and 2.5 V pins keep the default drive.

.. list-table:: Bank 6, VCCIO 2.5 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``clk_ref``
     - in
     - W2/W3
     - LVDS
     - DIFFRESISTOR=100
   * - ``left_data[7:0]``
     - out
     - L2/M1 N1/N2 P4/P5 R4/T5 T3/U3 P2/P1 V1/U2 V3/W1
     - LVDS
     - none
   * - ``left_clk``
     - out
     - V4/U5
     - LVDS
     - none
   * - ``left_frame``
     - out
     - W4/V6
     - LVDS
     - none

.. list-table:: Bank 3, VCCIO 2.5 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``right_data[7:0]``
     - out
     - L25/M26 N26/N25 P23/P22 R23/T22 T24/U24 P25/P26 V26/U25 V24/W26
     - LVDS
     - none
   * - ``right_clk``
     - out
     - V23/U22
     - LVDS
     - none
   * - ``right_frame``
     - out
     - W23/V21
     - LVDS
     - none
   * - ``rgmii_rxc``
     - in
     - H25
     - LVCMOS25
     - none
   * - ``rgmii_rx_ctl``
     - in
     - H26
     - LVCMOS25
     - none
   * - ``rgmii_rxd[3:0]``
     - in
     - H24 J24 K25 J26
     - LVCMOS25
     - none
   * - ``rgmii_txc``
     - out
     - K24
     - LVCMOS25
     - SLEWRATE=FAST
   * - ``rgmii_tx_ctl``
     - out
     - L24
     - LVCMOS25
     - SLEWRATE=FAST
   * - ``rgmii_txd[3:0]``
     - out
     - K26 L26 N24 M24
     - LVCMOS25
     - SLEWRATE=FAST
   * - ``phy_mdc``
     - out
     - P21
     - LVCMOS25
     - SLEWRATE=SLOW
   * - ``phy_mdio``
     - inout
     - N23
     - LVCMOS25
     - SLEWRATE=SLOW PULLMODE=UP
   * - ``phy_reset_n``
     - out
     - R21
     - LVCMOS25
     - SLEWRATE=SLOW

.. list-table:: Bank 7, VCCIO 3.3 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``clk_osc``
     - in
     - C2
     - LVCMOS33
     - none
   * - ``sdram_a_addr[12:0]``
     - out
     - C4 C3 D4 D3 B1 B3 D2 E1 E3 D1 F2 F1 E4
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_a_ba[1:0]``
     - out
     - F3 F5
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_a_dq[14:0]``
     - inout
     - F4 H5 H6 J6 K6 H4 L5 K5 J4 M6 M4 K4 L4 N6 N5
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST

.. list-table:: Bank 0, VCCIO 3.3 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``sdram_a_clk``, ``sdram_a_cke``, ``sdram_a_cs_n``, ``sdram_a_ras_n``, ``sdram_a_cas_n``, ``sdram_a_we_n``
     - out
     - B4 A4 D5 C5 E6 D6, in the order of the signals
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_a_dqm[3:0]``
     - out
     - C6 B6 A5 A6
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_a_dq[31:15]``
     - inout
     - A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C11 B11 E11
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST

.. list-table:: Bank 2, VCCIO 3.3 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``sdram_b_addr[12:0]``
     - out
     - C23 C24 D23 D24 B26 B24 D25 E26 E24 D26 F25 F26 E23
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_b_ba[1:0]``
     - out
     - F24 F22
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_b_dq[14:0]``
     - inout
     - F23 H22 H21 J21 K21 H23 L22 K22 J23 M21 M23 K23 L23 N21 N22
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST

.. list-table:: Bank 1, VCCIO 3.3 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``sdram_b_clk``, ``sdram_b_cke``, ``sdram_b_cs_n``, ``sdram_b_ras_n``, ``sdram_b_cas_n``, ``sdram_b_we_n``
     - out
     - B23 A23 D22 C22 E21 D21, in the order of the signals
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_b_dqm[3:0]``
     - out
     - C21 B21 A22 A21
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST
   * - ``sdram_b_dq[31:15]``
     - inout
     - A19 A18 B19 C19 D19 E19 D18 C18 E17 D17 C17 B17 A17 A16 C16 B16 E16
     - LVCMOS33
     - DRIVE=8 SLEWRATE=FAST

.. list-table:: Bank 4, VCCIO 3.3 V
   :header-rows: 1
   :widths: 22 8 44 12 14

   * - Signal
     - Direction
     - Balls, lowest bit first
     - I/O standard
     - Settings
   * - ``frame_sync``
     - in
     - AA22
     - LVCMOS33
     - PULLMODE=DOWN
   * - ``status_ref_ok``, ``status_playing``, ``status_fault``, ``status_host``
     - out
     - AB24 AA24 AB25 AA25, in the order of the signals
     - LVCMOS33
     - DRIVE=4 SLEWRATE=SLOW

Each SDRAM takes 57 pins, more than one of these banks holds, so its data
bits are split across two banks. Bytes 0 to 3 of every 64-bit content word
are in SDRAM A and bytes 4 to 7 in SDRAM B, and both chips always get the
same command. The status pins carry no timing and are meant for LEDs and
the test rack.


Clocks and resets
-----------------

Two sources clock the FPGA. The DAC reference drives the datapath and the
output gearing, so every sample leaves in step with the DAC. The
oscillator drives the SDRAMs, the host port and the registers, which
therefore keep running while the reference is missing.

.. list-table:: Clock sources on the board
   :header-rows: 1
   :widths: 18 14 14 22 32

   * - Source
     - Pin
     - Frequency
     - Tolerance
     - Notes
   * - DAC reference
     - ``clk_ref``, W2/W3, LVDS
     - 30.72 MHz
     - within 100 ppm, as the testbench drives it
     - The clock supervisor mutes the outputs outside 0.5% either way. That band is a fault detector and not an operating range, because the design is timed at the nominal frequency. The design sets no jitter figure.
   * - Oscillator
     - ``clk_osc``, C2, LVCMOS33
     - 25 MHz
     - within 100 ppm
     - ``rgmii_txc`` is derived from it, so it must meet the Ethernet transmit clock tolerance. The supervisor also measures the reference against it.
   * - PHY receive clock
     - ``rgmii_rxc``, H25, LVCMOS25
     - 125 MHz
     - the PHY's own
     - Runs only while the link is up at 1000 Mb/s.
   * - Tester frame sync
     - ``frame_sync``, AA22, LVCMOS33
     - one pulse per 10 ms
     - synchronous to the DAC reference
     - Rising edge 3.0 to 9.0 ns after the rising edge of ``clk_ref`` at the connectors and at least 22 ns high and low, as the Frame-sync input timing section of the interface document gives. Internal pull-down on.

The tester must launch the frame-sync pulse from the DAC reference so that
it rises 3.0 to 9.0 ns after the rising edge of ``clk_ref`` at the
connectors (the Frame-sync input timing section of the interface
document). That window is checked after every whole-design run against the
routed delays from both pins to the capture flop, with the DAC PLL's phase
error assumed at 0.5 ns either way: at grade 7 it leaves 0.908 ns of setup
and 0.579 ns of hold at the capture flop (``runs/framesync-ooc.md``).

.. list-table:: Clocks made inside the FPGA
   :header-rows: 1
   :widths: 20 12 30 38

   * - Clock
     - MHz
     - Source
     - Leaves the FPGA as
   * - ``clk_dp``
     - 92.16
     - DAC PLL, VCO 552.96 MHz
     - none, it samples ``frame_sync``
   * - ``eclk_left``, ``eclk_right``
     - 276.48
     - DAC PLL, through each side's ``ECLKSYNCB``
     - ``left_clk`` and ``right_clk``, the forwarded bit clocks
   * - ``clk_out_left``, ``clk_out_right``
     - 138.24
     - ``CLKDIVF`` by 2 from each edge clock
     - nothing
   * - ``clk_sys``
     - 125
     - system PLL, VCO 500 MHz divided by 4
     - ``sdram_a_clk`` and ``sdram_b_clk``, inverted
   * - ``clk_sys_90``
     - 125
     - system PLL, 90 degrees (2 ns)
     - ``rgmii_txc``
   * - ``clk_mem_read``
     - 125
     - system PLL, 33.75 degrees (0.75 ns)
     - nothing, SDRAM read capture
   * - ``clk_ctl``
     - 62.5
     - system PLL, VCO divided by 8
     - nothing

Every PLL parameter is in the PLL settings section of the interface
document. From release 2.0 the system PLL's VCO runs at 500 MHz instead of
625 MHz, with every output frequency unchanged. Its 125 MHz outputs then
divide by 4 and have a 50% duty cycle, where release 1.0's dividers of 5
gave 3.2 ns high in every 8 ns. ``rgmii_txc`` still follows the data by
about 1.95 ns, and the SDRAM read capture moves from 0.6 to 0.75 ns after
``clk_sys``, chosen for the grade-7 I/O cells. Both PLLs use internal feedback, so ``clk_dp`` keeps the same
phase to the reference after every relock.

There is no reset pin. The FPGA is reset by configuration and by a loss of
lock of the system PLL, and the host can reset parts of it through
``COMMAND``. The reset sequencer on ``clk_ctl`` orders every release.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 30 35 35

   * - Source
     - What is reset
     - What the host sees
   * - configuration, system PLL loss of lock
     - everything, the registers included
     - registers at their reset values, replay off, a new host session
   * - ``COMMAND.memory_reset``
     - SDRAM controller and grid fetch, once every host write answered ``OK`` is in the SDRAM, then a datapath restart
     - SDRAM content kept with every write answered ``OK``, ``NOT_READY`` for a memory command in flight
   * - ``COMMAND.host_reset``
     - host port only
     - a new session number, replay untouched
   * - ``COMMAND.restart``, ``CONTROL.replay_enable`` cleared, a frame-sync slip
     - datapath and LVDS sides
     - outputs muted, playout restarts from the start of the playlist
   * - DAC reference lost or out of band, DAC PLL unlocked
     - datapath and LVDS sides, DAC PLL
     - as above once the reference is back, with no host action

The system PLL's lock releases the control domain first, then the memory
and host domains 16 ``clk_ctl`` cycles later and the ``clk_ctl`` ends of
their crossings 8 cycles after that. A datapath restart holds the grid
rings, the datapath and their crossings in reset until the datapath clock
is good, replay is enabled and the grid fetch has flushed, and then
releases them 8 ``clk_ctl`` cycles apart. The Resets section of the
specification gives every step.


Floorplan
---------

Clusters 0 and 1 sit on the left half of the die and clusters 2 and 3 on
the right, with clusters 0 and 3 in the lower rows next to the banks that
carry the LVDS pairs. The memory side and the host port take the middle of
the top rows, between the two SDRAMs. Because the static placer never
settles with this many block RAMs left free, ``flow/floorplan.py`` gives
every block RAM and multiplier a fixed site before placement, by cluster.
The other two scripts of ``flow/pre_place.py`` fix the registers whose
paths nextpnr cannot time. Sites are nextpnr tile coordinates, with X0 at
the left edge and Y0 at the top.

Each cluster's block RAMs and multipliers take one half of their rows, the
left half (block RAMs X4 to X60, multipliers X4 to X59) for clusters 0 and
1 and the right half (X62 to X120 and X62 to X119) for clusters 2 and 3.
Inside its half, a cluster's multipliers follow the data from the middle
of the die to the edge with the LVDS pins (front, IFFT stages, stream
buffers, playout), and each unit's block RAMs take the free sites nearest
its multipliers.

Each cluster's two ring-port register stages and its registered copies of
the frame timing and stream settings are kept in the cluster's quadrant
(left or right of X63, above or below Y48) by a region constraint, so only
the memory side's outputs cross the middle of the die. The rest of the
logic is placed freely.

.. list-table:: Fixed sites
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Sites
   * - cluster 0, lower left
     - 39 block RAMs on the left half of rows Y82 and Y70, 26 multipliers filling the left half of row Y58
   * - cluster 1, upper left
     - block RAMs on the left half of rows Y46 and Y22, multipliers on the left half of row Y34
   * - cluster 2, upper right
     - block RAMs on the right half of rows Y46 and Y22, multipliers on the right half of row Y34
   * - cluster 3, lower right
     - block RAMs on the right half of rows Y82 and Y70, multipliers on the right half of row Y58
   * - memory side and host port
     - 10 block RAMs on the free sites of row Y22 nearest the middle of the die (X63): the fetch's two staging RAMs, the host write buffer's two, the receive FIFO's four and the reply store's two
   * - SDRAM phy
     - 130 registers on fixed slice sites (``flow/place_sdram_phy.py``). Each write-data register sits a third of the way from its DQ pin to the centre of all 64 DQ cells, each drive-enable register 40% of the way to the centre of its chip's DQ cells, and each chip's copy of the write enable at that centre, X25/Y19 for SDRAM A and X110/Y19 for SDRAM B
   * - LVDS sides
     - each edge-clock ``STOP`` register within 3 tiles of its ``ECLKSYNCB`` (``rtl/output/flow/place_release.py``), X0/Y47 for the left side and X0/Y46 for the right side, whose edge clock comes through the bridge on the left edge

The cell counts are those of ``make synth`` at commit ``6d3050b``, and the
SDRAM phy and ``STOP`` coordinates are what ``make pnr`` prints on that
netlist. The coordinates depend only on the pins and the device.

.. figure:: ../runs/img/pnr-20-grade7.png

   Placement of run 20, seed 3. Clusters 0 to 3 are red, green, blue and
   orange, the memory side purple, the host port yellow-green, the LVDS
   sides cyan and magenta, and top-level logic grey. Black rows are the
   block RAM and multiplier rows.


Power-on and reset behaviour
----------------------------

From configuration to playout the pins go through the steps below. The
times in a row count from the start of its step.

.. list-table:: Pins from configuration to playout
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What the pins do
   * - Configuration
     - The design drives no pin. The board should pull ``phy_reset_n`` and both SDRAM ``CKE`` pins low, so that the PHY stays in reset and the SDRAMs ignore their inputs, and the DAC board should read undriven pairs as idle.
   * - Wake-up until the system PLL locks
     - Every LVDS pair sends 0 (true pin low) and the forwarded clocks are stopped, because the datapath reset clears the gearing cells without a clock. The SDRAM command and mask pins are high (NOP, masked), ``CKE``, bank address and address are low and DQ is released. ``phy_reset_n`` and ``phy_mdc`` are low and ``phy_mdio`` is released. The status pins are low.
   * - System PLL locked
     - The SDRAM clocks and ``rgmii_txc`` run. The SDRAM controller raises ``CKE`` with NOP for 200 us, then issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER (``0x030``, CAS latency 3, burst length 1) and refreshes every 960 ``clk_sys`` cycles after that. ``STATUS.sdram_ready`` then reads 1. ``phy_reset_n`` rises 10 ms after the PLL starts ``clk_sys`` and stays high, and the host port answers once the PHY's link is up.
   * - DAC reference good
     - The first full 1.049 ms measurement window in band releases the DAC PLL reset, and ``status_ref_ok`` rises when the PLL locks. After 2.1 ms of unbroken lock ``STATUS.dp_clock_ok`` rises. The LVDS pins stay at 0 and the forwarded clocks stopped, because the datapath is held in reset until the host enables replay.
   * - ``CONTROL.replay_enable`` set
     - The datapath leaves reset, the grid fetch fills the rings and the clusters prime. At the first frame-sync pulse the LVDS sides start their edge clocks, so the forwarded clocks run and the data and frame pairs send 0.
   * - Playout
     - Playout starts at the first frame boundary after priming, at most one frame later, and a frame later still if an LVDS side needs a second start-up attempt. The frame pair carries its pattern, the data pairs carry samples and ``status_playing`` is high. The first bit of every frame leaves a fixed time after its frame-sync pulse, the same after every start.

A restart of the datapath (``COMMAND.restart``, ``COMMAND.memory_reset``,
``replay_enable`` cleared or a slip) takes the LVDS pins and the forwarded
clocks to 0 at once and repeats the last two steps. When the reference
stops, the pins may carry undefined data for up to 0.75 us and then send
0, and the forwarded clocks stop 1.02 us after that. When it returns, the
device goes through the last three steps on its own, as long as
``replay_enable`` stays set. The SDRAM refresh, the host port and the
status pins run through all of this. The Outputs while muted section of
the interface document states these figures.


DAC connector timing
--------------------

Each connector carries eight data pairs at 552.96 Mb/s, a forwarded
276.48 MHz clock whose edges are aligned with the data bit edges, and a
frame pair, all from one bank. The bit layout is in the LVDS output frame
section of the specification. The timing at the connector, with its
assumed board figures and the window in which the DAC board must sample,
is in the DAC connector timing section of the specification's LVDS output
sides and the LVDS connector timing section of the interface document.


Ethernet PHY
------------

The host port runs RGMII at 1000 Mb/s only and never uses MDIO, so the PHY
works entirely from its straps. The host's network interface must link at
1000 Mb/s full duplex. Both directions carry the clock a quarter period
after the data, and the FPGA already delays ``rgmii_txc`` itself, which is
why the PHY must add a delay on receive only.

.. list-table:: PHY straps and pins
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Setting
     - Reason
   * - speed and duplex
     - 1000 Mb/s full duplex
     - the port handles no other rate, and ``rgmii_rxc`` must be 125 MHz
   * - receive clock delay
     - on
     - the FPGA captures ``RXD`` on an ``RXC`` that the PHY has delayed by a quarter period
   * - transmit clock delay
     - off
     - ``rgmii_txc`` already leaves about 2 ns after the data, and a second delay puts the PHY's sampling edge next to the data changes
   * - RGMII I/O supply
     - 2.5 V
     - bank 3 runs at 2.5 V
   * - management
     - unused
     - ``phy_mdc`` is held low and ``phy_mdio`` released with the FPGA's pull-up, so every setting must come from straps
   * - ``phy_reset_n``
     - low for 10 ms after the system PLL starts, then high
     - a host port reset does not reset the PHY, because the link would drop while it negotiates again

Besides its commands, the device answers ARP requests for its own address
and nothing else, so a ``ping`` gets no reply. Its MAC address is
``02:00:00:00:00:01``, its IPv4 address ``192.168.1.2`` and its UDP port
20480. The addresses are the defaults of the ``host_port`` parameters. The
top level does not pass them through today, so two devices on one network
need bitstreams built from different defaults.


Parts and board figures
-----------------------

The interface budgets rest on a few figures of the parts and the board
that no simulation or routing run can measure. They are marked as assumed
where they are derived, and the board must keep to them.

.. list-table:: Assumed figures the board must meet
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Figure
     - Derived in
   * - SDRAMs
     - two 512 Mbit x32 SDR SDRAMs of 4 banks, 8,192 rows and 512 columns, with the figures of a -7 part at CAS latency 3 (tAC 5.4 ns, tOH 2.7 ns, tIS and tDS 1.5 ns, tIH and tDH 0.8 ns)
     - the memory side's SDRAM channel and Interface timing sections
   * - SDRAM traces
     - 0.3 to 0.7 ns of flight, clock and data of one chip matched within 0.1 ns
     - the same
   * - RGMII traces
     - ``RXC`` to ``RXD`` and ``RX_CTL`` skew within 0.2 ns, with a PHY that meets the transmitter figures of the RGMII specification with its delay on
     - the host port's Interface timing section
   * - frame-sync pulse
     - 3.0 to 9.0 ns after the ``clk_ref`` edge at the connectors, at least 22 ns high and low, and board skew between the two within 0.5 ns
     - the Frame-sync input timing section of the interface document
   * - DAC connector
     - the receiver window and skews of its timing section
     - the LVDS connector timing section of the interface document


Loading content and starting replay
-----------------------------------

The host speaks the command protocol of the Host protocol section of the
specification, one command per UDP datagram with up to four commands
outstanding. It builds the content as the Memory map and content format
section describes. ``model/content.py`` is the reference for the byte
layout, and ``model/host.py`` shows how the reference host chooses
``stage_scale`` and the gains. A first start goes as follows.

.. list-table:: Start-up sequence
   :header-rows: 1
   :widths: 6 24 26 44

   * - Step
     - Command
     - Register or address
     - Purpose
   * - 1
     - ARP request
     - IPv4 ``192.168.1.2``
     - learn the device's MAC address, or use a static entry
   * - 2
     - register read, session 0
     - ``ID`` (0x000)
     - the ``SESSION`` reply gives the session number and the expected sequence number, from which the host numbers its commands
   * - 3
     - register reads
     - ``ID`` (0x000), ``VERSION`` (0x004)
     - expect ``0x44555253`` and ``0x00010001``
   * - 4
     - register reads until the bit is set
     - ``STATUS`` (0x010) bit 11
     - ``sdram_ready``, the SDRAMs are initialized
   * - 5
     - register writes of all ones
     - ``EVENTS`` (0x014), ``OUTPUT_EVENTS`` (0x084), ``STREAM_STATUS[s]`` (0x180 + 4s)
     - clear what start-up left in the sticky bits
   * - 6
     - memory writes of 8 to 1,024 bytes at 8-byte aligned addresses
     - SDRAM
     - symbol records (descriptor and grid), slot entries and the playlist table of twelve 16-byte entries
   * - 7
     - memory reads, optional
     - SDRAM
     - read the content back
   * - 8
     - register write
     - ``PLAYLIST_BASE`` (0x020)
     - byte address of the playlist table
   * - 9
     - register writes
     - ``PHASE_INCREMENT[s]`` (0x100 + 4s), ``STREAM_ENABLE`` (0x080)
     - per-stream phase increment and enable, into the pending set
   * - 10
     - register write ``0x1``
     - ``COMMAND`` (0x00C)
     - ``commit``, which the datapath takes when it starts after step 11, with ``settings_busy`` set until then
   * - 11
     - register write ``0x1``
     - ``CONTROL`` (0x008)
     - ``replay_enable``
   * - 12
     - register reads until the bit is set
     - ``STATUS`` (0x010) bit 3
     - ``playing``, within about one frame after priming once the reference and the frame-sync pulses are present

Each symbol record must lie within one aligned 4 KiB block of the content
space, which is one SDRAM row, because the grid-wait bound of the memory
side's section of the specification counts one row per record. A record is
at most 1,616 bytes, so at least two fit in every row.

To change content while playing, the host writes the new content into
unused SDRAM and then writes ``PLAYLIST_BASE`` at least one frame ahead.
Every stream swaps in the frame that ``PLAYLIST_SWAP.swap_frame`` reports,
and the old content must stay intact until ``STATUS.swap_pending`` clears.
New stream settings are written into the pending set and take effect, for
all streams together, at the frame boundary after ``COMMAND.commit``. The
Registers section of the interface document gives the rules, and its
table of requests that meet gives the outcome of writes near a frame
boundary.


Status and what the host does
-----------------------------

``STATUS`` is live and needs no clearing. ``EVENTS``, ``OUTPUT_EVENTS`` and
``STREAM_STATUS[s]`` are sticky and are cleared by writing ones. The host
should poll them about once a second while playing, log every bit it
finds set with the time and clear it. ``status_fault`` is high while any
sticky bit is set other than the restart bits of ``EVENTS`` and
``OUTPUT_EVENTS``, so an LED on it shows whether anything has been missed.

.. list-table:: ``STATUS`` (0x010)
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning and host action
   * - 0
     - ``reference_ok``
     - The DAC reference toggles and is in band. At 0 the outputs are muted, so check the DAC board and its cable. The device restarts by itself when the reference returns.
   * - 1
     - ``dac_locked``
     - The DAC PLL is locked. At 0 with ``reference_ok`` at 1 the PLL is still locking, which takes a few milliseconds after the reference returns.
   * - 2
     - ``dp_clock_ok``
     - The DAC PLL has held lock for 2.1 ms on a good reference. Playout cannot start until it is 1.
   * - 3
     - ``playing``
     - Playout runs and the outputs are not muted. At 0 while ``replay_enable`` is set, read the other bits and ``EVENTS`` to find why.
   * - 4
     - ``primed``
     - Every cluster has primed its stream buffers. At 1 with ``playing`` and ``side_ready`` at 0 for longer than a frame, no frame-sync pulse arrives, so check the tester.
   * - 5
     - ``settings_busy``
     - A commit has not yet been taken. Wait for 0, then read ``SETTINGS_STATUS.settings_frame`` to learn the frame.
   * - 6
     - ``base_busy``
     - A ``PLAYLIST_BASE`` write is on its way to the grid fetch. Wait for 0 before reading ``PLAYLIST_SWAP``.
   * - 7
     - ``swap_pending``
     - A new playlist has not yet been taken by every stream. Keep the old content until it is 0.
   * - 10:8
     - ``dp_step``
     - Restart step, 0 held in reset, 1 to 3 releasing, 4 running. It stays at 0 while replay is off or the reference is bad.
   * - 11
     - ``sdram_ready``
     - The SDRAMs are initialized. Send memory commands only when it is 1.
   * - 13:12
     - ``side_ready``
     - The right (13) and left (12) LVDS sides run their edge clocks. Both are 0 until the first frame-sync pulse after a restart.

.. list-table:: ``EVENTS`` (0x014)
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning and host action
   * - 0
     - ``reference_lost``
     - The DAC reference stopped, the outputs were muted and playout restarted from the start of the playlist once it returned. ``RELOCK_COUNT`` counts these. Report it as a loss of the emulated signal and check the DAC board if it repeats.
   * - 1
     - ``reference_out_of_band``
     - The reference left the 0.5% band, with the same outcome. Check the DAC board's reference.
   * - 2
     - ``dac_unlock``
     - The DAC PLL lost lock on a good reference, with the same outcome. A repeat points to reference jitter or supply noise on the board.
   * - 3
     - ``slip``
     - A frame-sync pulse came off the frame grid and playout restarted from the start of the playlist. ``SLIP_COUNT`` counts these. Check that the tester's pulses are 10 ms apart and synchronous to the reference.
   * - 4
     - ``missing_pulse``
     - A frame boundary passed without a pulse and playout went on from the local count. ``MISSING_COUNT`` counts these. Expected every frame from a tester that pulses only once, otherwise check the tester.
   * - 5
     - ``restart``
     - The datapath restarted for any reason, including the host's own commands. For information only.

``OUTPUT_EVENTS`` (0x084) holds the events of the left side in bits 5:0 and
of the right side in bits 13:8, in the same order: ``restart``, ``slip``,
``misaligned``, ``underrun``, ``realign`` and ``frame_mismatch``. A side's
``restart`` means that its edge-clock start-up needed a retry and is for
information only. Every other bit means that the LVDS side saw something
that the rest of the device should never send it, so it points to a fault
in the FPGA and not on the board. The host logs it, writes
``COMMAND.restart`` and reports it to us with the register dump.

.. list-table:: ``STREAM_STATUS[s]`` (0x180 + 4s)
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning and host action
   * - 0
     - ``bad_size``
     - A descriptor of stream ``s`` had an invalid size or CP type, and a null 2,048-point symbol was played. Fix the content.
   * - 1
     - ``bad_grid``
     - ``grid_bytes`` did not match the segments or exceeded 1,536, or ``carrier_blocks`` was out of range, and a null symbol was played. Fix the content.
   * - 2
     - ``bad_segment``
     - A segment lay outside the carrier or had an invalid modulation and was dropped. Fix the content.
   * - 3
     - ``overlap``
     - Two segments used one subcarrier and the lower-numbered one took it. Fix the content.
   * - 4
     - ``bad_window``
     - A window code was invalid or longer than the CP, and the symbol was played without a window. Fix the content.
   * - 5
     - ``frame_length``
     - The slots between two end-of-frame marks did not play for exactly 307,200 samples, so the stream drifts against frame sync. Fix the playlist.
   * - 6
     - ``underrun``
     - A symbol was not ready when due and the stream's output was wrong. Read ``GRID_WAIT_WORST`` and ``SDRAM_BUSY``, cut the upload rate and report it to us.

The content faults are the descriptor faults of the specification.
``model.mapper.effective_parameters`` gives the same bits for a descriptor,
so the host software can check its content before upload. Of the
counters, ``GRID_WAIT_WORST`` should stay below the bound of the memory
side's Grid wait bound section (4,461 ``clk_sys`` cycles; the register
starts a grid's wait after the previous grid is written, so it can read
below the bound's own figure), and
``SDRAM_BUSY / SDRAM_WINDOW`` below 70%. ``ETH_RX_FCS_ERRORS`` that grow
point to the cabling or the PHY straps, ``ETH_RX_DROPPED`` to frames with
the wrong address, port or length, and ``ETH_RX_OVERFLOW`` to a host that
keeps more than four commands outstanding.


Rebuilding the bitstream
------------------------

The bitstream is built from a clean checkout with the installed tools
below. No generated file is committed, and every output goes to
``build/`` (or to the folder given by ``BUILD``).

.. list-table:: Tools
   :header-rows: 1

   * - Tool
     - Version on the build machine
     - Used by
   * - Yosys, with ``read_slang`` built in
     - 0.69
     - ``make synth``
   * - nextpnr-ecp5
     - 0.11.1
     - ``make pack``, ``make pnr``, ``make full``
   * - ecppack (Project Trellis)
     - 1.4-12-ge821bcb
     - ``make pnr``, ``make full``
   * - Verilator, Icarus Verilog
     - 5.046, 13.0
     - the testbenches of ``make ci``
   * - Python with NumPy and pytest
     - 3.11.7, NumPy 2.4.6, pytest 9.2.0
     - the model, the flow scripts and the checks
   * - rumur
     - 2025.02.02
     - ``make model`` only, outside CI

.. list-table:: Build steps
   :header-rows: 1
   :widths: 32 40 28

   * - Command
     - Result
     - Time
   * - ``scripts/check_tools.sh``
     - every tool found, or a list of the missing ones
     - seconds
   * - ``make synth``
     - ``build/synth/dursey_top.json`` and its utilization
     - 7 min 47 s
   * - ``make pnr SEED=$(cat flow/seed.txt)``
     - ``build/pnr/dursey.bit``, the timing report and the post-route checks
     - see below
   * - ``make full``
     - the committed seed and three others side by side, each with its bitstream in ``build/full/seed<N>/``
     - the slowest of the four seeds

``make pnr`` runs the floorplan scripts, places with the static placer,
routes with router1, runs the post-route checks of the edge-clock
crossings, the SDRAM phy, the RGMII and DAC budgets and hold, packs with
``ecppack --compress`` and checks every clock-domain pair. It stops without
a bitstream when a clock or a check fails, and ``ALLOW_FAIL`` must never be
set for a release. The release bitstream is that of the committed seed in
``flow/seed.txt`` from a passing ``make full``. Each nextpnr process uses
one core and about 2.2 GB. Placement takes 11 to 14 minutes, and router1
took 12 to 55 minutes on the six seeds of run 19 and 37 to 121
minutes on the three seeds of run 20 that finished placement, with up to
eight seeds side by side, so ``make full`` takes one to two hours. The
static placer's strict legalisation can stall on a seed (three of six in
run 20, one of eight in runs 17 and 18, four of eleven in run 16). There
the other seeds left that step within five minutes, and the stalled ones
were stopped by hand after 15 to 37 minutes, after which ``make full``
counts them as failed. A committed seed that stalls gives no bitstream, so
``flow/seed.txt`` moves to the next seed when that happens.
``make ci``, the test gate, is timed in the README.

The synthesis time is that of run 16's ``make synth`` on a clean clone of
``10701d7``, with other jobs running (run 20's took 5 min 7 s). Run 20
built the bitstream from a clean clone of ``f1f8167`` with ``make full``.
Seed 3, now the committed seed, and seeds 5 and 1 met every clock and
check, and seeds 2, 4 and 6 stalled in placement.
Loading
the bitstream into the configuration flash is done with the board team's
own programmer and is not part of the project.
