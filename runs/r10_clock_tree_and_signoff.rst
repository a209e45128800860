r10: clock trees, ECO stage and the whole sign-off run
=====================================================

Commit: f944c2c (RTL, constraints and layout scripts); the whole run was
made by ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
86d9773, whose layout inputs equal f944c2c's.

Clock trees
-----------

On the layout of the r07 scripts the latest register's clock arrived 2.723 ns after the
``clk_pll`` pin at the slow corner (kit extraction, 5% derate), over the
2.7 ns budget. The flow's own report had read 2.673 ns on an earlier
layout: it took the flow's extraction at nominal capacitance (0.11 ns
less), and the sign-off command's 2.82 ns of r06 is a mean arrival over
the registers, a different figure again. The clock report now extracts as
sign-off does and prints the latest arrival against the budget and the
mean beside it; it agreed with the sign-off mean within 8 ps.

The trees below the gates were up to six levels deep and the trunk had two
stages. Each clock gate is now copied by place into copies of at most 64
sinks within 200 um, registers on no gate get a ``buf_2`` head of their
own, and every head drives one ``buf_8`` tap and ``buf_4`` leaves of up
to 8 sinks, each SRAM clock pin on a leaf of its own. One ``buf_16`` at the
test mux drives the trunk to two roots, one per half of the die, and two
levels of region buffers put every head at the same depth. The SRAM clock
pins now count in the clock report's skew.

.. code-block:: text

   cts: 14 clock gates split into 166 by place
   cts: 3623 free clock pins behind 134 head buffers
   cts: 1246 leaf buffers
   cts: 300 heads 2 levels below the roots, 50 distribution buffers
   PASS traffic insertion: clk_core 2.278 ns at slow_1p08V_125C from clk_pll to
        u_rake.u_finger3.u_datapath.product_ic[6]$_DFFE_PP0P_/CLK, limit 2.7 ns, margin 0.422 ns
   PASS traffic skew: clk_core 0.233 ns at slow_1p08V_125C over 8773 registers and SRAM clock pins

ECO stage
---------

``flow/demod/eco.tcl`` (``make eco``) takes the routed database, times all
three modes at both corners on extracted wires (or on the sign-off
parasitics that ``ECO_PARASITICS`` names), repairs what misses, and routes
again only if a cell changed; the GDS, the hand-off and sign-off read its
database. On this layout it found no miss and added 8 hold buffers where
hold was met too narrowly for coupling, which were routed with no
violation.

.. list-table::
   :header-rows: 1

   * - item
     - previous tree
     - r10
   * - clk_core insertion, slow, traffic / idle / shift (ns)
     - 2.723 / 2.687 / 2.686
     - 2.278 / 2.264 / 2.240
   * - clk_core skew, slow, SRAM pins counted (ns)
     - 0.365
     - 0.233
   * - clk_rx insertion, slow (ns)
     - 1.462
     - 0.941
   * - setup WNS, traffic, slow (sign-off, ns)
     - +0.592 (flow, r08)
     - +0.674
   * - hold WNS, every mode (sign-off, ns)
     - +0.065 (flow, r08)
     - +0.063
   * - hold buffers in the final stage
     - 311
     - 24
   * - cells after routing
     - 77,952 (r08)
     - 78,423
   * - static IR drop, VDD / VSS (sign-off)
     - 0.053% / 0.038% (r08)
     - 0.040% / 0.0425%
   * - power, traffic workload, typical (sign-off)
     - 73.96 mW (r08)
     - 74.53 mW

The tree figures of the first column come from the new clock report run on
the layout of the r07 scripts, rebuilt from a clean build folder; the
others name r08.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 86d9773 built
the layout from synthesis (the same databases as the scripts of f944c2c
give, at 8 threads), the hand-off views, then ran the whole sign-off with
the lock compared, and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  slack        69 of 69 items passed, 179 s
   PASS  clocks       21 of 21 items passed, 300 s
   PASS  power        5 of 5 items passed, 432 s
   PASS  ir           2 of 2 items passed, 518 s
   PASS  gatesim      20 of 20 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  lvs          13 of 13 items passed, 610 s
   PASS  rtl          7 of 7 items passed, 780 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_bit=16 bench_cycles_per_bit_total=21.732 synth_cells=68885
     die_area_um2=3.9357e+06 core_area_um2=3.843e+06 cell_area_um2=1.2368e+06
     wire_length_um=3.7114e+06 power_mw=74.531 period_ns=8.4771 setup_slack_ns=0.67437
     hold_slack_ns=0.063339
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed also include design, size, placement, structure,
grid, antenna, crossings, parasitics, electrical, corners, constrained,
exceptions, sdc, coverage, macros, routing and equiv. DRC ran the kit's
main and extra rules. ``record`` was not compared, since this run wrote
the file.

