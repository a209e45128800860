r13: late ECO for scan capture, spare cells and coupling
=======================================================

.. image:: r13_place.png
   :width: 600

The routed layout by unit, the 78 spare groups as blue dots on their grid
(made by the commands of ``make pictures`` from the run's build); ``r13_route.png`` shows Metal4 and Metal5 and
``r13_ir_vdd.png`` the static drop on ``VDD``.

Release 1.2 changes release 1.1's routed database (run r12, commit 85e603b)
by a scripted stage, ``8_late_eco`` (``make late-eco``), and by nothing
else: RTL, floorplan and the place of every cell of r12 stay. The stage
checks that its start is r12's database by the digest of ``7_eco.def``
(``8abc6994...``, the same from two clean builds of 85e603b), locks every
cell, takes out the fill and then adds:

* 78 spare groups in the free sites (1,014 cells with their ties);
* a ``buf_1`` on the core reset release flop's scan branch, and eleven
  buffers from one repair of the reset trees' long nets;
* twice the minimum spacing on the 14 nets over the coupling bound,
  routed again.

It legalises only the new cells, fills again and routes only the changed
nets. The stage takes under a minute at 8 threads. The figures below are
from the whole sign-off run of this layout, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ddce590: SIGNOFF PASS with 30
checks passed, the lock compared and DRC with the kit's extra rules
(excerpt in ``r13_signoff.txt``). Release 1.2 is commit 2732223, whose
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone gave SIGNOFF
PASS under the release bars (31 checks, lock and record compared) with
make exit 0.

Capture
-------

Capture (``scan_mode`` 1, ``scan_en`` 0, one ``clk_scan`` pulse) was timed
on r12 first, with the sign-off's own extraction, as a fourth mode. It met
timing at every corner, and every receive FIFO crossing met hold with
+0.438, +0.260 and +0.169 ns (slow, typical, fast), so no capture fix was
made. The scan branch of ``clk_scan`` runs from the south pins to the west
pins and clocks the receive registers at 1.44 to 1.62 ns (slow), not at
``clk_rx``'s functional 0.95 ns, and the crossings already carry hold cells
from the functional modes. The scan flop's hold check on D holds whatever
its scan enable, so shift had timed the same paths: shift and capture agree
to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - capture
     - r12 (release 1.1)
     - r13
   * - setup WNS, slow, 1.0 ns uncertainty
     - +2.713 ns (timed afterwards, not signed off)
     - +2.713 ns
   * - hold WNS, slow and fast, 0.05 ns
     - +0.210 and +0.060 ns
     - +0.210 and +0.060 ns
   * - capture test with delays, slow and fast
     - 0 of 9,112 flops differ
     - 0 of 9,112 flops differ

The capture test (``make scan-capture-sdf``) loads 8 random states through
the chains, captures once and unloads, against a copy of the netlist with
a 1 ns clock-to-Q delay on every flop and none elsewhere. 268 flops are
left out by ``tests/scan/capture_unknown.txt``: the SRAMs' read data (224),
the clock mux's own flops (43) and the first stage of the ``pll_ack``
synchroniser. 5,811 of the 9,112 compared flops took a new value in at
least one of the 8 captures, so a hold fault on the other 3,301 would not
show. Since nothing failed on r12, the test's bad case is a layout SDF with
5 ns more on the clock pins of 16 flops at the fast corner, where 11 of the
15 compared differ.

Spares
------

The free sites of r12 (all fill) and the distances that follow from them
are derived in ``doc/plan.rst`` (Spare cells). Each group sits at the
centre of one cell of a 13 by 8 grid (190.74 by 193.73 um), and the 26
points on a macro, its halo or a placement blockage get none.

.. list-table::
   :header-rows: 1

   * - spares
     - r12
     - r13
   * - groups at the 78 usable grid points
     - 0 (``make spares-check-bad`` fails, as it must)
     - 78, every group complete
   * - farthest cell from its point, west (limit 40 um, flop 150 um)
     - 
     - 29.4 um, flop 133.3 um
   * - farthest cell from its point, east (limit 25 um, flop 60 um)
     - 
     - 16.7 um, flop 51.4 um
   * - spare cells, tie cells
     - 
     - 780 (1.0% of 77,789), 234

Coupling
--------

The table counts the nets of each class over the bound of 0.25 of the
coupled fraction, as the sign-off's rules extract it (``make
coupling-check``; derivation in ``doc/clocking.rst``).

.. list-table::
   :header-rows: 1

   * - nets
     - r12, highest
     - r12, over 0.25
     - r13, highest
     - r13, over 0.25
   * - core reset tree
     - 0.234
     - 0
     - 0.234
     - 0
   * - receive reset tree
     - 0.104
     - 0
     - 0.104
     - 0
   * - ``rst_n``, ``rx_rst_n`` to synchronisers and mux clears
     - 0.184
     - 0
     - 0.184
     - 0
   * - reset pins held by a tie cell
     - 0.647
     - 13
     - 0.248
     - 0
   * - clock trees
     - 0.219
     - 0
     - 0.219
     - 0
   * - glitch-free mux
     - 0.156
     - 0
     - 0.156
     - 0
   * - test mux selects
     - 0.363
     - 1
     - 0.191
     - 0

