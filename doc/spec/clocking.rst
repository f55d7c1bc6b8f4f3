Clocks and resets
-----------------

Two references clock the device. The DAC board's 30.72 MHz reference
feeds the DAC PLL, which gives the datapath clock and the edge clock of
the output gearing, so every sample leaves in step with the DAC. The
25 MHz oscillator feeds the system PLL, which gives the SDRAM and host
port clock and the control clock. The control clock never depends on the
DAC reference, which keeps the registers, SDRAM refresh and the host port
running while the reference is missing. Every PLL parameter is in the PLL
table of the interface document.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Clock
     - MHz
     - Source and settings
     - Used by
   * - ``clk_ref``
     - 30.72
     - DAC reference pin W2/W3
     - DAC PLL input, reference divider of the clock supervisor
   * - ``clk_dp``
     - 92.16
     - DAC PLL ``CLKOP``: input divided by 1, feedback by 3, VCO 552.96 MHz divided by 6
     - clusters, frame timing, stream settings, LVDS sides (write side)
   * - ``eclk_source``
     - 276.48
     - DAC PLL ``CLKOS``: VCO divided by 2, edges on every ``clk_dp`` edge
     - ``ECLKSYNCB`` of each LVDS side (``eclk_left``, ``eclk_right``)
   * - ``clk_out_left``, ``clk_out_right``
     - 138.24
     - ``CLKDIVF`` by 2 from each edge clock
     - read side of each LVDS side
   * - ``clk_osc``
     - 25
     - oscillator pin C2
     - system PLL input
   * - ``clk_sys``
     - 125
     - system PLL ``CLKOP``: input divided by 1, feedback by 5, VCO 500 MHz divided by 4
     - SDRAM controller, grid fetch, host port, write side of the grid rings
   * - ``clk_sys_90``
     - 125
     - system PLL ``CLKOS``: VCO divided by 4, 90 degrees (2 ns)
     - RGMII ``TXC``
   * - ``clk_mem_read``
     - 125
     - system PLL ``CLKOS2``: VCO divided by 4, 33.75 degrees (0.75 ns)
     - SDRAM read capture
   * - ``clk_ctl``
     - 62.5
     - system PLL ``CLKOS3``: VCO divided by 8
     - registers, clock supervisor, reset sequencer
   * - ``clk_eth_rx``
     - 125
     - ``RXC`` pin H25, running while the link is up
     - host port receive side

The system PLL runs its VCO at 500 MHz, so every 125 MHz output divides
it by 4 and ``clk_ctl`` by 8. Every output then has a 50% duty cycle, which
the RGMII transmit budget needs because each data nibble lasts half a
period, and a phase step is 2 ns coarse (90 degrees) and 0.25 ns fine.
Release 1.0 ran the VCO at 625 MHz with dividers of 5 and 10, whose
125 MHz outputs were high for only 3.2 ns of 8 ns (2 of 5 VCO periods).

The read-capture phase comes from the SDRAM read budget of the memory side,
taken at grade 7. The slower output and input cells of grade 7 move the
opening of the read data window at the pins from -0.7 to -0.34 ns and raise
the setup that a DQ input register needs at its pin from 0.5 to 0.65 ns,
while the closing at +1.8 ns stays, because a grade-7 part can be as fast
as a grade-8 one. With 0.3 ns of phase error either way, capture must then
lie between 0.61 and 0.97 ns after ``clk_sys``, and 0.75 ns (three fine
steps) is the one point of the grid inside. At grade 8 the same phase
keeps 0.65 ns of setup margin and 0.25 ns of hold margin.
``flow/sdram_phy_report.py`` computes this window after routing at each
grade and stops nextpnr when the capture edge leaves it. A change of phase
goes into the PLL table.


Resets
~~~~~~

