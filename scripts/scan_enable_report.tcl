# Setup and hold from scan_en to the scan enable pin of every scan flop and
# clock gate at the slow and fast corners, under constraints that leave
# scan_en free (SCAN_ENABLE_NETLIST, SCAN_ENABLE_SPEF_DIR, SCAN_ENABLE_SDC).
set build [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build/demod"}]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set netlist [setting SCAN_ENABLE_NETLIST $build/8_late_eco.v]
set spef_folder [setting SCAN_ENABLE_SPEF_DIR $build/8_late_eco_parasitics]
set sdc [setting SCAN_ENABLE_SDC constraints/capture_scan_enable.sdc]
set work [setting SCAN_ENABLE_WORK $build/scan_enable]
set corners {slow_1p08V_125C fast_1p32V_m40C}
set kinds {sg13g2_sdfrbpq* {scan flops} sg13g2_slgcp* {clock gates}}

# Each corner runs in a session of its own, side by side, each on one
# thread, because the port budgets refer to one corner's mean arrival.
if {![info exists ::env(SCAN_ENABLE_CORNER)]} {
  file delete -force $work
  file mkdir $work
  set running {}
  foreach corner $corners {
    set ::env(SCAN_ENABLE_CORNER) $corner
    lappend running $corner [open "|openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1"]
  }

  set failures {}
  foreach {corner channel} $running {
    set output [read $channel]
    set status [catch {close $channel}]
    set log [open $work/$corner.log w]
    puts -nonewline $log $output
    close $log

    set finished 0
    set found {}
    foreach line [split $output \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        pins {
          # pins corner kind expected, then timed for setup and hold as
          # scan_en falls and rises
          lassign $fields - at kind expected
          set timed [lrange $fields 4 end]
          if {[llength $fields] != 8 || $at ne $corner || ![string is integer -strict $expected]
              || [llength [lsearch -all -not -regexp $timed {^[0-9]+$}]]} {
            lappend failures "$corner: unparsed line: $line"
            continue
          }
          dict set found $kind [list $expected {*}$timed]
          if {$expected == 0} {
            lappend failures "$corner: $kind: the netlist has no scan enable pin of this kind"
          }
          foreach {check edge} {setup fall setup rise hold fall hold rise} count $timed {
            if {$count < $expected} {
              lappend failures "$corner: $kind: $count of $expected scan enable pins timed for $check as scan_en ${edge}s"
            }
          }
        }
        worst {
          # worst corner kind check edge slack pin
          lassign $fields - at kind check edge slack pin
          if {[llength $fields] != 7 || $at ne $corner || ![string is double -strict $slack]} {
            lappend failures "$corner: unparsed line: $line"
            continue
          }
          puts [format "scan enable %s %-11s %-5s scan_en %-4s slack %+8.3f ns at %s" \
            $corner $kind $check $edge $slack $pin]
          if {$slack < 0} {
            lappend failures "$corner: $kind: $check slack [format %+.3f $slack] ns as scan_en ${edge}s, at $pin"
          }
        }
        other {
          puts "scan enable $corner: [lindex $fields 2] paths from scan_en to other endpoints"
        }
        done {
          set finished 1
        }
        FAIL {
          lappend failures "$corner: [join [lrange $fields 1 end]]"
        }
      }
    }
    dict for {kind counts} $found {
      lassign $counts expected setup_fall setup_rise hold_fall hold_rise
      puts "scan enable $corner $kind: $expected scan enable pins; timed for setup $setup_fall falling,\
        $setup_rise rising; for hold $hold_fall falling, $hold_rise rising"
    }
    if {[dict size $found] != [llength [dict values $kinds]]} {
      lappend failures "$corner: pin counts for [dict size $found] of [llength [dict values $kinds]] kinds"
    }
    if {$status || !$finished} {
      lappend failures "$corner: the session did not finish, see $work/$corner.log"
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL scan enable: $failure"
    }
    exit 1
  }
  puts "scan enable: PASS under $sdc"
  exit 0
}

# one corner
set corner $::env(SCAN_ENABLE_CORNER)
source flow/lib/design.tcl

proc fail {message} {
  puts "FAIL\t$message"
  exit 1
}

foreach file [list $netlist $spef_folder/$corner.spef $sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach file [library_files $corner] {
  read_liberty $file
}
read_verilog $netlist
link_design demod
set_thread_count 1
if {[catch {read_spef $spef_folder/$corner.spef} message]} {
  fail "cannot read $spef_folder/$corner.spef: $message"
}

# The port budgets refer to the mean arrival of the propagated tree, as in
# the sign-off, so the parasitics are read before the constraints.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "cannot apply $sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Scan enable pins that scan_en must reach: every SCE pin but those tied
# off (the spare flops').
set expected {}
foreach pin [get_pins */SCE] {
  set cell [[[$pin instance] liberty_cell] name]
  set kind ""
  foreach {pattern name} $kinds {
    if {[string match $pattern $cell]} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    fail "[get_full_name $pin] is the scan enable pin of $cell, which is neither a scan flop nor a clock gate"
  }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set driver [[[[lindex $drivers 0] instance] liberty_cell] name]
    if {[string match sg13g2_tie* $driver]} {
      continue
    }
  }
  dict set expected [get_full_name $pin] $kind
}

# One path to each endpoint, by check and by edge at the port: scan_en
# falls into capture and rises back into shift.
set limit [expr {2 * [dict size $expected] + 100}]
set other 0
foreach side {max min} check {setup hold} {
  foreach edge {fall rise} {
    set timed [dict create]
    set worst [dict create]
    foreach path [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay $side \
        -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $expected $pin]} {
        incr other
        continue
      }
      set kind [dict get $expected $pin]
      set slack [get_property $path slack]
      dict set timed $kind $pin 1
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $pin]
      }
    }
    foreach kind [dict values $kinds] {
      dict set counts $kind $check,$edge [expr {[dict exists $timed $kind] ? [dict size [dict get $timed $kind]] : 0}]
      if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] slack pin
        puts [join [list worst $corner $kind $check $edge [format %.6f $slack] $pin] \t]
      }
    }
  }
}

foreach kind [dict values $kinds] {
  set total [llength [lsearch -all -exact [dict values $expected] $kind]]
  puts [join [concat pins $corner [list $kind] $total [dict values [dict get $counts $kind]]] \t]
}
puts [join [list other $corner $other] \t]
puts "done"
