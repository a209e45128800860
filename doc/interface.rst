demod interface
===============

demod is the receive partition of the handset modem. It takes 8-bit I and Q
samples at eight per chip, searches for pilots, demodulates up to four paths,
combines them, deinterleaves the soft symbols and decodes the K=9, rate-1/2
code. It is configured through in-band command packets and returns replies,
decoded frames, search reports and events as result packets. This document
gives everything that can be seen at the ports and through the registers,
and is the reference for the testbench. It holds for demod and for its
derivative demod24, whose searcher has 24 correlators instead of 16. The
few things that differ between the two are listed at the end.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - edge
     - function
   * - ``clk_pll``
     - in
     - south
     - 117.9648 MHz core clock from the chip PLL (traffic)
   * - ``clk_ref``
     - in
     - south
     - 19.6608 MHz TCXO clock, used while the PLL is off (slotted idle)
   * - ``clk_rx``
     - in
     - west
     - 9.8304 MHz clock forwarded by the RF transceiver with the samples
   * - ``clk_scan``
     - in
     - south
     - 25 MHz scan shift clock
   * - ``rst_n``
     - in
     - south
     - core reset, active low, asynchronous assertion
   * - ``rx_rst_n``
     - in
     - west
     - receive-domain reset, active low, asynchronous assertion
   * - ``pll_sel``
     - in
     - south
     - asynchronous request: 1 runs the core on ``clk_pll``, 0 on ``clk_ref``
   * - ``pll_ack``
     - out
     - south
     - register on ``clk_ref``: 1 once the core runs on ``clk_pll``
   * - ``rx_i[7:0]``, ``rx_q[7:0]``
     - in
     - west
     - two's complement samples, one pair per rising ``clk_rx`` edge
   * - ``cmd_valid``, ``cmd_data[31:0]``
     - in
     - west
     - command stream
   * - ``cmd_ready``
     - out
     - west
     - command stream
   * - ``res_valid``, ``res_data[31:0]``
     - out
     - east
     - result stream
   * - ``res_ready``
     - in
     - east
     - result stream
   * - ``pc_strobe``
     - out
     - east
     - one-cycle pulse for each power-control decision
   * - ``pc_bit``
     - out
     - east
     - the decision while ``pc_strobe`` is high: 0 asks for more power, 1 for less
   * - ``scan_mode``, ``scan_en``
     - in
     - south
     - test controls, 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - eight scan chains, inserted after placement (``scan_out`` is 0 in the RTL)

The command, result and power-control ports are synchronous to the core
clock, which is ``clk_pll`` in traffic and ``clk_ref`` in slotted idle. The
chip's side of those ports runs on the same source. Every core input is
registered at the edge with no logic in front, except ``res_ready``, which
gates the loading of the result output registers directly (see below).
Every output comes straight from a register.

.. list-table:: Port timing
   :header-rows: 1

   * - interface
     - traffic (``clk_pll``, 8.4771 ns)
     - idle (``clk_ref``, 50.8626 ns)
   * - ``cmd_valid``, ``cmd_data``, ``res_ready`` input delay
     - 3.81 ns (45%)
     - 22.89 ns (45%)
   * - ``cmd_ready``, ``res_valid``, ``res_data``, ``pc_strobe``, ``pc_bit`` output delay
     - 3.4 ns (40%)
     - 20.35 ns (40%)
   * - ``rx_i``, ``rx_q``
     - change 5 ns to 50 ns after each rising ``clk_rx`` at the pins
     - the same

Streams
-------

Both streams transfer a word on a rising core clock edge at which valid and
ready are both 1. The chip's side keeps ``cmd_valid`` and ``cmd_data`` stable
while ``cmd_valid`` is 1 and ``cmd_ready`` is 0, except that from its change
of ``pll_sel`` it withdraws a pending word and offers it again after the
switch (see Clock switch). The block keeps ``res_data`` stable while
``res_valid`` is 1 and ``res_ready`` is 0, with one exception: during a clock
switch ``res_valid`` falls with the word still pending, and the same word is
offered again afterwards. Packets are never interleaved on either stream.
``res_ready`` may change in any cycle, and each result word is transferred
exactly once under any pattern of ``res_ready``.

Command packets
---------------

A command packet is a header word followed by its data words. Bit 31 tells
them apart: it is 1 in every header and 0 in every data word, so a data word
can never be taken for a header.

