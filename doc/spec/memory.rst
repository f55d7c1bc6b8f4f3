Memory side
===========

The memory side runs on ``clk_sys`` (125 MHz) and turns the two 32-bit SDR
SDRAMs into one 64-bit channel for the grid fetch and the host port. The SDRAM
controller (``sdram_ctrl``) executes runs of 1 to 32 words within one SDRAM row.
The host access block (``host_access``) stages uploads and splits host reads into
runs. The grid fetch (``grid_fetch``) walks the twelve playlists and writes
descriptors and grids into the clusters' queues and rings. ``sdram_phy`` holds
every SDRAM I/O register, and ``memory_top`` joins it to ``memory_core``, which
contains the rest.

SDRAM channel
-------------

Each chip is a 512 Mbit x32 SDR SDRAM with 4 banks, 8,192 rows and 512
columns. The two chips have their own address and command pins but always
receive the same command, so they act as one 64-bit channel of 16 Mi words.
Bytes 0 to 3 of a word are in SDRAM A and bytes 4 to 7 in SDRAM B.

A 64-bit word address ``a`` (24 bits) maps to column ``a[8:0]``, bank
``a[10:9]`` and row ``a[23:11]``. A row of the channel holds 4 KiB, and
consecutive rows rotate through the four banks, so a linear run crosses at most
one row end and lands in another bank when it does.

The controller uses burst length 1 with one READ or WRITE command per word and
CAS latency 3 (mode register ``0x030``). A run can therefore end on any word,
and a following run to an open row costs no extra command. Banks stay open after
a run. A run to another row of an open bank costs a PRECHARGE and an ACTIVE.

.. list-table:: SDRAM timing used by the controller (assumed figures of a -7 part)
   :header-rows: 1

   * - Parameter
     - Assumed figure
     - Cycles at 8 ns
   * - CAS latency
     - 3
     - 3
   * - tRCD, tRP
     - 20 ns
     - 3
   * - tRAS
     - 42 ns
     - 6
   * - tRC
     - 63 ns
     - 8
   * - tRRD
     - 14 ns
     - 2
   * - tWR
     - 15 ns
     - 2
   * - tRFC
     - 70 ns
     - 9
   * - tMRD
     - 2 clocks
     - 2
   * - refresh
     - 8,192 per 64 ms
     - one every 960 cycles
   * - power-up wait
     - 100 us
     - 25,000 cycles (200 us)

Refresh is owed every 960 cycles (8,192 refreshes in 62.9 ms) and served at the
end of the run in progress, which is at most 42 cycles later. A refresh closes
all banks. Refresh continues through a ``clk_dp`` reset and a flush.

After reset the controller holds CKE high with NOP for 200 us, then issues
PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER. DQM is high
until the mode register is set. A register that only configuration clears
remembers that the power-up wait has been done, so a later memory reset skips it
and waits 16 cycles instead, for tRAS and tWR of whatever was open.

Runs are taken in this order: a refresh that is owed, then the host if it gets a
turn, then the grid fetch. While the fetch has a run waiting the host gets one
run in five. Host reads and host writes alternate when both wait.

Command decision
~~~~~~~~~~~~~~~~

The controller decides every command one cycle before it applies it. In cycle
``t`` it forms the decision from registered state only: the run's bank, its row
hit (registered when the run is taken), the open-bank flags and, per bank, a flag
for each timer that will be at zero in cycle ``t + 1``. The result is registered
as one of ``do_precharge``, ``do_activate``, ``do_access``,
``do_refresh_precharge`` and ``do_refresh``. In cycle ``t + 1`` that flag writes
the command register and updates the bank state and timers. Commands reach the
pins in exactly the cycles they did at release 1.0, so the channel costs, the
grid wait bound and the read latency are unchanged.

The bank state that a decision in cycle ``t`` reads does not yet contain the
command applied in cycle ``t``, because that command updates it at the end of
the cycle. The decision therefore takes the applied command in through a bypass.
Any PRECHARGE, ACTIVE or REFRESH applied in cycle ``t``, and a WRITE, blocks a
PRECHARGE, ACTIVE or REFRESH decided in cycle ``t``. Without it, the decision in
the cycle of an ACTIVE would still see the run's row as not open and the bank's
``tRC`` flag as free, and would activate the bank again. The bypass costs no cycle, because every
timer that such a command reloads is at least two cycles long, and the commands
of one run always follow each other in the order PRECHARGE, ACTIVE, accesses.

.. list-table:: Bypass into the decision of cycle ``t``
   :header-rows: 1

   * - Command applied in ``t``
     - Registered state not yet updated
     - Effect on the decision for ``t + 1``
   * - PRECHARGE
     - bank open, ``tRP`` timer of the bank
     - no second PRECHARGE, no ACTIVE
   * - ACTIVE
     - bank closed, ``tRC``, ``tRAS`` and ``tRCD`` timers, row hit of the run
     - no second ACTIVE (this is also ``tRRD`` of two cycles), no PRECHARGE
   * - WRITE
     - ``tWR`` timer of the bank
     - no PRECHARGE
   * - PRECHARGE ALL, REFRESH
     - banks open, ``tRP`` and ``tRFC`` timers of every bank
     - no second PRECHARGE ALL, no REFRESH
   * - READ or WRITE that is not the last of the run
     - words left
     - the next access follows in ``t + 1``

