# Scan chains of a flat layout netlist, each traced back from its scan_out
# through buffers, inverters and lockup latches to a scan_in port.
#   tclsh scripts/scan_chains.tcl NETLIST LENGTHS ORDER
# LENGTHS gets the lengths as the scan testbench's plusargs, and ORDER the
# flops of each chain from scan_in on. Both are written even when a chain is
# faulty, so that the shift test can still show the fault. Every flop must
# be on a chain, but for the glitch-free mux's own and the spares.
lassign $argv netlist lengths_file order_file
if {$order_file eq ""} {
  puts "FAIL scan chains: usage: tclsh scripts/scan_chains.tcl NETLIST LENGTHS ORDER"
  exit 1
}
if {[catch {open $netlist} channel]} {
  puts "FAIL scan chains: cannot read $netlist"
  exit 1
}
set text [read $channel]
close $channel

set output_pins {Q Q_N X Y GCLK L_HI L_LO}
set chain_cells {sg13g2_sdf* sg13g2_dllrq* sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

# The glitch-free mux's flops are clocked by clk_pll and clk_ref, the two
# sources that it selects between, and not by clk_scan, so they must not be
# shifted and stay off the chains. They must be the only plain flops, each
# of u_clk_mux and clocked from one of those two ports.
set mux_flops {u_clk_mux.*}
set mux_sources {clk_pll clk_ref}

# Spare flops of the ECO stay off the chains until a change uses them. A
# flop passes as a spare only by its name, a clock pin held by a tie cell
# and outputs that drive nothing.
set spare_flops {spare_*}

# instances, the driver of each net and the count of its loads
set scan_flops {}
set plain_flops {}
set output_ports {}
set chains 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^output\s+\[(\d+):0\]\s+scan_out$} $statement -> msb]} {
    set chains [expr {$msb + 1}]
  }
  if {[regexp {^output\s+(?:\[\d+:\d+\]\s+)?(\S+)$} $statement -> port]} {
    lappend output_ports $port
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    incr loads($source)
    continue
  }
  if {![regexp {^(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst pins]} {
    continue
  }
  set cell_of($inst) $cell
  if {[string match sg13g2_sdf* $cell]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $cell]} {
    lappend plain_flops $inst
  }
  set keep 0
  foreach pattern $chain_cells {
    if {[string match $pattern $cell]} {
      set keep 1
    }
  }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    if {$pin in $output_pins} {
      set driver($net) [list $inst $pin]
    } else {
      incr loads($net)
    }
    if {$keep || $pin eq "CLK"} {
      set pin_net($inst,$pin) $net
    }
  }
}
unset text

# port or cell output at the root of a flop's clock, through buffers and
# inverters
proc clock_source {inst} {
  global pin_net driver cell_of
  if {![info exists pin_net($inst,CLK)]} {
    return "nothing"
  }
  set net $pin_net($inst,CLK)
  while {[info exists driver($net)]} {
    lassign $driver($net) from pin
    set cell $cell_of($from)
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell] && ![string match sg13g2_dlygate* $cell]} {
      return "pin $pin of $cell $from"
    }
    if {![info exists pin_net($from,A)]} {
      return "an open input of $from"
    }
    set net $pin_net($from,A)
  }
  return $net
}

set problems {}
if {!$chains} {
  lappend problems "the netlist has no scan_out bus"
}

