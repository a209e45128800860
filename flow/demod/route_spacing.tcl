# Twice the minimum spacing, before any wire is drawn, on every net that
# the coupling bounds hold (doc/clocking.rst): the reset trees and reset
# ports, the tie nets on reset pins, the clock trees, the glitch-free mux
# and the test muxes' selects, as the coupling report classes them.
# Release 1.2's late ECO spaced the 14 that its routed layout showed over
# the bound; a first demod24 layout that spaced only the reset trees and
# the mux still had 32 over it, most of them tie nets.
source scripts/coupling_classes.tcl
set block [ord::get_db_block]
create_ndr -name coupling_space -spacing *2 -width *1
set spaced [dict create]
dict for {name class} [coupling_net_classes $block loads] {
  if {[info exists spacing_classes] && $class ni $spacing_classes} {
    continue
  }
  if {$class eq "clock" && [info exists spacing_clock_loads]} {
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > $spacing_clock_loads} {
      continue
    }
  }
  assign_ndr -ndr coupling_space -net $name
  dict incr spaced $class
}
if {[dict size $spaced] == 0} {
  fail "route spacing: no reset, clock or clock mux net found"
}
puts "route: nets on rule coupling_space by class: $spaced"
