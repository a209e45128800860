Releases
========

Release 1.4
-----------

Release 1.4 lays demod out anew from synthesis to GDS (run r17) and gives
the derivative demod24 (24 correlators) its layout of the same RTL and
flow (run r18). ``runs/r17_abort_repair.rst`` is the record of both.

* An abort (``ENABLE`` = 0) that meets a dwell's readout now leaves
  ``BUSY`` at 0 from the 2·NC + 21st cycle after the write, as every other
  abort did, so a ``START`` in that cycle starts a sweep. Before, the abort
  waited for the readout under way and then ran a whole flush readout,
  which kept ``BUSY`` at 1 up to 2·NC cycles longer and lost the
  ``START``.
* ``ID`` reads 0x0DE70011 in demod, the second base with no metal
  revision, and 0x0DE71801 in demod24.
* The layout is new, so every view and the pin positions along each edge
  change; the outline, the pins' edges and the chip's rules stay as in
  release 1.3.
* The spare groups, a buffer on each reset release flop's scan branch,
  twice the spacing on the coupled nets and one repair of the reset trees
  on the routed wires are steps of the flow rather than a late ECO.
* The timing-check classification of the clock-switch runs with the
  layout's delays excuses a report inside a core reset only as a data
  check on a register that the core reset tree clears, up to the second
  core edge after the release.
* ``signoff/demod.toml`` signs off demod's new layout in the four modes
  with release 1.3's entries and no ``frozen`` table; releases 1.1 to 1.3
  are rebuilt by ``make signoff`` at commit 6dc4e3c.

.. list-table::
   :header-rows: 1

   * - figure
     - demod, run r17
     - demod24, run r18
   * - setup WNS, traffic, slow
     - +0.816 ns
     - +0.624 ns
   * - hold WNS, every mode, fast
     - +0.052 ns
     - +0.059 ns
   * - power, traffic workload, typical corner
     - 65.04 mW
     - 66.89 mW
   * - routed wire
     - 3.952 m
     - 4.816 m
   * - cells after synthesis
     - 68,481
     - 73,281

The record runs of both layouts gave SIGNOFF PASS (29 checks each).
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 2c74773
rebuilt both layouts, identical to the record runs' DEFs, and gave SIGNOFF
PASS demod and SIGNOFF PASS demod24 under the release bars (30 checks each,
lock and run record compared) in 90 minutes (``runs/r17_release_run.txt``).
The own checks passed but for the rows of ``signoff/pending`` at that
commit and one more, ``spares-check`` (a spare flop 62.1 um from its grid
point against 60 um), which is now listed (acd3ba4); make ended with
exit 2.

Open items of release 1.4, each in ``signoff/pending``:
``clock-switch-sdf-duty`` and ``wire-length-target`` as before (the latter
at 3.952 m), the same phase on demod24, the timing-check reports in no
excused class on both layouts, the layout tool's repair that still buffers
a counted clear of the clock mux on both, the core reset release's chain
of 14 buffers (``reset-chain-target``) and the spare flop of group 9_3
(``spares-check``).

Release 1.3
-----------

Release 1.3 of demod changes release 1.2's routed layout in the metal and
via layers alone, the way a fix is made after the base masks are ordered.
Run r14 made it; ``runs/r14_metal_eco.rst`` is its record.

* After a core reset released with a clock switch pending, ``cmd_ready``
  and ``res_valid`` stay 0 and no sample is popped until ``pll_ack`` agrees
  with ``pll_sel`` and the guard has passed (DR-26). The synchronisers of
  ``pll_sel`` and ``pll_ack`` leave the core reset, so that the first
  cycle's check rests on valid values. With no switch pending the release
  is unchanged.
* ``ID`` reads 0x0DE70002; bits 3:0 count the metal revisions.
* The receive reset's effect on ``OVERFLOW_COUNT`` and the status bits is
  specified and tested (DR-27), with no logic change.
* The change of ``scan_en`` between shift and capture is timed in the
  capture mode (DR-38), with a tester skew of 2.5 ns.
* The change is a patch in ``eco/`` to a copy of release 1.2's RTL and
  model, built from 13 spare cells of four groups and existing tie cells;
  no cell is added, removed, resized or moved, and only Metal2 to Metal5
  and Via1 to Via4 differ from release 1.2.