A run's first access is decided in the same way from the row hit, ``tRCD`` and
the READ-to-WRITE turnaround. The bank state cannot change between the cycle in
which a run is chosen and the cycle in which its row hit is registered, because
the controller returns to ``S_IDLE`` only after the last access of the run
before, which leaves no PRECHARGE or ACTIVE in flight.

Removing the bypass from the ACTIVE decision makes the SDRAM model report
``ACTIVE to open bank 1`` on the first run of the functional self-check. With the
bypass, the SDRAM command traces of the functional self-check and of its
full-load mix are identical, command for command and cycle for cycle, to those
of release 1.0. The model's own checks are shown to fire by ``make
sdram-model-check``, which drives each of ``tRCD``, ``tRP``, ``tRAS``, ``tRC``,
``tRRD``, ``tWR``, the refresh interval and an ACTIVE to an open bank once at the
controller's spacing, which must pass, and once a cycle short, which must raise
that rule's error and no other.

I/O cells
~~~~~~~~~

Every SDRAM output register sits in its pin's IOLOGIC. The cells are ECP5
primitives, instantiated once per pin with the ``keep`` attribute, because
nextpnr packs a register into an IOLOGIC only if it drives that one pin and
synthesis would otherwise merge the copies for the two chips.

.. list-table:: I/O cells per chip
   :header-rows: 1

   * - Pins
     - Primitive
     - Clock
     - Reason
   * - CS#, RAS#, CAS#, WE#, DQM
     - ``OFS1P3BX``
     - ``clk_sys``
     - preset puts NOP and masks on the pins during reset
   * - CKE, BA, A
     - ``OFS1P3DX``
     - ``clk_sys``
     - clear holds CKE low during reset
   * - CLK
     - ``ODDRX1F`` with D0 = 0, D1 = 1
     - ``clk_sys``
     - the forwarded clock is ``clk_sys`` inverted, with the clock-to-out of an I/O register
   * - DQ output and enable
     - ``OFS1P3DX``, ``OFS1P3BX`` into ``BB``
     - ``clk_mem_read``
     - the enable register drives ``T`` directly, high (released) in reset
   * - DQ input
     - ``IFS1P3DX``
     - ``clk_mem_read``
     - read capture in the I/O cell

An IOLOGIC has a single clock, so all three DQ registers of a pin run on
``clk_mem_read``. Write data and the drive enable pass a ``clk_sys``
falling-edge stage on their way to the DQ cells, with one register of each per
pin (``write_stage`` and ``drive_stage``), and the captured read data is taken
into ``clk_sys`` one cycle later. A READ command handed to the phy in
cycle ``m`` returns its data from the phy in cycle ``m + 6``.

Because the SDRAM clock is ``clk_sys`` inverted, the chips sample commands half
a period after they leave the FPGA, in the middle of their eye. ``read_slang``
needs the ECP5 cell library loaded first
(``read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v``), and the
simulation models of the five cells are in ``tb/unit/memory_selfcheck``.

Interface timing
~~~~~~~~~~~~~~~~

The budget below uses these figures, all assumed: FPGA clock-to-pad of an I/O
register 2.5 to 4.5 ns, skew between output pins of one chip 0.4 ns, I/O input
register setup and hold 0.5 ns each, ``clk_mem_read`` against ``clk_sys``
within 0.3 ns of its set phase, board flight 0.3 to 0.7 ns with clock and data
of one chip matched within 0.1 ns, and the SDRAM's tAC 5.4 ns, tOH 2.7 ns,
tIS and tDS 1.5 ns, tIH and tDH 0.8 ns, tHZ 5.4 ns. Times are relative to the
``clk_sys`` edge that launches a command.

.. list-table:: SDRAM interface budget (assumed figures as listed above)
   :header-rows: 1

   * - Path
     - Available
     - Required
     - Margin
   * - command and address setup at the SDRAM
     - 4.0 - 0.4 - 0.1 = 3.5 ns
     - tIS 1.5 ns
     - 2.0 ns
   * - command and address hold at the SDRAM
     - 3.5 ns
     - tIH 0.8 ns
     - 2.7 ns
   * - write data setup at the SDRAM
     - 4.0 - 0.75 - 0.5 - 0.3 = 2.45 ns
     - tDS 1.5 ns
     - 0.95 ns
   * - write data hold at the SDRAM
     - 4.0 + 0.75 - 0.5 - 0.3 = 3.95 ns
     - tDH 0.8 ns
     - 3.15 ns
   * - read data setup at the FPGA
     - capture at +0.75 - 0.3, data valid from -0.7
     - 0.5 ns
     - 0.65 ns
   * - read data hold at the FPGA
     - data valid until +1.8, capture at +0.75 + 0.3
     - 0.5 ns
     - 0.25 ns

