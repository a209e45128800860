# Coupling capacitance on the asynchronous reset, clock and clock-mux nets
# of a routed demod layout, one line a net.
#   COUPLING_DEF    routed layout (default build/demod/7_eco.def)
#   COUPLING_TABLE  CSV table to write (default build/demod/coupling.csv)
#   COUPLING_RULES  extraction rules (default the kit's, as the sign-off)
# Run from the repository with PLATFORM_DIR, SRAM_DIR and SRAM_MACROS set:
#   openroad -no_init -threads 4 -exit scripts/coupling_report.tcl
set def [expr {[info exists ::env(COUPLING_DEF)] ? $::env(COUPLING_DEF) : "build/demod/7_eco.def"}]
set table [expr {[info exists ::env(COUPLING_TABLE)] ? $::env(COUPLING_TABLE) : "build/demod/coupling.csv"}]
set rules [expr {[info exists ::env(COUPLING_RULES)] ? $::env(COUPLING_RULES) :
  "$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"}]
if {![file readable $def]} {
  puts "FAIL coupling report: cannot read $def"
  exit 1
}
source flow/lib/design.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_libraries slow_1p08V_125C
read_def $def
set block [ord::get_db_block]

# extraction as the sign-off runs it (scripts/extract.tcl), except that no
# coupling is grounded for being small
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -coupling_threshold 0

# net classes, the first class given to a net kept
set net_class [dict create]
proc add_net {net class} {
  if {$net ne "NULL" && ![dict exists $::net_class [$net getName]]} {
    dict set ::net_class [$net getName] $class
  }
}

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}
}

# Forward from a net. A clock walk goes through buffers, inverters, delay
# cells, the data inputs of two-input muxes, clock gates entered on CLK and
# the cells of the glitch-free mux. A reset walk goes through every cell but
# a register, and keeps only the nets that reach a reset or set pin, so
# that the logic which uses a released reset as data is left out.
proc walk {start class kind} {
  set queue [list $start]
  set order {}
  set next [dict create]
  set reaches [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $next [$net getName]]} continue
    dict set next [$net getName] {}
    dict set reaches [$net getName] 0
    lappend order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $master]} {
        if {$pin in {RESET_B SET_B}} {
          dict set reaches [$net getName] 1
        }
        continue
      }
      if {$kind eq "clock"} {
        set follow [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $cell] || ([string match sg13g2_mux2_* $cell] && $pin in {A0 A1})
          || ([regexp {^sg13g2_s?lgcp} $cell] && $pin eq "CLK") || [string match u_clk_mux.* [$inst getName]]}]
        if {!$follow} continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend next [$net getName] [[$output getNet] getName]
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$kind eq "reset"} {
    set changed 1
    while {$changed} {
      set changed 0
      dict for {name children} $next {
        if {[dict get $reaches $name]} continue
        foreach child $children {
          if {[dict get $reaches $child]} {
            dict set reaches $name 1
            set changed 1
            break
          }
        }
      }
    }
  }
  foreach net $order {
    if {$kind eq "clock" || [dict get $reaches [$net getName]]} {
      add_net $net $class
    }
  }
}

# glitch-free mux: stage outputs, their clears, its gates and output
foreach inst [$block getInsts] {
  if {![regexp {^u_clk_mux\.u_(pll|ref)_(stage|gate|inv)|^u_clk_mux\.u_out_gate} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "RESET_B"} {
      add_net [$iterm getNet] clock_mux
    }
  }
}

# reset trees below the synchronisers, then the reset ports' own nets
foreach {class name} {reset_core u_core_reset_sync.u_release.q$_DFF_PN0_ reset_rx u_rx_reset_sync.u_release.q$_DFF_PN0_} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    puts "FAIL coupling report: no synchroniser register $name"
    exit 1
  }
  walk [[$register findITerm Q] getNet] $class reset
}
foreach port {rst_n rx_rst_n} {
  walk [[$block findBTerm $port] getNet] reset_port reset
}

