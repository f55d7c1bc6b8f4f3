Verification
============

Unit testbenches
----------------

Three units are checked on their own against the bit-exact model: the
IFFT engine, the LVDS framer of each side and a whole cluster. Every
testbench is written from the specification and the port lists, and
takes its expected values from ``python3 -m model.vectors``. Each one runs
from a single make target, which writes the vectors into
``$(BUILD)/tb/<target>/``, builds the testbench with Verilator, runs it
and compares every sample.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Target
     - Unit
     - Vectors
     - What is compared
   * - ``tb-ifft``
     - ``ifft_engine``
     - ``ifft``
     - every output sample, ``out_first``, ``out_size``, ``out_stream`` and the latency of every symbol
   * - ``tb-framer``
     - ``lvds_side``, both sides, with the ECP5 primitive models
     - ``top``, scenario ``cluster-mix``
     - every bit of every pair as the DAC board receives it, the frame and clock patterns, muting and the underrun flag
   * - ``tb-cluster``
     - ``cluster``
     - ``top``, scenarios ``cluster-mix`` and ``numerology-change``
     - every 12-bit output of the three streams from playout start, and the status bits
   * - ``tb-cluster-bound``
     - ``cluster`` with a timed grid source
     - ``top``, scenarios ``cluster-mix``, ``numerology-change`` and ``all-512``
     - the same, with the grids at the memory side's wait bound, beyond the onset of underruns and with one grid held back, and which streams underrun

A testbench ends with the line ``<target>: N passed, M failed``. The make
target fails when M is not zero, when N is zero, and when the testbench
crashes, times out (170 s, ``UNIT_TIMEOUT``) or ends without that line.
A vector line that does not parse, a missing file and vector files of
unequal length stop the run as a failure.

IFFT engine
~~~~~~~~~~~

The testbench plays the ``ifft`` vectors twice, and then the first eleven
symbols again around two resets. The first pass sends all
26 symbols back to back, so every ordered pair of sizes meets with no
gap, and the testbench counts that each of the nine pairs did. The
second pass puts idle cycles before about a third of the symbols, cycling
through gaps of one cycle, a few cycles, about ``IFFT_LATENCY`` and up to
three times ``IFFT_LATENCY``, so the engine is also restarted from a
partly filled and from a drained pipeline. During idle cycles every input
except ``in_valid`` carries random values, and ``in_scale`` and
``in_stream`` are random on every point except the first of a symbol,
because they are only valid with ``in_first``. Each symbol gets a random
local stream.

The third pass resets the engine twice, once for three cycles in the middle
of a symbol's input and once for a single cycle while only outputs are
due. Every input, ``in_valid`` and ``in_first`` included, carries random
values during the reset, and the next symbol starts in the first cycle
after the release, as the first symbol of the run does after the initial
reset. ``out_valid`` must be low during a reset and must stay low until
the first symbol that entered after it comes out, and every symbol must
either come out whole or have been cut by a reset.

Every output cycle is checked against the symbol that is due in it. The
first sample of a symbol must come exactly ``dursey_pkg::IFFT_LATENCY``
cycles after its first input point. ``out_valid`` must be high on exactly
the N cycles of the symbol and ``out_first`` on its first sample only.
``out_size`` and ``out_stream`` are compared on every sample, because the
engine holds them from one ``out_first`` to the next. An ``out_valid``
with no sample due is an error.

LVDS framer
~~~~~~~~~~~

Both sides are built, ``lvds_side`` with ``SIDE`` 0 and 1, on clocks from
the ``EHXPLLL`` model set up as in the PLL table of ``doc/interface.rst``
and fed by a 30.72 MHz reference. The sample words are the model's
stream outputs, streams 0 to 5 on the left and 6 to 11 on the right, one
per sample enable. ``fs_event`` comes with the enable ahead of each
frame's first word, ``frame_first`` marks that word and ``mute`` is set
per word.

``tb/models/lvds_receiver.sv`` stands for the DAC board. It reads every
pin a quarter of a clock period after each edge of the forwarded clock,
takes the first rising edge of the frame pair as the start of a sample
period and from there cuts every pair into 18-bit groups, first bit
first. A later rise of the frame pair off a group boundary counts as a
framing error.

The testbench maps the first received period that carries the frame-start
pattern to the first word it played, and from there every received period
to one driven word, so the latency from ``fs_event`` to the pins is
checked to stay constant. For each period it checks:

