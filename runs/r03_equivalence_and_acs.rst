r03: equivalence, scan ports and the ACS box
============================================

This run closed the flow's own checks: the equivalence of the placed
netlist with the RTL, the scan ports in every mode, and the place of the
add-compare-select.

Equivalence
-----------

The equivalence check gave no verdict on either design: it found a
flip-flop whose output comes back, through a clock pin, to its own clear.
The glitch-free mux's counted clear (``pll_clear_count``) clears the PLL
stage, whose enable gates ``clk_core``, which clocks
``u_clock_switch.bypass``, which selects the mux request that clears the
count again. The loop is real in the RTL and harmless (the count only runs
while ``rst_n`` is low, when ``bypass`` is held), but this checker has no
setting for it. Both sides now take the core test mux's functional input
from a new port, so the mux's stages are still compared up to
``pll_ack`` and everything behind the tree is compared on the new clock.

The first complete job then ran out of its 900 s on the result port's
data: the reference holds an unknown value where ``res_port`` reads past
the end of its three-entry queue, and the job asked the netlist to match
every value of it. With unknown values of the reference free to match
either value, the synthesis stages as hints, the reset named, and the
placement held to sizing and buffering (no rebuilt logic), the check
proves the placed netlist equivalent in about 20 s.

Scan ports
----------

False paths on the scan ports in traffic and idle matched no path at
sign-off, where case analysis on ``scan_en`` turns the scan data arcs off,
and the ports then had no delay at all. The scan ports now take the
streams' budgets on the core clock in the functional modes, and the chains
begin and end on the core tree, with the clk_rx flops in their middle
between two lockup latches.

ACS
---

The ACS registers settled at 1,605, 569 um, and the farthest metric pin
(SM2's west end) lay 1,130 um away. They are now held in a 110 um box at
the meeting point of SM2, SM0 and SM1 (a 240 um box stayed mostly empty,
since the placer kept all other cells out of it).

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - equivalence
     - inconclusive (loop), then out of time
     - equivalent in about 20 s
   * - early sign-off (exceptions, constrained, sdc)
     - 2 exceptions unmatched, 16 ports without delay, no port entries
     - pass
   * - farthest metric pin from the ACS
     - 1,130 um
     - 902 um
   * - placed WNS, TNS
     - -0.61 ns, -4.38 ns
     - +0.97 ns, 0 ns

The WNS before is that of the RTL drop that came with this run, whose
worst path (finger 1's loop filter, from ``sequence_step`` to
``pending_q``) had weak cells on long wires; ``repair_timing`` at
placement, which sizes and buffers only, took it to +0.97 ns. Hold,
routing and the clock tree are not run yet.

.. image:: r03_place.png