* ``signoff/demod_eco1.toml`` signs it off with release 1.2's locked limits
  and a ``frozen`` table that keeps the base layers; ``signoff/demod.toml``
  still signs off release 1.2's layout.
* New chip rules: ``clk_ref`` runs at all times, a power-up reset lasts at
  least 1 us with ``clk_ref`` running, and ``pll_sel`` is steady from
  200 ns before ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - figure
     - value, run r14
   * - setup WNS, traffic, slow / fast
     - +0.756 ns / +2.712 ns
   * - setup WNS, idle, shift and capture, slow
     - +4.562 ns, +2.713 ns and +2.713 ns
   * - hold WNS, every mode, fast
     - +0.052 ns
   * - ``scan_en`` change, setup slow / hold fast
     - +7.442 ns / +17.665 ns
   * - power, traffic workload, typical corner
     - 65.01 mW
   * - routed wire
     - 3.890 m
   * - cells, patched synthesis / routed
     - 68,393 / 78,815, of which 13 spares are now in use

Release 1.3 is commit 5b34430. ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone rebuilt both layouts and gave SIGNOFF PASS for
``signoff/demod.toml`` and ``signoff/demod_eco1.toml`` under the release
bars, 31 checks each with the lock and the run record compared; the record
run of ``demod_eco1`` before it gave SIGNOFF PASS with 30 checks. The own
checks passed but for the listed items and the layer comparison's bad
case, which lacked release 1.1's GDS in a clean build; it was mended at
c387ece and passed when run again, and make ended with exit 1.

Open items of release 1.3, each in ``signoff/pending``: release 1.2's two
(``clock-switch-sdf-duty``, ``wire-length-target``, the latter at
3.890 m), and ``eco1-equivalence-routed``: the equivalence checker gives
no answer on the metal-only netlist against the patched RTL, as on release
1.2's routed netlist against its own. The sign-off's ``rtl`` check proves
that pair, and the checker proves the patched copy's synthesis, which the
sign-off's ``equiv`` check holds the metal-only netlist to.

Release 1.2
-----------

Release 1.2 of demod changes release 1.1's routed layout by a late ECO and
specifies scan capture, with no change of the RTL, the floorplan or the
place of any cell of release 1.1. Run r13 made it;
``runs/r13_late_eco.rst`` is its record.

* Capture (``scan_mode`` 1, ``scan_en`` 0, one ``clk_scan`` pulse) is a
  fourth sign-off mode with its own constraints, ``constraints/capture.sdc``.
  It met timing on release 1.1's layout with no change: the receive FIFO's
  crossings hold with +0.438, +0.260 and +0.169 ns (slow, typical, fast).
  A scan test with the layout's delays captures every flop as a race-free
  reference does at both corners.
* 78 spare groups (two nand2, two nor2, two inverters, a buffer, a mux2, an
  a21oi and a scan flop with reset each, 1.0% of the cells) stand at the
  points of a 190.74 by 193.73 um grid in release 1.1's fill, within the
  distances that ``doc/plan.rst`` derives from the free sites.
* The 14 reset and select nets over the coupling bound of 0.25 are routed
  with twice the spacing, and the reset nets that the layout tool counted at
  risk are buffered; the tool now counts none.
* The sign-off's ``frozen`` check holds the layout to release 1.1's: ports,
  logic, placement, pins, pin order, outline and clock tree kept, 1,026
  cells added and 490 nets routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - value, run r13
   * - setup WNS, traffic, slow / fast
     - +0.757 ns / +2.712 ns
   * - setup WNS, idle, shift and capture, slow
     - +4.562 ns, +2.713 ns and +2.713 ns
   * - hold WNS, every mode, fast
     - +0.052 ns
   * - clock insertion, ``clk_core``, slow (traffic, idle, shift)
     - 2.229 ns, 2.221 ns, 2.366 ns against 2.7 ns
   * - static IR drop, worse rail
     - 0.077% against 3%
   * - power, traffic workload, typical corner
     - 65.01 mW
   * - routed wire
     - 3.886 m
   * - cells, synthesis / routed
     - 68,414 / 78,815
   * - die, utilisation
     - 2,502.84 x 1,572.48 um, 52.3%

Open items of release 1.2, each in ``signoff/pending``:

