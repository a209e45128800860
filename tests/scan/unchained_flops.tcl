# Bad input for the chain check: a copy of a layout netlist with three
# flops out of place. One is a plain flop taken off its chain, one is the
# same under a name of the glitch-free mux, and one is a scan flop renamed
# into the mux but left on its chain.
#   tclsh tests/scan/unchained_flops.tcl NETLIST ORDER OUT
# ORDER is the chain order that scripts/scan_chains.tcl writes.
lassign $argv netlist order_file out
set position 500

set channel [open $order_file]
while {[gets $channel line] >= 0} {
  set order([lindex $line 0]) [lrange $line 1 end]
}
close $channel
set channel [open $netlist]
set text [read $channel]
close $channel

# the statement of an instance, from its cell name to the semicolon
proc statement_of {text inst} {
  set start 0
  while {[set start [string first " $inst " $text $start]] >= 0} {
    set after [expr {$start + [string length $inst] + 2}]
    if {[string index [string trimleft [string range $text $after [expr {$after + 8}]]] 0] eq "("} {
      return [list [expr {[string last ";" $text $start] + 1}] [string first ";" $text $start]]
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

# A plain flop in place of a scan flop, and the next flop's scan input
# joined to what fed it, so the chain stays whole.
proc take_off_chain {text flop next} {
  set feed [scan_data_net $text $flop]
  lassign [statement_of $text $next] start end
  set statement [string range $text $start $end]
  regsub {\.SCD\([^()]*\)} $statement ".SCD($feed)" statement
  set text [string replace $text $start $end $statement]

  lassign [statement_of $text $flop] start end
  set statement [string range $text $start $end]
  regsub {sg13g2_sdf} $statement sg13g2_df statement
  regsub -all {,\s*\.(SCD|SCE)\([^()]*\)} $statement "" statement
  regsub -all {\(\s*\.(SCD|SCE)\([^()]*\)\s*,} $statement "(" statement
  string replace $text $start $end $statement
}

proc rename {text inst name} {
  lassign [statement_of $text $inst] start end
  set statement [string range $text $start $end]
  string replace $text $start $end [string map [list " $inst " " $name "] $statement]
}

set plain [lrange $order(0) $position [expr {$position + 1}]]
set renamed [lrange $order(1) $position [expr {$position + 1}]]
set shifted [lindex $order(2) $position]
set text [take_off_chain $text {*}$plain]
set text [take_off_chain $text {*}$renamed]
set text [rename $text [lindex $renamed 0] {\u_clk_mux.renamed_flop}]
set text [rename $text $shifted {\u_clk_mux.shifted_flop}]

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "took [lindex $plain 0] off chain 0 as a plain flop, took [lindex $renamed 0] off chain 1 and renamed it\
  into u_clk_mux, and renamed $shifted on chain 2 into u_clk_mux"
