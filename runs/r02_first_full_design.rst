r02: first full design
======================

The first pass on the RTL of every unit, with ``NUM_CORRELATORS`` at the
RTL's 24, on the first outline of 2,120 x 1,327 um. It gave the design's
size and the first placed timing.

Size
----

Synthesis at the slow corner, with registers kept as written, gave
80,959 cells and 1,947,182 um2 with the macros (76,651 cells and
1,906,911 um2 without buffers and ties), 10,705 of them registers, and met
the clock by its own estimate with 0.32 ns to spare.

That is 2.5 times the 32,000 instances of the plan. Built with the top
units kept apart, the fingers take 33,000 cells (8,250 each, against
3,250 planned), the searcher 21,000 at 24 correlators (6,300 outside the
correlators, 600 a correlator), the combiner 4,800 and the receive FIFO
2,700. ``NUM_CORRELATORS`` moves about 600 cells a step, so even its least
value of 16 leaves the design near 76,000 cells; the size has to come from
the fingers and the searcher's common part. The standard cells take
1.19 mm2 after synthesis and 1.38 mm2 placed, with scan and repair, against
0.70 mm2 planned.

Placement
---------

.. code-block:: text

   place: WNS -0.072 ns, TNS -0.07 ns, cells 1384667 um2, macros 758302 um2, utilisation 76.2%
   u_rake.u_combiner.u_pc.pc_decision$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.86    7.93   -0.07 (VIOLATED)

One endpoint missed: the power-control decision in the combiner, whose
sum of the fingers' pilot-weighted bits and the decision stood in one
cycle. It met on the next drop of the RTL (r03).

The utilisation of 76% is the floorplan check's one open item; at 52% the
outline would be about 2,510 x 1,570 um, and it is recomputed once the
unit sizes settle.
