# demod clock trees: clk_core from the test mux in the south gap along a
# trunk to a root at the die centre, region buffers on the root, and trees
# below each clock gate and free region; clk_rx and the glitch-free mux's
# own flops get trees of their own
set start 3_place.odb
set stage 4_cts
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift}
source flow/demod/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

set core_mux [$block findInst u_clk_core_test_mux.u_cell]
set core_net [[$core_mux findITerm X] getNet]
set rx_net [[[$block findInst u_clk_rx_test_mux.u_cell] findITerm X] getNet]
set tree_nets {}

# A gate over more than gate_sinks registers, or over registers spread
# wider than gate_span, gets copies on the same enable and test enable,
# each over one part of its registers by place, and each gate stands in
# the middle of its own part.
set gates {}
foreach iterm [net_loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  }
}
foreach gate $gates {
  set parts [bisect_by_place [net_loads [[$gate findITerm GCLK] getNet]] $gate_sinks $gate_span]
  set copy 0
  foreach part [lrange $parts 1 end] {
    incr copy
    lassign [centre_of $part] x y
    set twin [clock_cell sg13g2_slgcp_1 "[$gate getName]_copy$copy" $x $y $core_net]
    foreach pin {GATE SCE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    move_loads $part [[$twin findITerm GCLK] getNet]
    lappend gates $twin
  }
  if {$copy} {
    puts "cts: [$gate getName] split into [expr {$copy + 1}] gates by place"
  }

  # The placer put the gate where its enable and one large clock net
  # pulled it; it moves to the middle of its registers.
  lassign [centre_of [lindex $parts 0]] x y
  $gate setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
}

# Gates go by unit behind region buffers; a unit with more gates than a
# buffer may drive is split by its next level.
proc unit_of {name depth} {
  join [lrange [split $name .] 0 [expr {$depth - 1}]] .
}
set units {}
foreach gate $gates {
  dict lappend units [unit_of [$gate getName] 1] $gate
}
set gate_groups {}
dict for {unit members} $units {
  if {[llength $members] <= $clock_fanout} {
    dict set gate_groups $unit $members
  } else {
    foreach gate $members {
      dict lappend gate_groups [unit_of [$gate getName] 2] $gate
    }
  }
}
set free_regions [expr {$clock_fanout - [dict size $gate_groups]}]
if {$free_regions < 1} {
  fail "[dict size $gate_groups] groups of clock gates leave the root no room for the free registers"
}

# trunk from the test mux north, then along the middle row to the root
set core [$block getCoreArea]
set root_x [um_of [expr {([$core xMin] + [$core xMax]) / 2}]]
set root_y [um_of [expr {([$core yMin] + [$core yMax]) / 2}]]
lassign [iterm_xy [$core_mux findITerm X]] mux_x mux_y
set rise [expr {$root_y - $mux_y}]
set run [expr {$root_x - $mux_x}]
set length [expr {abs($rise) + abs($run)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
set loads [net_loads $core_net]
set net $core_net
set trunk_nets {}
for {set step 0} {$step <= $steps} {incr step} {
  set along [expr {$step * $length / $steps}]
  if {$along <= abs($rise)} {
    set x $mux_x
    set y [expr {$mux_y + ($rise < 0 ? -$along : $along)}]
  } else {
    set x [expr {$mux_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
    set y $root_y
  }
  set name [expr {$step == $steps ? "clock_root" : "clock_trunk_$step"}]
  lappend trunk_nets $net
  set net [[[clock_cell $trunk_buffer $name $x $y $net] findITerm X] getNet]
}
set root_net $net
lappend trunk_nets $root_net
puts [format "cts: trunk of %.0f um in %d steps to the root at %.0f %.0f" $length $steps $root_x $root_y]

# region buffers on the root: one for each group of gates, and the free
# registers and SRAM clocks split by place over the rest
set free {}
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend free $iterm
  }
}
dict for {unit members} $gate_groups {
  set clock_pins [lmap gate $members {$gate findITerm CLK}]
  lassign [centre_of $clock_pins] x y
  set name clock_region_[regsub -all {[^A-Za-z0-9]+} [string trimleft $unit u_] _]
  set region [clock_cell $region_buffer [string trimright $name _] $x $y $root_net]
  move_loads $clock_pins [[$region findITerm X] getNet]
  foreach gate $members {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
  }
  puts "cts: [$region getName] drives [llength $members] clock gates of $unit"
}
set index 0
foreach part [split_by_place $free $free_regions] {
  lassign [centre_of $part] x y
  set region [clock_cell $region_buffer clock_region_free_$index $x $y $root_net]
  move_loads $part [[$region findITerm X] getNet]
  lappend tree_nets [[$region findITerm X] getNet]
  puts [format "cts: clock_region_free_%d drives %d free clock pins around %.0f %.0f" $index [llength $part] $x $y]
  incr index
}

# The glitch-free mux's own flops hang on each source's pin with the
# mux gate and inverter; a buffer takes the flops off the port.
foreach port {clk_pll clk_ref} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  lassign [centre_of $flops] x y
  set buffer [clock_cell sg13g2_buf_4 clock_${port}_flops $x $y $net]
  move_loads $flops [[$buffer findITerm X] getNet]
  lappend tree_nets [[$buffer findITerm X] getNet]
}
lappend tree_nets $rx_net

# The scan clock is held by case analysis in the functional modes, so
# placement left its port without a buffer.
insert_buffer -buffer_cell sg13g2_buf_8 -net clk_scan -buffer_name clock_scan_port -net_name clock_scan_port

# double width and spacing on the trunk and the root's net
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# the registers of each clk_core tree, and the pin in front of it
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set core_trees {}
foreach net $tree_nets {
  if {$net eq $rx_net || [string match clock_clk_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set head [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  dict set core_trees [$net getName] [list [pin_name $head] [lmap iterm [net_loads $net] {pin_name $iterm}]]
}

build_clock_trees [lmap net $tree_nets {$net getName}] $tree_buffers $clock_fanout

# Trees of different size end at different times. A tree that ends early
# gets buffers in front of its gate or region buffer, until every tree
# ends within balance_window of the latest.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set pad_delay 0.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set ends {}
  dict for {net tree} $core_trees {
    dict set ends $net [mean_arrival [lindex $tree 1]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $ends]]
  set pads {}
  dict for {net tree} $core_trees {
    set short [expr {$latest - [dict get $ends $net]}]
    if {$short <= $balance_window} continue
    set count [expr {$pad_delay > 0 ? max(1, int(round($short / $pad_delay))) : 1}]
    set head [lindex $tree 0]
    set location [iterm_xy [[$block findInst [file dirname $head]] findITerm [file tail $head]]]
    for {set index 0} {$index < $count} {incr index} {
      lappend pads [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $head] -location $location \
        -buffer_name clock_pad -net_name clock_pad]
    }
  }
  puts [format "cts: balance round %d, trees end %.3f to %.3f ns, %d pad buffers" $round \
    [tcl::mathfunc::min {*}[dict values $ends]] $latest [llength $pads]]
  if {![llength $pads]} break
  if {$pad_delay == 0.0} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pad $pads {
      set name [get_full_name $pad]
      set sum [expr {$sum + [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    set pad_delay [expr {$sum / [llength $pads]}]
  }
}
detailed_placement
save_stage $build/4_1_tree

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again. Setup and hold are repaired
# in every mode at both corners.
set ::clock_tree_built 1
foreach mode $stage_modes {
  read_constraints constraints/$mode.sdc $build/$stage.$mode.sdc.log $mode
}
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/4_cts.skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/4_cts.timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/4_cts.hold.txt
report_scenes cts
save_stage $build/$stage
