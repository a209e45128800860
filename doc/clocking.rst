Clocking and resets
===================

The core runs on one clock, ``clk_core``, taken from either ``clk_pll`` (traffic)
or ``clk_ref`` (slotted idle) through a glitch-free mux. A test mux after it
gives ``clk_scan`` in scan mode, and one tree carries the result to every
core register in both rate modes. Receive samples arrive on ``clk_rx`` and
cross into the core through an asynchronous FIFO. This chapter describes the
mux, the switch sequence between the two sources, the resets, the coupling on
reset and clock nets, every clock domain crossing, the clock gates, scan
capture and the insertion delay budget.

Clock sources
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - frequency
     - period
     - use
   * - ``clk_pll``
     - 117.9648 MHz
     - 8.4771 ns
     - core clock in traffic, 12 cycles per sample
   * - ``clk_ref``
     - 19.6608 MHz
     - 50.8626 ns
     - core clock in slotted idle, 2 cycles per sample
   * - ``clk_rx``
     - 9.8304 MHz
     - 101.7253 ns
     - FIFO write side, one sample per edge
   * - ``clk_scan``
     - 25 MHz
     - 40.0 ns
     - scan shift, replaces ``clk_core`` and ``clk_rx`` when ``scan_mode`` is 1

``clk_pll`` and ``clk_ref`` are asynchronous to each other and to ``clk_rx``.

The glitch-free mux
-------------------

``clock_mux_glitchfree`` has one enable stage per source. A stage is a
two-flop synchroniser clocked on the falling edge of its own source, and its
input is the request for that source ANDed with the other stage's enable
inverted. A stage therefore turns on only after it has seen the other one off,
and both turn on and off while their own clock is low. The output is
``NOT (NOT (clk_pll AND pll_enable) AND NOT (clk_ref AND ref_enable))``,
built from three ``sg13g2_nand2_1`` instantiated by name so that synthesis
cannot turn it into a mux cell that glitches when its select moves.

The request ``sel_pll`` comes from the core's ``clock_switch`` (see below). A
switch from one source to the other takes these steps:

#. The old stage sees the request drop and turns off at its second falling
   edge (the third if the first flop resolves late).
#. The new stage sees the old enable low and turns on at its own second or
   third falling edge.
#. ``pll_ack``, a register on the rising edge of ``clk_ref``, follows. It is 1
   when the ``clk_pll`` enable, synchronised into ``clk_ref``, is on and the
   ``clk_ref`` enable is off, and 0 otherwise.

Between steps 1 and 2 the output stays low, so no phase is ever shorter than
the shorter of the two sources' own phases, half a ``clk_pll`` period
(4.23855 ns) at the pins. Through real gates a rising and a falling edge take
different times, so even a steady ``clk_pll`` leaves one phase at the mux
output a little short of half a period. We chose NAND-NAND for the output so
that each edge passes one falling and one rising stage, whose differences
cancel. The earlier AND-OR output lost 43 ps (slow) and 18 ps (fast), mostly
in the OR gate's slow fall. With all three gates ``nand2_1`` and ``clk_pll``
on the output gate's faster input, the short phase misses half a period by
about 2 ps at both corners. The bound asks for equal rise and fall delays to
10 fs, which the delays' 1 ps resolution cannot show, so
``make clock-switch-sdf-duty`` stays a listed miss. A switch makes no phase
shorter than the steady ones. The mux flops stay in this instance and are
left out of the scan chains.

``pll_ack`` is an output of the ``clk_ref`` domain and the chip must
synchronise it. Inside the block it is synchronised into ``clk_core`` and
read as ``STATUS`` bit 4 (core on ``clk_pll``).

The switch sequence
-------------------

``clock_switch`` runs on ``clk_core``. It synchronises ``pll_sel`` and
``pll_ack`` with two flops each. When the synchronised ``pll_sel`` differs
from the current request, it takes the steps below. Cycle E0 is the first
core edge at which the change is seen, at most three core cycles after
``pll_sel`` moves at the pin.

.. list-table:: Switch sequence, in core cycles
   :header-rows: 1
   :widths: 22 78

   * - edge
     - event
   * - E0
     - ``pop_enable`` falls. The FIFO can still read a sample at E0, and none
       after it.
   * - E8
     - The power-control decision from a sample read at E0 leaves
       ``pc_strobe`` (8-cycle path); it falls again at E9.
   * - E12
     - ``port_hold`` rises, after 12 cycles of drain (8 for the path and 4
       of margin).
   * - E13
     - ``cmd_ready`` and ``res_valid`` are 0 at the ports; ``res_data`` holds
       its pending word.
   * - E14
     - The mux request changes. The old source keeps running the core until
       its stage turns off.
   * - A
     - ``pll_ack`` follows at the pin (the mux steps above).
   * - A + 1 to 2
     - The synchronised ``pll_ack`` equals the request, now on the new source.
   * - G0 = A + 2 to 3
     - The guard starts.
   * - G0 + 32 (``clk_pll``) or G0 + 6 (``clk_ref``)
     - ``port_hold`` falls and ``pop_enable`` rises. The ports reopen one cycle
       later and the FIFO reads from the same edge.
   * - + 40
     - A new change of ``pll_sel`` is taken from here on, so the FIFO has
       emptied before the next switch starts.

The guard time is 32 cycles of ``clk_pll`` (271 ns) after a switch to
``clk_pll`` and 6 cycles of ``clk_ref`` (305 ns) after a switch to
``clk_ref``, counted from the synchronised ``pll_ack``. From the pin, the
ports reopen between 297 ns and 314 ns after ``pll_ack`` moves in traffic, and
between 458 ns and 560 ns in idle. An RTL assertion in ``clock_switch`` checks
that the request moves only while the ports are held and popping is stopped,
and that popping resumes only on the requested source.

What the chip's side must do
----------------------------

* Run both sources from its change of ``pll_sel`` until ``pll_ack`` follows.
  Switch to ``clk_ref`` before stopping the PLL, and start the PLL before
  requesting ``clk_pll``.
* Keep ``cmd_valid`` and ``res_ready`` at 0 from its change of ``pll_sel``
  until it runs on the new source itself. Until then, ignore ``cmd_ready``,
  ``res_valid`` and ``res_data``. ``pc_strobe`` stays valid on the old source
  until the mux moves, so a decision in flight, which leaves at E8, is taken
  there.
