Host port implementation
========================

The host port carries out the Host protocol section of the specification.
``host_port`` holds the RGMII I/O cells (``host_rgmii``) and the logic behind
them (``host_core``). A frame goes through the receive side on ``clk_eth_rx``,
the receive FIFO, the command pipeline on ``clk_sys`` and the sender, which
also runs on ``clk_sys``.

.. list-table:: Blocks
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``host_rgmii``
     - ``clk_eth_rx``, ``clk_sys``, ``clk_sys_90``
     - ``DELAYG`` and ``IDDRX1F`` on ``RXD`` and ``RX_CTL``, ``ODDRX1F`` and ``DELAYG`` on ``TXD``, ``TX_CTL`` and ``TXC``
   * - ``host_receive``
     - ``clk_eth_rx``
     - preamble, FCS and header checks, FIFO writes
   * - ``host_fifo``
     - both
     - 1,536 x 32 receive FIFO, frame count and released count in Gray code
   * - ``host_commands``
     - ``clk_sys``
     - parse, execute and commit, register bus, SDRAM host port, reply store, reply queue
   * - ``host_transmit``
     - ``clk_sys``
     - checksums, frame assembly, FCS

Receive side
------------

The I/O cells give one byte per ``RXC`` cycle, with ``RX_DV`` from the rising
edge and ``RX_DV`` xor ``RX_ER`` from the falling edge. ``host_receive`` checks
every field of the receive checks table as its byte goes past, and keeps
running ones' complement sums of the IPv4 header and of the UDP datagram with
its pseudo header. The UDP sum stops at the UDP length, so Ethernet padding is
left out. A frame with ``RX_ER`` set in any byte is counted as an FCS error.

Every frame is written into the FIFO as it arrives, whether or not it will
pass. The record of a frame is one record word and then the frame itself,
FCS included, starting two bytes into its first word. The two bytes of padding
put the command data, at frame byte 58, on a word boundary. The record word is
written last.

.. list-table:: Record word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ARP request
   * - 22 to 11
     - words in the record, record word included
   * - 10 to 0
     - frame bytes, FCS included

When the frame ends, the receive side decides within three cycles. A good
frame gets its record word and the frame count steps by one. A frame that
failed is dropped by moving the write pointer back to its record word, and the
counter of the first failed check in table order is pulsed. A frame that does
not fit stops being written at the first word without room and is counted as
an overflow if every other check passed.

The checks are pipelined so that no path in ``clk_eth_rx`` spans more than a
few levels of logic. A one-hot register marks the header byte that is
expected next, so each field check compares the byte with a constant and
never decodes the byte count. The checksum folds run every cycle behind the
sums. A frame that passes its length checks ends its UDP datagram at least
four bytes before its last byte, so the folded results have settled when the
frame ends. The length rules are prepared while the header goes past. With
the byte after the IPv4 total length we register the total length plus 18,
the total length minus 20 and whether it is at least 28, and with the byte
after the UDP length we compare the UDP length with both. At the end of the
frame only the total length plus 18 is still compared, with the frame's
byte count. A frame too short to reach those bytes fails the 64-byte rule
anyway. In the first cycle after the end the FCS result is registered, in
the second the length checks and the combined results, and the third gives
the verdict. The FIFO-full flag is registered as well and trails the write
count by one cycle. A word is written at most every fourth cycle, so the flag
has always caught up when it is used.

The I/O cells and the byte register delay the line by three ``RXC`` cycles.
After ``rst_eth_rx`` ends, the receive side therefore ignores anything it sees
in its first three cycles and skips that frame whole, and takes the first
frame whose preamble is sampled on the first ``RXC`` edge after the reset
ends. A frame may lose any number of its seven preamble octets on the way,
as IEEE 802.3 clause 35 allows, so the receive side starts a frame on its
SFD (0xD5) whether or not 0x55 octets came before it. A frame whose first
octet is neither is dropped.

Receive FIFO
------------