Read data is valid at the FPGA pins from
``tCO + 2 flight + tAC - 12 ns`` to ``tCO + 2 flight + tOH - 4 ns`` around the
``clk_sys`` edge four cycles after the command leaves the I/O cell. With the
slowest corner (4.5 ns, 0.7 ns) the window opens at -0.7 ns and with the fastest
(2.5 ns, 0.3 ns) it closes at +1.8 ns. We capture at +0.75 ns, the one point
of the phase grid that also fits the narrower grade-7 window of the clocking
section, so ``clk_mem_read`` is the system PLL's ``CLKOS2`` at 125 MHz with a
phase of +33.75 degrees against ``CLKOP``, three fine steps of 0.25 ns at the
500 MHz VCO. The same phase launches write data 0.75 ns after the commands,
inside the write eye.

A READ-to-WRITE turnaround of five cycles keeps the SDRAM's last read data
(driven until at most 6.6 ns after the fifth edge) clear of the FPGA's first
write data (from 3.25 ns after the sixth). A READ may follow a WRITE at once.

Paths between ``clk_sys`` and ``clk_mem_read``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fabric register of the phy runs on ``clk_sys`` and every DQ cell on
``clk_mem_read``, which the PLL sets three fine steps (0.75 ns) later. Four
kinds of path cross between the two clocks, 64 of each, and nextpnr times none
of them because it judges each clock alone. We therefore give each kind a
window and check every routed path against it with
``flow/sdram_phy_report.py``.

Time is counted from a rising edge of ``clk_sys`` at the PLL output. The offset
of a path is

``launch edge + launch clock delay + clock-to-Q + LUT delays + routed delay - capture clock delay``

where the two clock delays are nextpnr's routed delays of the clock nets from
the PLL output to the two cells, so that their difference is the clock skew
that nextpnr gives. A path is good when its offset lies inside its window.

.. list-table:: Phy paths between the two clocks
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Window
   * - write data, ``write_stage`` to the DQ output register
     - falling ``clk_sys`` at 4.0 ns
     - ``clk_mem_read`` at 8.75 ns
     - from 0.75 + hold + 0.3 to 8.75 - setup - 0.3
   * - drive enable, ``drive_stage`` through its inverter to the DQ tristate register
     - falling ``clk_sys`` at 4.0 ns
     - ``clk_mem_read`` at 8.75 ns
     - from 0.75 + hold + 0.3 to 8.75 - setup - 0.3
   * - reset release, ``rst_sys`` to the LSR of the DQ cells
     - rising ``clk_sys`` at 0
     - ``clk_mem_read`` at 8.75 ns
     - up to 8.75 - recovery - 0.3
   * - read capture, DQ input register to ``rd_data``
     - ``clk_mem_read`` at 0.75 ns
     - rising ``clk_sys`` at 8.0 ns
     - from hold + 0.3 to 8.0 - setup - 0.3

The 0.3 ns on each side is the assumed phase error of ``clk_mem_read`` from the
budget above. Write data and the drive enable must arrive after the
``clk_mem_read`` edge at 0.75 ns, which still takes the previous cycle's value,
and before the edge at 8.75 ns. A reset release has no lower bound. Around the
release the input of the tristate register equals its preset value and the
other two registers are unused for at least 16 cycles, so the pin stays
released whichever edge sees the release first.

The cell figures are those of the Trellis timing database for the grade.
nextpnr gives every I/O register 0.5 ns clock-to-Q and 0.1 ns setup at both
grades, and we take the worse of the two.

.. list-table:: Cell figures and windows in ns (``flow/sdram_phy_report.py``)
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - fabric register clock-to-Q
     - 0.33 to 0.40
     - 0.38 to 0.46
   * - fabric register hold (setup is 0)
     - 0.23
     - 0.27
   * - LUT
     - 0.15 to 0.18
     - 0.18 to 0.21
   * - DQ input register clock-to-Q
     - 0.36 to 0.50
     - 0.42 to 0.50
   * - DQ output register setup (hold is 0)
     - 0.11
     - 0.13
   * - DQ tristate register setup (hold is 0)
     - 0.16
     - 0.18
   * - DQ cell LSR recovery
     - 0.10
     - 0.12
   * - window of write data
     - 1.05 to 8.34
     - 1.05 to 8.32
   * - window of the drive enable
     - 1.05 to 8.29
     - 1.05 to 8.27
   * - window of a reset release
     - up to 8.35
     - up to 8.33
   * - window of read capture
     - 0.53 to 7.70
     - 0.57 to 7.70

Without clock skew, a write-data path has 8.34 - 4.0 - 0.40 = 3.94 ns for
routing at grade 8 and 3.86 ns at grade 7, and a read-capture path
7.70 - 0.75 - 0.5 = 6.45 ns at both. For example, the first place and route
of the whole design (``runs/pnr-03-grade8.md``) routed a drive-release path in
4.84 ns. Its offset of 4.0 + 0.40 + 4.84 = 9.24 ns lies 0.95 ns beyond the
window, while its reset path of 4.88 ns (offset 5.28 ns) and its read capture
of 3.86 ns (offset 0.75 + 0.5 + 3.86 = 5.11 ns) lie inside.

