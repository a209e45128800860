# Clock insertion and skew of a demod layout, by tree, mode and corner.
# Each item prints PASS or FAIL; any FAIL, or a mode or corner that cannot
# be timed, exits 1.
#   CLOCK_DEF     layout to read (routed wires are extracted, else estimated)
#   CLOCK_MODE    one mode, and CLOCK_CORNER one corner (default the slow
#                 one); without CLOCK_MODE the script runs itself for each
#                 mode at each corner
set modes {traffic idle shift capture}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set insertion_limit 2.7
set core_skew_limit 0.6
set rx_skew_limit 0.5
set port_register_limit 0.5

# Estimate of each stage to the latest register at the slow corner, in ns,
# before the derate (Clocking and resets, Insertion delay and skew)
set budget {
  {glitch-free mux} 0.40
  {scan port buffer} 0.15
  {test mux} 0.29
  trunk 0.20
  root 0.20
  distribution 0.40
  padding 0.0
  head 0.29
  tap 0.15
  {levels below} 0.15
}

if {![info exists ::env(CLOCK_MODE)]} {
  set failed 0
  foreach mode $modes {
    set running {}
    foreach corner $corners {
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      dict set running $corner [open "|openroad -no_init -exit [info script] 2>@1"]
    }
    dict for {corner channel} $running {
      set output [read $channel]
      if {[catch {close $channel}]} {
        set failed 1
      }
      foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL|  |stage|tree)} $line]} {
          puts $line
        }
      }
      if {![regexp "clock report: $mode $corner done" $output]} {
        puts "FAIL $mode: the report did not finish at $corner"
        puts [join [lrange [split [string trim $output] "\n"] end-5 end] "\n"]
        set failed 1
      }
    }
  }
  puts [expr {$failed ? "clock report: FAIL" : "clock report: PASS"}]
  exit $failed
}

