Bit-exact model
---------------

The Python package ``model`` computes every stream exactly as the device
does, bit for bit, from the SDRAM content to the LVDS bits. It also plays
the same content in double precision, so the EVM of the fixed-point
arithmetic can be measured symbol by symbol. The RTL testbenches take their
expected values from it. It needs Python 3 with NumPy, and the tests need
pytest. Run it from the repository root with ``PYTHONPATH`` set to the root.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``content``
     - symbol descriptor, segment, slot entry and playlist table encoding, and the SDRAM image builder
   * - ``tables``
     - prefix lengths, window codes, window, sine and twiddle tables
   * - ``mapper``
     - descriptor fault rules, bin placement and constellation points in the engine's input order
   * - ``ifft``
     - the engine's radix-2-squared arithmetic, point by point (``ifft_reference``) and vectorized (``ifft``)
   * - ``playout``
     - phase word, rotation with gain, prefix, window blend and the 12-bit output
   * - ``stream``, ``lvds``
     - one stream from its symbol list, the twelve streams, and each side's pair bit strings
   * - ``reference``
     - the double-precision reference and the EVM per symbol
   * - ``host``
     - the reference host: segment gains, ``stage_scale`` and ``output_gain`` for an allocation, and the peak limit on a symbol with its grid
   * - ``cases``, ``evm_report``
     - the EVM cases, the random partly loaded symbols and the run record ``runs/model-evm.md``
   * - ``vectors``
     - test vectors for the RTL testbenches

``make model-test`` runs the tests in ``tests/model``, which take about
a minute. ``make model-evm`` rewrites the run record, using 12 processes
for about five minutes.

Reference host scaling
~~~~~~~~~~~~~~~~~~~~~~

The host gives every segment the gain ``a / sqrt(E)`` times one common
scale, where ``a`` is the segment's amplitude relative to data (a DMRS power
boost, for example) and ``E`` is the mean power of its integer levels: 2 for
BPSK, pi/2-BPSK and QPSK, 10 for 16QAM, 42 for 64QAM and 170 for 256QAM.
This folds the normalization of the constellation into the gain. The common
scale is first made as large as the fields allow, so that no component of a
point passes 131,071 and no gain passes 65,535.

An output of stage ``s`` sums the points of one residue class of bins
modulo ``2^(n-s)``, with unit-magnitude factors. Its magnitude is therefore
bounded by ``c(s) A``, where ``c(s)`` is the largest number of occupied bins
in any such class and ``A`` is the largest point magnitude. The host halves
at stage ``s`` exactly when ``c(s) A / 2^h`` would pass 129,535, with ``h``
the halvings of the stages before. The limit keeps 1,536 LSB below the
18-bit range for rounding, which adds less than 1,000 LSB over eleven
stages even without any halving. Because ``c(s)`` never more than doubles
from one stage to the next, one halving per stage is always enough once
``A`` satisfies ``c(s) A <= 129,535 * 2^s`` for every ``s``, and the host
lowers ``A`` until it does.

The host then lowers ``A`` once more, to ``129,535 * 2^h / c(n)`` with
``h = floor(log2(c(n) A / 129,535))``, so that the last stage's bound lands
exactly on the limit after ``h`` halvings. Without this step the output of
the transform can be up to 6 dB below its range. A dense 256QAM symbol
would then need an ``output_gain`` above 65,535 to reach the nominal level.

Finally the transform output has ``sigma = 2^-h sqrt(sum g^2 E / 2)`` RMS per
component, summed over the occupied subcarriers with their own gain ``g``,
and the host sets ``output_gain = round(11,552 * 4,096 / sigma)``, so that
the rotated sample ``r`` has 11,552 RMS. Last, ``host.limit_peak`` applies
the peak limit of the output level section to the symbol with its grid.
Every symbol that the cases and the test vectors plan from an allocation
goes through it. The hot and raw symbols of the playout vectors and the
hand-written descriptors of the mapper and front-end vectors do not.

