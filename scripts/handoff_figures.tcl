# demod hand-off figures at the corner HANDOFF_CORNER, on the flat routed block
set start $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)
set stage 7_figures_$corner
set stage_corners [list $corner]
set stage_modes {traffic idle shift capture}
set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)
set work $out/work
source flow/demod/setup.tcl
source scripts/handoff_ports.tcl

# The hand-off constraints as modes of their own. Every constraint is read
# before the parasitics, since a load set after them is timed wrongly.
foreach mode $stage_modes {
  set_mode handoff_$mode
  define_scene handoff_${mode}_$corner -mode handoff_$mode -liberty [library_files $corner]
  read_constraints $out/demod_${mode}_$corner.sdc $build/$stage.handoff_$mode.sdc.log handoff_$mode
}
read_spef $out/demod_$corner.spef
set channel [open $work/arrivals_$corner.txt]
set arrivals [read -nonewline $channel]
close $channel

# Clock arrival at the registers by tree: mean, earliest and latest midway
# between early and late, their spread, and the latest late arrival.
# Macros, clock gates and the glitch-free mux's own registers, which sit
# ahead of the tree, are left out. In shift clk_scan drives both trees.
proc register_arrivals {scene clock} {
  set head "($clock ^) r "
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    if {[get_property $cell is_macro] || [string match u_clk_mux.* $name] ||
        [string match *gcp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set times $name [list [expr {($early + $late) / 2}] $late]
    }
  }
  return $times
}
proc arrival_line {mode tree times} {
  set values [lmap pair [dict values $times] {lindex $pair 0}]
  if {![llength $values]} {
    error "handoff: no register on the $tree tree in $mode"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set latest_late [tcl::mathfunc::max {*}[lmap pair [dict values $times] {lindex $pair 1}]]
  format "%-8s %-16s %6d %8.4f %8.4f %8.4f %8.4f %8.4f" $mode $tree [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}] $latest_late
}
set clock_lines {}
set_mode traffic
set receive [register_arrivals traffic_$corner clk_rx]
foreach {mode clock} {traffic clk_pll idle clk_ref} {
  set_mode $mode
  lappend clock_lines [arrival_line $mode $clock [register_arrivals ${mode}_$corner $clock]]
  lappend clock_lines [arrival_line $mode clk_rx [register_arrivals ${mode}_$corner clk_rx]]
}
set_mode shift
set core {}
set receive_side {}
dict for {name time} [register_arrivals shift_$corner clk_scan] {
  if {[dict exists $receive $name]} {
    dict set receive_side $name $time
  } else {
    dict set core $name $time
  }
}
lappend clock_lines [arrival_line shift clk_scan,core $core]
lappend clock_lines [arrival_line shift clk_scan,receive $receive_side]

# port slack by group under the block's own and the hand-off constraints
set lines {}
foreach mode $stage_modes {
  lappend lines {*}[port_slack_lines ${mode}_$corner block $mode]
}
foreach mode $stage_modes {
  lappend lines {*}[port_slack_lines handoff_${mode}_$corner handoff $mode]
}
set channel [open $out/demod_port_slack_$corner.txt w]
puts $channel "# demod port slack by group at $corner, in ns: worst setup and hold of the paths"
puts $channel "# from each input group or to each output group, on the flat routed block with"
puts $channel "# the parasitics of demod_$corner.spef, under the block's own constraints and"
puts $channel "# under the hand-off constraints. Written by scripts/handoff_figures.tcl."
foreach {mode figures} $arrivals {
  puts $channel "# $mode: clock arrival at the reference register early, late, and the mean of the registers (ns) $figures"
}
puts $channel [format "# %-14s %-8s %-14s %10s %10s" constraints mode group setup hold]
foreach line $lines {
  puts $channel $line
}
puts $channel ""
puts $channel "# clock arrival at the registers, midway between early and late, and the latest late arrival (ns)"
puts $channel [format "# %-6s %-16s %6s %8s %8s %8s %8s %8s" mode tree count mean earliest latest spread late]
foreach line $clock_lines {
  puts $channel "clock    $line"
}
close $channel

# Power in traffic at the typical corner, where the sign-off power is
# taken too. The timer's default activity stands in for a workload here,
# so the figure is an estimate; the sign-off figure has a line of its own.
if {[string match typ_* $corner]} {
  with_output_to_variable text {report_power -scene traffic_$corner -digits 4}
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "handoff: no total in the power report"
  }
  set channel [open $out/demod_power.txt w]
  puts $channel "# demod power, traffic mode (clk_pll 117.9648 MHz) at $corner, on the final layout."
  puts $channel "# Written by scripts/handoff_figures.tcl."
  puts $channel ""
  puts $channel "sign-off power (mW): to be quoted from the sign-off command's power check on this layout"
  puts $channel "sign-off workload: top-level testbench run +test=workload on the final netlist, extracted wires"
  puts $channel ""
  puts $channel [format "estimate (mW): %.2f total, %.2f internal, %.2f switching, %.3f leakage" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  puts $channel "estimate workload: none, the timer's default activity on every input and register"
  close $channel
  puts [format "handoff: power estimate %.2f mW at %s" [expr {$total * 1e3}] $corner]
}

puts "handoff: $corner figures in $out"