# Registers without a functional reset hold their reset pins at a tie
# cell's level, through buffers that repair put in. A spare group's tie
# counts by its loads: one that holds only spares is left out, since a
# spare's state matters only once a change uses it, and one that a
# metal-only change gave a register's reset pin is a reset net.
# COUPLING_TIE_RULE=driver leaves out every spare tie, as release 1.2 did.
set tie_rule [expr {[info exists ::env(COUPLING_TIE_RULE)] ? $::env(COUPLING_TIE_RULE) : "loads"}]
if {$tie_rule ni {loads driver}} {
  puts "FAIL coupling report: COUPLING_TIE_RULE is loads or driver, not $tie_rule"
  exit 1
}
proc holds_register_reset {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]] && [[$iterm getMTerm] getName] in {RESET_B SET_B}
        && ![string match spare_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && (![string match spare_* [$inst getName]]
              || ($tie_rule eq "loads" && [holds_register_reset [$iterm getNet]]))} {
        walk [$iterm getNet] reset_tie reset
      }
    }
  }
}

# clock trees from the clock ports, and the test muxes' selects
foreach port {clk_pll clk_ref clk_rx clk_scan} {
  walk [[$block findBTerm $port] getNet] clock clock
}
foreach inst [$block getInsts] {
  if {[string match u_clk_*_test_mux.* [$inst getName]]} {
    add_net [[$inst findITerm S] getNet] clock_select
  }
}

# Liberty input capacitance of a cell's pin at the slow corner, in fF
proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_fF($key)]} {
    set ::pin_fF($key) 0.0
    if {[$iterm isInputSignal]} {
      set pins [get_lib_pins -quiet */$key]
      if {[llength $pins]} {
        set ::pin_fF($key) [expr {1000.0 * [get_property [lindex $pins 0] capacitance]}]
      }
    }
  }
  return $::pin_fF($key)
}

set out [open $table w]
puts $out "class,net,driver,loads,wire_ground_fF,pin_fF,coupled_fF,total_fF,coupled_fraction,largest_aggressor,largest_aggressor_fF,largest_fraction"
set classes {reset_core reset_rx reset_port reset_tie clock clock_mux clock_select}
set count [dict create]
set worst [dict create]
dict for {name class} $net_class {
  set net [$block findNet $name]
  set ground [$net getTotalCapacitance]
  set pins 0.0
  set loads 0
  set driver port
  foreach iterm [$net getITerms] {
    set pins [expr {$pins + [pin_capacitance $iterm]}]
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  # coupling to each other net, summed over the node pairs
  set coupled 0.0
  set aggressors [dict create]
  foreach node [$net getCapNodes] {
    foreach segment [$node getCCSegs] {
      set value [$segment getCapacitance]
      set other [[$segment getSourceNet] getName]
      if {$other eq $name} {
        set other [[$segment getTargetNet] getName]
      }
      set coupled [expr {$coupled + $value}]
      if {![dict exists $aggressors $other]} {
        dict set aggressors $other 0.0
      }
      dict set aggressors $other [expr {[dict get $aggressors $other] + $value}]
    }
  }
  set largest ""
  set largest_value 0.0
  dict for {other value} $aggressors {
    if {$value > $largest_value} {
      set largest $other
      set largest_value $value
    }
  }
  set total [expr {$ground + $pins + $coupled}]
  set fraction [expr {$total > 0 ? $coupled / $total : 0.0}]
  puts $out [format "%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%.4f,%s,%.3f,%.4f" $class $name $driver $loads $ground $pins \
    $coupled $total $fraction [expr {$largest eq "" ? "none" : $largest}] $largest_value \
    [expr {$total > 0 ? $largest_value / $total : 0.0}]]
  dict incr count $class
  if {![dict exists $worst $class] || $fraction > [lindex [dict get $worst $class] 1]} {
    dict set worst $class [list $name $fraction]
  }
}
close $out

foreach class $classes {
  if {![dict exists $count $class]} {
    puts "FAIL coupling report: no net of class $class"
    exit 1
  }
  lassign [dict get $worst $class] name fraction
  puts [format "coupling %-12s %5d nets, highest coupled fraction %.3f on %s" $class [dict get $count $class] $fraction $name]
}
puts "coupling report: $table written from $def with [file tail $rules]"
