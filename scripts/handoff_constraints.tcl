# One mode's hand-off constraints on the hand-off netlist alone
#   HANDOFF_DIR=VIEWS HANDOFF_MODE=MODE HANDOFF_CORNER=CORNER sta -exit scripts/handoff_constraints.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "$mode at $corner"

set problems {}
proc fail {message} {
  lappend ::problems $message
}
proc finish {} {
  foreach problem $::problems {
    puts "FAIL constraints $::label: $problem"
  }
  if {[llength $::problems]} {
    exit 1
  }
}

set sdc $views/demod_${mode}_$corner.sdc
set netlist $views/demod_logic.v
foreach file [list $sdc $netlist] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
finish
# nothing sourced
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^\s*(source|read_sdc|include)\M} $line]} {
    fail "reads another file: $line"
  }
}

# the SRAMs' fast view is characterised at -55 C
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}
read_verilog $netlist
link_design demod

# read in a folder of its own, where a relative path finds nothing
set work [file normalize $views/work/constraints]
file mkdir $work
set log $work/demod_${mode}_$corner.log
set sdc [file normalize $sdc]
set here [pwd]
cd $work
log_begin $log
set read_error [catch {read_sdc $sdc} message]
log_end
cd $here
if {$read_error} {
  fail "does not read: [lindex [split $message "\n"] 0]"
}
set channel [open $log]
set warnings [regexp -all -inline -line -nocase {^\[?(warning|error).*$} [read $channel]]
close $channel
if {[llength $warnings]} {
  fail "[llength $warnings] warnings while reading, the first: [lindex $warnings 0]"
}
finish

# every clock on a port, and reaching registers
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources] || [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]] != 1} {
    fail "clock $name is not created on a port"
  }
  if {![llength [all_registers -clock $name -clock_pins]]} {
    fail "clock $name reaches no register"
  }
  lappend clocks $name
}

# every port a clock source, held by case analysis, or timed
set held {}
foreach {-> value names} [regexp -all -inline {set_case_analysis (\d) \[get_ports \{([^\}]+)\}\]} $text] {
  lappend held {*}$names
}
set sources {}
foreach {-> names} [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $text] {
  lappend sources {*}$names
}
set untimed {}
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $held || $name in $sources} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set found 0
  foreach path_end [find_timing_paths $side $port -path_delay max -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set found 1
    }
  }
  if {$found} {
    incr timed
  } else {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] ports untimed: [lrange $untimed 0 9]"
}
finish
puts "PASS constraints $label: read alone without a warning; clocks [join $clocks {, }]\
  on ports and reaching registers; $timed ports timed, [llength $held] held, [llength $sources] clock sources"
