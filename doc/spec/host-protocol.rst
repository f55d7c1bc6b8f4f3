Host protocol
-------------

The host reaches the device over UDP/IPv4 on the RGMII port, which runs at
1000 Mb/s full duplex. Every UDP datagram to the device carries one
command, and the device answers it with one reply datagram. The host
numbers its commands with 32-bit sequence numbers and may keep up to four
of them outstanding. The device executes commands strictly in sequence
order and exactly once within a session, and every reply tells the host
which sequence number the device expects next. The device keeps the
replies of the last four commands, read data included, so a command that
the host sends again is answered from that store and never executed twice.

One host program controls a device at a time. The device keeps a single
sequence space and answers whoever sent the command, so two programs that
interleave commands will disturb each other's numbering.

Addresses
~~~~~~~~~

The device's MAC address and IPv4 address are parameters of the top level,
set when the bitstream is built. Their defaults are ``02:00:00:00:00:01``
and ``192.168.1.2``. The device listens on UDP port 20480 (``0x5000``).
It sends every reply from UDP port 20480 to the source MAC address, IPv4
address and UDP port of the frame that carried the command, so it needs no
ARP cache and never sends an ARP request of its own.

Receive checks
~~~~~~~~~~~~~~

The receive side checks every frame completely, FCS and checksums
included, before the frame is placed in the receive FIFO. A frame that
fails a check is dropped without a reply and counted. Only a frame that
passes every check below is passed on, so a command never takes effect
from a frame that was cut short or corrupted.

.. list-table:: Receive checks, in the order they apply
   :header-rows: 1

   * - Check
     - A frame is passed on when
     - Counter on failure
   * - Preamble
     - its preamble, or its SFD where ``RX_CTL`` rises on the SFD with no preamble octet before it, started after the port's reset ended
     - none
   * - Length
     - it is 64 to 1,518 bytes long, FCS included
     - ``eth_rx_dropped``
   * - FCS
     - its CRC-32 is correct
     - ``eth_rx_fcs_errors``
   * - Destination MAC
     - it is the device's address, or broadcast for an ARP frame
     - none
   * - EtherType
     - it is ``0x0800`` (IPv4) or ``0x0806`` (ARP). Frames with an 802.1Q tag are dropped
     - none
   * - ARP
     - hardware type 1, protocol type ``0x0800``, lengths 6 and 4, operation 1 (request) and the target protocol address is the device's IPv4 address
     - none
   * - IPv4 header
     - version 4, header length 5 words (no options), total length at least 28 and no longer than the frame, MF clear and fragment offset zero, protocol 17, destination the device's IPv4 address, header checksum correct
     - ``eth_rx_dropped``
   * - UDP header
     - destination port 20480, UDP length equal to the IPv4 total length minus 20, checksum correct or zero
     - ``eth_rx_dropped``
   * - Command size
     - the UDP payload is at least 16 bytes
     - ``eth_rx_dropped``
   * - FIFO room
     - the receive FIFO has room for the whole frame
     - ``eth_rx_overflow``

The TTL, DSCP, ECN, identification and source address of the IPv4 header
are not checked. The Ethernet padding of a short frame is ignored, because
the UDP length gives the payload size. The counters are 32-bit registers of
the register map that wrap around, and ``eth_rx_frames`` counts the frames
that pass.

The receive FIFO holds 6,144 bytes, which is room for a full window of
four commands of the largest size (1,082 bytes each without the FCS) and
a few ARP requests, so a host that keeps to the window does not overflow
it.

An ARP request for the device's address is answered with an ARP reply
(operation 2) that gives the device's MAC address, sent to the requester's
hardware address. Every other ARP frame is ignored, and ICMP is not
answered, so a ``ping`` gets no reply. A host checks that a device is
present with a register read of ``ID``.

Replies leave with an IPv4 header of version 4, header length 5, DSCP 0,
identification 0, DF set, TTL 64 and protocol 17, and with a correct UDP
checksum. The frame is padded to 60 bytes before the FCS where needed.

