# Names in a flat netlist of the nets that the clock-switch bench reads
# inside the block, written as the bench's probe macros.
#   tclsh tests/clock_switch/probes.tcl NETLIST OUT
# Each register is found by its instance name and read at its Q pin's net,
# the core clock at the clock pin of the FIFO's output register. A register
# that resets to 1 may hold its complement in a flop with a reset pin alone,
# so none is read.
lassign $argv netlist out
if {[catch {open $netlist} channel]} {
  puts "FAIL probes: cannot read $netlist"
  exit 1
}
set text [read $channel]
close $channel

# pins of every instance, by instance name without its register suffix
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell inst pins]} {
    continue
  }
  set suffix ""
  regexp {^([^$]*)(.*)$} $inst -> name suffix
  set suffix_of($name) $suffix
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    set pin_net($name,$pin) $net
  }
}
unset text

set missing {}
proc net {name pin} {
  global pin_net suffix_of missing
  if {![info exists pin_net($name,$pin)]} {
    lappend missing "$pin of $name"
    return "1'bx"
  }
  if {$pin eq "Q" && [regexp {_[PN][PN]1} $suffix_of($name)]} {
    lappend missing "$name, which resets to 1"
    return "1'bx"
  }
  set net $pin_net($name,$pin)
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  return "dut.$net"
}

set word {}
foreach part {smp_i smp_q} {
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend word [net "u_rx_fifo.$part\[$bit\]" Q]
  }
}
set state {}
for {set bit 2} {$bit >= 0} {incr bit -1} {
  lappend state [net "u_clock_switch.state\[$bit\]" Q]
}
set probes [list \
  CLK_MUX_NET [net u_clk_mux.u_out_gate Y] \
  CORE_CLOCK [net u_rx_fifo.smp_valid CLK] \
  SMP_VALID [net u_rx_fifo.smp_valid Q] \
  SMP_WORD "\{[join $word {, }]\}" \
  FIFO_OVERFLOW [net u_rx_fifo.overflow Q] \
  PLL_ENABLE [net u_clk_mux.u_pll_stage.q Q] \
  REF_ENABLE [net u_clk_mux.u_ref_stage.q Q] \
  POP_ENABLE [net u_clock_switch.pop_enable Q] \
  PLL_REQUEST [net u_clk_mux.u_pll_stage.meta D] \
  SWITCH_STATE "\{[join $state {, }]\}" \
  CORE_RESET [net u_core_reset_sync.u_release.q Q]]

if {[llength $missing]} {
  puts "FAIL probes: cannot read [join $missing {, }] in $netlist"
  exit 1
}
set channel [open $out w]
puts $channel "// Probes of $netlist, written by tests/clock_switch/probes.tcl"
foreach {macro value} $probes {
  puts $channel "`define $macro $value"
}
close $channel
puts "probes: mux output [dict get $probes CLK_MUX_NET], core clock [dict get $probes CORE_CLOCK]"