* ``clock-switch-sdf-duty``: as in release 1.1, the mux output's shorter
  phase with the layout's delays is 4.23465 ns at the slow corner and
  4.23785 ns at the fast one, under half a clk_pll period (4.23855 ns).
* ``wire-length-target``: release 1.1's target of less wire than r11
  (3.713 m) stays missed at 3.886 m.

Release 1.1's third open item, the drain's flush mutant, is proved through
a copy of the drain with its ranking bank on the free clock, and
``mutant-proofs-bad`` now requires the checker to find the caught mutant's
difference.

Weak points of release 1.2:

* A reset pulse in capture is not supported, and the change of
  ``scan_en`` between shift and capture is timed in no mode; the test
  program's rules stand in the integration notes.
* The capture test runs 8 patterns, in which 3,301 of the 9,112 compared
  flops never take a new value.
* The coupled fractions are lower bounds, since the extraction books
  coupling beyond 0.42 um as ground capacitance.
* A used spare flop has to find a free slot on the nearest clock leaf and
  reach the reset tree through a spare buffer.
* The weak points of release 1.1 that this release does not touch (the
  gated RTL against release 1.0.1's, the random-cycle points of the RTL
  check, the clock wires' width at extraction, the cell count) stand.

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ddce590 gave
SIGNOFF PASS with 30 checks passed, the lock compared and DRC with the
kit's extra rules. Release 1.2 is commit 2732223. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of it gave SIGNOFF PASS under
the release bars, with 31 checks passed, the lock and the run record
compared, and the project's own checks passing but for the two rows of
``signoff/pending``; make ended with exit 0.

Release 1.1
-----------

Release 1.1 of demod redesigns the layout from the data flow on the same
outline, clocks and limits, and recovers power, with no change of what the
block does at its ports. Run r12 made it; ``runs/r12_floorplan_reset_power.rst``
is its record.

* The macros and units are placed by the nets between them. SE stands
  centred over the searcher on the north edge and DI one channel west of PM0,
  between the rake and the decoder. The searcher, its drain and the rake are
  fenced during global placement, sized from their cell area at 0.80 density.
  The searcher's registers centre 94 um from SE's pin
  edge (1,582 um in release 1.0.1), and SE's nets to them route
  14.05 mm (43.4 mm).
* The core reset's release runs through a balanced tree of five buffer
  levels built at placement (29 buffers in series in release 1.0.1), with
  +5.276 ns of recovery slack in traffic at the slow corner
  (+2.053 ns).
* Twenty-nine clock gates on register banks that hold in most cycles bring
  the traffic workload's power at the typical corner to 65.01 mW
  (74.56 mW), 12.8% less.
* The clock mux's output gates are NAND-NAND, which brings its steady phase
  with the layout's delays to within 4 ps of half a clk_pll period (43 ps
  in release 1.0.1).
* The clock stage's own estimate of ``clk_core`` agrees with the routed
  tree within 0.1 ns (``make clock-estimate``).

.. list-table::
   :header-rows: 1

   * - figure
     - value, run r12
   * - setup WNS, traffic, slow / fast
     - +0.757 ns /
       +2.712 ns
   * - setup WNS, idle and shift, slow
     - +4.562 ns and
       +2.713 ns
   * - hold WNS, every mode, fast
     - +0.053 ns
   * - clock insertion, ``clk_core``, slow (traffic, idle, shift)
     - 2.228 ns, 2.220 ns,
       2.366 ns against 2.7 ns
   * - clock skew, ``clk_core`` with the SRAM clock pins, slow
     - 0.240 ns against 0.6 ns
   * - static IR drop, worse rail
     - 0.077% against 3%
   * - power, traffic workload, typical corner
     - 65.01 mW
   * - routed wire
     - 3.875 m (3.713 m in release 1.0.1)
   * - cells, synthesis / routed
     - 68,414 / 77,789
   * - die, utilisation
     - 2,502.84 x 1,572.48 um, 52.0%
   * - coverage, mutants
     - 99.07% of lines, 97.35% of branches; 28 of 30 and 18 of 20 mutants caught

Open items of release 1.1, each in ``signoff/pending``:

* ``clock-switch-sdf-duty``: with the layout's delays the mux output's
  shorter phase is 4.23465 ns at the slow corner and 4.23785 ns at the fast
  one, under half a clk_pll period (4.23855 ns).
