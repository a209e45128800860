# demod hand-off views at the corner HANDOFF_CORNER, in a session of its own
set start $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)
set stage 7_handoff_$corner
set stage_corners [list $corner]
set stage_modes {traffic idle shift capture}
set core_clocks {traffic clk_pll idle clk_ref shift clk_scan capture clk_scan}
set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

# The top drives the block's inputs, so the timing models are written
# without the driving cell of the block's constraints, which would count
# into every arc from an input. The calls are kept, with the mode that
# setup.tcl is reading, and made once the models are written.
rename set_driving_cell block_driving_cell
set driving_cells {}
proc set_driving_cell {args} {
  lappend ::driving_cells $::mode $args
}
source flow/demod/setup.tcl

# parasitics as the sign-off extracts them, from the ECO stage
file copy -force $::env(HANDOFF_PARASITICS)/$corner.spef $out/demod_$corner.spef
read_spef $out/demod_$corner.spef

# timing model of each mode, without clocked arcs on the asynchronous
# ports, whose bounds stand in the hand-off constraints
source scripts/handoff_ports.tcl
foreach mode $stage_modes {
  write_timing_model -scene ${mode}_$corner -library_name demod_${mode}_$corner \
    $out/demod_${mode}_$corner.lib
  file copy -force $out/demod_${mode}_$corner.lib $work/written_demod_${mode}_$corner.lib
  puts [exec python3 scripts/handoff_async.py $out/demod_${mode}_$corner.lib {*}$asynchronous_ports]
}

foreach {mode arguments} $driving_cells {
  set_mode $mode
  block_driving_cell {*}$arguments
}

# Each mode's constraints with the port budgets as plain numbers. The
# block's budgets count from the clock at the register nearest the mean
# arrival, late for input -max and output -min and early for the others,
# so the plain numbers move by those two arrivals.
set arrivals {}
foreach mode $stage_modes {
  set_mode $mode
  set clock [dict get $core_clocks $mode]
  set raw $work/${mode}_$corner.raw.sdc
  write_sdc -mode $mode -digits 4 $raw
  set channel [open $raw]
  set found [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel] -> reference]
  close $channel
  if {!$found} {
    error "handoff: no port budget of $mode counts from a register"
  }
  with_output_to_variable text {report_arrival -scene ${mode}_$corner -digits 6 [get_pins $reference]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff: no arrival of $clock at $reference"
  }
  set mean [mean_clock_arrival $clock ${mode}_$corner]
  dict set arrivals $mode [format "%.4f %.4f %.4f" $early $late $mean]
  exec python3 scripts/handoff_sdc.py $raw $mode $corner $clock $reference $early $late $mean \
    $out/demod_${mode}_$corner.sdc
  puts [format "handoff: %s at %s, %s at %s early %.4f late %.4f ns, mean of the registers %.4f ns" \
    $mode $corner $clock $reference $early $late $mean]
}
set channel [open $work/arrivals_$corner.txt w]
puts $channel $arrivals
close $channel

# abstract and netlists once, at the slow corner
if {[string match slow_* $corner]} {
  write_abstract_lef $out/demod.lef
  write_verilog $out/demod.v

  # Fill, decap, antenna diodes and taps carry no logic.
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
        [string match ENDCAP* [$master getType]] || !$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/demod_logic.v
  puts "handoff: physical-only cells left out of demod_logic.v: [lsort $physical]"
}
puts "handoff: $corner views in $out"
