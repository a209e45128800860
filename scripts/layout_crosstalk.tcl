# The layout tool's own count of nets ahead of set or reset pins that
# switching neighbours could flip, on a routed database and its
# extraction. Repair runs in this session only; nothing is saved.
set start $::env(CROSSTALK_DATABASE)
set stage [file rootname [file tail $start]]_crosstalk
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift capture}
set ::clock_tree_built 1
source flow/demod/setup.tcl
read_corner_parasitics $::env(CROSSTALK_PARASITICS)
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_design

# the nets that the repair buffered, by the new buffers' inputs
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      puts "crosstalk: [$inst getName] ([[$inst getMaster] getName]) added on [[$iterm getNet] getName]"
    }
  }
}
puts "crosstalk: done"
