# demod24 layout settings: demod's (flow/demod/settings.tcl), with the
# derivative's outline and floorplan.
# Lengths in um.
source flow/demod/settings.tcl

# floorplan: a 1.6:1 core for 52% utilisation. The first placement, at a
# trial core of 2,600 x 1,625 um, held 1.312 mm2 of cells with scan and
# spares; with 0.050 mm2 for the clock trees and hold buffers and the
# macros (0.758 mm2) that gives 4.077 mm2 of core.
set core_width 2554.2
set core_height 1596.4

# Even density over the core: demod's fences at 0.80 left the east third
# almost empty. The west fences are sized at 0.45 and global placement
# spreads to 0.50, near the core's mean once the macros and halos are
# taken out; at 0.40 the energy memory, centred over a wider west part,
# would meet SM2.
set region_density 0.45
set place_density 0.50

# Every clock net on the spacing rule too: at this density they cost no
# setup at global route, and r15 had two clock nets over the bound without
# it.
set spacing_clock_loads $clock_fanout
