r08: the RTL check and the power grid
=====================================

The layout of r07, rebuilt from a clean build folder with the same
scripts, failed two checks of the sign-off command: ``rtl`` (308 registers
and 114 macro inputs with next states that differ from the RTL) and
static IR drop (3.95% on ``VDD``, 3.46% on ``VSS``, against 3%). This run
fixes both at their causes and was taken through a whole sign-off run.

RTL check
---------

The check reads the RTL with its own front end and pairs registers by
name, then compares next states. Its list of unproved points named the
decoder's ACS decisions and metrics, the decision buffer, the path-memory
addresses and four control registers as different, and the regroup
buffer, the bit store, ``pending`` and the traceback counters as having no
partner. A random co-simulation of each decoder module against the same
front end's reading of it, written as Verilog, showed no difference, so
the logic was read alike and the pairing was wrong. Three constructs
caused it:

* ``stage_valid`` was declared ``[1:LAST_STAGE]``. The front end named its
  bits from 0, synthesis from 1, so every stage register was paired with
  its neighbour, and all that the control and ACS compute from them
  differed.
* The regroup buffer (``[4][4][2]`` of 12 bits) and the bit store
  (``[4][8]`` of 8 bits) were flattened by the front end into one
  vector and kept as words by synthesis, so 640 registers had no partner
  and everything behind them was compared against free values.
* The result queue of three words was read by a 2-bit pointer, so the
  RTL read an unknown at code 3. Decoding the index removed the unknown,
  but synthesis then simplified the read by the code that reset never
  reaches, which a next-state comparison from any state reports as 32
  differing registers.

The stage flags are now a packed vector, the two stores are flat vectors
written by decoded constant indexes, and the queue maps its unused code 3
to its last entry. Synthesis runs with ``-provable`` (``tools/synth.tcl``),
which leaves out rewrites that rest on unreached states; it costs 25
cells. Each changed module was co-simulated against its previous text for
300,000 random cycles with no difference, and the decoder and ports unit
benches pass. The flow's own equivalence check no longer treats an
unknown of the reference as a don't-care and still proves the placed
netlist equal to the RTL.

Power grid
----------

The voltage file of the IR check showed the drop in pairs of rows every
75.6 um, constant along each row and up to 47 mV at its ends, with a
median drop of 0.1 mV elsewhere. These were the rails under the core's
Metal5 straps. Each strap lay over a rail of its own net, which took that
rail's stacked vias to TopMetal1, and the one two-cut connection to the
strap sat in the middle of 2,480 um of rail. The straps now run along the
middle of a row, clear of every rail, and every rail reaches TopMetal1 by
its own stack at each crossing (20,037 stacks against 18,013; all 411
rails have between 14 and 66). The Metal1 to Metal5 connection is gone;
the Metal5 straps join TopMetal1 only.

.. list-table::
   :header-rows: 1

   * - item
     - before (r07 scripts, rebuilt)
     - r08
   * - ``rtl``
     - 4 of 6 items; 308 registers, 114 macro inputs differ
     - 7 of 7 items
   * - static IR drop, ``VDD``
     - 3.954% (47.4 mV)
     - 0.053% (0.64 mV)
   * - static IR drop, ``VSS``
     - 3.457% (41.5 mV)
     - 0.038% (0.46 mV)
   * - cells after synthesis
     - 68,867
     - 68,892
   * - cells after routing
     - 78,101
     - 77,952
   * - setup WNS, traffic, slow (flow, extracted)
     - +0.447 ns
     - +0.592 ns
   * - hold WNS, every mode, fast (flow, extracted)
     - +0.064 ns
     - +0.065 ns

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 905 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  lvs          13 of 13 items passed, 709 s
   PASS  slack        69 of 69 items passed, 265 s
   PASS  electrical   28 of 28 items passed, 262 s
   FAIL  mutants      1 of 2 items passed, 739 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The whole sign-off run on this layout was made from a second checkout of
commit 823399f, outside the project's folder, so the lock was not compared
(N/A). Of its checks 27 passed, DRC with the main and the extra rules among
them (2,420 s). ``mutants`` failed, since its draw changed with the RTL
edits: 25 of 30 drawn mutants were caught over all modules, one short of
the bar; r09 answers the survivors. ``record`` was open, as no run had
been recorded.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2420 s
   figures: bench_cycles_per_bit=16 synth_cells=68885 die_area_um2=3.9357e+06
     cell_area_um2=1.2312e+06 wire_length_um=3.6952e+06 power_mw=73.96 period_ns=8.4771
     setup_slack_ns=0.48999 hold_slack_ns=0.064736
   SIGNOFF FAIL demod (not signed off): 27 passed; failed: mutants; open: record;
     not applicable: lock, frozen, rebuilt, levels, faults