Every reset is active high, asserted asynchronously and released on the
third edge of its own clock through a ``cdc_reset`` synchronizer. The
reset sequencer runs on ``clk_ctl`` and decides when each reset is
requested. Each crossing also has a ``clk_ctl`` end, which is reset by a
link reset in the sequencer, so both ends of a crossing are always reset
together and released far end first.

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 16 14 34 36

   * - Reset
     - Clock
     - Requested by
     - Covers
   * - ``rst_ctl``
     - ``clk_ctl``
     - system PLL not locked
     - registers, clock supervisor, reset sequencer, and through it every other reset
   * - ``rst_ref``
     - ``clk_ref``
     - ``rst_ctl``
     - reference divider of the clock supervisor
   * - ``rst_mem``
     - ``clk_sys``
     - ``rst_ctl``, ``COMMAND.memory_reset``
     - SDRAM controller and grid fetch
   * - ``rst_host``, ``rst_eth_rx``
     - ``clk_sys``, ``clk_eth_rx``
     - ``rst_ctl``, ``COMMAND.host_reset``
     - host port
   * - ``rst_ring``
     - ``clk_sys``
     - every datapath restart and every memory reset, so it is asserted whenever ``rst_mem`` is and released no earlier
     - write side of the grid rings and descriptor queues in the clusters, and the two register stages in front of them
   * - ``rst_dp``
     - ``clk_dp``
     - every datapath restart
     - clusters (until the stream settings are taken), frame timing, stream settings, datapath status, LVDS sides
   * - ``rst_mem_link``, ``rst_host_link``, ``rst_dp_link``
     - ``clk_ctl``
     - with ``rst_mem``, ``rst_host`` and ``rst_dp``
     - the ``clk_ctl`` end of each crossing to that domain

A request holds its reset for at least 16 ``clk_ctl`` cycles. The host
and memory resets are released 16 cycles after their request ends, and
their link resets 8 cycles later. Every domain clock runs at 62.5 MHz or
faster, so 8 ``clk_ctl`` cycles cover three edges of each. The one
exception is ``clk_eth_rx``, which stops while the link is down, so
``rst_eth_rx`` is released only when ``rgmii_rxc`` runs again. It has no
crossing to ``clk_ctl``, and nothing waits for its release.

A datapath restart goes through these steps, 8 ``clk_ctl`` cycles apart:

1. ``rst_ring``, ``rst_dp`` and ``rst_dp_link`` are asserted together, and
   ``dp_flush`` is raised to the grid fetch. The outputs are muted from
   this moment.
2. The sequencer waits at least 16 cycles, then until ``dp_clock_ok``,
   ``replay_enable``, the end of any memory reset and ``dp_flush_done``.
   The grid fetch raises ``dp_flush_done`` after its burst in flight has
   ended and its per-stream state is cleared, which needs only
   ``clk_sys``. The 16 cycles cover the round trip of ``dp_flush`` and its
   answer, so an answer left over from before the restart is never taken.
3. ``rst_ring`` is released, then ``rst_dp``, then ``rst_dp_link``.
4. The registers hand the committed stream settings over again. When
   ``clk_dp`` has taken them, ``dp_flush`` is lowered and the grid fetch
   starts filling the rings.

