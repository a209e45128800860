# Checks that stop a layout stage

proc fail {message} {
  error "FLOW CHECK FAILED: $message"
}

# Every name in the constraints must match an object, so the timer's
# warnings while they are read stop the stage.
proc read_constraints {sdc log {mode ""}} {
  log_begin $log
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  log_end
  set channel [open $log]
  # Where a mode has several scenes, a query without one takes the first
  # (STA-1556), which the port budgets' helper does on purpose.
  set warnings [regexp -all -inline -line {^\[WARNING STA-(?!1556\]).*$} [read $channel]]
  close $channel
  if {[llength $warnings]} {
    fail "$sdc: [join $warnings {; }]"
  }
}

# Lines of check_setup under one warning, the names it lists
proc setup_findings {flag} {
  with_output_to_variable text { check_setup $flag -verbose }
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "  *" $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}

# A pin or port counts as constrained when a setup check or a delay bound
# times some path through it.
proc has_timed_path {direction objects} {
  if {![llength $objects]} {
    return 0
  }
  foreach path_end [find_timing_paths $direction $objects -path_delay max] {
    if {[$path_end slack] < 1e20} {
      return 1
    }
  }
  return 0
}

proc check_constraints {} {
  set bad {}
  foreach pin [setup_findings -unconstrained_endpoints] {
    # scan data pins wait for the chains until after global placement
    if {[string match */SCD $pin]} {
      set inst [[ord::get_db_block] findInst [string range $pin 0 end-4]]
      if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} continue
    }
    if {![has_timed_path -to [get_pins -quiet $pin]] && ![has_timed_path -to [get_ports -quiet $pin]]} {
      lappend bad "endpoint $pin"
    }
  }
  foreach port [setup_findings -no_input_delay] {
    if {![has_timed_path -from [get_ports $port]]} {
      lappend bad "input $port"
    }
  }
  foreach port [setup_findings -no_output_delay] {
    if {![has_timed_path -to [get_ports $port]]} {
      lappend bad "output $port"
    }
  }
  foreach flag {-no_clock -loops -generated_clocks} {
    foreach name [setup_findings $flag] {
      lappend bad "[string range $flag 1 end] $name"
    }
  }
  if {[llength $bad]} {
    fail "unconstrained: [join [lrange $bad 0 19] {, }] ([llength $bad] in all)"
  }
  puts "constraints: every endpoint and port is timed"
}

# Macros lie inside the core, on the manufacturing grid, fixed, unrotated
# (R0 or MX) and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro $name is in [$inst getOrient]; only R0 and MX keep its pins on Metal2 across the rows"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    foreach coordinate $corners {
      if {$coordinate % $grid} {
        fail "macro $name is off the manufacturing grid"
      }
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed, unrotated, inside the core and apart"
}

# Every supply pin is on its net, and each net's grid is one piece.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, grids of $nets whole"
}
