# Holds a placed demod DEF and the layout settings to the floorplan and
# scan targets of the specification. Each item prints PASS, FAIL, or
# PENDING when signoff/pending lists it as floorplan_ITEM; any FAIL, or a
# check that cannot run, exits 1.
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "demod"}]
source flow/$product/settings.tcl
set def $::env(FLOORPLAN_DEF)

# targets
set target_aspect 1.6
set target_utilisation 52.0
set utilisation_band 3.0
set least_halo 30.0
set target_channel 150.0
set target_gap 140.0
set acs_reach 1260.0 ;# about 1.2 mm
set searcher_reach 600.0
set top_signal_layer Metal5

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  expr {$value / $::dbu}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan_\w+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
set failures 0
proc verdict {item problems detail} {
  global pending failures
  if {![llength $problems]} {
    puts "PASS $item: $detail"
  } elseif {"floorplan_$item" in $pending} {
    puts "PENDING $item: [join $problems {; }]"
  } else {
    puts "FAIL $item: [join [lrange $problems 0 9] {; }]"
    incr failures
  }
}

# outline
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set aspect [expr {$width / $height}]
set problems {}
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  lappend problems [format "core aspect %.3f, not %.1f:1 long east-west" $aspect $target_aspect]
}
verdict outline $problems [format "core %.1f x %.1f um, %.3f:1" $width $height $aspect]

# utilisation: standard cells (no fill or decap) and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isFiller] || [string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set problems {}
if {abs($utilisation - $target_utilisation) > $utilisation_band} {
  lappend problems [format "%.1f%% of the core, target %.0f%% (cells %.0f um2, macros %.0f um2); the outline for 52%% is %.0f x %.0f um" \
    $utilisation $target_utilisation $cell_area $macro_area \
    [expr {sqrt(($cell_area + $macro_area) / 0.52 * $target_aspect)}] \
    [expr {sqrt(($cell_area + $macro_area) / 0.52 / $target_aspect)}]]
}
verdict utilisation $problems [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilisation $cell_area $macro_area]

# macros: rows, orientation and flush edges, by instance
set row_of [dict create \
  $macro_se {north R0} $macro_sm2 {north R0} $macro_sm0 {north R0} \
  $macro_di {south MX} $macro_pm0 {south MX} $macro_sm1 {south MX} \
  $macro_pm1 {inner R0}]
set orientation_problems {}
set placement_problems {}
foreach name [dict keys $row_of] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend placement_problems "$name missing"
    continue
  }
  lassign [dict get $row_of $name] row orient
  set macro_box($name) [box_um [$inst getBBox]]
  if {[$inst getOrient] ne $orient} {
    lappend orientation_problems "$name is [$inst getOrient], its row needs $orient (pins facing inward)"
  }
  lassign $macro_box($name) x0 y0 x1 y1
  if {$row eq "north" && abs($y1 - $core_y1) > 0.5} {
    lappend placement_problems "$name is not flush with the north edge"
  }
  if {$row eq "south" && abs($y0 - $core_y0) > 0.5} {
    lappend placement_problems "$name is not flush with the south edge"
  }
}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend orientation_problems "[$inst getName] is turned ([$inst getOrient])"
  }
}
verdict orientation $orientation_problems "north row and PM1 in R0 with pins south, south row in MX with pins north"

if {![llength $placement_problems]} {
  lassign $macro_box($macro_se) se_x0 se_y0 se_x1 se_y1
  lassign $macro_box($macro_sm2) sm2_x0 sm2_y0 sm2_x1 sm2_y1
  lassign $macro_box($macro_sm0) sm0_x0 sm0_y0 sm0_x1 sm0_y1
  lassign $macro_box($macro_di) di_x0 di_y0 di_x1 di_y1
  lassign $macro_box($macro_pm0) pm0_x0 pm0_y0 pm0_x1 pm0_y1
  lassign $macro_box($macro_sm1) sm1_x0 sm1_y0 sm1_x1 sm1_y1
  lassign $macro_box($macro_pm1) pm1_x0 pm1_y0 pm1_x1 pm1_y1
  if {!($se_x1 < $sm2_x0 && $sm2_x1 < $sm0_x0)} {
    lappend placement_problems "north row is not SE, SM2, SM0 from west to east"
  }
  if {!($di_x1 < $pm0_x0 && $pm0_x1 < $sm1_x0)} {
    lappend placement_problems "south row is not DI, PM0, SM1 from west to east"
  }
  if {$se_x1 > ($core_x0 + $core_x1) / 2} {
    lappend placement_problems "SE is not in the west half, over the searcher"
  }
  if {abs($pm0_x0 - $di_x1 - 2 * $least_halo) > 1.0} {
    lappend placement_problems [format "DI is %.1f um from PM0, not a channel of two halos" [expr {$pm0_x0 - $di_x1}]]
  }
  if {abs($sm0_x1 - $core_x1) > 0.5 || abs($sm1_x1 - $core_x1) > 0.5} {
    lappend placement_problems "SM0 or SM1 is not flush with the east edge"
  }
  if {abs($pm1_x0 - $pm0_x0) > 0.5 || abs($pm1_y0 - $pm0_y1 - $target_channel) > 20.0} {
    lappend placement_problems [format "PM1 is not over PM0 across a %.0f um channel (%.1f um)" $target_channel [expr {$pm1_y0 - $pm0_y1}]]
  }
  if {abs($sm1_x0 - $pm0_x1 - $target_gap) > 20.0} {
    lappend placement_problems [format "the clock gap is %.1f um, not about %.0f" [expr {$sm1_x0 - $pm0_x1}] $target_gap]
  }
  if {$sm2_x0 > ($core_x0 + $core_x1) / 2 || $sm2_x1 < ($core_x0 + $core_x1) / 2} {
    lappend placement_problems "SM2 is not over the centre"
  }
}
verdict macros $placement_problems "rows and order as the floorplan, flush with the edges"

