r16: demod24 with every coupled net spaced before routing
=========================================================

.. image:: r16_route.png
   :width: 600

Metal4 and Metal5 of the routed derivative, made by ``make
demod24-pictures``; the placement is r15's (``r15_place.png``) cell for
cell. ``r16_ir_vdd.png`` shows the static drop on ``VDD``.

Run r15 spaced only the two reset trees and the glitch-free mux, the nets
that demod's late ECO had spaced by name, and the project's coupling check
then found 32 nets over the bound of 0.25 on its layout, 25 of them tie
nets on reset pins. The derivative's spacing step
(``flow/demod24/route_spacing.tcl``) now takes every net of the coupling
report's classes (``scripts/coupling_classes.tcl``, the code that the
report itself runs) before global routing and puts it on twice the
minimum spacing. Synthesis and placement came out byte for byte as in r15;
only routing and the later repairs differ.

``make demod24 SIGNOFF_FLAGS=--record`` at commit 2495245 ran the stages,
the whole sign-off run and the derivative's own checks in 2,260 s, exit 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r15
     - r16
   * - nets on double spacing
     - 1,411
     - 4,193 (reset 1,594, clock 2,586, mux and selects 13)
   * - coupling check (nets over 0.25)
     - 32 of 4,193, highest 0.465
     - 0 of 4,194, highest 0.051 (a clock net)
   * - global route, tracks over the adjusted capacity
     - 367 on 298 edges
     - 853 on 615 edges, none short of tracks
   * - detailed route violations
     - 0
     - 0
   * - wire length
     - 4,830,160 um
     - 4,847,483 um
   * - setup slack, traffic, slow
     - +0.572 ns
     - +0.466 ns
   * - hold slack, every mode, fast
     - +0.060 ns
     - +0.060 ns
   * - power, workload, typical
     - 66.99 mW
     - 66.93 mW
   * - IR drop, VDD
     - 0.070%
     - 0.122%
   * - clock insertion and skew, clk_core, slow
     - 2.263 and 2.285 ns, 0.250 ns
     - 2.263 and 2.278 ns, 0.249 ns
   * - sign-off
     - 29 passed, record failed; SIGNOFF PASS once recorded
     - SIGNOFF PASS demod24, 29 passed, recorded

The worst traffic path is now the rake's finger 0 symbol flag into the
combiner's deskew buffer (+0.466 ns, 35 cells), where r15's was finger 3's
loop filter (+0.572 ns). Both are demod's logic; the searcher's wider
broadcast is not among the worst paths. The same path in r15 had +0.844
ns, and reading both side by side shows where the 0.378 ns went: not into
its wires but into its cells. Along the common tail of 20 gates r15 has
drive 2 (``a21o_2``, ``a21oi_2``, ``nor2b_2``, ``nand2b_2``) and a
``buf_8``, where r16 has drive 1 and a ``buf_2``. Repair at global route,
which saw +0.432 ns in r16 against +0.267 ns in r15, had less to mend and
upsized less; after detailed routing and extraction the path came out
0.337 ns slower, and the later stages repair only failing paths. A setup
margin for the repair at global route is the answer to try in the
closure.

.. code-block:: text

   traffic setup +0.466  u_rake.u_finger0.u_datapath.symbol_end -> u_rake.u_combiner.deskew[7][20], 35 cells
   idle    setup +4.922  rst_n -> u_core_reset_sync.u_release.meta (max delay)
   shift   setup +2.746  u_clk_mux.u_pll_stage.q -> u_clk_mux.u_pll_gate/B (clock gating)
   all     hold  +0.060  u_clk_mux.ref_clear_count, fast corner

The own checks of the run (``make demod24-checks``) all passed: the
floorplan check at placement and after routing (52.2%), the clock report
in the three modes at three corners, the coupling check, the spare check
(80 complete groups), the worst paths against the sign-off, the pictures,
and the unit checks (searcher at 24 and 16 with every duration equal to
the model's, ports with the derivative's ID, clock-switch with its 22
reset cases, clocking and receive FIFO, four-state, scan chains and
shift), each with its bad case failing as it must. ``r16_signoff.txt``
holds the check lines.

Not run here: the hand-off views with the top cell ``demod24``, the
capture test and the clock-switch test with the layout's delays, which
belong to the closure. The IR drop rose from 0.070% to 0.122% with the
spaced wires; neither run gives the drop with the chip's real bumps.
