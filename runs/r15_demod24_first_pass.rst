r15: demod24, first full pass on its own outline
=================================================

.. image:: r15_place.png
   :width: 600

The routed layout of the derivative demod24 by unit, with the spare groups
as blue dots, made by ``make demod24-pictures``. ``r15_route.png`` shows
Metal4 and Metal5, and ``r15_trial_place.png`` the first placement at the
trial outline.

demod24 is release 1.3's function with 24 searcher correlators, laid out
by demod's stages with the settings of ``flow/demod24`` (``make
demod24-eco demod24-gds``, 8 threads, about 9 minutes from synthesis to
GDS). The layout was built from the flow files of commit 19656ba; a clean
clone of 7741f78 rebuilt it to the same DEF. The sign-off run of
``signoff/demod24.toml`` passed every check but ``record``, which had no
row for the new configuration yet. The run with ``--record`` that wrote
those rows then gave SIGNOFF PASS (below).

Synthesis
---------

The first synthesis gave 73,295 cells and 1,098,811 um2 of standard cells
(69,235 and 1,062,100 without buffers and ties), against 68,421 and
1,012,927 for demod, so 24 correlators cost 4,874 cells and 85,884 um2.
The sign-off counts 69,228 logic cells, at most 96,000 allowed. By unit
(``make unit-cells``, areas from the LEF views):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - unit
     - demod cells
     - demod24 cells
     - flops (16, 24)
     - area change (um2)
   * - searcher correlators
     - 9,934
     - 14,836
     - 1,817, 2,708
     - +84,331
   * - searcher, shared, SE wrapper
     - 3,229
     - 3,489
     - 536, 568
     - +3,593
   * - searcher drain
     - 2,143
     - 2,100
     - 413, 421
     - -172
   * - rake, deinterleaver
     - 30,185
     - 30,269
     - 3,365, 3,365
     - +1,323
   * - ports, register file, FIFO, time base
     - 9,105
     - 9,086
     - 1,472, 1,472
     - -599
   * - decoder
     - 13,808
     - 13,498
     - 1,777, 1,777
     - -2,571

Outside the searcher the RTL is the same, so the few hundred cells that
move between the rake and the decoder are the unit vote's and synthesis's
noise, not a change of design.

Outline
-------

The first placement at a trial core of 2,599.68 x 1,625.40 um, with scan
flops, spare groups, the reset trees and the repairs of the place stage,
held 1,311,978 um2 of cells (setup WNS +0.967 ns). By the plan's rule:

.. code-block:: text

   (1.312 + 0.050 + 0.758) mm2 / 0.52 = 4.077 mm2
   width = sqrt(4.077 mm2 x 1.6) = 2,554.2 um, height = 1,596.4 um
   core 5,321 sites x 422 rows = 2,553.60 x 1,595.16 um
   die 2,576.76 x 1,617.84 um = 4,168,785 um2

``signoff/demod24.toml`` holds the die area as a goal between 4,164,000
and 4,174,000 um2. The routed layout holds 1,365,421 um2 of cells at
52.1%, and the floorplan check passes at placement (50.8%) and after
routing.

Floorplan
---------

