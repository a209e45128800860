# Figures of a placed arrangement, for comparing floorplans before the
# clock stage: setup at the slow corner in traffic (scan, on-chip
# variation and uncertainty as the constraints give them), wire length,
# global-route overflow, and the power-control outputs' paths.
set start 3_place.odb
set stage arrangement
source flow/demod/setup.tcl
source constraints/environment.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement
puts [format "arrangement: setup WNS %.3f ns, TNS %.2f ns (traffic, slow, placement estimate)" \
  [worst_slack -max] [total_negative_slack -max]]

# half-perimeter wire length of the signal nets
set length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq ""} {
      set x0 $x; set x1 $x; set y0 $y; set y1 $y
    } else {
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [$box xMin]
      set y [$box yMin]
      if {$x0 eq ""} {
        set x0 $x; set x1 $x; set y0 $y; set y1 $y
      } else {
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      }
    }
  }
  if {$x0 ne ""} {
    set length [expr {$length + ($x1 - $x0 + $y1 - $y0) / double($dbu)}]
  }
}
puts [format "arrangement: half-perimeter wire length %.3f m" [expr {$length / 1e6}]]

# power-control outputs: worst path and how far its start sits from the pin
foreach port {pc_strobe pc_bit} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    puts "FAIL arrangement: no path to $port"
    exit 1
  }
  set start_pin [get_property $path startpoint]
  set start_name [get_full_name $start_pin]
  set box [[$block findBTerm $port] getBBox]
  set distance ""
  set inst_name [regsub {/[^/]*$} $start_name {}]
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL"} {
    set ibox [$inst getBBox]
    set distance [expr {(abs([$ibox xMin] - [$box xMin]) + abs([$ibox yMin] - [$box yMin])) / double($dbu)}]
  }
  puts [format "arrangement: %s slack %.3f ns from %s, %s um in x plus y" $port [get_property $path slack] \
    $start_name $distance]
}

# global route of the placed cells, for its overflow
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file $build/arrangement_congestion.rpt
puts "arrangement: global route done, congestion report $build/arrangement_congestion.rpt"
