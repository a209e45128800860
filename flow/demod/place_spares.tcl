# Spare groups on the grid of release 1.2's rule and a buffer on each
# reset release flop's scan branch, placed on the legal placement by the
# steps that release 1.2 ran as a late ECO (flow/demod/eco_spares.tcl and
# flow/demod/eco_reset_nets.tcl, whose tree repair the settings leave to
# the ECO stage). Those steps take every cell locked; each then gets its
# own status back.
set block [ord::get_db_block]
set placed_cells {}
foreach inst [$block getInsts] {
  lappend placed_cells [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
source flow/demod/eco_spares.tcl
estimate_parasitics -placement
source flow/demod/eco_reset_nets.tcl
detailed_placement
foreach cell $placed_cells {
  lassign $cell inst status
  $inst setPlacementStatus $status
}
check_placement
puts "place: spares and the release flops' scan buffers placed"
