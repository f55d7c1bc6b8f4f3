Cluster scheduling and playout
------------------------------

The back of each cluster takes the engine's output into three stream
buffers and plays each stream from its buffer in real time. The symbol
scheduler decides which stream's head symbol the engine starts next, and
the playout stage emits each symbol's prefix and body, rotated, scaled and
windowed. The cluster module wires these to the grid rings, mapper and IFFT
engine. This section gives the rules as they are built. ``L`` stands for
``IFFT_LATENCY`` of ``dursey_pkg``.

Time reference
~~~~~~~~~~~~~~

Playout starts at the launch, the first ``sample_ce`` at which ``run`` is
high after the cluster has raised ``primed``. All three streams start
together. We count sample periods ``k`` from the launch and cycles from the
launch cycle, so sample period ``k`` begins at cycle ``3k``. In sample
period ``k`` playout reads the word of sample ``k`` of every stream, all
three at cycle ``3k``. Once the launch has happened, ``run`` is not looked
at again. A stop is a reset of ``clk_dp``.

Frame timing commits the start 32 samples ahead (``COMMIT_SAMPLES`` of
``dursey_pkg``). ``committed`` rises with the ``sample_ce`` of sample
``-32``, at cycle ``-96``, and ``run`` follows at cycle 0 unless a slip
restarts the datapath first. The scheduler starts its forecast on the first
``sample_ce`` with ``committed`` high, which we call the forecast start.

The phase position of a sample is ``k`` modulo 30,720. The frame timing
launches on the first sample of a frame, where ``subframe_pos`` is zero, so
the position equals ``subframe_pos``. A launch with ``subframe_pos`` not
zero would put every phase off, and each stream that is not resting (see
Parked streams below) then reports a frame-length event at the launch.

Admission
~~~~~~~~~

A word read in sample period ``j`` counts as free from cycle
``3 (j + 1) - L``. At cycle ``t`` a stream's room is 4,096 less the words
of all symbols admitted for it, plus the words counted as free by cycle
``t``. Its head symbol of ``N`` points is admissible when its head is
valid and its room is at least ``N``. ``stream_enable`` plays no part in
admission, so a stream whose enable bit is clear is computed as if it
were set and only its output is zero. Playout is
fixed once the start is committed, so from the forecast start the room at
cycle ``t`` is exactly the number of words free when a symbol started at
``t`` is first written ``L`` cycles later. A later first write only finds
more words free.

Each stream has a forecast walker that steps through its admitted
symbols, prefix and body, sample by sample, as playout will. From the
forecast start it processes sample ``j`` at cycle ``3 (j + 1) - L - 2`` and
adds one to the room for every body sample, so the room register holds the
exact room of the next cycle. The walker thus runs
``LEAD = floor((L + 2) / 3)`` samples (701) ahead of playout. Before the
forecast start it runs ahead over the samples that it would have processed
by then, the first ``LEAD - 32`` (669), as soon as their symbols are
admitted. It holds the words that those body samples free in a separate
credit, because none of them is free until playout runs, and adds the
credit to the room at the forecast start. A choice made in the forecast
start cycle uses a copy of the admission test formed from the room plus
the credit. The credit is therefore counted one cycle later than the rule
above, which only matters for a symbol that could be admitted in that cycle
itself. From the forecast start the scheduler admits and starts symbols as
it does while playing, up to 96 cycles before the launch.

The mapper raises ``ready_next`` one cycle before it can take a start. In
a cycle with ``ready_next`` high, the scheduler picks the stream with the
earliest deadline among those whose head is valid and admissible in the
next cycle, and registers ``start`` and ``start_stream``. The start is
therefore a register output in the cycle in which the mapper takes it,
which is the cycle of the admission. The deadline of a stream is the
number of samples still to be played from its admitted symbols, the
current one included. Ties go to the lowest stream. The admission test of
each size is registered from the next cycle's room and combined with the
present ``head_valid`` and size, so an admission falls on its exact cycle.
The deadline order comes from the deadlines two cycles before the start.
It can lag by one sample only while one stream idles and another plays,
which happens only during an underrun.

