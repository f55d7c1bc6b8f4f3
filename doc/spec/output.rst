LVDS output sides
-----------------

Each edge of the die has one ``lvds_side``: ``SIDE`` 0 drives the left
connector from bank 6 and ``SIDE`` 1 the right connector from bank 3. The
write side runs on ``clk_dp`` and collects the side's samples in pairs.
The read side and the gearbox run on the side's ``clk_out`` and feed ten
``ODDRX2F`` cells on the side's edge clock, which drive eight data pairs,
the forwarded clock and the frame pair as the LVDS output frame section
describes. The pair register is the whole clock-domain crossing, and it is
read on a schedule fixed by the frame sync, never on a fill level.

Ports
~~~~~

.. list-table:: ``lvds_side`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_dp``, ``rst_dp``
     - in
     - 1
     -
     - datapath clock and its reset, asserted asynchronously, released on ``clk_dp``
   * - ``eclk_pll``
     - in
     - 1
     -
     - DAC PLL ``CLKOS``, 276.48 MHz, the same net for both sides
   * - ``sample_ce``
     - in
     - 1
     - ``clk_dp``
     - one cycle in three, in step with ``fs_event``
   * - ``sample_word``
     - in
     - 144
     - ``clk_dp``
     - local stream ``t`` in bits ``24t + 23`` to ``24t``, I in the upper 12 bits, taken with ``sample_ce``
   * - ``frame_first``
     - in
     - 1
     - ``clk_dp``
     - ``sample_word`` is the first sample of a frame
   * - ``mute``
     - in
     - 1
     - ``clk_dp``
     - the sample is sent as zeros on the data pairs and the frame pair
   * - ``fs_event``
     - in
     - 1
     - ``clk_dp``
     - one-cycle frame-sync event, see below
   * - ``ready``
     - out
     - 1
     - ``clk_dp``
     - edge clock running with its parity checked
   * - ``restart``, ``slip``, ``misaligned``, ``underrun``, ``realign``, ``frame_mismatch``
     - out
     - 1 each
     - ``clk_dp``
     - one-cycle event pulses, see the status table
   * - ``data_pins``, ``clock_pin``, ``frame_pin``
     - out
     - 8, 1, 1
     -
     - LVDS outputs, driven straight from the ``ODDRX2F`` cells

Clocks
~~~~~~

The DAC PLL gives ``clk_dp`` on ``CLKOP`` and the edge-clock source on
``CLKOS`` from one 552.96 MHz VCO, so every ``clk_dp`` edge is also an
edge-clock edge. Each side gates the source through its ``ECLKSYNCB`` into
its edge clock and divides that by two in its ``CLKDIVF`` to get
``clk_out``. Three edge-clock periods make one ``clk_dp`` period and two
make one ``clk_out`` period, so ``clk_out`` rises together with every
second ``clk_dp`` edge.

.. list-table:: Periods
   :header-rows: 1

   * - Clock
     - MHz
     - Period (ns)
   * - bit
     - 552.96
     - 1.808
   * - edge clock
     - 276.48
     - 3.617
   * - ``clk_out``
     - 138.24
     - 7.234
   * - ``clk_dp``
     - 92.16
     - 10.851

The DAC PLL sits in the lower-left corner, fed from W2/W3. Its ``CLKOS``
reaches the bank 6 edge clock directly, but nextpnr finds no dedicated
route to bank 3 and refuses to use fabric routing for an edge clock. The
right side therefore passes the source through an ``ECLKBRIDGECS``, which
routes and packs (``runs/eclk-probe.md``). ``lvds_side`` instantiates the
bridge itself when ``SIDE`` is 1, so the top level connects the same PLL
output to both sides. The right side's ``ECLKSYNCB`` is then the one at the
bridge, on the left edge of the die.

Frame-sync event
~~~~~~~~~~~~~~~~

``fs_event`` is high for one ``clk_dp`` cycle together with the
``sample_ce`` of the last sample of a frame. The first sample of the next
frame comes with the next ``sample_ce``, exactly three cycles later, and
carries ``frame_first``. Below, count ``n`` is the ``n``-th ``clk_dp``
cycle after the one in which ``fs_event`` is high, so that sample comes at
count 3.

A frame must hold an even number of samples, which keeps every frame sync
on the same six-cycle grid of sample pairs. The device's frames are
307,200 samples. A frame sync off that grid is a slip. The side restarts
its edge clock from it and pulses ``slip``. A frame sync that moves by an
even number of samples stays on the grid, and the side simply follows it
with the same latency.

The top level keeps its side of this as follows. Frame timing puts its
frame boundaries 264 cycles after the tester's pulses, and the sides get
``fs_event`` at every boundary and once more with the first ``sample_ce``
after a reset, which comes with the pulse that aligns the grid, 264 cycles
ahead of the first boundary. The lead is 44 groups, so the extra event is
a frame sync on the side's own grid. The side starts its edge clock from
that event and is ready 112 cycles later, or 241 cycles later if the
second attempt of the start-up below is needed. Frame timing commits the
start 96 cycles before a boundary, and only when both sides show
``ready``, so a side that passes its first attempt lets playout start at
the first pulse after priming. A start-up that needs a second or later
attempt delays the start by whole frames and never moves the bits. The clocking section
gives the latency from the pulse to the pins.

Normal operation
~~~~~~~~~~~~~~~~

The write side keeps the sample at group phase 3 (count 3 modulo 6) and
writes it with the next one, at phase 0, into the pair register. The pair
register therefore changes only at odd counts, the edges at which
``clk_out`` rises together with ``clk_dp``, and every write also stores a
lap bit that alternates from group to group and is 0 for the first pair of
a frame. A second register marks the frame sync for the read side at
counts 3 and 4.

The read side takes the marker on a falling ``clk_out`` edge, one
edge-clock period after it changes, and on that fixes its nine-cycle slot
count. In every group it judges the pair at the end of slot 7, four
``clk_out`` cycles after the pair was written, and the gearbox loads it at
the end of slot 8, four cycles before the next write. The gearbox holds one
36-bit shift register per pair and sends four bits per ``clk_out`` cycle,
bits 3 to 0 of the register to ``D3`` to ``D0``, so ``D0`` carries the
earliest bit. The clock pair gets ``1010`` on every cycle.

.. list-table:: Schedule of the first pair of a frame, in edge-clock periods after the edge that launches ``fs_event``
   :header-rows: 1

   * - Time
     - Event
   * - 9
     - frame-sync marker raised (count 3), first sample offered
   * - 10
     - marker taken on a falling ``clk_out`` edge
   * - 12
     - first sample held (count 4)
   * - 13
     - read side sets its slot count
   * - 21
     - second sample and the held one written to the pair register (count 7)
   * - 29
     - pair judged (lap, completeness, mute, frame marks)
   * - 31
     - gearbox loaded
   * - 33
     - first four bits taken by the ``ODDRX2F`` cells
   * - 34
     - first bit of the frame at the cell output

The first bit of a frame thus leaves 34 edge-clock periods, 68 bit
periods or 122.97 ns, after the ``clk_dp`` edge that launches
``fs_event``, on every restart. The last step takes one edge-clock period
in the primitive model, which sends ``D0`` on the edge clock edge after the
``clk_out`` edge that took the word. The device's own gearing delay is not
given in the data the tools use, so the hardware figure may differ from 68
by a constant. The output buffer and the board add their own fixed delays.

Muting, reset and faults
~~~~~~~~~~~~~~~~~~~~~~~~

A pair is sent muted if either of its samples is muted, and a muted pair
puts zeros on the data pairs and the frame pair while the forwarded clock
runs. Until the first pair of the first frame after the read side has seen
a frame sync, every pair is sent muted.

``rst_dp`` resets the ``ODDRX2F`` cells and the ``CLKDIVF`` and stops the
edge clock, all at once. The reset of the I/O cells is asynchronous in the
bitstream that nextpnr writes, so every pin, the forwarded clock included,
goes to zero without a clock. The edge clock stays stopped until the
start-up below.

.. list-table:: Status events
   :header-rows: 1

   * - Event
     - Meaning
   * - ``restart``
     - the parity check failed and the start-up is repeated, or the check lost the parity while running
   * - ``slip``
     - ``fs_event`` came off the six-cycle grid, and the start-up begins again from it
   * - ``misaligned``
     - ``sample_ce`` came at a group phase other than 0 or 3
   * - ``underrun``
     - a pair was not written in time. It is sent with zeros on the data pairs and the plain frame pattern
   * - ``realign``
     - the read side found the frame-sync marker off its slot count
   * - ``frame_mismatch``
     - ``frame_first`` does not mark the first pair after a frame sync

Events are counted only while ``ready`` is set, because a restart clears
the ``clk_out`` side.

Edge-clock start-up
~~~~~~~~~~~~~~~~~~~

A frame is an even number of ``clk_dp`` cycles, and after a reset
``CLKDIVF`` can come up rising with either the even or the odd ``clk_dp``
edges. Left alone, half of all restarts would move every bit by one
edge-clock period, two bit periods. We therefore start the edge clock at a
fixed count after the first frame sync that follows a reset, and then
check the result.

.. list-table:: Start-up, counts after the frame sync
   :header-rows: 1

   * - Count
     - Step
   * - 0
     - frame sync, with ``STOP`` and both resets held since the reset
   * - 8
     - ``CLKDIVF`` and ``ODDRX2F`` resets released while the edge clock is stopped
   * - 16
     - ``STOP`` released, so the first edge-clock edge after it starts ``CLKDIVF``
   * - 20
     - ``clk_out`` reset released through two ``clk_out`` flops
   * - 112
     - parity check read: ``ready`` if it passed, otherwise all held again for a retry

Because the divider is released while the edge clock is stopped, only the
``STOP`` release is taken on the 3.62 ns edge-clock grid. With the release
inside the first edge-clock period after count 16, as the model and the
routed delays below have it, ``clk_out`` rises together with ``clk_dp`` at
every odd count.

Fabric flip-flops cannot be clocked from the edge clock: in this device the
edge-clock tree reaches only the I/O logic and ``CLKDIVF``, and nextpnr
stops with an error if an edge clock would need fabric routing. The check
therefore runs on ``clk_out``. A probe flop on the falling edge of
``clk_dp`` holds 1 in even-count cycles and 0 in odd ones, so it changes
1.5 edge-clock periods after each rising edge, halfway between two
edge-clock edges. ``clk_out`` samples it through two flops. With
``clk_out`` rising at odd counts the samples repeat as 1, 0, 0, one 1 in
every three, and with ``clk_out`` rising at even counts they repeat as 1,
1, 0. The check passes after 32 consecutive ``clk_out`` cycles with
exactly one 1 in every three samples, and a later break while running
restarts the side.

A retry releases ``STOP`` at ``16 + 128k + (k mod 2)`` for attempt ``k``.
Moving the release by one ``clk_dp`` cycle moves the divider's first edge
by three edge-clock periods, an odd number, so a release that lands late by
one edge-clock period on every attempt is put right by the next attempt.
After 15 failed attempts the side waits for the next frame sync and starts
over.

At grade 7 the release reaches the ``ECLKSYNCB`` later, so the first
attempt may come up with the other parity more often, and the check and the
retry are what hold the pin latency. ``make output-selfcheck`` draws the
``STOP`` and divider-reset delays of the models from ranges and runs the
sides through random resets, reference losses, PLL resets and slips. Two of
its runs take the routed grade-7 figures of the harness and of the whole
design, with the divider resets at 0.70 to 4.01 ns. One draws the ``STOP``
release from 1.19 to 1.58 ns, inside the first edge-clock period, so the
parity is right at once. The other draws it from 3.80 to 5.20 ns, from a release just after
the next edge-clock edge (3.8 ns, as in row G1 of the design review table)
to the routed figures plus one period, so every first attempt comes up with
the other parity. Both must put the frame marker 68 bit periods after
``fs_event`` on the left and 68.166 on the right, whose model bridge adds
0.3 ns, exactly as at grade 8, which is what gives 1,742 bit periods at the
top level. With the parity check bypassed the second run keeps the marker
steady at 66 bit periods and fails on its position.

Crossings
~~~~~~~~~

.. list-table:: Crossings of each side
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Window for the offset
   * - ``stop_pin`` to ``ECLKSYNCB`` ``STOP``
     - ``clk_dp`` rising, count 16
     - edge clock at the ``ECLKSYNCB``
     - hold to one edge-clock period less setup
   * - ``divider_reset`` to ``CLKDIVF`` and ``ODDRX2F`` resets
     - ``clk_dp`` rising, count 8
     - none, the edge clock is stopped
     - settled before count 16
   * - parity probe to ``probe_sample``
     - ``clk_dp`` falling
     - ``clk_out`` rising
     - one to two edge-clock periods, the nearest ``clk_out`` edges
   * - frame-sync marker to ``mark_fall``
     - ``clk_dp`` rising, odd count
     - ``clk_out`` falling
     - minus to plus one edge-clock period
   * - pair register and its marks to the judge flops and the gearbox
     - ``clk_dp`` rising, odd count
     - ``clk_out`` rising, eight and ten edge-clock periods later
     - under 28.94 ns, with the next write 18 periods after the first
   * - ``out_hold`` to the ``clk_out`` reset
     - ``clk_dp``
     - ``clk_out``, asynchronous assert, two-flop release
     - none needed, nothing counts from the release
   * - parity result and event toggles to ``clk_dp``
     - ``clk_out``
     - ``clk_dp``, two-flop synchronizers
     - none needed, levels and toggles

The offset of a path is the launch clock's arrival, plus the flop's
clock-to-Q, plus the routed delay, less the capture clock's arrival, all
counted from the PLL output edge that launched it. ``make output-ooc`` runs
``rtl/output/flow/crossing_report.py`` inside nextpnr after routing
(``--post-route``). It walks each clock back from the pin through the
clock cells to the PLL, takes clock-to-Q, setup and hold from the Trellis
timing database of the grade, and fails if a path leaves its window. The
pair register paths are taken from nextpnr's worst ``clk_dp`` to
``clk_out`` delay. ``rtl/output/flow/place_release.py`` runs before
placement (``--pre-place``) and keeps each ``stop_pin`` within three tiles
of its ``ECLKSYNCB``. Without it the right side's release lands 5.6 ns
after the edge, in the second edge-clock period. The top-level flow needs
both scripts as well.

The router's clock model is thin. A ``clk_dp`` flop sees its clock 0.15 ns
after the PLL pin and ``clk_out`` flops 0.4 to 0.55 ns after it, and the
``ECLKSYNCB``, ``ECLKBRIDGECS``, edge-clock buffer, ``CLKDIVF`` and
``DCCA`` cells count as zero. We found no propagation delay for these
cells and no setup or hold for ``STOP`` in the ECP5 and ECP5-5G Family Data
Sheet, so the report keeps the cells at zero and gives ``STOP`` 0.3 ns of
setup and of hold. Every one of these figures is assumed, and the second
table below gives how far each may move before a path leaves its window.

.. list-table:: Offsets from ``make output-ooc``, nominal reference, seed 1
   :header-rows: 1

   * - Path
     - Grade 8 (ns)
     - Grade 7 (ns)
     - Window (ns)
   * - ``STOP`` release, left and right
     - 1.14 to 1.32
     - 1.34 to 1.58
     - 0.30 to 3.32
   * - parity probe, left and right
     - 5.73 to 6.08
     - 6.00 to 6.23
     - 3.89 to 7.23
   * - frame-sync marker, left and right
     - 0.50 to 1.00
     - 0.61 to 0.74
     - -3.35 to 3.62
   * - pair register, worst path
     - 3.39
     - 4.09
     - up to 28.94

A delay on the capture clock moves an offset towards the early end of its
window and a delay on the launch clock towards the late end. The margins
below are the least of the two sides in the table above.

.. list-table:: Unmodelled figures and the margin that covers each, in ns
   :header-rows: 1

   * - Figure, all assumed
     - Effect
     - Grade 8
     - Grade 7
   * - bridge delay, right side only
     - right ``STOP`` release earlier
     - up to 0.95
     - up to 1.20
   * - ``STOP`` hold beyond 0.3 ns
     - window opens later
     - up to 0.84
     - up to 1.04
   * - ``clk_dp`` tree later than modelled, or ``STOP`` setup beyond 0.3 ns
     - ``STOP`` release later
     - up to 2.00
     - up to 1.73
   * - ``ECLKSYNCB``, edge-clock buffer, ``CLKDIVF`` and bridge, less any extra ``clk_dp`` delay
     - parity probe earlier
     - up to 1.88
     - up to 2.11
   * - ``clk_dp`` tree later than the ``clk_out`` tree
     - parity probe later
     - up to 1.15
     - up to 1.00
   * - the edge-clock cells as for the probe
     - frame-sync marker earlier
     - up to 3.88
     - up to 3.96
   * - ``clk_dp`` tree later than the ``clk_out`` tree
     - frame-sync marker later
     - up to 2.61
     - up to 2.88
   * - any of them
     - pair register later
     - up to 25.55
     - up to 24.85

Both trees pass a ``DCCA``, so the two ``DCCA`` delays largely cancel on
the probe and the marker. A ``STOP`` release outside its window costs a
retry of the start-up and no bit, because the check and the next attempt
put the parity right. The probe has no such fallback and must hold its
window for the latency figure to hold. ``clk_out`` goes through the edge
clock, ``CLKDIVF`` and the primary network, so it is expected to arrive
later than ``clk_dp``, which is the side with the wider margin. A probe
outside its window would settle on the other parity, and the marker, then
taken next to its own edge, could move the output by one ``clk_out``
cycle between restarts.

DAC connector timing
~~~~~~~~~~~~~~~~~~~~

Each connector is a source-synchronous link. The forwarded clock pair is
sent by an ``ODDRX2F`` of its own (``clock_gear``) whose four inputs are
tied to 1, 0, 1 and 0. It runs on the same edge clock, ``clk_out`` and
reset as the nine data and frame cells and leaves through the same kind of
LVDS buffer, so it changes level at every bit boundary and is edge aligned
with the data at the FPGA pins. A rising edge starts the first bit of every
sample period. Because clock and data take the same cell, buffer and route
from one edge clock, their delays cancel, and what is left is the spread of
those cells, the skew of the edge clock along the bank, the package and the
board. The DAC board samples every bit at its own delay after each clock
edge, inside the receiver window that the LVDS connector timing section of
``doc/interface.rst`` fixes. A clock centred in the bit would need a second
edge clock a quarter period later in each bank, and the aligned clock keeps
one edge clock per side.

For the transmit skew we use the family data sheet's figure for an aligned
x2 output interface, in which data may change up to 160 ps before or after
the forwarded clock edge at the pins (``tDIB_GDDRX2`` and ``tDIA_GDDRX2``
of the external switching characteristics, as the ECP5 and ECP5-5G
High-Speed I/O Interface technical note quotes them in its section on
clock-to-out constraints of transmit interfaces). The note gives the
figure for the fastest grade, and we take it for grade 8. We found no grade
7 figure and assume 200 ps. We also assume that the figure holds for every
pin of one bank on one edge clock, which is how both connectors are built.
The router puts every gearing cell of a side at the same delay from the
edge-clock buffer, so its own skew is only the spread of the cells, and the
data sheet's figure is added on top of it.

.. list-table:: Data or frame pair against the forwarded clock, in ps
   :header-rows: 1

   * - Item
     - Grade 8
     - Grade 7
     - Source
   * - ``ODDRX2F``, edge clock to output
     - 973 to 977
     - 1,131 to 1,141
     - Trellis timing database
   * - LVDS output buffer
     - 957 to 959
     - 1,011 to 1,013
     - Trellis timing database
   * - edge-clock buffer to each gearing cell
     - 0
     - 0
     - routed, every pin
   * - gearing cell to its pad
     - 100
     - 100
     - routed, every pin
   * - edge clock at the cell to the pad
     - 2,030 to 2,036
     - 2,242 to 2,254
     - the four rows above
   * - pair against clock at the pins, routed
     - -6 to 6
     - -12 to 12
     - spread of the row above
   * - transmit skew of the interface
     - -160 to 160
     - -200 to 200
     - data sheet at grade 8, assumed at grade 7
   * - package skew
     - -50 to 50
     - -50 to 50
     - assumed
   * - board skew from the balls to the connector
     - -50 to 50
     - -50 to 50
     - assumed
   * - data transition at the connector against the clock edge
     - -266 to 266
     - -312 to 312
     - sum of the four rows above
   * - bit period less its error
     - 1,708
     - 1,708
     - 1,808 less 100 assumed for PLL jitter and duty cycle
   * - receiver window after each clock edge
     - 550 to 1,250
     - 550 to 1,250
     - ``doc/interface.rst``
   * - setup margin, 550 less the latest transition
     - 284
     - 238
     -
   * - hold margin, 1,708 plus the earliest transition less 1,250
     - 192
     - 146
     -

The hold side carries the period error because the next transition follows
the next clock edge, while the receiver counts from the edge before it.
Every edge-clock half period is a bit period, and the gearing cell needs a
pulse width on its edge clock of at least 1,250 ps at grade 8 and 1,425 ps
at grade 7 (Trellis timing database). Against 1,708 ps that leaves 458 and
283 ps.

All twelve streams' symbol boundaries must reach the connectors within one
sample, 32.55 ns, of each other. Within one side the six streams share
every 18-bit sample period, so their boundaries leave together. Between
the sides the offset in whole bit periods is zero. Both sides take the same
``fs_event`` on the same ``clk_dp`` edge and follow the same start-up, and
each is ready only when its parity check shows ``clk_out`` rising together
with ``clk_dp`` at odd counts. The first bit of a frame then leaves both
sides on the same ``eclk_source`` edge, 34 edge-clock periods after the edge
that launched ``fs_event``. A side that needs more attempts delays the
start of playout by whole frames and moves no bit, because frame timing
commits a start only when both sides are ready. What is left is analog, the
arrival of the two edge clocks and the spread of the pins.

.. list-table:: Offset between the two connectors, in ns
   :header-rows: 1

   * - Item
     - Grade 8
     - Grade 7
     - Source
   * - whole bit periods
     - 0
     - 0
     - start-up, as above
   * - edge clock at the left gearing cells
     - 0.25
     - 0.25
     - routed, 0.15 to the ``ECLKSYNCB`` and 0.10 to the buffer
   * - edge clock at the right gearing cells
     - 0.40
     - 0.40
     - routed, 0.15 to the bridge, 0.05 to the ``ECLKSYNCB`` and 0.20 across the die
   * - any right pad less any left pad, routed
     - 0.14 to 0.16
     - 0.14 to 0.16
     - the rows above and the cell spread
   * - bridge, ``ECLKSYNCB`` and edge-clock buffers, difference
     - 2.00
     - 2.00
     - assumed
   * - transmit skew of both sides
     - 0.32
     - 0.40
     - as above
   * - package skew of both sides
     - 0.10
     - 0.10
     - assumed
   * - board delay, one connector against the other
     - 0.50
     - 0.50
     - assumed
   * - worst offset
     - 3.08
     - 3.16
     - sum
   * - with a start-up fault on one side
     - 13.93
     - 14.01
     - plus one ``clk_dp`` period
   * - margin to one sample
     - 18.62
     - 18.54
     - with the fault

The start-up fault is a side that settled on the wrong parity, which moves
its bits by one edge-clock period, with a marker taken one ``clk_out``
cycle off, together one ``clk_dp`` period. The design does not expect it,
but even then the boundaries stay inside one sample.

``flow/dac_report.py`` computes both tables after routing. It finds the
gearing cells of each side by their edge clock and requires ten LVDS pins
per side on one edge of the die, one forwarded clock sent with the fixed
pattern 1010 and no other constant output. It walks each edge clock back
to the DAC PLL, takes the cell figures of ``OUTPUT_GRADE`` from the Trellis
database, writes ``DAC_REPORT`` and stops nextpnr when a pin is missing, a
figure is not in the database or a margin is negative.
``flow/post_route.py`` runs it on the whole design. ``make dac-check`` places
and routes both sides with the DAC PLL in ``flow/dac_harness`` on the real
pins at both grades, seed 1. It then runs the report on the routed grade 8
harness with four bad inputs, each of which must stop nextpnr with its own
message: a test-only copy of the report with 400 ps of package skew, a copy
with a start-up error of a whole sample, the netlist before placement, and
an empty timing database. The whole target takes about a
minute. ``make dac-report DAC_ROUTED=<routed.json> DAC_GRADE=8`` runs the
report on a routed design. On the routed designs of run 07c (seeds 2 and 3
at grade 8, and seed 2 loaded at grade 7) it gives the same figures as the
harness, because the edge clocks and the pins have fixed sites and
dedicated routes. The whole design has not been placed and routed at
grade 7, and no figure here is measured on hardware.

Edge-clock limits
~~~~~~~~~~~~~~~~~

The edge clock and the gearing keep their rates at grade 7, so their margin
is the distance to the slower grade's limit. The Trellis timing database of
each grade gives ``ODDRX2F`` a minimum pulse width on ``ECLK`` of 1,250 ps
at grade 8 and 1,425 ps at grade 7, and every half period of the edge clock
must be at least that long. The gearing is therefore limited to an edge
clock of 400 MHz and 800 Mb/s per pair at grade 8, and to 350.9 MHz and
701.8 Mb/s at grade 7. The grade-8 figure agrees with the 400 MHz at which
the ECP5 and ECP5-5G High-Speed I/O Interface technical note runs its x2
gearing examples at the fastest grade. We found no separate limit for
``ECLKSYNCB``, ``ECLKBRIDGECS`` and the edge-clock tree, neither in the
Trellis database, which has no entry for them, nor in what we could search
of the ECP5 and ECP5-5G Family Data Sheet, so we take the gearing cell's
limit for the whole edge-clock path (assumed).

.. list-table:: Edge-clock and gearing limits against the rates we use
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
     - Used
     - Margin at grade 7
   * - edge clock, ``ECLKSYNCB`` to ``ODDRX2F``
     - 400 MHz
     - 350.9 MHz
     - 276.48 MHz
     - 74.4 MHz, the limit is 26.9% above the rate
   * - ``ODDRX2F`` data rate per pair
     - 800 Mb/s
     - 701.8 Mb/s
     - 552.96 Mb/s
     - 148.8 Mb/s
   * - edge-clock half period against the cell's pulse width
     - 1,250 ps
     - 1,425 ps
     - 1,808 ps
     - 383 ps, 283 ps after 100 ps of period error

The ``clk_out`` logic behind the gearing (FIFO read, gearbox and the
register before each ``ODDRX2F``) is the same as at release 1.0 and gains
nothing at grade 7. Its own limit is that of fabric timing, which
``make output-ooc`` reports for grade 8 only.

Resources
~~~~~~~~~

From ``make output-ooc`` at grade 8 with the reference raised to 41 MHz,
which runs ``clk_dp`` at 123 MHz and ``clk_out`` at 184.5 MHz: ``clk_dp``
reaches 201.9 MHz and the two ``clk_out`` clocks 300.8 and 273.6 MHz.
Both sides take 960 LUTs against the plan's 2,400 (466 LUT4 and 7 carry
cells each), 1,670 flip-flops and no block RAM.