* the clock pair carries ``101010101010101010``,
* a played word shows the frame pattern, or the frame-start pattern on a
  frame's first word,
* every data pair carries the model's bits for that word, which the
  testbench first checks against the specification's layout of the
  144-bit word,
* a muted word shows zeros on every data pair and the frame pair,
* no pin shows a one before the first played frame.

The frames are 1,536 (muted), 2,048, 1,540, 4,000 (muted from word
1,000), 1,024 (muted), 3,072, 307,200, 6,144 and 1,000 (muted) samples
long. Only one has the device's full length, so the run sees six frame
starts in about half a minute. ``underrun`` must stay low on every
``clk_dp`` cycle from the first ``ready`` to the end of the played words,
and ``ready`` must never fall.

Cluster
~~~~~~~

The cluster runs on a 125 MHz ``clk_sys`` and a 92.16 MHz ``clk_dp`` with
no phase relation. ``tb/unit/cluster/ring_feed.py`` walks the model's
SDRAM image as the grid fetch does and writes, for each local stream, the
descriptor words (word 3 holding the end-of-frame bit) and grid words in
playlist order, with enough symbols to run 16,384 samples past the
compared ones.

``tb/models/ring_writer.sv`` plays the grid fetch. It keeps a word count
per grid in flight, starts a stream's next grid only when its descriptor
queue and ring have room, writes the descriptor into queue entry
``written mod 4`` and the grid from the stream's write pointer, and steps
``grids_written_gray`` one grid at a time after the last word. It reads
``grids_released_gray`` through two flops and returns the words of the
oldest grid when it steps. Streams are served round robin in runs of the
descriptor or at most 64 words, and each grid waits a random 0 to 800
``clk_sys`` cycles (6.4 us) after it becomes possible, which stands for
the fetch latency.

The testbench makes the frame timing as the frame-timing unit does: a
sample enable one ``clk_dp`` cycle in three, ``subframe_pos``, and
``frame_boundary`` with the enable of a frame's first sample. The first
frame boundary comes 16,384 samples after reset (``+first_boundary``).
``committed`` rises 32 samples before the first boundary at which
``primed`` is high then, and ``run`` rises with that boundary, as frame
timing raises them. Playout launches on that enable, and the cluster section of the
specification puts sample ``m - 5`` on the outputs during the enable of
sample period ``m``. Sample k of the model must therefore be on
``sample_i`` and ``sample_q`` at the (k + 5)-th enable after the launch,
for all three streams and all 20,480 compared samples. The status bits are
one-cycle pulses, so they are gathered on every ``clk_dp`` cycle from reset
to the last compared sample. No stream may pulse ``underrun``, and the
gathered bits must equal the model's status.

.. list-table:: Cluster cases
   :header-rows: 1
   :widths: 24 30 46

   * - Case
     - Vectors
     - Streams
   * - ``mix-2048-512-512``
     - ``cluster-mix``, cluster 0
     - 2,048 + 512 + 512
   * - ``mix-2048-1024-512``
     - ``cluster-mix``, cluster 1
     - 2,048 + 1,024 + 512
   * - ``all-512-extended``
     - ``cluster-mix``, cluster 2
     - three 512-point streams with extended CP
   * - ``all-2048-aligned``
     - ``cluster-mix``, cluster 3
     - three aligned 2,048-point streams, the scheduler's worst case
   * - ``numerology-change-a``
     - ``numerology-change``, cluster 0
     - 2,048 to 512, 512 to 2,048 and 1,024 to 512 extended at sample 15,360
   * - ``numerology-change-b``
     - ``numerology-change``, cluster 1
     - 512 extended to 1,024, 2,048 to 1,024 and 1,024 to 2,048
   * - ``launch-backlog``
     - ``launch-backlog``, cluster 0
     - three streams that each open every half subframe with 2,560 words of 512- and 1,024-point symbols ahead of a 2,048-point head, so all three heads are admissible at the forecast start, the tightest start (least upper margin 75 cycles)
   * - ``starved-fetch``
     - ``cluster-mix``, cluster 0
     - every grid held back 40,000 ``clk_sys`` cycles (320 us), so the streams starve. Every stream whose output strays from the model must pulse ``underrun``