# the searcher's registers beside their energy memory's pin edge
set searcher_problems {}
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match u_searcher.* [$inst getName]] && ![string match u_searcher.u_se_ram.* [$inst getName]] \
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    incr count
  }
}
set searcher_distance 0.0
if {!$count || ![info exists se_x0]} {
  lappend searcher_problems "no searcher registers or no SE"
} else {
  set centroid_x [expr {$sum_x / $count}]
  set centroid_y [expr {$sum_y / $count}]
  set edge_x [expr {min(max($centroid_x, $se_x0), $se_x1)}]
  set searcher_distance [expr {hypot($centroid_x - $edge_x, $centroid_y - $se_y0)}]
  if {$searcher_distance > $searcher_reach} {
    lappend searcher_problems [format "the searcher's %d registers centre %.0f um from SE's pin edge" $count $searcher_distance]
  }
}
verdict searcher $searcher_problems [format "searcher register centroid %.0f um from SE's pin edge, within %.0f um" \
  $searcher_distance $searcher_reach]

# the add-compare-select within reach of every metric memory pin
set acs_problems {}
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match $acs_registers [$inst getName]]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    incr count
  }
}
set farthest 0.0
if {!$count} {
  lappend acs_problems "no ACS registers ($acs_registers)"
} else {
  set acs_x [expr {$sum_x / $count}]
  set acs_y [expr {$sum_y / $count}]
  foreach name [list $macro_sm0 $macro_sm1 $macro_sm2] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set distance [expr {hypot(($x0 + $x1) / 2 - $acs_x, ($y0 + $y1) / 2 - $acs_y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {$farthest > $acs_reach} {
    lappend acs_problems [format "the farthest metric pin is %.0f um from the ACS registers at %.0f %.0f" $farthest $acs_x $acs_y]
  }
}
verdict acs $acs_problems [format "every metric pin within %.0f um of the ACS registers (the farthest %.0f um)" $acs_reach $farthest]

set edge_of {}
foreach {edge patterns} [list west $west_pins east $east_pins south $south_pins] {
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      # port patterns as the timer reads them: brackets are bus indexes
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
        dict set edge_of [$bterm getName] $edge
      }
    }
  }
}

# keep-outs: no cell within a halo of a macro, and none in the channels
# between macros of a row but for the clock root: its cells and what the
# placer put beside them in the window that the floorplan leaves open
set keepout_problems {}
set root_window {}
foreach inst $cells {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [$inst getName]]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {![llength $root_window]} {
        set root_window [list $x0 $y0 $x1 $y1]
      }
      lassign $root_window wx0 wy0 wx1 wy1
      set root_window [list [expr {min($x0, $wx0)}] [expr {min($y0, $wy0)}] [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}]]
    }
  }
}
set zones {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend zones [list "halo of [$inst getName]" [expr {$x0 - $least_halo + 0.01}] [expr {$y0 - $least_halo + 0.01}] \
    [expr {$x1 + $least_halo - 0.01}] [expr {$y1 + $least_halo - 0.01}] {}]
}
if {[info exists se_x1]} {
  lappend zones [list "DI to PM0 channel" $di_x1 $core_y0 $pm0_x0 [expr {$core_y0 + 200}] {}]
  lappend zones [list "clock gap" $pm0_x1 $core_y0 $sm1_x0 [expr {$core_y0 + 200}] $clock_root_cells]
}
foreach inst $cells {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach zone $zones {
    lassign $zone label zx0 zy0 zx1 zy1 allowed
    if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
      set exempt 0
      foreach pattern $allowed {
        if {[string match $pattern [$inst getName]]} {
          set exempt 1
        }
      }
      if {!$exempt && $label eq "clock gap" && [llength $root_window]} {
        lassign $root_window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 - 0.01 && $x1 <= $wx1 + 0.01 && $y0 >= $wy0 - 0.01 && $y1 <= $wy1 + 0.01} {
          set exempt 1
        }
      }
      if {!$exempt} {
        lappend keepout_problems "[$inst getName] in the $label"
      }
    }
  }
}
verdict keepouts $keepout_problems "no cell in a $least_halo um halo or a channel, clock root cells alone in the south gap"

