Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
DR-13 to DR-16. Each finding below has the case that fails, the change made,
and the test or run that covers it. Bench runs are named by their plusarg
(``test=...``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A metric word holds the inputs of two radix-4 butterflies, but their
       eight outputs share their lower six state bits, so no pairing of
       butterflies writes a word that the next double step can read, and 8
       states per cycle at 16 cycles per bit fails.
     - A four-by-four regroup buffer (384 flops) between the new-metric
       registers and the write port, filled by rows in even quads and by
       columns in odd ones, so one fixed word layout serves every double
       step with reads in address order; :doc:`decoder` gives the schedule
       table, and traceback uses the same order.
     - ``test=rates`` bit-exact at every rate; the RTL assertion that no
       metric word is read before it is written in the current step;
       ``bench_cycles_per_bit`` goal
   * - DR-2
     - high
     - With 12-bit modulo metrics and 8-bit soft symbols the spread of an
       ACS's candidates reaches 3,048 at full rate and 12,192 at eighth rate
       with repeats summed, over the 2,047 that a modulo compare allows.
     - One-sided branch metric, repeats averaged, branch-metric inputs
       saturated to 6 bits; :doc:`decoder` derives the bound below 2,048.
     - Noiseless full-scale frames at every rate in ``test=rates``; the RTL
       assertion on candidate spread
   * - DR-3
     - medium
     - The final path metric is modulo 4,096, so costs of 1,000 and 5,096
       report alike and rates without a CRC can't be compared.
     - Each frame packet carries the re-encoded symbol-error count.
     - ``test=rates`` frames with known error patterns, count checked
       against the model
   * - DR-4
     - medium
     - The paging channel of slotted idle is encoded continuously, so
       decoding each frame from and to state 0 loses its last 8 bits.
     - Continuous decoding mode with metrics and path memory carried across
       frames and sliding-window traceback from the best state.
     - ``test=continuous`` across at least three frame boundaries,
       bit-exact against the model
   * - DR-5
     - medium
     - A port-level throughput figure from the busy workload moves by n/96
       cycles per bit when an n-word report waits ahead of the frame packet.
     - ``FIGURE cycles_per_bit`` is the marginal cost, full rate minus half
       rate over 96 bits, in a quiet window; the total is printed too.
     - ``test=workload``; goal ``bench_cycles_per_bit`` at most 16
   * - DR-6
     - high
     - At a clock switch in mid-packet the chip's side keeps clocking on the
       old source while the core is stopped, and counts about 20 command and
       result words that the block never moved; a power-control strobe can be
       lost or doubled.
     - Switch sequence: drain the sample pipeline, drop ``cmd_ready`` and
       ``res_valid``, switch, resume a guard time after ``pll_ack``; the
       chip's side holds ``cmd_valid`` and ``res_ready`` low until it runs on
       the new source; :doc:`clocking` counts the worst FIFO backlog.
     - ``test=clock_switch``: 50 switches each way in mid-traffic, counting
       every sample, command word, result word and power-control decision
   * - DR-7
     - medium
     - A core reset shortly after a ``clk_pll`` edge clears the mux enable at
       once, giving a 1 ns clock pulse, and moves the mux unrequested.
     - ``rst_n`` never moves the mux; an enable stage is cleared
       asynchronously only in reset, only when its source is not requested,
       and only after a count of the requested source (DR-16).
     - The project's clock-switch test probes the mux output through a core
       reset in mid-traffic; ``test=resets`` checks that ``pll_ack`` does not
       move
   * - DR-8
     - medium
     - A packet cut by a reset or with a wrong length leaves the parser
       reading data words as headers, so random writes follow; a length past
       word 511 wraps into the other bank.
     - Headers carry a sync field and parity, lengths are checked against
       opcode and window with no wrap, dropped words are counted and
       reported; result headers carry a sync field too.
     - ``test=packets``
   * - DR-9
     - medium
     - An 18-bit system time wraps at the PN roll, which isn't a multiple of
       the frame or power-control group, so strobes slip after the first wrap;
       a FIFO overflow silently shifts system time.
     - System time counts modulo 786,432 samples (80 ms); an overflow raises
       the timing-lost event.
     - ``test=backpressure`` across an 80 ms wrap preset by ``SYSTIME`` and
       with an overflow
   * - DR-10
     - medium
     - The unit estimates add up to about 37,000 instances with resets on
       every flop, so a 2.52 mm2 outline would sit at 55%.
     - First outline 2.80 mm2 (2,120 x 1,325 um); ``NUM_CORRELATORS`` set at
       the first synthesis; outline fixed at RTL freeze.
     - First synthesis cell count and placed utilisation in ``runs/``
   * - DR-11
     - medium
     - DI in the south-west corner is far from the combiner and the decoder,
       and a 100 um path-memory channel leaves 40 um for capture flops,
       traceback and ties at over 70% density.
     - DI transport register stages; a 150 um path-memory channel with its
       contents stated.
     - First placement: congestion map, channel density and DI path timing
       in ``runs/``
   * - DR-12
     - high
     - A separate quadrant stage and one gate over 2,100 searcher flops give
       2.77 ns of insertion, 2.9 ns derated, over the 2.7 ns limit.
     - The root drives at most eight gates and region buffers; gates per
       finger, decoder and correlator group with at most 512 sinks each;
       itemised estimate 2.33 ns derated.
     - The project's insertion and skew script, in traffic and idle, stage
       by stage
   * - DR-13
     - high
     - System time counts only popped samples, so with a LEO range rate of
       6 km/s (20 ppm) the received symbols drift one symbol from the time
       base in 2.6 s and out of the four-symbol deskew range in 10.4 s while
       the fingers stay locked.
     - The time base skips or repeats one 1/8-chip count on request to follow
       the earliest locked finger, and every finger's offset moves by the
       opposite amount in the same step (:doc:`rake`).
     - ``test=tracking`` with an accelerated drift; the rake unit bench
   * - DR-14
     - medium
     - After a rejected header the parser hunts for the next header among
       the packet's own data words, and one that happens to look valid
       executes; a short packet swallows the next header as data.
     - Bit 31 is 1 in every command header and 0 in every data word, and any
       header ends the packet before it.
     - ``test=packets`` with a data word that matches a header but for bit
       31, and with cut packets
   * - DR-15
     - high
     - With ``res_ready`` registered before use, the output registers loaded
       at an edge can't depend on the transfer at that edge, so a word is
       sent twice, lost, or the stream stalls for a sink that waits for
       ``res_valid``.
     - ``res_ready`` is exempt from the input-register rule and gates the
       loading of the east-edge output registers directly, within the
       4.4 ns input budget.
     - ``test=backpressure`` with random ``res_ready`` patterns; the ports
       unit bench
   * - DR-16
     - high
     - A core reset during a switch (clk_pll still running but no longer
       requested) clears its enable stage at once and cuts a ``clk_pll``
       pulse to about 2 ns; changing ``pll_sel`` while in reset does the same.
     - In reset the drain is bypassed and the running source disables itself
       on its own falling edge; the asynchronous clear acts only after a count
       of the requested source shows that the other has stopped.
     - The project's clock-switch test: reset during a switch and
       ``pll_sel`` changed in reset, on the RTL and the scan-inserted netlist

Review of the release 1.1 plan
------------------------------

Release 1.1 changed the architecture in four places: the floorplan by the
data flow with unit fences, a designed reset tree, 29 register-bank clock
gates and a NAND-NAND clock mux output. The changed plan (:doc:`plan` and
:doc:`clocking`) was reviewed against the requirements alone, before the
layout work built on it, by working concrete cases through it: pin and net
counts against the floorplan, the reset release in every mode, the clock
gates in scan shift and at a clock switch, and the power budget. The
findings below are DR-17 to DR-31. Where a finding holds for release 1.0.1
as well, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - high
     - The plan's reset slack table held no figures and no idle rows, and
       the tree is kept from repair, so a removal or slew miss found late
       would have no way out in the flow.
     - The table in :doc:`clocking` now gives the slacks of the layout that
       was signed off, for traffic and idle at the slow and fast corners. A
       miss would be mended by building the tree again, not by repair.
     - ``scripts/reset_report.tcl`` on the sign-off parasitics of r12; the
       sign-off's recovery and removal items and its slew, capacitance and
       fanout items, which take the tree's nets like any other
   * - DR-18
     - high
     - The west part, sized from cell area, runs 30 to 130 um into the
       columns of PM0, PM1 and SM2, whose capture registers sit at their
       pin edges, and the plan gave no fence boxes or their densities.
     - The floorplan prints each fence's boxes, cell area and density; the
       fences are closed to the decoder's cells only during global
       placement and are lifted before repair and legal placement, and the
       memories' capture registers belong to no fence. :doc:`plan` gives
       the boxes as built.
     - The floorplan's own log; the sign-off's slack items on the memories'
       read paths (setup WNS +0.76 ns in traffic at the slow corner in r12)
   * - DR-19
     - high
     - A gate enable that misses a load condition of its bank loses writes
       (the combiner's deskew buffer from four fingers, the ranking bank,
       a finger's configuration written while the finger is idle).
     - Each bank's enable is the OR of every condition under which one of
       its registers loads; the load condition inside the bank was removed
       where the enable equals it. Finger configuration banks take the free
       clock and a write to that finger alone, never the finger's own gate.
     - Each changed unit proved equivalent to its release 1.0.1 version
       from reset by the equivalence checker (the finger and the combiner
       on a reset release clear of the clock edge), a copy with a term
       dropped from an enable failing with a difference
       (``tools/logs/equivalence_release_1.0.1.txt``); the locked
       testbench's 17 runs, the unit benches, coverage and mutants
   * - DR-20
     - medium
     - The searcher's size figures in the plan (about 640 cells a
       correlator) disagree with the built design, so fences sized from
       them would be wrong.
     - The fences are sized from the area of each unit's cells in the
       synthesized netlist, which the floorplan measures itself.
     - The floorplan's log of unit areas and fence densities
   * - DR-21
     - medium
     - SE has a second partner, the command port's window into it, which
       the net table leaves out; its paths cross the searcher's fence.
     - The window's paths go through the searcher's capture registers, which
       the drain fence holds at SE's pin edge, so only the register bus
       crosses to the band.
     - ``scripts/unit_extents.py`` on the routed layout, which counts the
       window's paths with SE's (r12 run record)
   * - DR-22
     - medium
     - Input ports now end at clock-gate enables (the reply and skid
       buffers on ``cmd_valid``, the result queue on ``res_ready``), whose
       clock pins see the clock up to 0.6 ns before their registers do.
     - None needed beyond timing: the gates' enable pins are setup and hold
       endpoints of the sign-off timing like any register.
     - The sign-off's slack items in traffic and idle at every corner
   * - DR-23
     - medium
     - The decoder's banks were to open in reset only when the decoder's
       enable was also high, unlike every other new gate.
     - Their enables are now the core reset OR the decoder's enable AND
       the bank's load condition.
     - The locked testbench from power-up, with the core reset low from
       time zero
   * - DR-24
     - medium
     - The mux request can glitch when reset switches where it comes from
       (the ``pll_sel`` pin in reset, the switch register after it). This
       holds for release 1.0.1 too.
     - Not changed in this release; listed.
     - The project's clock-switch test: reset during a switch and
       ``pll_sel`` changed in reset, on the RTL and the routed netlist with
       its delays
   * - DR-25
     - medium
     - Scan capture (``scan_mode`` 1, ``scan_en`` 0 on ``clk_scan``) is
       timed in no mode. This holds for release 1.0.1 too.
     - Not changed in this release; listed as a weakness in the README.
     - None
   * - DR-26
     - low
     - A reset that overlaps a clock switch opens the ports on the old
       source before ``pll_ack`` follows. This holds for release 1.0.1
       too.
     - The chip-side rule to wait for ``pll_ack`` stands
       (:doc:`integration`). Release 1.3 holds the ports on a release with
       a switch pending (DR-46 to DR-52).
     - The clock-switch test's reset during a switch; from release 1.3 its
       22 reset cases
   * - DR-27
     - low
     - The overflow count across a reset of one domain alone is not
       specified. This holds for release 1.0.1 too.
     - Specified in release 1.3 (:doc:`interface`, Resets): the count never
       falls, and a receive reset leaves at most one lost sample uncounted
       in traffic and two in slotted idle.
     - ``tb_rx_fifo`` reads ``OVERFLOW_COUNT`` and ``STATUS`` across 12
       receive resets in mid-overflow per clock ratio and one with the core
       clock stopped (``make unit-clocking``, ``make unit-rx-fifo-bad``)
   * - DR-28
     - low
     - Reset assertion reaches the FIFO's pointers and flags at different
       times, which with a late-resolving synchroniser could cost the
       flag's margin of one cycle.
     - The designed tree arrives within about 0.5 ns at every pin, against
       up to 4.6 ns with the repaired chains of release 1.0.1; the margin is
       not otherwise changed.
     - ``scripts/reset_report.tcl`` (spread of arrival)
   * - DR-29
     - low
     - The NAND-NAND's balance rests on three ``nand2_1`` with ``clk_pll``
       on a given input, which later steps could change.
     - The layout keeps the three gates from repair, and synthesis keeps
       them as instantiated.
     - ``make clock-switch-sdf-duty`` on the final layout (a listed miss of
       about 2 ps)
   * - DR-30
     - low
     - Power-up with a source already running is not covered: the mux's
       stage flops and counts have no reset. This holds for release 1.0.1
       too.
     - Not changed; the integration notes ask for power-up with the PLL
       off and ``rst_n`` held low with ``pll_sel`` at 0 for 1 us
       (:doc:`integration`).
     - None
   * - DR-31
     - low
     - The clocking chapter still named AND and OR cells for the mux, and
       its stage table's estimate column seemed not to add up.
     - The mux is described as NAND-NAND, the stage table names r10's cells
       and says that its estimates' total carries the 5% derate
       (2.08 ns x 1.05).
     - Reading

Review of the release 1.2 plan
------------------------------

Release 1.2 changes release 1.1's routed layout by a late ECO: scan capture
as a timed mode, spare cells, and spacing on reset and clock nets at risk
of coupling. The draft plan of these changes was reviewed against the
requirements, the architecture and release 1.1's specification, before
the layout work built on it, by working concrete cases through it: a
capture across each crossing of the receive FIFO, the clock switch's
synchronisers in capture, a reset in capture, the clock gates in capture,
a metal-only use of a spare flop and gate, and a spacing rule on a reset
net near the macros. The findings are DR-32 to DR-45. The review's own
figures were arithmetic from the documents and the kit's Liberty, not runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-32
     - high
     - The draft sized a delay on the receive clock's scan branch from
       ``clk_rx``'s functional insertion (1.0 ns). In scan mode the branch
       runs from the south ``clk_scan`` pin to the west pins and the receive
       registers are clocked at about 1.5 ns, and clock-to-Q and the flops'
       negative hold time offset the skew. A 1.2 ns delay would have broken
       hold in the other direction and the 2.7 ns insertion limit.
     - Capture was timed on release 1.1's database first, at three corners.
       Every crossing meets hold (worst +0.438, +0.260 and +0.169 ns), so no
       delay is added.
     - The sign-off's ``capture`` mode; ``make worst-paths``; the margins
       in :doc:`clocking`, Scan capture
   * - DR-33
     - high
     - The scan flop's hold check on D has no condition on its scan enable,
       so shift already timed the crossings, unless the shift constraints
       separate the two trees. In that case a capture SDC copied from shift
       would hide the crossings again.
     - Neither SDC separates the trees. Shift and capture give the same
       slack to 0.1 ps, and the capture constraints carry no exception
       between ``clk_rx``'s and ``clk_core``'s registers.
     - The sign-off's ``constrained`` and ``exceptions`` checks in capture
   * - DR-34
     - medium
     - A delay on the scan branch has to hold both directions at three
       corners in a window of about 0.2 ns at the fast corner, and moves
       shift's port timing. Delay cells on the 13 crossing inputs would be
       one-sided.
     - Not needed (DR-32). The margins that any later change must keep are
       stated.
     - None beyond DR-32
   * - DR-35
     - low
     - A branch delay would also move the ``rx_i`` and ``rx_q`` hold in
       shift and the mean ``clk_scan`` arrival of the hand-off views.
     - Not needed (DR-32).
     - The hand-off checks in shift and capture
   * - DR-36
     - medium
     - ``pll_ack`` and the first flop of the core's synchroniser of it are
       unknown in capture: the scan data moves the mux request, and a
       running ``clk_ref`` moves ``pll_ack``.
     - The test program holds ``clk_pll`` and ``clk_ref`` low through shift
       and capture and masks ``pll_ack`` and that flop (:doc:`integration`,
       Test).
     - The capture test's list of unknown flops
   * - DR-37
     - medium
     - A reset pulse in capture is not supported, so the reset trees' faults
       on the inactive side go untested, and the chip must keep its
       power-on reset from pulsing ``rst_n`` or ``rx_rst_n`` during test.
     - Stated as a rule of the test program and a limit of scan coverage
       (:doc:`integration`, Test). Not changed in this release.
     - None; listed in the README
   * - DR-38
     - low
     - ``scan_en`` is held by case analysis in shift and in capture, so its
       change between them is timed in no mode. It reaches 261 clock gate
       instances in the layout (the RTL's gates and their copies by place)
       besides 9,415 scan flops.
     - The test program changes ``scan_en`` with ``clk_scan`` low and at
       least half a period (20 ns) before the next edge. Timed from release
       1.3 in its capture mode, with an input delay of 17.5 to 22.5 ns.
     - ``make scan-enable-timing`` and its bad case; the sign-off of
       ``signoff/demod_eco1.toml``
   * - DR-39
     - medium
     - A reference with unit delays on every cell, clock buffers included,
       would fire the core tree several units after the receive tree and
       race on the very crossings it checks.
     - The capture test's reference is race free by construction
       (``tests/scan/tb_scan_capture.sv``), and the test is shown to fail on
       a netlist made for it.
     - ``make scan-capture-sdf`` and its bad case
   * - DR-40
     - medium
     - A used spare flop needs a reset, a clock and a chain link. The reset
       tree's leaf level is almost full at a fanout of 8, a clock leaf has
       about one free slot, and groups have no spare latch for a receive
       chain's run.
     - The integration notes say which chains can take a spare flop and at
       what cost. A used spare flop takes its reset from a spare buffer
       driven by the nearest reset leaf, or is used without reset. Not
       otherwise changed.
     - The chain check's spare exemption and its bad case; listed in the
       README
   * - DR-41
     - medium
     - The kit's Liberty has no noise data, so a glitch bound from the
       cells' switching thresholds has no basis, and a bound on the coupled
       fraction ignores aggressor slew and the holding driver.
     - The thresholds come from DC transfer curves of the kit's cells with
       its device models; the bound takes no credit for the driver and
       allows for the extraction's hidden coupling (:doc:`clocking`).
     - ``make coupling-check`` and its bad case on release 1.1
   * - DR-42
     - medium
     - The ECO's router may move neighbouring wires: SRAM read data, clock
       leaves and the glitch-free mux's nets, whose duty is within a few ps.
     - The frozen comparison counts the rerouted nets; every mode and corner
       is timed again, and the clock report and the clock-switch test with
       the layout's delays run on the ECO's layout.
     - The sign-off; ``make clock-report``; ``make clock-switch-sdf``
   * - DR-43
     - medium
     - The draft named no antenna step after rerouting, kept the clock tree
       frozen while adding cells near it, and anchored the start on a DEF
       digest that a clean rebuild must reproduce.
     - The stage checks antennas after routing and the sign-off's antenna
       check runs on the result. The clock tree is kept with the spare
       flops excepted. A clean build of release 1.1 gives the same DEF
       digest (two runs of 85e603b's flow, r12).
     - The sign-off's ``antenna`` and ``frozen`` checks; the stage's digest
       check
   * - DR-44
     - medium
     - The hand-off lacked capture views and a test section: clocks held,
       ``scan_en`` and the ports' timing, resets held, the unknowns, and how
       to leave scan.
     - Capture constraints and timing models at each corner, checked like
       the other modes; a test section in the integration notes.
     - ``make handoff-check-models``, ``handoff-check-sdc`` and
       ``handoff-check-signoff`` in capture
   * - DR-45
     - low
     - The requirements give ``clk_scan`` for shift only, so capture on it
       is the design's reading, and the locked limits hold no capture mode.
     - Stated as the design's reading in :doc:`clocking`; the capture
       mode's limits are the shift figures, as the project's own entries.
     - None

Review of the release 1.3 plan
------------------------------

Release 1.3 changes the switch logic's behaviour after a core reset and the
ID, in the metal layers of release 1.2's layout. The change was reviewed in
two rounds before its patch was taken: first by reading, then by reviewers
given only the requirements and the plan, who worked concrete cases
through it (a reset in each switch state, resets shorter than a switch,
power-up with the PLL off, a switch during the new wait, scan with the
changed logic, the disconnected gate, the spares' wires over the grid's
distances) with a zero-delay four-state bench of their own and timing of
small cell chains. The findings are DR-46 to DR-57. DR-26, DR-27 and DR-38
are answered in this release: the rule below (DR-46 and DR-50 to DR-52),
the receive reset's effect on ``OVERFLOW_COUNT`` in :doc:`interface`
(Resets) with ``tb_rx_fifo`` reading it across receive resets in
mid-overflow, and the ``scan_en`` change timed in capture
(:doc:`clocking`, Scan enable change).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-46
     - high
     - ``u_sel_sync`` and ``u_ack_sync`` are cleared by the core reset, so
       both read 0 at the first two edges after the release. A reset in
       DRAIN of a switch to ``clk_pll``, released after the ``clk_pll``
       stage starts and before ``pll_ack`` follows, lets them agree at
       first: ``cmd_ready`` rises and samples are popped before the pending
       switch is seen.
     - Both synchronisers leave the core reset, the one exception to "a
       core reset returns every register to its reset value"
       (:doc:`interface`, Resets).
     - The clock-switch test's releases inside that window (cases 1, 7 and
       13), on the RTL and on the routed netlist with the layout's delays
   * - DR-47
     - medium
     - A reset in GUARD releases with ``pll_ack`` and ``pll_sel`` agreeing,
       so the ports open before the guard would have ended, while the chip
       may still run on ``clk_ref``.
     - Not changed: the chip's rule to drive its ports only once it runs on
       the new source covers it (:doc:`interface`, :doc:`integration`).
     - The clock-switch test's resets in GUARD (cases 19 to 22), with the
       chip-side rule kept and no word lost or doubled
   * - DR-48
     - medium
     - The clock-switch test and the ports bench compare every ID reply
       with 0x0DE70001, and no test releases a reset while a switch is
       pending (their resets last 3 us).
     - Both benches take the ID of the release under test; the clock-switch
       test gains 22 reset cases.
     - ``make clock-switch``, ``clock-switch-bad``, ``unit-ports``,
       ``unit-ports-bad``
   * - DR-49
     - low
     - The spare groups hold an ``a21oi`` and no ``and2``, so a count of
       the change's gates against a plan with ``and2`` would not fit.
     - The exclusive OR is a ``nor2`` into the ``a21oi``; the gates were
       counted per group against the real inventory.
     - The spare choice in :doc:`plan` and ``runs/r14_metal_eco.rst``;
       ``make spares-check``
   * - DR-50
     - medium
     - After ``clk_ref`` stops in idle and the chip recovers on ``clk_pll``
       by the 1 us reset, ``pll_ack`` (a ``clk_ref`` register) stays 0, the
       release finds a switch pending and the ports stay held for ever.
       Release 1.2 runs on with ``pll_ack`` at 0.
     - ``clk_ref`` must run at all times from release 1.3; the recovery by
       reset is for a stopped PLL (:doc:`interface`, :doc:`clocking`). No
       time-out was added, since it would cost a spare flop and more gates
       for a source that the chip keeps running.
     - None; listed in the README
   * - DR-51
     - medium
     - The interface text had the ports reopen after the guard time and the
       dwell, while the logic reopens them at the guard's end and runs the
       dwell with them open.
     - Text corrected: the ports reopen after the guard, and the dwell
       follows.
     - The clock-switch test's check of the reopening within 314 ns
       (towards ``clk_pll``) or 560 ns (towards ``clk_ref``) of ``pll_ack``,
       plus a cycle
   * - DR-52
     - medium
     - Whether a switch is pending was defined by internal synchroniser
       values. The reset and ``pll_ack`` synchronisers take two edges
       each, so the check sees ``pll_ack`` as at the first edge after
       ``rst_n`` rose: a ``pll_ack`` 2.7 ns after ``rst_n`` is not seen
       pending, and the text said it would be.
     - The rule is stated at the pins, with a window of one or two core
       periods after ``rst_n`` rises in which either outcome is correct.
     - The clock-switch test, which checks that each case's release falls
       where it was placed (pending or not at the pins)
   * - DR-53
     - low
     - The check runs in all three settling cycles and the pending branch
       keeps the count, so a ``pll_sel`` moved against the 200 ns rule one
       or two cycles after the release holds the ports for up to 64 cycles,
       and on ``clk_ref`` loses samples to overflow.
     - Documented as the behaviour outside the rule (:doc:`clocking`); the
       gates are not changed.
     - None; outside the rules
   * - DR-54
     - low
     - A 100 ns power-up reset leaves the synchronisers without reset
       unknown at the release in a four-state simulation, and with them
       ``port_hold`` and ``pop_enable``.
     - A power-up reset of at least 1 us with ``clk_ref`` running, in every
       case (:doc:`interface`).
     - ``make xprop`` on the patched RTL (1.4 us power-up reset). A trial
       of the same check with a 100 ns power-up reset also passed: the
       unknowns that the review's own bench showed did not reach the
       outputs that the check watches, so it is no bad case for this rule
   * - DR-55
     - low
     - The coupling check left out every spare group's tie net by its
       driver, so the tie nets that release 1.3 gives the synchronisers'
       reset pins were not held to the reset bound.
     - A spare tie counts by its loads: one that holds a register's reset
       pin is a reset net (``scripts/coupling_report.tcl``).
     - ``make coupling-ties`` on release 1.3's layout, and
       ``coupling-ties-bad``, where the rule by driver misses them
   * - DR-56
     - low
     - The chip's new rules stood only in the interface chapter; the
       clocking and integration lists, and the text that the ports are free
       from the first edge after every release, were older. The 100 ns
       minimum reset had no reason, and resets of 5 to 60 ns behave alike.
       The plan miscounted the cells left in group 5_4.
     - Texts brought to release 1.3; the minimum dropped (any pulse that
       the reset pins take while both sources run).
     - Reading; ``make spares-check`` with the connection list
   * - DR-57
     - low
     - The ID's fields did not match the history: the base layers changed
       in releases 1.1 and 1.2 while all read 0x0DE70001.
     - Releases 1.0 to 1.2 read 0x0DE70001; from 1.3 bits 3:0 count the
       metal revisions on release 1.2's base layers.
     - The locked bench's ID reads on the patched copy; ``make unit-ports``

Review of the release 1.4 plan
------------------------------

Release 1.4 adds the derivative demod24, a second product at 24
correlators with its own outline, beside release 1.3. Its plan
(:doc:`plan`, The derivative demod24) was reviewed by reading, against the
requirements, the released project, the locked testbench and model and the
sign-off's documentation, for the same three kinds of failure: ordinary
operation, limits and mode changes, and budgets. The findings are V-1 to
V-5, and the plan was corrected as each of them says.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - V-1
     - high
     - The locked testbench instantiates ``demod dut``, and the sign-off
       takes no parameter override on the bench. A netlist and GDS whose
       top is ``demod24`` fail the sign-off's layout export, since the
       design's top is ``demod``, so no layout, timing or deck check runs
       and the gate-level bench finds no ``demod``.
     - The top module and the layout's top cell stay ``demod`` through
       sign-off, with ``NUM_CORRELATORS`` defaulting to 24 in the
       derivative's copy. The hand-off views are renamed copies with the
       top cell ``demod24``, checked as copies.
     - The derivative's sign-off run r15, with the top ``demod``: every
       check ran in the four modes and 29 passed, the bench 17 of 17, the
       gate-level bench 22 of 22 and LVS 13 of 13. The renamed hand-off
       views and their checks come with the closure and are not made yet
   * - V-2
     - high
     - An outline from the first synthesis (1.189 mm2 of cells at 24
       correlators) gives a 3.744 mm2 core, smaller than demod's. The
       placed cells (1.385 mm2 with scan in r02) plus the 0.050 mm2
       allowance would fill it to about 58.6%, outside the floorplan
       check's band of 52 +/- 3%, and a locked die-area goal would make
       the miss permanent.
     - The outline comes from a first placement at a trial outline with
       scan flops and spares in, plus 0.050 mm2 and the macros, over 0.52,
       by demod's rule (:doc:`plan`, The outline rule). The die-area goal
       is locked only then, for a core expected near 4.2 mm2.
     - r15: the first placement held 1.312 mm2 of cells, so the core is
       2,553.60 x 1,595.16 um (4.074 mm2, not the 4.2 expected) and the
       die 4,168,785 um2, the goal in ``signoff/demod24.limits.toml``. The
       floorplan check passes at 50.8% placed, and the routed layout
       holds 52.1%
   * - V-3
     - medium
     - Parameterising the shared flow edits files that are hash inputs of
       every demod stage. A change that moves one demod cell lands with CI
       passing, since CI stops at placement, and only ``make signoff``
       fails, when the late ECO rejects a start that is not release 1.1's
       database, so release 1.3 can no longer be rebuilt.
     - The derivative's extra steps stand in its own files under
       ``flow/demod24``, called from demod's place and route stages.
       Released files change only by the product variable and by those
       calls, which are empty for demod. CI checks that demod's placed DEF
       keeps the digest of release 1.3's rebuild.
     - ``make place-digest`` in CI (demod's placed DEF 2bf1dd2b..., as
       release 1.3's rebuild, also after the flow's product changes), and
       ``place-digest-bad``, which fails on a copy with one cell moved by a
       site. Rebuilds of demod's release 1.1 and 1.2 databases kept their
       digests too. Release 1.4 lays demod out anew and no ECO starts from
       an earlier database any more, so the check left CI at 6fcc9ff
   * - V-4
     - medium
     - The locked testbench compares every register word with the model
       and expects 0 in the reserved words, so a correlator-count field
       outside ``ID`` fails it. Reserving fields for a new base left bits
       3:0 at 2, a metal revision that demod24 never had, which could also
       collide with demod's own next base.
     - ``ID`` reads 0x0DE71801, with the correlator count in bits 15:8
       (0x00 standing for 16), the base revision in bits 7:4 and the
       metal-only revisions in bits 3:0, the first base counting as 1.
       :doc:`interface` (Register bus) restates the fields.
     - The locked testbench on the derivative's copy, 17 of 17 (r15 and
       ``make bench-demod24``), with ``make demod24-differences`` showing
       that the copy changes only the correlator count and the ID (and
       failing on one more changed line); the ports unit bench with the
       derivative's ID, which fails on release 1.3's
   * - V-5
     - low
     - A gain of "roughly 0.7 of the time" holds only for a long single
       dwell. The gap grows from 12 to 16 half-chip samples and the second
       dwells do not shrink, so N1 = 16, N2 = 64 with two second dwells
       takes 1,407 against 1,750 half-chip samples (0.80), and about 0.85
       in continuous sweeping.
     - The gain is stated from the sweep formula for each dwell setting,
       and its figures are the model's (:doc:`searcher`, Sweep duration).
     - ``make demod24-unit-searcher``, the searcher unit testbench at 24
       and 16 correlators against the model: every duration and report
       interval equals the model's, 1,407 against 1,750 half-chips (0.804)
       and 7,640 against 8,980 samples between reports (0.851) for the
       case above; a bench expecting one half-chip more fails

The review found no fault in the locked cell ceiling (96,000 logic cells
allowed, about 77,000 expected; r15 counts 69,228), in the lock check's
matching of ``signoff/demod24.toml`` to its own limits file, or in the
readout fitting the gap at 24 correlators. The clock insertion and the
8-cycle power-control margins for an outline about 5% wider were found to
hold from reading. r15 measured the insertion at 2.263 ns in traffic and
2.285 ns in idle at the slow corner, with 0.250 ns of skew; the
power-control path met timing in r15's slack check, and its latency in
cycles was not measured apart.