The FIFO holds 1,536 words of 32 bits (6,144 bytes) in four EBRs, one per
byte lane in the 2,048 x 9 mode. Three EBRs in the 512 x 36 mode would hold
it as well, but their outputs would need a block select, and the EBR's clock
to output (4.1 to 4.3 ns at grade 8 and 5.05 ns at grade 7 in the timing
report of ``make host-ooc``) leaves no room for it at 166 MHz. The FIFO is a
``block_ram_registered_two_clock`` memory, written on ``clk_eth_rx`` and read
on ``clk_sys``, whose read data comes from the EBRs' own output registers
(0.84 ns clock to output at grade 7). A word therefore reaches
``host_commands`` two ``clk_sys`` cycles after its address, as at release 1.0
when a fabric register sat behind the EBR, and the parse timing is unchanged.
Without the output register the EBR route into that fabric register limited
``clk_sys`` at grade 7 on every seed, because only 0.97 ns of the 6.02 ns
period remained for it. The write side
publishes complete frames by an 8-bit Gray count of frames, which steps by
one per frame.
``clk_sys`` reads the records in order and works out the next record's
address from the word count in the record word, so no address crosses. Both
Gray counts are registered again after they are decoded to binary.

At commit the command pipeline frees the record's words. Freed words are
handed back to the write side one per ``clk_sys`` cycle by a 12-bit released
count in Gray code, so that count also steps by one. The write side sees room
for ``1,536 - (written - released)`` words. The largest record, of a
1,518-byte frame, is 381 words, and the FIFO holds four of them.

Command pipeline
----------------

``host_commands`` is one state machine, so parse cannot start on a frame until
the previous frame has committed and freed its record. It reads the first 16
record words, one per cycle, and has the last of them two cycles later. The
opcode flags and the UDP length that a memory write must have are
registered the cycle after the opcode and length arrive, and the length
rules the cycle after that, while the session and address words are still
being read. In the cycle after the last word it registers the comparisons
with ``E``, the session, the slot tags and the address rules, and in the
cycle after that it decides from them. ``E`` and the store change only at
commit, so the comparisons cannot go stale in between.

The distance ``sequence - E`` is registered every cycle. Its register takes
``E + 1`` in the cycle of a commit, from a second subtractor that works on a
registered copy of ``E + 1``, so the distance never holds an ``E`` that a
commit has just replaced. With parse waiting for the commit this bypass is
never needed, but it keeps the compare correct if parse and commit ever
overlap, and the extra subtractor costs 16 ``CCU2C`` cells. The reply
store's tags and valid bits have no bypass and rely on the stall alone.
After a commit in cycle ``c`` the pipeline spends ``c + 1`` in the free step,
``c + 2`` waiting for a frame and ``c + 3`` to ``c + 20`` reading the header,
so the next compare comes 21 cycles after the commit at the earliest and sees the
filled slot. A command and its resend back to back, with the first reply
lost, are covered by the ``resend-after-commit`` case, and the resend gets the
stored reply.

.. list-table:: Decision, in order
   :header-rows: 1

   * - Condition
     - Next step
   * - ARP request
     - queue an ARP reply
   * - ``version`` is not 1
     - queue ``VERSION``
   * - ``session`` is 0 or not the current session
     - queue ``SESSION``
   * - ``d = 0``
     - wait for the slot, release it, execute
   * - ``-4 <= d <= -1`` and the slot holds ``sequence`` with its valid bit
     - queue the stored reply
   * - ``d < 0``
     - queue ``STALE``
   * - ``d > 0``
     - queue ``AHEAD``

Execute waits while a queued reply or the reply being sent belongs to the
slot. The busy flag it waits on is registered. Only this state machine
queues replies, so a slot cannot become busy while execute waits, and the
flag is at worst one cycle late in clearing. It then clears the slot's valid bit and checks the command rules. A bad
command commits at once with ``BAD_COMMAND``. A memory command that finds
``memory_in_reset`` high, or sees it rise before it is done, ends with
``NOT_READY`` and leaves the slot empty.

