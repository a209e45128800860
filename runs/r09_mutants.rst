r09: mutant survivors and bench time
====================================

Commit: a24a905 (testbench), on the RTL of 6a563aa.

Both runs below are ``signoff run signoff/demod.toml --only
bench,coverage,mutants --out build/signoff/mutants_a -j 3``. The first was
made on the testbench as committed, with the decoded result queue in
``res_port``. It passed, but seven of the fifty drawn mutants survived, and
the ``idle`` run took the largest share of the bench's time:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 963 s
           all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Four survivors were real gaps in the bench. The frame strobe was only ever
seen for frame 0, so a ``frame_bank`` stuck at 0 decoded the right bank. No
run retarded system time 64 times, so bit 6 of the retard count was never
read. No run had a decoder read meet a combiner write on the deinterleaver,
so the one-cycle wait of a symbol write (and its byte mask in that cycle)
was never exercised. Coverage showed the same, with
``deinterleaver.sv:119`` (else) not reached. No run read a disabled finger's status after writes to
other fingers, which is where a finger clearing itself while disabled
shows. The new tests are:

* ``rates``: frame strobes of frames 1 and 2. System time is preset to
  just before the read-out of index 0 of a frame and later of index 383,
  so the combiner writes two symbols of each frame (as 0, since no finger
  is on) and the strobe decodes the bank around them, which was loaded by
  command. Both packets are compared bit for bit with the decoder model.
* ``rates``: a symbol write meeting a decoder read. System time is preset
  in step with a ``clk_rx`` edge to 30 samples before the read-out of index
  0 of frame 1, and an eighth-rate decode of bank 1 starts 368 to 383
  cycles after the preset, one decode per offset, so that one of them
  reads word 256 in the cycle of the symbol write. Byte 1 of that word
  must keep its value. A probe on the deinterleaver, in a build outside
  the bench, put the meeting at 376 cycles.
* ``tracking``: a target of 20 after the target of 90, so that time
  tracking retards once a symbol for 90 symbols. The retard count must
  pass 64, and retards less advances must equal the earliest ray's delay
  less its finger's offset within 4.
* ``workload``: finger 3 disabled while locked, with a write to finger 2's
  ``CONTROL`` inside its 16-cycle drain. It must still read locked with a
  non-zero energy.

Each new check was first run on the bench built with the mutated netlist
of the first run (``+signoff_mutant=N``), where it failed on its mutant and
passed with none on. The rerun then drew from the RTL as it stood (the
decoder's register arrays had since been flattened and the result queue
indexed anew), so the mutant numbers moved:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 666 s
           all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Coverage rose from 98.78% to 99.07% of lines (2,436 of 2,459) and from
