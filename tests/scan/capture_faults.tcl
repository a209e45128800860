# Bad inputs for the scan capture test.
#   tclsh tests/scan/capture_faults.tcl late_clock NETLIST SDF DELAY UNKNOWN OUT_SDF OUT_FLOPS
#     a copy of SDF in which the clock reaches some flops DELAY ns late, on
#     the wire from their clock buffer. These are the flops not on the list
#     UNKNOWN whose scan input comes from a scan_in port or a lockup latch,
#     so that it holds for half a clk_scan period after the edge and the
#     shift still works. OUT_FLOPS gets their names.
#   tclsh tests/scan/capture_faults.tcl list UNKNOWN ORDER OUT
#     a copy of the list without its first chain flop and with the first
#     chain flop that it does not name
#   tclsh tests/scan/capture_faults.tcl missing LIST OUT
#     a copy of either list that also names, at its end, a flop that no
#     netlist has
#   tclsh tests/scan/capture_faults.tcl one_value ONE_VALUE FIRST PATTERNS UNKNOWN OUT
#     a copy of the list of flops that take one value without the first
#     name under a "never 1" rule, and with a flop as never capturing 1
#     that captures both values in the first PATTERNS patterns by FIRST
#     (the pattern generator's first captures) and is not on UNKNOWN
set fault [lindex $argv 0]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc list_names {path} {
  set names {}
  foreach line [split [read_file $path] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  return $names
}

proc unescaped {inst} {
  string range $inst [string equal [string index $inst 0] "\\"] end
}

switch $fault {
  late_clock {
    lassign [lrange $argv 1 end] netlist sdf delay unknown out_sdf out_flops
    foreach name [list_names $unknown] {
      set listed($name) 1
    }

    # drivers through the scan path's buffers and latches, and the flops'
    # scan inputs
    set driver_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dllrq*}
    foreach statement [split [read_file $netlist] ";"] {
      set statement [string trim $statement]
      if {![regexp {^(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst pins]} {
        continue
      }
      set name [unescaped $inst]
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        set pin_net($name,$pin) $net
      }
      foreach pattern $driver_cells {
        if {![string match $pattern $cell]} {
          continue
        }
        set output [expr {[string match sg13g2_dllrq* $cell] ? "Q" : [string match sg13g2_inv_* $cell] ? "Y" : "X"}]
        if {[info exists pin_net($name,$output)]} {
          set driver($pin_net($name,$output)) [list $name $cell]
        }
      }
      if {[string match sg13g2_sdf* $cell]} {
        lappend flops $name
      }
    }

    set late {}
    foreach name $flops {
      if {[info exists listed($name)] || ![info exists pin_net($name,SCD)]} {
        continue
      }
      set net $pin_net($name,SCD)
      while {[info exists driver($net)]} {
        lassign $driver($net) from cell
        if {[string match sg13g2_dllrq* $cell]} {
          set net "latch $from"
          break
        }
        set net $pin_net($from,A)
      }
      if {[string match "latch *" $net] || [regexp {^scan_in\[\d+\]$} $net]} {
        lappend late $name
        set late_name([regsub -all {[^A-Za-z0-9_]} $name {\\&}].CLK) $name
      }
    }
    if {![llength $late]} {
      puts "FAIL capture faults: no flop takes its scan input from scan_in or a lockup latch"
      exit 1
    }

    # the wire into each of their clock pins
    set lines {}
    foreach line [split [read_file $sdf] "\n"] {
      if {[regexp {^\s*\(INTERCONNECT\s+\S+\s+(\S+)\s} $line -> sink] && [info exists late_name($sink)]} {
        set values [regexp -all -inline {[-0-9.]+::[-0-9.]+|[-0-9.]+:[-0-9.]*:[-0-9.]+} $line]
        foreach value $values {
          set raised [join [lmap part [split $value ":"] {
            expr {$part eq "" ? "" : [format %.4f [expr {$part + $delay}]]}}] ":"]
          set line [string map [list "($value)" "($raised)"] $line]
        }
        incr raised_wires($late_name($sink))
      }
      lappend lines $line
    }
    foreach name $late {
      if {![info exists raised_wires($name)]} {
        puts "FAIL capture faults: $sdf has no wire into the clock pin of $name"
        exit 1
      }
    }
    write_file $out_sdf [join $lines "\n"]
    write_file $out_flops "[join $late "\n"]\n"
    puts "late clock: $delay ns more on the clock wire of [llength $late] flops, such as [lindex $late 0]"
  }
  list {
    lassign [lrange $argv 1 end] unknown order_file out
    foreach line [split [read_file $order_file] "\n"] {
      foreach inst [lrange $line 1 end] {
        lappend chained [unescaped $inst]
      }
    }
    set names [list_names $unknown]
    set dropped ""
    foreach name $names {
      if {$name in $chained} {
        set dropped $name
        break
      }
    }
    set added ""
    foreach name $chained {
      if {$name ni $names} {
        set added $name
        break
      }
    }
    if {$dropped eq "" || $added eq ""} {
      puts "FAIL capture faults: the list names no chain flop, or every one"
      exit 1
    }
    set text [read_file $unknown]
    set text [string map [list "\n$dropped\n" "\n"] $text]
    write_file $out "$text\n# not unknown\n$added\n"
    puts "list: without $dropped, with $added"
  }
  missing {
    lassign [lrange $argv 1 end] unknown out
    write_file $out "[read_file $unknown]\n# no such flop\nu_no_such_unit.no_such_flop\$_DFF_P_\n"
    puts "list: names u_no_such_unit.no_such_flop\$_DFF_P_"
  }
  one_value {
    lassign [lrange $argv 1 end] one_value first_file patterns unknown out
    set lines [split [read_file $one_value] "\n"]
    set dropped ""
    set heading 0
    set kept {}
    foreach line $lines {
      if {$dropped eq "" && $heading && [regexp {^\S+$} $line] && ![string match #* $line]} {
        set dropped $line
        continue
      }
      set heading [string match "never 1:*" $line]
      lappend kept $line
    }
    set names [list_names $unknown]
    set added ""
    foreach line [split [read_file $first_file] "\n"] {
      lassign $line name first_one first_zero
      if {$name ne "" && $name ni $names && $first_one >= 0 && $first_one < $patterns &&
          $first_zero >= 0 && $first_zero < $patterns} {
        set added $name
        break
      }
    }
    if {$dropped eq "" || $added eq ""} {
      puts "FAIL capture faults: no name to drop under a never 1 rule, or no flop that captures both in $patterns patterns"
      exit 1
    }
    write_file $out "[join $kept "\n"]\nnever 1: a flop that captures both values\n$added\n"
    puts "one-value list: without $dropped, with $added as never capturing 1"
  }
  default {
    puts "FAIL capture faults: unknown fault $fault (late_clock, list, missing or one_value)"
    exit 1
  }
}