Command and reply header
~~~~~~~~~~~~~~~~~~~~~~~~

The UDP payload starts with a 16-byte header. The fields of the command
and reply headers are little-endian, like the content in SDRAM. The
Ethernet, IPv4 and UDP headers are in network byte order as usual.

.. list-table:: Command header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - ``opcode``
     - command, see the command table
   * - 1
     - ``version``
     - protocol version, 1
   * - 2 to 3
     - ``length``
     - data length in bytes, see the command table
   * - 4 to 7
     - ``sequence``
     - sequence number of the command
   * - 8 to 11
     - ``session``
     - the session the host believes current, or 0 when it knows none
   * - 12 to 15
     - ``address``
     - register or SDRAM byte address

Register and memory writes carry ``length`` data bytes after the header,
and the UDP payload must be ``16 + length`` bytes long. Reads carry no
data and their payload is 16 bytes long.

.. list-table:: Reply header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - ``opcode``
     - copied from the command
   * - 1
     - ``status``
     - see the status table
   * - 2 to 3
     - ``length``
     - data bytes that follow, nonzero only for a read with status ``OK``
   * - 4 to 7
     - ``sequence``
     - copied from the command
   * - 8 to 11
     - ``session``
     - the device's current session number
   * - 12 to 15
     - ``ack``
     - the sequence number the device expects next. Every command of this session numbered below it has been carried out, or refused as a bad command

Commands
~~~~~~~~

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - ``length``
     - ``address``
     - Data in the reply
   * - 1
     - register read
     - 4
     - multiple of 4, below ``0x1000``
     - 4 bytes, the register's value
   * - 2
     - register write
     - 4
     - multiple of 4, below ``0x1000``
     - none
   * - 3
     - memory write
     - 8 to 1,024, a multiple of 8
     - multiple of 8, with ``address + length`` at most ``0x0800_0000``
     - none
   * - 4
     - memory read
     - 8 to 1,024, a multiple of 8
     - multiple of 8, with ``address + length`` at most ``0x0800_0000``
     - ``length`` bytes from ``address`` up

Data byte ``i`` of a memory command belongs to SDRAM byte ``address + i``.
A register command moves one 32-bit register. The register block refuses
an address that is not in the register map and a write to a read-only
register, and the command is then answered as a bad command.

No register has a side effect on read. Every sticky status bit is cleared
by writing one to it. A read can therefore be repeated, or executed again
after a port reset, without changing the device.

A command with another opcode, with a ``length``, ``address`` or payload
size outside these rules, or refused by the register block, is a bad
command. It takes its sequence number like any other command, has no
effect and is answered with status ``BAD_COMMAND``, and that reply is kept
in the reply store. Sending the same command again therefore gives the
same answer, and the numbering moves on.

Status codes
~~~~~~~~~~~~

.. list-table:: Reply status
   :header-rows: 1

   * - Code
     - Status
     - Meaning
     - Reply kept in the store
   * - 0
     - ``OK``
     - the command has executed
     - yes
   * - 1
     - ``BAD_COMMAND``
     - the command broke a command rule or was refused by the register block, and has no effect
     - yes
   * - 2
     - ``NOT_READY``
     - the memory side was in reset, so the memory command did not complete. The sequence number is not used up
     - no
   * - 3
     - ``AHEAD``
     - the sequence number is above ``ack``. Nothing was executed
     - no
   * - 4
     - ``STALE``
     - the sequence number is below ``ack`` and its reply is no longer in the store
     - no
   * - 5
     - ``SESSION``
     - the command's session is not the device's. Nothing was executed
     - no
   * - 6
     - ``VERSION``
     - the command's version is not 1. Nothing was executed
     - no

A memory command that meets a memory reset in the middle may have written
part of its data. It is answered with ``NOT_READY`` and the host sends it
again, which writes the same bytes once more.