.. list-table:: Command header
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31
     - header flag
     - 1
   * - 30:28
     - sync
     - ``101``
   * - 27:24
     - opcode
     - see below
   * - 23:14
     - length
     - number of words written or read, 1 to 512
   * - 13:1
     - address
     - first register or memory word
   * - 0
     - parity
     - odd: the XOR of all 32 bits is 1

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - name
     - window
     - data words
     - effect
   * - 1
     - ``REG_WRITE``
     - registers 0 to 127
     - length
     - data word *k* bits 30:0 written to register address + *k*
   * - 2
     - ``REG_READ``
     - registers 0 to 127
     - none
     - reply packet with length register values
   * - 3
     - ``DI_WRITE``
     - deinterleaver words 0 to 511
     - length
     - data word *k* bits 15:0 written to deinterleaver word address + *k*
   * - 4
     - ``DI_READ``
     - deinterleaver words 0 to 511
     - none
     - reply packet with length deinterleaver words
   * - 5
     - ``SE_READ``
     - searcher energy words 0 to 511
     - none
     - reply packet with length energy words

A header is accepted when its sync field and parity are right, its opcode is
one of the five above, its length is at least 1 and address + length does not
pass the end of the opcode's window. Addresses never wrap. Bits of a data
word above the width of its target are ignored.

The parser handles malformed input as follows, so that a bad or cut packet
costs only itself:

* A rejected header is dropped, and so is every data word after it up to the
  next header.
* A data word that arrives with no packet open (after the last data word of
  a write, after a read header, or after a rejected header) is dropped.
* Any header ends the packet before it. If a write packet still expected data
  words, it is cut: the words already received have taken effect, the rest
  never will, and the new header is handled as usual.
* A run of dropped words ends at the next header, which also ends a cut
  packet. The run or the cut is reported once, when that header is taken, by
  the drop counters and, when enabled, by an event packet, before the header
  takes effect. A run at the end of the stream is reported when the next
  header arrives. The event packet leaves in the result port's order, so a
  reply can go ahead of it.

Commands take effect in stream order. Each data word of a write takes effect
before the next word of the stream. A read fetches its words in address order
after its header is accepted and before any later command word takes effect,
so it never sees a later write. A read of a status field returns its value
at the fetch, which can come after a clock switch that began while the read
waited behind a held result stream, so ``STATUS`` bit 4 read across a switch
may show either source. While a read reply is being produced, or while the
result stream is held off, ``cmd_ready`` may stay 0.

Result packets
--------------

A result packet is a header word followed by length payload words. Result
words use all 32 bits, so the header is found by position: the first word
after reset or after the last word of a packet.

.. list-table:: Result header
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - sync
     - ``1010``
   * - 27:24
     - type
     - see below
   * - 23:14
     - length
     - number of payload words
   * - 13:1
     - tag
     - per type
   * - 0
     - parity
     - odd: the XOR of all 32 bits is 1

.. list-table:: Result types
   :header-rows: 1

   * - type
     - name
     - tag
     - payload
   * - 1
     - ``REG_REPLY``
     - the request's address
     - one word per register, bits 30:0 the value, bit 31 zero
   * - 2
     - ``DI_REPLY``
     - the request's address
     - one word per deinterleaver word, bits 15:0 the value, bits 31:16 zero
   * - 3
     - ``SE_REPLY``
     - the request's address
     - one word per energy word, bits 31:0
   * - 4
     - ``FRAME``
     - the decode's tag
     - frame information word and decoded bits (decoder specification)
   * - 5
     - ``SEARCH``
     - the sweep count, modulo 8192
     - search report (searcher specification)
   * - 6
     - ``EVENT``
     - the event count, modulo 8192
     - one event word

Between sources the order is free. When several packets wait, the result
port sends replies first, then events, search reports and frames, and it
takes the next packet only after the last word of the current one.

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - receive FIFO overflow since the last event
   * - 1
     - receive reset seen since the last event
   * - 2
     - timing lost: bit 0 or bit 1
   * - 3
     - command words dropped or a packet cut since the last event
   * - 13:4
     - words dropped since the last event, saturating at 1023
   * - 31:14
     - zero

Every event bit accumulates whether enabled or not, and an event packet is
sent while any accumulated bit is also enabled, so a disabled bit goes out
with the next packet. Events that occur before the event word is taken merge
into it. The first event packet after reset has tag 0.

