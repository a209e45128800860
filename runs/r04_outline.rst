r04: sixteen correlators and the outline
========================================

The first pass with ``NUM_CORRELATORS`` at 16, synthesis through placement
on the RTL of that commit, which set the outline that is to be fixed at RTL
freeze.

Size
----

.. code-block:: text

   summary: 68767 cells, 1773679 um2; without buffers and ties 64886 cells, 1738074 um2
   place: WNS 0.971 ns, TNS 0.00 ns, cells 1190506 um2, macros 758302 um2, utilisation 50.7%

.. list-table::
   :header-rows: 1

   * - item
     - 24 correlators (r02)
     - 16 correlators
   * - cells after synthesis
     - 80,959
     - 68,767
   * - without buffers and ties
     - 76,651
     - 64,886
   * - area after synthesis, macros included
     - 1,947,182 um2
     - 1,773,679 um2
   * - scan flops
     - 10,270
     - 9,339
   * - placed cell area
     - 1,384,667 um2
     - 1,190,506 um2

Eight correlators took 12,192 cells, about 1,500 a correlator with its
share of the group registers, more than the 600 that r02 estimated.

Outline
-------

The outline counts standard cells (no fill, decap or taps) and macros over
the core. The placed cells of this pass take 1.191 mm2; the clock tree,
the region and pad buffers and the hold buffers were allowed 0.050 mm2,
and the macros take 0.758 mm2:

.. code-block:: text

   core area = (1.191 + 0.050 + 0.758) mm2 / 0.52 = 3.845 mm2
   width     = sqrt(3.845 mm2 x 1.6) = 2,480 um
   height    = 2,480 um / 1.6        = 1,550 um

The rows and sites snap that to a core of 2,479.68 x 1,549.80 um (5,166
sites of 0.48 um, 410 rows of 3.78 um), 3.843 mm2, and the 11.34 um margin
(11.52 um across, on the site grid) gives a die of 2,502.84 x 1,572.48 um,
3.936 mm2. The settings hold only the core's width and height; the macro
rows, the clock gap, the path-memory channel, the ACS box and the pin
ranges follow from the core and the macros by query. After the clock tree,
routing and hold repair the cells take 1.237 mm2, and utilisation is 51.9%.

.. list-table::
   :header-rows: 1

   * - item
     - first outline, 16 correlators
     - r04 outline
   * - core
     - 2,119.68 x 1,326.78 um
     - 2,479.68 x 1,549.80 um
   * - die
     - 2,142.72 x 1,349.46 um
     - 2,502.84 x 1,572.48 um
   * - utilisation, placed
     - 69.3%
     - 50.7%
   * - utilisation, routed
     - not run
     - 51.9%