Sessions and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whenever the port's reset ends, the device starts a new session. It takes
a new 32-bit session number and sets the expected sequence number ``E`` to
0. The session number's bits 31 to 16 count the port resets since
configuration, from 1 up, wrapping from 65,535 back to 1. Bits 15 to 0 are
sampled from a free-running ``clk_ctl`` counter when the reset begins, so
the number is settled before the port leaves its reset. The
reset count lives in the register block and, unlike the registers, is
cleared only by configuration. Two sessions of one configuration
therefore never share a number, and 0 is never a session number.

A host that knows no session sends any command with ``session`` 0. The
device answers with status ``SESSION``, which gives the session number and
``E``, and the host numbers its commands from ``E`` onwards.

The device handles a command by these rules, in this order. The distance
``d`` is ``sequence - E`` taken modulo 2^32 as a signed number, so the
numbering wraps freely.

.. list-table:: Handling of a command
   :header-rows: 1

   * - Condition
     - Reply
     - Executed
     - ``E`` afterwards
   * - ``version`` is not 1
     - ``VERSION``
     - no
     - unchanged
   * - ``session`` is not the device's session
     - ``SESSION``
     - no
     - unchanged
   * - ``d = 0`` and the command is bad
     - ``BAD_COMMAND``, kept in the store
     - no
     - ``E + 1``
   * - ``d = 0``, a memory command, and the memory side is in reset
     - ``NOT_READY``
     - no, or in part
     - unchanged
   * - ``d = 0``
     - ``OK``, kept in the store
     - yes
     - ``E + 1``
   * - ``-4 <= d <= -1`` and the store holds this sequence number
     - the stored reply
     - no
     - unchanged
   * - ``d < 0`` otherwise
     - ``STALE``
     - no
     - unchanged
   * - ``d > 0``
     - ``AHEAD``
     - no
     - unchanged

Every reply carries the device's session and the ``E`` of the moment the
sender starts the reply, so the ack in a resent reply is the current one
and not the one it had when it was first sent. The ack is cumulative: a reply with
``ack = 9`` tells the host that every command up to 8 has executed, even
where their own replies were lost.

Window and reply store
~~~~~~~~~~~~~~~~~~~~~~

The window is four commands. A command is retired by the host when the
host has all it needs from it. A write (register or memory) is retired as
soon as any reply of the session carries an ack above its sequence
number, because an ack tells the host that it has executed. A read is
retired only by its own reply, because only that carries the data. Let
``L`` be the lowest sequence number that the host has not retired. The
host may send a new command numbered ``n`` only while ``n < L + 4``.

The reply store has four slots, and slot ``s mod 4`` holds the reply of
command ``s`` with its full sequence number as the tag and a valid bit.
A slot holds the 16-byte reply header and up to 1,024 data bytes. The
window rule makes four slots enough. When command ``E`` reaches the
device, the host has sent it, so ``E < L + 4`` and every command below
``E - 3`` is retired. The host may still ask for the replies of ``E - 3``
to ``E - 1``, and those are the ones in the other three slots. The slot
that command ``E`` takes belonged to ``E - 4``, which the host will never
ask for again.

The slot of command ``E`` is released (its valid bit cleared) when the
command starts to execute, before any read data is written into it, and
it becomes valid with its new tag when the command commits. A command that
ends with ``NOT_READY`` leaves its slot empty. A copy of ``E - 4`` that
arrives after that is answered ``STALE``, never with a reply that mixes
two commands. The valid bits are cleared by the port's reset.

Host rules
~~~~~~~~~~

Every host program must keep to these rules.

#. Keep at most four commands in the window, counted from the oldest
   command not retired, and retire reads only on their own reply.
#. After a time-out, send again every command in the window that is not
   retired, lowest first, with its old sequence number. A time-out of
   1 ms suits a host on the same link.
#. On ``AHEAD``, send again from the reply's ack. On ``NOT_READY``, send
   the command again after a short wait.
#. Ignore a reply to a command that is already retired, and every reply
   from a session that the program has already left.
#. A ``STALE`` reply to a command that is not retired means that the
   program broke the window rule. Treat it as a fatal error.
