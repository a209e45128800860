# Scan chains by place, after the first global placement. The flops are
# cut into equal runs by their x, one run a chain; each run goes north in
# its west half and back south in its east half, so both ends lie near
# the south edge. Flops of the clk_rx tree stand together in the middle
# of their chain, so it begins and ends on the clk_core tree, and a
# lockup latch on the launching flop's clock sits at each change of tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A run whose last flop is the first stage of a synchroniser ends on the
# last other flop instead, since that flop would feed a lockup latch or
# scan_out as well as its second stage.
proc settled {run} {
  set last [expr {[llength $run] - 1}]
  for {set k $last} {$k > 0 && [string match $::sync_first_stage [[lindex $run $k] getName]]} {incr k -1} {}
  if {$k == $last} {
    return $run
  }
  concat [lrange $run 0 [expr {$k - 1}]] [lrange $run [expr {$k + 1}] end] [list [lindex $run $k]]
}

# The tree a clock pin hangs on: the test mux that drives it, through
# buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *test_mux* [$inst getName]]} {
      set root [$inst getName]
    } else {
      foreach input {A CLK} {
        set through [$inst findITerm $input]
        if {$through ne "NULL" && [$through getNet] ne "NULL"} {
          set root [clock_root [$through getNet]]
          break
        }
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {!$total} {
  fail "no scan flops to stitch"
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[x_of $a] - [x_of $b]} }
proc by_y {a b} { expr {[y_of $a] - [y_of $b]} }

set sorted [lsort -command by_x $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set run [lrange $sorted $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set order [concat [lsort -command by_y [lrange $run 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command by_y [lrange $run $half end]]]

  # clk_rx flops between the two halves of the rest, in their order
  set rx {}
  set core {}
  foreach inst $order {
    if {[string match *rx_test_mux* [clock_root [[$inst findITerm CLK] getNet]]]} {
      lappend rx $inst
    } else {
      lappend core $inst
    }
  }
  set middle [expr {[llength $core] / 2}]
  set order [concat [settled [lrange $core 0 [expr {$middle - 1}]]] [settled $rx] \
    [settled [lrange $core $middle end]]]
  lappend chains [list $order [llength $rx]]
}

# a net for each new output
proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

set tie_high_net ""
set lockups 0
set chain 0
foreach entry $chains {
  lassign $entry order rx_count
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $order {
    set tree [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $tree ne [clock_root [[$previous findITerm CLK] getNet]]} {
      # lockup latch on the launching flop's clock, open while it is low
      if {$tie_high_net eq ""} {
        set tie_high_net [new_net scan_lockup_tie]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_cell]
        [$tie findITerm L_HI] connect $tie_high_net
        $tie setLocation {*}[$previous getLocation]
        $tie setPlacementStatus PLACED
      }
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] "scan_lockup_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_high_net
      set net [new_net "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # the chain's last flop drives scan_out in place of the RTL's constant
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
  puts [format "place: chain %d, %d flops, %d on clk_rx, from scan_in\[%d\] to scan_out\[%d\]" \
    $chain [llength $order] $rx_count $chain $chain]
  incr chain
}
puts "place: $total flops in $scan_chains chains, $lockups lockup latches"
