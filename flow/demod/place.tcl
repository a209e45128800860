# demod placement: timing-driven global placement, scan chains by place,
# port buffers, repair and legal placement, then slow-corner timing
set start 2_floorplan.odb
set stage 3_place
source flow/demod/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density
save_stage $build/3_1_global

# the units' fences served global placement only
foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] in {searcher_region drain_region rake_region decoder_region samples_region}} {
    odb::dbRegion_destroy $region
  }
}

source flow/demod/stitch.tcl

# reset release trees, kept from the repair below
foreach {label synchroniser} $reset_synchronisers {
  build_reset_tree $synchroniser $label $reset_buffers $reset_fanout $reset_slew
}
detailed_placement

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement
check_constraints

# the settings' steps on the legal placement
if {[info exists place_steps]} {
  foreach step $place_steps {
    source $step
  }
}

# cells and macros over the core
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build/3_place.timing_end.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/3_place.timing.txt
report_tns
report_wns
puts [format "place: WNS %.3f ns, TNS %.2f ns, cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
  [worst_slack -max] [total_negative_slack -max] [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
save_stage $build/$stage
write_verilog $build/3_place.v

# A copy for the equivalence check, without the scan outputs, which the
# RTL ties low.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build/3_place_equivalence.v
