r17 and r18: the searcher's abort repaired, both products laid out anew
=======================================================================

.. image:: r17_route.png
   :width: 600

Metal4 and Metal5 of demod's r17, made by ``make pictures``;
``r17_place.png`` shows its units and ``r17_ir_vdd.png`` its static drop
on ``VDD``.

The fault
---------

An abort (``SEARCH_CONTROL`` = 0) that met the readout of a dwell kept
``BUSY`` at 1 beyond the 2·NC + 21st cycle after the write, so a ``START``
written in that cycle was ignored and no report ever came. In
``search_control.sv`` the state ``ABORT_WAIT`` waited for the readout
under way to finish after its seven-cycle count, and only then started the
flush readout, so the abort cost the rest of that readout on top of a full
flush. The readout under way already shifts every coherent sum out of the
row, and ``drain_flush`` holds its words back, so the flush now starts when
the count ends and restarts a readout still running. ``BUSY`` falls in the
2·NC + 21st cycle wherever the abort lands.

The searcher unit bench aborts at every cycle from a dwell's last
half-chip sample to the end of the gap after it, for both dwells of the
first pass, writes ``START`` in the 2·NC + 21st cycle and checks the fall
of ``BUSY``, the new sweep, its report and every SE word against the model:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - searcher unit bench
     - RTL before (03f275f^)
     - RTL after (03f275f)
   * - NC 16, 17, 24, 32
     - 0 of 4 pass; ``BUSY`` fell 87, 91, 119 and 151 cycles after the
       abort against 53, 55, 69 and 85
     - 4 of 4 pass; 577, 577, 769 and 961 abort cycles a dwell
   * - locked bench, coverage, mutants (sign-off on the patched copy)
     -
     - 17 of 17, 98.95% lines, 28 of 30 mutants, the same four survivors

``make unit-searcher-bad`` puts the wait back in a copy and must fail with
``BUSY`` still 1 at the ``START`` 53 cycles after the abort.

Why a new layout
----------------

The change is in a state machine's next-state logic. A metal-only
revision would rebuild it from spare gates and need a proof chain like
release 1.3's, so release 1.4 lays demod out anew from the patched copy. The steps of
release 1.2's late ECO became steps of the flow (settings
``place_steps``, ``route_steps`` and ``eco_steps``), as demod24 had them.
Four trial layouts of demod with the RTL before the repair and
``THREADS=4`` or 7, read at global route before repair:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - spacing before routing, fences
     - setup at global route
     - tracks over the adjusted capacity
     - setup after clock trees
   * - every class of the coupling report (3,693 nets), fences at 0.80
     - -0.977 ns
     - 1,008
     - +0.411 ns
   * - the same, fences at 0.70
     - -1.064 ns
     - 1,191
     - +0.728 ns
   * - every class but clock nets, fences at 0.80
     - +0.402 ns
     - 646
     - +0.411 ns
   * - reset ties, ports, the mux and selects only
     - +0.465 ns
     - 509
     - +0.411 ns

The worst paths of the first two (the command port's address into the
rake's read mux, a finger's distance into its symbol count) ran through
wires of 0.15 to 0.19 pF between cells 150 um apart: detours round the
clock nets' double spacing in the rake's fence. Without clock nets the
first full layout passed the sign-off's slack check at +0.618 ns, but the
coupling check found two single-load clock nets over the bound (0.273 and
0.251 of a few fF) and the layout tool warned of the receive release net
(0.77 of the supply), which ran 460 um to the lockup latch of its scan
chain. r17 spaces the single-load clock nets (544 of them), buffers each
release flop's scan branch, and repairs the reset trees once on the routed
wires in the ECO stage (67 buffers), which cleared the tool's warning on
``reset_core_4_1_out`` (0.66 of the supply) and lengthened the longest
chain on the core release to 14 buffers. The ECO stage also times capture
and repairs once more on its own extraction.

r17 (demod) against release 1.3
-------------------------------

``signoff run signoff/demod.toml --record`` on r17 (commit ec866c4 for the
layout) gave SIGNOFF PASS demod, 29 checks passed, DRC with the kit's extra
rules, lock compared:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2914 s
   PASS  rtl          7 of 7 items passed, 2372 s
   figures: ... synth_cells=68481 die_area_um2=3.9357e+06 wire_length_um=3.9522e+06
     power_mw=65.045 setup_slack_ns=0.81612 hold_slack_ns=0.052498
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (r14)
     - r17
   * - setup, traffic, slow; hold, fast
     - +0.756 ns; +0.052 ns
     - +0.816 ns; +0.052 ns
   * - power, workload, typical
     - 65.01 mW
     - 65.04 mW
   * - routed wire
     - 3.890 m
     - 3.952 m
   * - IR drop, worse rail
     - 0.077%
     - 0.062%
   * - clk_core insertion and skew, traffic, slow
     - 2.229 ns, 0.240 ns
     - 2.199 ns, 0.261 ns
   * - nets over the coupling bound
     - 0
     - 0 of 3,719, highest 0.220
   * - layout tool's crosstalk repair on the final database
     - no net
     - one counted clear of the clock mux (listed)
   * - longest buffer chain on the core release; recovery, slow
     - 7; +5.442 ns
     - 14 (listed); +4.271 ns
   * - spare groups
     - 78 (13 spares in use)
     - 78 complete; the flop of group 9_3 62.1 um from its point, over
       the east part's 60 um (listed)