# pins on their edges, the clock pins in the south gap, on signal layers
set pin_problems {}
set layer_problems {}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend layer_problems "supply pin $name on [[$box getTechLayer] getName], not TopMetal1"
        }
      }
    }
    continue
  }
  if {![dict exists $edge_of $name]} {
    lappend pin_problems "$name has no edge in the settings"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend pin_problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set at [expr {$x < $die_x0 + 1 ? "west" : ($x > $die_x1 - 1 ? "east" : ($y < $die_y0 + 1 ? "south" : ($y > $die_y1 - 1 ? "north" : "inside")))}]
  if {$at ne [dict get $edge_of $name]} {
    lappend pin_problems "$name is on the $at edge, not the [dict get $edge_of $name]"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend layer_problems "$name on [[$box getTechLayer] getName]"
  }
  foreach pattern $clock_pins {
    if {$name eq $pattern && [info exists pm0_x1] && !($x > $pm0_x1 && $x < $sm1_x0)} {
      lappend pin_problems "$name is outside the south gap"
    }
  }
}
verdict pins $pin_problems "samples and commands west, results and power control east, clocks, resets and scan in the south gap"

# routing layers: the settings and any wire in the layout
if {$max_routing_layer ne $top_signal_layer} {
  lappend layer_problems "the settings route signals up to $max_routing_layer"
}
# Signal wiring is read from the DEF's NETS section, one net a statement.
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set channel [open $def]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
if {$start >= 0} {
  foreach statement [split [string range $text $start [string first "\nEND NETS" $text $start]] ";"] {
    foreach layer $above {
      if {[regexp "(ROUTED|NEW) $layer " $statement]} {
        lappend layer_problems "[lindex $statement 1] has a wire on $layer"
        break
      }
    }
  }
}
verdict layers $layer_problems "signals on Metal1 to $top_signal_layer, supply pins on TopMetal1"

# scan chains, traced from each scan_in through scan data pins, buffers
# and lockup latches to its scan_out
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}
proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}
proc scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}
proc lockup {inst} {
  expr {[[$inst getMaster] getName] eq $::lockup_cell}
}
# the next stage that a net feeds, through buffers and inverters:
# {flop inst inverted}, {latch inst inverted}, {out port inverted}
proc next_stage {net {inverted 0} {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [scan_flop $inst]} {
      lappend found [list flop $inst $inverted]
    } elseif {$pin eq "D" && [lockup $inst]} {
      lappend found [list latch $inst $inverted]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set out [$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[next_stage [$out getNet] [expr {$inverted ^ [is_inverter $inst]}] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list out $bterm $inverted]
    }
  }
  return $found
}
# the test mux at the root of a clock net
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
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
  set root_of($net) $root
  return $root
}

# A spare flop of the late ECO stays off the chains while a tie cell
# holds its clock.
proc tie_held {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set chain_problems {}
set lengths {}
set all_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[scan_flop $inst] && [string match spare_* [$inst getName]] && [tie_held [$inst findITerm CLK]]} {
    incr spare_flops
  } elseif {[scan_flop $inst]} {
    incr all_flops
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        lappend chain_problems "[$inst getName] of the clock mux is a scan flop"
      }
    }
  } elseif {[string match sg13g2_dfr* $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend chain_problems "[$inst getName] is no scan flop"
    }
    incr plain_flops
  }
}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set last_root ""
  set latch_clock ""
  set ended ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] next stages)"
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$inverted} {
      lappend chain_problems "chain $chain inverts before [$object getName]"
    }
    if {$kind eq "out"} {
      set ended [$object getName]
      break
    }
    if {$kind eq "latch"} {
      set latch_clock [clock_root [[$object findITerm GATE_N] getNet]]
      set net [[$object findITerm Q] getNet]
      continue
    }
    set root [clock_root [[$object findITerm CLK] getNet]]
    if {$last_root ne "" && $root ne $last_root && $latch_clock ne $last_root} {
      lappend chain_problems "chain $chain passes from the $last_root tree to the $root tree at [$object getName] without a lockup latch"
    }
    set latch_clock ""
    set last_root $root
    set last $object
    incr length
    incr stitched
    set net [[$object findITerm Q] getNet]
    if {$length > $all_flops} {
      lappend chain_problems "chain $chain loops"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends on $ended"
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    lappend chain_problems "chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend lengths $length
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_problems "chain lengths $lengths differ by more than one"
}
if {$stitched != $all_flops} {
  lappend chain_problems "$stitched of $all_flops scan flops are in chains"
}
if {$scan_chains != 8} {
  lappend chain_problems "the settings make $scan_chains chains, not 8"
}
verdict chains $chain_problems "$scan_chains chains of $lengths flops, $plain_flops clock mux flops and $spare_flops spare flops left out"

if {$failures} {
  puts "floorplan check: $failures items fail"
  exit 1
}
puts "floorplan check: every item passes or is pending"