#. A reply with a session number that the program has never seen means
   that the port was reset. Adopt the new session, number the commands
   that are not retired from the reply's ack in their old order, and send
   them again.
#. A command that writes ``COMMAND.host_reset`` is retired by any reply
   from a new session and is never sent again. Its own reply is usually
   lost in the reset, and sending it again under rule 6 would reset the
   port once more, without end.

Rule 6 means that a command that was in the window when the port was reset
may execute twice, once in each session, because the program cannot tell
whether it ran before the reset. Writes and reads do no harm when repeated,
with two exceptions that the program must allow for. A write-one-to-clear
that runs again also clears a bit that was raised in between. A read that
runs again may return the value of a write that followed it in the old
session, as the example of a port reset below shows.

Receive pipeline
~~~~~~~~~~~~~~~~

The receive side on ``clk_eth_rx`` checks each frame and writes it into
the receive FIFO, and publishes it to ``clk_sys`` only when the whole
frame has passed its checks. The FIFO crosses to ``clk_sys`` as a
Gray-coded count of whole frames, which steps by one per frame. On
``clk_sys`` a frame then goes through three stages.

#. Parse reads the headers from the FIFO, and reads ``E``, the session
   number and the reply store's tags and valid bits to decide how the
   command is handled.
#. Execute releases the command's slot, makes the register or SDRAM
   access and writes any read data into the slot.
#. Commit writes the slot's tag and valid bit and the new ``E``, frees the
   frame in the FIFO and queues the reply for the sender.

The sender takes queued replies in order and sends each one, reading a
stored reply from its slot while it goes out. ARP replies share the
sender.

Parse reads state that commit writes, so the pipeline has three stalls.
The register that holds the distance of a frame's sequence number to ``E``
also takes a commit in the same cycle through a bypass, as the host-port
section describes, but with the first stall in place it never needs to.

#. Parse does not start on a frame until the frame before it has
   committed. Parse then reads ``E`` and the store in the cycle after the
   commit.
#. Execute does not release a slot while a reply from that slot is queued
   or being sent.
#. Commit waits for room in the sender's queue.

The first stall costs nothing at line rate. The shortest command frame
takes 84 byte times on the wire (672 ns) with its preamble and gap, and a
register command parses, executes and commits well within that. The second
matters only when a long stored reply is sent again. A 1,024-byte reply
takes 8.85 us on the wire, while the register commands behind it execute
in well under 1 us each.

The largest command or reply frame is 1,086 bytes, and 1,106 byte times
with the preamble and gap. A host that streams 1,024-byte memory writes
therefore loads at most 1,024/1,106 of 1 Gb/s, 926 Mb/s, and needs a
round trip of no more than four frame times (35.4 us) to do so. With a
round trip of 100 us the window limits the rate to 4 x 8,192 bits per
100 us, 328 Mb/s, and 128 MiB then takes 3.3 s to load.

Resets
~~~~~~

A port reset asserts ``rst_host`` on ``clk_sys`` and ``rst_eth_rx`` on
the receive side together, so both ends of the receive FIFO are reset at
once. It comes with configuration, with a loss of lock of the system PLL
and with ``COMMAND.host_reset``, whose own reply can then be lost. It
clears the FIFO, the pipeline, the sender's queue and the reply store's
valid bits, aborts a frame being sent (the host sees it fail its FCS) and
starts a new session with ``E = 0``. A register write
or SDRAM access that was handed over when the reset came may or may not
complete. The register block, the SDRAM and their contents are not
touched. The receive side takes the first frame whose preamble starts
after the reset has ended, and drops a frame that was already arriving.

A reset of the memory side alone (``COMMAND.memory_reset``, for example)
leaves the port and its session running. It starts only once every write
answered ``OK`` is in the SDRAM, because ``OK`` means that the command has
executed. A memory command that finds the
memory side in reset, or meets the reset while it runs, is answered
``NOT_READY`` and does not use up its sequence number, and the port never
waits on a handshake with a side in reset. The register block is reset
only with the system PLL, which resets the port as well, so register
commands never see it in reset.

