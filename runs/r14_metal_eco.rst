r14: metal-only ECO for a core reset that meets a clock switch
==============================================================

.. image:: r14_place.png
   :width: 600

The routed layout by unit, the spare groups as blue dots and the 13 spares
in use crossed in white, in groups 4_7 (north, the searcher's scan
enables), 5_4 (ID bit 1) and 5_3 and 6_3 (the switch logic), made by
``make pictures`` with release 1.3's variables (``make signoff-eco1``
sets them). ``r14_route.png`` shows Metal4 and Metal5.

Release 1.3 changes release 1.2's routed database (run r13, commit 2732223)
in the metal and via layers alone, by the scripted stage ``9_metal_eco``
(``make metal-eco``, ``flow/demod/metal_eco.tcl``). The stage checks that
its start is release 1.2's database by the digest of ``8_late_eco.def``
(``ec9521c7...``, the same from three clean builds in this session, two of
them from synthesis), then moves 60 pins as
``flow/demod/metal_eco_changes.txt`` lists and routes the 36 nets that they
touch again. It adds, removes, resizes and moves no cell, and stops if any
cell's master or place differs at the end. It takes 40 s at 8 threads.

The failing case
----------------

The clock-switch test gained 22 core resets asserted in DRAIN, HOLD,
SWITCH and GUARD, towards each source, short (from 5 ns, or as long as the
release point needs) and long (1.5 us), released inside the window after
the new source's mux stage starts and before ``pll_ack`` follows, and
after it; a register read is offered in the first cycle after each
release. On release 1.2 the six releases inside the window fail, and only
those, on the RTL and on the routed netlist with the layout's delays at
both corners:

.. code-block:: text

   ERROR ...: cmd_ready rose with a switch pending since the release
   ERROR ...: pop_enable 1 with a switch pending since the release
   ERROR ...: a port is open while the partner runs on the other source
   ERROR ...: res_valid rose with a switch pending since the release
   19 register reads accepted, 22 replies          (RTL; slow 19/21, fast 17/20)

Towards ``clk_pll`` (cases 1, 7 and 13) the ports open 76 to 81 ns before
``pll_ack`` follows and the offered read is taken more than once. Towards
``clk_ref`` (cases 2, 8 and 14) they open 101.6 to 104.3 ns after
``pll_ack`` instead of after the guard. ``make clock-switch-bad`` keeps
release 1.2's RTL as the test's bad case (exactly these six fail). On
release 1.3 all 22 pass on the RTL (ports reopen 300.6 to 303.1 ns after
``pll_ack`` towards ``clk_pll`` and 559.3 to 559.4 ns towards
``clk_ref``) and with the metal-only layout's delays at both corners.

The change
----------