Register bus
------------

Registers are 31 bits wide and live in the unit that uses them. Each unit
decodes its own address range and returns zero for any other address.
Reserved bits read as zero, and addresses that no unit owns read as zero and
ignore writes. No read has a side effect. A write to a register is seen by a
read issued after it. Bits marked W1C are cleared by writing 1.

.. list-table:: Register ranges
   :header-rows: 1

   * - addresses
     - unit
     - specification
   * - 0x00 to 0x0F
     - global
     - below
   * - 0x10 to 0x1F
     - searcher
     - :doc:`searcher`
   * - 0x20 to 0x5F
     - fingers 0 to 3, 16 each
     - :doc:`rake`
   * - 0x60 to 0x6F
     - combiner
     - :doc:`rake`
   * - 0x70 to 0x7F
     - decoder
     - :doc:`decoder`

.. list-table:: Global registers
   :header-rows: 1
   :widths: 8 14 10 10 58

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x0DE70011 (demod24 0x0DE71801)
     - block identifier, correlator count and revision (fields below).
       Releases 1.0 to 1.2 read 0x0DE70001, release 1.3 0x0DE70002
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 overflow, 1 receive reset seen, 2 timing lost, 3 command drop (all
       W1C; an event in the cycle of the clearing write keeps its bit set);
       4 core on ``clk_pll``, 5 searcher busy, 6 decoder busy (read only)
   * - 0x02
     - ``EVENT_ENABLE``
     - RW
     - 0xF
     - 0 overflow, 1 receive reset, 3 command drop: send an event packet
       (bit 2 is the OR of bits 0 and 1 and is not stored)
   * - 0x03
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - 15:0 words dropped, 30:16 packets rejected or cut, both saturating.
       A single run of dropped words adds at most 1,023, as in the event word.
       Stray data words count as words only. A count that arrives in the
       cycle of the clearing write is kept
   * - 0x04
     - ``SYSTIME``
     - RW
     - 0
     - 19:0 system time in 1/8 chips; a write presets it for the next
       sample, taken modulo 786,432. Fingers keep their local time, so each finger's offset moves
       by the preset step, and a long-code load must be armed again. A read
       returns the time of the latest popped sample (0 before the first)
   * - 0x05
     - ``OVERFLOW_COUNT``
     - RO, write clears
     - 0
     - 15:0 samples lost to overflow, saturating. A count that arrives in
       the cycle of the clearing write is kept. ``rx_rst_n`` never lowers it
       (see Resets)

.. list-table:: ``ID`` fields
   :header-rows: 1
   :widths: 10 50 20 20

   * - bits
     - field
     - demod release 1.4
     - demod24
   * - 30:16
     - block
     - 0x0DE7
     - 0x0DE7
   * - 15:8
     - searcher correlators, where 0x00 stands for 16
     - 0x00
     - 0x18
   * - 7:4
     - base revision at this correlator count
     - 0x1
     - 0x0
   * - 3:0
     - metal-only revision of that base, the base itself counting as 1
     - 0x1
     - 0x1

demod's first base was the layout of releases 1.1 and 1.2, and release
1.3 was its first metal-only revision (0x0DE70002). Release 1.4 is a new
layout, demod's second base with no metal revision, so it reads 1 in bits
7:4 and 1 in bits 3:0 (0x0DE70011). demod24 is the first base at 24
correlators with no metal revision yet, so its bits 7:4 read 0 and its
bits 3:0 read 1.
Software checks bits 30:16 for 0x0DE7 and then takes the correlator count
from bits 15:8, reading 0x00 as 16. For example, 0x0DE71801 gives 0x18,
that is 24 correlators.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - window
     - words
     - access by command
     - access by the block
     - when both meet
   * - deinterleaver
     - 512 x 16 bits; bank 0 is words 0 to 191, bank 1 is words 256 to 447;
       words 192 to 255 and 448 to 511 are not used by the block
     - ``DI_WRITE``, ``DI_READ``
     - combiner writes soft symbols, decoder reads
     - a combiner write goes first in its cycle, and the command access takes
       the next free cycle, so a command write to the same word lands last
   * - searcher energies
     - 512 x 32 bits, one word per half-chip offset
     - ``SE_READ``
     - searcher writes at dwell ends
     - the searcher goes first; a read during a sweep returns the old or the
       new energy (order free); after the sweep's report it returns the sweep's

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain.

