# Release 1.2 and 1.3 only: make runs this at commit 6dc4e3c.
# demod late ECO on release 1.1's routed database: the capture fix, spare
# cells and wider spacing on coupled reset and clock nets. Every cell of
# the start keeps its place; only new cells are legalised and only
# touched nets are routed again.
set start 7_eco.odb
set stage 8_late_eco
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift capture}
set ::clock_tree_built 1
source flow/demod/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

read_corner_parasitics $build/7_eco_parasitics
report_scenes "late eco: start"

# start cells locked, each to be given back its own status
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend start_cells [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [llength [$block getNets]]
puts "late eco: [llength $start_cells] start cells locked"

remove_fillers
global_route -start_incremental

# spares, the reset nets, then the coupled nets
source flow/demod/eco_spares.tcl
source flow/demod/eco_reset_nets.tcl
detailed_placement
check_placement
source flow/demod/eco_spacing.tcl

# A new cell's nets have no wires yet; a touched start net loses its old
# ones so that the router draws it afresh.
global_route -end_incremental
foreach cell $start_cells {
  lassign $cell inst status
  $inst setPlacementStatus $status
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/$stage.drc.rpt -verbose 1
check_placement
check_antennas -report_file $build/$stage.antenna.txt

# Extraction drops the router's patches, so the database is written first.
save_stage $build/$stage
write_verilog $build/$stage.v

extract_for_timing $build/$stage.def $build/${stage}_parasitics
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/$stage.timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.electrical.txt
report_scenes "late eco: end"
foreach scene [get_scenes] {
  if {[worst_slack -scene $scene -max] < 0 || [worst_slack -scene $scene -min] < 0} {
    puts "late eco: [get_name $scene] misses timing"
  }
}
puts "late eco: [expr {[llength [$block getInsts]]}] instances with fill, [llength [$block getNets]] nets after $start_nets"
puts "late eco: done"
