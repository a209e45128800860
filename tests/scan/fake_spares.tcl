# Bad input for the chain check's spare rule: a copy of a layout netlist
# with two flops taken off their chains and named as spares. The first
# stays on its clock tree with its output left open, the second gets its
# clock from a tie cell but its output still drives logic. A true spare,
# tied and open, is added beside them.
#   tclsh tests/scan/fake_spares.tcl NETLIST ORDER OUT
# ORDER is the chain order that scripts/scan_chains.tcl writes.
lassign $argv netlist order_file out
set position 700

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

proc edit {text inst pattern replacement} {
  lassign [statement_of $text $inst] start end
  set statement [string range $text $start $end]
  if {![regsub $pattern $statement $replacement statement]} {
    error "$inst has no match for $pattern"
  }
  string replace $text $start $end $statement
}

# The flop leaves its chain under a new name: the next flop's scan input
# takes what fed it.
proc take_off_chain {text flop next name} {
  lassign [statement_of $text $flop] start end
  set statement [string range $text $start $end]
  if {![regexp {\.SCD\(([^()]*)\)} $statement -> feed]} {
    error "$flop has no scan data pin"
  }
  set text [string replace $text $start $end [string map [list " $flop " " $name "] $statement]]
  edit $text $next {\.SCD\([^()]*\)} ".SCD($feed)"
}

set clocked [lrange $order(3) $position [expr {$position + 1}]]
set driving [lrange $order(4) $position [expr {$position + 1}]]
set text [take_off_chain $text {*}$clocked spare_0_0_flop_8]
set text [edit $text spare_0_0_flop_8 {\.Q\([^()]*\)} ".Q(spare_0_0_open_8)"]
set text [take_off_chain $text {*}$driving spare_0_1_flop_8]
set text [edit $text spare_0_1_flop_8 {\.CLK\([^()]*\)} ".CLK(spare_0_1_low_8)"]

set added "
 wire spare_0_0_open_8;
 wire spare_0_1_low_8;
 wire spare_0_1_high_8;
 sg13g2_tielo spare_0_1_tielo_8 (.L_LO(spare_0_1_low_8));
 sg13g2_tiehi spare_0_1_tiehi_8 (.L_HI(spare_0_1_high_8));
 sg13g2_sdfrbpq_1 spare_0_2_flop_8 (.CLK(spare_0_1_low_8), .D(spare_0_1_low_8), .SCD(spare_0_1_low_8),
    .SCE(spare_0_1_low_8), .RESET_B(spare_0_1_high_8));
"
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]]$added[string range $text $end end]"

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "named [lindex $clocked 0] of chain 3 spare_0_0_flop_8 on its clock, [lindex $driving 0] of chain 4\
  spare_0_1_flop_8 with its loads, and added the true spare spare_0_2_flop_8"
