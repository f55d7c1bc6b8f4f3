Specification
=============

dursey-ofdm turns host-loaded grids of constellation indices into twelve
streams of 12-bit I and Q samples at 30.72 Msps and sends them to the DAC
board over twenty LVDS pairs. It runs on an LFE5U-85F in the CABGA554
package. The host loads slot and symbol descriptors and grid bytes over
RGMII into two 32-bit SDR SDRAMs, and replay starts at a frame-sync pulse
from the tester and loops over the loaded content.

Four identical clusters serve the streams. Cluster ``c`` serves streams
``3c``, ``3c+1`` and ``3c+2``. Each cluster has one IFFT engine that is
shared by its three streams symbol by symbol, and the three streams of a
cluster may use different numerologies at the same time. Clusters 0 and 1
feed the left connector (streams 0 to 5) and clusters 2 and 3 the right
one (streams 6 to 11).

This document fixes every rate, format and rule that the host software,
the DAC board and the verification need. The internal interfaces between
the units are in ``doc/microarchitecture.rst``, and the ports and registers
as seen from outside are tabled in ``doc/interface.rst``.


Rates and symbol lengths
------------------------

Every numerology runs at the same 30.72 Msps sample rate, so a frame is
307,200 samples (10 ms), a subframe 30,720 samples and a half subframe
15,360 samples. The datapath clock ``clk_dp`` is 92.16 MHz, exactly three
times the sample rate, and a sample-rate enable marks one ``clk_dp`` cycle
in three.

.. list-table:: Symbol lengths in samples
   :header-rows: 1

   * - Size N
     - Subcarrier spacing
     - Normal CP
     - Long CP (first symbol of each half subframe)
     - Extended CP
     - Symbols per half subframe
   * - 2,048
     - 15 kHz
     - 144
     - 160
     - not allowed
     - 7
   * - 1,024
     - 30 kHz
     - 72
     - 88
     - not allowed
     - 14
   * - 512
     - 60 kHz
     - 36
     - 52
     - 128
     - 28 (24 with extended CP)

A half subframe of normal-CP symbols sums to 15,360 samples in each
numerology, for example 160 + 2,048 + 6 x (144 + 2,048) = 15,360. The
descriptor of each symbol states its CP type, so the device never infers
the long CP from time. The host sets the long CP on the first symbol of
each half subframe.

Engine load
~~~~~~~~~~~

The IFFT engine takes one point per ``clk_dp`` cycle, which is 92.16
Mpoint/s. A stream needs N points per N + CP samples, at most
2,048/2,192 of a point per sample for 2,048 points with normal CP, so
three streams need at most 3 x 30.72 x 2,048/2,192 = 86.1 Mpoint/s. That
leaves 6.6% slack. The slack absorbs scheduling gaps and any stall in
grid supply. The engine never emits the CP, because a path that emitted
N + CP samples at one per cycle would have no slack at all.

With three aligned 2,048-point streams a symbol lasts 3 x 2,192 = 6,576
cycles, and the three symbols that must be computed in that time take
3 x 2,048 = 6,144 cycles of engine input. The margin is therefore 432
cycles per symbol period. A mix of 512-point symbols leaves the same
share of slack, for example 3 x 36 = 108 cycles per 512-point symbol
period of 1,644 cycles.

The start of playout needs care. Priming stops each stream when its head
no longer fits, and no word is free before playout runs, so at the start
a 2,048-point head can be only 2,560 words behind, with 2,756 samples
before it is due. Frame timing therefore commits the start 32 samples
(96 cycles) ahead, and the scheduler admits and starts symbols from the
commit. When all three streams of a cluster start this way, the tightest
case, the third head is written 72 cycles before it is due.

Stream buffers and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a stream buffer of 4,096 complex words. The engine writes
a symbol's N output samples in natural order, starting exactly
``L = IFFT_LATENCY`` cycles after the symbol's first input point (the
value is the same for every size and is given in
``doc/microarchitecture.rst``). Playout reads the last CP samples of the
body first and then the whole body, and frees each word as it reads it
as part of the body. A symbol's CP is read before its body, so a symbol
must be completely written before its playout starts.

