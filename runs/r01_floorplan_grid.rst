r01: floorplan and power grid
=============================

The first pass through placement, on the RTL of the clock, port, FIFO,
searcher and rake units, with a stand-in for the decoder that held only
its five memories and their wrappers. It set the power grid and the
keep-outs.

Power grid
----------

With Metal5 straps placed at a quarter pitch, the grid generator could
not connect the Metal1 rails near each strap to TopMetal1 and stopped: it
listed a band across the whole core every 37.8 um, each about 15.6 um
high and centred on a Metal5 strap, in which the rails of one net had no
way up.
The stacked vias from a rail to TopMetal1 must pass Metal5, and within
about 7.8 um of a 2 um strap they could not. Each Metal5 strap now lies
centred on a rail of its own net (VDD on odd row boundaries, VSS on even
ones, so the pair is 9 rows apart) and joins that rail by a two-cut stack
at the middle of their overlap; the other net's stacks pass beside it. A
first version joined them along the whole overlap, which drew 17 via
arrays 2,120 um long on Metal2 to Metal4, walls that no vertical signal
could have crossed. The rows then ran under the SRAMs,
whose Metal1 obstructions cut the rails, so the rows are now cut round
each macro and its 30 um halo.

Clock root cells
----------------

The glitch-free mux and the core test mux are fixed in the south gap.
Placed before the grid, their supply pins counted as shorts to it, the
rails under them were trimmed, and the grid check found 24 of their cells
unconnected. They are now placed after the grid, orientation first and
then location, and the gap is blocked everywhere but their own box.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - grid
     - stopped, no database
     - VDD and VSS whole
   * - unconnected cells
     - 24 in the gap
     - 0
   * - placement
     - not reached
     - WNS +0.84 ns, 68.3% of the core used

The stand-in decoder makes the area and timing of this run no guide to the
design; only the grid and keep-outs carried over.