* Move its own port logic to the new source within 250 ns of seeing
  ``pll_ack`` follow, which the guard covers. The first ``pc_strobe`` on the
  new source comes at least 8 core cycles after the ports reopen.
* Change ``pll_sel`` again only after ``pll_ack`` has followed the previous
  change, and keep it steady for 1 us after releasing ``rst_n``. A change
  within a few core cycles of the release can briefly reverse the mux
  request, which the mux survives without a short pulse but which can make
  ``pll_ack`` move twice. From release 1.3, also keep it steady for 200 ns
  before releasing ``rst_n``.
* Keep ``clk_ref`` running at all times, and hold ``rst_n`` low for at least
  1 us with ``clk_ref`` running at power-up (release 1.3).
* Outside a switch, and as an exception to the rules above on stopping the
  PLL and on ``clk_ref``, the selected source may pause and resume without a
  reset. The samples lost meanwhile are counted as overflow while fewer than
  32 are lost (see Overflow).

FIFO backlog during a switch
----------------------------

The sample pins are registered on one ``clk_rx`` edge and written into the
FIFO on the next, so a sample is one sample period old when it is written.
The core sees it two to three core cycles after the write, through the
synchronised write pointer, and pops it into the output register (edge e0).

The FIFO holds 32 samples. From E0 until the first read after the guard
nothing is popped, while a sample arrives every 101.73 ns. The worst case
takes every synchroniser at its longest, including one cycle of
metastability, and counts the samples written before E0 that the read side
cannot yet see (three core cycles of pointer crossing).

.. list-table:: Switch from ``clk_ref`` to ``clk_pll``
   :header-rows: 1
   :widths: 60 20

   * - step
     - worst time
   * - E0 to E14, 14 cycles of ``clk_ref``
     - 712.1 ns
   * - ``clk_ref`` stage off, half a period then two periods
     - 127.2 ns
   * - ``clk_pll`` stage on, three periods of ``clk_pll``
     - 25.4 ns
   * - ``pll_ack`` rises, four periods of ``clk_ref``
     - 203.5 ns
   * - synchroniser, guard and first read, 3 + 1 + 32 + 1 cycles of ``clk_pll``
     - 313.7 ns
   * - total without popping
     - 1,381.9 ns

That is 13.6 sample periods, so at most 14 samples arrive, and at most 2
written in the 152.6 ns before E0 were not yet visible. With one more for a
write on the edge where popping resumes, the backlog is at most 17 of 32
words.

.. list-table:: Switch from ``clk_pll`` to ``clk_ref``
   :header-rows: 1
   :widths: 60 20

   * - step
     - worst time
   * - E0 to E14, 14 cycles of ``clk_pll``
     - 118.7 ns
   * - ``clk_pll`` stage off, three periods of ``clk_pll``
     - 25.4 ns
   * - ``clk_ref`` stage on, three periods of ``clk_ref``
     - 152.6 ns
   * - ``pll_ack`` falls, half a period of ``clk_ref``
     - 25.4 ns
   * - synchroniser, guard and first read, 3 + 1 + 6 + 1 cycles of ``clk_ref``
     - 559.5 ns
   * - total without popping
     - 881.6 ns

That is 8.7 sample periods, so at most 9 samples arrive, with at most 1 not
yet visible at E0: at most 10 of 32 words.

Once popping resumes the FIFO empties at one word per core cycle against one
arrival per sample period. That is a net 0.5 word per cycle on ``clk_ref`` and
0.92 on ``clk_pll``, so 17 words clear in 19 cycles of ``clk_pll`` and 10 in
20 cycles of ``clk_ref``. The 40-cycle dwell after each switch covers both, so
switches that follow each other closely do not add up. Without the dwell the
clock-switch test saw 18 words after two switches 0.4 us apart. With it, the
test measured at most 14 words (to ``clk_pll``) and 8 (to ``clk_ref``) over
50 switches each way.

Resets
------

``rst_n`` resets the core and ``rx_rst_n`` the receive side. Each is asserted
asynchronously and released through a two-flop ``reset_sync`` in its own
domain. In scan mode the reset synchroniser is bypassed and the port reset
drives the domain directly, so the tester controls it.

While the core is in reset, ``clock_switch`` holds ``pop_enable`` at 0 and
``port_hold`` at 1, and the mux request follows ``pll_sel`` directly. The
ports are free again from the first edge after the synchronised release, so
``cmd_ready`` is 1 in the first cycle as :doc:`interface` requires, unless
release 1.3 finds a switch pending (below). For three
cycles after the release the request still follows ``pll_sel`` while the
switch logic loads its synchronised value.

Release 1.3 adds a check in the first cycle after the release. Its
synchronisers of ``pll_sel`` and ``pll_ack`` have no reset, so they carry
valid values into that cycle. In release 1.2 they are cleared by the core
reset and read 0 at the first two edges, which after a reset released during
a switch to ``clk_pll`` makes them agree before the switch is seen. The
check, ``release_pending``, is true while the switch logic is in its
settling state (``INIT``) and the two synchronised values differ. It holds
the ports at once, through ``port_hold``, and at the next edge the logic
loads the request from the synchronised ``pll_sel``, leaves the bypass and
goes to ``HOLD`` for one cycle with ``pop_enable`` still 0. From there it
runs the end of a normal switch:

.. list-table:: Release with a switch pending (release 1.3)
   :header-rows: 1
   :widths: 22 78

   * - core edge
     - event
   * - R
     - ``rst_n`` is seen released (second flop of ``reset_sync``).
   * - R + 1
     - ``release_pending`` is 1 in the cycle before this edge, so
       ``cmd_ready`` and ``res_valid`` stay 0 and nothing is popped. The
       request takes the synchronised ``pll_sel`` (equal to the one the
       bypass gave in reset), ``hold`` rises and the logic enters ``HOLD``.
   * - R + 2
     - ``SWITCH``. The mux, which has been moving since the reset came,
       finishes as in any switch.
   * - the later of A + 2 to 3 and R + 3
     - The synchronised ``pll_ack`` equals the request and the guard starts
       (A is the core edge at which ``pll_ack`` follows at the pin).
   * - + 32 (``clk_pll``) or + 6 (``clk_ref``)
     - ``port_hold`` falls and ``pop_enable`` rises, as after any switch,
       and the 40-cycle dwell follows.

