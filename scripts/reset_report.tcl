# Reset release of a demod layout, by mode and corner: for each reset
# synchroniser the register reset pins it reaches, their worst recovery and
# removal slack, and the buffer chain to the pin of least recovery slack.
# A mode or corner that cannot be read or timed exits 1.
#   RESET_DEF     layout (default build/demod/7_eco.def)
#   RESET_SPEF    folder of sign-off parasitics, CORNER.spef each
#                 (default build/signoff/full/parasitics)
#   RESET_MODE, RESET_CORNER  one mode at one corner; without them the
#                 script runs itself for every mode at the slow and fast
#                 corners, one process per mode
# Run from the repository with PLATFORM_DIR, SRAM_DIR and SRAM_MACROS as the
# Makefile exports them, after a whole sign-off run:
#   openroad -no_init -exit scripts/reset_report.tcl
set modes {traffic idle shift}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set def [expr {[info exists ::env(RESET_DEF)] ? $::env(RESET_DEF) : "build/demod/7_eco.def"}]
set spef_dir [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : "build/signoff/full/parasitics"}]

if {![info exists ::env(RESET_MODE)]} {
  set failed 0
  foreach corner $corners {
    set running {}
    foreach mode $modes {
      set ::env(RESET_MODE) $mode
      set ::env(RESET_CORNER) $corner
      dict set running $mode [open "|openroad -no_init -threads 1 -exit [info script] 2>@1"]
    }
    dict for {mode channel} $running {
      set output [read $channel]
      if {[catch {close $channel}]} {
        set failed 1
      }
      foreach line [split $output "\n"] {
        if {[regexp {^(reset|  )} $line]} {
          puts $line
        }
      }
      if {![regexp "reset report: $mode $corner done" $output]} {
        puts "FAIL $mode: the report did not finish at $corner"
        puts [join [lrange [split [string trim $output] "\n"] end-5 end] "\n"]
        set failed 1
      }
    }
  }
  puts [expr {$failed ? "reset report: FAIL" : "reset report: done"}]
  exit $failed
}

set mode $::env(RESET_MODE)
set corner $::env(RESET_CORNER)
set spef [file join $spef_dir $corner.spef]
foreach file [list $def $spef] {
  if {![file readable $file]} {
    puts "FAIL $mode: cannot read $file"
    exit 1
  }
}
source flow/lib/design.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach file [library_files $corner] {
  read_liberty $file
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# The reset tree below one synchroniser register: buffers and inverters, and
# the scan bypass mux, which the release enters on a data input. Every reset
# pin reached is kept with its depth in cells, and every net with the cell
# that drives it and the net before that cell.
proc reset_tree {register} {
  set reset_pins {}
  set cells 0
  set other_loads 0
  set first [[$register findITerm Q] getNet]
  set ::upstream [dict create [$first getName] {}]
  set queue [list [list $first 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        dict set reset_pins [$inst getName]/$pin $depth
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match sg13g2_mux2_* $master] && $pin in {A0 A1})} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set ::upstream [[$output getNet] getName] [list $inst [$net getName]]
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        incr other_loads
      }
    }
  }
  return [list $reset_pins $cells $other_loads]
}

proc slack_text {slack} {
  return [expr {[string is double -strict $slack] && $slack < 1e20 ? [format "%+.3f ns" $slack] : "none"}]
}

# instance names as the netlist writes them, without the DEF's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
foreach {label name} {core u_core_reset_sync.u_release.q$_DFF_PN0_ receive u_rx_reset_sync.u_release.q$_DFF_PN0_} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    puts "FAIL $mode: no synchroniser register $name"
    exit 1
  }
  lassign [reset_tree $register] reset_pins cells other_loads
  if {![dict size $reset_pins]} {
    puts "FAIL $mode: no register reset pin below $name"
    exit 1
  }
  set deepest [tcl::mathfunc::max {*}[dict values $reset_pins]]
  set source_clock [get_full_name [get_property [get_pins $name/CLK] clocks]]
  puts "reset $mode $corner $label: source $name ([expr {$source_clock eq "" ? "no clock" : $source_clock}]),\
    [dict size $reset_pins] register reset pins, $cells buffers, inverters and muxes, $other_loads other loads,\
    at most $deepest cells in series"

  # recovery (late) and removal (early) checks at the pins of this tree only
  set checked 0
  set worst {}
  foreach direction {max min} {
    dict set worst $direction [list 1e30 ""]
  }
  foreach pin [dict keys $reset_pins] {
    set sta_pin [get_pins $pin]
    set any 0
    foreach direction {max min} {
      set slack [get_property $sta_pin slack_$direction]
      if {[string is double -strict $slack] && $slack < 1e20} {
        set any 1
        if {$slack < [lindex [dict get $worst $direction] 0]} {
          dict set worst $direction [list $slack $pin]
        }
      }
    }
    incr checked $any
  }
  lassign [dict get $worst max] recovery recovery_pin
  lassign [dict get $worst min] removal removal_pin
  if {$recovery_pin eq ""} {
    puts "reset $mode $corner $label: no recovery or removal check on any of its pins in this mode"
    continue
  }
  puts "reset $mode $corner $label: $checked of [dict size $reset_pins] pins checked,\
    recovery [slack_text $recovery] at [plain $recovery_pin], removal [slack_text $removal] at [plain $removal_pin]"

  # the chain to the pin of least recovery slack, cell by cell back to the
  # register; the release is the rising edge at the reset pins
  set block [ord::get_db_block]
  set net [[[$block findInst [file dirname $recovery_pin]] findITerm RESET_B] getNet]
  set types {}
  set buffers 0
  while {[dict get $::upstream [$net getName]] ne ""} {
    lassign [dict get $::upstream [$net getName]] inst previous
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_mux2_* $cell]} {
      dict incr types [string map {sg13g2_ ""} $cell]
      incr buffers
    }
    set net [$block findNet $previous]
  }
  set types [lsort -stride 2 -index 1 -integer -decreasing $types]
  set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set q_arrival [get_property [get_pins $name/Q] arrival_max_rise]
  set arrival [get_property [get_pins $recovery_pin] arrival_max_rise]
  set type_text [join [lmap {cell count} $types {string cat "$count $cell"}] ", "]
  puts "reset $mode $corner $label: chain to [plain $recovery_pin]: $buffers buffers after the scan bypass mux ($type_text),\
    [format "%.3f ns from the clock pin, %.3f ns from Q, arrival %.3f ns" \
      [expr {$arrival - $clock_arrival}] [expr {$arrival - $q_arrival}] $arrival]"
}

puts "reset report: $mode $corner done"