For example, one QPSK block on a 106-block carrier at 2,048 points has
``c(s) = 1`` up to stage 7 and then 2, 3, 6 and 12. The host takes a gain
of 61,063, so ``A = 86,356`` and ``12 A`` fits after three halvings. The
bound first passes the limit at stage 8 (``2 A``), then at stages 10 and
11, so ``stage_scale`` is ``0b11010000000``. Then
``sigma = 2^-3 sqrt(12 * 61,063^2) = 26,441`` and ``output_gain`` is
``round(11,552 * 4,096 / 26,441) = 1,790``.
Two single blocks at the opposite edges of the same carrier have
``c(11) = 24`` and get four halvings (``0b11101000000``). A rule that
counted every bin between them would see ``c(11) = 1,272`` and halve ten
times, and no 16-bit ``output_gain`` could then restore the nominal level.

Rules the model fixes
~~~~~~~~~~~~~~~~~~~~~

Where the descriptor rules above leave a case open, the model makes these
choices, and the mapper vectors check them:

* A valid segment whose ``first_block`` is above its ``last_block`` is a
  ``bad_segment``.
* On an overlap, the higher segment's bytes for the subcarriers that a
  lower segment owns keep their grid positions and are skipped, so
  pi/2-BPSK positions and byte offsets follow the segments as written.
* A descriptor with a bad size or CP is judged for ``bad_size`` and
  ``bad_window`` only, the window against the 144-sample CP of the null
  symbol that replaces it. ``overlap`` and ``bad_segment`` are reported even
  when the grid count is wrong.
* The multiply by ``j`` ahead of stage 2 negates with saturation, as the
  general formula does with ``c = 0`` and ``d = 65,536``, so ``-(-131,072)``
  becomes 131,071.

Note that round half up adds a quarter LSB on average at every halving.
With few halvings this bias collects in the first sample of each block of
the transform, which the IFFT tests allow for. It is not visible in the EVM
at the host's scaling.

EVM
~~~

The reference takes the integer levels and gains of each occupied
subcarrier as real numbers with no saturation. It transforms them with
NumPy's FFT scaled by ``2^-h``, rotates by the exact phase
``exp(-j 2 pi theta / 2^32)``, scales by ``output_gain / 2^17`` into output
LSB and blends with the exact raised cosine. The EVM of a symbol is the
error power over its N + CP output samples divided by the reference power
over the same samples. Null symbols are not judged.

.. list-table:: Worst EVM per case (``python3 -m model.evm_report runs/model-evm.md``)
   :header-rows: 1

   * - Case
     - Symbols
     - Worst EVM (dB)
   * - 512, 1,024 and 2,048 points, one block, QPSK to 256QAM
     - 36
     - -58.5
   * - 512, 1,024 and 2,048 points, a quarter of the blocks
     - 36
     - -58.9
   * - 512, 1,024 and 2,048 points, full load (32, 64 and 128 blocks)
     - 36
     - -58.4
   * - every size and CP transition, full and mixed loads
     - 32
     - -57.1
   * - DMRS type 1 and 2 and PTRS in one slot
     - 14
     - -58.8
   * - single blocks at both edges of 106 blocks
     - 4
     - -59.6
   * - one block next to 1,272 subcarriers, both orders
     - 9
     - -58.6
   * - random partly loaded symbols of every size and content
     - 500
     - -57.4

No symbol of any case clips, and the fixed-point arithmetic stays at
-57 dB or better. The partly loaded case draws 500 symbols as the record's
survey does, with sizes, prefixes, windows, DMRS combs, PTRS, mixed
segments, carrier widths and phases at random, and ``make model-test``
checks that none of them clips. The same tests play a 2,048-point
pi/2-BPSK symbol that clips once at its nominal ``output_gain``, kept in
``tests/fixtures``, and require it to miss -50 dB without the peak limit
and to pass with it.

Full load sent 20 dB below the nominal level gives about -41.6 dB, which
is the limit of the 12-bit interface that the specification records.

Test vectors
~~~~~~~~~~~~

``python3 -m model.vectors KIND OUTDIR [--seed N]`` writes the files below.
All of them are plain text with one item per line, hexadecimal unless
stated, so that ``$readmemh`` or a ``$fscanf`` loop reads them. An 18-bit
value is written as five hex digits of two's complement and a 12-bit value
as three.