If any condition of step 2 fails during steps 3 and 4 the sequence goes
back to step 1. No step waits on ``clk_dp`` alone, because a restart of
``clk_dp`` is only attempted while ``dp_clock_ok`` shows it running, and
``dp_clock_ok`` falling sends the sequence back to step 1.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - ``rst_ctl``
     - Everything is reset, the registers take their reset values and replay stays off until the host enables it. It happens only at configuration and when the system PLL loses lock.
   * - Memory reset
     - A reset from ``COMMAND.memory_reset`` first stops the host write port and waits until every write word taken is in the SDRAM, because a write is answered ``OK`` once its last word is taken. The SDRAM controller then initializes the SDRAMs again and the grid fetch loses its state, so the datapath restarts as well. The SDRAM content is not written by the initialization. The playlist base is handed to the grid fetch again, and replay restarts from the start of the playlist. A host memory access in flight is lost.
   * - Host reset
     - The host port loses its session and its stored replies and chooses a new session number. Replay and the registers are untouched. A register access in flight is dropped on both sides.
   * - Datapath restart
     - The outputs are muted, the rings and stream buffers are flushed, the clusters prime again and playout starts from the start of the playlist at the first frame boundary after priming. The registers keep their values and the stream settings are handed over again.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or crossing
     - How it is held
   * - Register bus (``clk_sys`` to ``clk_ctl``)
     - The slave end is reset by ``rst_host_link`` with the host port, so ``reg_ack`` is low and a request is answered only after both ends are out of reset. The host port drops ``reg_req`` while in reset.
   * - Stream settings (``clk_ctl`` to ``clk_dp``)
     - The source end is reset by ``rst_dp_link``, which is released after ``rst_dp``, so nothing is offered to a datapath in reset.
   * - Datapath status (``clk_dp`` to ``clk_ctl``)
     - The target end is reset by ``rst_dp_link``. Status read while the datapath is down shows it stopped.
   * - Playlist base and memory status (``clk_ctl`` and ``clk_sys``)
     - Both ends are reset by ``rst_mem`` and ``rst_mem_link``, and the base is sent again after the release.
   * - Grid ring write ports (``clk_sys`` to ``clk_dp``)
     - ``dp_flush`` is reset by ``rst_ring``, so it rises with ``rst_ring`` and falls only after ``rst_ring`` and ``rst_dp`` are released, and the grid fetch writes nothing while it is high.
   * - SDRAM host ports
     - The memory side keeps ``host_wr_ready`` and ``host_rd_ready`` low while in reset.
   * - LVDS outputs
     - The LVDS sides send zeros while ``rst_dp`` is asserted or playout is stopped.

The tests of each domain reset alone, in mid-traffic, with an access in
the first cycle after the reset ends, belong to the top-level testbench.
The self-check of the top level covers the datapath restart, the memory
and host resets and the first register access after a host reset.


Loss and return of the DAC reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock supervisor divides ``clk_ref`` by 4 in its own domain and
synchronizes the divided square wave into ``clk_ctl`` with two flops. Its
level changes every 2 reference cycles (65.1 ns), so every level is seen
about 4 times. A stall timer declares the reference lost when the
square wave has not changed for 40 ``clk_ctl`` cycles (640 ns). A window
counter counts its rising edges over 65,536 ``clk_ctl`` cycles
(1.049 ms) and judges the count divided by 4, which is the number of
reference edges over 16. At 30.72 MHz the window holds 2,013.3 of them,
and the band of 2,003 to 2,023 is 0.5% either way. The oscillator's own
error is far inside that. ``REFERENCE`` reads the same figure.

The divider is two flops and the reset synchronizer of ``rst_ref`` two
more. A clock with five or more flops is promoted by nextpnr to a global
network, and the design then needs nine. nextpnr routes at most eight
globals that also feed block RAM clock inputs, and it leaves the ninth,
``clk_dp``, off the clock tree without a message. With four flops
``clk_ref`` stays on local routing. The hold report after routing fails
when any clock net is not routed to its loads.

A reference counts as good while it toggles and the last full window was
in band and had no stall. When it is lost, out of band or the DAC PLL
drops lock:

1. ``dp_clock_ok`` falls and the sequencer starts a datapath restart at
   once, which mutes the outputs. A stopped reference is muted within
   0.75 us of its last edge (640 ns of stall, two synchronizer flops and
   two register stages), and one out of band within two windows.
2. 64 ``clk_ctl`` cycles (1.02 us) later the DAC PLL is put in reset. The
   pins are already zero by then, because ``rst_dp`` resets the output
   cells asynchronously.
3. The registers, SDRAM refresh and the host port carry on.
   ``EVENTS`` records the cause and ``RELOCK_COUNT`` counts the loss.

