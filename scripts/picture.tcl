# Picture of a placed layout, read from its DEF
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/demod/3_place.def"}]
set png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "build/demod/3_place.png"}]
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $def
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# cells, macros and pins, without the supply grid and the rows
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# a routed layout shows the layers that PICTURE_LAYERS names, and no fill
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3}]
save_image -area $area -resolution $resolution $png