A register command runs the four-phase handshake of the register bus with
``reg_ack`` through two flops, and takes ``reg_rdata`` and ``reg_error`` in
the cycle that the synchronized acknowledge is seen. The status, the data
sum and the store write follow from those registers one cycle later, well
before the commit, which waits until the acknowledge has fallen again. A
memory write reads two FIFO words per SDRAM word and offers one burst of
``length / 8`` words with
``host_wr_last`` on the last one. It fetches both halves of a word in two
cycles, takes them in the two cycles after that and offers the word. The low
half of the next word is fetched in the cycle that the offer is taken, so a
burst runs at four cycles per SDRAM word while ``host_wr_ready`` stays high.
A memory read asks for ``length / 8`` words in one request and writes the
returning words into the slot. The data sum runs two stages behind the
words, so commit follows the last word after two cycles.

Commit waits for room in the reply queue, which holds two replies. It queues
the reply with the sender's MAC address, IPv4 address and UDP port, writes the
slot's tag, status, length, data sum and valid bit for ``OK`` and
``BAD_COMMAND``, steps ``E`` and frees the record.

Reply store
-----------

The store has four slots of 128 words of 64 bits in two EBRs, addressed by
slot and word. Register read data is kept in word 0. Each slot's header
(valid bit, tag, opcode, status, length) and the ones' complement sum of its
data sit in flops, so the sender can fill in the UDP checksum without reading
the data twice. The port's reset clears the valid bits and the tags.

Execute writes only a slot that no queued or outgoing reply uses, so the
sender never uses a word read in the cycle it is written. The store is a
``block_ram_registered`` memory, so its read data comes from the EBRs' output
registers two cycles after the address. The sender registers it once more,
and a word is ready four cycles after its address, one more than at release
1.0. The sender takes a data word every eight cycles and sets the first
address when it loads the header, so the extra cycle changes nothing at the
pins. The model of the memory reads a word written in the same cycle as
unknown. That happens only when a slot is filled while the sender's idle
address still points into it, and the unknown word is replaced in the next
cycle, long before the slot is sent.

Sender
------

The sender takes one reply from the queue, samples ``E`` and the session and
sums both checksums over 19 cycles. It then loads the preamble and the
58-byte header into a shift register and sends a byte per cycle, followed by
the slot's data, padding to 60 bytes and the FCS. A gap of 12 byte times
follows each frame. The checksums add 22 cycles ahead of the preamble, so a
reply without data takes 106 cycles in all against the 84 byte times of the
shortest frame with its preamble and gap.

The terms of the sums are registered before they are added, and the one-hot
step picks the term of the next cycle, so the 19 cycles stay as they were.
The sums are cleared in every state but the summing one, so the adders feed
their flops through one gate. The byte count's last value in each state is
flagged one cycle ahead from a compare with the value before it (for the data,
the length minus two, registered when the header is loaded), so no compare
sits in the count's own loop.
The header is loaded without its two checksums, which are registered in the
same cycle and written into the shift register with its first shift, long
before their bytes go out. Each byte then passes one more register before the
CRC sees it, and the FCS is put in at that stage. ``tx_byte`` therefore lags
the sender's own count by two cycles instead of one. The 22 and 106 cycles
above count the sender's states and are unchanged.

``TXD`` and ``TX_CTL`` leave from ``ODDRX1F`` cells on ``clk_sys`` with the
low nibble in the first half of the cycle. ``TXC`` comes from an ``ODDRX1F``
on ``clk_sys_90`` that sends 1 then 0. Every transmit output then passes a
``DELAYG`` in its I/O cell, with 2 taps on the data and 0 on ``TXC``, so the
rising edge of ``TXC`` lies about 1.95 ns after the data changes. The
interface timing below explains the taps.

PHY pins
--------

``phy_reset_n`` is held low for 1,250,000 ``clk_sys`` cycles (10 ms) after
configuration and then stays high. A port reset does not reset the PHY,
because the link would then drop for the time that autonegotiation takes.
MDIO is not used. ``phy_mdc`` stays low and ``phy_mdio`` is released, so the
PHY must be strapped for 1000 Mb/s full duplex with its receive clock delay on
and its transmit clock delay off. ``TXC`` already lags the data by a quarter
period when it leaves the FPGA, and a PHY that delayed it again would sample
next to the data changes.

Interface timing
----------------