Placement
^^^^^^^^^

The DQ pins reach from the middle of the left edge over the top to the middle
of the right edge. From the middle of the top, the farthest pins are about 110
tiles away, which takes 5 ns or more of routing and cannot fit in either half
period alone. The half ahead of the falling-edge registers, from ``wbuf_data``
and ``wr_enable`` in the controller, is a ``clk_sys`` path that nextpnr times,
so the placer can be left to close it once the registers are held where each
half carries part of the distance. ``flow/place_sdram_phy.py`` runs before
placement and gives each register a fixed site, one per slice, in the free
slice nearest to a point on the line from its pin to a centre:

- a ``write_stage`` register a third of the way to the centre of all 64 DQ
  cells. Its source ``wbuf_data``
  is fed by a block RAM whose clock-to-out of 4.1 ns (grade 8) leaves it
  little room to move, so it gets the shorter half.
- a ``drive_stage`` register 40% of the way to the centre of its chip's DQ
  cells, where the controller's copy of ``wr_enable`` for that chip sits.

Two earlier layouts failed in the harness described below. With every
``drive_stage`` next to its pin, the ``clk_sys`` path from ``wr_enable`` took
6.1 ns against 4 ns. With every ``write_stage`` next to its pin and every
``drive_stage`` halfway, the ``clk_sys`` path into ``write_stage`` took 4.12 ns
at grade 7, and the drive-enable margin fell to 0.13 ns. Held within 3 tiles
of their points by regions instead of fixed sites, the registers left the
static placer's legaliser searching for over a quarter of an hour on two of
four seeds of the whole design, because its global placement ignores regions.
The read-capture registers are left free, because their window allows 6.45 ns
of routing.

Check
^^^^^

``make sdram-phy-check`` places and routes ``flow/sdram_phy_harness``, which is
``memory_top`` with the system PLL and a reset synchronizer on the real SDRAM
pins of ``constraints/dursey.lpf``. It runs at grades 8 and 7 with the
placement script and the report, and nextpnr must also meet ``clk_sys``. A
third run repeats grade 8 with a copy of the report whose assumed phase error
is 2 ns, and the report must then stop nextpnr. A fourth run takes a copy of
the netlist whose read capture is at 0.5 ns, which the report must refuse at
grade 7.

.. list-table:: Least margin of each kind of path in ns (``make sdram-phy-check``, ``runs/system-pll-ooc.md``)
   :header-rows: 1

   * - Grade
     - Seed
     - ``clk_sys`` (MHz)
     - write data
     - drive enable
     - reset release
     - read capture
   * - 8
     - 1
     - 152.58
     - 1.91
     - 1.58
     - 4.13
     - 1.09
   * - 8
     - 2
     - 164.20
     - 1.88
     - 1.53
     - 4.00
     - 1.21
   * - 7
     - 1
     - 130.75
     - 1.55
     - 1.08
     - 3.68
     - 1.32
   * - 7
     - 2
     - 136.18
     - 1.46
     - 0.94
     - 3.75
     - 1.19

With a single ``wr_enable`` for both chips, held at the centre of all 64 DQ
cells, the drive enable of the farthest pins kept only 0.06 ns at grade 7,
because no place was close to every pin. The controller therefore keeps one
copy per chip, each at the centre of its own chip's DQ cells.

Without the placement script the harness passes as well, because in so small
a design the placer keeps the memory side compact near the pins. The harness
therefore cannot show that the script is needed. That takes the whole design,
whose first place and route without the script left a drive-release path
outside its window, as the example above shows.

Host access
-----------

.. list-table:: Host port, ``clk_sys``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``host_wr_valid``, ``host_wr_ready``
     - 1, 1
     - write handshake, one 64-bit word per transfer
   * - ``host_wr_addr``
     - 24
     - word address, taken with the first word of a burst
   * - ``host_wr_data``
     - 64
     - byte ``i`` of the word in bits ``8i + 7`` to ``8i``
   * - ``host_wr_last``
     - 1
     - last word of a burst, the next word starts a new burst
   * - ``host_rd_valid``, ``host_rd_ready``
     - 1, 1
     - read request handshake
   * - ``host_rd_addr``
     - 24
     - first word address
   * - ``host_rd_len``
     - 8
     - number of words minus one, 1 to 256 words
   * - ``host_rd_data_valid``, ``host_rd_data``
     - 1, 64
     - read data in address order, with no backpressure
   * - ``host_rd_data_last``
     - 1
     - last word of a request

Both ready signals stay low during reset and until the initialization is done,
about 200 us after power-up. Words of a write burst go to consecutive addresses.
They are collected into a two-slot buffer of 32 words and written as runs that
end at ``host_wr_last``, at a row end, or at the first 64-byte boundary once a
run holds 25 words. A replay read is one run of the grid fetch, so the words it
reads of an aligned 64-byte block of a host write are either all old or all
new, and a block that two runs of a record share can be seen partly old and
partly new.