The margin between a symbol's last written sample and its playout start
cannot be seen at the cluster ports, because no port shows the stream
buffer writes. The testbench bounds it instead. A grid is released
somewhere within its symbol's N input cycles, so the last write lies
between the release plus ``IFFT_LATENCY`` minus N and the release plus
``IFFT_LATENCY`` (plus the mapper's own few cycles of pipeline). It
prints both bounds for the tightest symbol of each case.

Cluster grid supply
~~~~~~~~~~~~~~~~~~~

``make tb-cluster-bound`` runs the cluster testbench with its grids at the
memory side's grid wait bound, beyond the onset of underruns, and with one
grid held back by the cluster section's tolerance. The ring writer is
replaced by ``tb/unit/cluster/grid_supply.sv``, which times every count. It
follows the fetch's rule for room (a free queue entry and 384 free ring
words) and starts a record for every room that a stream has, so a stream
can have four grids in flight. A release gives its room back 131
``clk_sys`` cycles after the two synchronizer flops, which with the flops
makes the fetch's release step of 133 cycles. The words of a grid are
written straight after its start and the count passes two register stages,
as in ``ring_port_pipe``, so the count always arrives last.

.. list-table:: Timing of the counts
   :header-rows: 1
   :widths: 36 64

   * - Plusargs
     - Count
   * - ``+grid_wait=W``
     - every grid ``W`` ``clk_sys`` cycles after its room. Grids that get room in the same cycle are counted one per cycle, the last of them at ``W``
   * - ``+grid_arrival_dp=T``, ``+grid_percent=P``
     - every grid at the cluster's port ``T`` times ``P``/100 ``clk_dp`` cycles after the release that gave it room, which is the interval of the cluster section's tolerance
   * - ``+held_stream=S``, ``+held_grid=G``, ``+held_arrival_dp=T``, ``+held_percent=P``
     - grid ``G`` of stream ``S`` at the port ``T`` times ``P``/100 after its release. The grids behind it wait for its count, and every other grid is timed as above
   * - ``+queue_entries=K``
     - at most ``K`` grids in flight per stream, 4 by default
   * - ``+release_delay=N``, ``+pipe_stages=N``
     - room ``N`` cycles after the flops (0 by default, 131 in the target), and ``N`` register stages to the port (2)

The source checks itself. A case fails when a count comes later than set
because its words were not yet written, when a grid reaches the port more
than ``W`` + 2 cycles after its room, when the longest interval from a
release to a count is not within one ``clk_sys`` cycle above ``T``, and when
the held grid is not within one cycle above its figure. Each case prints
the spread of both intervals as the port saw them.

Every case compares the three streams with the model over 230,400 samples,
three quarters of a frame, except that a held case stops 16,384 samples
after the start of the held symbol. A case that expects an underrun names
the streams that must pulse ``underrun`` (``+underrun_streams``), and these
must match the model up to the sample of their first underrun while the
other streams match throughout. Every other case must match every sample
with no underrun.

.. list-table:: Cases of ``make tb-cluster-bound``
   :header-rows: 1
   :widths: 36 34 30

   * - Cases
     - Vectors
     - Counts
   * - ``bound-2048-512-512``, ``-2048-1024-512``, ``-all-512-extended``, ``-all-2048-aligned``
     - ``cluster-mix``, clusters 0 to 3
     - ``W`` = 4,461
   * - ``bound-numerology-change-a``, ``-b``
     - ``numerology-change``, clusters 0 and 1
     - ``W`` = 4,461
   * - ``bound-all-512``
     - ``all-512``, cluster 0
     - ``W`` = 4,461
   * - ``every-late-`` and the seven mixes above
     - as above
     - 103% of the mix's onset below
   * - ``held-2048-inside``, ``-beyond``
     - ``cluster-mix``, cluster 3, stream 2, grid 12, two grids in flight
     - 97% and 103% of 11,339 after ``W`` = 4,461
   * - ``held-512-inside``, ``-beyond``
     - ``all-512``, cluster 0, stream 2, grid 40
     - 97% and 103% of 15,839 after ``W`` = 4,461
   * - ``held-512-extended-inside``, ``-beyond``
     - ``cluster-mix``, cluster 2, stream 2, grid 40
     - 97% and 103% of 18,875 after ``W`` = 4,461