The scheduler admits a symbol only when the number of free words at the
time of its first write, counting the words that playout frees during the
L cycles in between, is at least N. Playout is deterministic once its
start is committed, 96 cycles before it runs, so this forecast is exact
from the commit on. Counting free words at input time instead
would be simpler but fails with three aligned 2,048-point streams. The
buffers are then full at playout start (two symbols each), words free
only after each stream's CP has played, and the third symbol would be
admitted 4,096 cycles late and finish 1,668 cycles after its deadline.
With the forecast the three symbols are admitted at 4,476, 6,524 and
8,572 cycles after playout start, the last is written by 12,720 and is
due at 13,152, which is the 432-cycle margin.

Among the streams whose next grid is in its ring and whose symbol passes
the admission rule, the scheduler picks the one with the earliest playout
deadline. The deadline of a stream's next symbol is the number of samples
still to be played from the symbols already admitted for it. Ties go to
the lowest stream number.

Grid supply
~~~~~~~~~~~

A grid must be in its ring when its symbol becomes due for admission. A
cluster tolerates 4,793 ``clk_dp`` cycles (52.0 us) from the release that
gives a ring room to the count of its grid. The grid fetch serves requests
in playout-deadline order, in runs of at most 256 bytes, and writes every
grid at most 4,461 ``clk_sys`` cycles (35.7 us) after its ring has room,
behind refresh, uploads and the other eleven streams. With the fetch's
release step and the register stages on the way, such a grid reaches the
cluster 3,389 ``clk_dp`` cycles after the release, 29.3% inside the
tolerance. The cluster and memory sections below derive these figures, and
the full-load testbench measures the worst wait against the bound.


Memory map and content format
-----------------------------

SDRAM layout
~~~~~~~~~~~~

The two SDRAMs run in lockstep as one 64-bit channel of 16 Mi words, which
gives 128 MiB of byte-addressed content. Byte address ``a`` lies in 64-bit
word ``a >> 3``. Bytes 0 to 3 of a word are in SDRAM A and bytes 4 to 7 in
SDRAM B. All multi-byte fields are little-endian. Every structure below
starts on an 8-byte boundary.

Playlist table
~~~~~~~~~~~~~~

The playlist base register holds the byte address of a playlist table of
twelve 16-byte entries, one per stream.

.. list-table:: Playlist table entry (16 bytes, stream ``s`` at base + 16 s)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 to 3
     - ``slot_list``
     - byte address of the stream's first slot entry, bits 2 to 0 zero
   * - 4 to 5
     - ``slot_count``
     - number of slot entries in the loop, 1 to 65,535
   * - 6
     - ``flags``
     - bit 0 enables the stream. A disabled stream plays zeros and is never fetched
   * - 7 to 15
     - reserved
     - written as zero

Slot entries
~~~~~~~~~~~~

A stream's playlist is an array of ``slot_count`` slot entries of 8 bytes
that loops forever. The symbols of one slot are stored back to back.

.. list-table:: Slot entry (8 bytes)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 to 3
     - ``first_symbol``
     - byte address of the slot's first symbol record, bits 2 to 0 zero
   * - 4
     - ``symbol_count``
     - number of symbol records in the slot, 1 to 32
   * - 5
     - ``flags``
     - bit 0 marks the last slot of a frame
   * - 6 to 7
     - reserved
     - written as zero

The symbols of the slots from one end-of-frame mark to the next must play
for exactly 307,200 samples. The playout stage checks this at every frame
boundary and sets the stream's frame-length error bit when the boundary
does not fall on the end of a symbol that closes a frame. The device
carries on playing, so a wrong playlist drifts against frame sync until
the host fixes it.

Symbol records
~~~~~~~~~~~~~~

A symbol record is an 80-byte symbol descriptor followed by the symbol's
grid bytes, padded with zeros to a multiple of 8 bytes. The next record of
the slot starts right after the padding.

