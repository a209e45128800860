# demod pins: samples and commands west, results and power control east,
# clocks, resets, the source handshake and scan in the south gap
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# West pins stay between the heights of the two macro rows; east and south
# pins keep a halo clear of the macros on their edge.
set west_from [expr {[lindex $macro_box(di) 3] + $macro_halo}]
set west_to [expr {[lindex $macro_box(se) 1] - $macro_halo}]
set east_from [expr {[lindex $macro_box(sm1) 3] + $macro_halo}]
set east_to [expr {[lindex $macro_box(sm0) 1] - $macro_halo}]
set south_from [expr {[lindex $macro_box(pm0) 2] + 5.0}]
set south_to [expr {[lindex $macro_box(sm1) 0] - 5.0}]

set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_from-$west_to
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_from-$east_to
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_from-$south_to

# The clock pins stand together at the middle of the gap, over the muxes.
set gap_middle [expr {($south_from + $south_to) / 2}]
set step 4.8
set x [snap [expr {$gap_middle - $step * ([llength $clock_pins] - 1) / 2.0}] 0.48]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$x + 0.24}] 0] \
    -force_to_die_boundary
  set x [expr {$x + $step}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -group_pins [port_names {rx_i[*] rx_q[*] clk_rx}] \
  -group_pins [port_names {cmd_valid cmd_data[*] cmd_ready}] \
  -group_pins [port_names {res_valid res_data[*] res_ready}]
puts "floorplan: pins west $west_from-$west_to, east $east_from-$east_to, south $south_from-$south_to"