``rst_n`` returns every core register to its reset value. The exception,
from release 1.3 on, is the pair of synchronisers that the clock switch uses
for ``pll_sel`` and ``pll_ack``, which keep sampling through the reset (see
Clock switch). While ``rst_n`` is low, and until the first core clock edge
after its synchronised release, ``cmd_ready``, ``res_valid`` and
``pc_strobe`` are 0 and no command word is taken. With no switch pending,
``cmd_ready`` is 1 in the first cycle after the release, so a command word
offered then is taken. The receive FIFO's write side sees the core in
reset through a synchronised flag, holds its pointer at zero and drops
samples until both sides are out of reset. The clock mux is not moved by
``rst_n`` (see :doc:`clocking`).

``rx_rst_n`` resets the FIFO's write side, which then writes nothing. The core
sees a synchronised flag, empties the FIFO and pops nothing until the write
side is out of reset. Samples already visible to the core may still be popped
in the two or three core cycles after ``rx_rst_n`` falls. System time counts popped samples, so it stops while
the receive side is in reset: the block raises the receive-reset and
timing-lost event bits once per receive reset. A receive reset raises them
only when it stops a running FIFO, so one that starts before the FIFO has
restarted from any reset, power-up included, raises none.

A receive reset does not reach the registers. ``OVERFLOW_COUNT``, ``STATUS``
and the event bits live in the core domain and change only through their own
events, a register write or ``rst_n``. The count therefore never falls at a
receive reset. ``OVERFLOW_COUNT`` counts only samples that the running FIFO
drops because it is full. Samples that arrive while ``rx_rst_n`` is low and
during the restart after it (about ten sample periods after it rises), and
the words that the flush discards (up to 32), are not counted. The
receive-reset event stands for them.

Samples lost to overflow before the reset are still counted, with one
exception. The lost count reaches the core through a synchroniser, and the
core stops reading it two core cycles after ``rx_rst_n`` falls. A dropped
sample is counted if the core clock has two rising edges between the
``clk_rx`` edge that drops it and the fall of ``rx_rst_n``, and otherwise it
is not. In traffic this leaves at most one sample uncounted, because two core
cycles (17.0 ns) are far shorter than a sample period (101.7 ns). In slotted
idle two core cycles last one sample period, so one sample is usually the
limit. Two can be missed only when two ``clk_rx`` edges fall within those two
core cycles, which needs the clocks to line up to within picoseconds or a
synchroniser to resolve late. If the core clock is stopped when ``rx_rst_n``
falls, every sample dropped after its second-to-last edge goes uncounted.

.. list-table:: Registers across a receive reset alone
   :header-rows: 1
   :widths: 34 66

   * - register bits
     - effect of ``rx_rst_n``
   * - ``OVERFLOW_COUNT``
     - never falls. The last increment for samples lost before the reset comes
       at the third core clock edge after ``rx_rst_n`` falls (the fourth if a
       synchroniser resolves late). Nothing is added until the FIFO runs and
       overflows again.
   * - ``STATUS`` bit 0, event bit 0
     - neither set nor cleared by the reset. They are set by the same pulses
       as the count, so they can still be set in those three cycles by
       samples lost before the reset.
   * - ``STATUS`` bits 1 and 2, event bits 1 and 2
     - set once per receive reset, at the eighth core clock edge after
       ``rx_rst_n`` falls (the ninth if a synchroniser resolves late)

With the core clock stopped, the core clock edges in the table are counted
from its restart.

Clock switch
------------

``pll_sel`` requests the source. A switch never cuts a transfer. On the
synchronised change of ``pll_sel`` the block stops popping samples, lets the
sample pipeline drain so that a power-control decision in flight leaves,
drops ``cmd_ready`` and ``res_valid`` (holding ``res_data``) and then lets
the clock mux switch. ``pll_ack`` follows once the new source runs the core.
A guard time later the block resumes. The chip's side keeps ``cmd_valid``
and ``res_ready`` at 0 from its change of ``pll_sel`` until it runs on the
new source itself. Both sources must run from the change of ``pll_sel`` until
``pll_ack`` follows. After each switch the block waits 40 core cycles before
it takes the next change of ``pll_sel``, so that the FIFO empties first.
``pll_sel`` must stay steady from 200 ns before ``rst_n`` rises until 1 us
after. While both sources run, ``rst_n`` may be low for any time that the
registers' reset pins take. At power-up it must stay low for at least 1 us
with ``clk_ref`` running, so that the switch logic's synchronisers, which
have no reset from release 1.3 on, load ``pll_sel`` and ``pll_ack``.
To recover from a stopped source the chip requests the other source and
holds ``rst_n`` low for at least 1 us. In release 1.3 that holds for a
stopped PLL only, and ``clk_ref`` must otherwise run at all times:
``pll_ack`` is a ``clk_ref`` register, so after ``clk_ref`` stops the switch
to ``clk_pll`` stays pending and the ports stay held until a reset with
``clk_ref`` running (release 1.2 opens its ports on ``clk_pll`` with
``pll_ack`` at 0). The sequence, its cycle counts and the worst FIFO
backlog are in :doc:`clocking`.

