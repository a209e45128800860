# A placed layout with four faults for the floorplan check: SM0 mirrored
# so its pins face north, res_valid moved to the north edge, a chain cut at
# one chain flop's scan data pin (a spare flop's is tied and on no chain),
# and the searcher's registers moved 1.4 mm east.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def build/demod/3_place.def
set block [ord::get_db_block]

set macro [$block findInst u_decoder.u_metric.u_sm0.u_macro]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation {*}$location
$macro setPlacementStatus FIRM

set die [$block getDieArea]
foreach bpin [[$block findBTerm res_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $width}] [$die yMax]
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match u_searcher.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1400 * [$block getDbUnitsPerMicron]}] $y
  }
}
write_def build/demod/floorplan_bad.def