* ``wire-length-target``: the layout routes 3.875 m of wire against
  release 1.0.1's 3.713 m. The units placed by their data flow lengthen the
  nets that run between them by more than they shorten the searcher's and
  the command port's own.
* ``mutant-proof-search-drain``: the drain's flush mutant, which no bench
  run catches, was proved unobservable from reset in release 1.0.1; with the
  ranking bank now gated the proof ends inconclusive.

Weak points of release 1.1:

* The whole gated RTL is not proved equal to release 1.0.1's; every changed
  unit is, the finger and the combiner on the assumption that the core
  reset's release never meets a clock edge, and the clock mux as a logic
  function (``tools/logs/equivalence_release_1.0.1.txt``).
* 166 compare points of the sign-off RTL check rest on random cycles,
  covered by the equivalence proof of the placed netlist only through the
  outputs and memory pins.
* Scan capture is timed in no mode.
* The sign-off extraction takes the wide clock wires at the default
  width's resistance.
* The design has about 68,000 cells against the requirements' estimate of
  about 32,000 instances.

Release 1.1 is commit 85e603b. ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone of it gave SIGNOFF PASS under the release bars, with 30
checks passed, the lock and the run record compared, and the project's own
checks passing but for the three rows of ``signoff/pending``; make ended
with exit 0.

Release 1.0.1
-------------

Release 1.0.1 of demod keeps the RTL, floorplan and routed database of
release 1.0 (run r10) and corrects its hand-off views, which the sign-off
does not read. Run r11 made it; ``runs/r11_handoff_views.rst`` is its
record.

* Every step after routing reads the sign-off's own extraction of the
  layout (``scripts/extract.tcl``): the final stage's report, the ECO
  stage, the hand-off SPEF and the SDF of the clock-switch runs. The
  layout tool's extraction left the clock nets' cuts out, so the release
  1.0 views timed ``clk_core`` 0.05 to 0.11 ns early. The views timed alone
  now agree with the whole sign-off run within 10 ps in setup, hold and
  clock arrival, in every mode and corner (``make handoff-check-signoff``).
* The ECO stage, timed on that extraction, found no miss and padded 245
  hold buffers where hold was met narrowly; the changed nets routed clean.
* The timing models carry no clocked arc on ``rst_n``, ``rx_rst_n``,
  ``pll_sel`` and ``pll_ack``, whose bounds leave the clock latency out
  and stand in the hand-off constraints. ``make handoff-check-models``
  passes.
* ``signoff/pending`` lists the project's own checks that miss, and
  ``make signoff`` runs them. Every timing-check report of the clock-switch
  runs with delays is classified (``make timing-checks``), four surviving
  mutants are proved unobservable from reset (``make mutant-proofs``), a
  fifth is caught by the new bench run ``preset_advance``, and the RTL
  check's time-outs are doubled, which halves its points left to random
  cycles.
* The documents describe the reset distribution, the placement as built,
  and the IR map is drawn on its measured range.

.. list-table::
   :header-rows: 1

   * - figure
     - value, run r11
   * - setup WNS, traffic, slow / fast
     - +0.674 ns / +2.573 ns
   * - setup WNS, idle and shift, slow
     - +4.521 ns and +2.745 ns
   * - hold WNS, every mode, fast
     - +0.063 ns
   * - clock insertion, ``clk_core``, slow (traffic, idle, shift)
     - 2.278 ns, 2.264 ns, 2.266 ns against 2.7 ns
   * - clock skew, ``clk_core`` with the SRAM clock pins, slow
     - 0.233 ns against 0.6 ns
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.040% / 0.042% against 3%
   * - power, traffic workload, typical corner
     - 74.56 mW
   * - cells, synthesis / routed
     - 68,885 / 78,653
   * - die, utilisation
     - 2,502.84 x 1,572.48 um, 52.0%
   * - coverage, mutants
     - 99.06% of lines, 97.33% of branches; 28 of 30 and 19 of 20 caught

Open items of release 1.0.1:

* ``clock-switch-sdf-duty`` (``signoff/pending``): with the layout's delays
  the mux output's shorter phase is 4.19575 ns at the slow corner and
  4.22025 ns at the fast one, under half a clk_pll period, from its gates'
  rise and fall delays. No switch makes a shorter phase, and the bound
  holds on the RTL and the scan-inserted netlist.
