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
second attempt of the start-up below is needed. Either way it is ready by
the first boundary, so playout can start at the first pulse after
priming. Frame timing still starts playout only at a boundary at which
both sides show ``ready``, so a start-up that needs a third attempt delays
the start by whole frames and never moves the bits. The clocking section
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

The router's clock model is thin: a ``clk_dp`` flop sees its clock 0.15 ns
after the PLL pin, and ``clk_out`` flops 0.4 to 0.55 ns after it. The
``ECLKSYNCB``, ``CLKDIVF``, bridge and ``DCCA`` delays are taken as zero,
and ``STOP`` is given 0.3 ns of setup and of hold. All of these are
assumed, so the margins below are the allowance for what the model leaves
out.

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

The ``STOP`` release has about 0.8 ns on the early side and 1.7 ns on the
late side, and if it is lost the check and a retry put the parity right.
The probe has no such fallback and must hold its window for the latency
figure to hold. It can take 1.0 ns more data delay, or ``clk_out`` that
much earlier than modelled, and 1.9 ns the other way. ``clk_out`` goes
through the edge clock, ``CLKDIVF`` and the primary network, so it is
expected to arrive later than ``clk_dp``, which is the side with the wider
margin. A probe outside its window would settle on the other parity, and
the marker, then taken next to its own edge, could move the output by one
``clk_out`` cycle between restarts.

Resources
~~~~~~~~~

From ``make output-ooc`` at grade 8 with the reference raised to 41 MHz,
which runs ``clk_dp`` at 123 MHz and ``clk_out`` at 184.5 MHz: ``clk_dp``
reaches 201.9 MHz and the two ``clk_out`` clocks 300.8 and 273.6 MHz.
Both sides take 960 LUTs against the plan's 2,400 (466 LUT4 and 7 carry
cells each), 1,670 flip-flops and no block RAM.
