Microarchitecture
=================

This document gives the units inside the FPGA and the signals between
them. The formats on these signals are those of ``doc/specification.rst``.
Module and port names below are the ones used in ``rtl/``.

Source tree
-----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/pkg``
     - ``dursey_pkg.sv``, shared constants and types
   * - ``rtl/cluster``
     - grid rings, descriptor queues, mapper, IFFT engine, scheduler, stream buffers, playout stage, ``cluster.sv``
   * - ``rtl/memory``
     - SDRAM controller and grid fetch
   * - ``rtl/output``
     - LVDS framer and gearbox
   * - ``rtl/top``
     - top level, PLLs, reset sequencer, frame timing, registers
   * - ``rtl/gen``
     - generated ROM contents, each with its generator in ``scripts/``
   * - ``tb/``
     - testbenches and bus-functional models
   * - ``model/``
     - the bit-exact Python model and the reference host code

Every RTL file is SystemVerilog that Verilator, Icarus Verilog (``-g2012``)
and Yosys ``read_slang`` all accept. Memories are inferred from plain
arrays with registered reads so that Yosys maps them to DP16KD blocks.
Where a block RAM's read data must come from the block's own output
register, the memory is a ``block_ram_registered``
(``rtl/memory/block_ram_registered.sv``), which instantiates ``DP16KD``
with ``REGMODE`` set to ``OUTREG`` under synthesis and is a behavioural
memory with the same cycles in simulation. Yosys never uses that register,
and without it the clock-to-out is about 5 ns of the 8 ns ``clk_sys``
period at grade 7. ``make block-ram-check`` runs the two against each
other. Vendor primitives appear only there, in ``rtl/top``, ``rtl/output``
and the I/O cells of ``rtl/memory/sdram_phy.sv`` and
``rtl/host/host_rgmii.sv``.


Cluster
-------

``cluster`` runs entirely on ``clk_dp`` except for the write ports of its
grid rings and descriptor queues, which are on ``clk_sys``. Inside it the
symbol path is::

  grid_rings -> mapper -> ifft_engine -> stream_buffers -> playout_stage
                  ^                                            |
                  +------------- symbol_scheduler <------------+

