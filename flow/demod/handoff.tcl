# demod hand-off views at the corner that HANDOFF_CORNER names, in a
# session of its own: timing model and parasitics, and at the slow corner
# the abstract, the netlist and each mode's constraints
set start 6_final.odb
set stage 7_handoff
set corner $::env(HANDOFF_CORNER)
set stage_corners [list $corner]
set stage_modes {traffic idle shift}
set ::clock_tree_built 1

# The top drives the block's inputs, so the views are written without the
# driving cell of the block's own constraints, which would count into
# every arc from an input.
rename set_driving_cell block_driving_cell
proc set_driving_cell {args} {}
source flow/demod/setup.tcl
set out $build/handoff
file mkdir $out

extract_for_timing $out/demod_$corner.spef
write_timing_model -scene traffic_$corner -library_name demod_$corner $out/demod_$corner.lib
if {[string match slow_* $corner]} {
  write_abstract_lef $out/demod.lef
  write_verilog $out/demod.v
  foreach mode $stage_modes {
    set_mode $mode
    write_sdc $out/demod_$mode.sdc
  }
}
puts "handoff: $corner views in $out"
