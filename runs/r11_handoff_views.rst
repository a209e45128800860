r11: hand-off views on the sign-off extraction (release 1.0.1)
===============================================================

Commit: 118d3e6 (layout and hand-off scripts), on the RTL, floorplan and
routed database of r10. The whole run was made by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of 118d3e6.

Which extraction is right
-------------------------

The hand-off SPEF of release 1.0 came from the layout tool's extraction,
which gave ``clock_trunk_0_clk`` 423 ohm summed over its resistors, where
the sign-off extraction gives 1,391 ohm. We worked the net out by hand from
its routed segments in the DEF: 1,179.36 um of Metal5 in 9 segments and
746.40 um of Metal4 in 12, all at the trunk rule's 0.4 um, and 27 single
cuts (18 Via4, 3 Via3, 3 Via2, 3 Via1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - reading
     - wires (ohm)
     - cuts (ohm)
     - sum (ohm)
   * - by hand, the rules' nominal 0.088 ohm a square, 20 ohm a cut (the
       technology LEF's cut resistance, which the sign-off also sets)
     - 423.7
     - 540.0
     - 963.7
   * - by hand, the technology LEF's 0.103 ohm a square, 20 ohm a cut
     - 495.9
     - 540.0
     - 1,035.9
   * - layout tool's extraction
     - 423.5
     - none
     - 423.5
   * - sign-off extraction (OpenROAD, the kit's rules)
     - 851
     - 540
     - 1,391.0

The layout tool's figure is the wires alone: it leaves the cuts out. The
sign-off figure is the cuts plus the wires at the rules' 0.44 ohm/um, the
resistance of the 0.2 um default width, so it counts the 0.4 um trunk
wires at twice their resistance. Neither is right. The sign-off's is 44%
high and the layout tool's 56% low on this net. Over all 52 nets of the
trunk rule (trunk, roots, regions and heads) the hand figure is 85% of the
sign-off's.

Since the block is signed off on the sign-off's extraction, the hand-off
now carries that one. ``scripts/extract.tcl`` repeats it on a routed DEF
in an OpenROAD session of about 20 s, and its SPEF of the r10 layout equals
the sign-off run's byte for byte but for the date line. The final stage's
report, the ECO stage, the hand-off SPEF and the SDF of the clock-switch
runs now read it, with the capacitance times 1.12 at the slow corner and
0.88 at the fast one. The final stage's repair still runs on the layout
tool's extraction, because the routed database of r10 was built on it;
the clean rebuild gave a byte-identical ``6_final.def``.

The sign-off's pessimism on the wide clock wires is not a fault that any
check fails on, so it has no row in ``signoff/pending``. We estimated its
effect by scaling the resistors of each of the 52 nets to its hand figure
in the slow SPEF and timing the hand-off views again (traffic, slow):

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off extraction
     - hand resistance on the 52 nets
   * - clk_core latest arrival
     - 2.278 ns
     - 2.201 ns
   * - clk_core mean arrival
     - 2.044 ns
     - 1.986 ns
   * - setup WNS
     - +0.674 ns
     - +0.726 ns

So the views give clk_core about 60 to 80 ps later at the slow corner than
a width-correct extraction would. The integration notes say so.

ECO on the sign-off extraction
------------------------------

The ECO stage read the layout tool's extraction in r10 and found no miss; it
padded 8 endpoints whose hold was met too narrowly for coupling. On the
sign-off extraction it still finds no miss, but pads 249 endpoints with 245
hold buffers and resizes 36 cells, which cost 0.115 ns of idle setup slack
at the slow corner. The changed nets were routed again with no violation
and no antenna fault. The routed database and everything before it are
those of r10.

.. code-block:: text

   eco: start, traffic_slow_1p08V_125C setup WNS 0.678 ns, TNS 0.00 ns, hold WNS 0.221 ns
   eco: start, idle_slow_1p08V_125C setup WNS 4.636 ns, TNS 0.00 ns, hold WNS 0.221 ns
   eco: 78660 cells after 78415, routing the changed nets
   eco: end, idle_slow_1p08V_125C setup WNS 4.521 ns, TNS 0.00 ns, hold WNS 0.221 ns
   eco: end, traffic_fast_1p32V_m40C setup WNS 2.574 ns, TNS 0.00 ns, hold WNS 0.063 ns

The final stage's report on the sign-off extraction now reads +0.678 ns
setup in traffic at the slow corner against the sign-off's +0.674 ns; on
the layout tool's extraction it read +0.742 ns.

The clock stage times the tree before routing, on the placement estimate
of the platform's wire resistance and capacitance. On this tree the clock
report with those estimates puts the ``clk_core`` mean at 2.293 ns and the
latest register at 2.606 ns in traffic at the slow corner, 0.25 and
0.33 ns later than the routed tree on the sign-off extraction (2.044 and
2.278 ns). The stage therefore errs late, not early. Calibrating its
estimate would rebuild the tree, which this release does not.

Timing models on the asynchronous ports
---------------------------------------

``rst_n``, ``rx_rst_n`` and ``pll_sel`` are bounded from the pin to their
first stage, and ``pll_ack`` from its register to the pin, by
``set_max_delay -ignore_clock_latency``. The models timed these bounds as
clocked checks, which count the clock latency that the bound leaves out,
so they were 0.37 ns optimistic on the inputs and 0.23 ns pessimistic on
``pll_ack`` (slow, traffic). A clocked arc can't say what the bound says.
``scripts/handoff_async.py`` now takes the clocked arcs off these four
pins after each model is written (the pins and their capacitance stay),
and the hand-off constraints carry the bounds, as before. The model check
requires, for these two groups, no arc in the model, a
``set_max_delay -ignore_clock_latency`` or a case analysis on every port of
the group in the constraints, and a flat slack of at least 0 under it. It
passes at every mode and corner, every synchronous group within 6.4 ps:

.. code-block:: text

   traffic  slow_1p08V_125C  resets_select  bound model    no arcs flat     4.7836  ok, asynchronous: no arc in the model, bound in the constraints
   traffic  slow_1p08V_125C  pll_ack        bound model    no arcs flat     7.4009  ok, asynchronous: no arc in the model, bound in the constraints
   PASS models traffic at slow_1p08V_125C: every synchronous port group within 0.020 ns of the flat block, the asynchronous ones without arcs and bound by the constraints (2 lines on inner pins left out)

On a copy of the slow traffic model that keeps the two clocked arcs of
``rst_n`` it fails, as ``make handoff-check-models-bad`` requires:

.. code-block:: text

   traffic  slow_1p08V_125C  resets_select  bound model       arcs flat     4.7836  MISS, clocked arcs in the model on rst_n
   FAIL models traffic at slow_1p08V_125C: 1 figures off the flat block by more than 0.020 ns, or asynchronous ports timed

Hand-off views against the sign-off
-----------------------------------

``make handoff-check-signoff`` times the hand-off netlist (``demod.v``),
each mode's constraints and each corner's SPEF alone in OpenSTA, nine
sessions side by side, and compares the worst setup and hold slack and the
mean clock arrival at the registers with the whole run's figures, and the
latest arrival of ``clk_core`` with the clock report, which extracts as the
sign-off does. The tolerance is 10 ps; the integration notes state it. A
copy of the timing whose setup slack is 50 ps off fails it
(``handoff-check-signoff-bad``). From the whole run of 118d3e6 (ns):

.. code-block:: text

   mode     corner           figure        views   sign-off      diff
   traffic  slow_1p08V_125C  setup        0.6740     0.6740   -0.0000  ok
   traffic  slow_1p08V_125C  hold         0.2207     0.2207   +0.0000  ok
   traffic  slow_1p08V_125C  mean         2.0443     2.0381   +0.0062  ok
   traffic  slow_1p08V_125C  latest       2.2779     2.2780   -0.0001  ok
   traffic  typ_1p20V_25C    setup        1.8875     1.8875   +0.0000  ok
   traffic  typ_1p20V_25C    hold         0.1215     0.1215   +0.0000  ok
   traffic  typ_1p20V_25C    mean         1.3176     1.3136   +0.0040  ok
   traffic  typ_1p20V_25C    latest       1.4793     1.4790   +0.0003  ok
   traffic  fast_1p32V_m40C  setup        2.5725     2.5725   -0.0000  ok
   traffic  fast_1p32V_m40C  hold         0.0633     0.0633   +0.0000  ok
   traffic  fast_1p32V_m40C  mean         0.8999     0.8971   +0.0028  ok
   traffic  fast_1p32V_m40C  latest       1.0172     1.0170   +0.0002  ok
   idle     slow_1p08V_125C  setup        4.5214     4.5214   +0.0000  ok
   idle     slow_1p08V_125C  hold         0.2207     0.2207   +0.0000  ok
   idle     slow_1p08V_125C  mean         2.0309     2.0291   +0.0018  ok
   idle     slow_1p08V_125C  latest       2.2640     2.2640   -0.0000  ok
   idle     typ_1p20V_25C    setup        6.1366     6.1366   +0.0000  ok
   idle     typ_1p20V_25C    hold         0.1215     0.1215   +0.0000  ok
   idle     typ_1p20V_25C    mean         1.3100     1.3089   +0.0012  ok
   idle     typ_1p20V_25C    latest       1.4714     1.4710   +0.0004  ok
   idle     fast_1p32V_m40C  setup        6.7649     6.7649   +0.0000  ok
   idle     fast_1p32V_m40C  hold         0.0633     0.0633   +0.0000  ok
   idle     fast_1p32V_m40C  mean         0.8954     0.8945   +0.0008  ok
   idle     fast_1p32V_m40C  latest       1.0126     1.0130   -0.0004  ok
   shift    slow_1p08V_125C  setup        2.7452     2.7452   +0.0000  ok
   shift    slow_1p08V_125C  hold         0.2207     0.2207   +0.0000  ok
   shift    slow_1p08V_125C  mean         1.9836     1.9835   +0.0001  ok
   shift    slow_1p08V_125C  latest       2.2664     2.2660   +0.0004  ok
   shift    typ_1p20V_25C    setup        2.9367     2.9367   +0.0000  ok
   shift    typ_1p20V_25C    hold         0.1215     0.1215   +0.0000  ok
   shift    typ_1p20V_25C    mean         1.2713     1.2712   +0.0001  ok
   shift    typ_1p20V_25C    latest       1.4647     1.4650   -0.0003  ok
   shift    fast_1p32V_m40C  setup        3.0467     3.0467   +0.0000  ok
   shift    fast_1p32V_m40C  hold         0.0633     0.0633   +0.0000  ok
   shift    fast_1p32V_m40C  mean         0.8620     0.8620   +0.0001  ok
   shift    fast_1p32V_m40C  latest       1.0008     1.0010   -0.0002  ok
   PASS compare: the hand-off views agree with the sign-off within 0.010 ns in every mode and corner

The mean differs most in traffic (6.2 ps at the slow corner) because the
sign-off's mean is over its own choice of registers; slack and latest
arrival agree within 0.4 ps. On the release 1.0 views the same comparison
read setup +0.628 ns in traffic at the slow corner and a latest arrival
of 2.191 ns, 46 and 87 ps off.

Open items in signoff/pending
-----------------------------

The project's own checks that still miss now stand in ``signoff/pending``
under their target's name, with the figure. ``make signoff`` runs each such
row's target after its other checks: a listed target that fails is
printed as open, and one that passes fails the run, since its row must
then go. After this release one row is left:

.. code-block:: text

   OPEN clock-switch-sdf-duty, listed in signoff/pending:
   MISS: 18986 phases under 4.23855 ns, the shortest 4.19575 ns in steady running and 4.19575 ns while switching
   MISS: 18985 phases under 4.23855 ns, the shortest 4.22025 ns in steady running and 4.22025 ns while switching

With the SDF now written from the corner-scaled sign-off extraction, the
mux output's shorter phase is 4.19575 ns at the slow corner and
4.22025 ns at the fast one (4.19535 and 4.22065 ns on the nominal
extraction of r10), under half a ``clk_pll`` period, 4.23855 ns. The
cause is unchanged: the output gate's rise and fall delays differ, and no
switch makes a shorter phase. ``handoff-check-models`` passes now and has
no row.

Timing-check reports of the clock-switch runs with delays
---------------------------------------------------------

``scripts/timing_checks.py`` (``make timing-checks``) sorts every report of
both corners into four classes and fails on anything else or on a line it
cannot read: before the power-up reset is released (500 ns at the ports);
on a synchroniser's first stage; a setup or hold check on a register that
one of the bench's later core resets already holds (its assertion to its
release); other. ``make timing-checks-bad`` sees it fail on a copy with the
``pll_ack`` report moved to the synchroniser's second stage, and on one
with a line cut short. The bench's reset windows stand in
``tools/tests.mk``; they follow its sequence with ``--seed 1``, and a
change of either makes the check fail rather than pass.

On the layout of this run (SDF from the sign-off extraction) the slow
corner gives 725 reports and the fast corner none:

.. code-block:: text

   725 reports, 718 before the first reset release at 500 ns, 1 on synchroniser first stages, 6 inside a later reset, 0 other
   synchroniser: 31871.77850 ns u_clock_switch.u_ack_sync.meta $setup, short by 49.65 ps
   in reset: 186968.81195 ns u_rake.u_finger0.u_timing.offset[16] $setup, short by 11.80 ps
   in reset: 271697.28295 ns u_searcher.u_rotator0.out_sum[3] $setup, short by 6.40 ps
   in reset: 271697.37985 ns u_searcher.u_rotator0.out_difference[2] $setup, short by 96.50 ps
   in reset: 271697.39795 ns u_rx_fifo.smp_q[5] $setup, short by 63.70 ps
   in reset: 271697.43565 ns u_rake.u_finger1.u_timing.offset[19] $setup, short by 50.20 ps
   in reset: 271697.52455 ns u_rake.u_finger3.u_timing.offset[10] $setup, short by 134.30 ps

The 718 power-up reports (703 setup, 15 hold) lie between 5.99 and
7.42 ns, all before the first release of ``rst_n`` and ``rx_rst_n`` at
500 ns and of the core reset at about 590 ns. By unit: fingers 394 flop
and 9 clock-gate setup checks, combiner 93, searcher 109, command port 28,
decoder 49, receive FIFO 14, register file 5, time base 2, all setup, and
15 hold checks on SRAM pins (metric memories 9, deinterleaver 3, searcher
energies 3). They come from the clock
mux, whose enable stages ``rst_n`` does not clear: the first ``clk_pll``
rise sends an unknown edge down ``clk_core`` at about 6.5 ns while the
registers' data still settles to the reset values.

The other seven we traced on the r10 layout, where the same two kinds
gave 7 slow reports and 1 fast, by matching each report's limit to the
instance's checks in the SDF and by a copy of the bench that printed the
resets and the registers' pins (its reports were identical). The
``u_ack_sync.meta`` report is ``pll_ack``, launched on ``clk_ref``,
reaching the first stage of its synchroniser on ``clk_core`` at the end
of a switch to ``clk_pll``: an asynchronous input into a synchroniser,
expected. The six others are data setup checks 10 ns and 8 ns after the
bench asserts ``rst_n`` (at 186,958.57 ns in traffic and at
271,689.19 ns in the drain of a switch): the core reset has already
cleared these registers (offset subtractions, the rotator's multiply-add,
the FIFO's read multiplexer), their inputs settle to 0 just before the
next edge, and the register ignores the edge. None is a recovery, removal
or width check, and none falls near a release; the nearest lies 789 ns
before one. The one fast report of r10 (``u_clock_switch.hold``, the
unselected scan input at the same reset) is gone with the corner-scaled
delays. The check does not know which reset holds a register; a
``clk_rx`` register reporting inside a core reset would pass, and none
does.

Surviving mutants
-----------------

The whole run's mutants check caught 27 of 30 and 19 of 20, with four
survivors. ``make mutant-proofs`` now proves four of the survivors that
r09 had argued unobservable equivalent to the RTL from reset, each on a
patched copy synthesized and compared with the equivalence checker from
the end of reset, at the smallest level that holds the argument; only a
finished proof counts. ``make mutant-proofs-bad`` runs the same proof on
r09's survivor 26, which the ``tracking`` run catches, and sees it fail.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - survivor
     - mutation
     - outcome
   * - 8 (7 in r09), ``crc_check.sv:24``
     - bit 9 of the remainder set at half rate
     - proved in 4 s with the decoder's control and packet stages; the
       rate cannot change without a ``start``. At module level the proof
       ends in a difference, and on the whole decoder it did not finish
       (836 s)
   * - 23, ``finger_timing.sv:149``
     - ``pn_prev_i`` never reset
     - proved in two parts (0 s and 22 s): the finger's time with the
       late PN seen only with the chip-boundary flag, and the datapath,
       whose outputs don't change when its late PN is masked by that flag.
       The whole finger did not finish (849 s)
   * - 98, ``combiner.sv:288``
     - ``tb_valid`` stuck at 1 in ``tb_valid && tb_symbol``
     - proved in 2 s with the time base
   * - 109 (r09 only), ``search_drain.sv:192``
     - ``flush`` taken as 0 for ``pass_flags``
     - proved in 116 s with the search control
   * - 30, ``timebase.sv:111``
     - ``tb_time[2:0] == 6`` made ``== 2`` in ``carry_chip``
     - **not unobservable**: the proof with the combiner ends in a
       difference at ``tb_chip``. A time preset that lands between a
       tracking decision and its advance step moves the step onto a time
       ending in 2; the long code then runs a chip behind. r09's argument
       missed the preset. The new bench run ``preset_advance`` catches it
       (below)

The run ``preset_advance`` locks two fingers on rays before the tracking
target, so that every tracking decision is an advance, loads the long
code at the 80 ms wrap and times a SYSTIME write to land two samples after
a decision, at that sample's time plus 2. It checks that system time
continues from the preset with the one advance, that the rake model did
decide an advance at that sample (so the window was hit), that the 17 soft
symbols written match the model bit for bit, and that the 12 symbols after
the preset carry the signs of the code bits sent. On the RTL it passes for
seeds 1 to 24; on a copy with the mutant it fails for all 24:

.. code-block:: text

   [1164187.7 ns] ERROR: soft symbol 4 reads 65, the rake model wrote -65
   [1164187.7 ns] 17 soft symbols against the rake model, 8 differ
   [1164187.7 ns] ERROR: 7 of 12 soft symbols after the preset do not carry the bits sent
   BENCH FAIL (10 errors in test=preset_advance)

It takes 0.40 s of the bench's Verilator time (the bench's total went from
4.96 to 5.52 s). It was run by hand on the synthesized and final netlists
of an earlier build from three random starts and from all ones and passed;
the sign-off's gatesim, coverage and mutants checks take it in the final
whole run below.

RTL check: points left to random cycles
---------------------------------------

The clean run of 5d9c2ce passed the RTL check with the note "not a full
proof: 355 of 30186 compare points rest on 20000 random cycles". The
check sends the open points to its prover twice, the second time at 3000
conflicts with a 2-minute limit; when that pass runs out of time, every
point it holds stays open. Run by hand on the check's own work file, the
second pass took 2 min 47 s and settled 186 of the 355: all of
``u_deint.sym_wr_addr`` (the division by 3), ``u_combiner.history``,
``u_tracking.want_advance`` and ``want_retard``, ``u_drain.square_i`` and
``square_q``, and most bits of the loop and finger products. Those need
only the time, so ``signoff/demod.toml`` now sets ``patience = 2``, which
doubles every tool's time-out. ``signoff run --only rtl`` on the same
netlist then gave

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 291 s
           note: not a full proof: 169 of 30186 compare points rest on 20000 random cycles (u_rake.u_combiner.u_pc.pc_decision, u_rake.u_combiner.u_pc.pc_sum[10], u_rake.u_combiner.u_pc.pc_sum[11] and 166 more)

The 169 left are products and multi-operand sums: synthesis builds every
product of the fingers' datapath and loops and the searcher's rotators in
radix-4 (Booth) digits (its estimate report says "product 8 x 6 in digits
of radix 4"), and the power-control sum of five 23-bit words as one
adder tree, while the RTL side of the check builds AND rows and another
tree, so the prover finds no shared inner nodes.

=====================================  =============  ==============
group                                  open at r10    open at 3000
                                                      conflicts
=====================================  =============  ==============
fingers' ``product_ic/qs/qc/is``       144            47
fingers' ``data``                      69             65
fingers' loop ``product_a/b``          64             7
searcher rotators                      32             32
combiner ``pc_sum``, ``pc_decision``   23             18
others (see above)                     23             0
total                                  355            169
=====================================  =============  ==============

No synthesis setting changes the product form (area goal and maximum
effort both keep radix 4). Writing the arithmetic in the RTL as explicit
partial-product rows and carry-save adders, which synthesis keeps, removes
every open point: on a copy of the RTL with three small arithmetic modules
used by the finger datapath and loops, the rotators and the power-control
sum, the check proved all 9406 registers of the synthesized netlist with
no random cycles, for 3.1% more cells (71,043) and 1.0% more area by
synthesis's estimate. That copy was checked only by unit benches of the
new modules (every input of the 8 x 6, 6 x 6 and 9 x 5 products, 200,000
random vectors of the sums), not by the top-level testbench, coverage,
mutants or a layout, and it is not in this release, which keeps the RTL,
netlist and routed database of r10. The 169 points remain on random
cycles and are listed in the README.

Reset distribution, floorplan and pictures
------------------------------------------

``doc/clocking.rst`` now describes the reset release: the core reset
synchroniser drives 8,534 reset pins through the scan bypass mux and 1,696
buffers, the receive one 63 pins through 17. The worst core recovery slack
is +2.053 ns in traffic at the slow corner, removal +0.355 ns at the fast
one, and shift has no recovery or removal check since both resets are
held at 1 there. The deepest branch, to the combiner's deskew registers,
runs through the mux and 29 repair buffers in series (15 ``buf_2``, 10
``buf_1``, 4 ``buf_8``), 5.846 ns of the 8.4771 ns period, and is listed as
a weak point (``scripts/reset_report.tcl``, on the r10 layout and its
sign-off parasitics). ``doc/plan.rst`` describes the placement as built:
the searcher's registers lie 1,582 um from its energy memory in the
north-west corner, and the memory's 178 nets to the searcher run 43.4 mm
(``scripts/unit_extents.py``); listed as a weak point. The IR map
``r10_ir_vdd.png`` is now 800 pixels wide with its scale on the measured
range, 0 to 0.480 mV.

Whole runs
----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 118d3e6 gave
SIGNOFF PASS with 29 checks, DRC with the kit's extra rules included, in
46 minutes, and renewed ``runs/signoff.csv``; the own checks that followed
passed but for the listed ``clock-switch-sdf-duty``, and make ended with
exit 0. The same target in a clean clone of 76d66a4, which adds the
``preset_advance`` run, the timing-check classification, the mutant proofs
and ``patience = 2``, rebuilt a byte-identical final DEF and gave, in 49
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   28 of 28 items passed, 235 s
   PASS  bench        17 of 17 items passed, 237 s
   PASS  slack        69 of 69 items passed, 238 s
   PASS  corners      15 of 15 items passed, 238 s
   PASS  crossings    12 of 12 items passed, 275 s
   PASS  exceptions   3 of 3 items passed, 314 s
   PASS  constrained  26 of 26 items passed, 314 s
   PASS  clocks       21 of 21 items passed, 314 s
   PASS  sdc          32 of 32 items passed, 314 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  macros       19 of 19 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  gatesim      22 of 22 items passed, 479 s
   PASS  power        5 of 5 items passed, 479 s
   PASS  lvs          13 of 13 items passed, 535 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 557 s
   PASS  rtl          7 of 7 items passed, 739 s
   PASS  drc          3 of 3 items passed, 1896 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its mutants check caught 28 of 30 and 19 of 20; the three survivors are
the ones that ``make mutant-proofs`` proves, which passed in the same run
(5 proofs), as did the hand-off comparison, the timing-check
classification at both corners, every ``-bad`` target, and the pending
check, which printed ``clock-switch-sdf-duty`` as open. The RTL check left
169 compare points to random cycles. ``runs/signoff.csv`` came out
unchanged, and make ended with exit 0.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 570ef1a (the
commit after the whole run's record) rebuilt the same final DEF and ran
the sign-off command with the release bars, under which a block of over
10,000 cells is checked without the kit's extra DRC rules. The lock and
the run record were compared; ``signoff/pending`` held only the project's
own row. It took 28 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 15 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  crossings    12 of 12 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   28 of 28 items passed, 203 s
   PASS  corners      15 of 15 items passed, 210 s
   PASS  slack        69 of 69 items passed, 226 s
   PASS  bench        17 of 17 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  constrained  26 of 26 items passed, 337 s
   PASS  clocks       21 of 21 items passed, 337 s
   PASS  sdc          32 of 32 items passed, 337 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  macros       19 of 19 items passed, 415 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 529 s
   PASS  power        5 of 5 items passed, 565 s
   PASS  gatesim      22 of 22 items passed, 577 s
   PASS  lvs          13 of 13 items passed, 577 s
   PASS  drc          3 of 3 items passed, 626 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  rtl          7 of 7 items passed, 816 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed passed as in the whole run, the pending check
printed ``clock-switch-sdf-duty`` as open, and make ended with exit 0.