When the reference comes back, the first full window that is in band and
free of stalls releases the DAC PLL reset. Once the PLL has reported lock
for 131,072 ``clk_ctl`` cycles (2.1 ms) without a break, ``dp_clock_ok``
rises and the datapath restart goes on as above. Playout then restarts
from the start of the playlist at the first frame-sync pulse after
priming, with no host action, as long as ``replay_enable`` stays set.

Because ``clk_dp`` is exactly three times the reference and the PLL
feeds back internally, the ``clk_dp`` edges keep the same phase to the
reference after every relock, and so does the frame-sync sampling.


Frame-sync sampling
~~~~~~~~~~~~~~~~~~~

``frame_sync`` is captured on ``clk_dp`` by a flop in its I/O cell and
edge-detected against one more flop, and the frame starts 266
``clk_dp`` cycles after the capture edge (``frame_boundary`` and
``fs_event`` high, first ``sample_ce`` of the frame). That is two cycles
of registers and a lead of 264 cycles, which is explained below.

Frame timing runs its grid one cycle early and gives every output one
more register. The clusters and the two LVDS sides are spread over the
whole die, so each of them gets its own registered copy of the early
``sample_ce``, ``run``, ``subframe_pos`` and ``frame_boundary``. A copy
is fed from a register and not from logic, so the placer can put it next
to its loads, and the long wire to the far quadrant has a whole cycle.
Every copy holds the same value as the outputs of frame timing in every
cycle, so the two register stages add nothing to the latency.

The capture is deterministic only if the pulse edge stays clear of the
capture flop's setup and hold, so the tester must deliver the pulse inside
the window of the frame-sync input timing in ``doc/interface.rst``. The DAC
PLL feeds back from ``CLKOP`` inside the PLL, so ``clk_dp`` leaves it in
phase with the reference at ``CLKI``, and every third ``clk_dp`` edge keeps
one position against the reference edges after every lock. Counted from a
rising edge of ``clk_ref`` at its ball (W2), the capture flop sees its clock
``c`` later and again after every ``clk_dp`` period, and the pulse reaches
the flop's D input ``p`` after it reaches its own ball (AA22). A pulse that
reaches its ball between ``c_max + hold - p_min`` and
``c_min + 10.85 ns - setup - p_max`` is taken by the capture edge one period
after the one aligned with its reference edge. The terms below come from the
whole design routed at grade 8 (run 10, seeds 1 and 2) and at grade 7
(run 11, seed 2), and from the frame-sync harness at both grades. The pins,
the PLL and the clock tree have fixed sites and dedicated routes, so the
harness and the whole design give the same routed delays.

.. list-table:: Frame-sync capture window, from ``flow/framesync_report.py``
   :header-rows: 1
   :widths: 46 14 14 26

   * - Term
     - Grade 8 (ns)
     - Grade 7 (ns)
     - Source
   * - ``clk_ref`` input buffer, LVDS
     - 0.437
     - 0.465 to 0.467
     - Trellis timing database
   * - ``clk_ref`` ball to PLL ``CLKI``
     - 0.25
     - 0.25
     - routed
   * - PLL, ``CLKI`` to ``CLKOP``
     - -0.5 to 0.5
     - -0.5 to 0.5
     - assumed, static phase offset and jitter
   * - ``CLKOP`` to the ``DCCA``
     - 0.15
     - 0.15
     - routed
   * - ``DCCA`` and primary tree to the I/O cell
     - 0.675 to 1.275
     - 0.675 to 1.275
     - assumed as in the RGMII budget, routed as zero
   * - clock at the capture flop, ``c``
     - 1.012 to 2.612
     - 1.040 to 2.642
     - sum of the five rows above
   * - ``frame_sync`` input buffer, LVCMOS33
     - 0.921 to 0.970
     - 0.956 to 1.055
     - Trellis timing database
   * - buffer to the I/O-cell register
     - 0.05
     - 0.05
     - routed
   * - pulse at D, ``p``
     - 0.971 to 1.020
     - 1.006 to 1.105
     - sum of the two rows above
   * - setup and hold of the input register
     - 0.317 and 0.258
     - 0.378 and 0.285
     - Trellis timing database, ``IREG`` on ``DI``
   * - capture window at the balls
     - 1.899 to 10.526
     - 1.921 to 10.408
     - as above
   * - ``frame_sync`` against ``clk_ref`` on our board
     - -0.5 to 0.5
     - -0.5 to 0.5
     - assumed
   * - window at the connectors
     - 3.0 to 9.0
     - 3.0 to 9.0
     - interface document
   * - hold margin, early end
     - 0.601
     - 0.579
     -
   * - setup margin, late end
     - 1.026
     - 0.908
     -

