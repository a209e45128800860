# Release 1.2 and 1.3 only: make runs this at commit 6dc4e3c.
# demod release 1.3 on release 1.2's routed database, in the metal and via
# layers alone: spare cells and existing tie cells are connected as
# flow/demod/metal_eco_changes.txt lists, and only the touched nets are
# routed again. No cell is added, removed, resized or moved, fill included.
set start 8_late_eco.odb
set stage 9_metal_eco
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift capture}
set ::clock_tree_built 1
source flow/demod/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

read_corner_parasitics $build/8_late_eco_parasitics
report_scenes "metal eco: start"

# base layers as they stand
proc base_layers {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set base_before [base_layers $block]
set start_nets [llength [$block getNets]]

# connection list
set changes {}
set file [open flow/demod/metal_eco_changes.txt]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    fail "metal eco: cannot read '$line'"
  }
  lappend changes $line
}
close $file

global_route -start_incremental

# Every net that loses or gains a pin is touched; its wires go, so that
# the router draws it afresh.
set touched {}
set created 0
foreach change $changes {
  lassign $change inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "metal eco: $inst_name has no pin $pin_name"
  }
  # spares and tree cells keep their guard once connected
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net_name ne "-"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      incr created
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched $net_name 1
  }
  $inst setDoNotTouch $guarded
}

set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "metal eco: [llength $changes] connections, [dict size $touched] nets touched, $created created, $emptied emptied"

# reset nets stay out of repair, as the tree stages left them
foreach name [dict keys $touched] {
  if {[regexp {^reset_(core|receive)_} $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

global_route -end_incremental
detailed_route -output_drc $build/$stage.drc.rpt -verbose 1
check_antennas -report_file $build/$stage.antenna.txt

if {[base_layers $block] ne $base_before} {
  fail "metal eco: a cell was added, removed, resized, moved or turned"
}

save_stage $build/$stage
write_verilog $build/$stage.v

extract_for_timing $build/$stage.def $build/${stage}_parasitics
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/$stage.timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.electrical.txt

# worst setup and hold path through each changed input pin
set changed_pins {}
foreach change $changes {
  lassign $change inst_name pin_name net_name
  if {$net_name eq "-" || [regexp {^spare_\d+_\d+_(high|low)_} $net_name]} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[$iterm isInputSignal]} {
    lappend changed_pins $inst_name/$pin_name
  }
}
set report [open $build/$stage.changed_paths.txt w]
foreach pin $changed_pins {
  foreach {direction scene} {max traffic_slow_1p08V_125C min traffic_fast_1p32V_m40C} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $direction -scenes [get_scenes $scene]]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts $report [format "%-48s %-4s %-26s %s" $pin $direction $scene $slack]
  }
}
close $report

report_scenes "metal eco: end"
foreach scene [get_scenes] {
  if {[worst_slack -scene $scene -max] < 0 || [worst_slack -scene $scene -min] < 0} {
    puts "metal eco: [get_name $scene] misses timing"
  }
}
puts "metal eco: [llength [$block getInsts]] instances with fill, [llength [$block getNets]] nets after $start_nets"
# A copy for the equivalence check, without the scan outputs, which the
# RTL ties low; the database is saved already.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build/${stage}_equivalence.v
puts "metal eco: done"
