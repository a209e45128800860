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

# the nets by class (scripts/coupling_classes.tcl). COUPLING_TIE_RULE=driver
# leaves out every spare tie, as release 1.2 did.
source scripts/coupling_classes.tcl
set tie_rule [expr {[info exists ::env(COUPLING_TIE_RULE)] ? $::env(COUPLING_TIE_RULE) : "loads"}]
if {$tie_rule ni {loads driver}} {
  puts "FAIL coupling report: COUPLING_TIE_RULE is loads or driver, not $tie_rule"
  exit 1
}
if {[catch {coupling_net_classes $block $tie_rule} net_class]} {
  puts "FAIL coupling report: $net_class"
  exit 1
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
