# clk_core insertion at the slow corner in traffic: the placement estimate
# of a tree, with the clock stage's wire figures, against the routed tree on
# its sign-off extraction. Prints PASS or FAIL, and exits 1 on FAIL.
#   ESTIMATE_DEF     tree before routing (4_cts.def)
#   ESTIMATE_COMMAND the program that makes the estimate, by default
#                    OpenROAD; the clock stage's own layout tool gives the
#                    estimate that the trees are built on
#   ROUTED_DEF       routed layout (7_eco.def), and ROUTED_SPEF its slow SPEF
#   CLOCK_WIRE_RC    "R C" in kohm/um and pF/um, in place of the clock
#                    stage's own figures from flow/demod/settings.tcl
set tolerance 0.1
set corner slow_1p08V_125C

# Each side is timed in a run of its own, one after the other.
if {![info exists ::env(ESTIMATE_SIDE)]} {
  foreach name {ESTIMATE_DEF ROUTED_DEF ROUTED_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "FAIL clock estimate: $name is not set or not readable"
      exit 1
    }
  }
  set figures {}
  foreach side {estimate routed} {
    set ::env(ESTIMATE_SIDE) $side
    set command "openroad -no_init -exit"
    if {$side eq "estimate" && [info exists ::env(ESTIMATE_COMMAND)]} {
      set command $::env(ESTIMATE_COMMAND)
    }
    set channel [open "|$command [info script] 2>@1"]
    set output [read $channel]
    set failed [catch {close $channel}]
    set line [lindex [regexp -all -inline -line {^insertion .*$} $output] end]
    if {$failed || ![regexp {^insertion (\S+) mean ([-0-9.]+) latest ([-0-9.]+) over (\d+) registers (.*)$} $line \
          -> label mean latest count latest_pin]} {
      puts "FAIL clock estimate: the $side side did not finish"
      puts [join [lrange [split [string trim $output] "\n"] end-5 end] "\n"]
      exit 1
    }
    puts [string trim [lindex [regexp -all -inline -line {^wires .*$} $output] end]]
    puts $line
    dict set figures $side [list $mean $latest $count]
  }
  lassign [dict get $figures estimate] estimate_mean estimate_latest estimate_count
  lassign [dict get $figures routed] routed_mean routed_latest routed_count
  set mean_error [expr {$estimate_mean - $routed_mean}]
  set latest_error [expr {$estimate_latest - $routed_latest}]
  set ok [expr {abs($mean_error) <= $tolerance && abs($latest_error) <= $tolerance}]
  puts [format "%s clock estimate: clk_core at %s in traffic, estimate minus routed: mean %+.3f ns (%.3f against %.3f),\
latest %+.3f ns (%.3f against %.3f), limit %.1f ns" [expr {$ok ? "PASS" : "FAIL"}] $corner \
    $mean_error $estimate_mean $routed_mean $latest_error $estimate_latest $routed_latest $tolerance]
  exit [expr {!$ok}]
}

# one side: the design, its wires and the traffic constraints
set side $::env(ESTIMATE_SIDE)
source flow/lib/design.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach file [library_files $corner] {
  read_liberty $file
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
if {$side eq "estimate"} {
  read_def $::env(ESTIMATE_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_RC)]} {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
  } else {
    source flow/demod/settings.tcl
    set resistance $clock_wire_resistance
    set capacitance $clock_wire_capacitance
  }
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  set wires "placement estimate of $::env(ESTIMATE_DEF), clock wires $resistance kohm/um $capacitance pF/um"
} else {
  read_def $::env(ROUTED_DEF)
  set wires "extraction $::env(ROUTED_SPEF) on $::env(ROUTED_DEF)"
}
set ::clock_tree_built 1
read_sdc constraints/traffic.sdc
set_propagated_clock [all_clocks]
if {$side eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(ROUTED_SPEF)
}
report_worst_slack -max > /dev/null
puts "wires $side: $wires"

# The clock pins below the core test mux, through the tree's buffers and
# clock gates
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set output ""
    foreach candidate [[$iterm getInst] getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output ne "" && ![$master isBlock] && [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [$master getName]]} {
      lappend pins {*}[tree_pins [$output getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
set block [ord::get_db_block]
set tree {}
foreach iterm [tree_pins [[[$block findInst u_clk_core_test_mux.u_cell] findITerm X] getNet]] {
  dict set tree $iterm 1
}

# Registers only, each at its latency midway between early and late, as
# the port budgets and the clock report take it; the latest is the late
# arrival.
set sum 0.0
set count 0
set latest -1e30
set latest_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $tree $iterm] || [[[$iterm getInst] getMaster] isBlock]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "clock estimate: no arrival at [get_full_name $pin]"
    exit 1
  }
  set sum [expr {$sum + ($early + $late) / 2}]
  incr count
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "clock estimate: no register below u_clk_core_test_mux.u_cell"
  exit 1
}
puts [format "insertion %s mean %.3f latest %.3f over %d registers %s" $side [expr {$sum / $count}] $latest $count $latest_pin]
