# Timing of the hand-off views alone, as the top level reads them: the
# netlist, one mode's constraints and one corner's parasitics. Prints one
# line for scripts/handoff_compare.py.
#   HANDOFF_DIR=VIEWS HANDOFF_MODE=MODE HANDOFF_CORNER=CORNER sta -exit scripts/handoff_timing.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set core_clock [dict get {traffic clk_pll idle clk_ref shift clk_scan capture clk_scan} $mode]

proc fail {message} {
  puts "FAIL timing $::mode at $::corner: $message"
  exit 1
}

foreach file [list $views/demod.v $views/demod_${mode}_$corner.sdc $views/demod_$corner.spef] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# The SRAMs' fast view is characterised at -55 C.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_[string map {m40C m55C} $corner].lib
}
read_verilog $views/demod.v
link_design demod
read_sdc $views/demod_${mode}_$corner.sdc
read_spef $views/demod_$corner.spef

set setup [sta::format_time [sta::worst_slack_cmd max] 6]
set hold [sta::format_time [sta::worst_slack_cmd min] 6]

# Latest arrival of the core clock at a register or SRAM clock pin, and
# the mean over the registers, midway between early and late, as the port
# budgets count it. The glitch-free mux's own registers sit ahead of the
# tree and are left out.
set latest 0.0
set sum 0.0
set count 0
foreach pin [all_registers -clock $core_clock -rise_clock $core_clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_clk_mux.* $name]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} continue
  set latest [expr {max($latest, $late)}]
  if {![get_property [$pin instance] is_macro]} {
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
}
if {!$count} {
  fail "no register on $core_clock"
}
puts [format "handoff timing %s %s setup %s hold %s clock %s mean %.6f latest %.6f registers %d" \
  $mode $corner $setup $hold $core_clock [expr {$sum / $count}] $latest $count]
