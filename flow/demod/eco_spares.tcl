# Spare cell groups placed into the free sites of the routed database. The
# session has the database loaded, its fill removed and every cell locked;
# nothing that is there moves, and the ECO stage routes and fills after.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One group at each point of a grid of at most spare_pitch over the core,
# where the point lies on a row outside the macros, their halos, the
# placement blockages and the regions. No cell is placed farther than
# spare_reach from its point.
set spare_pitch 200.0
set spare_reach 200.0
set spare_tie_fanout 8

# kind, cell, count and the level each input is tied to
set spare_kinds {
  flop sg13g2_sdfrbpq_1 1 {CLK low D low SCD low SCE low RESET_B high}
  mux2 sg13g2_mux2_1 1 {A0 low A1 low S low}
  a21oi sg13g2_a21oi_1 1 {A1 high A2 high B1 high}
  nand2 sg13g2_nand2_1 2 {A high B high}
  nor2 sg13g2_nor2_1 2 {A low B low}
  buf sg13g2_buf_1 1 {A low}
  inv sg13g2_inv_1 2 {A low}
}
set tie_cells {high tiehi sg13g2_tiehi L_HI low tielo sg13g2_tielo L_LO}

# database as the ECO stage hands it over
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    fail "spares: $name is there already; start from a database without spares"
  }
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    fail "spares: $name ($master) is still placed; take the fill and decap cells out first"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIXED}} {
    fail "spares: $name is [$inst getPlacementStatus]; every cell must be locked first"
  }
}

# rows, and the core that they span
set rows {}
set edges_x {}
set edges_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  lappend edges_x [$box xMin] [$box xMax]
  lappend edges_y [$box yMin] [$box yMax]
  set row_height [$box dy]
}
set rows [lsort -integer -index 0 $rows]
set core_x0 [tcl::mathfunc::min {*}$edges_x]
set core_x1 [tcl::mathfunc::max {*}$edges_x]
set core_y0 [tcl::mathfunc::min {*}$edges_y]
set core_y1 [tcl::mathfunc::max {*}$edges_y]

# keep-outs: macros with their halos, placement blockages, regions
set keep_outs {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# occupied spans by row, from every cell and keep-out
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach row $rows {
  set y [lindex $row 0]
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y < $y1} {
      lappend taken($y) [list $x0 $x1]
    }
  }
}

# free gaps of each row on its site grid
set row_count [llength $rows]
for {set index 0} {$index < $row_count} {incr index} {
  lassign [lindex $rows $index] y x0 x1 orient site
  set spans {}
  if {[info exists taken($y)]} {
    set spans [lsort -integer -index 0 $taken($y)]
  }
  lappend spans [list $x1 $x1]
  set gaps($index) {}
  set free $x0
  foreach span $spans {
    lassign $span start end
    set start [expr {min($start, $x1)}]
    if {$start > $free} {
      set left [expr {$x0 + (($free - $x0 + $site - 1) / $site) * $site}]
      set right [expr {$x0 + (($start - $x0) / $site) * $site}]
      if {$right > $left} {
        lappend gaps($index) [list $left $right]
      }
    }
    set free [expr {max($free, $end)}]
    if {$free >= $x1} break
  }
}