The check cannot see a reset asserted in the guard time, or a switch that
completes in reset shortly before the release, since ``pll_sel`` and
``pll_ack`` then agree. Those cases rest on the chip keeping ``cmd_valid``
and ``res_ready`` at 0 until it runs on the new source itself
(:doc:`integration`). ``pll_sel`` must be steady from 200 ns before
``rst_n`` rises, so that the synchronised value in the first cycle is the
final one. The reset synchroniser and the ``pll_ack`` synchroniser both
take two edges, so the check sees ``pll_ack`` as it stood at about the first
core edge after ``rst_n`` rose. A ``pll_ack`` that follows in the one or two
core periods after ``rst_n`` rises may be seen either way, and both
outcomes are safe: the ports open at once with the switch complete, or
after a guard time.

The check is made in every cycle of ``INIT``, and the pending branch does
not clear the cycle count. Under the rules this changes nothing, since the
check can only fire in the first cycle. If ``pll_sel`` moves within the
settling cycles against the rule, the logic enters ``HOLD`` with a count of
2 or 3 and stays there for up to 64 cycles before the switch, with the
ports held and nothing popped. On ``clk_ref`` that is 3.3 us, over the
FIFO's 32 samples, so samples can then be lost to overflow, which
``OVERFLOW_COUNT`` counts.

``clk_ref`` must run at all times from release 1.3 on. ``pll_ack`` is a
``clk_ref`` register, so if ``clk_ref`` stops and the chip recovers on
``clk_pll`` by the rule of Reset and the mux, the synchronised ``pll_ack``
stays 0, the switch stays pending and the ports stay held until a reset
with ``clk_ref`` running. Release 1.2 opens its ports on ``clk_pll`` with
``pll_ack`` at 0. At power-up ``rst_n`` stays low for at least 1 us with
``clk_ref`` running, so that the two synchronisers without reset have taken
``pll_sel`` and ``pll_ack`` by the release. Shorter, their values can be
unknown in a four-state simulation, which the silicon resolves to one value
or the other.

Reset and the mux
~~~~~~~~~~~~~~~~~

``rst_n`` never moves the mux, and never cuts a pulse. In reset the drain is
bypassed, so a running source that is no longer requested turns its own stage
off on its own falling edge, as in a normal switch. The one asynchronous clear
is for a source that has stopped with its stage on, which happens at power-up
with the PLL off and when a PLL stops while it drives the core. A stage is
cleared only after a count of the requested source, taken while ``rst_n`` is
low and the stage's own source is not requested:

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - stage
     - counted on
     - count before the clear
     - a running source turns off within
   * - ``clk_pll``
     - ``clk_ref``
     - 4 cycles (203 ns)
     - 3 cycles of ``clk_pll`` (25 ns)
   * - ``clk_ref``
     - ``clk_pll``
     - 32 cycles (271 ns)
     - 3 cycles of ``clk_ref`` (153 ns)

The count restarts whenever ``rst_n`` rises or the request changes, so it
always measures time since the latest request. A source that still runs has
turned its stage off long before the clear acts, and the clear then changes
nothing. Each count is a shift register of ones held at zero outside its
condition, so it also starts from an unknown state at power-up. ``pll_ack``
and its synchroniser share the ``clk_pll`` stage's clear and nothing else, so
``rst_n`` alone never moves ``pll_ack``.

To recover from a stopped source, the chip requests the other source and
asserts ``rst_n`` for at least 1 us. At power-up with the PLL off it holds
``rst_n`` low with ``pll_sel`` at 0 for the same time.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either side flushes the FIFO on both sides. The two sides run a
handshake through synchronised state flags, so a reset pulse of any length,
or one that the other side's stopped clock never sees, still restarts both
pointers from zero together.

.. list-table:: FIFO handshake states
   :header-rows: 1
   :widths: 16 20 64

   * - side
     - state
     - meaning and exit
   * - write
     - ``STOPPED`` (00)
     - after ``rx_rst_n``. Once its synchronisers have settled (3 cycles) and
       it sees the read side not ready, it goes to ``ARMED``.
   * - write
     - ``ARMED`` (01)
     - pointer at zero, samples dropped. On seeing the read side ready it goes
       to ``RUN``.
   * - write
     - ``RUN`` (11)
     - samples written. If the read side is seen not ready it returns to
       ``ARMED``.
   * - read
     - ``STOP``
     - after a core reset, or when the write side leaves ``RUN``. Not ready.
       After 3 settling cycles it waits for the write side to show ``ARMED``.
   * - read
     - ``READY``
     - ready, pointer at zero. It goes to ``RUN`` when the write side does,
       and back to ``STOP`` if the write side shows ``STOPPED``.
   * - read
     - ``RUN``
     - pops while ``pop_enable`` is 1.

The write state is Gray coded (00, 01, 11), so each step changes one bit.
A core reset alone therefore stops the write side, which drops samples until
the core is out and the handshake has completed. Popping resumes 4 to 8
sample periods after the release, and ``rx_lost`` stays low. The time base starts again at
time 0 with the first sample.

A receive reset alone stops the read side two to three core cycles after
``rx_rst_n`` falls. Samples that were already visible to it may still be
popped in that window, since they arrived before the reset, and the storage
has no reset for that reason. The read side then flushes and pulses
``rx_lost`` once, which the register file turns into the receive-reset and
timing-lost events. Popping resumes about 10 sample periods after the
release, once the write side's reset synchroniser, its settling count and the
handshake are through (9 sample periods in the top-level testbench).
A receive reset pulses ``rx_lost`` only when it stops a running FIFO, so one
that starts before the FIFO has restarted from any reset, power-up included,
gives no pulse.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each domain's reset leaves the second flop of its ``reset_sync``
(``u_core_reset_sync.u_release.q`` and ``u_rx_reset_sync.u_release.q``),
passes the scan bypass mux and reaches the ``RESET_B`` pins of its registers
through a tree of buffers that the layout flow inserts for load and slew.
Assertion is asynchronous and needs no timing. The release leaves the
synchroniser on a clock edge, so the timer checks it at every reset pin
against that register's own edge: recovery (the release must arrive before the
next edge) and removal (it must not arrive so early that it overlaps the same
edge). In traffic and idle every reset pin below both synchronisers carries
both checks. In shift the constraints hold ``rst_n`` and ``rx_rst_n`` at 1 and
the bypass mux passes the ports, so no reset pin has a check in that mode.

Release 1.0.1 left the release to the layout flow's load, slew and timing
repair, which strung the core's deepest branch through 29 small buffers in
series (5.846 ns of the 8.4771 ns period at the slow corner, +2.053 ns of
recovery slack). The release is now designed. Two ways were open:

