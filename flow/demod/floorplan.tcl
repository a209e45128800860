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

source flow/demod/scan.tcl

# Fences for global placement: the searcher, the rake and the decoder each
# hold their cells in the part that the plan gives them. Registers are
# found by their hierarchical names. The other cells lost theirs in
# synthesis, so each joins the unit that most of its neighbours (through
# nets of up to 16 pins) belong to, repeated until nothing changes. The
# ports, the receive FIFO, the time base and the deinterleaver stay free,
# in a band across the west part, a strip along its east side and a strip
# along the east edge. The place stage lifts the fences after global
# placement, so that repair and clock buffers go where they are needed.
proc unit_of_name {name} {
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}
array set unit_label {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string index $name 0] eq "_"} {
    lappend unnamed $inst
  } else {
    set unit_label($name) [unit_of_name $name]
  }
}
array set neighbour_nets {}
array set net_members {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 16} continue
  set members {}
  foreach iterm $iterms {
    lappend members [[$iterm getInst] getName]
  }
  set id [$net getId]
  set net_members($id) $members
  foreach member $members {
    lappend neighbour_nets($member) $id
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  set changed 0
  foreach inst $unnamed {
    set name [$inst getName]
    if {![info exists neighbour_nets($name)]} continue
    array unset votes
    foreach id $neighbour_nets($name) {
      foreach member $net_members($id) {
        if {$member ne $name && [info exists unit_label($member)] && $unit_label($member) ne ""} {
          incr votes($unit_label($member))
        }
      }
    }
    set best ""
    set most 0
    foreach unit [lsort [array names votes]] {
      if {$votes($unit) > $most} {
        set best $unit
        set most $votes($unit)
      }
    }
    if {$best ne "" && (![info exists unit_label($name)] || $unit_label($name) ne $best)} {
      set unit_label($name) $best
      incr changed
    }
  }
  if {!$changed} break
}

array set unit_area {searcher 0.0 drain 0.0 rake 0.0 band 0.0 decoder 0.0 free 0.0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || ![info exists unit_label($name)] || $unit_label($name) eq ""} continue
  set unit $unit_label($name)
  set unit_area($unit) [expr {$unit_area($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: cell area by unit, searcher %.0f, rake %.0f, west band %.0f, decoder %.0f, free %.0f um2" \
  $unit_area(searcher) $unit_area(rake) $unit_area(band) $unit_area(decoder) $unit_area(free)]

# The SRAMs sit flush with the north and south edges, pins facing inward.
# The west part of the core takes the searcher over the rake, at the units'
# cell area and the planned density; the decoder takes the east. North row,
# pins south: SE centred over the searcher, SM0 in the north-east corner
# and SM2 beside it towards the centre, so the ACS can sit where SM2, SM0
# and SM1 meet.
lassign [macro_size $macro_se] se_w se_h
lassign [macro_size $macro_sm0] sm_w sm_h
lassign [macro_size $macro_di] di_w di_h
lassign [macro_size $macro_pm0] pm_w pm_h
set core_h [expr {$core_y1 - $core_y0}]
set se_area [expr {($se_w + 2 * $macro_halo) * ($se_h + $macro_halo)}]
set di_area [expr {($di_w + 2 * $macro_halo) * ($di_h + $macro_halo)}]
set west_area [expr {$unit_area(searcher) + $unit_area(drain) + $unit_area(rake) + $unit_area(band)}]
set west_x [expr {$core_x0 + ($west_area / $region_density + $se_area + $di_area) / $core_h + $free_strip}]
set searcher_y [expr {$core_y1 - ($unit_area(searcher) + $unit_area(drain)) / $region_density / ($west_x - $core_x0) \
  - $se_area / ($west_x - $core_x0)}]
set se_x [snap [expr {$core_x0 + ($west_x - $core_x0 - $se_w) / 2}] $site_width]
set place(se) [list $macro_se $se_x [expr {$core_y1 - $se_h}] R0]
set sm0_x [expr {$core_x1 - $sm_w}]
set place(sm0) [list $macro_sm0 $sm0_x [expr {$core_y1 - $sm_h}] R0]
set sm2_x [snap [expr {$sm0_x - 2 * $macro_halo - $sm_w}] $site_width]
set place(sm2) [list $macro_sm2 $sm2_x [expr {$core_y1 - $sm_h}] R0]

# South row, pins north: SM1 in the south-east corner, PM0 west of the gap
# that takes the clock and test pins, and DI west of PM0, where the
# combiner's symbols meet the decoder. PM1 stands over PM0 across the
# path-memory channel.
set sm1_x $sm0_x
set place(sm1) [list $macro_sm1 $sm1_x $core_y0 MX]
set pm_x [snap [expr {$sm1_x - $clock_gap - $pm_w}] $site_width]
set place(pm0) [list $macro_pm0 $pm_x $core_y0 MX]
set place(pm1) [list $macro_pm1 $pm_x [expr {$core_y0 + $pm_h + $path_channel}] R0]
set di_x [snap [expr {$pm_x - 2 * $macro_halo - $di_w}] $site_width]
set place(di) [list $macro_di $di_x $core_y0 MX]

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
clip_blockage [lindex $macro_box(di) 2] $core_y0 [lindex $macro_box(pm0) 0] [expr {$core_y0 + max($di_h, $pm_h)}]
set gap_x0 [lindex $macro_box(pm0) 2]
set gap_x1 [lindex $macro_box(sm1) 0]
set gap_y1 [expr {$core_y0 + max($pm_h, $sm_h)}]

source flow/demod/pins.tcl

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

set band_y [expr {$core_y0 + ($unit_area(rake) / $region_density + $di_area) / ($west_x - $free_strip - $core_x0)}]
set south_row_y [expr {$core_y0 + max($di_h, $pm_h) + $macro_halo}]
# The searcher's drain, which writes and reads SE, has a fence of its own
# right under SE's pin edge, cut out of the searcher's.
lassign $macro_box(se) se_x0 se_y0 se_x1 se_y1
set drain_y1 [expr {$se_y0 - $macro_halo}]
set drain_y0 [expr {$drain_y1 - $unit_area(drain) / $region_density / ($se_x1 - $se_x0)}]
set unit_boxes [list \
  searcher [list [list $core_x0 $searcher_y $se_x0 $core_y1] [list $se_x1 $searcher_y $west_x $core_y1] \
    [list $se_x0 $searcher_y $se_x1 $drain_y0]] \
  drain [list [list $se_x0 $drain_y0 $se_x1 $drain_y1]] \
  rake [list [list $core_x0 $core_y0 [expr {$west_x - $free_strip}] $band_y]] \
  decoder [list [list $west_x $south_row_y [expr {$core_x1 - $free_strip}] $core_y1]]]
foreach {unit boxes} $unit_boxes {
  if {$unit ni $unit_fences} continue
  set region [odb::dbRegion_create $block ${unit}_region]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set held 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists unit_label($name)] || $unit_label($name) ne $unit} continue
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    $region addInst $inst
    incr held
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "floorplan: %s fence of %d boxes, %.0f um2, holds %d cells, %.0f um2, density %.2f" $unit \
    [llength $boxes] $box_area $held $area [expr {$area / $box_area}]]
}