.. list-table:: Symbol descriptor, word 0 (bytes 0 to 3)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``size``
     - 0 for 512, 1 for 1,024, 2 for 2,048 points, 3 is invalid
   * - 3:2
     - ``cp_type``
     - 0 normal, 1 long, 2 extended (512 points only), 3 is invalid
   * - 6:4
     - ``window``
     - window length code, see the window table
   * - 7
     - ``phase_enable``
     - 1 applies the upconversion phase, 0 leaves the phase at zero
   * - 18:8
     - ``stage_scale``
     - bit ``k`` halves the output of IFFT stage ``k + 1``
   * - 31:19
     - reserved
     - zero

.. list-table:: Symbol descriptor, words 1 to 3
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 1
     - 15:0
     - ``output_gain``
     - unsigned gain folded into the phase rotation, see the playout arithmetic
   * - 1
     - 31:16
     - ``phase_offset``
     - added to the phase word as ``phase_offset << 16``
   * - 2
     - 11:0
     - ``grid_bytes``
     - number of grid bytes that follow the descriptor, 0 to 1,536
   * - 2
     - 23:16
     - ``carrier_blocks``
     - carrier width in resource blocks, 1 to 128 for 2,048 points, 64 for 1,024 and 32 for 512
   * - 3
     - 31:0
     - reserved
     - zero

Words 4 to 19 hold eight segments, two words each, segment ``j`` in words
``4 + 2j`` and ``5 + 2j``.

.. list-table:: Segment (two words)
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - first
     - 6:0
     - ``first_block``
     - first resource block of the segment
   * - first
     - 14:8
     - ``last_block``
     - last resource block of the segment, at least ``first_block``
   * - first
     - 17:16
     - ``stride``
     - blocks used are ``first_block + m * 2^stride`` up to ``last_block``
   * - first
     - 26:24
     - ``modulation``
     - 0 BPSK, 1 pi/2-BPSK, 2 QPSK, 3 16QAM, 4 64QAM, 5 256QAM, 6 and 7 invalid
   * - first
     - 31
     - ``valid``
     - 1 if the segment is used
   * - second
     - 11:0
     - ``mask``
     - bit ``i`` set uses subcarrier ``i`` of each used block
   * - second
     - 31:16
     - ``gain``
     - unsigned gain of every point of the segment

Subcarrier ``k`` of the carrier is subcarrier ``k mod 12`` of resource
block ``k / 12``. A segment uses the subcarriers whose block is one of its
used blocks and whose bit is set in its mask. The grid holds one index
byte for each used subcarrier, segment by segment in segment order, and
within a segment in increasing ``k``. Subcarriers that no segment uses are
null. The segment form expresses a DMRS comb of type 1 (mask ``0x555`` or
``0xAAA``) or type 2 (mask ``0x333``, ``0x0CC`` or ``0xCC0``), the data on
the other subcarriers of the same blocks as a second segment, and PTRS on
one subcarrier of every second or fourth block (stride 1 or 2) as a
third.

Bin placement
~~~~~~~~~~~~~

Subcarrier ``k`` of a carrier of ``K = 12 * carrier_blocks`` subcarriers
is placed in IFFT bin ``m = (k - K/2) mod N``, so the carrier is centred
on DC with subcarrier ``K/2`` on DC itself, as in 5G NR, where no
subcarrier is left out at DC.

Bad descriptors
~~~~~~~~~~~~~~~

The device never stops on bad content. It keeps every stream's timing and
flags the fault in the stream's status bits.