The tolerance table of the cluster section takes the admission delay ``D``
and the engine time ``C`` at 4,096 cycles each, a phase that no cluster
of the vectors reaches. In an aligned cluster the third stream is admitted after the
symbols of the other two (``D`` is 4,096 cycles at 2,048 points and 1,024 at
512), while its late grid waits for nothing else (``C`` is zero) and finds
the loader free (``H`` is 110), as in the worked example of that section.
From the table's column before ``D``, ``C`` and ``H`` we get
15,545 - 4,096 - 110 = 11,339, 16,973 - 1,024 - 110 = 15,839 and
20,009 - 1,024 - 110 = 18,875 cycles. The 2,048-point grids of the vectors
hold 1,272 bytes, so the fetch's rule would keep three of them in flight,
and the held 2,048-point cases cap that at two to get the table's ``k`` of 2.

The bounds, the release step, the stages, the onsets, the held figures and
the 3% are make variables at the head of the target (``GRID_WAIT_BOUND``,
``GRID_RELEASE_DELAY``, ``GRID_PIPE_STAGES``, ``GRID_ONSET_*``,
``GRID_HELD_*`` and ``GRID_MARGIN_PERCENT``), so a new figure is one number.

Onsets
^^^^^^

``make tb-cluster-bound GRID_SEARCH=yes`` runs the cases and then
``tb/unit/cluster/onset_search.py`` on every case that expects an underrun.
The search checks that the case's figure less 3% plays clean and plus 3%
underruns, steps up from the low end by 8 cycles to the first underrun and
bisects that step to two cycles. Near the onset the outcome is not always
monotonic. ``every-late-numerology-change-a`` underruns at 6,331 cycles,
plays clean from 6,333 to 6,335 and underruns again at 6,336, so a window
of underruns narrower than a step can be missed.

.. list-table:: Onset of underruns, ``clk_dp`` cycles from a release to the count at the port
   :header-rows: 1

   * - Case
     - Figure set
     - Clean at
     - First underrun at
   * - ``every-late-2048-1024-512``
     - 5,947
     - 5,945.6
     - 5,946.6
   * - ``every-late-2048-512-512``
     - 5,980
     - 5,978.6
     - 5,980.6
   * - ``every-late-all-512``
     - 6,010
     - 6,009.7
     - 6,011.7
   * - ``every-late-numerology-change-a``
     - 6,331
     - 6,371.1
     - 6,373.1
   * - ``every-late-all-512-extended``
     - 7,149
     - 7,148.5
     - 7,149.5
   * - ``every-late-numerology-change-b``
     - 7,622
     - 7,688.3
     - 7,689.3
   * - ``every-late-all-2048-aligned``
     - 17,559
     - 17,558.2
     - 17,559.2
   * - ``held-2048-beyond``
     - 11,339
     - 11,336.8
     - 11,338.8
   * - ``held-512-beyond``
     - 15,839
     - 15,835.8
     - 15,837.8
   * - ``held-512-extended-beyond``
     - 18,875
     - 18,870.8
     - 18,872.8

The target took 14 min of wall time with the search, on a shared machine.
For the two mixes that change numerology it steps over lower, isolated
underruns. We ran those two cases by hand at every second cycle from 3%
below their figures (``+grid_arrival_dp`` from 6,141 and from 7,400). The
lowest underruns are at 6,331 cycles for ``-a`` and at 7,622 for ``-b``,
each with clean runs on both sides, and the figures set for these cases
are those two.

With every grid late, the lowest onset is 5,946.6 cycles
(``every-late-2048-1024-512``). At the bound the fetch's grids reach the
cluster 3,389 cycles after their release, 43.0% inside it. A held grid
underruns within three cycles of the figure worked out above, so the
tolerance formula of the cluster section holds at this phase.

Results
^^^^^^^

All 20 cases pass (``tb-cluster-bound: 6836018 passed, 0 failed``). The
target took 2 min 44 s of wall time on the shared machine, of which the
three sets of vectors take about a minute. At the bound every grid reached the
cluster 4,460 to 4,463 ``clk_sys`` cycles after its room and 3,387.4 to
3,388.5 ``clk_dp`` cycles after its release, against the 3,389 of the
memory section. Every stream that underruns matches the model up to the
first prefix sample of a symbol that it plays as zeros, and pulses
``underrun`` with that sample. The held cases underrun at the first sample
of the held symbol.

