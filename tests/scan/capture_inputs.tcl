# Flop map and reference delays of the scan capture test.
#   tclsh tests/scan/capture_inputs.tcl NETLIST ORDER UNKNOWN ONE_VALUE MAP UNIT_SDF
# ORDER is the chain order that scripts/scan_chains.tcl wrote, UNKNOWN the
# list of flops left out of the comparison, ONE_VALUE the list of compared
# flops that take at most one value in capture. MAP gets one line a chain
# flop for the bench (chain, position from scan_in, rule, name), the rule
# being unknown (left out), both, never0, never1, never or notboth, and
# UNIT_SDF a delay file that gives every flop of NETLIST a clock-to-Q delay
# of 1 ns, to be annotated alone onto the reference netlist.
lassign $argv netlist order_file unknown_file one_value_file map_file unit_sdf
if {$unit_sdf eq ""} {
  puts "FAIL capture inputs: usage: tclsh tests/scan/capture_inputs.tcl NETLIST ORDER UNKNOWN ONE_VALUE MAP UNIT_SDF"
  exit 1
}
foreach file [list $netlist $order_file $unknown_file $one_value_file] {
  if {![file readable $file]} {
    puts "FAIL capture inputs: cannot read $file"
    exit 1
  }
}

# flops of the netlist, by name without the escape
set channel [open $netlist]
set text [read $channel]
close $channel
set flops {}
set design ""
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$design eq "" && [regexp {^module\s+(\w+)} $statement -> name]} {
    set design $name
  }
  if {[regexp {^(sg13g2_(?:sdf|df)\w+)\s+(\S+)\s*\(} $statement -> cell inst]} {
    set name [string range $inst [string equal [string index $inst 0] "\\"] end]
    set cell_of($name) $cell
    lappend flops $name
  }
}
unset text

# the list: one flop a line, with comments and blank lines
set problems {}
set channel [open $unknown_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength [split $line]] != 1} {
    lappend problems "line $line_number of $unknown_file holds more than one name"
    continue
  }
  if {![info exists cell_of($line)]} {
    lappend problems "$unknown_file names $line (line $line_number), which is no flop of $netlist"
    continue
  }
  set listed($line) 1
}
close $channel

# chain flops, from scan_in on
set channel [open $order_file]
set chain_flops {}
while {[gets $channel line] >= 0} {
  set chain [lindex $line 0]
  set position 0
  foreach inst [lrange $line 1 end] {
    set name [string range $inst [string equal [string index $inst 0] "\\"] end]
    set chained($name) 1
    lappend chain_flops [list $chain $position $name]
    incr position
  }
}
close $channel

# The list of flops that take one value: groups under a rule line, names
# with * and [A..B]. Each name and each index of a range must match a
# compared chain flop, and no flop may be named twice.
set rule_of {"never 0" never0 "never 1" never1 never never "not both" notboth}
set channel [open $one_value_file]
set line_number 0
set group ""
set group_count 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim [regsub {^#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(never 0|never 1|never|not both): *(.*)$} $line -> heading reason]} {
    if {$reason eq ""} {
      lappend problems "line $line_number of $one_value_file gives no reason"
    }
    set group [dict get $rule_of $heading]
    incr group_count
    set group_reason($group_count) "$heading: $reason"
    set group_flops($group_count) 0
    continue
  }
  if {$group eq "" || [llength [split $line]] != 1} {
    lappend problems "line $line_number of $one_value_file is neither a rule line nor one name under one"
    continue
  }
  set names [list $line]
  if {[regexp {^(.*)\[(\d+)\.\.(\d+)\](.*)$} $line -> head first last tail]} {
    set names {}
    for {set index $first} {$index <= $last} {incr index} {
      lappend names "$head\[$index\]$tail"
    }
  }
  foreach pattern $names {
    set matched 0
    if {[string first * $pattern] < 0} {
      set candidates [expr {[info exists chained($pattern)] ? [list $pattern] : {}}]
    } else {
      set glob [string map {[ \\[ ] \\] \\ \\\\ ? \\?} $pattern]
      set candidates [lmap entry $chain_flops {
        if {![string match $glob [lindex $entry 2]]} continue
        lindex $entry 2
      }]
    }
    foreach name $candidates {
      if {[info exists listed($name)]} {
        continue
      }
      incr matched
      if {[info exists rule($name)]} {
        lappend problems "$one_value_file names $name twice (line $line_number)"
      }
      set rule($name) $group
      incr group_flops($group_count)
    }
    if {!$matched} {
      lappend problems "$one_value_file names $pattern (line $line_number), which matches no compared chain flop of $netlist"
    }
  }
}
close $channel

set map [open $map_file w]
set on_chains 0
set compared 0
foreach entry $chain_flops {
  lassign $entry chain position name
  set flop_rule [expr {[info exists listed($name)] ? "unknown" :
                       [info exists rule($name)] ? $rule($name) : "both"}]
  puts $map "$chain $position $flop_rule $name"
  incr on_chains
  if {$flop_rule ne "unknown"} {
    incr compared
  }
}
close $map

# A flop on no chain cannot be unloaded, so it must be on the list. The
# spare flops are the exception: the chain check passes them only with a
# tie cell on the clock and open outputs, so they capture nothing.
set unchained_listed 0
set spares 0
foreach name $flops {
  if {[info exists chained($name)]} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spares
    continue
  }
  if {[info exists listed($name)]} {
    incr unchained_listed
  } else {
    lappend problems "flop $name is on no chain and not on the list, so it would go unchecked"
  }
}

# unit clock-to-Q delay on every flop and no other delay
proc sdf_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name {\\&}
}
set channel [open $unit_sdf w]
puts $channel "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$design\")\n (DIVIDER .)\n (TIMESCALE 1ns)"
foreach name $flops {
  puts $channel " (CELL (CELLTYPE \"$cell_of($name)\") (INSTANCE [sdf_name $name])"
  puts $channel "  (DELAY (ABSOLUTE (IOPATH CLK Q (1.0::1.0) (1.0::1.0)))))"
}
puts $channel ")"
close $channel

set listed_count [llength [array names listed]]
puts "capture flops: [llength $flops] flops, $on_chains on the chains, $compared compared,\
  $listed_count left out by the list ([expr {$listed_count - $unchained_listed}] on the chains,\
  $unchained_listed on no chain), $spares spare flops"
for {set group 1} {$group <= $group_count} {incr group} {
  puts "capture flops: $group_flops($group) taking one value or none, $group_reason($group)"
}
foreach problem $problems {
  puts "FAIL capture inputs: $problem"
}
if {[llength $problems]} {
  exit 1
}
