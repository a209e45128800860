# Bad input for the scan shift test: a copy of a layout netlist in which two
# flops on different chains have their scan data inputs swapped, so each
# chain continues in the other one from there.
#   tclsh tests/scan/swap_links.tcl NETLIST ORDER OUT
# ORDER is the chain order that scripts/scan_chains.tcl writes.
lassign $argv netlist order_file out
set first {1 300}
set second {6 700}

set channel [open $order_file]
while {[gets $channel line] >= 0} {
  set order([lindex $line 0]) [lrange $line 1 end]
}
close $channel
set channel [open $netlist]
set text [read $channel]
close $channel

# the statement of an instance, as a start and end index
proc statement_of {text inst} {
  set start 0
  while {[set start [string first " $inst " $text $start]] >= 0} {
    set after [expr {$start + [string length $inst] + 2}]
    if {[string index [string trimleft [string range $text $after [expr {$after + 8}]]] 0] eq "("} {
      return [list $start [string first ";" $text $start]]
    }
    incr start
  }
  error "$inst is not in the netlist"
}

proc scan_data_net {text inst} {
  lassign [statement_of $text $inst] start end
  if {![regexp {\.SCD\(([^()]*)\)} [string range $text $start $end] -> net]} {
    error "$inst has no scan data pin"
  }
  return $net
}

proc connect_scan_data {text inst net} {
  lassign [statement_of $text $inst] start end
  set statement [string range $text $start $end]
  regsub {\.SCD\([^()]*\)} $statement ".SCD($net)" statement
  string replace $text $start $end $statement
}

set flop_a [lindex $order([lindex $first 0]) [lindex $first 1]]
set flop_b [lindex $order([lindex $second 0]) [lindex $second 1]]
set net_a [scan_data_net $text $flop_a]
set net_b [scan_data_net $text $flop_b]
set text [connect_scan_data $text $flop_a $net_b]
set text [connect_scan_data $text $flop_b $net_a]

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "swapped the scan data inputs of $flop_a (chain [lindex $first 0], flop [lindex $first 1])\
  and $flop_b (chain [lindex $second 0], flop [lindex $second 1])"