.. list-table:: First underrun, samples from the launch
   :header-rows: 1

   * - Case
     - Stream 0
     - Stream 1
     - Stream 2
   * - ``every-late-2048-512-512``
     - none
     - 69,128
     - 64,744
   * - ``every-late-2048-1024-512``
     - none
     - none
     - 43,340
   * - ``every-late-all-512-extended``
     - 99,840
     - 97,280
     - 92,160
   * - ``every-late-all-2048-aligned``
     - 63,648
     - 37,312
     - 10,976
   * - ``every-late-numerology-change-a``
     - 61,440
     - 76,800
     - none
   * - ``every-late-numerology-change-b``
     - 76,160
     - none
     - none
   * - ``every-late-all-512``
     - 89,968
     - 85,584
     - 83,392
   * - ``held-2048-beyond``
     - none
     - none
     - 26,336
   * - ``held-512-beyond``
     - none
     - none
     - 21,952
   * - ``held-512-extended-beyond``
     - none
     - none
     - 25,600

Each check of the bench was also seen to fail. A bound case with a wait of
9,000 cycles underruns, a wait of 60 cycles leaves grids late for their
words, an every-late case set at 5,000 cycles and a held case set at
14,500 cycles report streams that do not underrun, and a held-inside case
set at 17,000 cycles underruns. A copy of the source that counts a cycle
late in the bound form and two cycles late in the other two fails the
bound, every-late and held checks. A held grid with no release before it
and a held grid past the vectors stop the run as a setup failure. The
search fails on a case whose figure is far above its onset (underrun at
the low end) and on a case with no vectors.

Ring crossing
~~~~~~~~~~~~~

``make ring-cdc-check`` runs ``cluster_front`` on its own with a grid-fetch stand-in on
``clk_sys`` and a scheduler stand-in on ``clk_dp``. Every bit of ``grids_written_gray``
reaches its first flop in ``gray_sync`` either in the cycle after it changes or one cycle
later, drawn at random per bit and per change, through a force on the flop's input. The
released counts go through the bench's own ``gray_sync`` with the same treatment. The
stand-in frees every grid up to the count it sees at once, so a count misread by more
than one step would free words that are still unread. The vectors
(``tb/unit/ring_cdc/ring_cdc_vectors.py``) are 400 random symbols per stream, from one
resource block to full carriers, with DMRS, PTRS and a few faulty descriptors.

The bench checks that every head and every point into the engine matches
``model.mapper``, that the first point comes 44 cycles after its start, that no ring word
or descriptor entry is written before the cluster has released its grid, that every count
seen through a synchronizer steps by one or stays, that the first flops hold what the
random choice gave them, and that the writer was held back both by ring words and by
queue entries.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Must
   * - ``clk_sys`` and ``clk_dp`` at 125 and 92.16, 74.8 and 92.16, 125 and 131, 125 and 124.95 MHz
     - as built
     - pass
   * - binary counts, no random resolution
     - copy with binary counts (``binary_variant.py``)
     - pass
   * - binary counts, written side random
     - same copy
     - fail with count jumps
   * - binary counts, released side random
     - same copy
     - fail with overwritten words and wrong points
   * - force left out, no bit taken late, first point expected at 45, vectors short
     - as built
     - fail on the check concerned

With binary counts and random resolution on the written side only, the counts seen on
``clk_dp`` jump, but every point still matches, because the front only compares its
counts for equality and a misread lasts one cycle, during a step that is real anyway.
The released side shows the fault as overwritten words, because the stand-in frees up
to the count it sees. The grid fetch itself frees one grid per cycle and is not part of
this bench.

Coverage
--------

``make coverage`` rebuilds the top-level bench and the Verilator unit
benches with line coverage, runs the nine top-level CI cases and the unit
benches, and holds the merged line coverage of ``rtl/`` (without the
generated tables of ``rtl/gen``) against 90%. It reached 97.56% on commit
c10b071 (``runs/coverage.md``, with the uncovered lines). ``make
netlist-smoke`` runs ``tb-top-mix`` on the netlist that ``make synth``
writes, with the project's block RAM, multiplier and output-register
models, and passes when both runs pass and each LVDS side compares the
same starts and sample periods (``runs/netlist-smoke.md``).

Checks added for grade 7
------------------------

