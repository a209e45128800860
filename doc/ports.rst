Command, result and power-control ports
=======================================

Four units sit behind the block's synchronous ports. ``cmd_port`` at the
west edge takes the command stream, checks each packet and runs it on the
register bus and the DI and SE windows. ``reg_file`` holds the global
registers and builds event packets. ``res_port`` at the east edge chooses
between replies, events, search reports and frames and drives the result
stream. ``pc_port`` carries the power-control decision across the outline to
the east edge. What these units do at the ports is fixed by :doc:`interface`.
This chapter describes how they do it and gives their cycle timing.

In the timing below, E0 is the clock edge at which a word is transferred at
a port, and "after En" means the cycle that follows edge En.

Command port
------------

Input stage
~~~~~~~~~~~

``cmd_valid`` and ``cmd_data`` go straight into port registers, and a copy of
``cmd_ready`` is registered with them, so a word is taken when both registered
flags are 1. Because ``cmd_ready`` is itself a register, a word can still
arrive at the edge that lowers it. A two-word skid buffer keeps such words.
The parser takes the oldest word, from the skid buffer when that holds one,
else straight from the port register.

``cmd_ready`` for the next cycle is 1 when the skid buffer will then hold no
word, or one word while ``cmd_ready`` is 0 now. With the parser taking a word
every cycle the buffer stays empty and ``cmd_ready`` stays 1. It falls for one
cycle at each header, because the parser spends a cycle on the verdict.
``cmd_ready`` is 0 in the cycle after ``port_hold`` is 1, and in reset. After
the reset release it rises at the first edge, so a word offered in the first
cycle is taken.

Parser
~~~~~~

A header is checked as the parser takes it, and the verdict is registered
with its fields. Sync, parity, opcode, length and window are all checked at
once. The window sum is formed on the low nine address bits and the length
in 11 bits, so that 511 + 1023 cannot wrap, and the upper address bits must
be zero (bits 12:7 for registers, 12:9 for the memories).

.. list-table:: Parser states
   :header-rows: 1
   :widths: 12 26 62

   * - state
     - takes
     - action
   * - ``IDLE``
     - any word, unless a DI write waits for its grant
     - A header is captured and checked, and the parser goes to ``CHECK``.
       A data word is dropped and counted in the current run.
   * - ``CHECK``
     - nothing
     - A rejected header starts a bad-header run and returns to ``IDLE``. A
       write goes to ``WRITE``. A read writes its reply header into the
       reply queue as soon as the queue has a free place, then goes to
       ``READ``.
   * - ``WRITE``
     - any word, unless a DI write waits for its grant
     - A data word is written to the next address. After the last one the
       parser returns to ``IDLE``. A header cuts the packet and goes to
       ``CHECK``.
   * - ``READ``
     - nothing
     - Words are fetched in address order while the reply queue has free
       places. The parser returns to ``IDLE`` once every word is in the
       queue.

A register write is put on the bus in the cycle after its data word is
taken, so writes run at one per cycle. A DI write raises ``di_req`` with the
word and keeps it until ``di_gnt``. The parser takes no further word while a
DI request waits, so the next command sees the write done. A header that
cuts a DI write also waits for the grant of the last word received.

Reads and the reply queue
~~~~~~~~~~~~~~~~~~~~~~~~~

Replies go through a four-word queue whose head drives ``rpl_valid``,
``rpl_data`` and ``rpl_last``. The reply header and every fetch first take a
credit, which is a free place in the queue, and a credit comes back when the
result port takes a word. This means read data never waits outside the
queue, and a returning word is written into it directly. Register reads
issue one per cycle while credits last. DI and SE requests are held until
granted, and the next one is put up at the granting edge. DI and SE data are
taken on ``di_rvalid`` and ``se_rvalid`` in request order, whatever their
latency.

.. list-table:: Register read of one word, quiet ports, ``res_ready`` at 1
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - E0
     - The header is taken at the port.
   * - E1
     - The parser takes the header and registers its verdict.
   * - E2
     - The reply header goes into the reply queue, and ``rpl_valid`` is 1
       after E2. A drop report of an earlier run is on ``drop_event`` after
       E1.
   * - E3
     - ``reg_rd_en`` and ``reg_addr`` are loaded (cycle t of the bus). The
       result port grants the reply, so ``rpl_ready`` is 1 after E3.
   * - E4
     - The owning unit loads ``reg_rdata``. The result port takes the reply
       header.
   * - E5
     - The command port writes the OR of ``reg_rdata`` into the reply queue,
       and ``rpl_valid`` shows the data word after E5. The reply header is in
       the output register, and ``res_valid`` is 1 after E5.
   * - E6, E7
     - The result port takes the data word at E6, and it is on ``res_data``
       after E7.

A DI or SE read follows the same steps up to E2. ``di_req`` with ``di_addr``
is loaded at E3 and held to the edge that ends the cycle in which ``di_gnt``
is 1. Each word goes into the reply queue at the edge that ends its
``di_rvalid`` cycle, and is on ``rpl_data`` from then on once the words ahead
of it have gone.

Drop reports
~~~~~~~~~~~~

Dropped words are counted in runs. A run ends at the next header, and the
parser reports it when it takes that header, so the report reaches
``reg_file`` at least two cycles before the header takes effect. A cut is reported the same way. A run at the
end of the stream waits for the next header. ``drop_words`` saturates at
1023.