A choice reads state that its own admission changes. The room, queue
pointers and deadlines take an admission at the end of its start cycle,
and the admission test and deadline order registered from them a cycle
later. The choice therefore stalls in the start cycle and the cycle after
it, so two starts are at least three cycles apart. The mapper's next
``ready_next`` comes at least 511 cycles later, so the stall costs no
engine time.

Three aligned 2,048-point streams with normal prefixes show the timing.
At the launch every buffer holds two symbols and the first admission
waits until a whole body has been read. The admissions fall at
``6,576 - L``, ``8,624 - L`` and ``10,672 - L`` cycles after the launch,
for streams 0, 1 and 2. With ``L`` of 2,100 these are the 4,476, 6,524 and
8,572 cycles of the engine-load section, and with the present ``L`` of
2,102 they come two cycles earlier. The third symbol is written by cycle
12,720 and is due at 13,152, whatever ``L`` is. The cycles between the
mapper's start and its first point, and the two register stages in front of
the buffer memories, come off the 432-cycle margin.

Priming
~~~~~~~

Before the forecast start the scheduler admits symbols by the same rules,
with no word freed, so each stream fills its buffer until its head no longer
fits. ``primed`` rises, and stays high until reset, when all of the
following hold for every stream that does not rest:

* the stream is full, that is its room is below 512 words, or its head is
  valid and larger than its room,
* its walker has covered its first ``LEAD - 32`` samples,
* its first symbol is set up with its rotation factor,

and every admitted symbol is completely in its buffer. A stream counts as
primed once its walk is parked and nothing of it is left (it rests). A
stream whose walk has not read its table yet is not parked, so priming
waits for it. Sizes divide 4,096, so before the forecast start
the room is always a multiple of 512 and a stream stops exactly when the
next head does not fit. A playlist shorter than the buffer still fills it,
because the playlist loops. A stream with room left whose next grid has not
arrived holds ``primed`` low until the grid arrives, so a listed stream
without grid supply keeps the device from starting.

Parked streams
~~~~~~~~~~~~~~

The grid fetch tells each cluster which walks are parked, that is which
streams have flags bit 0 clear in the playlist table that their walk
last read (``stream_parked``, one bit per stream). The bit is cleared at a
restart and set only 2 to 4 us after the table read, so that every grid
fetched before the park has reached its ring head by then. The bit keeps
its value while a walk re-reads its table at a swap.

A parked stream is still admitted, so the grids fetched for the old
playlist all play. It rests from the cycle when it is parked, has no head,
nothing in its queue or walker and no symbol in playout, until its next
symbol begins. A resting stream counts as primed, plays zeros and reports
no underrun and no frame-length event.

When a resting stream is listed again (it joins with a swap), its walker
takes its first symbol only on the forecast step of a frame start, which
is the step that playout's ``frame_ahead`` marks, ``LEAD`` samples before
the frame boundary. The symbol therefore starts on the frame's first
sample, in step with the others, and it plays with no suffix from a
predecessor. If that symbol is not admitted by then, the stream waits for
the next frame start and reports an underrun at the boundary it missed.

At the forecast start a buffer holds between 2,560 and 4,096 words of
admitted symbols, because its room is then below the head's size and at
most 1,536. The credit adds at most 669 words, so a head is admissible at
once only with 2,048 points behind 2,560 words, 1,024 points behind 3,584
words or 512 points behind a full buffer. The tightest of these is three
2,048-point heads, each behind 2,560 words of 512- and 1,024-point symbols
that play for 2,756 samples (the opening of a half subframe with its long
prefix). All three are admissible at the forecast start and due at cycle
8,268. The first is chosen in the forecast start cycle, the second and
third follow as the mapper takes them, and the third is written by cycle 8,196,
72 cycles before it is due (``launch-backlog`` in ``make tb-cluster`` and
``make tb-top-launch-backlog``). A head that is not admissible at the
forecast start becomes admissible later by the rules of the running
scheduler. Playout itself starts from the primed buffers, and the symbols
admitted since the forecast start are written from cycle ``L - 96`` on.

Underrun
~~~~~~~~

A symbol is due when playout reads its first prefix sample, and it must be
completely written by then, because the prefix is the end of the body.
The device keeps every stream's timing where it can.

