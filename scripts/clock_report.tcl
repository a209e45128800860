# Clock insertion and skew of a demod layout by stage, in traffic and in
# idle, at the slow corner with the derates. Each item prints PASS or
# FAIL; any FAIL, or a mode that cannot be timed, exits 1.
#   CLOCK_DEF   layout to read (routed wires are extracted, else estimated)
#   CLOCK_MODE  one mode; without it the script runs itself for each mode
set modes {traffic idle}
set insertion_limit 2.7
set core_skew_limit 0.6
set rx_skew_limit 0.5
set port_register_limit 0.5

# Estimate of each stage from the plan's clocking chapter (insertion
# delay budget), in ns, before the derate
set budget {
  {glitch-free mux} 0.40
  {test mux} 0.29
  trunk 0.24
  root 0.43
  {region buffer} 0.0
  {clock gate} 0.29
  {levels below} 0.55
}

if {![info exists ::env(CLOCK_MODE)]} {
  set failed 0
  foreach mode $modes {
    set ::env(CLOCK_MODE) $mode
    if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(PASS|FAIL|  |stage|clock report)} $line]} {
        puts $line
      }
    }
    if {![regexp {clock report: \S+ done} $output]} {
      puts "FAIL $mode: the report did not finish"
      set failed 1
    }
  }
  puts [expr {$failed ? "clock report: FAIL" : "clock report: PASS"}]
  exit $failed
}

set mode $::env(CLOCK_MODE)
set source_port [dict get {traffic clk_pll idle clk_ref} $mode]

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(CLOCK_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

proc arrival {pin {side max}} {
  get_property [get_pins $pin] arrival_${side}_rise
}

# The cells from a clock pin back to a test mux or a port, nearest first
proc clock_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $chain]
    }
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $chain]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $chain]
    }
    set inst [$driver getInst]
    if {[string match *test_mux* [$inst getName]]} {
      return [list [$inst getName] $chain]
    }
    lappend chain $inst
    set iterm ""
    foreach input {A CLK} {
      if {[$inst findITerm $input] ne "NULL"} {
        set iterm [$inst findITerm $input]
        break
      }
    }
    if {$iterm eq ""} {
      return [list "" $chain]
    }
  }
}

# edge-triggered registers by tree, with their latency midway between
# early and late
set latency {}
set chains {}
set pin_name {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  lassign [clock_chain $iterm] root chain
  if {$root eq ""} continue
  set name [get_full_name $pin]
  set early [arrival $name min]
  set late [arrival $name max]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  dict set latency $root $name [list [expr {($early + $late) / 2}] $late]
  dict set pin_name $iterm $name
  dict set chains $name $chain
}
set core_root u_clk_core_test_mux.u_cell
set rx_root u_clk_rx_test_mux.u_cell
foreach root [list $core_root $rx_root] {
  if {![dict exists $latency $root]} {
    puts "FAIL $mode: no register hangs on the tree of $root"
    exit 1
  }
}

proc spread {pins} {
  set values [lmap {pin pair} $pins {lindex $pair 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc latest {pins} {
  set best ""
  set best_late -1e30
  dict for {pin pair} $pins {
    if {[lindex $pair 1] > $best_late} {
      set best $pin
      set best_late [lindex $pair 1]
    }
  }
  return $best
}
proc earliest {pins} {
  set best ""
  set best_late 1e30
  dict for {pin pair} $pins {
    if {[lindex $pair 1] < $best_late} {
      set best $pin
      set best_late [lindex $pair 1]
    }
  }
  return $best
}

set failures 0
proc verdict {ok text} {
  global failures mode
  puts "[expr {$ok ? "PASS" : "FAIL"}] $mode $text"
  if {!$ok} {
    incr failures
  }
}

# Stage by stage along one register's path: the late arrival at the end of
# each stage, counted from the clock port
proc stages {pin} {
  global budget core_root
  set chain [lreverse [dict get $::chains $pin]]
  set mux_out u_clk_mux.u_out_gate/X
  set marks [list {glitch-free mux} [arrival $mux_out] {test mux} [arrival $core_root/X]]
  set levels 0
  foreach inst $chain {
    incr levels
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$name eq "clock_root"} {
      lappend marks trunk [arrival $name/A] root [arrival $name/X]
    } elseif {[string match clock_region_* $name]} {
      lappend marks {region buffer} [arrival $name/X]
      set levels 0
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend marks {clock gate} [arrival $name/GCLK]
      set levels 0
    }
  }
  lappend marks {levels below} [arrival $pin]
  set previous 0.0
  set total_budget 0.0
  puts [format "  %-16s %8s %8s %8s" stage delay budget arrival]
  foreach {stage time} $marks {
    set stage_budget [dict get $budget $stage]
    set total_budget [expr {$total_budget + $stage_budget}]
    set label [expr {$stage eq "levels below" ? "levels below ($levels)" : $stage}]
    puts [format "  %-16s %8.3f %8.2f %8.3f" $label [expr {$time - $previous}] $stage_budget $time]
    set previous $time
  }
  puts [format "  %-16s %8s %8.2f %8.3f" total "" [expr {$total_budget * 1.05}] $previous]
}

# clk_core: insertion from the port through both muxes, skew, and the
# registers on port paths against the mean
set core [dict get $latency $core_root]
lassign [spread $core] low high mean
set worst [latest $core]
set insertion [lindex [dict get $core $worst] 1]
puts "stage by stage to the latest register of clk_core ($worst), late arrival in ns:"
stages $worst
puts "stage by stage to the earliest register of clk_core ([earliest $core]):"
stages [earliest $core]
verdict [expr {$insertion <= $insertion_limit}] [format "insertion: %.3f ns from %s to %s, limit %.1f ns" \
  $insertion $source_port $worst $insertion_limit]
verdict [expr {$high - $low <= $core_skew_limit}] [format "clk_core skew: %.3f ns over %d registers (%.3f to %.3f ns), limit %.1f ns" \
  [expr {$high - $low}] [dict size $core] $low $high $core_skew_limit]

# The stream ports' registers, through the port buffers and hold buffers
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc registers_from {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 8} {
      lappend found {*}[registers_from [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}
proc register_to {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 8} {
      return [register_to [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      return [list $inst]
    }
  }
  return {}
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(cmd_|res_|pc_)} $name] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_from [$bterm getNet] 0]
  } else {
    set registers [register_to [$bterm getNet] 0]
  }
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {[dict exists $pin_name $iterm] && [dict exists $core [dict get $pin_name $iterm]]} {
      set pin [dict get $pin_name $iterm]
      dict set port_registers $pin [dict get $core $pin]
    }
  }
}
set off 0.0
set farthest ""
dict for {pin pair} $port_registers {
  set gap [expr {abs([lindex $pair 0] - $mean)}]
  if {$gap >= $off} {
    set off $gap
    set farthest $pin
  }
}
verdict [expr {[dict size $port_registers] > 0 && $off <= $port_register_limit}] \
  [format "port registers: %d within %.3f ns of the mean %.3f ns (farthest %s), limit %.1f ns" \
  [dict size $port_registers] $off $mean $farthest $port_register_limit]

# clk_rx
set rx [dict get $latency $rx_root]
lassign [spread $rx] low high
verdict [expr {$high - $low <= $rx_skew_limit}] [format "clk_rx skew: %.3f ns over %d registers (%.3f to %.3f ns), limit %.1f ns" \
  [expr {$high - $low}] [dict size $rx] $low $high $rx_skew_limit]

puts "clock report: $mode done"
exit [expr {$failures > 0}]