Both directions carry the clock a quarter period after the data, as in the
internal-delay option of the RGMII specification (Reduced Gigabit Media
Independent Interface, version 2.0, section Timing Specifics). The PHY delays
``RXC`` itself, and we delay ``TXC`` by launching it from ``clk_sys_90``. The
budget below is judged at the FPGA pins with these figures of that section:

.. list-table:: RGMII figures used
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Use
   * - ``TsetupR``, ``TholdR``
     - 1.0 each
     - data valid at our pins around every ``RXC`` edge
   * - ``TsetupT``, ``TholdT``
     - 1.2 each
     - what our pins must give around every ``TXC`` edge
   * - ``TskewT``
     - -0.5 to 0.5
     - clock-to-data skew that a PHY with its own transmit delay expects

The receive figures are assumed to hold at our pins. That needs a PHY that
meets the transmitter figures of the section with its delay on, and a board
whose ``RXC`` to ``RXD`` skew stays inside the 0.2 ns between the two pairs of
figures. The other assumed figures, none of which is measured, are in the
table below.

.. list-table:: Assumed figures (``flow/rgmii_report.py``)
   :header-rows: 1

   * - Figure
     - Value
     - Used by
   * - DCCA and primary clock tree to the I/O cells
     - 0.68 to 1.28 ns
     - receive
   * - ``clk_sys`` to ``clk_sys_90`` skew at the RGMII I/O cells
     - 0.2 ns either way
     - transmit
   * - phase error of ``clk_sys_90`` against its set phase
     - 0.3 ns either way
     - transmit
   * - error of any half period of a system PLL output
     - 0.2 ns either way of the length its divider gives
     - transmit
   * - difference between the high times of ``clk_sys`` and ``clk_sys_90``, beyond that of their dividers
     - 0.1 ns
     - transmit
   * - ``DELAYG`` tap
     - 25 ps, give or take 10 ps on the transmit outputs
     - both

nextpnr gives every arc of a global net zero delay and the Trellis database
has no figure for the DCCA or the tree, so we take the 39 taps at 25 ps
(0.98 ns) that the vendor's ``SCLK_CENTERED`` input-delay setting uses to
cancel this tree, with 0.3 ns either side. The spread of the receive taps is
inside that range. The high times of the two system clocks are taken to
differ by less than either half period errs, because both come from the same
VCO through dividers of the same ratio. The delay line also adds an insertion
delay that the database lacks, and we take it to be the same in every I/O
cell that has the line, so it cancels between ``TXC`` and the data.

The PLL and tree figures should come from the ECP5 and ECP5-5G Family Data
Sheet. According to the ECP5 and ECP5-5G High-Speed I/O Interface technical
note (section Transmit Centered Interfaces), the external switching
characteristics of the data sheet give the data-valid-before and
data-valid-after times of a centred DDR transmit interface. That one pair of
figures would cover the phase error, the skew, the duty cycle and the cell
spread at once. The data sheet
was not at hand when this budget was written, so every PLL and tree figure
above is still assumed. The table of margins below says how far each one may
be exceeded.

The cell figures come from the Trellis database and the routed delays from
nextpnr. The routed delays are the same in the whole design (seed 1) and in
the harness below: 0.25 ns from the ``rgmii_rxc`` buffer to its DCCA, 0.05 ns
from each input buffer to its I/O cell, 0.15 ns from each PLL output to its
DCCA, nothing behind the DCCAs and 0.10 ns from each ``ODDRX1F`` to its
buffer.

.. list-table:: Cell figures in ns (``flow/rgmii_report.py``)
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - LVCMOS25 input buffer
     - 0.83 to 0.88
     - 0.86 to 0.94
   * - LVCMOS25 output buffer
     - 1.74 to 1.77
     - 1.84
   * - ``IDDRX1F`` setup and hold
     - 0.31 and 0.20
     - 0.35 and 0.22
   * - ``ODDRX1F`` clock to output
     - 0.74
     - 0.86 to 0.87

Receive
~~~~~~~

Time is counted from an ``RXC`` edge at its pin. The data reaches the
``IDDRX1F`` cells after its input buffer and routing, and the clock after its
own buffer, the route to the DCCA and the tree, so

``setup margin = TsetupR - setup + earliest clock - latest data``