* A balanced buffer tree from the synchroniser, built by place. With the
  library's fanout limit of 8 the core's 8,561 loads need five levels
  (8^4 = 4,096 is too few, 8^5 = 32,768 enough), and at about 0.3 to 0.4 ns a
  level at the slow corner the release reaches every pin 1.5 to 2 ns after
  the synchroniser's output, which leaves over 5 ns of recovery slack.
* A pipelined stage per region in the reset wrapper, every region released
  in the same cycle. It needs a tree below each stage all the same, adds a
  cycle to the release and changes the specification's reset timing.

We chose the tree, which keeps the RTL and the reset timing as they are. The
placement stage builds it right after global placement and the scan chains
(``flow/lib/reset_tree.tcl``). It takes out the buffers that placement had
put on the release, cuts the reset pins evenly by place into parts of at most
eight, puts a buffer at each part's centre, and repeats on those buffers
until one is left. Every pin is therefore the same number of buffers from the
synchroniser. Each buffer is sized from ``buf_2`` up until the slew at its
loads is within 0.25 ns. The synchroniser's two flops and the bypass gates
after them stand in a row beside the top buffer, and the tree's nets are
marked so that no later repair or timing fix touches them. The receive
reset's 63 pins get a tree of two levels the same way.

On the layout of release 1.1 (run r12) the core release runs through five
buffers (1,225 in all) and the receive release through two (9 in all). The
worst slacks, on the parasitics of the whole sign-off run of r12, are:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mode, corner
     - core recovery
     - core removal
     - receive recovery
     - receive removal
   * - traffic, slow
     - +5.276 ns
     - +1.861 ns
     - +100.088 ns
     - +1.038 ns
   * - traffic, fast
     - +7.024 ns
     - +0.701 ns
     - +100.902 ns
     - +0.376 ns
   * - idle, slow
     - +46.412 ns
     - +1.861 ns
     - +98.838 ns
     - +1.038 ns
   * - idle, fast
     - +48.160 ns
     - +0.701 ns
     - +99.652 ns
     - +0.376 ns
   * - shift, both
     - no check
     - no check
     - no check
     - no check

The least recovery slack is at the deinterleaver's command registers and
the least removal slack at the path memories' decision buffer, each five
buffers below the synchroniser, 1.866 ns after its output at the slow
corner (5.520 ns through the repaired chain of release 1.0.1). Besides the
8,534 reset pins, 31 other loads hang on the core tree (the gates that hold
the ports and the clock switch in reset, and the 29 clock gates' reset
terms), and the sign-off's slew, capacitance and fanout items hold them like
every other load.

The figures are printed by ``scripts/reset_report.tcl``, which reads the
routed DEF and the sign-off run's SPEF of each corner (``RESET_DEF`` and
``RESET_SPEF`` name others) and times each mode with its own constraints,
propagated clocks and the built tree. It needs the kit variables that the
``Makefile`` exports (``PLATFORM_DIR``, ``SRAM_DIR``, ``SRAM_MACROS``). After a
whole sign-off run it is started as
``openroad -no_init -exit scripts/reset_report.tcl``.

Overflow
~~~~~~~~

When the FIFO is full the incoming sample is dropped and counted in a 5-bit
Gray counter on the write side. The read side compares the synchronised count
with the number it has reported and pulses ``overflow`` once per lost sample,
one per core cycle, so ``OVERFLOW_COUNT`` counts samples. The count is exact
while fewer than 32 samples are lost between two core edges, which holds
whenever the core clock runs, because the core reads at least twice as fast
as samples arrive.

The write side sees space freed by the core only through the synchronised
read pointer, two to three ``clk_rx`` edges after the core pops. After the
core has stopped (a paused source) and resumes, up to four more samples are
therefore dropped than the 32 words of storage alone would lose, and they
are counted like any other lost sample. In steady running the FIFO holds at
most a few words, so a pause of up to 6 us (59 samples) loses fewer than 32
and is counted exactly.

Coupling on reset and clock nets
--------------------------------

A released reset, a reset pin held by a tie cell, a gated or stopped clock
and the test mux selects must stay quiet while the wires beside them
switch, because a pulse on any of them resets registers or clocks them once
too often. We bound the coupled fraction of each such net, Cc/Ctotal, where
Cc is its coupling to all other nets and Ctotal adds the wire's capacitance
to ground and its pins' capacitance at the slow corner.

With every aggressor switching full swing together and nothing holding the
victim, charge sharing moves it by Vdd x Cc/Ctotal. The victim's driver
pulls back during the aggressor's edge by a factor
k = (tau/tr)(1 - exp(-tr/tau)), with tau the driver's holding resistance
times Ctotal and tr the aggressor's transition. These drivers are weak and
the nets long: a ``buf_1`` holds with about 6 kOhm at the slow corner, so on
146 fF (tau = 0.9 ns) a 0.1 ns edge gives k = 0.95. We take no credit for
the driver.

The kit's Liberty holds no noise data, so the input thresholds come from DC
transfer curves of the kit's inverter, NAND2, mux2 and clock gate inputs and
of the ``dfrbpq_1`` reset pin, simulated with the kit's device models at the
ss, tt, ff, sf and fs corners. The unity-gain points lie no closer than
0.38 Vdd to either rail (sf, 125 C), and a register loses its state only
when ``RESET_B`` falls 0.47 Vdd below its supply. Taking 0.38 Vdd and
subtracting the 3% static drop that the specification allows on each rail
leaves 0.32 Vdd.

The sign-off's extraction rules give coupling only between wires closer
than 0.42 um and book coupling at larger spacings as ground capacitance.
Moving that excess back into coupling raised release 1.1's worst fractions
by 1.0 to 1.7 times, and no net at or under 0.25 as extracted came above
0.32. The bound is therefore 0.25 of the fraction as the sign-off extracts
it. ``make coupling-check`` extracts the final layout that way, keeping
every coupling capacitance (``scripts/coupling_report.tcl``), and fails on
any net over the bound (``scripts/check_coupling.py``). The spare groups'
own tie nets are left out, since a change that uses a spare wires its pins
anew.

