Top-level testbench
===================

The top-level testbench runs ``dursey_top`` in Verilator on a model of its
board and checks it only where a user can look: at the LVDS pins, the
status pins and the registers. Every sample of every stream that leaves
the pins is compared with the bit-exact model, from the first frame after
each playout start, both as the 18-bit group of each pair and as the 12-bit
I and Q of each stream. The bench is written from ``doc/specification.rst``
and ``doc/interface.rst`` and does not look inside the design.

The bench compiles ``tb/models/host_port_bfm.sv`` in place of
``rtl/top/host_port.sv`` for speed. The model has the same module name and
ports, leaves the PHY pins as the stub does, and plays a script of register
accesses and SDRAM accesses on the port's register bus and SDRAM host
ports, with the content preloaded into the SDRAM models. The cases of the
section "Host port over RGMII" below build the same bench with the real
port and reach the device only through its RGMII pins.


Bench
-----

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - What it does
   * - Board clocks
     - ``tb/models/clock_sources.sv``
     - 30.72 MHz DAC reference and 25 MHz oscillator, each with an offset and a drift in ppm that turns round at 100 ppm, a reference that can stop, return or run off frequency, and the PHY's 125 MHz receive clock
   * - Tester
     - ``tb/models/frame_sync_gen.sv``
     - frame-sync pulse every 307,200 reference periods, which can start at any reference edge, skip a pulse or move one early or late
   * - Host port
     - ``tb/models/host_port_bfm.sv``
     - register accesses with the four-phase handshake, SDRAM writes and reads, background uploads and register traffic, driven by a script
   * - SDRAMs
     - ``tb/models/sdram_model.sv``
     - two x32 SDRAMs behind 0.5 ns of board trace, preloaded with the model's ``sdram.hex``
   * - DAC board
     - ``tb/models/lvds_receiver.sv``
     - one receiver per connector, framed by the frame pair and clocked by the forwarded clock
   * - Primitives
     - ``tb/models/ecp5_prims.sv``
     - PLLs with a random lock time, edge-clock gates and dividers with a random release delay, gearing and I/O cells
   * - Checker
     - ``tb/top/tb_top.sv``
     - compares the received periods with the model, follows mutes and starts, measures the frame-marker latency
   * - Four-state bench
     - ``tb/top/tb_xcheck.sv``
     - the same board in Icarus, without receivers, watching the control outputs for unknown levels

The expected values come from ``python3 -m model.vectors top``, whose
files are described in the model section of the specification. The swap
case uses ``tb/top/swap_vectors.py``, which builds the same playlist as
the model and a second one from another seed at byte address
``0x4000100``, and computes the streams as they play A for two frames and
B from then on. It writes the same files.

The same script makes the vectors of the settings cases. It can clear the
playlist flag of chosen streams in A or B, make B a copy of A at the new
address, and let one stream loop three records of a slot that closes the
frame. For each frame where a set is taken it is given the
``STREAM_ENABLE`` mask and the changed phase increments. A stream plays
zeros where its mask bit is clear, from the second sample of the frame
where the set is taken (from the first sample for frame 0), and every
symbol that begins in or after that frame is rotated with the new
increment. A stream that is out of the playlist plays zeros and keeps a
clear ``STREAM_STATUS``. A stream that is in the playlist keeps the status
of its content even while its mask bit is clear, because the device still
schedules it.

Clock settings
~~~~~~~~~~~~~~

Every CI case runs with both clocks off nominal, and every one but
``tb-top-early-pulse`` with at least one of them drifting, for example
+37 ppm drifting at -20 ppm/ms on the reference and -45 ppm drifting at
+30 ppm/ms on the oscillator. The early-pulse case keeps fixed offsets
(+28 ppm and -55 ppm), because it places a pulse against ``clk_ctl`` a
frame ahead. The frame-sync pulse leaves a fixed delay
after its reference edge, drawn per run. ``tb_top`` draws it from the
tester's window of 3.0 to 9.0 ns in the interface document, and
``tb_top_host`` from 2.0 to 8.85 ns. In simulation ``clk_dp`` rises on the
reference edge, so both ranges stay inside the capture window of 1.5 to
9.35 ns that the specification assumes. Flops start at zero, as after
configuration.


Checking
--------

Each side is followed by its own small state machine. While muted, every
received period must carry zeros on the data and frame pairs. A frame
marker (``111000000000000000``) on a muted side starts a run. From then
on, period ``k`` of the run is compared with line ``k`` of the model's
files, and the frame pair must carry the marker at every multiple of
307,200 and the plain pattern between them. The forwarded clock must
carry ``1010...`` in every compared period. Once the vectors are used up,
the frame and clock pairs are still checked.

A run may only end when the script has announced the cause. The
announcement gives the time by which the outputs must be zeros:

