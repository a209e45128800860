r07: layout of the fixed decoder
================================

The whole sign-off run r06 found the final netlist different from the RTL
in the decoder (``rtl``: 276 registers and 120 path-memory inputs) and two
gate-level runs failing, one of them with a symbol-error count off by one.
The decoder unit bench, run on the RTL as Yosys reads it, failed in every
frame. A side-by-side simulation of the RTL and that reading showed the
first difference in ``u_path.decision_buffer``: a loop of variable
part-selects that Verilator reads as eight 2-bit writes into the slice
chosen by ``load_cycle`` and the Yosys front end as a write of the lowest
field only. The buffer now loads fixed 16-bit slices by ``case``, the array
ports between decoder modules are packed, the other variable indices in the
regroup buffer and traceback are compare-selects, and DEC_CMD keeps only its
specified bits. The unit bench passes on the RTL and on its Yosys reading,
and the top-level bench passes all ten runs.

The layout was rebuilt from synthesis with the same scripts and outline,
at commit d4813f6.

.. list-table::
   :header-rows: 1

   * - item
     - r06
     - r07
   * - cells, routed
     - 77,674
     - 78,101
   * - setup WNS, traffic, slow / fast (ns)
     - +0.550 / +2.518
     - +0.447 / +2.479
   * - setup WNS, idle and shift, slow (ns)
     - +4.945 and +2.738
     - +4.515 and +2.747
   * - hold WNS, worst mode, fast (ns)
     - +0.056
     - +0.064
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - utilisation
     - 51.9%
     - 51.8%

The figures for r07 are the flow's own, on extracted wires, at the end of
``make route``. The sign-off command's ``rtl``, ``slack`` and
``electrical`` checks were started on this layout; a whole sign-off run
has not been made on it yet, so DRC, LVS, IR drop and the gate-level runs
stand as r06 found them.

On the routed netlist of r07 the project's own checks pass: the scan shift
through all eight chains (1,167 or 1,168 flops each, 2,608 bits a chain, no
mismatch) and the clock-switch test with 52 switches each way (51,068 mux
output phases, the shortest 4.239 ns, every register read answered). The
sign-off command's slack (69 of 69) and electrical (28 of 28) checks pass;
its worst setup slack over every mode and corner is +0.330 ns and its worst
hold slack +0.064 ns.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 652 s
   PASS  slack        69 of 69 items passed, 657 s
   figures: period_ns=8.4771 setup_slack_ns=0.32976 hold_slack_ns=0.064241

The gate-level runs of the sign-off command pass on the synthesised and the
final netlist of r07, every testbench run from three random starts and from
all ones (20 of 20 run items; the two failing items were the stale open
rows, now removed).