The patch (``eco/rtl.patch``) takes the two synchronisers of the switch
logic out of the core reset and adds ``release_pending``, true in ``INIT``
while they differ: it holds the ports at once, and the logic loads the
request, ends the bypass and goes to ``HOLD`` for one cycle, then runs the
end of a normal switch. The ID becomes 0x0DE70002 (``eco/model.patch``
changes the model's). Synthesised on its own, the logic of the changed
registers grows from 286 to 294 cells with the same 9,387 flops (68,421
cells to 68,393 in the whole synthesis, a difference that the rest of the
netlist's restructuring makes).

In the metal layers the change was built on release 1.2's gates, found by
tracing the cones of the switch logic's registers: the settling end
(``_011136_``, the decode of ``INIT`` with count 2), which already loads
the request and ends the bypass, is forced by ``release_pending`` as well,
and ``state[1]``, ``hold``, ``pop_enable`` and the complement of
``port_hold`` take ``release_pending`` at their inputs. Before the stage
was written, an evaluation of the changed netlist's cones with the
library's cell functions compared every next state of the switch logic's
15 register bits with the patched RTL, all 32,768 states, reached or not:
release 1.2's netlist differs in 2,048 of them and the changed one in none.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - group
     - spares
     - function
     - nets (length, layers)
   * - 5_3
     - nor2 0, a21oi 0
     - ``sel_seen`` XOR ``ack_seen``
     - ``eco_sel_ack_low`` 8 um, ``eco_sel_ack_differ`` 3 um (Metal2, 3)
   * - 5_3
     - nand2 0, inv 0
     - ``release_pending`` and its complement, with ``INIT``
       (``_011135_``)
     - ``eco_release_pending`` 213 um, ``_n`` 217 um (mostly Metal5)
   * - 5_3
     - inv 1, nor2 1
     - settling end or ``release_pending``
     - ``eco_settle_end_n`` 241 um (Metal2 to 5)
   * - 5_3
     - nand2 1
     - ``state[1]`` set; inverter ``_091722_`` left with its input on a
       tie and its output open
     - ``eco_state1_next`` 73 um (Metal2, 3)
   * - 5_3
     - mux2
     - ``hold`` set
     - ``eco_hold_next`` 112 um (Metal2 to 4)
   * - 6_3
     - mux2
     - ``pop_enable`` kept 0
     - ``eco_pop_enable_next`` 145 um (Metal3)
   * - 6_3
     - inv 0, nand2 0
     - ``hold`` or ``release_pending`` into the ``port_hold`` NOR
     - ``eco_port_hold_early`` 515 um (Metal4 404 um)
   * - 5_4
     - mux2, tie-low
     - ID bit 1 on an ID read; bit 0's ID select tied low
     - ``eco_id_bit1_next`` 100 um, ``spare_5_4_low_0`` 159 um
   * - 4_7
     - buf
     - seven of the 12 scan enables of one inverter of the ``scan_en``
       tree (fanout limit 8 once capture times ``scan_en``)
     - ``eco_scan_enable_correlator3`` 204 um (Metal5 151 um)
   * - 6_3, 7_1
     - tie-high
     - reset pins of ``u_ack_sync`` and ``u_sel_sync``
     - 49 um and 81 um (Metal2, 3)

Each spare came from the group nearest the logic that it joins (5_3 is
70 um from the switch logic and the only group with all eight gates of one
function); the groups' inventory holds an ``a21oi`` and no ``and2``, so
the XOR is a ``nor2`` into the ``a21oi``. The longest net, ``sel_seen``
(1,047 um, most of it release 1.2's wire to the mux), and the new nets
leave every changed path far from its limit. Through each changed input
pin, at the stage's own timing:

.. code-block:: text

   worst setup through a changed pin, traffic slow:  +2.925 ns (spare_5_3_a21oi_0/A1, spare_6_3_nand2_0/B)
   worst hold through a changed pin, traffic fast:   +0.351 ns (u_clock_switch.state[1]$_DFFE_PP0P_/D)
   ID bit 1: setup +4.383 ns, hold +0.409 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (release 1.2)
     - r14 (release 1.3)
   * - setup WNS traffic, slow / typical / fast
     - +0.757 / +2.103 / +2.712 ns
     - +0.756 / +2.103 / +2.712 ns
   * - setup WNS idle, shift, capture, slow
     - +4.562, +2.713, +2.713 ns
     - +4.562, +2.713, +2.713 ns
   * - hold WNS fast, every mode; capture slow
     - +0.052 ns; +0.210 ns
     - +0.052 ns; +0.210 ns
   * - ``scan_en`` change, setup slow / hold fast
     - not timed
     - +7.442 / +17.665 ns (9,337 flop and 261 gate pins)
   * - power, traffic workload, typical
     - 65.01 mW
     - 65.01 mW
   * - routed wire
     - 3,886,326 um
     - 3,889,560 um
   * - static IR drop, worse rail
     - 0.077%
     - 0.077%
   * - ``frozen`` against the start
     - against release 1.1: 1,026 cells added, 490 nets routed again
     - against release 1.2, base layers kept: 0 cells added, removed,
       resized or moved; 37 nets routed again
   * - masks that differ (``make gds-layers``)
     - the base layers (spares added)
     - Metal2 to Metal5 and Via1 to Via4; Metal1, TopMetal1 and every
       base layer equal
   * - spares
     - 78 complete groups
     - 13 in use in groups 5_3, 6_3, 5_4 and 4_7; 74 groups complete

The worst paths per mode (``make worst-paths``) are release 1.2's: SRAM
read data of the decoder's path metric memory in traffic at the slow
corner (+0.756 ns), the searcher drain's write data into SE at the fast
corner (+0.052 ns), the FIFO's read in idle (+4.562 ns max delay), and the
mux's PLL stage into its gate in shift and capture (+2.713 ns).

Capture
-------

The capture test now chooses its loads with a solver over a model of one
capture, so that every compared flop captures both 0 and 1, and names the
flops that cannot with their reasons (``tests/scan/capture_one_value.txt``).

.. list-table::
   :header-rows: 1

   * - capture test, slow and fast
     - r13
     - release 1.2's layout, this run
     - release 1.3's layout, this run
   * - patterns
     - 8 random
     - 79
     - 77
   * - compared flops that captured 0 and 1
     - 2,449 of 9,112
     - 8,846
     - 8,846
   * - named, with their reason
     - none
     - 266 (18 that no load moves to one value, 248 lane bits of the
       decoder written one pair a capture)
     - the same 266
   * - flops that differ from the reference
     - 0
     - 0
     - 0
   * - time for both corners
     - about 17 min
     - 1,557 s
     - 1,509 s

Checks
------

``signoff run signoff/demod_eco1.toml`` gave every check but ``record``
passing on the first whole run (30 passed, 34 min at -j 6: ``frozen``,
``equiv`` against the patched copy's synthesis, ``rtl`` against the
patched RTL, ``electrical`` with the ``scan_en`` fanout mended, ``slack``
in the four modes, ``drc``, ``lvs``); the record run with ``--record``
wrote release 1.3's rows of ``signoff.csv``. The equivalence checker
proves the patched copy's synthesis equal to the patched RTL (EQUIVALENT,
2,054 of 2,054 compare points) and finds release 1.2's netlist not
equivalent to it. On the metal-only netlist against the patched RTL it
gives no answer (exit 2), as it does for release 1.2's routed netlist
against its own RTL: 314 registers are without partner, among them the
clock trees' 218 copies of clock gates and the 14 lockup latches. That
direct proof is listed in ``signoff/pending``; the pair rests on the
sign-off's ``rtl`` check and on the chain of the checker's proof and the
sign-off's ``equiv``.

The coupling check by its rule of release 1.2 left every spare group's tie
net out by its driver, so the two tie nets that now hold the
synchronisers' reset pins were not seen (DR-55). By their loads they are
reset nets, at coupled fractions of 0.002 and 0.016 against 0.25.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release RUN=r14`` in a clean clone of
5b34430, with ``build/`` linked to an empty folder, rebuilt release 1.2
from synthesis (its DEF digest again ``ec9521c7...``) and release 1.3 from
it (``9_metal_eco.def`` with the same digest, ``5608942c...``, as this
session's own build), and gave SIGNOFF PASS for both configurations under
the release bars, 31 checks each with the lock and the run record compared
(``r14_signoff.txt``). The sign-off of ``demod`` took 700 s and that of
``demod_eco1`` 706 s. The own checks of both passed but for the three
listed items and one check that could not run: ``gds-layers-bad`` read
release 1.1's GDS, which only an earlier build had left in ``build/``, and
failed on the missing file. It now builds that GDS (c387ece), and run again
in the clone it passed. make ended with exit 1.

Not checked: the clock-switch test's synchroniser resolving late (the
bench resolves at once); the time-out that a stopped ``clk_ref`` would
need (specified away, DR-50); a four-state run with a short power-up reset
(DR-54).