Examples
~~~~~~~~

All examples start in session ``0x0001_2A7C``. They use
``PHASE_INCREMENT[0]`` at ``0x100``, a pending stream setting that nothing
sees until a commit, which holds ``0x11``.

Lost read reply
^^^^^^^^^^^^^^^

This is the case that the reply store exists for. The host reads a
register and then writes it, and the reply to the read is lost.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends
     - Device does
     - Reply
   * - 1
     - 7, register read ``0x100``
     - executes, stores the reply with data ``0x11``
     - 7 ``OK``, ack 8, data ``0x11``, lost
   * - 2
     - 8, register write ``0x100`` = ``0x22``
     - executes
     - 8 ``OK``, ack 9
   * - 3
     - 7 again, after its time-out
     - ``d = -2``, slot 3 holds 7, sends the stored reply
     - 7 ``OK``, ack 9, data ``0x11``

The ack of 9 in step 2 tells the host that 7 has executed but not what it
read, so the host keeps 7 in its window until step 3. Had the device run
the read again, it would have returned ``0x22``.

Duplicate
^^^^^^^^^

The network delivers a memory write numbered 12 twice, a few
microseconds apart. The first copy executes and takes slot 0. The second
is parsed after the first has committed, sees ``E = 13`` and ``d = -1``,
and gets the stored reply of 12 again. The SDRAM is written once.

Back-to-back frames
^^^^^^^^^^^^^^^^^^^

The host sends 20, 21 and 22 with the shortest gap. Frame 21 is in the
FIFO while 20 executes and waits there until 20 commits, so parse sees
``E = 21`` and 21 executes. If parse had read ``E`` at once it would have
seen 20, answered ``AHEAD`` and dropped every second frame of a burst.
Had a copy of 20 been next in the FIFO instead, it would have been
executed a second time.

Port reset in the middle of a window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The host sends 30 (register read ``0x100``) and 31 (register write
``0x100`` = ``0x22``). Both execute, and the reply to 30 is lost. The port
is then reset and starts session ``0x0002_91D5`` with ``E = 0``.

.. list-table::
   :header-rows: 1

   * - Step
     - Host sends
     - Device does
     - Reply
   * - 1
     - 30 again, session ``0x0001_2A7C``
     - wrong session
     - 30 ``SESSION``, session ``0x0002_91D5``, ack 0
   * - 2
     - 0, register read ``0x100``, new session
     - executes
     - 0 ``OK``, ack 1, data ``0x22``
   * - 3
     - 1, register write ``0x100`` = ``0x22``, new session
     - executes
     - 1 ``OK``, ack 2

The host could not know that 30 and 31 had executed before the reset, so
it sent both again in the new session. The read now returns ``0x22``, the
value of the write that followed it. The reply to 31 (ack 32, session
``0x0001_2A7C``) that arrives late is ignored. A delayed copy of 31 that
reaches the device is answered ``SESSION`` and never executes in the new
session.

Model checking
~~~~~~~~~~~~~~

The ordering and replay rules above were checked with two Murphi models in
``model/protocol`` before the port's RTL was written. ``make model`` runs
both with rumur and fails on any violation, deadlock, compile error,
time-out or output that is not a finished run. ``make model-negative`` runs
each model once for every fault switch in it, with that fault built in,
and fails unless each one is caught by the assertion named next to its
switch. Both targets take the time limit (``MODEL_TIME_LIMIT``, 300 s) and
thread count (``MODEL_THREADS``, 2) from the environment. The generated
verifiers, their logs and a summary go to ``build/protocol`` unless
``PROTOCOL_WORK`` says otherwise.

Message model
^^^^^^^^^^^^^

``host_messages.m`` has one host, the device port and a network that
loses, duplicates and reorders messages, with up to two messages in
flight each way. The host issues three commands, each a read or a write of
one register, with a window of two and a store of two slots. The host
sends any command in its window again at any time, so every time-out is
covered. Any command can find its target in reset and be answered
``NOT_READY``, as a memory command can, and the port can be reset once,
which starts a second session. A message that the receiver's state does
not expect stops the check.