``hold margin = TholdR - hold - (latest clock - earliest data)``

Without a delay on the data, the clock arrives 0.83 to 1.53 ns after it at
grade 8, and the hold margin is 1.0 - 0.20 - 1.53 = -0.72 ns. The design as
first built therefore missed the budget. Every ``RXD`` and ``RX_CTL`` input now
passes a ``DELAYG`` of 39 taps in its I/O cell before its ``IDDRX1F``, which
moves the data by 0.98 ns. The taps are given as a user value, because
``read_slang`` writes ``DEL_VALUE = 0`` beside a named mode and nextpnr then
packs 0 taps. Simulation sees the delay cells as wires.

Transmit
~~~~~~~~

Time is counted from a ``clk_sys`` edge at the PLL. The low nibble leaves on
the rising edge of ``clk_sys`` and the PHY samples it on the rising edge of
``TXC``. The high nibble leaves on the falling edge and is sampled on the
falling edge of ``TXC``. The data and ``TXC`` leave through the same kind of
cells, so ``TXC`` follows the data by the set phase of ``clk_sys_90`` less the
data taps, moved by the spread of the cells, the tree skew, the phase error
and the tap spread. With ``x`` for the time from a data change to the
following ``TXC`` edge,

``setup margin = x(earliest) - TsetupT - high-time difference``

``hold margin = H - half-period error - x(latest) - TholdT``

where ``H`` is the high time of ``clk_sys``, the time for which the low
nibble is on the pins. An output divider of ``N`` is high for ``N / 2`` VCO
periods, rounded down, so ``H`` is 4 ns with the divider of 4 at the
500 MHz VCO. The high nibble lasts the low time of ``clk_sys``, and ``TXC``
falls after the high time of ``clk_sys_90``, so on the falling edge the
hold is set by the low time of ``clk_sys_90``, which is also 4 ns. The
high-time difference enters only the setup on the falling edge, where it
moves ``TXC`` against the data. The half-period error enters both edges.
The margins are equal when ``x`` is centred on

``(4 ns - half-period error + high-time difference) / 2 = 1.95 ns``

The report takes ``H`` and the high time of ``clk_sys_90`` from their
dividers, so the budget rests on no assumed duty cycle. Release 1.0 divided
a 625 MHz VCO by 5, whose outputs were high for 2 of 5 VCO periods (3.2 ns).
The low nibble then had 3.2 ns, and the same report gives that harness a
hold margin of -0.704 ns at grade 8. The release 1.0 rows of the table
below therefore held only for a 50% duty cycle, which those dividers did
not give. With the 500 MHz VCO the harness rows are the same as before.

The PLL sets the phase of ``clk_sys_90`` in coarse steps of one VCO period
and fine steps of an eighth, which are 2 ns and 0.25 ns at 500 MHz, so the
phase alone can only give 2.0 or 1.75 ns. We keep 2.0 ns, exactly one
coarse step, and hold the data back by two delay taps (50 ps) in the I/O
cells. ``TXC`` passes a delay cell of 0 taps, so that the insertion
delay of the line is the same on all six outputs and cancels. At grade 8
``x`` then lies between 1.40 and 2.50 ns, both margins are 0.096 ns, and each
assumed figure may be exceeded by the amount in the table below before one of
the margins reaches zero.

.. list-table:: Transmit margin at grade 8 against each assumed figure
   :header-rows: 1

   * - Figure
     - Assumed
     - Largest value that still passes
   * - phase error of ``clk_sys_90``
     - 0.3 ns
     - 0.39 ns
   * - ``clk_sys`` to ``clk_sys_90`` skew
     - 0.2 ns
     - 0.29 ns
   * - half-period error
     - 0.2 ns
     - 0.29 ns
   * - high-time difference
     - 0.1 ns
     - 0.19 ns
   * - spread of a transmit tap
     - 10 ps
     - 58 ps

A PHY strapped with its own transmit delay would expect ``TXC`` within 0.5 ns
of the data changes (``TskewT``) and would miss by about 2 ns, which is why
the strap above turns that delay off.