.. list-table:: Underrun cases
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What the stream plays
     - Status bit 6
   * - symbol admitted but not completely written when due
     - zeros for its whole prefix and body, while its words are freed on
       schedule. The next symbol starts on time and blends with a zero
       suffix.
     - one pulse at the symbol's first sample
   * - no symbol admitted when the previous one ends
     - zeros, one sample at a time, until a symbol has been admitted and
       reaches playout ``LEAD`` samples later. That symbol is usually late
       and plays as zeros as above, and the stream then carries on shifted
       by the gap.
     - one pulse on every idle sample

A gap shifts the stream against frame sync, and the frame-length check
reports it at the next frame boundary. Only a restart realigns it.

Grid supply tolerance
~~~~~~~~~~~~~~~~~~~~~

A stream underruns only when a grid reaches the cluster too late for its
symbol to be written before it is due. We count the tolerance from the
``clk_dp`` cycle in which ``grids_released_gray`` steps for the release that
gives the stream's ring room for the grid, since that is the earliest the
grid fetch can ask for it, to the ``clk_sys`` edge on which the grid's step
of ``grids_written_gray`` reaches the cluster's port. The memory section
gives the same interval from the fetch's side and the margin between the
two.

Room for grid ``j`` comes with the release of grid ``j - k``. The fetch asks
for a grid once the stream has a free queue entry and 384 free ring words,
so ``k`` is 4, the number of queue entries, unless grids ``j - 3`` to
``j - 1`` hold more than 640 words. Full grids take 384 words at 2,048
points, 192 at 1,024 and 96 at 512. Two full 2,048-point grids therefore
give ``k = 2``, and a 2,048-point grid followed by a 1,024-point and a
512-point one (672 words) gives ``k = 3``.

Symbol ``j - k`` becomes admissible ``L + tau`` cycles before it is due,
where ``tau`` is the playout time of the ``4,096 - N`` words still ahead of
it when its first write finds room. Its admission may come up to ``D``
cycles later because the engine is busy with other streams. The release
follows ``N + 42`` cycles after the admission, and symbol ``j`` must be
admitted ``L + N + 45`` cycles before it is due. With ``P`` the cycle at
which a symbol is due, the tolerance of grid ``j`` is

``T = (P_j - P_(j-k)) + tau - N_j - N_(j-k) - 87 - D - C - H``

where ``C`` is the engine time taken by other streams' symbols once the grid
is there, and ``H`` is the time from the count at the port to an admissible
head.

.. list-table:: Cluster timing in the tolerance, ``clk_dp`` cycles
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - admission to the release of its grid
     - ``N + 42``
   * - admission to the symbol's last word in its buffer
     - ``L + N + 45``
   * - count at the port to an admissible head, loader free (two ``clk_sys``
       registers, two flip-flops, one head pass of 105 to 112, the
       registered choice)
     - 110
   * - the same at worst, with two other streams' head passes ahead and a
       table pass that abandons the stream's own pass once
     - 484
   * - admission delay ``D``, and engine time ``C`` ahead of a late grid
     - at most 4,096 each, two other 2,048-point symbols

Take three aligned 2,048-point streams with full grids, the case of the
engine-load section. The third stream is admitted 4,096 cycles after its
buffer has room, so ``D = 4,096``, and a late grid of that stream waits for
nothing else, so ``C = 0``. With ``k = 2``, two symbol periods of 6,576,
``tau`` of one period and a free loader,
``T = 13,152 + 6,576 - 2,048 - 2,048 - 87 - 4,096 - 110 = 11,339`` cycles,
or 123.0 us.

For the worst phase the table takes ``D`` and ``C`` at 4,096 each, the
longest admission delay of the engine-load section, and ``H`` at 484.
``tau`` is exact for a stream of one numerology. Where sizes change from
symbol to symbol, we count the words ahead of symbol ``j - k`` at three
cycles each, without their prefixes.

