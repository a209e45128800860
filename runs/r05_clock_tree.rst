r05: clock trees
================

The first clock trees, on the r04 placement. ``clk_core`` leaves the test
mux in the south gap on a trunk of two buf_16 stages, 1,185 um north and
then west, with double width and spacing, to a root buffer at the die
centre. The root drives eight region buffers: one over the four finger
gates, one over the decoder's gates, one over each searcher group's three
gates, and three over the free registers and SRAM clocks, split by place.
The tree builder then builds a tree below each gate and free region, with
IHP's fanout of 8 on every net, and the flow pads the trees that end
early. ``clk_rx`` and the glitch-free mux's own flops on each source pin
get trees of their own.

Skew
----

The first tree built each branch on its own and balanced none of them
against the others. Measured by the project's clock report on the routed
and extracted layout:

.. code-block:: text

   PASS traffic insertion: 2.358 ns from clk_pll to u_cmd_port.fetch_left[0]$_DFFE_PP0P_/CLK, limit 2.7 ns
   FAIL traffic clk_core skew: 0.699 ns over 8762 registers (1.288 to 1.987 ns), limit 0.6 ns

The earliest registers hung on the searcher's distribution gates (47 to 50
sinks, two levels), the latest on the decoder's one gate, which drove
1,629 registers spread over 1,256 x 1,190 um, over three times the 512
that the plan allows a gate. The flow now copies such a gate on the same
enable and test enable, one copy for each part of its registers, cut at
the median until each part holds at most 512 registers within 700 um; the
decoder gets eight. Each gate also moves to the middle of its own
registers, since the placer had left the finger and decoder gates at an
edge of theirs (a decoder tree was then seven levels deep). Trees that end
more than 0.35 ns before the latest get buf_2 stages in front of their
gate or region buffer (44 buffers).

Insertion
---------

Padding every tree up to the latest one first took the insertion to
3.07 ns. The latest trees were the decoder's and the fingers', six to
eight levels below a gate where three would do, because their registers
were spread and their gates stood at an edge. With the gates copied and
moved, buf_4 to buf_16 in the trees and padding only beyond 0.35 ns:

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - measured, latest register (ns)
   * - glitch-free mux
     - 0.40
     - 0.342
   * - test mux
     - 0.29
     - 0.253
   * - trunk
     - 0.24
     - 0.333
   * - root
     - 0.43
     - 0.166
   * - region buffer
     - not in the budget
     - 0.338
   * - clock gate
     - 0.29
     - 0.260
   * - levels below the gate
     - 0.55 (three)
     - 0.981 (six)
   * - total, late, with the derate
     - 2.31
     - 2.673

The region buffer is a stage that the budget lacks, and the levels below
the decoder's gates cost twice the estimate. At 27 ps under the limit the
insertion has little margin.

Hold and modes
--------------

The first flow repaired hold in traffic only, with ``scan_en`` left free
for the shift paths. The whole sign-off run (r06) then found hold misses
in idle (``pll_ack`` into the core's synchroniser, -1.95 ns: in idle the
core clock is ``clk_ref`` itself, and the mux's flops sit on the pin while
the core's registers are 2.5 ns down the tree) and in shift (the receive
FIFO's state into its synchronisers, -0.86 ns, where ``clk_rx`` and the
core tree both run on ``clk_scan``). The layout stages after placement
now read all three modes at both corners as scenes and repair setup and
hold in all of them at once.

.. list-table::
   :header-rows: 1

   * - item
     - first tree
     - now
   * - insertion, traffic and idle
     - 2.358 ns
     - 2.673 ns
   * - clk_core skew
     - 0.699 ns
     - 0.38 ns
   * - clk_rx skew
     - 0.084 ns
     - 0.071 ns
   * - port registers from the mean
     - 0.068 ns
     - 0.066 ns
   * - hold, idle, slow
     - -1.95 ns (sign-off)
     - +0.212 ns (flow, extracted)
   * - hold, shift, slow
     - -0.86 ns (sign-off)
     - +0.212 ns (flow, extracted)

The core reset (about 9,400 reset pins) and ``scan_en`` get the buffer
trees that repair builds at placement for the fanout of 8; sign-off found
no fanout, slew or load fault on them, and the reset's recovery and
removal checks are met in every mode and corner.