One command of the first session may be a write of ``COMMAND.host_reset``.
When it executes, the port reset is requested and lands at any later point,
so commands behind it may still execute in the old session. The reset the
model allows is then this one, and no other reset comes. The host keeps
rule 7. A reply from a new session retires the reset command, whether it
executed or the port was reset for another cause while it was outstanding,
and the host numbers only the other commands again.

Pipeline model
^^^^^^^^^^^^^^

``rx_pipeline.m`` fires one rule per ``clk_sys`` cycle. Parse, execute and
commit are registers with the stalls listed above and no bypass, and
every stage reads the state as it was at the start of the cycle. The
tables are ``E``, the session number and a reply store of two slots with
tags, valid bits and data, and sequence numbers wrap modulo 8. Frames
arrive whole from the network side with any number near ``E``, from the
current session or the one before. A register access takes one or two
cycles, a read cut off by a reset of its target leaves partial data in its
slot, and the sender may stay on a stored reply for any number of cycles.
Command 3 of the first session writes ``COMMAND.host_reset``. Its reset
lands in any cycle after it executes, or the port is reset on its own
first, and by rule 7 no frame of the second session carries it.
A reference device without a pipeline handles each frame completely when
the frame is parsed, and every reply sent must match the reference's.

Properties
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - a stored reply is resent only for the command that owns its slot
     - a stored reply is sent only from a valid slot that holds its command, and the slot is not changed while the reply goes out
   * - Data
     - a read returns the value of the last write before it in sequence order, or after a port reset the value of a write issued in the old session
     - every reply equals the reference's, read data included
   * - Order
     - within a session commands execute in sequence order, each exactly once, and never in a session other than their own
     - a command commits only as the next one in sequence
   * - Unexpected messages
     - a reply from an unknown session that is not a ``SESSION`` reply, an ack above the highest number sent, a reply to a number never used or belonging to another command, a ``STALE`` reply to an outstanding command
     - not applicable
   * - Deadlock
     - no state without a successor, and from every state all commands can still be retired
     - from every state the pipeline can still drain

Deadlock is checked with rumur's ``--deadlock-detection stuck`` and with a
``liveness`` property, which rumur proves by showing that a state that
satisfies it can be reached from every state.

Sizes and what the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The models use the smallest sizes at which requests collide. Two commands
in flight already meet on the one register, and the third lets a write
retire on a cumulative ack while an older read still waits for its data.
The pipeline model first ran with a FIFO of two frames and a sender's
queue of two replies. It had explored more than 4 million states when it
was stopped at the 300 s limit, so both are one deep now. One frame waiting
behind one in flight is enough for back-to-back frames, and one queued
reply plus the one being sent is enough for a queued or active reply to
meet an execution on its slot. Every fault variant was also caught at the
larger sizes.

The models leave out the following, and the RTL testbench covers it.

* Memory commands, bad commands and ``VERSION`` replies. A bad command is
  stored like a good one, and a version error is handled like a session
  error.
* Frame checks, checksums, ARP and the ``clk_eth_rx`` crossing. A frame
  that fails a check is dropped, which the message model covers as a loss.
* Sequence numbers wrapping in the message model (the pipeline model wraps
  them) and more than one port reset in either. A reset command is issued
  only in the first session, so a reset command after a port reset, or two
  reset commands, are not covered.
* A window of four. At a window of two the host cannot have a read
  outstanding, the write after it retired and a third command outstanding
  at a port reset, so that renumbering around a gap is not reached.
* Time. Neither model knows how long a time-out is or how fast the sender
  is, so the results hold for any timing.

Results
^^^^^^^

These figures come from ``make model`` and ``make model-negative`` with
rumur 2025.02.02, on two threads for the models and one for the variants.
The times are wall-clock times on a 15-core machine shared with other
jobs (load average near 20). The two models took 63 s together and the
eleven variants 12 s, compiling left out. The state counts of a model do not depend on the
thread count, and on one thread a variant gives the same counterexample
on every run.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``host_messages``
     - no error
     - 2,050,788
     - 19,190,937
     - 45.8
   * - ``rx_pipeline``
     - no error
     - 94,331
     - 2,922,223
     - 17.1

