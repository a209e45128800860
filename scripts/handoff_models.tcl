# A hand-off timing model against the flat routed block, port group by port group
#   HANDOFF_DIR=VIEWS HANDOFF_MODE=MODE HANDOFF_CORNER=CORNER sta -exit scripts/handoff_models.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "$mode at $corner"

# A model may be off the flat figures by 20 ps either way: 8% of the
# smallest setup uncertainty (traffic, 250 ps) and less than half the hold
# uncertainty (50 ps).
set tolerance 0.020

proc fail {message} {
  puts "FAIL models $::label: $message"
  exit 1
}

set model $views/demod_${mode}_$corner.lib
set sdc $views/demod_${mode}_$corner.sdc
set figures $views/demod_port_slack_$corner.txt
set netlist $views/demod_logic.v
foreach file [list $model $sdc $figures $netlist] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set work $views/work/models
file mkdir $work

# flat figures of the hand-off constraints
set flat {}
set channel [open $figures]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq "" || [lindex $line 0] eq "clock"} continue
  if {[llength $line] != 5 || [lindex $line 0] ni {block handoff}} {
    fail "unreadable line in $figures: $line"
  }
  lassign $line constraints line_mode group setup hold
  if {$constraints eq "handoff" && $line_mode eq $mode} {
    dict set flat $group [list $setup $hold]
  }
}
close $channel

# The model stands as a cell under a wrapper with the block's ports, from
# the netlist's declarations.
set channel [open $netlist]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations $direction [string trim $range] $name
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  fail "no port declarations in $netlist"
}
set wrapper $work/demod_model_${mode}_$corner.v
set channel [open $wrapper w]
puts $channel "module demod_model ([join [lmap {d r n} $declarations {set n}] {, }]);"
foreach {direction range name} $declarations {
  puts $channel "  $direction $range $name;"
}
puts $channel "  demod u_block ([join [lmap {d r n} $declarations {string cat .$n ( $n )}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
read_liberty $model
read_verilog $wrapper
link_design demod_model

# The model has no inner pins, so the constraints on them (case analysis
# of the mux stages) are left out: the model was written in its mode.
set channel [open $sdc]
set kept {}
set left_out 0
foreach line [split [read $channel] "\n"] {
  if {[string match "*get_pins*" $line]} {
    incr left_out
    continue
  }
  lappend kept $line
}
close $channel
set port_sdc $work/demod_${mode}_$corner.ports.sdc
set channel [open $port_sdc w]
puts $channel [join $kept "\n"]
close $channel

set log $work/demod_${mode}_$corner.sdc.log
log_begin $log
read_sdc $port_sdc
log_end
set channel [open $log]
set warnings [regexp -all -inline -line -nocase {^\[?(warning|error).*$} [read $channel]]
close $channel
if {[llength $warnings]} {
  fail "the constraints do not read on the model: [lindex $warnings 0]"
}

source [file join [file dirname [info script]] handoff_ports.tcl]

# ports that a set_max_delay of the hand-off constraints bounds with the
# clock latency left out, or that case analysis holds
set bounded {}
foreach line [split [read [set channel [open $sdc]]] "\n"] {
  if {[regexp {^(set_max_delay -ignore_clock_latency|set_case_analysis)} $line]} {
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend bounded {*}$name
    }
  }
}
close $channel

# A pin of the model has clocked arcs if its group holds a timing group,
# or another pin's arc names it.
set channel [open $model]
set model_text [read $channel]
close $channel
proc clocked_arcs {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    fail "no pin $port in the model"
  }
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  expr {[regexp {timing\s*\(\s*\)} $body] || [regexp "related_pin\\s*:\\s*\"$port\"" $text]}
}

set misses 0
foreach {group direction names} $port_groups {
  if {![dict exists $flat $group]} {
    fail "no flat figure for $group in $figures"
  }
  lassign [dict get $flat $group] flat_setup flat_hold
  set model_setup [group_slack "" $direction $names max]
  set model_hold [group_slack "" $direction $names min]

  # An asynchronous port must have no arc in the model and a bound in the
  # constraints, which the flat block meets.
  if {$group in $asynchronous_groups} {
    set unbounded [lmap name $names {expr {$name in $bounded ? [continue] : $name}}]
    set timed [lmap name $names {expr {[clocked_arcs $model_text $name] ? $name : [continue]}}]
    if {[llength $timed]} {
      set verdict "MISS, clocked arcs in the model on $timed"
      incr misses
    } elseif {$model_hold ne "none"} {
      set verdict "MISS, asynchronous but timed in the model"
      incr misses
    } elseif {[llength $unbounded]} {
      set verdict "MISS, no set_max_delay bound on $unbounded"
      incr misses
    } elseif {$flat_setup ne "none" && $flat_setup < 0} {
      set verdict "MISS, the flat block misses the bound"
      incr misses
    } else {
      set verdict "ok, asynchronous: no arc in the model, bound in the constraints"
    }
    puts [format "%-8s %-16s %-14s %-5s model %10s flat %10s  %s" $mode $corner $group bound \
      [expr {[llength $timed] ? "arcs" : "no arcs"}] $flat_setup $verdict]
    continue
  }
  foreach check {setup hold} {
    set flat_value [set flat_$check]
    set model_value [set model_$check]
    if {$flat_value eq "none" && $model_value eq "none"} {
      set verdict "ok, untimed in both"
    } elseif {$flat_value eq "none" || $model_value eq "none"} {
      set verdict "MISS, timed in one only"
      incr misses
    } elseif {abs($model_value - $flat_value) > $tolerance} {
      set verdict [format "MISS, %+.4f ns" [expr {$model_value - $flat_value}]]
      incr misses
    } else {
      set verdict [format "ok, %+.4f ns" [expr {$model_value - $flat_value}]]
    }
    puts [format "%-8s %-16s %-14s %-5s model %10s flat %10s  %s" $mode $corner $group $check \
      $model_value $flat_value $verdict]
  }
}
if {$misses} {
  fail "$misses figures off the flat block by more than [format %.3f $tolerance] ns, or asynchronous ports timed"
}
puts "PASS models $label: every synchronous port group within [format %.3f $tolerance] ns of the flat block,\
  the asynchronous ones without arcs and bound by the constraints ($left_out lines on inner pins left out)"