After the sign-off run the same ``make signoff`` ran the clock report,
the floorplan check, the own checks on the routed netlist and the
hand-off checks, each with its bad input, and ended with exit 0:

.. code-block:: text

   clock report: PASS
   clock report failed on the layout without a tree, as it must
   PASS chains: 8 chains of 1168 1167 1167 1167 1167 1167 1167 1167 flops, 43 clock mux flops left out
   floorplan check: every item passes or is pending
   PASS scan chains
   chain check failed on the flops out of place, as it must
   PASS scan_shift build/demod/7_eco.v
   scan shift test failed on the swapped chains, as it must
   mux output phases 48792, shortest 4.23855 ns (high 4.23855, low 4.23855, ...), bound 4.23855 ns
   PASS tb_demod_clock_switch                                  (RTL)
   mux output phases 49728, shortest 4.23855 ns (...), bound 4.23855 ns
   PASS tb_demod_clock_switch                                  (routed netlist, no delays)
   mux output phases 49536, shortest 4.19535 ns (high 4.28175, low 4.19535, steady 4.19535,
     switching 4.19535), bound 4.23855 ns
   PASS tb_demod_clock_switch                                  (routed netlist, slow delays)
   mux output phases 49534, shortest 4.22065 ns (...), bound 4.23855 ns
   PASS tb_demod_clock_switch                                  (routed netlist, fast delays)
   XPROP PASS (37 result words)
   four-state check failed on an unknown register word, as it must
   PASS pins: outline 2502.84 x 1572.48 um as in the GDS, 112 signal pins on their edges and
     in the GDS, 65 VDD and 66 VSS straps on TopMetal1
   PASS constraints traffic at slow_1p08V_125C: read alone without a warning; ...  (9 of 9)
   exit 0 Two of the project's
own checks miss and are kept as failing targets outside ``make signoff``:
the mux output's steady phase with the layout's delays
(``make clock-switch-sdf-duty``, 4.19535 ns at the slow corner against
4.23855 ns) and the timing models on the asynchronous ports
(``make handoff-check-models``).

Not investigated in full: the delay-annotated clock-switch run at the slow
corner logs 608 timing-check violations, which that run only reports. Of
them 601 fall in the first 10 ns after power-up, before any reset is
released. The other 7 are setup checks at three moments (23.4 us,
187.0 us and 271.7 us): one on the first stage of the ``pll_ack``
synchroniser, whose input is asynchronous, and six on registers with an
asynchronous reset, short by 5 to 103 ps. Whether those six fall at the
bench's core resets was not checked. The fast corner logs 1 (the clock
switch's ``hold`` register at 187.0 us). 

On the same layout the hand-off parasitics time ``clk_core`` 0.05 to
0.11 ns earlier (mean) than the clock report and sign-off do. Both
extractions read the same rules; the layout tool's gives the clock nets
about a third of the resistance that the open extraction of sign-off and
the clock report gives (``clock_trunk_0_clk`` 423 ohm against 1,391 ohm,
summed over segments; ``clock_root_0_clk`` 378 against 1,481 ohm) and
about 8% more capacitance (median over all nets). The flow's own timing
uses the same extraction, so it reads the clock trees early too; its
final setup slack in traffic (+0.742 ns) was 68 ps above sign-off's. The
hand-off SPEF was not rewritten from the sign-off extraction in this
release.

Pictures
--------

``r10_place.png``, ``r10_route.png`` and ``r10_ir_vdd.png`` are written by
``make pictures`` from this run's databases and the whole run's voltage
file, and copied here: the placement with the units coloured (see the
README for the colours), the Metal4 and Metal5 wiring, and the drop on
``VDD``, redrawn 800 pixels wide for release 1.0.1 with its scale set to
the measured range, 0 to 0.480 mV (0.040%), which the legend prints.

.. image:: r10_route.png
   :width: 600

.. image:: r10_ir_vdd.png

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ea3a720 (the
release commit, with the run record of the whole run above committed)
rebuilt the same layout and ran the sign-off command with the release
bars, under which nothing may be open and a block of over 10,000 cells is
checked without the kit's extra DRC rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 575 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of the whole run above, which ran the extra rules
as well and passed them. The clock report, floorplan check, own checks and
hand-off checks that follow in ``make signoff`` passed again, and the make
ended with exit 0.