proc usable_point {x y} {
  global rows row_height keep_outs
  set on_row 0
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$y >= $row_y && $y < $row_y + $row_height && $x >= $row_x0 && $x < $row_x1} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest free place for a cell of the given width, measured from the
# grid point to the cell's centre along x plus y; the gap it takes is cut.
proc take_place {point_x point_y width} {
  global rows row_count row_height gaps spare_reach dbu
  set reach [expr {$spare_reach * $dbu}]
  set order {}
  for {set index 0} {$index < $row_count} {incr index} {
    set distance [expr {abs([lindex $rows $index 0] + $row_height / 2.0 - $point_y)}]
    if {$distance <= $reach} {
      lappend order [list $distance $index]
    }
  }
  set best ""
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry row_distance index
    if {$best ne "" && $row_distance >= [lindex $best 0]} break
    set site [lindex $rows $index 4]
    set row_x0 [lindex $rows $index 1]
    set ideal [expr {$row_x0 + round(($point_x - $width / 2.0 - $row_x0) / $site) * $site}]
    set gap_index 0
    foreach gap $gaps($index) {
      lassign $gap left right
      if {$right - $left >= $width} {
        set x [expr {max($left, min($ideal, $right - $width))}]
        set distance [expr {$row_distance + abs($x + $width / 2.0 - $point_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $gap_index $x]
        }
      }
      incr gap_index
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    return ""
  }
  lassign $best distance index gap_index x
  lassign [lindex $gaps($index) $gap_index] left right
  set pieces {}
  if {$x > $left} {
    lappend pieces [list $left $x]
  }
  if {$right > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $right]
  }
  set gaps($index) [lreplace $gaps($index) $gap_index $gap_index {*}$pieces]
  list $x [lindex $rows $index 0] [lindex $rows $index 3] [expr {$distance / $dbu}]
}

proc cell_width {master} {
  [[ord::get_db] findMaster $master] getWidth
}

# grid of equal pitches that divide the core
set columns [expr {int(ceil(($core_x1 - $core_x0) / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {double($core_y1 - $core_y0) / $lines}]
puts [format "spares: grid of %d by %d points, pitch %.2f by %.2f um" $columns $lines \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# groups: the largest cells take their places first, the tie cells last
set groups 0
set skipped 0
set spare_cells 0
set tie_count 0
set farthest_logic {0.0 ""}
set farthest_flop {0.0 ""}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set point_y [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
    if {![usable_point $point_x $point_y]} {
      incr skipped
      continue
    }
    set prefix spare_${column}_${line}
    set cells {}
    set tied {high {} low {}}
    foreach {kind master count inputs} $spare_kinds {
      for {set n 0} {$n < $count} {incr n} {
        lappend cells ${prefix}_${kind}_$n $master
        foreach {pin level} $inputs {
          dict lappend tied $level ${prefix}_${kind}_$n/$pin
        }
      }
    }
    set ties {}
    foreach {level kind master output} $tie_cells {
      set pins [dict get $tied $level]
      for {set n 0} {$n * $spare_tie_fanout < [llength $pins]} {incr n} {
        lappend cells ${prefix}_${kind}_$n $master
        set first [expr {$n * $spare_tie_fanout}]
        lappend ties ${prefix}_${kind}_$n $output ${prefix}_${level}_$n \
          [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]]
      }
    }

    foreach {name master} $cells {
      set place [take_place $point_x $point_y [cell_width $master]]
      if {$place eq ""} {
        fail "spares: no free place for $name ($master) within $spare_reach um of its grid point"
      }
      lassign $place x y orient distance
      place_inst -name $name -cell $master -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orient -status FIRM
      if {[string match *_flop_* $name]} {
        if {$distance > [lindex $farthest_flop 0]} {
          set farthest_flop [list $distance $name]
        }
      } elseif {$distance > [lindex $farthest_logic 0]} {
        set farthest_logic [list $distance $name]
      }
    }

    # inputs tied, outputs left open
    foreach {tie output net pins} $ties {
      make_net $net
      connect_pin $net $tie/$output
      foreach pin $pins {
        connect_pin $net $pin
      }
      incr tie_count
    }
    incr spare_cells [expr {[llength $cells] / 2 - [llength $ties] / 4}]
    incr groups
  }
}

# supplies of the new cells, and nothing of theirs left to repair
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

puts "spares: $groups groups at the grid's points, $skipped points on macros, halos or blockages"
puts "spares: $spare_cells spare cells and $tie_count tie cells"
puts [format "spares: farthest logic cell %.1f um from its point (%s), farthest flop %.1f um (%s)" \
  {*}$farthest_logic {*}$farthest_flop]