One read request is accepted at a time, and the next is accepted once the
previous one has gone out as runs. A read starts only when every accepted write
has reached the SDRAM, and it waits for an open write burst to end. The
requester must take every read word, so it needs room for ``host_rd_len + 1``
words before it asks.

Grid fetch
----------

Walks
~~~~~

Each stream has a playlist walk that reads its playlist table entry at the
current base, then its slot entries, then the symbol records of each slot. For
every symbol the walk reads the record in runs of at most 32 words (256 bytes).
The first run of a record reads 32 words, or up to the row end, because the grid
length is still unknown. Word 2 of the descriptor gives ``grid_bytes``, and
the record then ends ``80 + grid_bytes`` rounded up to 8 bytes after its start.
Words of a first run beyond the record are dropped.

The 20 descriptor words go to queue entry ``grids written mod 4``. Word 3 is
not copied: the fetch writes 1 into it for the last symbol of a slot whose
end-of-frame flag is set and 0 otherwise. The grid's first
``ceil(min(grid_bytes, 1536) / 4)`` words go to the ring from the stream's
write pointer on, and the padding and any bytes beyond 1,536 are not written.
The next record always starts after the stated ``grid_bytes``. When the
descriptor and every grid word have been written, the stream's
``grids_written_gray`` steps by one.

A slot loops back to entry 0 after ``slot_count`` entries. The walk reads the
table entry again only at a swap or a restart.

.. list-table:: Content the fetch handles without stopping
   :header-rows: 1

   * - Content
     - Fetch behaviour
   * - ``flags`` bit 0 clear or ``slot_count`` of 0
     - the walk parks and fetches nothing until a swap
   * - ``symbol_count`` of 0
     - taken as 1, so a walk always moves forward
   * - ``grid_bytes`` above 1,536
     - 1,536 bytes go to the ring, the record length uses the stated value
   * - address bits 31 to 27
     - ignored

Ring room and queue entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch keeps, per stream, the ring's free words, the grids in flight, the
write pointer and a four-entry list of the word count and playout samples of
each grid written. When ``grids_released_gray`` (two flops on ``clk_sys``)
steps, the oldest grid's words return to the free count.

A record is started only when a queue entry is free and the ring has at least
384 free words, the largest grid. The exact rule would need the grid length,
which arrives with the record itself. The difference matters only when the ring
holds more than 640 words of grids, which takes at least two grids, one of them
2,048 points long, so the stream then has a whole 2,048-point symbol (71 us)
queued beyond its next grid.

Deadline order
~~~~~~~~~~~~~~

Runs go out in playout-deadline order. The deadline proxy of a stream is the
number of playout samples (``N + CP`` per grid) of the grids in its ring that
the mapper has not yet released. A stream with fewer samples queued runs out
sooner because every stream plays 30.72 Msps, so the proxy orders the streams
by the time at which their ring would be empty. It ignores the samples already
in the stream buffers, which differ by at most two symbols between streams. The
key is compared in units of 32 samples, ties go to the lower stream, and the
order is taken anew for every run, so a stream whose grid was just released can
overtake a grid in progress.

Staging and drains
~~~~~~~~~~~~~~~~~~

Each run lands in one of four staging slots of 32 words, at most two per
cluster. Two drains empty the slots into the rings of two clusters at once,
four bytes per cycle each, so the channel goes on with other runs while a ring
is written. Drain 0 serves clusters 0 and 2 and drain 1 clusters 1 and 3,
alternating between its two clusters, so the drains never meet on a cluster
port. A drain starts when its slot has its first word and never overtakes the
data, and the slots of one cluster are drained in order. One drain carries
500 MB/s, far above the 160 MB/s that two clusters need at most.

Playlist swap
~~~~~~~~~~~~~

The fetch keeps its own copy of the playing frame (``playing_frame_gray``
through two flops). When ``base_update`` arrives, it latches one swap frame for
all streams, ``F = playing copy + 2``, and reports it on ``swap_frame``. Each
walk takes the new base when it starts the first symbol of frame ``F``: at the
end of an end-of-frame slot it reads its table entry again at the new base and
starts at slot entry 0. A walk counts frames by the end-of-frame slots it
passes, and its count stops at ``playing copy + 2``. A stream whose frames
play for exactly 307,200 samples never gets that far ahead, because its ring
and stream buffer hold far less than a frame. No such walk can have read
anything of frame ``F`` when ``F`` is latched, so every such stream's first
symbol of frame ``F`` comes from the new playlist.

For example, a base written while frame 7 plays gives ``F = 9``. The walks
finish frame 8 from the old playlist and start frame 9 from the new one.

A walk can still stand at the start of frame ``F`` on the old base, waiting at
the frame limit for its slot entry. This happens when it finished frame
``F - 1`` before the base arrived, or while the operation that finished it was
in flight. Such a walk takes the new base at once and reads its table entry
again. A stream with short frames is the normal case. Its walk keeps
fetching as far as its ring room allows with its count held at
``playing copy + 2``, so it stands at ``F`` as soon as the swap is latched and
takes the new base at its next slot entry, up to two frames before the other
streams. Its content drifts against frame sync in any case.