Grid rings and descriptor queues (``grid_rings.sv``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a 4,096-byte grid ring (1,024 words of 32 bits, two EBRs)
and a descriptor queue of four entries of 32 words (words 0 to 19 used).
The three descriptor queues of a cluster share one EBR, entry ``e`` of
local stream ``t`` at word address ``128 t + 32 e``.

The grid fetch writes a symbol's descriptor into queue entry
``written mod 4`` and its grid bytes into the ring at the stream's write
pointer, 4 bytes per word, byte 0 of the grid in bits 7:0 of the first
word. Each grid starts on a word boundary, and a grid of ``B`` bytes takes
``ceil(B / 4)`` words. The write pointer wraps at 1,024 words.

Ownership crosses as two Gray-coded 3-bit counters per stream, each of
which steps by exactly one per grid. ``grids_written`` (``clk_sys`` to
``clk_dp``) steps after the descriptor and every grid word are written.
``grids_released`` (``clk_dp`` to ``clk_sys``) steps when the mapper has
read the last byte of a grid. Lengths never cross, because both sides know
each grid's length from its descriptor. The fetch keeps the word count of
each grid in flight and returns it to its free count when the release
count steps. A pointer that jumps by a whole grid could be misread in one
synchronizer sample, because several of its Gray bits change at once, and
the count form avoids that.

Ring write port, per cluster, on ``clk_sys``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ring_wr_en``
     - 1
     - write strobe
   * - ``ring_wr_stream``
     - 2
     - local stream 0 to 2
   * - ``ring_wr_addr``
     - 10
     - word address in the ring
   * - ``ring_wr_data``
     - 32
     - four grid bytes
   * - ``desc_wr_en``
     - 1
     - descriptor write strobe
   * - ``desc_wr_stream``
     - 2
     - local stream
   * - ``desc_wr_addr``
     - 7
     - entry (bits 6:5) and word (bits 4:0)
   * - ``desc_wr_data``
     - 32
     - descriptor word
   * - ``grids_written_gray``
     - 3 x 3
     - per stream, Gray count, ``clk_sys``
   * - ``grids_released_gray``
     - 3 x 3
     - per stream, Gray count, ``clk_dp``


The grid fetch sits in the middle of the top rows and its four ports reach
one cluster in each quadrant, so the top level puts two register stages
(``ring_port_pipe.sv``) on every signal of the port from the fetch to the
cluster. ``grids_written_gray`` goes through the same two stages, so a
cluster never counts a grid before its last word has reached the ring.
``grids_released_gray`` is not delayed on its way back, because the fetch
synchronizes it anyway and a late release only holds back a run. The fetch
writes the same words to the two clusters of a pair, and the stages are
kept apart per cluster, so synthesis cannot merge them into one register
that sits next to neither.
Each stream's head descriptor is held in registers and presented to the
scheduler and mapper as a ``symbol_desc_t`` (``rtl/pkg/dursey_pkg.sv``),
with ``head_valid`` set while a grid is present whose mapping has not
started.

Mapper (``mapper.sv``)
~~~~~~~~~~~~~~~~~~~~~~

On ``start`` with a local stream number the mapper copies that stream's
head descriptor, walks the bins in bit-reversed order (input point ``p`` is
bin ``bitrev(p)``), finds the subcarrier and segment of each bin, reads the
index byte from the ring and delivers one point per cycle. It raises
``ready_next`` one cycle before it can accept the next ``start`` so that the next
symbol's first point follows the current symbol's last point with no gap.
It pulses the stream's release count after the last byte of a grid is
read, and checks the grid against the descriptor faults of the
specification.

Point stream into the engine (mapper to ``ifft_engine``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``in_valid``
     - 1
     - a point this cycle
   * - ``in_first``
     - 1
     - first point of a symbol
   * - ``in_re``, ``in_im``
     - 18 each
     - point, two's complement
   * - ``in_size``
     - 2
     - size code of the symbol
   * - ``in_scale``
     - 11
     - ``stage_scale`` of the symbol, valid with ``in_first``
   * - ``in_stream``
     - 2
     - local stream, valid with ``in_first``

A symbol's N points are presented in N consecutive cycles. Idle cycles may
fall between symbols.

IFFT engine (``ifft_engine.sv``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine runs every cycle and never stalls. Its output has the same
signals with the prefix ``out_`` (no ``out_scale``). A symbol's N output
samples leave in natural order in N consecutive cycles, the first of them
exactly ``IFFT_LATENCY`` cycles after the symbol's first input point, for
every size and every order of sizes. ``IFFT_LATENCY`` is a constant in
``dursey_pkg``.

Symbol scheduler (``symbol_scheduler.sv``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler decides the next stream for the engine when the mapper
raises ``ready_next``. It forecasts each stream buffer's free words at
``now + IFFT_LATENCY`` from the playout schedule and applies the admission
and earliest-deadline rules of the specification. On admission it pushes
the symbol's playout parameters (size, CP length, window, gain, phase
control, frame end) into the stream's playout queue.

Stream buffers and playout stage (``stream_buffers.sv``, ``playout.sv``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream buffer is 4,096 words of 36 bits (eight EBRs), I in bits 35:18
and Q in bits 17:0. The playout stage reads the three buffers in a fixed
three-cycle rotation, applies the phase, gain and window, and presents the
three 12-bit outputs together, updated on the sample enable.

Cluster outputs, ``clk_dp``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sample_i``, ``sample_q``
     - 3 x 12
     - per local stream, valid on ``sample_ce``
   * - ``primed``
     - 1
     - every enabled stream has its buffer filled for playout start
   * - ``underrun``
     - 3
     - per stream, sticky until cleared
   * - ``status``
     - 3 x 8
     - per stream, sticky descriptor and frame faults

Cluster control inputs, ``clk_dp``: ``sample_ce`` (one cycle in three),
``committed`` (the start is committed, rising 96 cycles ahead of ``run``,
and the scheduler's forecast starts on its first ``sample_ce``), ``run``
(playout runs from the first ``sample_ce`` at which it rises),
``subframe_pos`` (sample index in the subframe, 0 to 30,719),
``phase_increment`` (3 x 32, per stream), ``stream_enable`` (3, output mask
only) and ``stream_parked`` (3, the grid fetch's parked walks through two
flops).

Conventions
-----------

Every module has one clock and one reset per domain (``clk_dp`` with
``rst_dp``, ``clk_sys`` with ``rst_sys``, and so on). Resets are active
high, asserted asynchronously and released synchronously by the reset
sequencer, so control state uses ``always_ff @(posedge clk or posedge rst)``.
Datapath registers and memories carry no reset. Both ends of a crossing are
reset together.

Word 3 of a descriptor queue entry is not copied from SDRAM. The grid fetch
writes it, with bit 0 set on the last symbol of a frame (the last symbol of
a slot whose end-of-frame flag is set).

Per-stream status bits
~~~~~~~~~~~~~~~~~~~~~~

Each stream reports eight sticky status bits: 0 ``bad_size``, 1
``bad_grid``, 2 ``bad_segment``, 3 ``overlap``, 4 ``bad_window``, 5
``frame_length``, 6 ``underrun`` and 7 reserved. Bits 0 to 4 are the
descriptor faults of the specification and travel with the symbol in
``playout_params_t.faults``, so they are raised when the symbol is
admitted.

Grade 7
-------

Release 2.0 moves the design to speed grade 7 with every rate, clock
frequency, pin, bank and I/O standard of release 1.0. Grade-7 cells are
about 14% slower, so release 1.0's grade-8 figures scale below target on
``clk_dp``, ``clk_sys`` and ``clk_eth_rx``. Every unit is timed alone at
grade 7 and left a third faster than its clock, which is 123 MHz on
``clk_dp`` and 166 MHz on ``clk_sys`` and ``clk_eth_rx``, on the committed
seed and at least one other. A unit may grow by a tenth at most in LUT4,
flip-flops, EBR and multipliers against its release-1.0 figure, both taken
from the same out-of-context synthesis (``make unit-growth-check``).

The ports between units keep their release-1.0 meaning and timing unless
this section says otherwise. In particular the point stream into the
engine still carries a symbol's N points in N consecutive cycles with no
gap after the previous symbol, and the cluster's sample outputs change in
exactly the cycle they changed at release 1.0, counted from ``sample_ce``
and ``run``.

Registered decisions
~~~~~~~~~~~~~~~~~~~~

Most of the restructuring follows one rule. A decision that used to be
formed from a counter and a size decode in the cycle that uses it is now
formed a cycle or more ahead from registered inputs, and only the
registered result is applied. Where such a decision reads state that it
also writes, the update still in flight is either bypassed into the
decision or the decision stalls a cycle. The cases below name which.

.. list-table::
   :header-rows: 1

   * - Loop
     - Release 1.0
     - Release 2.0
   * - Scheduler to front
     - ``start`` formed from ``ready_next``, ``fits`` and the deadline order in the cycle the mapper takes it, then ``take`` and the ring loader's overlap check in the same cycle
     - the mapper announces ``ready_next`` a cycle ahead, the scheduler registers ``start`` and ``start_stream``, and ``take`` and the overlap check work from that register. A stream just admitted is held out of the next choice until its room and queue registers have the admission (stall).
   * - IFFT stages
     - pass-through select, twiddle step and mask decoded from the size tag beside the position counter
     - each stage latches the size tag of the symbol entering it one cycle ahead of its first point and holds every size-dependent constant in registers
   * - Front bin order
     - bit reversal and size mask applied to the point counter in one cycle
     - the size mask and the reversed count's width are registered at ``take``
   * - Playout counts
     - prefix and body lengths decoded from the entry at each step
     - prefix length, body length and window length registered from the entry before the symbol's first sample
   * - Phase accumulators
     - 33-bit accumulate and sine-table address in one cycle
     - two halves with a registered carry, the lower half a cycle ahead, and the sine address taken from registers
   * - SDRAM command
     - next command chosen from bank state in the issuing cycle
     - chosen a cycle ahead from registered bank state, with the command issued in the current cycle bypassed into the bank state that the choice reads
   * - Grid fetch
     - per-stream state read through a multiplexer into the compare
     - per-stream state copied into registers for the stream under service before the compare
   * - Host receive
     - checksum and parse in the receive cycle
     - pipelined, and a frame's sequence number is compared with the committed value after the bypass of a commit in the same cycle
   * - Factor increment
     - the stream's increment taken with the stream pick
     - the increment in force and the committed one are both taken with the stream pick, and the choice between them by ``increment_switch`` and the symbol's stamp is registered with them and applied in the next cycle, before the first phase step. A disabled phase clears the sample count instead of the increment, so the steps add nothing
   * - Walk take
     - ``walk_waiting`` and ``entry_valid`` compared from the write, walk and read pointers
     - both are registers set and cleared with the pointers, so the walker's take, also through the playout's ``start_held`` and ``entry_pop``, starts from registers. The walk pointer has no wrap bit, since neither distance can reach 17, and a simulation check compares both flags with counts of their own in every cycle
   * - Drain arrival
     - the drain's next word, ``(drain_half + 1) / 2``, summed in the compare with the words arrived
     - the next word kept in a register beside ``drain_half``, with a simulation check
   * - Rotation products
     - one buffer word register feeding two multipliers
     - each of the four multipliers has its own copy of its buffer word, so every copy can be placed beside its multiplier
   * - Swap frame
     - the walk's frame compared with the swap frame in the cycle of the phase decision
     - the compare, with the end-of-frame slot term, registered a step earlier from the same context registers

Scheduler and front
~~~~~~~~~~~~~~~~~~~

The mapper raises ``ready_next`` one cycle before it can take a start and
takes one only in a later cycle. In a cycle with ``ready_next`` high the
scheduler chooses from registered per-size admission bits, the present
``head_valid`` and size, and the registered deadline order. It registers
``start``, ``start_stream`` and the one-hot admission, so ``take`` is the
start register gated by the mapper's ``accepting`` register and the
stream's ``head_valid``. The forecast walker processes sample ``j`` at
cycle ``3 (j + 1) - L - 2``, one cycle earlier than at release 1.0, so the
room register holds the room of the next cycle and an admission falls on
exactly the cycle that the rule gives. The forecast starts on the commit, 96
cycles before the launch, and a choice made in that cycle uses a copy of
the admission bits formed from the room plus the credit of the walk ahead.
Each stream's admission bits are kept as a two-bit level, the largest size
that fits. A
stream just admitted is held out by a stall: every choice is blocked in the
start cycle and the cycle after it, until the room, queue pointers and
deadlines, and the bits registered from them, hold the admission. The
mapper's count step and the count bits that the size leaves out are
registered from the table pass of the start, and the ring loader clears its
overlap check, byte total and bad-segment flag a cycle after a pass begins,
to keep them off the pass-start fanout.

IFFT engine
~~~~~~~~~~~

Each stage turns the size of the symbol entering it into two registered
position bits (whether the symbol uses position bit 9 and bit 10) when its
mark arrives, and stages 1 to 9 register their outgoing mark a cycle early.
The twiddle exponent is a running sum with a registered step per block, the
table output is registered before the quadrant swap, and every multiplier
has its own twiddle register and a second product register. The latency
stays 2,102 cycles.

Playout stage
~~~~~~~~~~~~~

The factor engine's 34-bit shift-and-add is split at bit 20. The lower half
does each step first and hands its carry and top bit through registers to
the upper half, which follows one cycle later, and the sine table is
addressed from a register, so a factor still takes 53 cycles. The
three-stage form over the stream rotation does not apply, because the phase
is a per-symbol job and not a per-sample accumulator. The prefix address
and the end of the symbol's words are registered from the next-symbol
registers, the stop counts are loaded when the symbol begins, and a
last-sample flag is set one step ahead. Each stream buffer is two
2,048-word banks whose block RAM outputs go straight into registers. The
extra cycle is taken back by serving the streams one cycle later and
passing stream 2, which leaves the last stage in the ``sample_ce`` cycle,
straight into the output register. The cluster's outputs change in the same
cycles as at release 1.0.

Memory side
~~~~~~~~~~~

The SDRAM controller decides each command a cycle before it applies it and
registers the decision as one of ``do_precharge``, ``do_activate``,
``do_access``, ``do_refresh_precharge`` and ``do_refresh``. The decision
reads only registered state: the run's row hit, taken when the run is
chosen, the open-bank flags and a flag per bank for each timer that reaches
zero in the next cycle. The command applied in the deciding cycle is
bypassed into it, so a PRECHARGE, ACTIVE, PRECHARGE ALL, REFRESH or WRITE
applied in cycle t blocks any PRECHARGE, ACTIVE or REFRESH decided in t,
which also gives tRRD of two cycles. Commands leave in the same cycles as at
release 1.0. The host access keeps its write-fill compares as flags and
forms a host read run's length in two registered steps, so a read run is
offered one cycle later. The host write buffer and the fetch's staging buffer are
``block_ram_registered`` memories. The write buffer is read a cycle ahead,
from the next word after a read and from word 0 of the head slot
otherwise, so ``wbuf_data`` keeps its timing toward the phy.

Host port
~~~~~~~~~

The host port prepares its receive length rules while the header passes,
decodes the command rules during the header read and registers the register
answer before using it. The distance of a frame's sequence number to ``E``
is registered every cycle and takes ``E + 1`` in the cycle of a commit. The
parse stall of release 1.0 is kept, so the pipeline depth and interlock are
unchanged and the pipeline model keeps its depth. The receive FIFO (a ``block_ram_registered_two_clock``
memory, written on ``clk_eth_rx`` and read on ``clk_sys``) and the reply
store read through the block RAM's output register. The FIFO keeps its
two-cycle read, and the store's word comes a cycle later, which the sender
absorbs because it takes a word only every eight cycles.

Broadcasts
~~~~~~~~~~

Each cluster takes its own registered copy of the stream settings
(``stream_enable`` and ``phase_increment``), as it does of the frame timing
signals since release 1.0. The LVDS sides have no settings port. A commit
can be taken at the very next frame boundary (see the stream settings in
``doc/interface.rst``), so the copy must not delay it. ``stream_settings``
therefore takes the commit on the early frame grid (``run_early`` and
``frame_boundary_early``) and the copy restores the cycle, so every cluster
sees the new values from the second cycle of the frame, as at release 1.0.
This leaves room for exactly one copy stage. ``taken``, ``taken_frame`` and
``settings_valid`` are delayed by one cycle inside ``stream_settings`` and
keep their release-1.0 timing too.

Each cluster's reset is a register of its own too, set by ``rst_dp`` and
cleared a cycle after ``settings_valid`` rises, so the net that reaches the
whole cluster starts in the cluster's quadrant. Release 1.0 fed all four
clusters from one combinational ``rst_dp || !settings_valid``, which
router2's heat map found the most congested net of the grade-7 design.

Pin latency
~~~~~~~~~~~

The frame marker stays 1,742 bits after the launching reference edge on
both sides. A cycle added between frame timing and the output FIFO is taken
back by starting that part of the chain a cycle earlier, since the frame
grid already runs one cycle early and is registered again beside each load.
The output FIFO's read start and its margin stay as at release 1.0, and
the FIFO margin is checked after every reset, relock and numerology change
(``tb-top-latency``).

System PLL
~~~~~~~~~~

The system PLL's VCO moves from 625 to 500 MHz, so ``clk_sys``,
``clk_sys_90`` and ``clk_mem_read`` divide by 4 and ``clk_ctl`` by 8. Every
125 MHz output then has a 50% duty cycle, and a 90 degree step is exactly
one VCO period (2 ns). The RGMII transmit budget no longer rests on an
assumed duty cycle. ``clk_mem_read``'s phase is chosen again on the 2 ns
coarse and 0.25 ns fine grid from grade-7 I/O figures, and the
``clk_mem_read`` to ``clk_sys`` transfer is budgeted at both grades from
its routed minimum and maximum delay. The bench's PLL model gives each
output the duty cycle of its divider.

Output domain
~~~~~~~~~~~~~

``clk_out`` keeps exactly the logic of release 1.0 (FIFO read, gearbox and
one register before each ``ODDRX2F``), because it runs near the grade-7
limit of the gearing. The parity check after the edge-clock start-up, with
its repeated start-up, holds the pin latency when the slower grade-7
delays move the first ``eclk`` edge that sees a ``STOP`` or ``CLKDIVF``
release. It is tested at grade-7 figures with both parities forced.

Floorplan
~~~~~~~~~

At grade 8 the middle of the die (x 64 to 79, y 32 to 47) was congested by
each cluster's two ring-port register stages, frame timing, the stream
settings and the status crossings. At grade 7 each cluster's ring-port
stages and its copies of the timing and settings signals are placed in that
cluster's quadrant, so only the memory side's outputs cross the middle.