Macros, pins and the rules that place them are demod's; only the core and
the densities change. In demod the west fences are planned at 0.80 and
global placement at 0.70, which at this outline left the east third
almost empty (trial A below). The derivative plans its fences at 0.45 and
places at 0.50, close to the core's mean density once the macros and
halos are taken out. At 0.40 the energy memory, centred over the wider
west part, met SM2 and the floorplan stopped. Density by 200 um bin of
standard-cell area over the area outside the macros
(``scripts/density_map.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - placement
     - mean
     - std. dev.
     - most
     - bins < 0.10
     - WNS (ns)
   * - demod r14 (routed)
     - 0.37
     - 0.32
     - 0.85
     - 36 of 90
     - 
   * - demod24, demod's densities (trial A)
     - 0.36
     - 0.33
     - 0.82
     - 40 of 95
     - +0.972
   * - demod24, fences 0.45, placement 0.50
     - 0.36
     - 0.21
     - 0.66
     - 22 of 94
     - +0.655

The searcher now spans the north under SE with its correlator rows, the
rake the south-west, the command port, FIFO and time base the band between
them, and the decoder the east between its metric and path memories. The
strip east of x = 2,200 um between SM0 and SM1 still holds little: the
decoder's 0.212 mm2 of cells gather round the ACS box and the path
memories' pins, and the spare groups. That is the plan's next question
for the closure.

Placement and clock trees
-------------------------

At the fixed outline the place stage ended at setup WNS +0.655 ns in
traffic at the slow corner, with scan flops, clock gates, the 5% derates
and 0.25 ns uncertainty in, against the target of -0.42 ns. Eight chains
of 1,283 to 1,284 flops with 10 lockup latches; 80 spare groups (800 spare
cells, 240 tie cells), farthest flop 44.7 um from its grid point. The
buffer on the core release flop's scan branch stands beside the flop; the
reset trees are not opened to repair at placement (see the plan), and
1,411 nets of the two reset trees and the clock mux get double spacing
before global routing.

Clock trees (``make demod24-clock-report``, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - clock, mode
     - insertion (ns)
     - skew (ns)
     - limit
   * - clk_core, traffic
     - 2.263
     - 0.250
     - 2.7 and 0.6
   * - clk_core, idle
     - 2.285
     - 0.250
     - 2.7 and 0.6
   * - clk_rx, both
     - 1.155
     - 0.024
     - 2.7 and 0.5

Routing: global route 367 tracks over the adjusted capacity on 298 gcell
edges, all within their layers' free tracks (demod: 266), detailed route
0 violations,
0 antenna violations, 4,830,160 um of wire (demod r14: 3,889,560 um).

Worst paths
-----------

``make demod24-worst-paths`` against the first sign-off run, each mode's
worst slack equal to the sign-off's within 2 ps:

.. code-block:: text

   traffic setup +0.572  u_rake.u_finger3.u_loops.sequence_step[1] -> filter_q[15], 43 cells
   traffic setup +0.582  u_pm1 B_DOUT[9] -> u_decoder.u_path.u_pm1.b_rdata[9]
   idle    setup +4.859  rst_n -> u_core_reset_sync.u_release.meta (max delay)
   shift   setup +2.737  u_clk_mux.u_pll_stage.q -> u_clk_mux.u_pll_gate/B (clock gating)
   capture setup +2.737  as shift
   all     hold  +0.060  u_clk_mux.ref_clear_count[29] -> [30], fast corner

The worst traffic path is demod's (finger loop filter); the searcher's
wider broadcast does not show among the worst paths.

Sign-off
--------

``signoff run signoff/demod24.toml --out build/signoff/demod24_r15 -j 6``
(1,925 s) passed 29 checks in all four modes. The one failure and its
cause:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - what failed
     - cause and fix
   * - record
     - runs/signoff.csv has no row for demod24
     - a new configuration, never recorded; the run with ``--record``
       below wrote its rows

The run with ``--record`` (``--out build/signoff/demod24``, 2,042 s) on
the same layout wrote the 15 figures of ``runs/signoff.csv`` and gave
SIGNOFF PASS demod24, 29 checks passed.

Figures: setup slack +0.572 ns, hold slack +0.060 ns, power 66.99 mW on the
workload at the typical corner (demod r14: 65.01), IR drop 0.070% on VDD,
bench 16 cycles a bit, die 4,168,785 um2. ``r15_signoff.txt`` holds the
check lines of both runs.

Own checks on this layout
-------------------------

``make demod24-floorplan-check`` passed at placement and after routing,
``scripts/check_spares.py`` passed (80 complete groups, farthest flop
44.7 um from its point), and scan chains and shift passed on the placed
netlist (``make demod24-scan-chains demod24-scan-shift``). The coupling
check failed:

.. code-block:: text

   FAIL net496 (reset_tie, driven by sg13g2_buf_1): coupled fraction 0.465 over 0.25, 114.4 of 246.4 fF
   FAIL net15564 (reset_port, driven by sg13g2_buf_4): coupled fraction 0.373 over 0.25, 5.5 of 14.7 fF
   FAIL _000533_ (clock, driven by sg13g2_slgcp_1): coupled fraction 0.324 over 0.25, 1.7 of 5.2 fF
   coupling check: 4193 nets, 32 over 0.25: FAIL

Of the 32 nets over the bound, 25 are tie nets on the reset pins of
registers without a functional reset, 4 are the reset ports' own nets, 2
clock nets and 1 a test mux's select. The spacing rule of this pass
covered only the reset trees and the glitch-free mux (1,411 nets), which
is what demod's late ECO had spaced by name. Run r16 spaces every net
that the coupling bounds hold.

Not run here: the hand-off views with the top cell ``demod24`` and their
checks, the capture test, the clock-switch test with the layout's delays
and the layout tool's crosstalk report. They belong to the derivative's
closure.