A parked walk takes the new base when the playing copy reaches ``F - 1`` and
starts with frame ``F``. A walk that is late and still short of ``F`` when frame
``F`` plays takes the new base at its next slot end. ``swap_pending`` stays high
until every walk has the new base. A base written while a swap is pending waits,
and only the newest such base is kept. It is taken as a new swap as soon as the
pending one completes. Before the walks have started, and at a flush, a new base
is taken at once and ``swap_frame`` reads 0.

``replay_enable`` low pauses the walks after the run in flight, and they resume
where they stopped.

Resets and flush
~~~~~~~~~~~~~~~~

``dp_flush`` (``clk_sys``, from the reset sequencer) is raised before the
``clk_dp`` side is held in reset. The fetch stops issuing runs, waits until the
data of every run already taken has returned, then clears its walks, counts,
slots and Gray outputs and raises ``dp_flush_done``. It stays clear and holds
``dp_flush_done`` high until ``dp_flush`` falls, and the walks restart from their
playlists' first slots in the next cycle. The sequencer must therefore keep
``dp_flush`` high until the clusters, their ring write ports included, are out of
reset and their ``grids_released_gray`` read zero.

``rst_sys`` resets the whole memory side, the controller included, which then
initializes the SDRAMs again without the power-up wait. The clusters must be
reset with it: ``rst_dp`` and the reset of the rings' write ports must be
asserted whenever ``rst_sys`` is, and released no earlier.

Status
~~~~~~

.. list-table:: Status outputs, ``clk_sys``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``init_done``
     - 1
     - the SDRAMs are initialized
   * - ``worst_wait``
     - 16
     - longest grid wait in cycles since ``stats_clear``, saturates at 65,535
   * - ``row_crossings``
     - 16
     - records read across a row end since ``stats_clear``, saturates at 65,535
   * - ``busy_cycles``
     - 32
     - cycles in which the channel served a run or a refresh
   * - ``window_cycles``
     - 32
     - cycles since ``stats_clear``, both counters stop at the top
   * - ``swap_frame``
     - 8
     - frame ``F`` of the last swap
   * - ``swap_pending``
     - 1
     - a swap has not yet reached every walk

``worst_wait`` times a grid from the moment its ring has room for it to the
step of its ``grids_written_gray``, which is the wait that the grid wait bound
below limits. A stream's wait starts in the first cycle in which it wants a
grid (the ring has room as defined above and the walk is active). The ring often has room for the next grid before the grid in
progress is written, and that grid is then timed from its own room and not
from the step before it. We keep, per stream, the time of the last release
that the grid after the one in progress needed, which is a release before
which the ring lacked room for it. The grid in progress counts with its length
once its descriptor is in and as empty before. When a grid is written and the
stream still wants a grid, the next grid's wait goes on from that release, or
from the written grid's own start if no release was needed.

For example, a 512-point stream has three grids in its ring, so it has room
for one more, which its walk starts at once. A release at cycle 1,000 makes
room for a second one. The first grid is written at 2,400 and the second at
2,900. The second grid is timed from cycle 1,000 and reads 1,900, where
release 1.0 timed it from the cycle after 2,400 and read 499.

The register never reads below the wait. It can read above it only when a
release came before the descriptor of the grid in progress and that grid's
length decided whether the next grid had room, and then by no more than the
time between them. A wait also ends, and the next one starts afresh, whenever
the stream stops wanting a grid. Waits longer than 2^20 cycles (8.4 ms) are
not measured correctly.

``row_crossings`` counts the records whose extent, from the descriptor to the
end of the padding, crosses a 4,096-byte row end. The fetch checks it when
word 2 of the descriptor gives the record length, once for every record it
reads, so a looping record is counted on every pass.

Timing at grade 7
~~~~~~~~~~~~~~~~~

The engine's read step copies the state of the stream it serves (walk
context, phase, frame, counts and wait) into registers, and the two prepare
steps form every sum, compare and next value from those copies. No decision
reads the per-stream state through the stream select in the cycle that uses
it. An operation reads state that the one before it wrote, and the engine
stalls rather than bypass: it runs one operation every six cycles, and a
stream's eligibility flags are held out of the choice until they have seen
its last operation. The deadline order, the slot availability and the swap
compares are registered as at release 1.0.

The staging buffer's block RAMs have a clock-to-out of 5.05 ns at grade 7.
The register after each of them drives only a second register, so that it
can sit next to the block, and the drains' port selects work from the second
one. The ring writes therefore leave one cycle later than at release 1.0,
while the written step, which is pushed from the stage before, does not
move. Out of context at grade 7 the fetch meets 166 MHz on its committed
seed 1 and on seed 2, and the block RAM output limits seeds 3 and 4 to 165.7
and 165.9 MHz (``make fetch-ooc``, ``runs/memory-ooc.md``).

Channel load
------------