.. list-table:: Files of ``ifft``
   :header-rows: 1

   * - File
     - Line
   * - ``ifft_in.hex``
     - ``first size scale re im``, where ``first`` is 1 on a symbol's first point, ``size`` is the size code and ``scale`` the 11-bit ``stage_scale`` in three digits, followed by the point in input order
   * - ``ifft_out.hex``
     - ``size re im``, in output order

The symbols run back to back in the sizes 512, 1,024, 2,048 and then a
sequence in which every ordered pair of sizes occurs. That sequence is
played twice. The first time the points and ``stage_scale`` are random but
legal, so nothing saturates. The second time the points are random over
the full 18 bits with any ``stage_scale``, so the saturation logic is
compared too.

.. list-table:: Files of ``mapper``
   :header-rows: 1

   * - File
     - Line
   * - ``mapper_desc.hex``
     - one descriptor word of 8 digits, 20 lines per symbol, word 0 first
   * - ``mapper_grid.hex``
     - one grid byte, ``grid_bytes`` lines per symbol (1,536 at most)
   * - ``mapper_points.hex``
     - ``re im`` of one point in input order, N lines per symbol
   * - ``mapper_symbols.hex``
     - ``size cp_len window_len status grid_count`` of one symbol, which are the effective size code, CP and window lengths, the five fault bits and the number of grid bytes

The symbols cover every modulation at every size, DMRS combs, PTRS
strides, saturating gains and every descriptor fault.

.. list-table:: Files of ``playout`` (local stream ``t`` = 0, 1, 2)
   :header-rows: 1

   * - File
     - Line
   * - ``playout_config.hex``
     - the phase increment ``f`` of stream ``t``, 8 digits, three lines
   * - ``playout_params_t.hex``
     - ``size cp_len window_len output_gain phase_enable phase_offset frame_end p`` of one symbol, where ``p`` is the expected 12-bit phase index
   * - ``playout_buffer_t.hex``
     - ``re im`` of one stream-buffer word, N lines per symbol in natural order
   * - ``playout_out_t.hex``
     - ``i q`` of one output sample from playout start

Each stream runs past the first subframe boundary (30,720 samples), mixes
sizes and prefix types, and includes symbols with the window off, the phase
off, a raised gain that clips and random full-scale buffers.

.. list-table:: Files of ``top`` (``--scenario NAME``, ``--samples N``, default 20,480)
   :header-rows: 1

   * - File
     - Line
   * - ``sdram.hex``
     - ``@address`` with a 64-bit word address, then one 64-bit word of 16 digits per line for the following addresses (bytes 0 to 3 in SDRAM A)
   * - ``registers.txt``
     - ``NAME data`` for ``PLAYLIST_BASE``, ``PHASE_INCREMENT_00`` to ``PHASE_INCREMENT_11`` and ``RUN``, in that order
   * - ``stream_SS.hex``
     - ``i q`` of stream ``SS`` for each sample from playout start
   * - ``lvds_SIDE_PAIR.txt``
     - 18 bits in binary, first bit first, for each sample period from playout start, ``SIDE`` being ``left`` or ``right`` and ``PAIR`` one of ``data0`` to ``data7``, ``frame`` and ``clock``
   * - ``scenario.txt``
     - the scenario, seed, length, and each stream's numerologies and expected status bits

The register names are symbolic, and the testbench maps them to the
register map. Every stream's playlist is one frame of half-subframe slots
with the end-of-frame mark on its last slot, so the content loops without a
frame-length error. The scenarios are:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Streams
   * - ``cluster-mix``
     - cluster 0 with 2,048 + 512 + 512, cluster 1 with 2,048 + 1,024 + 512, cluster 2 all 512 with extended CP, cluster 3 all 2,048
   * - ``numerology-change``
     - every stream alternates two numerologies at half-subframe boundaries
   * - ``dmrs-ptrs``
     - DMRS type 1 and 2 and PTRS segments in every numerology
   * - ``one-block``
     - one-block symbols between full-load ones