* 169 of 30,186 compare points of the RTL check rest on random cycles:
  the radix-4 products and the power-control sum (README).
* The sign-off extraction takes the wide clock wires at the default
  width's resistance, which places ``clk_core`` about 60 to 80 ps late at
  the slow corner; the reset release reaches the deskew registers through
  29 buffers in series; the searcher lies about 1.6 mm from its energy
  memory.
* The design has about 69,000 cells against the requirements' estimate of
  about 32,000 instances (``doc/plan.rst``).

Release 1.0.1 is commit 570ef1a. ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of it gave SIGNOFF PASS under the release bars, with 30
checks passed, the lock and the run record compared, and only the
project's own row in ``signoff/pending``; the own checks that ``make
signoff`` runs after it passed but for that row, and make ended with exit 0
(``runs/r11_handoff_views.rst``).

Release 1.0
-----------

Release 1.0 of demod is the layout of run r10 with its hand-off views and
the RTL, constraints and scripts that rebuild it. ``make signoff`` builds
it from a clean checkout and signs it off; the run records in ``runs/``
name the commit of each run.

Contents
~~~~~~~~

* RTL of every unit (``rtl/``), frozen at d4813f6 apart from the changes
  that the RTL check of r08 called for, with the bit-exact models, the
  top-level testbench and the unit benches.
* Constraints for the traffic, idle and shift modes (``constraints/``).
* The layout flow from synthesis to the ECO stage and the GDS merge
  (``flow/``, ``tools/``), and ``make handoff``, which writes the GDS, the
  abstract, the netlists with and without physical-only cells, the scan
  chain list, stand-alone constraints and timing models for each mode and
  corner, parasitics per corner and a manifest with checksums.
* The specification and integration notes (``doc/``) and the run records
  (``runs/``).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of r10 gave SIGNOFF PASS with 29 checks passed,
the lock compared and nothing pending, in all three modes on one layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, traffic, slow / fast
     - +0.674 ns / +2.573 ns
   * - setup WNS, idle and shift, slow
     - +4.636 ns and +2.745 ns
   * - hold WNS, every mode, fast
     - +0.063 ns
   * - clock insertion, ``clk_core``, slow (traffic, idle, shift)
     - 2.278 ns, 2.264 ns, 2.266 ns against 2.7 ns
   * - clock skew, ``clk_core`` with the SRAM clock pins, slow
     - 0.233 ns against 0.6 ns
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.040% / 0.0425% against 3%
   * - power, traffic workload, typical corner
     - 74.53 mW
   * - cells, synthesis / routed
     - 68,885 / 78,416
   * - die, utilisation
     - 2,502.84 x 1,572.48 um, 51.9%
   * - decoder cycles per bit
     - 16.000
   * - coverage, mutants
     - 99.07% of lines, 97.34% of branches; 27 of 30 and 19 of 20 caught

Open items
~~~~~~~~~~

* ``make clock-switch-sdf-duty`` fails: with the routed layout's delays the
  glitch-free mux's output runs 4.19535 ns in its short phase at the slow
  corner, under half a clk_pll period, from its gates' rise and fall
  delays. No switch makes a shorter phase, and the bound holds on the RTL
  and the scan-inserted netlist.
* ``make handoff-check-models`` fails on the asynchronous inputs and
  ``pll_ack``, whose bounds ignore clock latency; the integration notes
  time them from the constraints.
* The design has about 69,000 cells against the requirements' estimate of
  about 32,000 instances (``doc/plan.rst``).
* The hand-off SPEF comes from the layout tool's extraction, whose wire
  resistance on the clock nets is about a third of the sign-off
  extraction's, so the views time ``clk_core`` 0.05 to 0.11 ns early.
* Not traced to their cause: 7 of the 608 timing-check reports of the
  delay-annotated clock-switch run (the rest fall in the first 10 ns
  after power-up).

Release run
~~~~~~~~~~~

Release 1.0 is commit ea3a720. ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of it gave SIGNOFF PASS under the release bars, with 30
checks passed, the lock and the run record compared and nothing pending
(``runs/r10_clock_tree_and_signoff.rst``).