A run of ``n`` words costs ``n + 2`` cycles when its row is open, ``n + 5`` when
its bank is closed and ``n + 8`` when another row of its bank is open. A
512-point record of a full grid (464 bytes, 58 words) is a 32-word first run,
usually to a closed row, and a 26-word run to the same row, 68 cycles in all.

.. list-table:: Channel busy fraction, twelve 512-point streams with full grids and 1 Gb/s uploads
   :header-rows: 1

   * - Load
     - Rate
     - Busy
   * - grids, 672,700 records per second at 68 cycles
     - 2.50 Gb/s
     - 36.6 %
   * - slot entries, one per 14 symbols at 9 cycles
     -
     - 0.4 %
   * - refresh, 130,200 per second at about 13 cycles
     -
     - 1.4 %
   * - uploads in 32-word runs at 42 cycles
     - 1 Gb/s
     - 16.4 %
   * - total
     -
     - 54.7 %

Twelve 512-point streams with full grids are the heaviest replay at 2.50 Gb/s
(1,024 points give 2.28 Gb/s and 2,048 points 2.17 Gb/s). At the plan's bound
of 2.95 Gb/s, with half of the runs to closed rows, the total is 61.3 %. Both
stay within the 70 % budget. The full-load self-check measures 51.6 % with
twelve 512-point streams and 49.6 % with 2,048 + 512 + 512 points per cluster,
both with 1 Gb/s uploads (``make memory-selfcheck``), and 58.7 % when every
record crosses a row end (``make fetch-rows``).

Grid wait bound
---------------

A grid wait runs from the moment the stream's ring has room to the written
step. We bound it by the longest stretch in which the fetch has a grid
request waiting. Such a stretch starts with no request waiting, so every run
in it was asked for after its start, and grids are asked for no faster than
the clusters release them. A cluster's engine maps one symbol at a time, so
each cluster may release one grid at the start of the stretch and then at
most one grid per symbol it maps. Per mapped point, no record costs the
channel more than a full 512-point one.

Every run is charged as if it met another open row of its bank (``n + 8``
cycles). Runs of different clusters interleave, because a cluster has only
two staging slots and a record's body runs wait for its descriptor, so the
runs of one record need not follow each other. Each record may also start a
slot and cost a slot entry (9 cycles).

.. list-table:: Channel cost of a record with a full grid, records within one row
   :header-rows: 1

   * - Size
     - Words
     - Runs
     - Cycles with the slot entry
     - Cycles per ``clk_dp`` cycle of mapping
   * - 2,048
     - 202
     - 7
     - 267
     - 0.130
   * - 1,024
     - 106
     - 4
     - 147
     - 0.144
   * - 512
     - 58
     - 2
     - 83
     - 0.162

.. list-table:: Longest stretch with a grid waiting, ``clk_sys`` cycles
   :header-rows: 1

   * - Part
     - Cycles
   * - one 2,048-point record per cluster at the start
     - 1,068
   * - the last record through its drain, 404 words at one per cycle against
       its 258 channel cycles
     - 146
   * - two staged runs of the other cluster on the same drain, drained first
     - 128
   * - drain of the last run, its pipeline and the written step
     - 79
   * - engine steps of the last grid between its first run and its next
     - 18
   * - one refresh owed at the start, and two buffered host runs of 42 cycles
     - 97
   * - grids released during the stretch, 83 cycles per 512 ``clk_dp``
       cycles in each of four clusters
     - 47.8 % of it
   * - uploads at 1 Gb/s in 32-word runs of 42 cycles
     - 16.4 % of it
   * - refresh, 13 cycles every 960
     - 1.4 % of it

The stretch ``W`` satisfies ``W = 1,536 + 0.6556 W``, so every grid is
written at most 4,461 cycles (35.7 us) after its ring has room. The bound
holds for every grid of a stream, including one whose earlier grids were
still waiting when it got room, because they all fall in the same stretch.
It assumes content that keeps the host's rules of the SDRAM content section
of ``doc/interface.rst``.

An earlier form of this bound, 2,090 cycles, counted one row change per
record and only the 512-point grids asked for at the same instant as the
last of four aligned 2,048-point grids. Clusters keep releasing 512-point
grids during so long a wait, and interleaved runs meet other rows. Applied
to the content of ``tb-top-fullload-worst-mix`` (1,272-byte and 288-byte
grids), the earlier method gives 1,807 cycles, and that run measured 1,880.

The two register stages of the top level and the fetch's release step lie
outside the wait. The cluster section gives the tolerance from the
cluster's release step to the count at its port, so we add them before
converting to ``clk_dp`` cycles (92.16 / 125 of a ``clk_sys`` cycle).

.. list-table:: Grid supply against the clusters' tolerance
   :header-rows: 1
   :widths: 64 12 12 12

   * - Part
     - ``clk_sys``
     - ``clk_dp``
     - us
   * - release count through two flip-flops, and the fetch's release step
       behind at most 20 queued operations of 6 cycles
     - 133
     -
     -
   * - wait bound, room to written step
     - 4,461
     -
     -
   * - ``ring_port_pipe``, two register stages
     - 2
     -
     -
   * - release to count at the cluster's port
     - 4,596
     - 3,389
     - 36.8
   * - cluster tolerance, stream changing size from symbol to symbol
     -
     - 4,793
     - 52.0
   * - margin
     -
     - 1,404
     - 29.3 %

