# demod24 layout settings: demod's (flow/demod/settings.tcl), with the
# derivative's outline and floorplan, and its own steps in the main flow.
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

# Spare groups and the release flop's scan buffer on the legal placement,
# and the coupled nets' spacing rule before global route: the steps that
# release 1.2 made as a late ECO on routed demod.
set place_steps {flow/demod24/place_spares.tcl}
set route_steps {flow/demod24/route_spacing.tcl}

# The reset trees' nets get the spacing rule before routing, so they are
# not opened to repair at placement, which would buffer every net near a
# reset pin and hold the buffers from later repair.
set reset_tree_repair 0