These checks came with the move to speed grade 7. All but ``retime-check``
run in CI.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it checks
   * - ``unit-growth-check``
     - every unit of the plan's resource table synthesized out of context and held to a tenth above its release-1.0 figure (``flow/unit_baseline.json``) in LUT4, flip-flops, EBR and multipliers. The modules of a sum row are reported beside it and not judged alone. A unit listed in ``flow/unit_growth_allow.txt`` with its figure and reason is reported as over and listed.
   * - ``constraints-check``
     - also every port's site and I/O standard against the frozen pin table of release 1.0 (``constraints/pins_release_1.0.txt``); drive strength, slew rate, pull mode and termination are not frozen. Both PLLs are checked with the project's own EHXPLLL arithmetic.
   * - ``sdram-model-check``
     - every timing rule of the SDRAM model (tRCD, tRP, tRAS, tRC, tRRD, tWR, refresh interval, no ACTIVATE to an open bank) driven once at the controller's spacing and once a cycle short, where the model must report exactly that rule
   * - ``fetch-rows``
     - content whose every record crosses an SDRAM row end: ``ROW_CROSSINGS`` must count them and the waits stay within 5,257 cycles, and content that keeps the row rule must count none
   * - ``block-ram-check``
     - ``block_ram_registered`` in simulation against its own synthesized netlist with the project's DP16KD model, random traffic, and the output register present in every block
   * - ``framesync-check``
     - the frame-sync capture window from routed delays at both grades in a harness, and five bad inputs refused
   * - ``tb-top-host-duplicates``
     - back-to-back duplicates of every command kind through the RGMII pins, across the wrap of the numbering and behind a full window
   * - ``retime-check``
     - outside CI. ``playout_factor``, ``symbol_scheduler``, ``playout`` and ``grid_fetch`` as of commit ``ec904e0`` (taken with ``git show`` and renamed) and as in the tree, side by side in Verilator on the same random inputs with resets at random points. Every output is compared in every cycle, and the first difference stops the seed with the output, the cycle and the seed. Every register starts at zero in both copies, so registers without a reset start alike. A missing git or commit, a shared file changed since that commit, a failed build, a crash or a time-out fails the check (runs/retime-check.md).

Running them
------------

.. code-block:: sh

   make tb-ifft
   make tb-framer
   make tb-cluster
   make tb-cluster-bound
   make tb-unit          # all four
   make tb-cluster-bound GRID_SEARCH=yes   # and the onsets, outside CI

``UNIT_SEED`` (default 1) sets the seed of the vectors and of the
testbenches' random choices. A testbench binary can be run again by hand
from its build folder. These plusargs help with a failure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusarg
     - Effect
   * - ``+max_reports=N``
     - cluster: print the first N mismatches instead of 12
   * - ``+output_delay=N``
     - cluster: expect sample k on the (k + N)-th enable after the launch instead of the (k + 5)-th, for diagnosis only
   * - ``+fetch_wait_min=N``, ``+fetch_wait_max=N``
     - cluster: range of the ring writer's wait per grid, in ``clk_sys`` cycles
   * - ``+fetch_gap_max=N``
     - cluster: idle ``clk_sys`` cycles between two runs of the ring writer, 4 by default
   * - ``+expect_underrun``, ``+underrun_streams=MASK``
     - cluster: the grid source starves the streams, and the streams in ``MASK`` (bit 0 for stream 0) must underrun while the others must match
   * - ``+compare_samples=N``
     - cluster: compare only the first N samples of the vectors
   * - ``+gap_percent=N``
     - IFFT: share of symbols in the second pass that follow idle cycles, 30 by default

When a cluster stream does not match, the testbench also looks for the
same output at up to eight enables earlier or later and says so, which
separates a latency difference from an arithmetic one.

Not covered
-----------

* Resets in mid-traffic of either domain of the cluster or of the framer,
  and restarts of the edge clock, are left to the top-level testbench. The
  framer runs one start-up from one PLL lock, so the constant latency from
  ``fs_event`` to the pins is checked within a run but not across
  restarts.
* The framer is muted only at an even distance from a frame's first word,
  because it sends two sample periods as one gearing group, and the
  specification does not say what an odd mute edge does to the other
  half of the group.
* Frames of the framer testbench are shorter than the device's, except
  one, and every length is a multiple of four samples.
* The descriptor faults, the frame-length check and disabled streams are
  not exercised in the cluster, whose content is always valid.
* The grid supply cases run one seed of content and one phase of each mix.
  The table's worst phase is not reached, so the held cases check the
  tolerance formula at the vectors' phase and not the table's figures. The
  1,024-point row and the row of a stream that changes size every symbol
  have no held case, because no stream of the vectors has that content.
* An onset is measured over 230,400 samples. Just above it the lead of the
  buffers runs out slowly, so a longer run could underrun a little lower.
  The streams that must underrun in the every-late cases hold for
  ``UNIT_SEED`` 1 only.
* No reset, flush or playlist swap happens during a grid supply case.
* The testbenches run in Verilator only, so they see no unknown values.