Against the tolerance of streams of one numerology the margin is wider:
50.7 % at 2,048 points (6,869 cycles), 59.2 % at 512 points with the
normal prefix (8,297), 70.1 % with the extended one (11,333) and 72.2 % at
1,024 points (12,205). The oscillator and the DAC reference may differ by
a few hundred ppm, which moves the conversion by less than a cycle.

A record that crosses a row end is read in one more run. If the host
breaks the row rule on every record, the costs become 275, 155 and 91
cycles, the stretch ``W = 1,568 + 0.702 W`` gives 5,257 cycles (42.1 us),
and the release reaches the cluster after 3,976 ``clk_dp`` cycles, 17.0 %
inside its tolerance.

Priming has no deadline, and its first fill of every buffer and ring makes
the longest waits of a run. The first fill asks at most 1,176 channel cycles
of a stream (eight 1,024-point records, four for the buffer and four for the
ring) and 14,112 of twelve, which takes 17,158 cycles with uploads and
refresh, or 12,651 ``clk_dp`` cycles. A cluster maps for at least 12,288
cycles to fill its three buffers and plays at least 1,536 more before it
admits again, so the first fill is in the rings before any of it is needed,
and the bound holds from the playout start.

The full-load self-check measures 423 cycles with twelve 512-point streams and
1,695 cycles with 2,048 + 512 + 512 points per cluster, the 2,048-point streams
of all four clusters aligned (``make memory-selfcheck``). Its records keep the
host's row rule, and a record that would cross a row end starts a slot entry
of its own at the next row. At release 1.0 the records lay back to back, so
about one in nine crossed a row end and the runs were judged against a bound
whose assumption they broke. They measured 780 and 1,690 cycles then. In both
runs every ring is full after each written step, so every wait starts at a
release and timing from room changes nothing there. With twelve 512-point
streams whose records all cross a row end, ``make fetch-rows`` measures 464
cycles against the bound of 5,257 and counts 1,008 records across a row end,
while the same run on content within rows counts none. The top-level
full-load runs are recorded in ``runs/top-fullload.md``.

Resources
---------

.. list-table:: Utilization from ``synth_ecp5 -nowidelut`` (``make memory-ooc`` for ``memory_core``, each unit alone otherwise)
   :header-rows: 1

   * - Block
     - LUT4
     - Registers
     - EBR
   * - ``sdram_ctrl``
     - 463
     - 393
     - 0
   * - ``host_access``
     - 347
     - 362
     - 2
   * - ``grid_fetch``
     - 5,183
     - 3,682
     - 2
   * - ``memory_core``
     - 5,829
     - 4,323
     - 4
   * - plan for the controller and the fetch
     - 3,500
     -
     - 6

LUT4 counts include two per carry cell and four per 16 x 4 LUT RAM. The EBRs
are the staging slots (two) and the host write buffer (two). ``sdram_phy`` adds
114 IOLOGIC cells and 192 fabric registers, 64 of them the drive-enable
copies. The memory core is 67 % above
the plan's LUT figure, and most of it is in the fetch: a walk context of 184
bits per stream in LUT RAM, about 65 more bits per stream in registers, the
pipeline of the engine that reads and writes a context in one operation, the
four cluster ports and the registered deadline order.

Verification
------------

``make memory-selfcheck`` runs ``tb/unit/memory_selfcheck`` with both SDRAM
models (``tb/models/sdram_model.sv``), which check command timing, refresh and
initialization and model the read data window. The functional run checks every
descriptor queue word and ring word against the reference walk of
``make_content.py``, with streams 0, 1, 4, 5 and 7 on 512, 1,024 and 2,048
points, a record across a row end, a record on the last word of a row, empty and
capped grids, a swap, a flush and a memory reset in mid-traffic, and host
traffic. Stream 7 plays one short symbol per frame, so its walk waits at the
frame limit when the swap is latched. The functional run goes through
Verilator at three corners of the interface budget (clock-to-out 2.5,
3.5 and 4.5 ns with flight 0.3, 0.5 and 0.7 ns) and in Icarus. Two full-load
runs in Verilator check the grid wait against the bound above and the busy
fraction against 70 %.

Out of context at grade 8, ``memory_core`` reaches 175.6 MHz on ``clk_sys``
with the seed of ``make memory-ooc`` and 166.5 to 178.6 MHz on three other
seeds, against the 166 MHz required (``runs/memory-ooc.md``). Grade 7 was not
run.

The phy's paths between ``clk_sys`` and ``clk_mem_read`` are checked on the
real pins by ``make sdram-phy-check``, as described under the interface
timing. The packing of all 114 I/O registers into IOLOGIC cells is checked by
``make memory-ooc`` with scratch pins in the SDRAM banks.