We found no figure for the phase between ``CLKI`` and ``CLKOP`` with
internal feedback in the ECP5 and ECP5-5G Family Data Sheet, so 0.5 ns
either way is assumed for it, jitter included. The margins are what the
assumed rows may lose together beyond their figures, for example a PLL
offset of up to 1.08 ns at grade 7 with the tree and the board as assumed.
The width of the window, 6 ns at the connectors, is what is left of one
``clk_dp`` period once the spread of ``c`` and ``p``, setup, hold, the board
and those margins are taken out.

``flow/framesync_report.py`` computes the table after routing, and
``flow/post_route.py`` runs it on the whole design. It follows the capture
flop's clock back through the ``DCCA`` to ``CLKOP`` of a PLL with internal
feedback and a ratio of 3 that is fed from the ``clk_ref`` ball, takes the
cell figures of ``OUTPUT_GRADE`` from the Trellis database, writes
``FRAMESYNC_REPORT`` and stops nextpnr when the pulse is not captured by a
flop in its I/O cell, when a figure or a route is missing, or when a margin
is negative. ``make framesync-check`` places and routes
``flow/framesync_harness`` on the real pins at both grades, seed 1, and then
requires four bad inputs to stop nextpnr with their own messages: a
test-only copy of the report whose window closes at 10.5 ns, a copy with
2 ns of board skew, the netlist before placement and an empty timing
database. The target takes about ten seconds. ``make framesync-report
FRAMESYNC_ROUTED=<routed.json> FRAMESYNC_GRADE=7`` runs the report on a
routed design. No figure here is measured on hardware.

The first pulse after a reset sets up the frame grid. A frame is
921,600 ``clk_dp`` cycles, and ``sample_ce`` marks one cycle in three
from the frame start, with ``subframe_pos`` counting 0 to 30,719 in each
subframe. The frame boundaries fall 264 cycles after the pulses, so a
pulse is on time when it is seen after the two flops exactly 264 cycles
before the last cycle of a frame. The aligning pulse sets the grid to that
point, 88 samples before the end of subframe 9, and ``sample_ce`` runs
from there, so the clusters see samples before the first boundary.

The lead is there for the LVDS sides. They must start their edge clocks
from a frame sync and need up to 241 cycles after it to be ready, as the
LVDS output sides section describes. The top level therefore gives the
sides an extra ``fs_event`` with the first ``sample_ce`` after a reset,
which comes with the aligning pulse, 264 cycles (44 groups of six) ahead of
the first frame boundary. A side that passes its first start-up attempt is
then ready before the start of that boundary is committed, even when
priming ended before the pulse. With the 12-cycle event delay of the
top level and the sides' own 68 bits, the first bit of a frame leaves the
pins 278 ``clk_dp`` cycles plus 68 bit periods (3,139.5 ns, or 1,736 bit
periods) after the capture edge of its pulse, on every start.

Priming and start
~~~~~~~~~~~~~~~~~