.. list-table:: Descriptor faults
   :header-rows: 1

   * - Fault
     - What the device does
     - Status bit
   * - ``size`` is 3, ``cp_type`` is 3, or extended CP with ``size`` not 0
     - plays a null symbol of 2,048 points with normal CP
     - ``bad_size``
   * - ``grid_bytes`` differs from the count the segments imply, or exceeds 1,536, or ``carrier_blocks`` is out of range
     - plays a null symbol of the stated size and CP. The next record starts after the stated ``grid_bytes``, of which at most 1,536 reach the ring
     - ``bad_grid``
   * - a segment's block range exceeds ``carrier_blocks``, or its ``modulation`` is 6 or 7
     - the segment is treated as not valid, and the grid is then checked as above
     - ``bad_segment``
   * - two segments use one subcarrier
     - the lower-numbered segment takes the subcarrier. The byte count is judged on the segments as written
     - ``overlap``
   * - window code 6 or 7, or a window longer than the symbol's CP
     - no window on that symbol
     - ``bad_window``

The status bits are sticky and are cleared by writing ones to them.


Constellation mapping
---------------------

The mapper turns each index byte into a point by arithmetic, following the
modulation mapper of the 5G NR physical-channels specification (3GPP TS
38.211, section 5.1) without its normalization factor. For a modulation
with ``Q`` bits per symbol, bit ``b(i)`` is bit ``Q - 1 - i`` of the index
byte, and the bits above ``Q - 1`` are ignored. With ``u(i) = 1 - 2 b(i)``
the integer levels are:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Q
     - I level
     - Q level
   * - BPSK
     - 1
     - ``u(0)``
     - ``u(0)``
   * - pi/2-BPSK
     - 1
     - ``u(0)``, or ``-u(0)`` at odd grid positions
     - ``u(0)``
   * - QPSK
     - 2
     - ``u(0)``
     - ``u(1)``
   * - 16QAM
     - 4
     - ``u(0) (2 - u(2))``
     - ``u(1) (2 - u(3))``
   * - 64QAM
     - 6
     - ``u(0) (4 - u(2) (2 - u(4)))``
     - ``u(1) (4 - u(3) (2 - u(5)))``
   * - 256QAM
     - 8
     - ``u(0) (8 - u(2) (4 - u(4) (2 - u(6))))``
     - ``u(1) (8 - u(3) (4 - u(5) (2 - u(7))))``

For pi/2-BPSK the point at an odd position of the symbol's grid (counted
from zero over all segments) is multiplied by ``j``, which turns
``(u, u)`` into ``(-u, u)``. The host folds the normalization factors
(``1/sqrt(2)``, ``1/sqrt(10)``, ``1/sqrt(42)`` and ``1/sqrt(170)``) into
the segment gain. Each component of a point is ``sat18(level * gain)``,
an 18-bit two's complement value, and a null bin is zero.


Fixed-point conventions
-----------------------

Every rounding in the datapath is round half up,
``R(v, k) = floor((v + 2^(k-1)) / 2^k)`` for ``k > 0``, done on the exact
integer ``v``. ``satB(v)`` clamps ``v`` to the ``B``-bit two's complement
range ``[-2^(B-1), 2^(B-1) - 1]``. The model in ``model/`` implements
exactly these operations and the RTL matches it bit for bit.


IFFT arithmetic
---------------

The engine computes ``x[n] = sum_m X[m] exp(+j 2 pi m n / N)`` scaled by
``2^-h``, where ``h`` is the number of halvings the descriptor's
``stage_scale`` asks for. Data are 18-bit two's complement per component
throughout. The input arrives in bit-reversed order: input point ``p`` of
a symbol is bin ``bitrev_n(p)`` with ``n = log2 N``. The output leaves in
natural order.

The transform is a decimation-in-time pipeline of eleven radix-2 stages,
grouped radix-2-squared as stage 1 alone and then the pairs (2, 3),
(4, 5), (6, 7), (8, 9) and (10, 11). After stage ``s`` the data hold
independent transforms of ``2^s`` points in consecutive blocks.