The layout tool's own count (``make layout-crosstalk``, its repair in a
session that saves nothing) warned on r12 of two reset nets, the worst
``u_core_reset_sync.u_release.q`` at 0.73 of the supply by its estimate,
which the sign-off's extraction puts at 0.025. That net carried the
release flop's scan link to ``u_cmd_port.remain[6]``, 1 mm away. With the
scan branch buffered the tool named ``reset_core_4_1_out`` next. Spacing
that net changed nothing in the tool's count, and neither did a second
``buf_16`` taking half its loads, because the tool counts the wire against
the pins. Opening the reset trees to its repair once let it split the long
top nets it counted at risk (nine nets, eleven buffers), after which it
warns of none.

Frozen and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - ``frozen`` against r12's DEF
     - 
     - pass: ports, logic, placement, pins, pin order, outline and clock
       tree kept, 78 spare flops excepted
   * - cells added, moved, resized, removed
     - 
     - 1,026, 0, 0, 0
   * - nets rerouted
     - 
     - 490
   * - setup WNS traffic, slow, typical, fast
     - +0.757, +2.103, +2.712 ns
     - +0.757, +2.103, +2.712 ns
   * - setup WNS idle, shift, slow
     - +4.562, +2.713 ns
     - +4.562, +2.713 ns
   * - hold WNS, fast, every mode
     - +0.053 ns
     - +0.052 ns
   * - power, traffic, typical
     - 65.01 mW
     - 65.01 mW
   * - routed wire
     - 3,874,605 um
     - 3,886,326 um
   * - placed cells, utilisation
     - 77,789, 52.0%
     - 78,815, 52.3%
   * - core reset release: longest buffer chain, recovery in traffic at
       slow, removal at fast (``scripts/reset_report.tcl``)
     - 5, +5.823 ns, +0.518 ns
     - 7, +5.442 ns, +0.603 ns
   * - clk_core insertion, slow (traffic, idle, shift)
     - 2.228, 2.220, 2.366 ns
     - 2.229, 2.221, 2.366 ns

Worst paths
-----------

``make worst-paths`` lists the three worst setup paths of each mode at the
slow corner and the three worst hold paths at the fast corner on r13, with
logic levels, buffers and the wire's share of the data path (net delay
only; a long wire's load shows as its driver's delay). Each mode's worst
slack agrees with the sign-off run's within 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 8 36

   * - mode, check
     - slack (ns)
     - path
     - levels
     - what limits it
   * - traffic setup 1 to 3
     - +0.757, +0.787, +0.813
     - PM1's B read data bits 29, 31, 30 into their capture registers
     - 0
     - the SRAM's read access, 6.93 ns of the 8.48 ns period, with the
       register at its pin; its clock 0.33 ns after the register's
   * - traffic, idle hold 1 and 2
     - +0.052, +0.055
     - searcher drain ``write_data[6]``, ``[7]`` into SE's ``A_DIN``
     - 2 buffers
     - SE's hold of 0.337 ns at -55 C and its clock 78 ps late, met by a
       delay cell and a buffer
   * - traffic, idle hold 3; shift, capture hold 1 to 3
     - +0.060 to +0.062
     - clock mux clear count, one bit into the next
     - 0
     - a bare Q-to-D hop on the mux's local ``clk_pll`` tree
   * - idle setup 1
     - +4.562
     - FIFO word ``storage[0][7]`` to ``smp_q[7]``
     - 6 and 4 buffers
     - the crossing's 8.4771 ns bound; a ``nand4_1`` drives 275 um
   * - idle setup 2 and 3
     - +4.592
     - ``rst_n`` to the core reset synchroniser
     - 25 buffers
     - 1.8 mm from the south pin under the asynchronous inputs' bound
   * - shift, capture setup 1
     - +2.713
     - PLL stage enable to its gating NAND
     - 0
     - a gating check of half a ``clk_pll`` period less 1.0 ns
   * - shift, capture setup 2
     - +5.355
     - ``pll_ack`` to the core's synchroniser
     - 5 buffers
     - the crossing's bound over a 712 um hop
   * - shift, capture setup 3
     - +6.844
     - clock mux clear count
     - 1 buffer
     - ``clk_pll``'s period less the uncertainty

The full table is ``build/demod/worst_paths.csv`` of the run.

Not checked, and open
---------------------

* The capture test runs 8 patterns; 3,301 compared flops never took a new
  value.
* A pulsed reset in capture and the change of ``scan_en`` between shift and
  capture are timed in no mode (design review DR-37, DR-38).
* The coupled fractions are lower bounds, since the extraction rules book
  coupling beyond 0.42 um as ground; the bound allows for it by 0.25
  against 0.32.
* The clock mux's steady phase and the wire-length target stay listed as
  in release 1.1; the drain's flush mutant stays listed (see README).