# The sample registers stand beside the sample pins, as in the layout that
# the input budget and the hand-off models were set on: 250 um of wire from
# the pins had put the models' sample arcs 30 ps off the flat block.
set sample_y0 ""
foreach bterm [$block getBTerms] {
  if {![string match {rx_[iq]\[*} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {$sample_y0 eq ""} {
      set sample_y0 [um [$box yMin]]
      set sample_y1 [um [$box yMax]]
    }
    set sample_y0 [expr {min($sample_y0, [um [$box yMin]])}]
    set sample_y1 [expr {max($sample_y1, [um [$box yMax]])}]
  }
}
set region [odb::dbRegion_create $block samples_region]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round(($sample_y0 - $sample_margin) * $dbu)}] \
  [expr {round(($core_x0 + $sample_depth) * $dbu)}] [expr {round(($sample_y1 + $sample_margin) * $dbu)}]
set held 0
foreach inst [$block getInsts] {
  if {[string match $sample_registers [$inst getName]] && [$inst getRegion] eq "NULL"} {
    $region addInst $inst
    incr held
  }
}
puts [format "floorplan: %d sample registers held within %.0f um of their pins" $held $sample_depth]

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

# The receive test mux stands just inside clk_rx on the west edge, so that
# the receive clock takes no detour; clk_scan reaches it only in shift.
set rx_mux [$block findInst $rx_clock_mux]
set box [[lindex [[$block findBTerm clk_rx] getBPins] 0] getBBox]
set y [expr {floor(([um [$box yMin]] - $core_y0) / $row_height) * $row_height + $core_y0}]
$rx_mux setOrient $row_orient([expr {round($y * $dbu)}])
$rx_mux setLocation [expr {round(($core_x0 + 2 * $site_width) * $dbu)}] [expr {round($y * $dbu)}]
$rx_mux setPlacementStatus FIRM
puts [format "floorplan: %s fixed at %.2f %.2f beside clk_rx" $rx_clock_mux [expr {$core_x0 + 2 * $site_width}] $y]

# the rest of the gap is kept free, so the root cells' box is its only opening
clip_blockage $gap_x0 $core_y0 $cluster_x0 $gap_y1
clip_blockage $cluster_x1 $core_y0 $gap_x1 $gap_y1
clip_blockage $cluster_x0 $core_y0 $cluster_x1 $cluster_y0
clip_blockage $cluster_x0 $cluster_y1 $cluster_x1 $gap_y1

check_macros
check_supplies {VDD VSS}
check_constraints
save_stage $build/$stage