After a datapath restart the clusters have empty rings and stream
buffers. They are held in reset until the stream settings have been taken,
because a cluster judges its priming against its enabled streams and would
otherwise report itself primed with every stream still disabled. The grid
fetch fills the rings once ``dp_flush`` falls, the clusters prime their
buffers and raise ``primed``. Frame timing commits the start 96 cycles (32
samples) before a frame boundary of the grid, at the first such point at
which every cluster is primed, the stream settings have been taken and
both LVDS sides are ready. It raises ``committed_early`` there and starts
playout (``run``) at the boundary, so the first sample of the first frame
leaves a fixed time after the frame-sync edge. That time does not depend
on how long priming took, on the numerology or on the restart, only on
whole frames. The clusters start their forecast on the commit and may
admit symbols against words that playout frees only once it runs, so a
committed start always follows, unless a slip restarts the datapath first.
When priming is complete by the end of the lead, the first pulse both
aligns the grid and starts playout. The commit point of that boundary comes
168 cycles after the aligning pulse, and a side that passes its first
start-up attempt is ready 125 cycles after it. A side that needs its
second attempt is ready only after the commit point, so playout then starts
at the next boundary, a frame later. ``run`` stays high until the next
restart.

Slips and missing pulses
~~~~~~~~~~~~~~~~~~~~~~~~

A pulse anywhere else on the grid is a slip. Frame timing lowers ``run``
and the commit at once, which mutes the outputs, and holds ``slip_request`` until it is
reset. The sequencer sees it within three ``clk_ctl`` cycles and restarts
the datapath exactly as after a relock: flush, prime, and start at the
first boundary of the grid that the next pulse sets up. A late pulse
counts first as a missing pulse at the point where it was due and then as
a slip. Frame timing judges no pulse on the grid that a slip has
abandoned, so an early pulse counts as a slip alone, even when its due
point passes before the restart resets frame timing.

A pulse that is not seen when due, 264 cycles before a frame ends, is
bridged by the local count. ``MISSING_COUNT`` and ``EVENTS.missing_pulse``
record it and playout carries on. A tester that gives only one pulse at the start is
served the same way, with one missing pulse counted every frame.


Clock crossings
~~~~~~~~~~~~~~~