.. list-table:: Grid supply tolerance per stream, ``clk_dp`` cycles
   :header-rows: 1
   :widths: 40 6 14 10 14 16

   * - Stream content, full grids
     - ``k``
     - ``P_j - P_(j-k)``
     - ``tau``
     - ``T`` before ``D``, ``C``, ``H``
     - ``T``, worst phase
   * - 2,048 points
     - 2
     - 13,152
     - 6,576
     - 15,545
     - 6,869
   * - 1,024 points
     - 4
     - 13,152
     - 9,864
     - 20,881
     - 12,205
   * - 512 points, normal prefix
     - 4
     - 6,576
     - 11,508
     - 16,973
     - 8,297
   * - 512 points, extended prefix
     - 4
     - 7,680
     - 13,440
     - 20,009
     - 11,333
   * - 2,048, 1,024 and 512 points, then a 2,048-point symbol
     - 3
     - 11,508
     - 6,144
     - 13,469
     - 4,793

The last line is the shortest, so a cluster tolerates 4,793 cycles
(52.0 us) from a release to the count of the grid it makes room for, for
any mix and phase of its three streams. Long prefixes and smaller grids
only add to these figures.

The table holds for one late grid, with the grids before it on time, so
that the stream's buffer is full when the late grid gets its room. When
every grid of a stream is late by the same time, the buffer never fills,
because the stream then gets at most ``k`` grids per that time plus the
mapping of a symbol, and underruns start at lower figures. Timed from each
release to the count at the port, the clusters of the testbench vectors
underrun from 5,947 cycles with 2,048 + 1,024 + 512 points, 5,981 with
2,048 + 512 + 512, 6,012 with three 512-point streams and the normal
prefix, 7,150 with the extended prefix, 6,331 and 7,622 with the two mixes
that change numerology, and 17,559 with three aligned 2,048-point streams
(``make tb-cluster-bound GRID_SEARCH=yes``, to two cycles, and the
verification document for the mixes that change numerology). The 3,389
cycles that the memory section gives for the fetch are 43.0% inside the
lowest of these, more than the 15% that the design keeps.

A grid source that works on one grid of a stream at a time and counts each
grid a fixed ``W`` after the later of its room and the previous count (as
a bench may model the fetch) feeds a stream one grid per ``W + 1`` cycles of
``clk_sys``. Such a source keeps up only while that is shorter than the
stream's mean symbol period, 62,500 ``clk_sys`` cycles divided by the
symbols of a half subframe. That is 8,928 cycles at 2,048 points, 4,464 at
1,024, 2,232 (1,645.7 ``clk_dp`` cycles, 17.9 us) at 512 with the normal
prefix and 2,604 with the extended one. The fetch is bounded from room
instead, for every grid of a burst alike, so this limit does not apply to
it.

Playout
~~~~~~~

Each stream walks its own symbols with a sample counter, a read address
and the current symbol's parameters. A symbol starts at the sample that
the forecast walker stamped on it, which is the sample after the previous
symbol's last one unless the stream idled. Its prefix reads body words
``N - cp_len`` to ``N - 1``, then the body reads words 0 to ``N - 1``. The
words of consecutive symbols of a stream are consecutive modulo 4,096.

While a symbol waits in its stream's next-symbol registers, a shared
shift-and-add unit forms its rotation factor from the phase word, the
sine table and the gain. A symbol reaches those registers ``LEAD`` samples
before it plays, and the factor takes 53 cycles from the request to
``done``. The unit's 34-bit adder is split at bit 20. The lower half does
each step first and passes its carry and its top bit through registers to
the upper half, which does the same step a cycle later. The rounding terms
(``2^19`` for the phase index, ``2^16`` for the gain product) go into the
starting value, so the results are plain bit fields. The sine table is
addressed from a register. Of sine and cosine, one is read at the phase's
own quarter-wave index ``p`` and the other at ``1024 - p``, which is formed
while the first read is under way, so the product of the direct value comes
first. Each stream keeps two factor slots in a small distributed RAM. A
popped entry takes the other slot of its stream and its factor is written
there, so the factor of the playing symbol stays put.

Every count and address that depends on the symbol's size is kept in
registers. The end of the symbol's words and its first prefix address
follow the next-symbol registers by two cycles, and the prefix and body
stop counts are loaded when the symbol begins. The walk then sets a
last-sample flag one step ahead from those counts, so no size decode sits
between the sample counter and the buffer address.