Take a stage pair (``s + 1``, ``s + 2``) with ``M = 2^s``. It combines four
consecutive blocks ``P0``, ``P1``, ``P2`` and ``P3`` of ``M`` points into one
block of ``4M``. Ahead of stage ``s + 1`` a twiddle multiplier multiplies
point ``k`` of block ``Pq`` by ``W^(e(q) k)`` with ``W = exp(+j 2 pi / 4M)``
and ``e = (0, 2, 1, 3)`` for ``q = 0, 1, 2, 3``. Stage ``s + 1`` then forms
``P0 + P1`` and ``P0 - P1`` point by point (and likewise from ``P2`` and
``P3``), giving blocks of ``2M``. Stage ``s + 2`` forms ``A[k] + t B[k]``
and ``A[k] - t B[k]`` from the two blocks ``A`` and ``B`` of ``2M``, where
``t = 1`` for ``k < M`` and ``t = j`` for ``M <= k < 2M``. Stage 1 forms
``a + b`` and ``a - b`` from consecutive pairs with no twiddle.

A twiddle multiply of ``x = xr + j xi`` by ``W^e`` uses the table value
``c + j d`` with ``c = round(65536 cos(2 pi e' / 2048))`` and
``d = round(65536 sin(2 pi e' / 2048))``, where ``e' = e k 2048 / 4M`` is
the exponent on the 2,048-point circle. It gives
``sat18(R(xr c - xi d, 16))`` and ``sat18(R(xr d + xi c, 16))``. The
multiplier ahead of stage 2 has only the constants 1, ``j`` and
``(+-1 + j)/sqrt(2)``. It passes the first two exactly, and for the others
uses ``c, d = +-46341, 46341`` in the same formula.

A butterfly output ``v`` (computed exactly, up to 20 bits) becomes
``sat18(R(v, 1))`` when the stage's ``stage_scale`` bit is set and
``sat18(v)`` when it is clear.

For 1,024 points stage 11 is a plain delay and stage 10 is a lone radix-2
stage whose twiddle multiplier applies ``W^(e(q) k)`` with ``q = 0, 1``
only, the first half of the 2,048-point pattern. For 512 points stages 10
and 11 are plain delays and the multiplier ahead of stage 10 passes data
unchanged. The ``stage_scale`` bits of absent stages are ignored.

The host chooses ``stage_scale`` so that no stage output can overflow. The
reference host bounds each stage's output by the largest number of
occupied bins that any output of that stage can sum, times the largest
point magnitude, and halves only where that bound would exceed the 18-bit
range. A span-only rule wastes precision on sparse wide allocations, for
example two single blocks at opposite edges of a 106-block carrier. The
rule, with a worked example, is in the section on the model below.


Playout arithmetic
------------------

Phase
~~~~~

The upconversion phase follows the per-symbol phase term of the 5G NR
physical-channels specification (3GPP TS 38.211, section 5.4), which
restarts the carrier phase at the end of each symbol's CP. The DAC board
upconverts with a continuous carrier, so the device rotates each symbol
by minus that phase. Each stream has a 32-bit phase increment ``f`` (the
carrier frequency divided by the sample rate, in cycles per sample, as a
fraction of ``2^32``). For symbol ``l`` with ``phase_enable`` set, the
phase word is

``theta(l) = (f * n(l) + phase_offset(l) * 2^16) mod 2^32``

where ``n(l)`` is the index of the symbol's first body sample, the sample
that follows its CP, counted from the start of the current subframe
(samples since playout start, modulo 30,720). With ``phase_enable`` clear
``theta(l)`` is zero. The phase word is reduced to 12 bits,
``p = R(theta, 20) mod 4096``.

Rotation with gain
~~~~~~~~~~~~~~~~~~

The sine table holds ``S(p) = min(131071, round(131072 sin(2 pi p / 4096)))``
and ``C(p) = S((p + 1024) mod 4096)``. The symbol's output gain ``g`` is
folded into the rotation factor once per symbol:
``fc = R(g C(p), 17)`` and ``fs = R(g S(p), 17)``. Each stream buffer
sample ``x + j y`` (18 bits per component) is then rotated by
``exp(-j 2 pi p / 4096)`` and scaled,

``r_I = sat17(R(x fc + y fs, 12))``, ``r_Q = sat17(R(y fc - x fs, 12))``.

The rotated sample ``r`` has 17 bits, five of them below the output LSB.
Applying the gain together with the rotation, before the suffix is saved
and before the blend, means that the two symbols at a window boundary are
each scaled by their own gain. A gain applied after the blend would scale
the previous symbol's suffix by the next symbol's gain, which raises it
12.4 times when a one-block symbol is followed by a full one.

Window
~~~~~~

The first ``W`` samples of every symbol, which lie in its CP, are
overlap-added with the cyclic suffix of the previous symbol of the same
stream. The suffix is the previous symbol's rotated body samples 0 to
``W - 1``, that is the body continued cyclically past its end, rotated and
scaled with that symbol's own factor. The playout stage saves the first
128 rotated body samples of every symbol for this. The first symbol after
playout starts has no predecessor and its suffix is zero.

.. list-table:: Window lengths
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6, 7
   * - W (samples)
     - 0
     - 8
     - 16
     - 32
     - 64
     - 128
     - invalid, no window

The window of a symbol must not be longer than its own CP. The recommended
codes are 5 for 2,048 points (W = 128 of a 144-sample CP), 4 for 1,024
points (64 of 72), 3 for 512 points with normal CP (32 of 36) and 5 for
512 points with extended CP (128 of 128). At a change of numerology the
later symbol's window applies, so a 2,048-point symbol followed by a
512-point one blends over 32 samples and the reverse over 128. The suffix
always exists because every body is at least 512 samples long.

The raised-cosine rising half is

``w(n) = round(65536 * (1 - cos(pi (n + 0.5) / W)) / 2)`` for
``n = 0 .. W - 1``,

and the falling half is ``65536 - w(n)``, so the two halves sum to one and
a single real multiply per component does the blend:

``o = s + R(w(n) (r - s), 16)`` for ``n < W``, and ``o = r`` otherwise,

where ``s`` is the saved suffix sample. The output is
``sat12(R(o, 5))`` per component.

Output level
~~~~~~~~~~~~

The nominal output is 361 LSB RMS per component, which puts the 12-bit
clip level of 2,047 at 5.7 sigma. The host sets ``output_gain`` so that
``r`` has 11,552 RMS per component. EVM is judged per symbol on all its
N + CP output samples, against a double-precision reference of the same
signal scaled with the symbol's own ``output_gain``.

The level was first planned at 455 LSB RMS, a clip at 4.5 sigma, which
gives about -60 dB averaged over many symbols. The requirement is judged
on every symbol, though, and a full-load symbol whose peak passes 4.5 sigma
is clipped by 100 LSB or more and lands near -48 dB. In the model's survey
of 1,200 random full-load symbols, 11 missed -50 dB at 454 LSB and none at
361 LSB, where the worst was -58 dB (``runs/model-evm.md``). We keep the
external -50 dB requirement and lower the level. The quantization floor at
361 LSB is 20 log10(0.289 / 361) = -61.9 dB.

A partly loaded symbol is further from Gaussian, and now and then its peak
passes the clip even at 361 LSB. The host therefore limits the peak of
every symbol it scales. It has the grid when it uploads the symbol, so
after setting the nominal ``output_gain`` it computes the body in double
precision in output LSB, as the EVM reference does. That is the mapped
points with their segment gains, the transform scaled by ``2^-h`` and the
factor ``output_gain / 2^17``. When the largest body magnitude ``|x|`` is
above the peak limit of 2,000 LSB, the host lowers ``output_gain`` to
``floor(output_gain * 2,000 / |x|)``, and to no less than 1.

The bound holds at every phase, because the rotation keeps ``|x|`` and
neither component can exceed it. The prefix only repeats body samples. The
window blend ``o = s + w (r - s)`` with ``w`` between 0 and 1 lies between
``r`` and the saved suffix sample ``s``, which was scaled by its own
symbol's gain under the same rule, or is zero after a start. So in double
precision no output component of a host-scaled stream passes 2,000 LSB.
That leaves 47 LSB below the 12-bit clip for the fixed-point error, and the
rotation's ``sat17`` at 65,535 / 32 LSB is no tighter. For example, a
2,048-point pi/2-BPSK symbol over 20 blocks reaches ``|x| = 2,241`` LSB at
its nominal ``output_gain`` of 8,003, so the host sends it with 7,142
(0.99 dB lower).

In the survey of 200,000 random partly loaded symbols in the same record,
the nominal ``output_gain`` alone clipped 3 symbols and the peak limit
none. Under the limit the worst symbol was at -56.2 dB and the largest
error at any sample was 2.2 LSB. The limit lowered 19 of the symbols, by
at most 0.57 dB.

A symbol sent 20 dB below nominal, as uplink power control can ask, has
36.1 LSB RMS and meets a floor of 20 log10(0.289 / 36.1) = -41.9 dB. That
is a limit of the 12-bit interface and not of the datapath, so the -50 dB
requirement is judged at the nominal level.


LVDS output frame
-----------------

Each side drives eight data pairs, a forwarded-clock pair and a frame pair
from one bank at 2.5 V. Each pair runs at 552.96 Mb/s, double data rate on
the 276.48 MHz edge clock. Every pair carries 18 bits per sample period.

The side's 144-bit sample word holds its six streams, local stream
``t = 0..5`` (global stream ``6 * side + t``) in bits ``24t + 23`` down to
``24t``, with I in the upper 12 bits and Q in the lower 12. Data pair ``d``
carries bits ``18d + 17`` down to ``18d`` of the word, most significant bit
first.

The frame pair carries ``111111111000000000`` in every sample period, first
bit first, so its rising edge marks the sample boundary. In the first
sample period of each frame it carries ``111000000000000000`` instead.

The forwarded clock pair carries ``1010...`` at the bit rate, so it is a
276.48 MHz clock whose edges are aligned with the data bit edges.

The gearing cell takes four bits per 138.24 MHz output-clock cycle and
sends the first of them first. Nine output-clock cycles carry two sample
periods exactly. In gearing cycle ``c = 0..8`` of a pair of sample periods
the cell takes bits ``4c`` to ``4c + 3`` of the 36-bit sequence made of
the first sample period's 18 bits followed by the second's.

While muted every data pair and the frame pair send zeros, and the
forwarded clock keeps running for as long as the edge clock runs.


Clocks
------

.. list-table:: Clock table
   :header-rows: 1

   * - Clock
     - Frequency (MHz)
     - Source
   * - ``clk_ref``
     - 30.72
     - DAC reference input
   * - ``clk_dp``
     - 92.16
     - DAC PLL ``CLKOP``, VCO 552.96 MHz divided by 6
   * - ``eclk_left``, ``eclk_right``
     - 276.48
     - DAC PLL ``CLKOS``, VCO divided by 2, through each side's ``ECLKSYNCB``
   * - ``clk_out_left``, ``clk_out_right``
     - 138.24
     - ``CLKDIVF`` by 2 from each edge clock
   * - ``clk_osc``
     - 25
     - oscillator input
   * - ``clk_sys``
     - 125
     - system PLL ``CLKOP``, VCO 500 MHz divided by 4
   * - ``clk_sys_90``
     - 125
     - system PLL ``CLKOS``, 90 degrees, RGMII ``TXC``
   * - ``clk_mem_read``
     - 125
     - system PLL ``CLKOS2``, SDRAM read capture phase
   * - ``clk_ctl``
     - 62.5
     - system PLL ``CLKOS3``, VCO divided by 8
   * - ``clk_eth_rx``
     - 125
     - ``RXC`` from the PHY

The exact PLL settings, pins and banks are in the pin and bank table and
the PLL table of ``doc/interface.rst``. Those tables are the single source
of the LPF and of the constraints check.


.. include:: spec/model.rst
.. include:: spec/host-protocol.rst
.. include:: spec/ifft.rst
.. include:: spec/clocking.rst
.. include:: spec/output.rst
.. include:: spec/front.rst
.. include:: spec/cluster.rst
.. include:: spec/host-port.rst
.. include:: spec/memory.rst
