# Worst setup paths at the slow corner and worst hold paths at the fast
# corner of a routed demod, by mode, as a CSV table for the run records.
#   openroad -no_init -exit scripts/worst_paths.tcl   (from the repository)
# WORST_NETLIST, WORST_SPEF_DIR and WORST_CSV name the inputs and the table.
# With WORST_SIGNOFF (a sign-off report.json) each worst slack must be
# within WORST_TOLERANCE ns of the sign-off figure.
package require json
package require csv

set build [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build/demod"}]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set netlist [setting WORST_NETLIST $build/7_eco.v]
set spef_folder [setting WORST_SPEF_DIR $build/7_eco_parasitics]
set table [setting WORST_CSV $build/worst_paths.csv]
set path_count 3

# Each corner runs in a session of its own, because the latencies of
# several corners loaded together get mixed in the port budgets.
set corner_sides {slow_1p08V_125C max fast_1p32V_m40C min}

if {![info exists ::env(WORST_SESSION)]} {
  set modes [setting WORST_MODES [concat {traffic idle shift} \
    [expr {[file exists constraints/capture.sdc] ? "capture" : ""}]]]
  set jobs [setting WORST_JOBS 2]
  set work [file rootname $table]_sessions
  file delete -force $table $work
  file mkdir $work

  set sessions {}
  foreach mode $modes {
    foreach corner [dict keys $corner_sides] {
      lappend sessions [list $mode $corner]
    }
  }

  # sessions side by side, each on one thread
  set failures {}
  set rows {}
  set worst {}
  set running {}
  while {[llength $sessions] || [llength $running]} {
    while {[llength $running] < $jobs && [llength $sessions]} {
      set session [lindex $sessions 0]
      set sessions [lrange $sessions 1 end]
      set ::env(WORST_SESSION) $session
      lappend running [list $session [open "|openroad -no_init -no_splash -exit [info script] 2>@1"]]
    }
    lassign [lindex $running 0] session channel
    set running [lrange $running 1 end]
    lassign $session mode corner
    set output [read $channel]
    set status [catch {close $channel}]
    set log [open $work/${mode}_$corner.log w]
    puts -nonewline $log $output
    close $log

    set problems {}
    set found 0
    set finished 0
    foreach line [split $output \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        path {
          # mode corner check rank slack start end launch capture logic
          # buffers data wire launch_latency capture_latency
          if {[llength $fields] != 16 || [lrange $fields 1 2] ne $session} {
            lappend problems "unparsed line: $line"
            continue
          }
          foreach at {5 10 11 12 13 14 15} {
            set value [lindex $fields $at]
            if {![string is double -strict $value] && !($at >= 14 && $value eq "")} {
              lappend problems "unparsed line: $line"
            }
          }
          lappend rows [lrange $fields 1 end]
          incr found
        }
        worst {
          if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
            lappend problems "unparsed line: $line"
          } else {
            dict set worst $mode $corner [lrange $fields 3 4]
          }
        }
        done {
          set finished 1
        }
        FAIL {
          lappend problems [join [lrange $fields 1 end]]
        }
      }
    }
    if {![llength $problems] && ($status || !$finished)} {
      lappend problems "the session did not finish, see $work/${mode}_$corner.log"
    }
    if {![llength $problems] && $found != $path_count} {
      lappend problems "$found paths reported, not $path_count"
    }
    foreach problem $problems {
      lappend failures "$mode at $corner: $problem"
    }
  }

  # worst slack against the sign-off run's figures
  set signoff [setting WORST_SIGNOFF ""]
  set tolerance [setting WORST_TOLERANCE 0.001]
  if {$signoff ne ""} {
    if {[catch {
      set channel [open $signoff]
      set figures [dict get [json::json2dict [read $channel]] figures]
      close $channel
    } message]} {
      lappend failures "cannot read the figures of $signoff: $message"
      set figures {}
    }
    dict for {mode corners} $worst {
      dict for {corner found} $corners {
        lassign $found side slack
        set key [dict get {max setup min hold} $side]_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
          lappend failures "$signoff has no $key"
          continue
        }
        set off [expr {$slack - [dict get $figures $key]}]
        puts [format "sign-off %s %s %s slack %.6f ns, sign-off %.6f ns, off by %+.6f ns" \
          [dict get {max setup min hold} $side] $mode $corner $slack [dict get $figures $key] $off]
        if {abs($off) > $tolerance} {
          lappend failures "$key is off by [format %+.6f $off] ns, more than $tolerance ns"
        }
      }
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL worst paths: $failure"
    }
    exit 1
  }

  set channel [open $table w]
  set header {mode corner check rank slack_ns startpoint endpoint launch_clock capture_clock logic_cells
    buffers data_path_ns wire_percent launch_latency_ns capture_latency_ns}
  puts $channel [csv::join $header]
  puts [csv::join $header]
  foreach row $rows {
    lassign $row mode corner check rank slack start end launch capture logic buffers data wire \
      launch_latency capture_latency
    set share [expr {$data > 0 ? [format %.0f [expr {100.0 * $wire / $data}]] : ""}]
    set line [csv::join [list $mode $corner $check $rank $slack $start $end $launch $capture $logic \
      $buffers $data $share $launch_latency $capture_latency]]
    puts $channel $line
    puts $line
  }
  close $channel
  puts "worst paths: [llength $rows] paths in $table"
  exit 0
}

