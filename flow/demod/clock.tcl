# demod clock trees: clk_core from the test mux in the south gap along a
# trunk to two roots, levels of region buffers cut evenly by place, and a
# tap and leaf buffers below each clock gate or head buffer; clk_rx and the
# glitch-free mux's own flops get trees from the tree builder
set start 3_place.odb
set stage 4_cts
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift}
source flow/demod/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# OpenROAD's estimate prices the tree's nets by these figures. The layout
# tool's own estimate prices them by their layers, so the tree does not
# change with them.
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

set block [ord::get_db_block]

set core_mux [$block findInst u_clk_core_test_mux.u_cell]
set core_net [[$core_mux findITerm X] getNet]
set rx_net [[[$block findInst u_clk_rx_test_mux.u_cell] findITerm X] getNet]

# Every clock gate is split by place into copies on the same enable and
# test enable, each over at most head_sinks registers within head_span, so
# that one tap and one level of leaves serve it. Each gate stands in the
# middle of its own part.
set gates {}
set free {}
foreach iterm [net_loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  } else {
    lappend free $iterm
  }
}
set heads {}
foreach gate $gates {
  set parts [bisect_by_place [net_loads [[$gate findITerm GCLK] getNet]] $head_sinks $head_span]
  set copy 0
  foreach part [lrange $parts 1 end] {
    incr copy
    lassign [centre_of $part] x y
    set twin [clock_cell sg13g2_slgcp_1 "[$gate getName]_copy$copy" $x $y $core_net]
    foreach pin {GATE SCE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    move_loads $part [[$twin findITerm GCLK] getNet]
    lappend heads $twin
  }
  lassign [centre_of [lindex $parts 0]] x y
  $gate setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  lappend heads $gate
}
puts "cts: [llength $gates] clock gates split into [llength $heads] by place"

# registers and SRAM clock pins on no gate, in parts of the same size,
# each behind a head buffer in its middle
set index 0
foreach part [bisect_by_place $free $head_sinks $head_span] {
  lassign [centre_of $part] x y
  set head [clock_cell $head_buffer clock_head_$index $x $y $core_net]
  move_loads $part [[$head findITerm X] getNet]
  lappend heads $head
  incr index
}
puts "cts: [llength $free] free clock pins behind $index head buffers"

# Every head, a gate or a free part's buffer, drives one tap buffer
# beside it, and the tap drives the part's leaves. A gate is a weak driver,
# and the free parts' heads stand in for it, so that gated and free parts
# end at nearly the same time.
set index 0
set tap_nets {}
foreach head $heads {
  set output [$head findITerm [expr {[$head findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  lassign [iterm_xy $output] x y
  set loads [net_loads [$output getNet]]
  set tap [clock_cell $tap_buffer clock_tap_$index $x $y [$output getNet]]
  move_loads $loads [[$tap findITerm X] getNet]
  lappend tap_nets [[$tap findITerm X] getNet]
  incr index
}

# Below every tap, leaf buffers over at most clock_fanout sinks each, cut
# evenly by place, so that every register is the same number of stages
# from the trunk. The clock pins of an SRAM get a leaf of their own, since
# their load and their wire along the macro would slow the registers' edges.
set leaf_count 0
set part_sinks {}
foreach net $tap_nets {
  set sinks {}
  set parts {}
  set registers {}
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend parts [[$iterm getInst] getName] $iterm
    } else {
      lappend registers $iterm
    }
  }
  set parts [dict values $parts]
  set count [expr {int(ceil([llength $registers] / double($clock_fanout)))}]
  if {$count + [llength $parts] > $clock_fanout} {
    set registers [net_loads $net]
    set count [expr {int(ceil([llength $registers] / double($clock_fanout)))}]
    set parts {}
  }
  if {$count} {
    lappend parts {*}[split_evenly $registers $count]
  }
  foreach part $parts {
    lassign [centre_of $part] x y
    set leaf [clock_cell $leaf_buffer clock_leaf_$leaf_count $x $y $net]
    move_loads $part [[$leaf findITerm X] getNet]
    lappend sinks {*}$part
    incr leaf_count
  }
  dict set part_sinks $net $sinks
}
puts "cts: $leaf_count leaf buffers"

# One buffer beside the test mux drives the trunk north to the middle row
# and on to the roots. A second trunk stage on the way cost more than the
# wire that it shortened.
set core [$block getCoreArea]
set middle_x [um_of [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [um_of [expr {([$core yMin] + [$core yMax]) / 2}]]
lassign [iterm_xy [$core_mux findITerm X]] mux_x mux_y
set rise [expr {$middle_y - $mux_y}]
set run [expr {$middle_x - $mux_x}]
set length [expr {abs($rise) + abs($run)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
set net $core_net
set trunk_nets {}
for {set step 0} {$step < $steps} {incr step} {
  set along [expr {$step * $length / $steps}]
  if {$along <= abs($rise)} {
    set x $mux_x
    set y [expr {$mux_y + ($rise < 0 ? -$along : $along)}]
  } else {
    set x [expr {$mux_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
    set y $middle_y
  }
  lappend trunk_nets $net
  set net [[[clock_cell $trunk_buffer clock_trunk_$step $x $y $net] findITerm X] getNet]
}
set trunk_net $net
lappend trunk_nets $trunk_net
puts [format "cts: trunk of %.0f um in %d steps towards the die centre" $length $steps]

# Every head sits at the same depth: up to clock_fanout regions, and each
# level below cuts its part evenly by place into as few parts as the fanout
# allows.
set head_pins [lmap head $heads {$head findITerm [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]}]
set levels 0
while {$clock_fanout ** $levels < [llength $head_pins]} {
  incr levels
}
proc distribute {pins net levels name} {
  global clock_fanout region_buffer distribution_nets
  if {$levels <= 1} {
    move_loads $pins $net
    return
  }
  set below [expr {$clock_fanout ** ($levels - 2)}]
  set count [expr {$name eq "clock_region" ? $clock_fanout : int(ceil([llength $pins] / double($below * $clock_fanout)))}]
  set index 0
  foreach part [split_evenly $pins [expr {min($count, [llength $pins])}]] {
    lassign [centre_of $part] x y
    set buffer [clock_cell $region_buffer ${name}_$index $x $y $net]
    lappend distribution_nets [[$buffer findITerm X] getNet]
    distribute $part [[$buffer findITerm X] getNet] [expr {$levels - 1}] ${name}_$index
    incr index
  }
}
set distribution_nets {}
distribute $head_pins $trunk_net $levels clock_region

# One root would drive every region across the die, a load that slows
# both it and the regions' edges; root_count roots share them by place.
set regions {}
foreach iterm [net_loads $trunk_net] {
  if {[string match clock_region_* [[$iterm getInst] getName]]} {
    lappend regions $iterm
  }
}
set index 0
foreach part [split_evenly $regions $root_count] {
  lassign [centre_of $part] x y
  set root [clock_cell $root_buffer clock_root_$index $x $y $trunk_net]
  move_loads $part [[$root findITerm X] getNet]
  lappend distribution_nets [[$root findITerm X] getNet]
  puts [format "cts: clock_root_%d at %.0f %.0f drives %d regions" $index $x $y [llength $part]]
  incr index
}
puts "cts: [llength $heads] heads [expr {$levels - 1}] levels below the roots, [llength $distribution_nets] distribution buffers"

# The glitch-free mux's own flops hang on each source's pin with the
# mux gate and inverter; a buffer takes the flops off the port.
set tree_nets {}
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

# double width and spacing on the trunk, the roots' and the regions' nets
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $trunk_nets $distribution_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# the sinks of each tap, and the tap's input
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set tap_trees {}
dict for {net sinks} $part_sinks {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  dict set tap_trees [$net getName] [list [pin_name [$tap findITerm A]] [lmap iterm $sinks {pin_name $iterm}]]
}

build_clock_trees [lmap net $tree_nets {$net getName}] $tree_buffers $clock_fanout

# Trees of different size end at different times. A tree that ends more
# than balance_window before the latest gets buffers in front of its tap,
# aimed at half the window before the latest, so that no padded tree
# overtakes it.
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
  dict for {net tree} $tap_trees {
    dict set ends $net [mean_arrival [lindex $tree 1]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $ends]]
  set pads {}
  dict for {net tree} $tap_trees {
    set short [expr {$latest - [dict get $ends $net]}]
    if {$short <= $balance_window} continue
    set count [expr {$pad_delay > 0 ? max(1, int(floor(($short - $balance_window / 2) / $pad_delay))) : 1}]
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
