# Clock tree building blocks: loads of a net, their centre, new buffers

# A tree below each of the nets, of the buffers given, at most fanout
# sinks a net; the router's own settings may replace this with one that
# sets its own limits.
proc build_clock_trees {nets buffers fanout} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -sink_clustering_size $fanout -apply_ndr none
}

proc um_of {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# every input pin on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A cell's pin is taken at the cell's centre, an SRAM's at the pin itself.
proc iterm_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# A cell of the tree at a place, driving a new net; the legaliser moves
# it to the nearest free site.
proc clock_cell {master name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $output
    } elseif {[$mterm getName] in {A CLK}} {
      [$inst findITerm [$mterm getName]] connect $input_net
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Halves of pins cut at the median of the longer side, again and again
# until each holds at most limit pins within span um each way
proc bisect_by_place {iterms limit span} {
  set points {}
  set x0 1e30
  set x1 -1e30
  set y0 1e30
  set y1 -1e30
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend points [list $x $y $iterm]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $iterms] <= $limit && max($x1 - $x0, $y1 - $y0) <= $span} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted {}
  foreach point [lsort -real -index $axis $points] {
    lappend sorted [lindex $point 2]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [bisect_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect_by_place [lrange $sorted $half end] $limit $span]
}

# parts of pins, their counts as even as the number of parts allows, cut
# at the longer side again and again
proc split_evenly {iterms parts} {
  if {$parts <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points {}
  set x0 1e30
  set x1 -1e30
  set y0 1e30
  set y1 -1e30
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend points [list $x $y $iterm]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set low [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($low) / $parts))}]
  concat [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_evenly [lrange $sorted $cut end] [expr {$parts - $low}]]
}