.. list-table::
   :header-rows: 1

   * - Cause
     - Outputs zero by
   * - Reference stopped
     - 0.75 us after its last edge, as the specification states
   * - ``COMMAND.restart``, ``COMMAND.memory_reset``, ``CONTROL`` cleared, slip
     - 2 us after the script starts the access or sees the pulse (the bench's own bound)
   * - Oscillator stopped
     - 20 us (the bench's own bound)

Periods that start after the cause and before the deadline may hold
anything and are not compared. A run that stops with no announced cause
fails, and so does a side that plays on after its deadline.

A reset of ``clk_dp`` stops the edge clock and clears every output cell at
once, as the specification's section on the LVDS output sides describes,
so a side muted that way sends its receiver no zero period at all. Once
the deadline has passed, a side whose forwarded clock has stopped counts
as muted when every one of its pins reads zero, and fails otherwise. The
receiver's period that the stop cut short is completed by the first bits
after the clock returns, and that period is dropped.

For every start the bench records the bit position of the frame marker
after the reference edge that launched the last frame-sync pulse before
it, counting 18 bits per reference period. Every start of a case must give
the same position on each side, and the two sides must lie within one
sample period (18 bits) of each other.

At the end of a case the bench also requires zero errors from both SDRAM
models, no bit on either connector before the first frame marker, at least
one compared period on each side, and, where the case uploaded data, the
uploaded words in the SDRAM models. Uploads whose burst overlaps the span
from 5 us before to 2 us after a memory reset or an oscillator stop are
not checked, because the specification lets a host access in flight be
lost.

Every check counts. A case ends with the line ``<case>: N passed, M
failed`` and exits non-zero when ``M`` is not zero or ``N`` is zero. A
missing or short vector file, an unparsed line, an unknown script command,
a time-out or a missing summary is a failure.

Watching windows
~~~~~~~~~~~~~~~~

The receivers take about two thirds of the simulation time while the
outputs run, so a script can stop watching during long stretches in which
nothing is compared, such as the two frames before a playlist swap. The
receivers' clock pins are then held low. When watching resumes, the first
period is dropped, the receiver realigns on the next frame edge and the
period count of the run is taken from the number of reference periods
since its frame marker. A stop or restart inside such a stretch is still
caught, because the next compared period then does not match.


Host port model
---------------

The model drives ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
from flops on ``clk_sys``, takes ``reg_ack`` through two flops of its own
and follows the four steps of the register access in the interface
document. It fails when ``reg_ack`` is high with no request, when it
rises within four cycles of a request (a left-over answer), or when no
answer comes within 2,500 cycles. ``rst_host`` drops an access in flight,
which fails the script line unless the line allows it (``write_reset``,
and ``poll``, which reads again). A read queued while ``rst_host`` is high
goes out on the first ``clk_sys`` edge after the reset ends.

The SDRAM host ports change on the falling edge of ``clk_sys``. A word
moves on a rising edge with valid and ready high, each word of a write
burst carries its own address and the last one ``host_wr_last``, and a
read returns ``host_rd_len`` plus one words with ``host_rd_data_last`` on
the last. The model fails when either port accepts a transfer while
``memory_in_reset`` is high. It also fails when ``host_wr_ready`` or
``host_rd_ready`` is high before the SDRAM initialization can have ended,
which is within 24,996 ``clk_sys`` cycles of the first fall of
``memory_in_reset`` after configuration (the 25,000-cycle power-up wait)
and within 12 cycles of any later fall (the 16-cycle wait). The four
cycles taken off each wait allow for ``memory_in_reset`` falling behind
the memory side's own reset.

Script
~~~~~~

A script has one command a line. ``REG`` is a register name of the
interface document (``PHASE_INCREMENT_07`` for a per-stream register) or
an address. Numbers are decimal, ``0x`` hexadecimal, or
``rand:LOW:HIGH``, drawn from the run's seed. ``$VECTORS`` stands for the
vector directory.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``write REG DATA``, ``write_refused REG DATA``
     - write that must be accepted, or refused
   * - ``write_reset REG DATA``
     - write whose answer may be lost to the host reset it causes
   * - ``read REG VALUE [MASK]``, ``read_refused REG``
     - read compared under the mask, or one that must be refused
   * - ``poll REG VALUE MASK TIMEOUT_US``
     - read until equal under the mask
   * - ``save REG NAME [MASK]``, ``check REG NAME OFFSET [MASK]``
     - keep a value, and compare a later read with it plus an offset
   * - ``program FILE``
     - write the model's ``registers.txt``: the playlist base, the twelve phase increments, ``COMMAND.commit`` and ``CONTROL`` for ``RUN``
   * - ``status FILE``
     - compare ``STREAM_STATUS`` of every stream with the model's ``scenario.txt``
   * - ``session``
     - compare ``HOST_SESSION`` with the port's ``host_session`` input
   * - ``after_host_reset REG VALUE``
     - read issued on the first ``clk_sys`` edge after ``rst_host`` falls
   * - ``after_memory_reset WORD COUNT SEED``
     - SDRAM write offered from the first edge after ``memory_in_reset`` falls, then read back
   * - ``mem_write``, ``mem_read WORD COUNT SEED``
     - SDRAM burst of a pattern of the address and seed, and its read-back
   * - ``uploads WORD WORDS MBPS``, ``uploads stop``
     - background bursts of 32 words at a mean rate, every pass with a new seed
   * - ``traffic REG VALUE``, ``traffic stop``
     - background reads of a register that must hold the value
   * - ``mark``, ``fraction REG WINDOW PERCENT``, ``limit REG MAX [MASK]``
     - measurement registers against a bound, the window against the time since ``mark``
   * - ``wait_us``, ``repeat COUNT`` ... ``end``, ``include FILE``, ``log``, ``finish``
     - flow
   * - ``tb ACTION ...``
     - bench action, below

.. list-table:: Bench actions
   :header-rows: 1

   * - Action
     - Effect
   * - ``ref_stop``, ``ref_start``, ``ref_scale F``, ``ref_ppm P D``
     - reference lost (and mute expected), back, off frequency, offset and drift
   * - ``dac_unlock``
     - the DAC PLL model drops lock with the reference running and locks again after its random lock time (mute expected within 2 us)
   * - ``osc_stop US``, ``osc_ppm P D``
     - oscillator stopped for a time, offset and drift
   * - ``fs_start DELAY``, ``fs_stop``, ``fs_skip``, ``fs_shift PERIODS``, ``fs_offset NS``
     - tester control, in reference periods
   * - ``fs_start_placed FIRST SHIFT NS``
     - tester started at the delay, of the 32 from ``FIRST`` on, at which the pulse that ``fs_shift SHIFT`` will move in the next frame raises ``slip_request`` ``NS`` before a ``clk_ctl`` edge. Both periods are averaged over at least the last millisecond, so the clocks must not drift
   * - ``check_restart_late``
     - ``rst_dp`` must have risen after the sixth ``clk_dp`` edge from the one that sampled the last pulse
   * - ``wait_pulse US``, ``wait_pulse_near US TIMEOUT_US``
     - wait for the next pulse, or until it is due within a time
   * - ``expect_mute US``
     - the outputs must be zeros within the time
   * - ``wait_start US``, ``wait_periods N US``, ``wait_vectors US``
     - wait for the next start, or for a period of the run
   * - ``watch on``, ``watch off``
     - receivers watching or idle
   * - ``check_muted``, ``check_playing``, ``check_clock running|stopped``, ``check_pin NAME LEVEL``
     - state of the outputs and status pins
   * - ``check_uploads``
     - uploaded words against the SDRAM models


Cases
-----

Scripts are in ``tests/cases/top``. Each case is one make target with its
own vector directory, log and summary under ``build/tb/top``. All cases
share one Verilator build, which a lock keeps to one at a time when cases
run side by side.

.. list-table::
   :header-rows: 1

   * - Target
     - Model scenario, periods
     - What it shows
     - CI
   * - ``tb-top-mix``
     - ``cluster-mix``, 20,480
     - each cluster with its own mix (2,048 + 512 + 512, 2,048 + 1,024 + 512, three 512 with extended CP, three 2,048) with 200 Mb/s of uploads, status and events clean
     - yes
   * - ``tb-top-numerology``
     - ``numerology-change``, 20,480
     - every stream through a change of numerology at 15,360
     - yes
   * - ``tb-top-dmrs``
     - ``dmrs-ptrs``, 20,480
     - DMRS type 1 and 2 and PTRS segments at every size
     - yes
   * - ``tb-top-oneblock``
     - ``one-block``, 20,480
     - one-block symbols between full-load ones
     - yes
   * - ``tb-top-launch-backlog``
     - ``launch-backlog``, 20,480
     - every half subframe opens with 2,560 words of 512- and 1,024-point symbols (2,756 samples), drawn so that the three streams of a cluster differ, followed by five 2,048-point and three 512-point symbols. Priming stops each stream ahead of its first 2,048-point head, and the forecast start credits the words of the first 669 samples at once, so all three heads of a cluster are admissible 32 samples before the launch and due at sample 2,756. No host traffic follows the start. Every stream must match the model, with every ``STREAM_STATUS``, ``EVENTS`` and ``OUTPUT_EVENTS`` clear
     - yes
   * - ``tb-top-latency``
     - ``cluster-mix``, 4,096
     - first start from a tester running since power-up, then 5 reference losses, 10 datapath restarts and 5 replay restarts at random times, each compared for 2,048 periods, with one frame-marker position throughout
     - yes
   * - ``tb-top-swap``
     - swap of two ``cluster-mix`` playlists, 622,592
     - base written in frame 0, ``PLAYLIST_SWAP`` reads ``swap_pending`` and frame 2, playlist B from the first symbol of frame 2 on all twelve streams
     - yes
   * - ``tb-top-swap-oneblock``
     - swap of two playlists with a one-block stream, 622,592
     - stream 0 (2,048 points) carries one resource block per symbol in playlist A and stream 1 (512 points) in playlist B, every other stream full grids. The base is written about 300 us before frame 1, frame 1 is compared from its start on playlist A, and playlist B from the first symbol of frame 2 on all twelve streams
     - yes
   * - ``tb-top-enable-play``
     - swap of two ``cluster-mix`` playlists, 622,592
     - streams 0 and 9 start with their enable bit clear and are switched on by a commit taken at frame 1, which also brings new increments for streams 1, 3, 4 and 6. Stream 7 is in both playlists with its bit clear. The swap at frame 2 retires stream 5 (flag clear in B, bit cleared by a commit taken at frame 2) and brings in stream 8 (flag clear in A, bit set by that commit). Frames 1 and 2 are compared from 4,096 periods before their start to 8,192 after it. ``SETTINGS_STATUS`` must read each commit's frame, ``swap_pending`` must be clear and ``PLAYLIST_SWAP`` 0x002 8,192 periods into frame 2, and every ``STREAM_STATUS``, ``EVENTS`` and ``status_fault`` must stay clear
     - yes
   * - ``tb-top-enable-start``
     - ``cluster-mix`` with B a copy of A, 8,192
     - three starts with one expected output. Streams 4, 6 and 9 are off throughout, and stream 3 and new increments for streams 0, 1, 2, 3, 5, 7 and 8 come with a set taken for frame 0: committed while primed, about 10 us before the pulse, then after a restart committed just after the pulse, in its lead. The third start follows a memory reset onto the copy, in which stream 9 is out of the playlist and has its enable bit set (``STREAM_ENABLE`` 0xFAF). ``SETTINGS_STATUS`` must read 0x000 after each start and every ``STREAM_STATUS`` must stay clear
     - yes
   * - ``tb-top-short-frames``
     - ``cluster-mix`` with stream 4 looping three records, 311,296
     - stream 4 loops a slot of three 1,024-point records that carries the end-of-frame mark (3,304 samples). The device must prime and play every stream, the other streams exactly, and stream 4 must loop on across the frame boundary with ``frame_length`` and no ``underrun``. Compared for 8,192 periods from the start and 8,192 periods either side of frame 1
     - yes
   * - ``tb-top-framesync``
     - ``cluster-mix``, 311,296
     - a pulse 3,000 samples late (the boundary bridged and counted missing, playout compared past it, then a slip), a pulse 145 samples early (a slip), each restart compared from the start of the playlist
     - yes
   * - ``tb-top-resets``
     - ``cluster-mix``, 20,480
     - datapath restart with a commit while down, memory reset with a write offered in its first cycle, host reset with a read in its first cycle and replay untouched, reference loss and return with the tester left running, system reset from an oscillator stop, all with uploads running
     - yes
   * - ``tb-top-xcheck``
     - none
     - Icarus, four-state: no unknown level on a control output from the first register access on, through the SDRAM initialization and a host write (about 260 us)
     - yes
   * - ``tb-top-fullload``
     - ``cluster-mix``, 327,680
     - a whole frame of every mix with refresh and 1 Gb/s of uploads, ``SDRAM_BUSY`` against 70% of ``SDRAM_WINDOW`` and ``GRID_WAIT_WORST`` against the 4,461 ``clk_sys`` cycles (35.7 us) of the memory side's grid wait bound, with the margin to the clusters' tolerance printed. The register times a grid from the previous grid's written step where that comes after the grid's room, so it can read below the bound's wait
     - no
   * - ``tb-top-fullload-worst-mix``, ``-all-512``, ``-all-512e``
     - ``worst-mix``, ``all-512``, ``all-512e``, 327,680
     - the same frame with 2,048 + 512 + 512 points in every cluster, or twelve 512-point streams with normal or extended CP
     - no
   * - ``tb-top-refloss``
     - ``cluster-mix``, 327,680
     - reference loss at a random point of each tenth of a frame, each followed by a compared restart
     - no
   * - ``tb-top-dac-unlock``
     - ``cluster-mix``, 4,096
     - the reference held low after a whole cycle while playing, with ``EVENTS`` reading exactly ``0x21`` (``reference_lost`` and ``restart``) during the loss and after the relock, then a loss of lock of the DAC PLL with the reference running, which must read ``0x24`` (``dac_unlock`` and ``restart``)
     - yes
   * - ``tb-top-late-pulse``
     - ``cluster-mix``, 4,096
     - a pulse one reference period late, then after a compared restart one two periods late, and after another one three periods late, so that every lateness of the interface's one to three periods is tried. Each must leave ``EVENTS`` at exactly ``0x38`` (``slip``, ``missing_pulse`` and ``restart``) and move ``MISSING_COUNT`` and ``SLIP_COUNT`` by one
     - yes
   * - ``tb-top-early-pulse``
     - ``cluster-mix``, 4,096
     - a pulse two reference periods early, then after a compared restart a pulse one period early, and after another one three periods early. Each is a slip alone, so it must leave ``EVENTS`` at exactly ``0x28`` (``slip`` and ``restart``), move ``SLIP_COUNT`` by one and ``MISSING_COUNT`` by none, and leave every fault bit of ``OUTPUT_EVENTS`` and every ``STREAM_STATUS`` clear. The one-period trial is placed against ``clk_ctl`` so that the restart comes after a missing pulse judged at its due point would reach the status crossing, and ``check_restart_late`` confirms it
     - yes

``make tb-top`` runs the CI cases. ``TOP_TB_SEED`` sets the seed of the
vectors and of every random choice, ``TOP_TB_TIMEOUT`` the wall-clock
limit of a short CI case (280 s), ``TOP_TB_MID_TIMEOUT`` that of the swap,
frame-sync, resets and latency cases (1,500 s) and ``TOP_TB_CASES`` the
script folder. A case
that has to be reproduced is rerun with the same seed. For a closer look
at a mismatch, the bench binary takes ``+dump_periods=N`` and then writes
the first ``N`` received periods of every run, as I and Q per stream, to
``received_left.txt`` and ``received_right.txt`` in the case directory.

``tb-top-launch-backlog`` simulates 5.0 ms, of which 4.3 ms come before
the start, and took 54 s of wall time, vectors included, on an otherwise
idle machine. It asks the engine for three 2,048-point symbols at once.
The third one is written 72 cycles before it is due, the least margin at a
start (the cluster section of the specification). On a design that admits
them only from the launch the third is written after it is due, and the
case fails with streams 2, 5, 8 and 11 off the model from sample 2,756 and
``STREAM_STATUS`` 0x40 (runs/top-launch-backlog.md).

``tb-top-dac-unlock`` simulates 10.5 ms, and ``tb-top-late-pulse`` and
``tb-top-early-pulse`` 35 ms each, of which three whole frames are spent
with the receivers not watching. They took 200 s, 1,062 s and 630 s of wall
time with other simulations running beside them. The two pulse cases
therefore run under ``TOP_TB_LONG_TIMEOUT``, and CI gives each 2,400 s.

The 2,048-point streams reach at least nine symbols in the 20,480-period
cases and the 512-point streams at least thirty. The latency case compares
2,048 periods after each of its 21 starts, which is just under one
2,048-point symbol, because the case is about the start and not about the
arithmetic.


Host port over RGMII
--------------------

The cases in this section build the bench with the real host port
(``rtl/top/host_port.sv`` and ``rtl/host/``) and reach the device only
through its RGMII pins, as the host computer and the PHY on the board
would. ``tb/top/tb_top_host.sv`` is ``tb_top.sv`` with the port in place of
its model and with a host and PHY model, ``tb/models/rgmii_host.sv``, on
the RGMII pins. The board models, the LVDS checker, the bench actions and
the summary line are the same. The content of a replay case comes through
the port as memory writes, and only cases about something else start from
the model's image with ``+preload_sdram``.

PHY model
~~~~~~~~~

The PHY is strapped as the specification asks: 1000 Mb/s full duplex,
receive clock delay on and transmit delay off. It holds its link down
while ``phy_reset_n`` is low, so every case first waits out the 10 ms
that the port keeps the PHY in reset. ``RXC`` starts 20 us after the
reset ends and runs off nominal by ``+phy_ppm``, and frames from the line
pass 2 us later, because the port releases its receive reset only once
``RXC`` runs. For quick reruns while debugging, ``+phy_skip_reset`` brings
the link up 20 us after configuration, and the case's ``link`` step then
fails.

Towards the device each byte goes on the pins a quarter period (2 ns)
ahead of the ``RXC`` edge that takes it, as the PHY's receive delay puts
the data, with the low nibble and ``RX_DV`` for the rising edge and the
high nibble and ``RX_DV`` xor ``RX_ER`` for the falling one. Frames carry
seven preamble bytes and the SFD unless the script asks for fewer, and
leave at least 12 byte times apart.
Between frames the pins carry the in-band status of a link at 125 MHz,
full duplex (``RXD`` = ``0xD``), which the port must ignore.

From the device the PHY samples ``TXD`` and ``TX_CTL`` exactly on the
``TXC`` edges. Each sampled level must hold from 1.2 ns before the edge to
1.2 ns after it (``TsetupT`` and ``TholdT`` of the interface timing). The
PHY also checks every frame's preamble, SFD, FCS and length of at least
64 bytes, the gap of at least 12 bytes between frames, that
``phy_reset_n`` rises no earlier than 9.99 ms after configuration and
never falls again, and that ``phy_mdc`` stays low. The 0.1 % allows for
``clk_sys``, which runs 0.4 % fast in the PLL model until the system PLL
locks, and the port counts its 1,250,000 cycles from configuration. The
cases see the reset end at 9.992 to 9.993 ms. A frame cut short by a port
reset is counted and allowed for 30 us after the case resets the port.

Host model
~~~~~~~~~~

The host sends commands from its own MAC address, IPv4 address and UDP
port to the device's defaults (``02:00:00:00:00:01``, ``192.168.1.2``,
port 20480) with correct checksums, and checks every reply field by field.

.. list-table:: Reply checks
   :header-rows: 1

   * - Part
     - Must hold
   * - Ethernet
     - destination the host's MAC address, source the device's, EtherType ``0x0800`` or ``0x0806``, frame length the IPv4 length plus 18 bytes, or 64 bytes where that is shorter
   * - ARP reply
     - 64 bytes, hardware type 1, protocol ``0x0800``, lengths 6 and 4, operation 2, the device's addresses as sender and the host's as target
   * - IPv4
     - version 4, header length 5, DSCP 0, identification 0, DF set, TTL 64, protocol 17, correct header checksum, source the device and destination the host
   * - UDP
     - source port 20480, destination the port of the command, length the IPv4 length less 20, checksum nonzero and correct
   * - Reply header
     - ``length`` equal to the data bytes, data only with ``OK``, a status of the status table

Above the frames the host keeps the host rules of the protocol section. It
numbers commands in one sequence space, keeps at most four in the window
counted from the oldest not retired, retires a write on any ack above it
and a read only on its own reply, and sends the whole window again, lowest
first, after a time-out of 1 ms (``+host_timeout_us``). On ``AHEAD`` it
sends again from the ack, once for a burst of ``AHEAD`` replies to one gap
and again only if the gap is still there 20 us later. On ``NOT_READY`` it
sends the command again after 5 us. A reply from a session it has never
seen makes it adopt that session and number its commands that are not
retired from the reply's ack. A ``STALE`` reply to a command that is not
retired fails the case, and replies from sessions it has left are ignored.

The host rules do not say what becomes of the command that carries
``COMMAND.host_reset``. Its reply is usually lost, so by rules 2 and 6 the
host would send it again in the new session and reset the port once more,
without end. The host model therefore retires that command when it adopts
a new session.

In raw mode the host sends frames exactly as a case writes them and keeps
every reply for the case's ``expect`` steps, as the protocol cases of
``make host-selfcheck`` do. The port is then reset with
``COMMAND.host_reset`` through the port itself, which spends one sequence
number.

The model watches the port's register bus and SDRAM host ports through
probes on its instance boundary, for the monitors of the protocol cases
(register accesses and SDRAM bursts by address, and the word count of each
burst). It watches ``rst_eth_rx`` to start a frame during a port reset or
on the first ``RXC`` edge after it, and the bench forces the port's
expected number after a reset where a case needs the numbering near its
wrap, as the protocol cases' ``preset expected`` does. Nothing else looks
inside the device.

Script
~~~~~~

The scripts use the commands of the host port model where the meaning
carries over (``read``, ``write``, ``write_refused``, ``read_refused``,
``write_reset``, ``poll``, ``save``, ``check``, ``program``, ``status``,
``session``, ``uploads``, ``traffic``, ``limit``, ``fraction``,
``tb``, ``wait_us``, ``repeat``, ``include`` and ``finish``), now carried
out as commands over the link. ``session`` compares ``HOST_SESSION`` with
the session of the replies. These commands are new or changed:

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``link US``
     - wait for the link, and check how long ``phy_reset_n`` was held low
   * - ``arp``, ``arp_ignored IP``
     - ARP request for the device, answered within 20 us, or for another address, not answered
   * - ``connect``
     - register read of ``ID`` with session 0, whose ``SESSION`` reply gives the session and the numbering
   * - ``upload FILE``, ``readback FILE N``
     - every word of the model's ``sdram.hex`` by memory writes of up to 1,024 bytes, and a memory read of every ``N``-th of those commands compared word for word
   * - ``uploads WORD WORDS [MBPS]``, ``uploads wait``, ``uploads_rate MBPS``, ``verify_uploads``
     - 1,024-byte writes of the host pattern, at the line rate when no rate is given, the wait for the last ack, the achieved rate against a floor, and a read-back of every word
   * - ``traffic REG written``
     - background writes of fresh values to a register, each read back
   * - ``write_saved REG NAME``
     - write a value kept by ``save``
   * - ``bad_frame fcs|rx_er|port``
     - a read of ``ID`` with a wrong FCS, with ``RX_ER`` in one byte, or to another UDP port, which the device must drop
   * - ``rx_counters mark|clean|overflow``
     - the four ``ETH_RX_*`` counters against the frames sent since the mark. ``clean`` also wants no overflow, time-out, ``AHEAD`` or frame sent again, and ``overflow`` wants at least one overflow and one frame sent again
   * - ``flood ROUNDS WORD``
     - rounds of a 1,024-byte memory write and two 1,024-byte reads of it, sent back to back past the window, then the exchange left to recover by the host rules. Every write must reach the SDRAM port exactly once, as one burst of 128 words, and every read must return the pattern
   * - ``raw on|off``
     - raw mode. Leaving it, the host learns the session from its next command
   * - ``sync``, ``send``, ``expect``, ``expect_none US``
     - the steps of the protocol cases, with the operation ``reset`` for a write of ``COMMAND.host_reset``
   * - ``preset register A V``, ``preset expected N``
     - a write made in a session of its own and followed by a port reset, or a port reset after which ``E`` is forced to ``N``
   * - ``reset_port``, ``settle N``
     - a port reset by command, and the 20 us after a reset command ``N`` in which only its own ``OK`` or ``SESSION`` replies from the new session may come
   * - ``send_during_reset``, ``send_after_reset``, ``sync_after_reset``
     - a frame that starts while ``rst_eth_rx`` is high, or on the first ``RXC`` edge after it falls
   * - ``monitor``, ``expect_monitor KIND A K``
     - clear the monitors, and compare the accesses of ``register-reads``, ``register-writes``, ``memory-writes`` or ``memory-reads`` at ``A`` with ``K``
   * - ``preamble N [BYTE]``
     - frames queued from then on carry ``N`` preamble bytes (0 to 7) before the SFD, with ``BYTE`` in front of them when given. With 0, ``RX_CTL`` rises on the SFD

Cases
~~~~~

Each case is one make target with its vectors, log and summary in its own
folder under ``build/tb/top-host``, from one Verilator build of its own.
``TOP_TB_SEED`` sets the seed as in the other cases, and ``TOP_HOST_ARGS``
adds plusargs to a run.

.. list-table::
   :header-rows: 1

   * - Target
     - Model scenario, periods
     - What it shows
     - CI
   * - ``tb-top-host``
     - ``numerology-change``, 20,480
     - ARP, bad frames counted, the whole image (57,900 words, 457 commands) uploaded through the port, every eighth command read back, the SDRAM models holding the image, the registers set and replay started through the port, every stream compared at the LVDS pins, register reads during playout
     - yes
   * - ``tb-top-host-refloss``
     - ``cluster-mix``, 12,288
     - writes and reads of a pending setting in the background from before a reference loss to after the relock, register reads while the reference is lost, and playout relocked at the next pulse of a tester left running with no host command, compared from its start
     - yes
   * - ``tb-top-host-overflow``
     - ``all-512``, 65,536
     - 24 flood rounds while twelve 512-point streams play: frames dropped and counted as overflows, no partial or repeated write, recovery by the host rules, playout undisturbed
     - yes
   * - ``tb-top-host-protocol``
     - ``cluster-mix``, 8,192
     - the protocol cases of the reply store and the port reset through the pins, then a playout start
     - yes
   * - ``tb-top-host-duplicates``
     - ``cluster-mix``, 8,192
     - back-to-back duplicates of every command kind through the pins, across the wrap of the sequence numbering and behind a full window, each executed once and answered with its stored reply
     - yes
   * - ``tb-top-host-upload``
     - ``all-512``, 327,680
     - 576 KiB of uploads at the line rate to content that is not replayed while twelve 512-point streams play, then every word read back through the port
     - no
   * - ``tb-top-host-preamble``
     - ``cluster-mix``, 4,096
     - reads of ``ID`` in frames with no preamble byte (``RX_CTL`` rising on the SFD), four of them 100 us apart, and with one to seven, each answered. Frames that start with ``0xD4``, ``0xAA``, ``0x00`` or ``0x5D`` get no reply, and the same sequence number is then answered, so they executed nothing
     - yes
   * - ``tb-top-host-memory-reset``
     - ``cluster-mix``, 4,096
     - four rounds of four memory writes of 1,024 bytes, each answered ``OK``, then ``COMMAND.memory_reset`` as the next command, sent on the last ``OK`` or queued right behind the last write. The first round runs while playing and each later one 10 us after the reset before it, while the datapath primes. Then every word of the sixteen writes must read back through the port
     - yes

The preamble and memory-reset cases use raw mode after a port reset of
their own, so their sequence numbers count from 0. Each takes about 11 ms
of simulated time, most of it the PHY reset, and 230 s (preamble) and
390 s (memory reset) of wall time with other cases beside them. A memory
write can only lose words that are still in the host write buffer when
the reset comes, and how many are left depends on the grid fetch's use of
the SDRAMs at that moment. The rounds with the reset queued right behind
the last write while the datapath primes leave the most words there.

The protocol case plays the cases ``lost-read-reply``,
``duplicate-back-to-back``, ``window-overrun``, ``resend-overwrite``,
``aborted-read-slot``, ``old-session``, ``reset-reissued-read``,
``reset-mid-window``, ``reset-valid-bits``, ``first-frame-after-reset`` and
``reset-command-retired`` with their own steps, each after a port reset of its own. Two of them
change at the top level. ``reset-mid-window`` sends the reset command with
two frames right behind it, and a frame that arrives after the short reset
may be answered ``SESSION``. ``aborted-read-slot`` has no held memory
reset at the top level, and ``COMMAND.memory_reset`` keeps the memory side
in reset for about 0.5 us, less than a frame takes to arrive. A 1,024-byte
write ahead of the reset command keeps the pipeline busy until the reset
command and the read behind it are both in the FIFO, and the read is then
parsed inside the reset and answered ``NOT_READY``. Memory commands use
byte addresses from ``0x4000000`` up, clear of the replayed content.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Every new check was made to fail once. ``+host_fault`` takes a list of
model faults, each of which stands for a wrong answer of the device:
``upload`` (one image byte sent inverted), ``readback`` (one read-back
word expected inverted), ``register`` (reads of ``ID`` and ``VERSION``
inverted), ``counter`` (``ETH_RX_FRAMES`` one high), ``reply_fcs`` (one bit
of the fifth reply flipped), ``opcode`` (the opcode of every reply
changed), ``traffic``, ``protocol`` and ``monitor``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks that failed
   * - ``make tb-top-host TOP_HOST_ARGS=+host_fault=upload,readback,register,counter,reply_fcs``
     - the reads of ``ID`` and ``VERSION``, one reply frame (``bad frame from the device: 74 bytes, preamble and SFD good, TX_ER 0, FCS residue a172bb70``, after which the host's time-out sent the command again), the receive counters (``ETH_RX_FRAMES and ETH_RX_OVERFLOW grew by 6 and 0, 5 good frames sent``), one read-back word, the image in the SDRAM models (``SDRAM word 008030 holds 15f302628c4d2c02, the image has 15f302628cb22c02``) and 2,918 periods of stream 0 at the LVDS pins, 5,243 failures in all
   * - ``make tb-top-host TOP_HOST_ARGS=+host_fault=opcode``
     - the opcode of every command's reply (``reply to 0 carries opcode 0, the command 1``), 678 failures
   * - ``make tb-top-host-protocol TOP_HOST_ARGS=+host_fault=protocol,monitor``
     - an ``expect`` step (``script line 21 ... reply 1 OK ack=2``) and every ``expect_monitor`` step (``2 register-reads at 100 seen, 1 expected``), 18 failures
   * - ``make tb-top-host-protocol TOP_HOST_ARGS=+phy_tx_delay=2``
     - the transmit timing check on the first reply (``TXD or TX_CTL moved within 1.2 ns before the sampling edge``, and after it), then every reply frame (``bad frame from the device``) and the ARP step. The run was stopped by hand once it only repeated time-outs
   * - ``make tb-top-host-refloss TOP_HOST_ARGS=+host_fault=register,traffic``
     - the background write and read-back (``background read of 12c gave 9011a91b, 6fee56e4 expected``) and both reads of ``ID`` during the loss, 3 failures
   * - ``tb-top-host-overflow`` with ``flood 1`` in place of ``flood 24``
     - ``the flood overflowed no frame`` and ``no frame had to be sent again``
   * - a script of ``link``, ``arp``, ``connect``, ``uploads 0x800000 4096 100``, ``uploads wait`` and ``uploads_rate 900``
     - ``uploads ran at 100.0 Mb/s, below 900 Mb/s``

Limits
~~~~~~

* The PHY is ideal apart from its clock offset. Board skew, ``RXC``
  jitter, link loss and the autonegotiation time are not modelled, and the
  delay cells on the receive inputs are wires in simulation, so the pins'
  timing is judged only on the transmit side.
* The PLL model divides ``clk_sys`` by 5 with a high phase of two VCO
  periods (3.2 ns), so ``TXD`` leaves the pins 2.0 ns before the rising
  ``TXC`` edge and changes again exactly 1.2 ns after it. The hold check
  therefore passes with no margin. The interface timing assumes half
  periods within 0.2 ns of 4 ns and would lose 0.53 ns of transmit hold
  if the silicon's odd divider gave the model's duty cycle.
* The bench reaches inside the device in three places: the monitors'
  probes on the port boundary, the receive reset for the frames timed
  against it, and the forced expected number of ``reset-valid-bits``.
* A protocol case step that depends on the order of commits and the sender
  accepts a range of acks, as the unit cases do, and one timing of each
  case is run.
* The receive FIFO overflow is reached with reads whose replies hold the
  sender, so that frames come in faster than the commands drain whatever
  the SDRAM does. A flood of memory writes alone was not run.

Status
~~~~~~

Every case passes. The results below come from ``make BUILD=<folder
outside the checkout> <target>`` on the checkout at ``3fe9fd5`` with
``TOP_TB_SEED`` left at 1. The wall time is that of the simulation alone
on the shared 15-core machine at a load average of 4 to 11. The vectors
take a few seconds more and the bench's build about 90 s, once for all
cases.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time (s)
   * - ``tb-top-host``
     - passes, 765,246 checks. The image went up at 924 Mb/s in 457 commands (4.0 ms), 7,058 words read back, every stream matched for 20,480 periods
     - 249
   * - ``tb-top-host-refloss``
     - passes, 720,844 checks over 2 starts, both at the frame marker position of the first
     - 342
   * - ``tb-top-host-overflow``
     - passes, 2,375,570 checks. Of 120 frames, 104 passed and 16 were counted as overflows, and the host recovered on 24 ``AHEAD`` replies with 44 frames sent again and no time-out
     - 208
   * - ``tb-top-host-protocol``
     - passes, 299,103 checks, with ``NOT_READY`` reached in ``aborted-read-slot``
     - 175
   * - ``tb-top-host-duplicates``
     - passes, 297,816 checks
     - 175
   * - ``tb-top-host-upload``
     - passes, 11,900,814 checks, uploads at 925 Mb/s, ``runs/top-host-upload.md``
     - 449

The host port passed every case as it stands, so no fault of the port was
found at the top level. The PHY reset alone takes 10 ms of the 12 to 21 ms
that each case simulates.


Planted RTL faults
------------------

Two checks of the new cases passed on the design before its mends as well:
``EVENTS`` reading ``0x24`` after a DAC PLL unlock with a good reference
(``tb-top-dac-unlock``), and no reply to a frame whose first octet is
neither ``0x55`` nor the SFD (``tb-top-host-preamble``). ``make
top-case-plants`` shows each of them failing on a design that gets its
subject wrong. It runs outside CI and takes about ten minutes.

For every row of ``tests/faults/top_cases.csv`` the target copies the
tracked files into ``build/top-case-plants/<id>``, replaces one RTL line in
the copy, builds the row's bench there and runs the row's case. The copy
is built with its own ``BUILD=build``, so the checkout's benches are never
touched, and the copy is kept for a look at its ``bench.log``,
``case.log`` and the case's ``run.log``.

.. list-table::
   :header-rows: 1

   * - Plant
     - Case
     - Line in the copy
     - Message that must appear
   * - ``P1``
     - ``tb-top-dac-unlock``
     - ``event_unlock <= 1'b1;`` in ``rtl/top/clock_supervisor.sv`` becomes ``event_unlock <= 1'b0;``, so an unlock is never recorded
     - ``host port: EVENTS reads ..., expected 00000024 under mask 0000003f``
   * - ``P2``
     - ``tb-top-host-preamble``
     - ``end else if (rx_preamble) state <= PREAMBLE;`` in ``rtl/host/host_receive.sv`` tests ``rx_valid`` instead, so any first octet is taken as preamble and the SFD after it starts a frame
     - ``host: N unexpected replies, the first ... to 7``
   * - ``P3``
     - ``tb-top-launch-backlog``
     - ``localparam int COMMIT_SAMPLES = 32;`` in ``rtl/pkg/dursey_pkg.sv`` becomes ``= 1;``, so the start is committed and the forecast started only three cycles before the launch
     - ``host port: STREAM_STATUS[N] reads 40, model 00``

A row gives the plant's file, the whole line as it stands (leading blanks
aside), its replacement, the make target of the bench and a regular
expression for the message. A plant counts as caught only when the case
ends with its summary line, at least one failure and a ``FAIL`` line in
``run.log`` that matches the expression. The target fails when a line is
missing or found more than once, the replacement equals the line, the
bench does not build, the case passes, the case ends with no summary (a
time-out or a crash), or it fails on other checks only. A variable given
on the command line, such as ``TOP_TB_SEED``, reaches the copy's make as
well.

The runs and the target's own failures on bad tables are recorded in
``runs/top-case-plants.md``.


Limits
------

* The cases with the host-port model do not cover the Ethernet port, the
  host protocol or the ``ETH_RX_*`` counters; the cases over RGMII do.
  Their receive-side delay cells are wires in simulation, so pin timing is
  checked on the transmit side only.
* The scenarios hold no bad descriptors, so the fault bits are only
  checked to stay clear.
* The swap frame is expected to stay readable in ``swap_frame`` after the
  swap, with ``swap_pending`` clear. The interface document only says what
  the field holds while the swap is pending.
* The reset of ``clk_dp`` alone has no port that the bench can watch, so
  its first-cycle access is a commit and status reads sent while the
  datapath is down.
* The latency is measured against the reference edge in simulation, where
  ``clk_dp`` rises on that edge. The routed delay ``d`` of the
  specification is not modelled.
* A mute that stops the forwarded clock is judged on the pin levels once
  its deadline has passed. The bits sent between the event and the stop,
  in the period that the stop cut short, are not compared.
* A loss of lock of the DAC PLL with the reference running has no cause
  on the board model, so ``dac_unlock`` calls a task of the PLL model
  inside the device. The placed start and ``check_restart_late`` also read
  ``clk_ctl``, ``clk_dp``, ``frame_sync_sampled``, ``slip_request`` and
  ``rst_dp`` inside the device, so they fail on the netlist bench.
* The slip's restart follows the late pulse by a few ``clk_dp`` cycles,
  and whether it catches the missing pulse on its way to the registers
  depends on the phase of the status handshake, which drifts with the
  clocks. A trial costs a whole frame, so ``tb-top-late-pulse`` runs one
  trial at each lateness with one pulse delay per seed (8.828 ns with
  ``TOP_TB_SEED`` at 1), and a design that loses the event now and then can
  pass on another seed. Commit ``122de58``, from before datapath events
  were kept across a restart, passes the first and third trials with seed 1
  and fails the second (``EVENTS reads 00000028`` and ``MISSING_COUNT``
  unchanged), so only the two-period trial sees that fault there.
* An early pulse restarts the datapath before its due point is judged,
  except when it is one reference period early. Take that pulse as sampled
  at ``clk_dp`` edge 0. ``slip_request`` rises at edge 2, one reference
  period after the launching edge. Two ``clk_ctl`` periods after the first
  ``clk_ctl`` edge that follows, the sequencer's ``hold_dp`` asserts
  ``rst_dp``, which is 53.7 to 69.7 ns after edge 0. A missing pulse judged
  at the due point reaches ``dp_status``, which the restart does not reset,
  at edge 6 (65.1 ns). It is therefore counted only when that first
  ``clk_ctl`` edge comes more than 4 x 10.85 - 2 x 16 = 11.4 ns after
  ``slip_request`` rises, and at most 16 ns, which is 29% of the phases.
  ``tb-top-early-pulse`` places its one-period trial at 13.7 ns, the middle
  of that window, with 2.3 ns to either end. One more reference period of
  start delay moves the phase by 0.55 ns, so the placed edge is within
  0.28 ns of the aim, and a frame of prediction from periods averaged over
  a millisecond adds about 10 ps. The two- and three-period trials cannot
  see a judged due point. The frame timing unit bench checks the gate
  directly with a pulse five cycles early.
* The host port model knows the SDRAM initialization only by its two
  waits, so a memory side that raised ready after the wait but before its
  precharge, refreshes and mode register would still pass.


Status
------

The results below come from ``make ci`` through ``.ci/run`` on a clean
clone of commit 240885c with an empty ``HOME``, with ``TOP_TB_SEED`` left
at 1. The cases outside CI are recorded in ``runs/release-checks.md``,
``runs/top-host-upload.md`` and ``runs/top-latency.md``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``tb-top-mix``, ``tb-top-numerology``
     - each passes, 741,678 checks
   * - ``tb-top-oneblock``, ``tb-top-dmrs``
     - pass, 741,684 and 741,690 checks
   * - ``tb-top-latency``
     - passes, 3,054,843 checks over 21 starts, the frame marker 1,742 bits after the launching reference edge on both sides at every start
   * - ``tb-top-swap``
     - passes, 738,774 checks
   * - ``tb-top-swap-oneblock``
     - passes, 1,526,454 checks
   * - ``tb-top-framesync``
     - passes, 1,276,545 checks
   * - ``tb-top-resets``
     - passes, 1,188,458 checks
   * - ``tb-top-xcheck``
     - passes, 10 checks
   * - ``tb-top-host``, ``tb-top-host-refloss``
     - pass, 767,986 and 722,164 checks
   * - ``tb-top-host-overflow``, ``tb-top-host-protocol``
     - pass, 2,375,582 and 299,109 checks
   * - ``tb-top-fullload`` and its three mixes, ``tb-top-refloss``, ``tb-top-host-upload``
     - outside CI, pass, with worst grid waits of 443 to 1,880 cycles against the bound of 4,461

The check counts move a little between commits, because the edge-clock
models draw a new random delay for every release.

The oscillator stop of ``tb-top-resets`` failed until the EHXPLLL model in
``tb/models/ecp5_prims.sv`` cleared ``locked`` with a nonblocking
assignment. With the blocking one, in a process that had just resumed from
a delay, Verilator 5.046 woke neither the asynchronous set of the
``rst_ctl`` synchronizer nor the model's free-running VCO, so ``clk_ctl``
stopped while ``LOCK`` was low and ``rst_ctl`` never rose.