# each chain, from its scan_out back to a scan_in
set total 0
set lengths {}
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set reached "port scan_out\[$chain\]"
  set flops {}
  set latches 0
  set buffers 0
  set inverters 0
  set start ""
  while {1} {
    if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} {
      break
    }
    if {$net eq ""} {
      lappend problems "chain $chain: $reached is open"
      break
    }
    if {![info exists driver($net)]} {
      lappend problems "chain $chain: net $net at $reached has no driver"
      break
    }
    lassign $driver($net) inst pin
    set cell $cell_of($inst)
    if {[string match sg13g2_sdf* $cell]} {
      if {[info exists chain_of($inst)]} {
        lappend problems "chain $chain: $inst is reached twice (chain $chain_of($inst))"
        break
      }
      set chain_of($inst) $chain
      lappend flops $inst
      if {$pin eq "Q_N"} {
        incr inverters
      }
      set next SCD
    } elseif {[string match sg13g2_dllrq* $cell]} {
      incr latches
      set next D
    } elseif {[string match sg13g2_inv_* $cell]} {
      incr inverters
      set next A
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
      incr buffers
      set next A
    } else {
      lappend problems "chain $chain: passes through $cell $inst"
      break
    }
    if {![info exists pin_net($inst,$next)]} {
      lappend problems "chain $chain: $inst has nothing on $next"
      break
    }
    set net $pin_net($inst,$next)
    set reached "pin $next of $inst"
  }
  if {$start ne "" && $start != $chain} {
    lappend problems "chain $chain: scan_out\[$chain\] is fed from scan_in\[$start\]"
  }
  if {$inverters % 2} {
    lappend problems "chain $chain: inverts, through $inverters inverters"
  }
  set length [llength $flops]
  incr total $length
  lappend lengths $length
  lappend orders [lreverse $flops]
  puts [format "chain %d: %d flops, %d lockup latches, %d buffers, %d inverters, scan_in\[%s\] to scan_out\[%d\]" \
    $chain $length $latches $buffers $inverters $start $chain]
}

# why a flop named as a spare is none: a clock that no tie cell holds, or
# an output with loads
proc spare_faults {inst} {
  global pin_net driver cell_of loads output_ports
  set faults {}
  if {![info exists pin_net($inst,CLK)]} {
    lappend faults "its clock pin is open"
  } elseif {![info exists driver($pin_net($inst,CLK))]
    || ![string match sg13g2_tie* $cell_of([lindex $driver($pin_net($inst,CLK)) 0])]} {
    lappend faults "its clock comes from [clock_source $inst]"
  }
  foreach pin {Q Q_N} {
    if {![info exists pin_net($inst,$pin)]} continue
    set net $pin_net($inst,$pin)
    set count [expr {[info exists loads($net)] ? $loads($net) : 0}]
    if {[regexp {^\\?(\w+)(\[\d+\])?$} $net -> base] && $base in $output_ports} {
      incr count
    }
    if {$count} {
      lappend faults "its $pin drives $count pins or ports"
    }
  }
  return $faults
}

# every scan flop on one chain but the spares, and the chains balanced
set left_out 0
set spares 0
set example ""
foreach inst $scan_flops {
  if {[info exists chain_of($inst)]} continue
  if {[string match $spare_flops [string trimleft $inst \\]]} {
    set faults [spare_faults $inst]
    if {![llength $faults]} {
      incr spares
      continue
    }
    lappend problems "flop $inst is named as a spare, but [join $faults { and }]"
  }
  incr left_out
  if {$example eq ""} {
    set example " (such as $inst)"
  }
}
if {$left_out} {
  lappend problems "$left_out of [llength $scan_flops] scan flops are on no chain$example"
}

# mux flops off the chains, and on the two sources
foreach source $mux_sources {
  set on_source($source) 0
}
foreach inst $scan_flops {
  if {[string match $mux_flops [string trimleft $inst \\]] && [info exists chain_of($inst)]} {
    lappend problems "mux flop $inst is shifted on chain $chain_of($inst)"
  }
}
foreach inst $plain_flops {
  if {![string match $mux_flops [string trimleft $inst \\]]} {
    lappend problems "plain flop $inst ($cell_of($inst)) is on no chain"
    continue
  }
  set source [clock_source $inst]
  if {$source ni $mux_sources} {
    lappend problems "plain flop $inst is left off the chains as a mux flop, but is clocked from $source"
    continue
  }
  incr on_source($source)
}
puts "plain flops: [llength $plain_flops], mux flops on [join [lmap source $mux_sources {
  format "%s %d" $source $on_source($source)}] {, on }]"

if {$chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan chains: $chains chains of $shortest to $longest flops, [llength $scan_flops] scan flops,\
    [llength $plain_flops] plain flops, $spares spare flops off the chains"
  if {$longest - $shortest > 1} {
    lappend problems "chains are unbalanced, $shortest to $longest flops"
  }
}

set channel [open $lengths_file w]
set chain 0
foreach length $lengths {
  puts $channel "+chain_length$chain=$length"
  incr chain
}
close $channel
set channel [open $order_file w]
set chain 0
foreach order $orders {
  puts $channel "$chain $order"
  incr chain
}
close $channel

foreach problem $problems {
  puts "FAIL scan chains: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "PASS scan chains"