The floorplan check, coupling, hand-off checks (pins, models, constraints)
and the own checks on the routed netlist passed. The spare check passed on
the first layout of r17 (farthest east flop 56.4 um) and fails on r17 by
one flop (62.1 um against 60 um), found by the release run; the capture
test needed its list of left-out flops to name the ``pll_ack``
synchroniser's first stage by the new netlist's name (it has no reset
since release 1.3).

r18 (demod24) against r16
-------------------------

``signoff run signoff/demod24.toml --record`` on r18 gave SIGNOFF PASS
demod24, 29 checks passed:

.. code-block:: text

   figures: ... synth_cells=73281 die_area_um2=4.1688e+06 wire_length_um=4.8161e+06
     power_mw=66.893 setup_slack_ns=0.62365 hold_slack_ns=0.059135
   SIGNOFF PASS demod24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r16
     - r18
   * - setup, traffic, slow; hold, fast
     - +0.466 ns; +0.060 ns
     - +0.624 ns; +0.059 ns
   * - power, workload, typical
     - 66.93 mW
     - 66.89 mW
   * - routed wire
     - 4.847 m
     - 4.816 m
   * - nets on double spacing; over the coupling bound
     - 4,193; 0
     - 4,148; 0 of 4,149
   * - reset-tree buffers from the ECO stage's repair
     - none
     - 69
   * - clock-switch test with the layout's delays
     - not run
     - 22 of 22 cases at both corners

Of its own checks, the coupling check and the clock-switch test with
delays were run on r18 before the release run, and the timing-check
reports, the mux phases and the layout tool's crosstalk repair stand in
``signoff/pending``; the others run within ``make signoff``.

Timing checks of the clock-switch runs with delays
--------------------------------------------------

Each core reset window now ends at the second core edge after ``rst_n``
rises, as the bench prints it, and excuses only data checks on registers
that the core reset tree clears. Reports by class (``make timing-checks``,
``make demod24-timing-checks``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - r17 slow
     - r17 fast
     - r18 slow
     - r18 fast
   * - before the power-up release
     - 437
     - 0
     - 522
     - 0
   * - synchroniser first stage
     - 3
     - 0
     - 1
     - 1
   * - counted clear after an ``rst_n`` edge
     - 1
     - 1
     - 7
     - 0
   * - in a core reset
     - 37
     - 37
     - 55
     - 29
   * - other (fail)
     - 15
     - 4
     - 0
     - 2

The earlier rule, a window to 152.6 ns after the release on any register,
passes r17's slow run with 52 reports "inside a later reset": the 15 that
now remain are 8 setup checks on the decoder's clock gates 6 ns after
``rst_n`` fell, whose enables move as their registers are cleared, and 7
on second stages of the receive FIFO's synchronisers as a 5 ns reset ends.
The 4 at fast on r17 and the 2 on r18 are recovery checks on the mux's
counted clears inside the 9.6 us reset in which the bench moves
``pll_sel``; the earlier rule failed those too. They stand in
``signoff/pending`` with their figures; the bad cases of ``make
timing-checks-bad`` (a receive-side pointer inside a 5 ns reset with a
result register 140 ns after it, a second stage before the second core
edge, a receive-side register inside a long reset) fail as they must.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 2c74773 built
both layouts again, with DEFs identical to those of the record runs, and
gave SIGNOFF PASS demod and SIGNOFF PASS demod24 under the release bars
(30 checks each) in 90 minutes (``r17_release_run.txt``). Every listed
own check still failed as listed, and one more failed: the spare check,
which had passed on the first layout of r17 and was not run again on the
final one before the release run. It is listed since acd3ba4; make ended
with exit 2.

Not run or open
---------------

The hand-off views of demod24 with its own top cell and its capture test
were not run. The proof that the drain's flush mutant changes no output
ended with no answer after the 1,200 s budget beside the layout runs, and
proved the mutant EQUIVALENT in 1,187 s with a budget of 3,000 s, which
``make mutant-proofs`` now gives every proof.
