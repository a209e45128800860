# Values captured in the scan capture test, over the runs that share one
# pattern file, against the rules of the flop map.
#   tclsh tests/scan/capture_coverage.tcl [-errors FILE] PATTERNS REPORT...
# Each REPORT is the capture report of one run (tb_scan_capture's
# +capture_report), and together they must cover every pattern of PATTERNS
# once. The first errors are printed, and FILE gets them all.
set limit 40

proc fail {message} {
  puts "FAIL capture coverage: $message"
  puts "0 passed, 1 failed"
  exit 1
}

set error_file ""
if {[lindex $argv 0] eq "-errors"} {
  set error_file [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
lassign $argv pattern_file
set reports [lrange $argv 1 end]
if {![llength $reports]} {
  fail "usage: tclsh tests/scan/capture_coverage.tcl \[-errors FILE\] PATTERNS REPORT..."
}
set errors_out ""
if {$error_file ne "" && [catch {open $error_file w} errors_out]} {
  fail "cannot write $error_file"
}
if {[catch {open $pattern_file} channel]} {
  fail "cannot read $pattern_file"
}
if {[gets $channel line] < 0 || ![regexp {^patterns (\d+) chains \d+$} $line -> pattern_count]} {
  fail "$pattern_file does not open with its pattern count"
}
close $channel

# sums over the runs
set names {}
set run_patterns {}
foreach report $reports {
  if {[catch {open $report} channel]} {
    fail "cannot read $report"
  }
  if {[gets $channel line] < 0 || ![regexp {^patterns (\d+) (\d+)$} $line -> first count]} {
    fail "$report does not open with its patterns"
  }
  for {set pattern $first} {$pattern < $first + $count} {incr pattern} {
    lappend run_patterns $pattern
  }
  set flops 0
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} {
      fail "$report: cannot read the line \"$line\""
    }
    lassign $line name rule ones zeros first_one first_zero
    incr flops
    if {![info exists rule_of($name)]} {
      if {$report ne [lindex $reports 0]} {
        fail "$report names $name, which the first report does not"
      }
      lappend names $name
      set rule_of($name) $rule
      set captured($name,1) 0
      set captured($name,0) 0
    } elseif {$rule_of($name) ne $rule} {
      fail "$report gives $name the rule $rule, the first report $rule_of($name)"
    }
    foreach value {1 0} total [list $ones $zeros] first_at [list $first_one $first_zero] {
      if {$total > 0 && (![info exists first_seen($name,$value)] || $first_at < $first_seen($name,$value))} {
        set first_seen($name,$value) $first_at
      }
      incr captured($name,$value) $total
    }
  }
  close $channel
  if {$flops != [llength $names]} {
    fail "$report has $flops flops, the first report [llength $names]"
  }
}
set run_patterns [lsort -integer $run_patterns]
set all_patterns {}
for {set pattern 0} {$pattern < $pattern_count} {incr pattern} {
  lappend all_patterns $pattern
}

# each flop against its rule
set errors 0
proc error_line {text} {
  global errors limit errors_out
  if {[incr errors] <= $limit} {
    puts "ERROR: $text"
  }
  if {$errors_out ne ""} {
    puts $errors_out "ERROR: $text"
  }
}
if {$run_patterns ne $all_patterns} {
  error_line "the runs took [llength $run_patterns] patterns, not each of the $pattern_count in $pattern_file once"
}
set both 0
set compared 0
foreach name $names {
  set rule $rule_of($name)
  if {$rule eq "unknown"} {
    continue
  }
  incr compared
  set took {}
  foreach value {0 1} {
    if {$captured($name,$value) > 0} {
      lappend took $value
    }
  }
  if {[llength $took] == 2} {
    incr both
  }
  incr taken($rule,[join $took ""])
  switch $rule {
    both {
      foreach value {0 1} {
        if {$value ni $took} {
          error_line "$name captured no $value in [llength $run_patterns] patterns and is not on the list of flops that take one value"
        }
      }
    }
    never0 - never1 {
      set never [string index $rule end]
      set other [expr {1 - $never}]
      if {$never in $took} {
        error_line "$name is listed as never capturing $never but captured $never, first in pattern $first_seen($name,$never)"
      }
      if {$other ni $took} {
        error_line "$name is listed as capturing $other alone but captured no $other in [llength $run_patterns] patterns"
      }
    }
    never {
      foreach value $took {
        error_line "$name is listed as capturing neither value but captured $value, first in pattern $first_seen($name,$value)"
      }
    }
    notboth {
      if {[llength $took] == 2} {
        error_line "$name is on the list of flops that take one value but captured both, 1 first in pattern\
          $first_seen($name,1) and 0 in pattern $first_seen($name,0)"
      }
    }
    default {
      fail "unknown rule $rule for $name"
    }
  }
}
if {$errors > $limit} {
  puts "ERROR: [expr {$errors - $limit}] more errors[expr {$error_file eq "" ? "" : ", all in $error_file"}]"
}
if {$errors_out ne ""} {
  close $errors_out
}

set summary {}
foreach rule {never0 never1 never notboth} {
  foreach took {"" 0 1 01} {
    if {[info exists taken($rule,$took)]} {
      lappend summary "$rule [expr {$took eq "" ? "none" : $took}] $taken($rule,$took)"
    }
  }
}
puts "capture coverage: [llength $run_patterns] patterns, $compared compared flops, $both captured 0 and 1;\
  listed flops by rule and values taken: [join $summary {, }]"
if {$errors} {
  puts "FAIL capture coverage: $errors errors"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS capture coverage"
puts "1 passed, 0 failed"