set mode $::env(CLOCK_MODE)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow_1p08V_125C"}]
set core_port [dict get {traffic clk_pll idle clk_ref shift clk_scan capture clk_scan} $mode]
set rx_port [dict get {traffic clk_rx idle clk_rx shift clk_scan capture clk_scan} $mode]
source flow/lib/design.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach file [library_files $corner] {
  read_liberty $file
}
read_def $::env(CLOCK_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are extracted as sign-off extracts them: the kit's own
# rules, which are nominal, with 12% more capacitance at the slow corner
# and 12% less at the fast one.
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
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
  write_spef $spef
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} [lindex [split $corner _] 0]]
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set channel [open $spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
  read_spef $spef
  file delete $spef
  set wires "extracted, capacitance x$scale"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
puts "tree $mode $corner: wires $wires"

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

# Edge-triggered registers and SRAM clock pins by tree, each with its
# latency midway between early and late (as the port budgets count it),
# its late arrival, and whether it is an SRAM's
set latency {}
set chains {}
set pin_name {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  lassign [clock_chain $iterm] root chain
  if {$root eq ""} continue
  set name [get_full_name $pin]
  set early [arrival $name min]
  set late [arrival $name max]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  set macro [[[$iterm getInst] getMaster] isBlock]
  dict set latency $root $name [list [expr {($early + $late) / 2}] $late $macro]
  dict set pin_name $iterm $name
  dict set chains $name $chain
}
set core_root u_clk_core_test_mux.u_cell
set rx_root u_clk_rx_test_mux.u_cell
foreach root [list $core_root $rx_root] {
  if {![dict exists $latency $root]} {
    puts "FAIL $mode insertion: no register hangs on the tree of $root at $corner"
    exit 1
  }
}

set failures 0
proc verdict {ok text} {
  global failures mode
  puts "[expr {$ok ? "PASS" : "FAIL"}] $mode $text"
  if {!$ok} {
    incr failures
  }
}

# Stage by stage along one pin's path: the late arrival at the end of each
# stage, counted from the clock port
proc stages {pin} {
  global budget mode core_root
  set marks {}
  if {$mode in {shift capture}} {
    set scan_input [[[ord::get_db_block] findInst $core_root] findITerm A1]
    foreach iterm [[$scan_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend marks {scan port buffer} [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  } else {
    lappend marks {glitch-free mux} [arrival u_clk_mux.u_out_gate/Y]
  }
  lappend marks {test mux} [arrival $core_root/X]
  set levels 0
  foreach inst [lreverse [dict get $::chains $pin]] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set time [arrival $name/[[$iterm getMTerm] getName]]
      }
    }
    if {[string match clock_trunk_* $name]} {
      set stage trunk
    } elseif {[string match clock_root* $name]} {
      set stage root
    } elseif {[string match clock_region_* $name]} {
      set stage distribution
    } elseif {[string match clock_pad* $name]} {
      set stage padding
    } elseif {[string match clock_head_* $name] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set stage head
    } elseif {[string match clock_tap_* $name]} {
      set stage tap
    } else {
      set stage {levels below}
      incr levels
    }
    # a stage of several cells ends at its last one
    if {[lindex $marks end-1] eq $stage} {
      lset marks end $time
    } else {
      lappend marks $stage $time
    }
  }
  # the last stage ends at the pin, its wire included
  lset marks end [arrival $pin]
  set previous 0.0
  set total_budget 0.0
  puts [format "  %-17s %8s %8s %8s" stage delay estimate arrival]
  foreach {stage time} $marks {
    set stage_budget [dict get $budget $stage]
    set total_budget [expr {$total_budget + $stage_budget}]
    set label [expr {$stage eq "levels below" ? "levels below ($levels)" : $stage}]
    puts [format "  %-17s %8.3f %8.2f %8.3f" $label [expr {$time - $previous}] $stage_budget $time]
    set previous $time
  }
  puts [format "  %-17s %8s %8.2f %8.3f" {total, derated} "" [expr {$total_budget * 1.05}] $previous]
}

# One tree: its insertion (the latest late arrival, SRAM clock pins
# included), the mean of its registers' latencies, which the port budgets
# and sign-off's clock figures use, and its skew over registers and SRAM
# clock pins alike, since both launch and capture on the same edges.
proc tree {label port pins skew_limit} {
  global insertion_limit corner
  set registers [dict filter $pins script {pin entry} {expr {![lindex $entry 2]}}]
  set srams [dict filter $pins script {pin entry} {lindex $entry 2}]
  set worst ""
  set insertion -1e30
  dict for {pin entry} $pins {
    if {[lindex $entry 1] > $insertion} {
      set insertion [lindex $entry 1]
      set worst $pin
    }
  }
  set middles [lmap {pin entry} $pins {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set register_middles [lmap {pin entry} $registers {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$register_middles] / [llength $register_middles]}]
  set sram_range "no SRAM clock pins"
  if {[dict size $srams]} {
    set sram_middles [lmap {pin entry} $srams {lindex $entry 0}]
    set sram_range [format "%d SRAM clock pins %.3f to %.3f ns" [dict size $srams] \
      [tcl::mathfunc::min {*}$sram_middles] [tcl::mathfunc::max {*}$sram_middles]]
  }
  puts [format "tree %s %s from %s: mean %.3f ns over %d registers, registers %.3f to %.3f ns, %s" \
    $label $corner $port $mean [dict size $registers] \
    [tcl::mathfunc::min {*}$register_middles] [tcl::mathfunc::max {*}$register_middles] $sram_range]
  verdict [expr {$insertion <= $insertion_limit}] [format "insertion: %s %.3f ns at %s from %s to %s, limit %.1f ns, margin %.3f ns" \
    $label $insertion $corner $port $worst $insertion_limit [expr {$insertion_limit - $insertion}]]
  verdict [expr {$high - $low <= $skew_limit}] [format "skew: %s %.3f ns at %s over %d registers and SRAM clock pins (%.3f to %.3f ns), limit %.1f ns" \
    $label [expr {$high - $low}] $corner [dict size $pins] $low $high $skew_limit]
  return [list $worst $mean]
}

set core [dict get $latency $core_root]
lassign [tree clk_core $core_port $core $core_skew_limit] worst mean
if {[string match slow* $corner]} {
  puts "stage by stage to the latest clk_core pin ($worst) at $corner, late arrival in ns:"
  stages $worst
}
tree clk_rx $rx_port [dict get $latency $rx_root] $rx_skew_limit

# The stream ports' registers, through the port buffers and hold buffers,
# against the mean of the core registers in the functional modes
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
if {$mode ni {shift capture}} {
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
  dict for {pin entry} $port_registers {
    set gap [expr {abs([lindex $entry 0] - $mean)}]
    if {$gap >= $off} {
      set off $gap
      set farthest $pin
    }
  }
  verdict [expr {[dict size $port_registers] > 0 && $off <= $port_register_limit}] \
    [format "port registers: %d within %.3f ns of the mean %.3f ns at %s (farthest %s), limit %.1f ns" \
    [dict size $port_registers] $off $mean $corner $farthest $port_register_limit]
}

puts "clock report: $mode $corner done"
exit [expr {$failures > 0}]