Every crossing is listed below with its synchronizer and the bound that
makes it safe. A held word is written before its request rises and stays
unchanged until the acknowledge has come back, so its paths only need a
routed delay, less that of the request, below the period named in the
last column. nextpnr reports only the longest path of each pair of
clock domains, so ``scripts/crossing_check.py`` holds that path against the
tightest bound of the pair after every place and route
(``scripts/run_pnr.sh``), and fails on a pair that is not in its table.
The crossings into the edge clocks are checked window by window by
``rtl/output/flow/crossing_report.py``, and those between ``clk_sys`` and
``clk_mem_read`` path by path by ``flow/sdram_phy_report.py`` against the
windows derived in the memory side's section. On run 03 at grade 8
(``runs/pnr-03-grade8.md``) every other pair is inside its bound, and the
SDRAM phy's drive release, which then had no placement of its own, ended
1.1 ns outside its window. Grade 7 has not been run on the whole design.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 16 26 24 34

   * - From, to
     - Signals
     - Synchronizer
     - Bound
   * - ``clk_ref``, ``clk_ctl``
     - reference divided by 4
     - two flops (``cdc_sync``)
     - one bit, each level lasts 4 ``clk_ctl`` cycles
   * - DAC PLL lock, ``clk_ctl``
     - ``LOCK``
     - two flops
     - one bit, used only after a settling time
   * - system PLL lock, ``clk_ctl``
     - ``LOCK``
     - ``cdc_reset``
     - asynchronous assertion, release on the third edge
   * - ``clk_ctl``, every domain
     - reset requests
     - ``cdc_reset`` in the target domain
     - asynchronous assertion, release on the third edge
   * - ``clk_ctl``, ``clk_sys``
     - ``dp_flush``, ``replay_enable``
     - two flops
     - levels, ``dp_flush`` resets high
   * - ``clk_sys``, ``clk_ctl``
     - ``dp_flush_done``
     - two flops
     - level, read only after 16 cycles of ``dp_flush``
   * - ``clk_dp``, ``clk_ctl``
     - ``slip_request``, ``settings_valid``, ``run``
     - two flops
     - levels held until the next restart
   * - ``clk_sys``, ``clk_ctl``
     - register request (``reg_req`` with ``reg_we``, ``reg_addr``, ``reg_wdata``)
     - two flops on ``reg_req``, held data
     - data paths less ``reg_req`` below 16 ns
   * - ``clk_ctl``, ``clk_sys``
     - register answer (``reg_ack`` with ``reg_rdata``, ``reg_error``)
     - two flops on ``reg_ack`` in the host port, held data
     - data paths less ``reg_ack`` below 8 ns
   * - ``clk_ctl``, ``clk_dp``
     - stream settings, 396 bits
     - ``cdc_handshake``, held committed set
     - data paths less request below 10.8 ns
   * - ``clk_dp``, ``clk_ctl``
     - datapath status snapshot, 154 bits
     - ``cdc_handshake``, captured copy
     - data paths less request below 16 ns
   * - ``clk_ctl``, ``clk_sys``
     - playlist base, 27 bits
     - ``cdc_handshake``, captured copy
     - data paths less request below 8 ns
   * - ``clk_sys``, ``clk_ctl``
     - memory status snapshot, 90 bits
     - ``cdc_handshake``, captured copy
     - data paths less request below 16 ns
   * - ``clk_sys``, ``clk_ctl``
     - host port receive counts, 16 bits
     - ``event_tally`` and ``cdc_handshake``, captured copy
     - data paths less request below 16 ns
   * - ``clk_ctl``, ``clk_sys``
     - ``host_session``, 32 bits
     - none, held from the start of a port reset
     - the port reads it after its reset ends, at least 24 ``clk_ctl`` cycles (384 ns) after it changed
   * - ``clk_ctl``, ``clk_sys``
     - ``measure_clear``
     - toggle and two flops (``cdc_pulse``)
     - one bit
   * - ``frame_sync`` pin, ``clk_dp``
     - frame-sync pulse
     - I/O-cell flop and one more flop
     - the assumed window above
   * - ``clk_sys``, ``clk_dp``
     - grid ring and descriptor queue contents
     - dual-clock RAM, ownership by Gray counts that step by one (``grids_written_gray``, ``grids_released_gray``), two flops
     - a word is read only after its count has crossed
   * - ``clk_sys``, ``clk_dp``
     - ``walks_parked``, 12 bits
     - two flops per bit (``cdc_sync``) in each cluster's quadrant
     - independent levels, each changing only at a table read, a park exported 2 to 4 us after it
   * - ``clk_dp``, ``clk_sys``
     - ``playing_frame_gray``
     - Gray code stepping once a frame, two flops in the memory side
     - one bit changes per frame
   * - ``clk_dp``, ``clk_out_left``, ``clk_out_right``
     - 144-bit sample words, edge-clock start
     - FIFO read on a fixed schedule, launched on coinciding edges
     - given by the LVDS sides, at 3.62 ns
   * - ``clk_eth_rx``, ``clk_sys``
     - received frames
     - FIFO of whole frames, an 8-bit Gray count of good frames and a 12-bit Gray count of freed words, each stepping by one, through two flops
     - host port; the four receive events cross through ``cdc_pulse``
   * - ``clk_sys``, ``clk_mem_read``
     - SDRAM write data, drive release, read data, memory reset
     - I/O-cell registers on ``clk_mem_read`` at a fixed phase, falling-edge ``clk_sys`` stages for writes
     - the windows of the SDRAM interface timing in the memory side's section

``clk_sys`` and ``clk_ctl`` come from one VCO and share every second
``clk_sys`` edge, but the crossings between them are built as if they
were unrelated, so a later change of either divider cannot break them.
nextpnr judges each clock alone and does not time these paths, which is
why their bounds are argued here and checked on the routed delays.
