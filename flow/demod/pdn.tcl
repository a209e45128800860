# Power grid: Metal1 rails, Metal5 straps along the rows, TopMetal1 straps
# across them as the block's supply pins, and Metal5 straps over each SRAM
# crossing its Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# The Metal5 straps run along the middle of a row, clear of every rail, so
# that each rail reaches TopMetal1 by its own stack at every crossing. A
# strap laid over a rail had taken that rail's stacks and fed its whole
# length from one via in the middle.
set strap_offset [expr {5.5 * $row_height}]
set strap_spacing [expr {9 * $row_height - $strap_metal5_width}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_metal5_width \
  -pitch $strap_metal5_pitch -offset $strap_offset -spacing $strap_spacing -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width \
  -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
