# demod final stage: hold on extracted wires, the routed database saved
# for sign-off, then timing at each corner
set start 5_route.odb
set stage 6_final
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift}
set ::clock_tree_built 1
source flow/demod/setup.tcl
set block [ord::get_db_block]

# The estimates leave the clock wires to the SRAMs short, whose hold times
# are long, so timing is repaired once more on extracted wires and the
# changed nets are routed again.
extract_in_session $build/6_1_routed.spef
report_scenes "final: routed"
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/6_final.drc.rpt -verbose 1
check_placement
check_antennas -report_file $build/6_final.antenna.txt

# Extraction drops the router's patches, so the database is written first.
save_stage $build/$stage
write_verilog $build/6_final.v

# From here on, timing takes the sign-off's extraction of the saved DEF,
# which the ECO stage reads too.
extract_for_timing $build/6_final.def $build/6_final_parasitics
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/6_final.timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/6_final.hold.txt
report_scenes final

# cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um_of [$master getWidth]] * [um_of [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "final: %d cells, %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" \
  $count $cell_area $macro_area [um_of [$core dx]] [um_of [$core dy]] [um_of [$die dx]] [um_of [$die dy]] \
  [expr {100 * ($cell_area + $macro_area) / ([um_of [$core dx]] * [um_of [$core dy]])}]]
