# Reset release trees: a balanced buffer tree below a reset synchroniser

# boxes in um that a new cell keeps out of: macros and blockages
proc reset_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
  }
  return $boxes
}

# A point pushed out of every keep-out to the nearest edge, a few passes
# since boxes touch
proc reset_free_point {x y keepouts} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set steps [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
        [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 [lmap step $steps {
        list {*}$step [expr {abs([lindex $step 0]) + abs([lindex $step 1])}]}]] 0] dx dy
      set x [expr {$x + $dx + ($dx < 0 ? -2.0 : ($dx > 0 ? 2.0 : 0.0))}]
      set y [expr {$y + $dy + ($dy < 0 ? -2.0 : ($dy > 0 ? 2.0 : 0.0))}]
      set moved 1
    }
    if {!$moved} break
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [um_of [$core xMin]] + 2.0), [um_of [$core xMax]] - 10.0)}]
  set y [expr {min(max($y, [um_of [$core yMin]] + 2.0), [um_of [$core yMax]] - 4.0)}]
  list $x $y
}

# the region that holds every instance of the pins, if one does
proc reset_common_region {iterms} {
  set region ""
  foreach iterm $iterms {
    set own [[$iterm getInst] getRegion]
    if {$own eq "NULL" || ($region ne "" && $own ne $region)} {
      return ""
    }
    set region $own
  }
  return $region
}

# a cell's output pin, whatever its name
proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# reset pins on a net and behind the buffers on it
proc reset_pins_behind {net} {
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm X] getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr count
      }
    }
  }
  return $count
}

proc reset_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A tree below the scan bypass mux of a synchroniser. The buffers that
# repair has put on the release are taken out, and levels are built from
# the reset pins up, each cut evenly by place into parts of at most fanout
# loads with a buffer at the centre, so every pin is the same number of
# buffers from the mux. The mux is a weak driver, so the top level is a
# single buffer with the mux and both flops beside it. Buffers are sized
# up from the first of buffers until the slew at their loads is within
# slew (ns). The caller legalises the placement.
proc build_reset_tree {synchroniser label buffers fanout slew} {
  set block [ord::get_db_block]
  set release [$block findInst "$synchroniser.u_release.q\$_DFF_PN0_"]
  set first [$block findInst "$synchroniser.u_release.meta\$_DFF_PN0_"]
  if {$release eq "NULL" || $first eq "NULL"} {
    fail "reset tree $label: no synchroniser flops under $synchroniser"
  }
  # The root is the net that the release reaches through the scan bypass
  # gates, whatever cells synthesis chose for them: of the nets a few gates
  # on from the release flop, the one with the most reset pins behind
  # buffers. Its driver is called the mux below.
  set mux ""
  set root ""
  set most 0
  set frontier [list [[$release findITerm Q] getNet]]
  set seen {}
  set came_from {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set out_net [$output getNet]
          if {[dict exists $seen [$out_net getId]]} continue
          dict set seen [$out_net getId] 1
          dict set came_from [$out_net getId] [list $inst $net]
          lappend next $out_net
          # a buffer passes the release on, but never makes a root
          if {[string match sg13g2_buf_* [$master getName]]} continue
          set count [reset_pins_behind $out_net]
          if {$count > $most} {
            set most $count
            set root $out_net
            set mux $inst
          }
        }
      }
    }
    set frontier $next
  }
  if {$mux eq ""} {
    fail "reset tree $label: no gate after [$release getName] leads to reset pins"
  }
  # the gates from the release flop to the root, the root's driver first
  set path_gates {}
  set path_nets [list $root]
  set net $root
  while {[dict exists $came_from [$net getId]]} {
    lassign [dict get $came_from [$net getId]] inst net
    lappend path_gates $inst
    lappend path_nets $net
  }

  # release pins behind the buffers already on the net
  set sinks {}
  set removed 0
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      $iterm connect $root
    }
  }

  # levels from the pins up
  set keepouts [reset_keepouts]
  set master [[ord::get_db] findMaster [lindex $buffers 0]]
  set nodes $sinks
  set level 0
  set tree {}
  while {[llength $nodes] > 1} {
    incr level
    set parts [expr {([llength $nodes] + $fanout - 1) / $fanout}]
    while {1} {
      set groups [split_evenly $nodes $parts]
      if {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] <= $fanout} break
      incr parts
    }
    set nodes {}
    set index 0
    foreach group $groups {
      set name reset_${label}_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$inst findITerm A] connect $root
      [$inst findITerm X] connect $output
      lassign [centre_of $group] x y
      set region [reset_common_region $group]
      if {$region ne ""} {
        $region addInst $inst
      } else {
        lassign [reset_free_point $x $y $keepouts] x y
      }
      reset_place $inst $x $y
      move_loads $group $output
      lappend nodes [$inst findITerm A]
      lappend tree $inst
      incr index
    }
  }

  # synchroniser and the gates after it in a row beside the top buffer
  lassign [iterm_xy [lindex $nodes 0]] x y
  set step 0.0
  foreach inst [concat $path_gates [list $release $first]] {
    set step [expr {$step + 6.0}]
    reset_place $inst [expr {$x - $step}] $y
  }

  # sizes by output slew, the lowest level first
  estimate_parasitics -placement
  foreach inst $tree {
    set loads [lmap iterm [net_loads [[reset_output $inst] getNet]] {
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    foreach cell [lrange $buffers 1 end] {
      if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] <= $slew} break
      replace_cell [$inst getName] $cell
    }
  }

  # The root's driver is sized like the buffers, within its own kind.
  set top_input [get_pins [[lindex $tree end] getName]/A]
  if {[regexp {^(sg13g2_\w+_)(\d+)$} [[$mux getMaster] getName] -> kind strength]} {
    foreach size {2 4 8} {
      if {[get_property $top_input slew_max] <= $slew} break
      if {$size > $strength && [[ord::get_db] findMaster $kind$size] ne "NULL"} {
        replace_cell [$mux getName] $kind$size
      }
    }
  }

  # kept from repair and timing fixes
  foreach net $path_nets {
    $net setDoNotTouch 1
  }
  foreach inst $tree {
    $inst setDoNotTouch 1
    [[reset_output $inst] getNet] setDoNotTouch 1
  }
  set sizes {}
  set worst 0.0
  foreach inst [concat [list $mux] $tree] {
    dict incr sizes [[$inst getMaster] getName]
    foreach iterm [net_loads [[reset_output $inst] getNet]] {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  dict unset sizes [[$mux getMaster] getName]
  puts "reset tree $label: [llength $sinks] pins, $removed repair buffers removed, $level levels of\
    [llength $tree] buffers ([join [lmap {cell count} $sizes {string cat "$count $cell"}] {, }]),\
    top buffer at [format {%.1f %.1f} $x $y], slew at most [format %.3f $worst] ns"
}
