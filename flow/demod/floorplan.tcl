# demod floorplan: outline, rows, tracks, macros by the data flow, keep-outs
set start 1_synth.v
set stage 2_floorplan
source flow/demod/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# core of whole rows and sites, with the margin on the site and track grid
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
set core_x1 [expr {$core_margin + $sites * $site_width}]
set core_y1 [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]

# the core as the rows came out
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "floorplan: core %.2f x %.2f um at %.2f %.2f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# Tracks on the cells' pin grid: 0.48 across and 0.42 along the rows on
# Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# macro sizes from their masters
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# The SRAMs sit flush with the north and south edges, pins facing inward.
# North row, pins south: SE over the searcher at the west end, SM0 in the
# north-east corner and SM2 beside it towards the centre, so the ACS can
# sit where SM2, SM0 and SM1 meet.
lassign [macro_size $macro_se] se_w se_h
lassign [macro_size $macro_sm0] sm_w sm_h
lassign [macro_size $macro_di] di_w di_h
lassign [macro_size $macro_pm0] pm_w pm_h
set place(se) [list $macro_se $core_x0 [expr {$core_y1 - $se_h}] R0]
set sm0_x [expr {$core_x1 - $sm_w}]
set place(sm0) [list $macro_sm0 $sm0_x [expr {$core_y1 - $sm_h}] R0]
set sm2_x [snap [expr {$sm0_x - 2 * $macro_halo - $sm_w}] $site_width]
set place(sm2) [list $macro_sm2 $sm2_x [expr {$core_y1 - $sm_h}] R0]

# South row, pins north: DI in the south-west corner, SM1 in the
# south-east corner, and PM0 west of the gap that takes the clock and test
# pins. PM1 stands over PM0 across the path-memory channel.
set place(di) [list $macro_di $core_x0 $core_y0 MX]
set sm1_x $sm0_x
set place(sm1) [list $macro_sm1 $sm1_x $core_y0 MX]
set pm_x [snap [expr {$sm1_x - $clock_gap - $pm_w}] $site_width]
set place(pm0) [list $macro_pm0 $pm_x $core_y0 MX]
set place(pm1) [list $macro_pm1 $pm_x [expr {$core_y0 + $pm_h + $path_channel}] R0]

foreach key [lsort [array names place]] {
  lassign $place($key) name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set macro_box($key) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts [format "floorplan: %-3s %-36s %s at %.2f %.2f" $key $name $orient [um [$box xMin]] [um [$box yMin]]]
}
check_macros

# Keep-outs: no rows under a macro or within its halo, and blockages over
# the halos and over the channels between macros in a row. The
# path-memory channel stays open for the path memories' capture
# registers, decision buffer and traceback.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
proc clip_blockage {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max($x0, [um [$core xMin]])}]
  set y0 [expr {max($y0, [um [$core yMin]])}]
  set x1 [expr {min($x1, [um [$core xMax]])}]
  set y1 [expr {min($y1, [um [$core yMax]])}]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}
foreach key [array names macro_box] {
  lassign $macro_box($key) x0 y0 x1 y1
  clip_blockage [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}
set north_depth [expr {max($se_h, $sm_h)}]
clip_blockage [lindex $macro_box(se) 2] [expr {$core_y1 - $north_depth}] [lindex $macro_box(sm2) 0] $core_y1
clip_blockage [lindex $macro_box(di) 2] $core_y0 [lindex $macro_box(pm0) 0] [expr {$core_y0 + max($di_h, $pm_h)}]
set gap_x0 [lindex $macro_box(pm0) 2]
set gap_x1 [lindex $macro_box(sm1) 0]
set gap_y1 [expr {$core_y0 + max($pm_h, $sm_h)}]

source flow/demod/pins.tcl
source flow/demod/scan.tcl

# The ACS registers are held in a box at the meeting point of the metric
# memories: between SM2 and the east pair, halfway between SM1 and SM0.
set acs_x [expr {([lindex $macro_box(sm2) 2] + [lindex $macro_box(sm0) 0]) / 2}]
set acs_y [expr {([lindex $macro_box(sm1) 3] + [lindex $macro_box(sm0) 1]) / 2}]
set half [expr {$acs_box_size / 2}]
set region [odb::dbRegion_create $block acs_region]
odb::dbBox_create $region [expr {round(($acs_x - $half) * $dbu)}] [expr {round(($acs_y - $half) * $dbu)}] \
  [expr {round(($acs_x + $half) * $dbu)}] [expr {round(($acs_y + $half) * $dbu)}]
set held 0
foreach inst [$block getInsts] {
  if {[string match $acs_registers [$inst getName]]} {
    $region addInst $inst
    incr held
  }
}
puts [format "floorplan: %d ACS registers held in a %.0f um box at %.0f %.0f" $held $acs_box_size $acs_x $acs_y]

source flow/demod/pdn.tcl

# The glitch-free mux and the core test mux stand in the middle of the
# south gap, just inside the clock pins, and stay there.
set root_cells {}
foreach inst [$block getInsts] {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend root_cells $inst
      break
    }
  }
}
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set x [snap [expr {($gap_x0 + $gap_x1) / 2 - 20.0}] $site_width]
set row_start $x
set y [expr {$core_y0 + 10 * $row_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells] {
  set width [um [[$inst getMaster] getWidth]]
  if {$x + $width > $row_start + 40.0} {
    set x $row_start
    set y [expr {$y + $row_height}]
  }
  $inst setOrient $row_orient([expr {round($y * $dbu)}])
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
set cluster_x0 $gap_x1
set cluster_y0 $gap_y1
set cluster_x1 $gap_x0
set cluster_y1 $core_y0
foreach inst $root_cells {
  set box [$inst getBBox]
  set cluster_x0 [expr {min($cluster_x0, [um [$box xMin]])}]
  set cluster_y0 [expr {min($cluster_y0, [um [$box yMin]])}]
  set cluster_x1 [expr {max($cluster_x1, [um [$box xMax]])}]
  set cluster_y1 [expr {max($cluster_y1, [um [$box yMax]])}]
}
puts "floorplan: [llength $root_cells] clock root cells fixed in the south gap"

# the rest of the gap is kept free, so the root cells' box is its only opening
clip_blockage $gap_x0 $core_y0 $cluster_x0 $gap_y1
clip_blockage $cluster_x1 $core_y0 $gap_x1 $gap_y1
clip_blockage $cluster_x0 $core_y0 $cluster_x1 $cluster_y0
clip_blockage $cluster_x0 $cluster_y1 $cluster_x1 $gap_y1

check_macros
check_supplies {VDD VSS}
check_constraints
save_stage $build/$stage