.. list-table::
   :header-rows: 1

   * - nets
     - count, release 1.1
     - highest, release 1.1
     - highest, release 1.2
     - count and highest, r17
   * - core reset tree
     - 1,227
     - 0.234
     - 0.234
     - 1,278, 0.009
   * - receive reset tree
     - 11
     - 0.104
     - 0.104
     - 25, 0.065
   * - ``rst_n`` and ``rx_rst_n`` to the synchronisers and mux clears
     - 48
     - 0.184
     - 0.184
     - 45, 0.025
   * - reset pins held by a tie cell
     - 170
     - 0.647 (``net464``)
     - 0.248
     - 160, 0.003
   * - clock trees, from the four clock ports to every clock pin
     - 2,193
     - 0.219
     - 0.219
     - 2,198, 0.220
   * - glitch-free mux stage outputs, clears, gates and output
     - 11
     - 0.156
     - 0.156
     - 11, 0.004
   * - test mux selects
     - 2
     - 0.363 (``net12102``, receive)
     - 0.191
     - 2, 0.001

Fourteen nets of release 1.1 were over the bound: the select of the receive
test mux, whose pulse would give the receive domain an extra edge, and
thirteen buffer chains that hold the reset pins of registers without a
functional reset at a tie cell's level. Release 1.2 gave those fourteen
twice the minimum spacing in its late ECO. The flow now gives that spacing,
by a non-default rule before global routing, to every net of the classes
above, except in demod the clock nets with more than one load
(:doc:`plan`, Spares, reset buffers and spacing). In r17 no net is over
the bound. The highest clock net there, at 0.220, has two loads and is not
spaced. Widening a wire earns nothing at sign-off, whose rules take each
layer at its default width (narrowing the clock trunk's rule from 0.4 to
0.2 um changed its extracted resistance by 0.4%), while spacing counts in
full.