.. list-table:: Least margins in ns, seed 1 of the harness and seed 2 of the whole design
   :header-rows: 1

   * - Design
     - Grade
     - Receive setup
     - Receive hold
     - Transmit setup
     - Transmit hold
   * - harness, no transmit taps
     - 8
     - 0.545
     - 0.253
     - 0.166
     - 0.066
   * - harness, no transmit taps
     - 7
     - 0.464
     - 0.202
     - 0.193
     - 0.093
   * - harness, 2 transmit taps
     - 8
     - 0.545
     - 0.253
     - 0.096
     - 0.096
   * - harness, 2 transmit taps
     - 7
     - 0.464
     - 0.202
     - 0.123
     - 0.123
   * - whole design, no transmit taps
     - 8
     - 0.545
     - 0.253
     - 0.166
     - 0.066
   * - whole design, 2 transmit taps
     - 8
     - 0.545
     - 0.253
     - 0.096
     - 0.096

The harness rows with taps come from ``make rgmii-check``. The harness rows
without taps are the same report on the harness built from the RTL before
the transmit taps went in. The whole-design row without taps is the report
run on the routed design of run 07c, seed 2, and the last row comes from
``scripts/run_pnr.sh 8 2`` on the design with the taps. Before the high-time
difference was counted, the report gave the untapped harness 0.266 ns of
setup margin at grade 8 against 0.066 ns of hold margin. At grade 7 the cells
spread less, so the margins are larger there.

Check
~~~~~

``flow/rgmii_report.py`` runs after routing. It finds the five receive and
five transmit data cells and the ``TXC`` cell, reads the delay taps, the
``TXC`` phase from the PLL settings and the cell figures of the grade in
``OUTPUT_GRADE``, and stops nextpnr when a pin is missing, a figure is not in
the database, a transmit data cell and ``TXC`` differ in having the output
delay line, or a margin is negative. ``flow/rgmii_harness/check.sh`` places
and routes ``host_rgmii`` with the system PLL on the real RGMII pins at both
grades and packs each bitstream. It then builds the harness without its delay
cells, whose receive hold margin of -0.72 ns must stop nextpnr, and runs the
report with an empty timing database, which must stop it as well. Last, a
copy of the grade 8 database whose ``ODDRX1F`` clock-to-output spreads by
0.5 ns either way must stop nextpnr on the transmit margins, and so must the
harness built with release 1.0's dividers of 5. Before any of this,
``flow/rgmii_harness/pll_sys_tb.sv`` runs ``pll_sys`` in the bench's PLL
model and checks that every 125 MHz output is high for 4 ns, that
``clk_sys_90`` rises 2 ns and ``clk_mem_read`` 0.75 ns after ``clk_sys``,
and that ``clk_ctl`` rises with it. With the dividers of 5 the same bench
must fail. ``make rgmii-check`` runs it.

Verification
------------

The testbench in ``tb/unit/host`` drives RGMII frames from a PHY model with an
``RXC`` 200 ppm slower than ``clk_sys``, and decodes every reply frame with
its FCS, IPv4 and UDP checksums. A register slave on ``clk_ctl`` answers as
the register block does and checks that a request is held until it is
acknowledged. A write of ``COMMAND.host_reset`` makes it pulse the port's
reset at once, so the reply to that command is lost. An SDRAM host-port model gives ``ready`` and read data with
random gaps and checks that every write burst is contiguous.

``make host-selfcheck`` runs the directed test and every case of
``tests/cases/protocol``. The directed test covers register and memory
commands of 8 to 1,024 bytes, each bad-command rule, ``VERSION``, every
receive check with its counter, ARP, and a stored 1,024-byte reply of
``E - 4`` that is still being sent when command ``E`` arrives.
At the top level, ``make tb-top-host-duplicates`` sends back-to-back copies
of every command kind through the RGMII pins, across the wrap of the
numbering and behind a full window. Every copy must get the stored reply
and the monitors must count one access per command.

``make host-ooc`` places and routes ``host_core`` out of context against
166 MHz on ``clk_sys`` and ``clk_eth_rx``, with the static placer and the six
EBRs pinned side by side in one row. ``HOST_SPEED`` picks the speed grade,
which is 7 unless given, and ``HOST_SEED`` the seed, which is 1 unless
given.
