# Bad inputs for the clock-switch test: a copy of a flat netlist with one
# fault.
#   tclsh tests/clock_switch/faults.tcl NETLIST FAULT OUT
# FAULT is one of
#   stages       each output gate of the glitch-free mux takes its enable
#                from the request at its stage's input, so the mux has no
#                stages
#   result_bits  res_data[0] and res_data[1] change places
#   reset_one    the pop_enable register is named as one that resets to 1,
#                which the bench must refuse to read
lassign $argv netlist fault out
set channel [open $netlist]
set text [read $channel]
close $channel

# the statement of an instance, from its cell name to the semicolon
proc statement_of {text inst} {
  set start [string first " \\$inst" $text]
  if {$start < 0} {
    error "$inst is not in $::netlist"
  }
  list [expr {[string last ";" $text $start] + 1}] [string first ";" $text $start]
}

proc pin_net {text inst pin} {
  lassign [statement_of $text $inst] start end
  if {![regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" [string range $text $start $end] -> net]} {
    error "$inst has nothing on $pin"
  }
  return $net
}

switch $fault {
  stages {
    foreach source {pll ref} {
      set request [pin_net $text "u_clk_mux.u_${source}_stage.meta\$" D]
      lassign [statement_of $text "u_clk_mux.u_${source}_gate "] start end
      set statement [string range $text $start $end]
      regsub {\.B\([^()]*\)} $statement ".B($request)" statement
      set text [string replace $text $start $end $statement]
      puts "u_clk_mux.u_${source}_gate is enabled by the request $request"
    }
  }
  result_bits {
    set swapped [string map {(res_data[0]) (res_data[1]) (res_data[1]) (res_data[0])} $text]
    if {$swapped eq $text} {
      error "$netlist does not drive res_data\[0\] and res_data\[1\] by name"
    }
    set text $swapped
    puts {res_data[0] and res_data[1] change places}
  }
  reset_one {
    set named [string map {{u_clock_switch.pop_enable$_DFFE_PP0P_ } {u_clock_switch.pop_enable$_DFFE_PP1P_ }} $text]
    if {$named eq $text} {
      error "$netlist has no pop_enable register of that name"
    }
    set text $named
    puts {u_clock_switch.pop_enable is named as a register that resets to 1}
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