.. list-table:: Fault variants
   :header-rows: 1

   * - Switch
     - Fault
     - Caught by
     - States to the error
     - Test case
   * - ``FAULT_NO_STORE``
     - a repeated command is executed again
     - command executed twice
     - 201
     - ``lost-read-reply.txt``
   * - ``FAULT_NO_SESSION``
     - no session check, numbering restarts at 0 after a reset
     - command of an older session executed
     - 57
     - ``old-session.txt``
   * - ``FAULT_NO_ORDER``
     - a command ahead of ``E`` is executed
     - command executed ahead of an earlier one
     - 33
     - ``ahead.txt``
   * - ``FAULT_WIDE_WINDOW``
     - the host's window is one more than the store
     - stored reply missing for an outstanding command
     - 75,780
     - ``window-overrun.txt``
   * - ``CHECK_STRICT_READ``
     - no fault, the data rule without the allowance for a port reset
     - read returned a value other than the last preceding write
     - 121,033
     - ``reset-reissued-read.txt``
   * - ``FAULT_PARSE_EARLY``
     - parse does not wait for the previous commit
     - stored reply was not valid when it was sent
     - 11,661
     - ``duplicate-back-to-back.txt``
   * - ``FAULT_NO_SLOT_INTERLOCK``
     - execute releases a slot whose reply is queued or being sent
     - stored reply was overwritten while it was sent
     - 5,347
     - ``resend-overwrite.txt``
   * - ``FAULT_TAGS_KEPT``
     - the reply store's valid bits survive a port reset
     - stored reply belongs to another command
     - 77,064
     - ``reset-valid-bits.txt``
   * - ``FAULT_LATE_INVALIDATE``
     - a slot is released only at commit
     - stored reply belongs to another command
     - 13,885
     - ``aborted-read-slot.txt``
   * - ``FAULT_RESET_RESENT`` (message model)
     - the host numbers the reset command again after a port reset
     - reset command executed in a session after its own
     - 2,518
     - ``reset-command-retired.txt``
   * - ``FAULT_RESET_RESENT`` (pipeline model)
     - a frame of the second session carries the reset command
     - reset command executed in a session after its own
     - 11,605
     - ``reset-command-retired.txt``

Findings
^^^^^^^^

The models decided the following rules, each of which is stated above.

* With the sender finishing a stored reply in two cycles, the variant
  without the slot interlock passed, because replies never queued up
  behind a slow one. The sender now stays on a reply for any number of
  cycles, and the counterexample is a read whose reply is still going out
  when the command one window later takes its slot. That is why execute
  waits for the sender, and why a resent 1,024-byte reply is a test case.
* A read cut off by a reset of its target would leave part of its data in
  a slot that still carries the tag of the command four places earlier. A
  copy of that command would then get mixed data. The slot is therefore
  released when execution starts, and ``NOT_READY`` does not use up the
  sequence number.
* The valid bits of the store must be cleared by the port's reset. Kept,
  they answer a command of the new session with a reply of the old one
  once the old session's numbers have wrapped.
* A read that the host sends again after a port reset can see a write that
  followed it in the old session. No device rule can prevent that, so the
  host rules say it.
* A write may retire on a cumulative ack but a read may not, and the
  window counts from the oldest command not retired. A window of three
  with a store of two loses the reply of an outstanding read.
* Rule 7 came with the top-level cases, after the models were first run,
  and both models now carry it. A host that numbers the reset command
  again like any other command (``FAULT_RESET_RESENT``) makes the reset
  command run in the session after its own. In the shortest trace the
  port is reset for another cause while the command is outstanding, the
  host learns the new session from the ``SESSION`` reply to a resend and
  sends the reset command again, which resets the port a second time. A
  reset command whose own reply is lost does the same without end.

Test cases
~~~~~~~~~~