The layout tool makes its own count of reset nets that switching
neighbours could flip. On release 1.1 it warned of two, the worst the core
release flop's output (0.73 of the supply by its estimate), although the
sign-off's extraction gives that net 0.025. The net was long because the
release flop also feeds the next flop of its scan chain at the command
port, 1 mm away. The receive release flop likewise feeds a lockup latch
where a chain leaves the ``clk_rx`` tree. The flow therefore gives each
release flop's scan branch a buffer of its own beside the flop on the
legal placement. The ECO stage then opens the reset trees to the tool's
repair once on the routed wires, which buffers the long top nets that it
counts at risk and keeps the new buffers from later repair like the rest of
the tree (67 buffers in r17, 69 in demod24's r18).

``make layout-crosstalk`` runs the tool's repair on the final layout in a
session that saves nothing and fails if the tool still finds a net. Its
bad case is the routed layout before the ECO stage, on which the tool must
warn of the reset trees. The repair still buffers one net on each layout,
a counted clear of the clock mux (``u_clk_mux.ref_clear_count[31]`` in
r17, ``u_clk_mux.pll_clear_count[3]`` in demod24's r18). The repairs have
split that net, from the counter to the clear pins of its mux stage, into a
chain of buffers near the fixed mux cells. The check stands open in
``signoff/pending``.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - signal
     - from, to
     - scheme
   * - FIFO write pointer, 6-bit Gray
     - ``clk_rx``, ``clk_core``
     - synchroniser, then one qualifying register
   * - FIFO read pointer, 6-bit Gray
     - ``clk_core``, ``clk_rx``
     - synchroniser, then one qualifying register
   * - FIFO storage words
     - ``clk_rx``, ``clk_core``
     - qualified: read only once the synchronised write pointer shows them
   * - lost-sample count, 5-bit Gray
     - ``clk_rx``, ``clk_core``
     - synchroniser, then one qualifying register
   * - write-side state, 2-bit Gray
     - ``clk_rx``, ``clk_core``
     - synchroniser (in-reset flag)
   * - read-side ready
     - ``clk_core``, ``clk_rx``
     - synchroniser (in-reset flag)
   * - ``pll_sel``
     - pin, ``clk_core``
     - synchroniser
   * - mux request
     - ``clk_core`` or pin, both stages
     - synchroniser (each enable stage), gated by the other stage's enable
   * - ``clk_pll`` enable
     - ``clk_pll``, ``clk_ref``
     - synchroniser into ``pll_ack``, and through the ``clk_ref`` stage
   * - ``clk_ref`` enable
     - ``clk_ref``, ``clk_pll``
     - through the ``clk_pll`` stage
   * - ``pll_ack``
     - ``clk_ref``, ``clk_core``
     - synchroniser; the chip synchronises its own copy
   * - ``rst_n``, ``rx_rst_n``
     - pins, ``clk_core`` and ``clk_rx``
     - reset synchroniser
   * - ``rst_n`` with the mux request
     - pins, ``clk_pll`` and ``clk_ref``
     - reset: the counted clears, released through their shift registers

The qualifying register after each pointer synchroniser delays the pointer by
one cycle against the other side's state flag. A pointer that jumps to zero
at the other side's asynchronous reset can resolve one cycle earlier than the
flag, and the extra register makes sure that the flag stops the side first.

Clock gates
-----------

Clock gates are ``clock_gate`` instances, each a kit ``sg13g2_slgcp_1`` whose
test enable is ``scan_en``, so that every register shifts in scan. They sit
on each finger, on the decoder and on each group of about six searcher
correlators, so that the searcher, the largest unit, can idle in slotted
mode. Twenty-nine more gate register banks that load in few cycles of the
traffic workload, where the power report showed their clock pins and tree
as the largest share:

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - gates
     - enable
   * - decoder bit buffer (``vit_bits``)
     - 256
     - 1
     - a traceback pair or history write
   * - decoder branch table (``vit_branch``)
     - 112
     - 1
     - a table load, once a double step
   * - decoder regroup buffer (``vit_regroup``)
     - 384
     - 16
     - its row or column loads
   * - command port reply queue and skid buffer
     - 235
     - 2
     - a push, or a register access
   * - result queue and output data
     - 128
     - 1
     - a push or an output load
   * - combiner configuration and deskew buffer
     - 301
     - 2
     - a register write, or a request in flight
   * - long-code state
     - 42
     - 1
     - a load or a chip step
   * - searcher ranking (``search_drain``)
     - 104
     - 1
     - a sweep start or a write
   * - finger configuration
     - 4 x 57
     - 4
     - a register write to that finger

Every new gate's enable is also high while the unit's reset is asserted, so
that the gated registers take their reset values whatever the clock. The
decoder's banks do not sit behind the decoder's own gate. They take the free
clock and AND the decoder's enable into their own, because the clock stage
builds one level of gates below the trunk. The RTL's gates enable up to 512
sinks each. The clock stage copies each gate by place, so that no copy
drives more than 64 sinks within 200 um, and each copy drives one tap
buffer and up to eight leaves (see Insertion delay and skew).

Scan capture
------------

The requirements give ``clk_scan`` (25 MHz) for scan shift and name no
capture clock. We read them as allowing the same clock for capture, and the
design has done so since its first plan: both test muxes select on
``scan_mode`` alone, so ``clk_scan`` clocks every register whether
``scan_en`` is 1 or 0. Capture is therefore one ``clk_scan`` pulse with
``scan_mode`` at 1 and ``scan_en`` at 0, between two shifts. This is a
slow-speed capture for stuck-at faults, and it is the design's reading, not
a requirement. It has no limits in the specification, so the ``capture``
mode of the sign-off takes the shift figures (40 ns, 1.0 ns setup and
0.05 ns hold uncertainty, ports at 45% and 40% of the period) as its own.

In capture:

* ``rst_n`` and ``rx_rst_n`` are held at 1. The reset synchronisers are
  bypassed in scan mode, so a pulse would reach the registers straight from
  the pin. A pulsed reset is not supported, and the reset trees' stuck-at
  faults on the inactive side are not tested by scan.
* The SRAMs are held off (the wrappers gate every enable with
  ``~scan_mode``), so their read data is unknown to the tester.
* The register-bank clock gates pass the clock on their functional
  enables. Their latches are open while ``clk_scan`` is low, so after the
  last shift edge and the fall of ``scan_en`` they take the enable computed
  from the loaded state, and the capture edge clocks only the banks that
  this state enables.
* The glitch-free mux's 43 flops stay on ``clk_pll`` and ``clk_ref`` and
  on no chain. The tester holds both sources low through shift and capture,
  because the scan data moves the mux request, and a running ``clk_ref``
  could then move ``pll_ack`` and the core's synchroniser of it.

Every receive FIFO crossing is then a path between registers of one clock,
launched and captured through two trees. ``clk_scan`` enters at the south
pins, passes a port buffer and reaches the core test mux after 0.29 to
0.32 ns (slow corner) and the receive test mux by the west pins after 0.42
to 0.47 ns, so the receive registers are clocked 1.44 to 1.62 ns after the
pin and the core registers 1.9 to 2.4 ns after it. Setup has the whole
40 ns period. Hold from the receive tree into the core tree is the case to
check, and the worst crossing on release 1.1's layout is
``u_rx_fifo.wr_state[1]`` into its synchroniser's first stage:

.. list-table::
   :header-rows: 1

   * - corner
     - launch (ns)
     - capture (ns)
     - data (ns)
     - library hold (ns)
     - pessimism removed (ns)
     - hold slack (ns)
   * - slow
     - 1.440
     - 2.163
     - 0.939
     - -0.245
     - 0.027
     - +0.438
   * - typical
     - 0.931
     - 1.374
     - 0.590
     - -0.148
     - 0.015
     - +0.260
   * - fast
     - 0.649
     - 0.932
     - 0.398
     - -0.095
     - 0.009
     - +0.169

The return direction (``rd_gray`` into the receive side's synchroniser)
has 2.6, 1.6 and 1.05 ns. No delay is added. The crossings hold as long as
the core tree does not move later against the receive tree by more than
0.44, 0.26 and 0.17 ns. Had ``clk_scan`` reached the receive tree at
``clk_rx``'s functional insertion (0.95 ns), the skew would have been
1.22 ns and the slow corner about 50 ps short. The scan branch's route to
the west pins adds the 0.5 ns that prevents it.

The scan flop's hold check on D holds whatever its scan enable, so the
shift constraints already timed these paths, and shift and capture give
the same slack to 0.1 ps on release 1.1's layout. ``constraints/capture.sdc``
states the mode with ``scan_en`` at 0 and no exception between the two
trees, and times the receive side's inputs, ``pll_sel`` and ``pll_ack`` as
shift does.

Scan enable change
~~~~~~~~~~~~~~~~~~

``scan_en`` drives the scan enable pin (SCE) of every scan flop on a chain
and the test enable of every clock gate (also an SCE pin on
``sg13g2_slgcp_1``). Both pins have setup and hold checks against the rising
edge of the cell's clock. On release 1.2's layout that is 9,337 flops and
261 gate instances. The 78 spare flops have their SCE tied low. The tree
behind the port is up to 22 buffers and inverters deep and takes about
8.4 ns at the slow corner.

Release 1.2 holds ``scan_en`` by case analysis in every mode, at 1 in shift
and at 0 elsewhere, so no mode times its change (DR-38). From release 1.3
the ``capture`` mode reads ``constraints/capture_scan_enable.sdc``. This is
capture as before, except that ``scan_en`` is left free and gets an input
delay on ``clk_scan``. Its fall (shift to capture) and its rise (capture to
shift) are the two transitions of the same paths, so the one mode times
both. Setup is checked against the next rising edge, which is the capture
pulse after a fall and the first shift edge after a rise. Hold is checked
against the rising edge before the change.

The input delay follows from the test program's rule. The program changes
``scan_en`` only while ``clk_scan`` is low and at least half a period
(20 ns) before the next rising edge. With a 40 ns period and the clock high
for the first half, the two conditions meet at the falling edge, 20 ns
after the rising edge. We allow the tester 2.5 ns of skew either way, so
the constraints give ``scan_en`` an input delay of 17.5 ns (``-min``) and
22.5 ns (``-max``). As for every other port, the delay counts from the
mean arrival of ``clk_scan`` at the registers.

A separate mode was not needed. ``scan_en`` reaches no pin other than SCE,
and the library's checks on a scan flop's D and SCD pins apply whatever its
SCE. Capture with ``scan_en`` held at 0 therefore already timed the shift
paths, and leaving it free only adds the paths from ``scan_en``. The worst
slack of the mode is the same with either file (2.713 ns setup and
0.210 ns hold at the slow corner, 3.036 ns and 0.060 ns at the fast
corner). A fifth mode would time every capture path a second time and
would need its own clock, port and crossing entries in the sign-off
configuration.

``make scan-enable-timing`` times every scan enable pin at the slow and
fast corners, with the routed layout's parasitics, for both transitions.
It fails on negative slack, and on any SCE pin that is not tied off and
has no timed setup or hold check. In run r14, on release 1.3's layout, it
gave, in ns and as the worst of both transitions:

.. list-table::
   :header-rows: 1

   * - corner
     - scan flops, setup
     - scan flops, hold
     - clock gates, setup
     - clock gates, hold
   * - slow
     - 7.442
     - 18.092
     - 7.597
     - 18.846
   * - fast
     - 13.161
     - 17.665
     - 13.244
     - 17.972

All 9,337 flop pins and 261 gate pins are timed at both corners for setup
and hold, on the rise and on the fall. ``make scan-enable-timing-bad`` must
fail twice. With ``constraints/capture.sdc``, which holds ``scan_en`` at 0
as release 1.2 did, none of the 9,337 flop pins is timed. With a change
2 ns before the rising edge (``tests/cases/scan_enable_late.sdc``), setup
missed by 5.85 ns at the slow corner in r14. The report has not yet run on
release 1.4's layout, whose sign-off times the same change in its capture
mode.

The electrical limits reach the ``scan_en`` tree in capture, where it used
to be constant. On release 1.2's layout one inverter of the tree
(``rebuffer1700``) drove 12 SCE pins in the searcher, against the fanout
limit of 8, and release 1.3 gave seven of them to the buffer of a spare
group. Release 1.4's tree is built anew by the flow. Its stages, the ECO
stage's capture included, read ``constraints/capture.sdc`` and so hold
``scan_en`` constant, which leaves the tree's limits to the sign-off's
capture mode. In r17 that mode finds no pin over the slew, capacitance or
fanout limit at any corner.

Insertion delay and skew
------------------------

In release 1.1 (run r12) the clock report gives ``clk_core`` 2.228 ns of
insertion in traffic, 2.220 ns in idle and 2.366 ns in shift at the slow
corner, with 0.240 ns of skew over the registers and the SRAM clock pins,
and ``clk_rx`` 1.007 ns with 0.014 ns of skew. The receive test mux stands
beside ``clk_rx`` on the west edge. The clock stage builds the trees on its
layout tool's own estimate of the wires, which came within 0.058 ns (mean)
and 0.045 ns (latest) of the routed tree on the sign-off extraction
(``make clock-estimate``). The rest of this section describes the tree as
designed, with the figures of r10.

The clock pins enter at the south edge, and both muxes sit in the gap just
inside it, 1,185 um by the rows from the die centre. One ``buf_16`` beside the
test mux drives a double-width trunk north to the middle row and on to two
root buffers, one in the middle of each half of the die. Each root drives
four region buffers, and each region buffer up to eight more, which drive the
heads. A head is a clock gate, or a ``buf_2`` in its place for registers on
no gate. The clock stage splits every gate into copies on the same enable
and test enable, each over at most 64 sinks within 200 um, and cuts the free
registers into parts of the same size. Each head drives a ``buf_8`` tap beside
it, and the tap drives ``buf_4`` leaves of up to eight sinks each, cut evenly
by place. An SRAM's clock pins get a leaf of their own, so that their load
does not slow the edges at the registers beside them.

Every register thus sees the same seven cells between the test mux and its
clock pin, and the gate or its stand-in is the only cell that differs. The
previous tree had nine on its latest path, four of them below one of the
decoder's gates, and six or more below some gates in run r05. A tree that still ends more than 0.2 ns before the latest gets
``buf_2`` pads in front of its tap, aimed 0.1 ns short of the latest so that no
padded tree overtakes it. The tree builder is left only ``clk_rx`` and the
glitch-free mux's own flops. On the current placement the stage builds 178
clock gates, 144 free heads, 2 roots, 50 region buffers in two levels, 322 taps,
1,249 leaves and 87 pads.

``scripts/clock_report.tcl`` (``make clock-report``) measures every mode at the
slow, typical and fast corners on wires extracted as sign-off extracts them
(the kit's rules, with 12% more capacitance at the slow corner and 12% less at
the fast one). It gives two figures for each tree:

* insertion, the late arrival at the latest clock pin from the clock port,
  both muxes and the 5% derate included. This is the figure that the
  specification limits to 2.7 ns, and the report fails above it.
* the mean latency of the registers, each taken midway between its early and
  late arrival. The port budgets count from it, and sign-off's clock figures
  (``clock_arrival_*``, ``clock_latency_ns``) are the same mean.

Skew is the spread of the midway latencies over the registers and the SRAMs'
clock pins together, since the SRAMs launch read data and capture address
and data on the same edges as the registers. Sign-off's clock check leaves
macros out of its sinks, so only this report holds the SRAMs to the 0.6 ns.

Stage by stage to the latest clock pin in traffic at the slow corner in r10,
with estimates taken from the trial trees' stage delays at placement (the
estimates' total is their sum with the 5% derate). The layout of release
1.1 has the same stages, and its figures are in the run record r12:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - estimate
     - previous tree
     - now
   * - glitch-free mux (AND and OR cells in r10)
     - 0.40 ns
     - 0.354 ns
     - 0.360 ns
   * - test mux
     - 0.29 ns
     - 0.265 ns
     - 0.263 ns
   * - trunk
     - 0.20 ns
     - 0.318 ns (two stages)
     - 0.197 ns
   * - root
     - 0.20 ns
     - 0.203 ns
     - 0.309 ns
   * - region buffers
     - 0.40 ns (two)
     - 0.334 ns (one)
     - 0.526 ns (two)
   * - clock gate
     - 0.29 ns
     - 0.297 ns
     - 0.274 ns
   * - tap
     - 0.15 ns
     - none
     - 0.153 ns
   * - levels below
     - 0.15 ns (one)
     - 0.952 ns (four)
     - 0.194 ns (one)
   * - total, late, with the derate
     - 2.18 ns
     - 2.723 ns
     - 2.275 ns

Both layouts were built from one placed database, then routed and
extracted. The previous tree's latest pin is a path-memory register of the
decoder, the new tree's a branch-metric register of the decoder. The roots
and the region buffers drive wires of several hundred microns each and come
out slower than estimated, while the trunk and the levels below the gates
lose the stages that the previous tree spent there.

.. list-table:: Clock trees at the slow corner
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - tree, mode, from
     - insertion, previous tree
     - insertion, r10
     - mean, previous tree (sign-off)
     - mean, r10 (sign-off)
   * - ``clk_core``, traffic, ``clk_pll``
     - 2.723 ns
     - 2.278 ns
     - 2.427 ns (2.419 ns)
     - 2.044 ns (2.038 ns)
   * - ``clk_core``, idle, ``clk_ref``
     - 2.687 ns
     - 2.264 ns
     - 2.392 ns (2.390 ns)
     - 2.031 ns (2.029 ns)
   * - ``clk_core``, shift, ``clk_scan``
     - 2.686 ns
     - 2.266 ns
     - 2.392 ns (2.336 ns)
     - 2.034 ns (1.984 ns)
   * - ``clk_rx``, traffic and idle, ``clk_rx``
     - 1.462 ns
     - 0.941 ns
     - 1.376 ns (1.376 ns)
     - 0.888 ns (0.888 ns)
   * - ``clk_core`` skew, every mode
     - 0.365 ns
     - 0.233 ns
     -
     -

The stage table above and the previous tree's figures come from two
layouts built from one placed database; the r10 column is the final
layout, built from synthesis by ``make signoff`` and measured by the clock
report and the whole sign-off run of r10.

Sign-off's mean for ``clk_pll`` also holds the glitch-free mux's own ``clk_pll``
flops near the port, and its mean for ``clk_scan`` in shift also holds the
receive FIFO's registers, which shift on ``clk_scan`` too, so both lie a little
below the report's mean of the core registers. The 2.82 ns of the first
sign-off run (r06) was this mean on the first routed layout, whose tree no
longer exists. The 2.673 ns that the report gave then was the latest
register's late arrival, on a later layout, with the flow's own extraction
rules at nominal capacitance. On one layout (the previous tree above) the old
way of measuring gave 2.614 ns where the report now gives 2.723 ns. The two
kinds of figure thus differ by the mean against the latest register (about
0.3 ns), by the extraction rules and the slow corner's capacitance (about
0.11 ns), and by the layout. At the typical and fast corners every tree is
well inside the limit (1.48 ns and 1.02 ns in r10).

The whole sign-off run of r10 passed all 21 clock items. The worst
clock-pin slew at the typical corner is 72 ps against the limit of 150 ps
(67 ps before). In a trial without the SRAMs' own leaves it was 135 ps, at a
register that shared a leaf with the clock pins of a path-memory SRAM. Hold
repair on the extracted wires of the final stage took 24 buffers in r10,
against 311 with the previous tree.

Verification
------------

``tests/unit/clocking/run.sh`` builds and runs four unit benches in Verilator
and prints ``PASS`` or ``FAIL`` for each:

* ``tb_rx_fifo``: core clock at 12 and 2 times ``clk_rx``, a counting sample
  stream checked for order, overflow checked sample by sample against the
  gap it leaves, each reset alone in mid-traffic, 4 ns and 5 ns resets, a
  receive reset while the core clock is stopped, and Gray pointers that move
  one bit per edge. It also reads ``OVERFLOW_COUNT`` and ``STATUS`` through
  the register file across receive resets in mid-overflow, against the
  samples that the write side drops. ``make unit-clocking`` runs the four
  benches, and ``make unit-rx-fifo-bad`` shows the FIFO bench failing on five
  bench-side faults and on a copy of the RTL with one more register on the
  lost count's crossing, which the bench's earlier checks pass.
* ``tb_timebase``: a model of the strobe definitions, presets onto and next
  to every boundary, the 80 ms wrap with steps of 1 and 2, random slews and
  gaps, and a 40,000-sample random run.
* ``tb_clock_switch``: the mux, the core reset synchroniser and the switch
  logic, checked cycle by cycle against the sequence above, with every mux
  phase measured, ``pll_sel`` moved in reset, a reset during the drain,
  power-up with the PLL stopped and recovery from a PLL that stops.
* ``tb_sram_wrappers``: the four SRAM wrappers on the kit's macro models.

``tests/clock_switch/run.sh`` runs the whole block through 50 switches
each way in mid-traffic, with a chip-side partner on ``clk_pll`` or
``clk_ref`` that drives the command stream and ``res_ready`` 3.8 ns after
its own edge, a core reset in mid-traffic on each source, a reset in the
drain 2 ns after a ``clk_pll`` edge, and ``pll_sel`` moved both ways while
``rst_n`` is low. From release 1.3 it adds 22 core resets asserted in
DRAIN, HOLD, SWITCH and GUARD towards each source, short (from 5 ns, or as
long as the release point needs) and long (1.5 us), released inside the
window after the new source's stage starts and before ``pll_ack`` follows,
and after it, each with a read offered in the first cycle after the
release; it checks the rule of Resets (ports and popping held while a
switch is pending, the reopening after the guard, ``cmd_ready`` at 1 in
the first cycle when none is) and that no word is lost or doubled.
``--release`` gives the ID to expect and ``--rtl`` another RTL folder; runs
of release 1.2 leave out the six releases with a switch pending, which
``make clock-switch-bad`` shows release 1.2 failing. It measures every phase of the mux output, found by name,
against 4.23855 ns, checks ``pll_ack``, every popped sample, the reply to
every register read and every result word, and prints the FIFO backlog.
On the RTL it runs in Verilator. With ``--netlist FILE --out DIR`` it runs
a layout netlist with the kit's cell models in the four-state simulator,
reading the few inner nets it needs by the names that
``tests/clock_switch/probes.tcl`` finds in that netlist.

``make clock-switch-netlist`` runs the routed (or placed) netlist with no
delays. ``make clock-switch-sdf`` runs the routed netlist with the SDF of
the slow and of the fast corner, written from the routed database after
the flow's extraction (``scripts/write_sdf.tcl``); there the bound that
must hold is that no phase while switching is shorter than the sources'
own phases through the mux, and the steady phases are printed. Each run
has a bad input that it must fail on (``*-bad`` targets): a mux without
its stages, two result bits swapped, a lost sample, a probe it cannot
trust and a run without delays.

The simulator's timing-check reports of the delayed runs are classified by
``make timing-checks`` (``scripts/timing_checks.py``), which reads each
run's log and the simulated netlist. A report is expected before the first
reset release, on a synchroniser's first stage, on a counted clear of the
mux within 20 ns of an ``rst_n`` edge, and as a data check inside a core
reset on a register that the core reset tree clears. Each core reset runs
from the fall of ``rst_n`` to the second core edge after its release, which
the bench prints for every release. A synchroniser's second stage, the mux,
the reset synchronisers and the receive side are never excused as held in
reset, and any other report fails the run, as some still do on r17
(``signoff/pending``). ``make timing-checks-bad`` runs the reduced cases in
``tests/cases/timing_checks``, one that must pass and three that must fail,
and spoilt inputs (a log without the core edges, a missing log, a cut line)
that must fail.
