# demod ECO on the routed database: the last misses of every mode at both corners
set start 6_final.odb
set stage 7_eco
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}

# capture too, as the sign-off times it
set stage_modes {traffic idle shift capture}
set ::clock_tree_built 1
source flow/demod/setup.tcl
set block [ord::get_db_block]

# parasitics of the routed database as the sign-off extracts them,
# written by the final stage
read_corner_parasitics $build/6_final_parasitics
report_scenes "eco: start"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_1_electrical.txt

# cells and their masters, fill aside
proc netlist_signature {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
      lappend cells "[$inst getName] $master"
    }
  }
  return [lsort $cells]
}
set before [netlist_signature $block]

# repair on the routed wires, after the settings' steps
remove_fillers
global_route -start_incremental
if {[info exists eco_steps]} {
  foreach step $eco_steps {
    source $step
  }
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect

# Only a changed netlist is routed again; otherwise the database is
# written as it came.
set after [netlist_signature $block]
if {$before ne $after} {
  puts "eco: [llength $after] cells after [llength $before], routing the changed nets"
  detailed_route -output_drc $build/7_eco.drc.rpt -verbose 1
  check_placement
  check_antennas -report_file $build/7_eco.antenna.txt
} else {
  puts "eco: no cell changed"
}

# Extraction drops the router's patches, so the database is written first.
save_stage $build/$stage
write_verilog $build/$stage.v
extract_for_timing $build/$stage.def $build/${stage}_parasitics

# The repair above saw the earlier wires only. One more round of it on
# the new extraction takes the nets that the new routes changed; a changed
# netlist is routed and extracted again.
set before [netlist_signature $block]
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
if {[netlist_signature $block] ne $before} {
  puts "eco: second round, routing the changed nets"
  detailed_route -output_drc $build/7_eco_second.drc.rpt -verbose 1
  check_placement
  check_antennas -report_file $build/7_eco_second.antenna.txt
  save_stage $build/$stage
  write_verilog $build/$stage.v
  extract_for_timing $build/$stage.def $build/${stage}_parasitics
} else {
  puts "eco: second round, no cell changed"
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/$stage.timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.electrical.txt
report_scenes "eco: end"
foreach scene [get_scenes] {
  if {[worst_slack -scene $scene -max] < 0 || [worst_slack -scene $scene -min] < 0} {
    puts "eco: [get_name $scene] still misses timing"
  }
}
puts "eco: done"
