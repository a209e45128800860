r06: routing, GDS and the first whole sign-off run
==================================================

The first pass to GDS: the r05 trees, global and detailed routing, hold
on extracted wires, the GDS merge, and one whole sign-off run. The run
judged the first routed layout, whose flow repaired hold in traffic only;
the fixes that it called for were made in the flow, and the layout built
with them was checked again with ``--only slack,electrical``.

Routing
-------

Signals route on Metal2 to Metal5, on tracks of 0.48 um across and 0.42 um
along the rows, with 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 kept free at global route. Global routing and then detailed
routing each take seconds here.

.. code-block:: text

   Metal2          264872         76079           28.72%
   Metal3          490923        139296           28.37%
   Metal4          654692        137071           20.94%
   Metal5          871889        146318           16.78%
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing ends with one track over the adjusted capacity on one gcell
edge and none over the real tracks; timing there was met (setup +0.53 ns
at the slow corner in traffic) before the detailed route started. Two
antenna diodes went in after global routing, and the router cured the
rest with jumpers.

Hold on extracted wires
-----------------------

The first route met hold by the estimates (+0.167 ns at the slow corner)
and missed it by 0.497 ns once extracted: the SRAMs' hold times on address
and data are up to 0.82 ns at the slow corner, and the estimates put their
clock pins early. The final stage now extracts, repairs hold and setup on
the extracted wires, and routes the changed nets again (254 hold buffers
in the final build). The router's own timer uses extracted wires only once
they are written to SPEF and read back, which the first version of the
stage did not do.

Sign-off run
------------

``signoff run signoff/demod.toml --out build/signoff/full`` on the first
routed layout took 6,450 s, most of it in the DRC decks, and ended in
SIGNOFF FAIL: 14 checks passed, among them DRC with no marker in the main
and extra rules, LVS with the kit's SRAMs as black boxes, equivalence with
the synthesised netlist, crossings, structure, placement, grid, antenna,
routing, parasitics, clocks, sdc, constraints and exceptions. Some of the
failed checks failed only on pending rows that no longer had a failure
under them. The figures: power 76.2 mW, 3.65 m of signal wire, 16 decoder
cycles a bit, a mean clock latency of 2.82 ns at the slow corner, and a
worst clock-pin slew of 66 ps.

.. code-block:: text

   OPEN  electrical   24 of 28 items passed, 624 s
           fail capacitance/traffic/slow_1p08V_125C: 1 pins over; worst u_decoder.u_metric.u_sm2.u_macro/B_DOUT[11] 64.41 fF (at most 64)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan
   OPEN  slack        63 of 69 items passed, 637 s
           fail hold/idle/slow_1p08V_125C: -1.9497 ns (at least 0), u_clk_mux.pll_ack$_DFF_PP0_/Q to u_clock_switch.u_ack_sync.meta$_DFF_PP0_/D
           fail hold/shift/slow_1p08V_125C: -0.85732 ns (at least 0), u_rx_fifo.wr_state[0]$_DFFE_PP0P_/Q to u_rx_fifo.g_wr_state_sync[0].u_sync.meta$_DFF_PP0_/D; 29 of 18727 endpoints miss
   FAIL  bench        14 of 16 items passed, 678 s
           fail run/test=packets: REG_REPLY word 97 is 00003d90, expected 00003d10
           fail run/test=idle: decode by command before the frame strobe, rate 1: FRAME word 0 is 00235815, expected 00225815
   FAIL  rtl          4 of 6 items passed, 1688 s
           fail registers: 276 of 9005 registers' next states differ from the RTL: u_decoder.u_acs.decision[0] ...
           fail macros: 120 of 1888 macro inputs differ from the RTL: u_decoder.u_path.u_pm1.u_macro/A_ADDR[3] ...
   PASS  equiv        6 of 6 items passed, 1191 s
   OPEN  ir           0 of 2 items passed, 1920 s
           fail drop/VDD: 3.6957 % (at most 3), 44.3 mV at rebuffer2004 (2138.37, 937.272)
           fail drop/VSS: 3.554 % (at most 3), 42.6 mV at _111895_ (157.55, 820.012)
   FAIL  lvs          13 of 14 items passed, 1926 s

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - cause
     - fix
   * - hold in idle and shift
     - the flow repaired hold in traffic only; in idle the mux's ``clk_ref``
       flops at the pin and the core 2.5 ns down the tree share a clock,
       and in shift the ``clk_rx`` and core trees both run on
       ``clk_scan``
     - every stage after placement times all three modes at both corners
       as scenes and repairs them together
   * - SRAM output load, 64.41 fF
     - a long wire from SM2's read data pin; repair ran only at placement
     - repair of slew and load at global route and on extracted wires
   * - ``clk_scan`` unbuffered
     - placement buffers no input under case analysis
     - a buffer on the port in the clock stage
   * - static drop 3.70% and 3.55%
     - TopMetal1 straps every 75.6 um: the Metal1 rails carry the cells'
       current up to 38 um to a stack
     - TopMetal1 straps every 37.8 um: 3.45% and 3.40% (``--only ir``),
       still over; the drop is 30 to 41 mV over the core's middle rows and
       under 13 mV beside the macro rows, where the Metal5 grid is dense,
       so the next step is the core's Metal1 to Metal5 connection
   * - bench, gatesim, coverage, mutants
     - the bench's ``packets`` and ``idle`` runs fail on the RTL and on
       both netlists alike; the mutant baseline fails the workload on the
       RTL as Yosys reads it
     - for the bench and the RTL, not the layout
   * - rtl
     - the decoder's ACS decisions and path-memory addresses differ from
       the RTL as Yosys reads it, while equivalence with the synthesised
       netlist passes
     - for the RTL: find the construct that Yosys reads otherwise
   * - pending rows
     - antenna, parasitics, clocks, routing, power and lvs had rows but
       no failure
     - rows removed

Layout after the fixes
----------------------

``signoff run signoff/demod.toml --only slack,electrical --out
build/signoff/quick`` on the layout that the flow builds now:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 279 s
           fail pending/*: nothing fails under the pending row demod:electrical: remove the row
   FAIL  slack        69 of 70 items passed, 281 s
           fail pending/*: nothing fails under the pending row demod:slack: remove the row
   figures: period_ns=8.4771 setup_slack_ns=0.55017 hold_slack_ns=0.05614

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS slow / typ / fast (ns)
     - hold WNS slow / typ / fast (ns)
   * - traffic
     - +0.550 / +1.809 / +2.518
     - +0.206 / +0.112 / +0.056
   * - idle
     - +4.945 / +6.373 / +6.674
     - +0.206 / +0.112 / +0.056
   * - shift
     - +2.738 / +2.932 / +3.044
     - +0.206 / +0.112 / +0.056

TNS is 0 in every mode and corner.
The layout holds 77,674 cells of 1,235,603 um2 with the macros' 758,302
um2 in a core of 2,479.68 x 1,549.80 um, 51.9% used, with 3.66 m of
signal wire. The clock report gives an insertion of 2.673 ns and a
``clk_core`` skew of 0.382 ns in traffic and idle, and 0.071 ns on
``clk_rx``.

.. image:: r06_route.png