97.05% to 97.34% of branches (1,059 of 1,088). The new tests reach
``combiner.sv:366`` (frame 2's read-out), ``decoder_regs.sv:145`` and the
wait branch at ``deinterleaver.sv:119``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - survivor (first run)
     - answer
     - rerun
   * - 18, ``combiner.sv:417`` ``frame_bank`` stuck at 0
     - ``rates``, frame strobes of frames 1 and 2
     - 19 caught: ``frame strobe of frame 1, rate 0: FRAME word 0 is
       000ab80c, expected 0005b81c``
   * - 26, ``combiner_tracking.sv:104`` bit 6 of ``retard_count + 1`` stuck
       at 0
     - ``tracking``, retard to target 20
     - 26 caught: ``time tracking to target 20: 24 retards, earliest finger
       at 28``
   * - 91, ``deinterleaver.sv:111`` ``sym_wr_mask[1]`` stuck at 1 while the
       write waits
     - ``rates``, symbol write meeting a decoder read
     - 91 caught: ``DI_REPLY at 256: DI_REPLY word 0 is 00000000, expected
       00005500``
   * - 98, ``finger.sv:83`` ``reg_wr_en && hit`` stuck at 1 in finger 3's
       ``write_control``
     - ``workload``, a disabled finger keeps its status
     - 99 caught: ``disabled finger 3 reads lock 0 and energy 0``
   * - 7, ``crc_check.sv:24`` bit 9 of ``shifted`` set at half rate
     - none: bits 11 to 8 of the remainder are read only at full rate, and
       every check starts with ``start``, which loads all ones, while the
       rate holds from ``go`` to the packet
     - 8 survived
   * - 23, ``finger_timing.sv:149`` finger 0's ``pn_prev_i`` not reset
     - none: the late PN is used only by a chip-boundary sample, and the
       PN step that marks that sample loads ``pn_prev_i`` at the same edge
     - 23 survived
   * - 109, ``search_drain.sv:192`` ``flush`` taken as 0 for ``pass_flags``
     - none: every first-dwell read-out shifts in one flag per correlator,
       all of them, before a second dwell reads them, and after a flush the
       searcher waits for a new sweep, which starts with a first dwell
     - not drawn

The rerun drew two survivors that the first run had not. Neither changes an
output, by the same kind of argument, and neither got a test:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor (rerun)
     - reason
   * - 30, ``timebase.sv:111`` compare with 6 made a compare with 2 in
       ``carry_chip``
     - An advance step is requested after the fourth sample past a symbol
       boundary and lands on the fifth sample, or the sixth when samples
       come back to back, so the time before the step ends in 4 or 5 and
       neither compare can be true.
   * - 98, ``combiner.sv:288`` ``tb_valid`` stuck at 1 in ``tb_valid &&
       tb_symbol``
     - The time base raises ``tb_symbol`` only in the cycle in which it
       raises ``tb_valid``.

These four arguments were not proved, and the mutants check gave up on each
within its time limit. Run r11 proved three of them and 109 from reset
with the equivalence checker; the argument for 30 is wrong, since a time
preset between a tracking decision and its step moves the step, and the
bench's ``preset_advance`` run now catches that mutant.

Bench time
----------

The stopped source in ``idle`` (clk_pll for 20 ms) and in the runs on
clk_ref kept its clock process waking every half period, nearly five
million empty time steps in ``idle`` alone. A stopped clock now waits for
its start and resumes on its own grid of half periods, so every run's
edges and log are unchanged. No check was dropped. Times are Verilator's wall time of
each run, built as the sign-off builds it, best of three, one run at a
time, on the current RTL with the committed bench and with the new one.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - workload
     - 1.249
     - 0.961
   * - clock_switch
     - 0.850
     - 0.563
   * - resets
     - 0.021
     - 0.021
   * - search
     - 0.569
     - 0.283
   * - tracking
     - 0.705
     - 0.543
   * - rates
     - 0.395
     - 0.397
   * - continuous
     - 0.296
     - 0.207
   * - packets
     - 0.031
     - 0.050
   * - backpressure
     - 0.211
     - 0.216
   * - idle
     - 4.192
     - 1.522
   * - total
     - 8.519
     - 4.763

The sign-off's own figure ``rtl_simulation_s`` went from 11.96 s in the
first run to 6.63 s in the rerun (``idle`` 5.68 s to 1.57 s), and the
mutants check from 963 s to 666 s. On the first run's mutated netlist
with no mutant on, the ten runs take 6.83 s before and 5.41 s after (``idle`` 2.99 s to
1.71 s).

The gate-level runs pass with the new bench. ``signoff run
signoff/demod.toml --only gatesim --out build/mutants_a/gatesim -j 3`` gave
``PASS gatesim 20 of 20 items passed, 770 s`` on the synthesised and final
netlists that the flow had left in ``build/demod``.

Open points
-----------

The symbol-write test depends on the decoder's read schedule: if a later
RTL moves the first read of a decode by more than 8 cycles, no decode meets
the write and the test passes without reaching the wait. Coverage shows it,
as ``deinterleaver.sv:119`` (else) would return to the uncovered list.

With ``+verilator+seed+1``, finger 3 in ``tracking`` (the weakest ray, gain
0.45) is 6 counts off its ray and unlocked after the advances to target
90. No check covers the fingers at that point, and this was not pursued.