# one mode at one corner
lassign $::env(WORST_SESSION) mode corner
set side [dict get $corner_sides $corner]
source flow/lib/design.tcl

proc fail {message} {
  puts "FAIL\t$message"
  exit 1
}

set spef $spef_folder/$corner.spef
set sdc constraints/$mode.sdc
foreach file [list $netlist $spef $sdc] {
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
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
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
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "worst\t%s\t%s\t%s\t%.6f" $mode $corner $side [worst_slack -$side]]

# The JSON report gives the clock paths and the cells; the path objects of
# the same search give the data arrivals, which the report rounds to four
# digits.
set search [list -path_delay $side -group_path_count $path_count]
set report [file rootname $table]_sessions/${mode}_$corner.json
file mkdir [file dirname $report]
report_checks {*}$search -format json > $report
set channel [open $report]
set text [read $channel]
close $channel

# The search's own messages land in the report ahead of the JSON.
set at [string first "\{\"checks\"" $text]
foreach line [split [string range $text 0 [expr {$at - 1}]] \n] {
  if {$line ne "" && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
    fail "cannot parse $report: $line"
  }
}
set text [string range $text $at end]

# A new search frees the path objects of the one before, so the report
# comes first.
set ends [find_timing_paths {*}$search]
if {[catch {dict get [json::json2dict $text] checks} checks] || [llength $checks] != [llength $ends]} {
  fail "cannot parse $report"
}

# a clock, and its edge where that is the falling one
proc clock_name {check side} {
  if {![dict exists $check ${side}_clock]} {
    return ""
  }
  set name [dict get $check ${side}_clock]
  if {[dict get $check ${side}_clock_edge] eq "fall"} {
    append name " (fall)"
  }
  return $name
}

set ranked {}
foreach end $ends check $checks {
  lappend ranked [list [expr {[$end slack] * 1e9}] $end $check]
}
set rank 0
foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
  lassign $item slack end check
  incr rank
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set start [get_full_name $first]
  set finish [get_full_name [get_property [lindex $points end] pin]]
  if {[catch {
    if {$start ne [dict get $check startpoint] || $finish ne [dict get $check endpoint]} {
      error "the report and the search disagree on $start to $finish"
    }
    set launch_clock [clock_name $check source]
    set capture_clock [clock_name $check target]
    set clock_points [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
    set capture_points [expr {[dict exists $check target_clock_path] ? [dict get $check target_clock_path] : {}}]
    set reported_start [dict get [lindex [dict get $check source_path] 0] arrival]
  } message]} {
    fail "cannot parse $report: $message"
  }

  # The data path starts at the port, or at the launching clock pin, so a
  # register's or an SRAM's clock to output delay counts as cell delay.
  set arrival [expr {[[lindex $points 0] arrival] * 1e9}]
  if {abs($arrival - $reported_start * 1e9) > max(0.001, 0.001 * abs($arrival))} {
    fail "the arrival at $start in $report differs from the search's"
  }
  set launch_latency ""
  set capture_latency ""
  set cell 0.0
  set wire 0.0
  if {[llength $clock_points] && ![$first is_top_level_port]} {
    set clock_pin [dict get [lindex $clock_points end] arrival]
    set launch_latency [format %.3f [expr {($clock_pin - [dict get [lindex $clock_points 0] arrival]) * 1e9}]]
    set cell [expr {$arrival - $clock_pin * 1e9}]
  }
  if {[llength $capture_points]} {
    set capture_latency [format %.3f [expr {([dict get [lindex $capture_points end] arrival] \
      - [dict get [lindex $capture_points 0] arrival]) * 1e9}]]
  }

  # Cells on the data path, and the delay inside them against that of the
  # nets. A net's delay is its RC delay alone: the load of a long wire
  # shows in the delay of the cell that drives it.
  set logic 0
  set buffers 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {([$point arrival] - [$previous arrival]) * 1e9}]
    set from [get_property $previous pin]
    if {![$pin is_top_level_port] && ![$from is_top_level_port] && [$pin instance] eq [$from instance]} {
      set cell [expr {$cell + $delay}]
      set view [[$pin instance] liberty_cell]
      if {$view ne "NULL" && [$view is_buffer]} {
        incr buffers
      } else {
        incr logic
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }

  set role [expr {[$end is_path_delay] ? "[dict get {max max min min} $side] delay" : [$end check_role]}]
  puts [join [list path $mode $corner $role $rank [format %.3f $slack] $start $finish $launch_clock $capture_clock \
    $logic $buffers [format %.3f [expr {$cell + $wire}]] [format %.3f $wire] $launch_latency $capture_latency] \t]
}
puts "done"