Each counterexample, and each example above, is kept as a test case for
the port's RTL in ``tests/cases/protocol``, one plain-text file per case.
A line is a step, and ``#`` starts a comment. Numbers are decimal or
``0x`` hexadecimal. A register address may be given by its name in the
register map. The cases use ``PHASE_INCREMENT[0]``, which nothing sees
until a commit.

Steps are taken in order. A ``send`` step is done when its frame starts to
leave the PHY model, which sends queued frames back to back with the
shortest gap. A ``reset`` step takes effect at once. An ``expect`` step
waits for the next reply that the device sends, so a ``send`` after an
``expect`` goes out only once that reply has arrived. Where the ack of a
reply depends on how the commits and the sender fall in time, the case
gives a range.

.. list-table:: Test case steps
   :header-rows: 1

   * - Step
     - Meaning
   * - ``preset register A V``
     - before the test, the testbench sets register ``A`` to ``V`` through the register block
   * - ``preset expected N``
     - the testbench forces ``E`` to ``N`` when the first reset ends (simulation only)
   * - ``sync``
     - send a register read of ``ID`` with session 0 and expect ``SESSION``. Its session becomes the current one, the one before becomes the previous one, and its ack is the next sequence number
   * - ``send N OP [session=previous] [copies=K]``
     - send command ``N`` in the current session, or in the previous one. ``OP`` is ``read A``, ``write A V``, ``memread A L`` or ``memwrite A L P``, where data byte ``i`` of a memory write is ``(P + i) mod 256``. ``copies`` sends the frame ``K`` times back to back
   * - ``expect N STATUS ack=M [data=V] [session=new]``
     - the next reply answers command ``N`` with ``STATUS`` and ack ``M``, or an ack from ``M`` to ``K`` where the case writes ``ack=M..K``. A read carries ``V``, a register value or ``pattern P``. The reply's session is the current one, or with ``session=new`` any other
   * - ``reset port``, ``reset port on``, ``reset port off``
     - pulse the port's reset for 16 ``clk_sys`` cycles, or assert or release it
   * - ``reset port after N``
     - pulse the port's reset when the last byte of frame ``N`` has left the PHY model
   * - ``reset memory on``, ``reset memory off``
     - assert or release the memory side's reset
   * - ``check register-reads A K``, ``check register-writes A K``, ``check memory-writes A K``
     - the testbench's monitor on the port's register or memory interface has seen ``K`` accesses of that kind starting at ``A`` since the test began
   * - ``wait US``
     - wait ``US`` microseconds before the next step

.. list-table:: Test cases
   :header-rows: 1

   * - File
     - Case
   * - ``lost-read-reply.txt``
     - read then write of one register, the read's reply lost and the read sent again
   * - ``duplicate-back-to-back.txt``
     - a copy of a write right behind it, then a read
   * - ``resend-after-commit.txt``
     - a read and its copy back to back with the first reply taken as lost, then again on a slot that holds the older tag
   * - ``back-to-back.txt``
     - three commands with the shortest gap, all executed
   * - ``old-session.txt``
     - a copy from the old session after a port reset
   * - ``ahead.txt``
     - a command above ``E``, then the commands in order
   * - ``window-overrun.txt``
     - a host that sends five commands and then asks again for the first
   * - ``resend-overwrite.txt``
     - a 1,024-byte read reply sent again while the command four places later executes
   * - ``aborted-read-slot.txt``
     - a memory read refused during a memory reset, then a copy of the command four places earlier
   * - ``reset-valid-bits.txt``
     - a port reset after the numbering wrapped, then old numbers in the new session
   * - ``reset-reissued-read.txt``
     - the example of a port reset in the middle of a window
   * - ``reset-mid-window.txt``
     - a port reset while a frame is in the pipeline, then the commands sent again
   * - ``first-frame-after-reset.txt``
     - a frame that starts during a port reset and one that starts right after it
   * - ``reset-command-retired.txt``
     - a reset command in the window at a port reset, retired by the new session, then a reset command that runs