The three buffers are read together at ``sample_ce``, and their words pass
one after the other through one datapath, stream 0 first. Each buffer is
two banks of 2,048 words, and each bank's block RAM output goes straight
into a register, so the words are selected a cycle later and reach the
datapath in the second to fourth cycles after ``sample_ce``. Stream 2 is
therefore served after the next tick, with a copy of its control held for
one more cycle.

.. list-table:: Playout datapath, one stream per cycle
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - stream select of buffer word, factor and sample flags
   * - 2
     - the four products ``x fc``, ``y fs``, ``y fc``, ``x fs``
   * - 3
     - the two sums. Suffix and window reads are issued, and a suffix or
       weight that is not used is cleared by the block RAM's output reset
   * - 4
     - ``r = sat17(R(sum, 12))``. The first 128 body samples are saved as the suffix
   * - 5
     - suffix ``s`` (zero for the first symbol after the launch or after a
       symbol played as zeros) and window weight ``w(n)`` for the first
       ``W`` samples, zero otherwise
   * - 6
     - ``r - s``, and the base, which is ``s`` in the window and ``r`` outside it
   * - 7
     - the two blend products ``w (r - s)``
   * - 8
     - ``o = base + R(w (r - s), 16)``
   * - 9
     - ``sat12(R(o, 5))``, or zero for a stream with its enable bit clear, an idle stream or a symbol
       played as zeros. Streams 0 and 1 are held, and stream 2, which
       leaves stage 8 in the ``sample_ce`` cycle, goes straight into the
       output register

``sample_i`` and ``sample_q`` of all three streams change together on the
clock edge that ends a ``sample_ce`` cycle. The values present during the
``sample_ce`` of sample period ``m`` belong to sample ``m - 5``, so a frame
marker that is delayed by five ``sample_ce`` lines up with them. Before the
first of them, the outputs are zero.

The datapath uses six multiplier blocks. The suffix store is one block RAM
that holds 128 words of 34 bits for each stream. The window table holds
``w(n)`` of length ``W`` at address ``W + n`` in one block RAM. The sine
table keeps a quarter wave of 1,024 unclamped 18-bit values in one block
RAM, and the playout clamps the positive side to 131,071 itself. Each
stream buffer takes eight block RAMs, so the back of a cluster uses 27.

Status events
~~~~~~~~~~~~~

The cluster reports each event of a stream that is not resting as a
one-cycle pulse on the stream's ``status`` bit, whatever its enable bit, and the register block keeps the sticky
copy that the host sees. Bit 7 is always zero.

.. list-table:: Cluster status pulses
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Pulse
   * - 0 to 4
     - the symbol's descriptor fault bits, the cycle after its admission
   * - 5
     - at a frame boundary where the stream is not at the first sample of
       a symbol that follows a frame-closing symbol, and at a launch with
       ``subframe_pos`` not zero. The launch itself counts as following a
       frame-closing symbol
   * - 6
     - as in the underrun table

Self-check
~~~~~~~~~~

``make back-selfcheck`` checks that the ROMs in ``rtl/gen`` are what their
generators write and that they give the model's sine and window tables for
every entry. It then runs the scheduler, buffers and playout with stand-ins
for the mapper and engine and compares every output sample with
``model.playout``. The scenarios are the aligned 2,048-point case with the
admission cycles above, the mixes 2,048 + 512 + 512, 2,048 + 1,024 + 512
and all 512 with extended prefix, a disabled stream, frame marks on and
off the symbol grid, a starved stream, late writes, saturation, a reset
in mid-traffic, a held head during priming and a launch off the subframe
start. Each run also checks the exact underrun, frame-length and fault
events. The same target feeds every check a log that breaks it, and runs
two scenarios in Icarus to show that no control output is unknown after
reset. ``make back-planted`` plants bugs in a copy of the RTL one at a
time and requires each to be caught. ``make back-ooc`` gives the
out-of-context timing of one whole cluster, recorded in
``runs/cluster-ooc.md``. ``make playout-ooc`` places and routes the stream
buffers and the playout stage alone at grade 7 with ``clk_dp`` at 123 MHz
(``PLAYOUT_SEED`` picks the seed), recorded in ``runs/playout-ooc.md``.