A core reset can meet a switch. While ``rst_n`` is low the mux request
follows ``pll_sel`` directly, so the mux finishes the switch in reset if the
reset lasts long enough. In release 1.3 the block checks in the first core
cycle after the release whether a switch is pending, that is whether the
synchronised ``pll_sel`` and ``pll_ack`` differ. If a switch is pending, it keeps
``cmd_ready`` and ``res_valid`` at 0, pops no sample, waits until the
synchronised ``pll_ack`` equals ``pll_sel`` and takes the usual guard time of
a switch. The ports then reopen and the 40-cycle dwell follows, as after any
switch. With no switch pending the release behaves exactly as before, and a
switch in normal running, ``pc_strobe`` included, is unchanged.

Seen from the pins, the reset synchroniser and the ``pll_ack`` synchroniser
both take two core clock edges, so the check sees ``pll_ack`` as it stood at
about the first core edge after ``rst_n`` rises:

* If ``pll_ack`` follows ``pll_sel`` before ``rst_n`` rises, no switch is
  pending and the ports open in the first cycle after the release.
* If ``pll_ack`` follows more than one core clock period after ``rst_n``
  rises (two, if a synchroniser resolves late), the switch is pending. The
  guard starts with the synchronised ``pll_ack``, at the earliest three
  core cycles after the release, and the ports reopen when it ends.
* In between, either outcome can occur, and both are correct.

A reset asserted in the guard time, or a switch that completes in reset just
before the release, leaves ``pll_sel`` and ``pll_ack`` agreeing, so the
block opens its ports in the first cycle after the release, while the chip
may still run on the old source. Such cases rest on the chip's own rule to
keep ``cmd_valid`` and ``res_ready`` at 0 from its change of ``pll_sel``
until it runs on the new source itself.

Release 1.2 has no such wait: its synchronisers are cleared by ``rst_n``, its
ports open in the first cycle after every release, and a reset that meets a
switch rests on the chip's rule alone.

The derivative demod24
----------------------

demod24 is demod release 1.4 with 24 searcher correlators. The ports, their
edges and timing, the clocks, the packets, the registers and memory
windows, and the behaviour at resets and clock switches are release 1.4's.
A testbench written from this document runs on either product once it
knows the ``ID`` value and the correlator count, and it can take the count
from ``ID``. What a user of the ports sees differently is all in the
searcher:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - demod
     - demod24
   * - ``ID``
     - 0x0DE70011
     - 0x0DE71801
   * - searcher correlators (NC)
     - 16
     - 24
   * - passes per sweep, ceil(512/NC)
     - 32
     - 22
   * - gap after each dwell, in half-chip samples
     - 12
     - 16
   * - readout after a dwell, in core cycles at most
     - 44
     - 60
   * - searcher writes to SE in one readout, at most
     - 16
     - 24
   * - busy (``STATUS`` bit 5) is 0 from this cycle after a write that
       aborts a sweep
     - 53rd
     - 69th

A sweep still writes every offset from 0 to 511 exactly once and ends with
one search report of six words with the same fields. With the same dwell
settings a sweep at 24 correlators ends sooner, so in continuous sweeping
the reports come more often. How much sooner depends on the dwell lengths
and on how many passes run a second dwell, because the gap grows and the
second dwells do not shrink. :doc:`searcher` (Sweep duration) gives the
durations and report intervals of both products for each dwell setting,
and software that waits for a report should take its time-out from there
rather than from one ratio. Each searcher write delays a pending ``SE_READ``
word by one cycle, so every readout that a long read overlaps can hold it
up by 24 cycles instead of 16.