.. list-table:: Drop reasons (``drop_reason``)
   :header-rows: 1
   :widths: 8 14 58 20

   * - code
     - name
     - words in the run
     - ``DROP_COUNT`` packets
   * - 1
     - bad header
     - A rejected header and every data word after it up to the next header.
     - one
   * - 2
     - stray data
     - Data words with no packet open, after the last data word of a write or
       after a read header.
     - none
   * - 3
     - cut
     - None, and ``drop_words`` is 0. A write packet was ended by a header
       before all its data words arrived. The words already received have
       been written.
     - one

Global registers and events
---------------------------

``reg_file`` decodes 0x00 to 0x0F and answers the bus as every unit does. The
interface gives the fields. The points below are where two things meet in one
cycle.

* A new event in the cycle of a W1C write to ``STATUS`` keeps its bit set.
* A write to ``DROP_COUNT`` or ``OVERFLOW_COUNT`` in the cycle of a new count
  clears the register and then adds the new count.
* A write to ``SYSTIME`` gives a one-cycle ``time_preset_en`` with bits 19:0
  of the data on ``time_preset`` in the next cycle. Reading ``SYSTIME`` returns
  ``tb_time`` of the read cycle, the time of the latest popped sample (0
  before the first), which ``timebase`` loads one edge after the sample's
  FIFO read.

Every event sets its accumulator bit, whether enabled or not, and drop
reports add their words, saturating at 1023. An event packet is offered while
any accumulated bit is also enabled. The event word is read from the
accumulators at the edge at which the result port takes it, and the
accumulators restart from that edge, so events that arrive while the packet
waits merge into it. A disabled event stays in its accumulator and goes out
with the next packet, which its own enable can trigger later. The tag counts
event packets from 0 after reset.

Result port
-----------

Arbitration
~~~~~~~~~~~

Each source (``rpl``, ``evt``, ``rpt``, ``frm``) offers a packet with
valid, data and last, the first word being the header. A source keeps valid
until its word is taken, and the port reads the word at that edge, which
lets the event builder merge into a waiting event word. The grant and every ready signal are
registers, so the long wires from the sources run from register to register.
Between packets the port grants the highest-priority source that has valid
set (replies, events, reports, frames) and raises that source's ready at the
next edge. At the edge that takes a packet's last word it grants the next
waiting source at once, so packets of different sources follow each other
without a gap. The source that has just finished is left out at that edge,
because its valid belongs to the word just taken, so a source that sends two
packets back to back leaves one idle cycle between them.

Output stage
~~~~~~~~~~~~

The granted words pass a three-word queue to the output registers
``res_valid`` and ``res_data``. A source's ready is computed from the queue
count and this edge's intake, not from this edge's unload, so ``res_ready``
does not reach it. Three places are enough for one word per cycle.

``res_ready`` acts only on the output stage. A word is taken at an edge where
``res_valid`` and ``res_ready`` are 1. At that edge, or whenever the output
register is empty, the next queue word is loaded, so words leave at one per
cycle while ``res_ready`` stays 1. While ``port_hold`` is 1 nothing is
loaded and ``res_valid`` is 0 from the next cycle, with ``res_data`` kept.
When ``port_hold`` falls, the same word is offered again one cycle later. A
synthesis estimate at the slow corner leaves about 1.9 ns of slack on the
path from ``res_ready`` (with its 3.81 ns input delay) to ``res_data``.

Power-control port
------------------

The decision crosses the outline in three register stages with no logic
between them. ``pc_bit`` loads only with a strobe, so it holds its value
between strobes. The flow places ``u_pc_port/stage1_*`` and
``u_pc_port/stage2_*`` along the path and ``pc_strobe`` and ``pc_bit`` at the
east edge.

.. list-table:: Power-control timing
   :header-rows: 1
   :widths: 14 86

   * - edge
     - register loaded
   * - e0
     - the FIFO read of the last on-time sample of the power-control symbol
   * - e0 + 5
     - the combiner's decision register (``pc_valid``, ``pc_decision``)
   * - e0 + 6
     - ``stage1_strobe``, ``stage1_bit``
   * - e0 + 7
     - ``stage2_strobe``, ``stage2_bit``
   * - e0 + 8
     - ``pc_strobe``, ``pc_bit`` (``pc_strobe`` is 1 in the cycle after)

Verification
------------

``tests/unit/ports/run.sh [RTL_DIR] [SEED]`` builds the unit testbench in
Verilator and prints PASS or FAIL. It puts ``cmd_port``, ``reg_file``,
``res_port`` and ``pc_port`` together with stand-ins for the other register
units, the DI and SE windows (random grants and in-order returns of random
latency) and the frame and report sources. A model in the bench applies the
packet rules of :doc:`interface` to the command stream word by word. Every
register write, DI write, drop report, time preset and result word is
compared with it in order, so a lost, repeated or reordered word fails.

The bench sends every malformed case (bad sync, bad parity, bad opcode, zero
length, window overruns including sums past 1024, stray words, too long,
cut, a header inside a write and a data word that matches a header but for
bit 31), each followed by a good packet. It then runs random traffic with
random ``res_ready`` patterns and ``port_hold`` pulses. Directed parts check
the priority order, one word per cycle for a long frame, the global
registers, the event enables, resets in the middle of a write, a reply and a
DI write with an access in the first cycle after each, and the saturation of
a long run. It also prints the register read latency.
